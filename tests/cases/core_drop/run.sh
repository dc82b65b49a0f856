#!/usr/bin/env bash
# Core drop check on ten times the workload's toggles
#
#   tests/cases/core_drop/run.sh [build/checks/core_drop_case]
#
# Passes when check_core_drop.tcl fails on both bad inputs.
set -u
cd "$(dirname "$0")/../../.."
folder="${1:-build/checks/core_drop_case}"
saif="${DROP_SAIF:-build/activity/${BLOCK:-pictor}/workload.saif}"
mkdir -p "$folder"
if [ ! -s "$saif" ]; then
  echo "core_drop case: no workload SAIF $saif (scripts/workload_saif.sh makes it)"
  exit 1
fi

# Make the bad input: every toggle count of the workload ten times over
python3 - "$saif" "$folder/workload_x10.saif" <<'PY'
import re
import sys

with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        target.write(re.sub(r"\(TC (\d+)\)", lambda match: f"(TC {10 * int(match.group(1))})", line))
PY
cp "$(dirname "$saif")/workload.txt" "$folder/workload.txt" || exit 1
echo "core_drop case: wrote $folder/workload_x10.saif"

# Run the check on it, then on a SAIF that is not there
expect_fail() {
  local name="$1" log="$folder/$1.log"
  shift
  env "$@" DROP_OUT="$folder/$name" DROP_FIGURES="$folder/$name" \
    openroad -threads 3 -exit -no_init scripts/check_core_drop.tcl > "$log" 2>&1
  local status=$?
  grep -E "^(VDD|VSS|AVDD|AVSS) |check_core_drop: (PASS|FAIL)" "$log"
  if [ "$status" -ne 0 ] && grep -q "check_core_drop: FAIL" "$log"; then
    echo "core_drop case: $name failed as it must (exit $status)"
    return 0
  fi
  echo "core_drop case: $name did not fail (exit $status), see $log"
  return 1
}

result=0
expect_fail ten_times DROP_SAIF="$folder/workload_x10.saif" || result=1
expect_fail no_saif DROP_SAIF="$folder/missing.saif" || result=1
[ "$result" -eq 0 ] && echo "core_drop case: PASS" || echo "core_drop case: FAIL"
exit "$result"
