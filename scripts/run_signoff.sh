#!/usr/bin/env bash
# Whole sign-off and the project's own sign-off scripts
set -u
cd "$(dirname "$0")/.."
NUM_CORES="${NUM_CORES:-8}"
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
  local log="build/checks/signoff-$name.log"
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

# Pass only on the verdict SIGNOFF PASS
signoff_pass() {
  signoff run signoff/pictor.toml -j "$NUM_CORES" --out build/signoff/pictor "$@"
  grep -q '"verdict": "PASS"' build/signoff/pictor/report.json
}

run_check signoff signoff_pass
run_check adc-keepout openroad -python -exit scripts/check_adc_keepout.py build/pictor/6_final.odb
run_check adc-supply openroad -python -exit scripts/check_adc_supply.py build/pictor/6_final.odb --ir build/signoff/pictor/ir
run_check core-drop bash -c "scripts/workload_saif.sh build/activity && DROP_SPEF=build/pictor/6_patch.spef openroad -threads 3 -exit -no_init scripts/check_core_drop.tcl"
run_check adc-isolation openroad -python -exit scripts/check_adc_isolation.py build/pictor/6_final.odb
run_check adc-interface python3 scripts/check_adc_interface.py --netlist build/pictor/6_final.v --odb build/pictor/6_final.odb --timing build/signoff/pictor/timing --parasitics build/signoff/pictor/parasitics --threads "$NUM_CORES" --out build/adc_interface
# The final database is the patch stage's with supplies joined; its parasitics are the patch stage's
run_check clocks env CLOCK_STAGE=6_patch openroad -exit -no_init scripts/clock_report.tcl
run_check clock-gates openroad -exit -no_init scripts/clock_gate_report.tcl
run_check floorplan python3 scripts/check_floorplan.py --odb build/pictor/6_final.odb --tolerance 0.5
run_check reset-x python3 scripts/reset_xcheck.py --netlist build/pictor/6_final.v
run_check spares openroad -exit -no_init scripts/check_spares.tcl
run_check revision-read python3 scripts/revision_read.py --netlist build/pictor/6_final.v --out build/checks/revision_read
# Bit 0 moved back to its low tie must read 0x0000 and fail
run_check revision-read-unpatched bash -c "python3 scripts/revision_read.py --netlist build/pictor/6_final.v --flip 0 \
  --out build/checks/revision_unpatched | grep -q 'FAIL REVISION reads 0x0000, expected 0x0001'"
run_check soft-reset python3 scripts/soft_reset_sim.py --netlist build/pictor/6_final.v --out build/checks/soft_reset_sim
# Without the patch's mux the clear must fail
run_check soft-reset-unpatched bash -c "python3 scripts/soft_reset_sim.py --netlist build/pictor/6_final.v \
  --changes tests/cases/soft_reset/clear_disabled.txt --out build/checks/soft_reset_disabled \
  | grep -q 'FAIL IRQ_STATUS reads 0x0007 after SOFT_RESET, expected 0x0006'"
run_check mask-list make mask-list
run_check scan-shift python3 scripts/scan_shift_sim.py --netlist build/pictor/6_final.v --chains build/base/src/build/pictor/reports/scan_chains.txt --out build/scan/final

echo "checks failed: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
