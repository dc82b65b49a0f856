#!/usr/bin/env bash
# Base comparison self-test
set -euo pipefail
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Write a small base and its checksums
mkdir -p "$scratch/base"
for name in 6_final.def 6_final.v 6_final.odb; do
  printf 'module pictor;\n  sg13g2_inv_1 u_inv ();\nendmodule\n%s\n' "$name" > "$scratch/base/$name"
done
(cd "$scratch/base" && sha256sum 6_final.def 6_final.v 6_final.odb) > "$scratch/sums"

# Pass on the base as written
echo "base check self-test: matching base"
flow/revision1/base_check.sh "$scratch/sums" "$scratch/base"

# Fail on a changed DEF
echo "base check self-test: changed DEF"
echo "COMPONENTS 1 ;" >> "$scratch/base/6_final.def"
if flow/revision1/base_check.sh "$scratch/sums" "$scratch/base"; then
  echo "base check self-test: FAIL, a changed DEF passed"
  exit 1
fi
echo "base check self-test: pass"
