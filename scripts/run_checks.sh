#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."
NUM_CORES="${NUM_CORES:-4}"
export TMPDIR=/tmp
export FLOW_DIR=flow BLOCK=pictor BUILD_DIR=build/pictor SDC_FILE=constraints/func.sdc ADC_VIEWS=views/adc_dual10
mkdir -p build/checks
passed=0
failed=0
failed_names=()

# Run one named check, keep its log, and count it
run_check() {
  local name="$1"
  shift
  local log="build/checks/$name.log"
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

# Run sign-off and also fail on a verdict of FAIL or ERROR
signoff_check() {
  local out="$1"
  shift
  signoff run signoff/pictor.toml "$@" -j "$NUM_CORES" --out "$out" || return 1
  grep -q '"verdict": "\(FAIL\|ERROR\)"' "$out/report.json" && return 1
  return 0
}

run_check function signoff_check build/signoff/ci-function --only lock,design,bench,coverage,mutants
run_check unit make unit
run_check model make model
run_check adc-views make check-adc-views
run_check chip-views make check-chip-views
run_check flow make scan NUM_CORES="$NUM_CORES"
run_check placed-func env CHECK_SDC=constraints/func.sdc openroad -exit -no_init -threads "$NUM_CORES" scripts/check_placed.tcl
run_check placed-scan env CHECK_SDC=constraints/scan.sdc openroad -exit -no_init -threads "$NUM_CORES" scripts/check_placed.tcl
run_check early signoff_check build/signoff/ci-early --early build/pictor/4_scan.odb
run_check floorplan python3 scripts/check_floorplan.py --odb build/pictor/4_scan.odb --before-tree --tolerance 0.5
run_check reset-x python3 scripts/reset_xcheck.py --netlist build/pictor/1_synth.v
run_check scan-shift make scan-shift
# The release's patch list names route-12's nets, so the self-test on a new placement takes its own
run_check spares make check-spares-self-test NUM_CORES="$NUM_CORES" SPARE_PATCH=tests/cases/spare_patch_rtl/changes.txt
run_check revision-read python3 scripts/revision_read.py --netlist build/pictor/4_scan.v --out build/checks/revision_read
# Bit 0 moved back to its low tie must read 0x0000, so the check must fail on it
run_check revision-read-flipped bash -c "python3 scripts/revision_read.py --netlist build/pictor/4_scan.v --flip 0 \
  --out build/checks/revision_flipped | grep -q 'FAIL REVISION reads 0x0000, expected 0x0001'"
run_check soft-reset python3 scripts/soft_reset_sim.py --netlist build/pictor/4_scan.v --out build/checks/soft_reset_sim
run_check mask-list-self-test python3 scripts/mask_list.py --self-test --self-test-dir build/checks/mask_list_self_test
run_check base-check-self-test flow/revision1/base_check_self_test.sh

echo "checks failed: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
