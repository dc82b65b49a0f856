#!/usr/bin/env bash
# Metal revision patch stage
set -euo pipefail
base=$1
work=$2
out=$3
changes=$4
threads=${NUM_CORES:-8}
mkdir -p "$work" "$out"

# Move the pins and free the touched nets
start=$SECONDS
openroad -python -exit flow/revision1/patch.py connect "$base/6_final.odb" "$base/6_final.def" "$changes" \
  "$work/connect.odb" "$work/connect.def" "$work/plan.json" > "$work/connect.log" 2>&1 \
  || { tail -n 20 "$work/connect.log"; exit 1; }
grep "^patch:" "$work/connect.log"

# Route them in a scratch session with all other wiring held
openroad -python -exit flow/revision1/patch.py route "$PATCH_TECH_LEF" "$PATCH_LEFS" "$work/connect.def" \
  "$work/plan.json" "$work/wires.json" "$work" "$threads" > "$work/route.log" 2>&1 \
  || { tail -n 20 "$work/route.log"; exit 1; }
grep "^patch:\|^\[INFO DRT-0199\]\|^\[INFO ANT" "$work/route.log" | tail -n 14

# Splice the new wiring into the patched database
openroad -python -exit flow/revision1/patch.py splice "$work/connect.odb" "$work/plan.json" "$work/wires.json" \
  "$out/6_patch.odb" "$out/6_patch.def" > "$work/splice.log" 2>&1 \
  || { tail -n 20 "$work/splice.log"; exit 1; }
grep "^patch:" "$work/splice.log"
echo "6_patch: $((SECONDS - start)) s"
