#!/usr/bin/env bash
# Base layout comparison
set -euo pipefail
sums=$1
build=$2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Compare the rebuilt base with route-12's checksums
grep -v '^#' "$sums" > "$scratch/sums"
if ! (cd "$build" && sha256sum --check --strict "$scratch/sums"); then
  echo "base: the rebuilt layout is not route-12's, so the patch has no base to go on"
  exit 1
fi

# Show that the comparison fails on a changed copy of the netlist
mkdir -p "$scratch/changed"
grep -v '^#' "$sums" | while read -r sum name; do
  cp "$build/$name" "$scratch/changed/$name"
done
sed -i '0,/sg13g2_/s//sg13g2_ /' "$scratch/changed/6_final.v"
if (cd "$scratch/changed" && sha256sum --check --strict --quiet "$scratch/sums") > /dev/null 2>&1; then
  echo "base: the comparison passed a changed netlist"
  exit 1
fi
echo "base: a changed copy of 6_final.v fails the comparison"
