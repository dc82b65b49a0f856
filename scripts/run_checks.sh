#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."
NUM_CORES="${NUM_CORES:-4}"
export TMPDIR=/tmp
export FLOW_DIR=flow SDC_FILE=constraints/func.sdc ADC_VIEWS=views/adc_dual10
unset BLOCK BUILD_DIR DESIGN_JSON SIGNOFF_DIR FINAL_SOURCE SCAN_CHAINS ECO_SOURCE ECO_SPEF

# The first part is checked on its synthesized netlist, the other part through scan stitching
first_build="${PICTOR_BUILD_DIR:-build/pictor}"
second_build="${PICTOR8_BUILD_DIR:-build/pictor8}"
checks="${CHECKS_DIR:-build/checks}"
signoff_prefix="${CHECKS_SIGNOFF_PREFIX:-build/signoff/ci-}"
mkdir -p "$checks/pictor" "$checks/pictor8"
echo "run_checks: level pictor, design file design.json, build folder $first_build"
echo "run_checks: level pictor8, design file designs/pictor8.json, build folder $second_build"
passed=0
failed=0
failed_names=()

# Run one named check, keep its log, and count it
run_check() {
  local name="$1"
  shift
  local log="$checks/$name.log"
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

# Run sign-off on one part and also fail on a verdict of FAIL or ERROR
signoff_check() {
  local level="$1" out="$2"
  shift 2
  signoff run "signoff/$level.toml" "$@" -j "$NUM_CORES" --out "$out" || return 1
  grep -q '"verdict": "\(FAIL\|ERROR\)"' "$out/report.json" && return 1
  return 0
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

# Run a command at one level, with that level's build folder
at_level() {
  local level="$1" build="$2"
  shift 2
  env BLOCK="$level" BUILD_DIR="$build" DESIGN_JSON="$([ "$level" = pictor ] && echo design.json || echo "designs/$level.json")" "$@"
}

# Check the first part on its synthesized netlist, which has no scan chains
first_part() {
  run_check pictor/synth at_level pictor "$first_build" make synth NUM_CORES="$NUM_CORES"
  local first=(--level pictor --build "$first_build" --netlist "$first_build/1_synth.v")
  run_check pictor/reset-x python3 scripts/reset_xcheck.py "${first[@]}" --out "$checks/pictor/reset_xcheck"
  run_check pictor/revision-read python3 scripts/revision_read.py "${first[@]}" --out "$checks/pictor/revision_read"
  # Bit 0 moved back to its low tie must read 0x0000, so the check must fail on it
  run_check pictor/revision-read-flipped expect_failure 'FAIL REVISION reads 0x0000, expected 0x0001' \
    python3 scripts/revision_read.py "${first[@]}" --flip 0 --out "$checks/pictor/revision_flipped"
  run_check pictor/soft-reset python3 scripts/soft_reset_sim.py "${first[@]}" --out "$checks/pictor/soft_reset_sim"
}

# Take the second part through scan stitching and check it there
second_part() {
  run_check pictor8/flow at_level pictor8 "$second_build" make scan NUM_CORES="$NUM_CORES"
  local second=(--level pictor8 --build "$second_build" --netlist "$second_build/4_scan.v")
  run_check pictor8/placed-func at_level pictor8 "$second_build" env CHECK_SDC=constraints/func.sdc \
    openroad -exit -no_init -threads "$NUM_CORES" scripts/check_placed.tcl
  run_check pictor8/placed-scan at_level pictor8 "$second_build" env CHECK_SDC=constraints/scan.sdc \
    openroad -exit -no_init -threads "$NUM_CORES" scripts/check_placed.tcl
  run_check pictor8/early signoff_check pictor8 "${signoff_prefix}early-pictor8" --early "$second_build/4_scan.odb"
  run_check pictor8/floorplan python3 scripts/check_floorplan.py --level pictor8 --build "$second_build" \
    --odb "$second_build/4_scan.odb" --before-tree --tolerance 0.5 --out "$checks/pictor8/floorplan"
  # Metal revision 1's patch list names route-12's nets, so the self-test on a new placement takes its own
  run_check pictor8/spares at_level pictor8 "$second_build" make check-spares-self-test NUM_CORES="$NUM_CORES" \
    SPARE_PATCH=tests/cases/spare_patch_rtl/changes.txt SPARE_SELF_TEST_OUT="$checks/pictor8/spares_self_test"
  run_check pictor8/revision-read python3 scripts/revision_read.py "${second[@]}" --out "$checks/pictor8/revision_read"
  run_check pictor8/revision-read-flipped expect_failure 'FAIL REVISION reads 0x0000, expected 0x0001' \
    python3 scripts/revision_read.py "${second[@]}" --flip 0 --out "$checks/pictor8/revision_flipped"
  run_check pictor8/soft-reset python3 scripts/soft_reset_sim.py "${second[@]}" --out "$checks/pictor8/soft_reset_sim"
  # With the search_reset input of search done held low the clear must fail
  run_check pictor8/soft-reset-clear-disabled expect_failure 'FAIL IRQ_STATUS reads 0x0007 after SOFT_RESET, expected 0x0006' \
    python3 scripts/soft_reset_sim.py "${second[@]}" --clear-disabled --out "$checks/pictor8/soft_reset_disabled"
  run_check pictor8/scan-shift python3 scripts/scan_shift_sim.py "${second[@]}" \
    --chains "$second_build/reports/scan_chains.txt" --out "$checks/pictor8/scan_shift"
}

# Run both parts' builds and their checks in the background, because the benches read only
# sources and leave cores idle in their longest runs; each group leaves its counts in a file
groups=()
for group in first_part second_part; do
  rm -f "$checks/$group.count"
  (
    $group
    echo "$passed $failed ${failed_names[*]}" > "$checks/$group.count"
  ) > "$checks/$group.out" 2>&1 &
  groups+=("$group:$!")
  echo "run_checks: $group in the background, progress in $checks/$group.out"
done

# Both tops and both benches
run_check tops python3 scripts/check_tops.py
run_check tops-self-test expect_failure "against '.rst_n(test_mode_core),'" \
  python3 scripts/check_tops.py --case tests/cases/tops/changed_line.txt
run_check function signoff_check pictor "${signoff_prefix}function" --only lock,design,bench,coverage,mutants
run_check pictor8/function signoff_check pictor8 "${signoff_prefix}function-pictor8" --only lock,design,bench
run_check unit make unit
run_check model make model
run_check adc-views make check-adc-views
run_check chip-views make check-chip-views

# Self-tests of the library check and the clock-gate branch judge
run_check library-check-self-test make check-library
run_check clock-gates-self-test python3 scripts/clock_gate_judge.py --self-test

# Space beside wide TopMetal2 lines: every case gives its count, the 3 um ring pair and an
# unparsed case fail
run_check wide-space-self-test python3 scripts/check_wide_space.py --self-test
run_check wide-space-ring-3um expect_failure 'check_wide_space: FAIL, 1 TM2.bR markers' \
  python3 scripts/check_wide_space.py --case tests/cases/wide_space/ring_pair_3um.case
run_check wide-space-unparsed expect_failure "unparsed line 'box 0 13 200'" \
  python3 scripts/check_wide_space.py --case tests/cases/wide_space/unparsed.case

# Core supply pads joined to their own ring: every case gives its verdict, route-17's final
# layout and an unparsed case fail
run_check pad-join-self-test python3 scripts/check_pad_join.py --self-test
run_check pad-join-route17 expect_failure 'u_pad_vss_n0 (VSS, N edge) has no stub joined to the VSS ring within 80 um' \
  python3 scripts/check_pad_join.py --case tests/cases/pad_join/route17_pictor.case
run_check pad-join-unparsed expect_failure "unparsed line 'ring VDD TopMetal2 100 890 900 900 5'" \
  python3 scripts/check_pad_join.py --case tests/cases/pad_join/unparsed.case

# Collect the background groups
for entry in "${groups[@]}"; do
  group="${entry%%:*}"
  wait "${entry##*:}"
  cat "$checks/$group.out"
  if read -r group_passed group_failed group_names < "$checks/$group.count"; then
    passed=$((passed + group_passed))
    failed=$((failed + group_failed))
    failed_names+=($group_names)
  else
    failed=$((failed + 1))
    failed_names+=("$group")
    echo "check $group: FAIL, the background group left no result"
  fi
done

echo "checks failed: ${failed_names[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
