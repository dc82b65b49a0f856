#!/usr/bin/env bash
# ECO stage repeat
#
#   BLOCK=pictor8 scripts/eco_repeat.sh run SOURCE_BUILD WORK   run the ECO stage twice on SOURCE_BUILD/6_balance.odb
#   scripts/eco_repeat.sh compare FIRST SECOND                   compare two ECO results
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export BLOCK="${BLOCK:-pictor}"
export FLOW_DIR=flow SDC_FILE="${SDC_FILE:-constraints/func.sdc}" ADC_VIEWS="${ADC_VIEWS:-views/adc_dual10}"
export DESIGN_JSON="${DESIGN_JSON:-$([ "$BLOCK" = pictor ] && echo design.json || echo "designs/$BLOCK.json")}"
SCAN_SDC="${SCAN_SDC:-constraints/scan.sdc}"
NUM_CORES="${NUM_CORES:-4}"
export NUM_CORES
openroad_run() {
  openroad -exit -no_init -threads "$NUM_CORES" "$@"
}

# Run the stage's three sessions as flow/eco.mk does, in a copy of the routed database
run_eco() {
  local source="$1" build="$2"
  rm -rf "$build"
  mkdir -p "$build/reports" "$build/logs"
  cp "$source/6_balance.odb" "$source/6_balance.spef" "$build/" || return 1
  export BUILD_DIR="$build" ECO_SOURCE=6_balance ECO_SPEF="$build/6_balance.spef"
  for mode in func scan; do
    echo "eco-repeat: $build hold list, $mode"
    ECO_HOLD_MODE=$mode SCAN_SDC="$SCAN_SDC" openroad_run flow/eco.tcl > "$build/logs/6_eco_hold_$mode.log" 2>&1 \
      || { tail -n 20 "$build/logs/6_eco_hold_$mode.log"; return 1; }
  done
  echo "eco-repeat: $build patch and route"
  openroad_run flow/eco.tcl > "$build/logs/6_eco.log" 2>&1 || { tail -n 20 "$build/logs/6_eco.log"; return 1; }
  head -n 5 "$build/reports/6_eco.txt"
  echo "eco-repeat: $build second round of SRAM buffers"
  ECO_SRAM_ROUND=1 openroad_run flow/eco.tcl > "$build/logs/6_eco_sram.log" 2>&1 \
    || { tail -n 20 "$build/logs/6_eco_sram.log"; return 1; }

  # Write the patched database as DEF and netlist
  cat > "$build/write.tcl" <<EOF
read_db $build/6_eco.odb
write_def $build/6_eco.def
write_verilog $build/6_eco.v
EOF
  openroad_run "$build/write.tcl" > "$build/logs/write.log" 2>&1 || { tail -n 20 "$build/logs/write.log"; return 1; }
}

# Compare the written views and the ECO's own lists of the two runs
compare() {
  local first="$1" second="$2" differ=0
  for file in 6_eco.def 6_eco.v reports/6_eco_hold.txt reports/6_eco.txt; do
    if [ ! -f "$first/$file" ] || [ ! -f "$second/$file" ]; then
      echo "eco-repeat: $file missing in $first or $second"
      differ=1
      continue
    fi
    local hash_first hash_second
    hash_first=$(sha256sum < "$first/$file" | cut -c1-16)
    hash_second=$(sha256sum < "$second/$file" | cut -c1-16)
    if [ "$hash_first" = "$hash_second" ]; then
      echo "eco-repeat: $file same ($hash_first)"
    else
      echo "eco-repeat: $file differs ($hash_first against $hash_second)"
      diff "$first/$file" "$second/$file" | head -n 10
      differ=1
    fi
  done
  if [ "$differ" -ne 0 ]; then
    echo "eco-repeat: FAIL"
    return 1
  fi
  echo "eco-repeat: PASS"
}

case "${1:-}" in
  run)
    [ $# -eq 3 ] || { echo "usage: $0 run SOURCE_BUILD WORK"; exit 2; }
    source_build=$(realpath "$2")
    work=$(realpath -m "$3")
    echo "eco-repeat: level $BLOCK, design file $DESIGN_JSON, settings $FLOW_DIR/$BLOCK, balanced database $source_build/6_balance.odb, work folder $work"
    [ -f "$FLOW_DIR/$BLOCK/eco.tcl" ] || { echo "eco-repeat: FAIL, level $BLOCK has no $FLOW_DIR/$BLOCK/eco.tcl"; exit 1; }
    for name in first second; do
      start=$SECONDS
      run_eco "$source_build" "$work/$name" || { echo "eco-repeat: FAIL, the $name run stopped"; exit 1; }
      echo "eco-repeat: $name run $((SECONDS - start)) s"
    done
    compare "$work/first" "$work/second"
    ;;
  compare)
    [ $# -eq 3 ] || { echo "usage: $0 compare FIRST SECOND"; exit 2; }
    compare "$2" "$3"
    ;;
  *)
    echo "usage: $0 run SOURCE_BUILD WORK | compare FIRST SECOND"
    exit 2
    ;;
esac
