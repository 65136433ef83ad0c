#!/usr/bin/env bash
# Runs the close threshold bench on each planted copy of hs_packer_ahead in ahead_planted.tsv
set -euo pipefail
cd "$(dirname "$0")"

unit=../../../rtl/packer/hs_packer_ahead.sv
build=${BUILD:-../../../build/packer}/planted
rm -rf "$build"
mkdir -p "$build"

# Copies, each of which must differ from the unit
while IFS=$'\t' read -r name _ script; do
  sed -E "$script" "$unit" > "$build/$name.sv"
  if cmp -s "$unit" "$build/$name.sv"; then
    echo "$name: the change does not apply" >&2
    exit 1
  fi
done < ahead_planted.tsv

# Build and run every copy, all bench checks and then the bound checks alone,
# JOBS copies at a time on one core each
parallel=${JOBS:-4}
while IFS=$'\t' read -r name _ _; do
  if [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; then
    wait -n || true
  fi
  (
    if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module tb_packer_ahead \
        -Mdir "$build/$name.obj" -o tb "$build/$name.sv" tb_packer_ahead.sv > "$build/$name.build.txt" 2>&1; then
      echo "does not build" | tee "$build/$name.txt" > "$build/$name.bound.txt"
      exit 0
    fi
    "$build/$name.obj/tb" > "$build/$name.txt" || true
    "$build/$name.obj/tb" +bound_only > "$build/$name.bound.txt" || true
  ) &
done < ahead_planted.tsv
wait

# Every copy must fail the bench, and each row gives its first error. The
# bound checks alone may pass a change that only raises the counts.
missed=0
while IFS=$'\t' read -r name what _; do
  if ! grep -q "^FAIL" "$build/$name.txt"; then
    echo "$name: not caught" >&2
    missed=1
  fi
  echo "$name: $what"
  echo "  all checks: $(grep -m1 "^ERROR" "$build/$name.txt" || echo none)"
  echo "    $(grep -m1 "^FAIL\|^PASS" "$build/$name.txt" || echo no result line)"
  echo "  bound only: $(grep -m1 "^ERROR" "$build/$name.bound.txt" || echo none)"
  echo "    $(grep -m1 "^FAIL\|^PASS" "$build/$name.bound.txt" || echo no result line)"
done < ahead_planted.tsv
if [ $missed = 0 ]; then
  echo "PASS: every planted copy fails the bench"
fi
exit $missed
