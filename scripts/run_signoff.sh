#!/usr/bin/env bash
# Whole sign-off and the project's own sign-off scripts of one part
#
#   scripts/run_signoff.sh [pictor | pictor8]
set -u
cd "$(dirname "$0")/.."
level="${1:-pictor}"
NUM_CORES="${NUM_CORES:-8}"
export TMPDIR=/tmp
export FLOW_DIR=flow BLOCK="$level" BUILD_DIR="build/$level" SIGNOFF_DIR="build/signoff/$level"
export DESIGN_JSON="$([ "$level" = pictor ] && echo design.json || echo "designs/$level.json")"
export SDC_FILE=constraints/func.sdc ADC_VIEWS=views/adc_dual10
config="signoff/$level.toml"
checks="build/checks/$level"
for file in "$config" "$DESIGN_JSON" "$FLOW_DIR/$level/setup.tcl"; do
  [ -f "$file" ] || { echo "run_signoff: FAIL, level $level has no $file"; exit 1; }
done
mkdir -p "$checks"
echo "run_signoff: level $level, design file $DESIGN_JSON, configuration $config, build folder $BUILD_DIR"
echo "run_signoff: sign-off into $SIGNOFF_DIR, logs in $checks"
passed=0
failed=0
failed_names=()

# Run one named check, keep its log, and count it
run_check() {
  local name="$1"
  shift
  local log="$checks/signoff-$name.log"
  echo "check $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "check $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "check $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log"
  fi
}

# Pass only on the verdict SIGNOFF PASS. SIGNOFF_RUN=0 judges the report of an earlier whole run
# in the same folder instead of running sign-off again.
signoff_pass() {
  if [ "${SIGNOFF_RUN:-1}" != 0 ]; then
    signoff run "$config" -j "$NUM_CORES" --out "$SIGNOFF_DIR" "$@"
  fi
  grep -o '"verdict": "[A-Z]*"' "$SIGNOFF_DIR/report.json" || return 1
  grep -q '"verdict": "PASS"' "$SIGNOFF_DIR/report.json"
}

# Pass only when a command fails with the given line
expect_failure() {
  local line="$1"
  shift
  local output status
  output=$("$@" 2>&1)
  status=$?
  echo "$output"
  if [ "$status" -ne 0 ] && grep -qF -- "$line" <<< "$output"; then
    echo "failed as expected (exit $status) with: $line"
    return 0
  fi
  echo "did not fail with: $line (exit $status)"
  return 1
}

# The final database is the ECO stage's with supplies joined, and takes that stage's extraction
final_stage=6_eco
scan_chains="$BUILD_DIR/reports/scan_chains.txt"

run_check signoff signoff_pass
run_check adc-keepout openroad -python -exit scripts/check_adc_keepout.py --level "$level" "$BUILD_DIR/6_final.odb"
run_check adc-supply openroad -python -exit scripts/check_adc_supply.py --level "$level" "$BUILD_DIR/6_final.odb" \
  --ir "$SIGNOFF_DIR/ir"
run_check core-drop bash -c "scripts/workload_saif.sh build/activity/$level && DROP_SPEF=$BUILD_DIR/$final_stage.spef \
  openroad -threads 3 -exit -no_init scripts/check_core_drop.tcl"
run_check adc-isolation openroad -python -exit scripts/check_adc_isolation.py --level "$level" "$BUILD_DIR/6_final.odb"
run_check adc-interface python3 scripts/check_adc_interface.py --level "$level" --netlist "$BUILD_DIR/6_final.v" \
  --odb "$BUILD_DIR/6_final.odb" --timing "$SIGNOFF_DIR/timing" --parasitics "$SIGNOFF_DIR/parasitics" \
  --config "$config" --threads "$NUM_CORES" --out "$checks/adc_interface"
run_check clocks env CLOCK_STAGE="$final_stage" openroad -exit -no_init scripts/clock_report.tcl
run_check clock-gates openroad -exit -no_init scripts/clock_gate_report.tcl
run_check floorplan python3 scripts/check_floorplan.py --level "$level" --odb "$BUILD_DIR/6_final.odb" --tolerance 0.5
run_check wide-space python3 scripts/check_wide_space.py --level "$level"
run_check pad-join openroad -python -exit -no_init scripts/check_pad_join.py --level "$level" --odb "$BUILD_DIR/6_final.odb"
run_check reset-x python3 scripts/reset_xcheck.py --level "$level" --netlist "$BUILD_DIR/6_final.v"
run_check revision-read python3 scripts/revision_read.py --level "$level" --netlist "$BUILD_DIR/6_final.v" \
  --out "$checks/revision_read"
run_check soft-reset python3 scripts/soft_reset_sim.py --level "$level" --netlist "$BUILD_DIR/6_final.v" \
  --out "$checks/soft_reset_sim"
run_check spares env SPARE_PATCH=none openroad -exit -no_init scripts/check_spares.tcl

# Bit 0 moved to its low tie must read 0x0000 and fail
run_check revision-read-flipped expect_failure 'FAIL REVISION reads 0x0000, expected 0x0001' \
  python3 scripts/revision_read.py --level "$level" --netlist "$BUILD_DIR/6_final.v" --flip 0 \
  --out "$checks/revision_flipped"

# The clear is in the synthesized logic, so its counterpart holds the clear's search_reset input low
run_check soft-reset-clear-disabled expect_failure 'FAIL IRQ_STATUS reads 0x0007 after SOFT_RESET, expected 0x0006' \
  python3 scripts/soft_reset_sim.py --level "$level" --netlist "$BUILD_DIR/6_final.v" --clear-disabled \
  --out "$checks/soft_reset_disabled"
run_check scan-shift python3 scripts/scan_shift_sim.py --level "$level" --netlist "$BUILD_DIR/6_final.v" \
  --chains "$scan_chains" --out "$checks/scan_shift"

echo "run_signoff: level $level, checks failed: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
