#!/bin/bash
# Runs the designer's link bench: "run.sh" under Icarus, "run.sh verilator" under Verilator
set -eo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${LINK_BUILD:-$root/build/link}"
mkdir -p "$out"

sources="$root/rtl/link/hs_link_pkg.sv
$root/rtl/top/hs_sync.sv
$root/rtl/link/hs_link_counter.sv
$root/rtl/link/hs_link_accumulator.sv
$root/rtl/link/hs_tx_cell_fifo.sv
$root/rtl/link/hs_tx_link.sv
$root/rtl/link/hs_fc_rx.sv
$root/tb/unit/link/tb_link.sv"

if [ "$1" = verilator ]; then
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module tb_link -Mdir "$out/verilator" $sources > "$out/verilator_build.log" 2>&1
  "$out/verilator/Vtb_link" "$@" | tee "$out/tb_link.log"
else
  iverilog -g2012 -Wall -Wno-timescale -o "$out/tb_link.vvp" $sources
  vvp -n "$out/tb_link.vvp" "$@" | tee "$out/tb_link.log"
fi

# Icarus prints the RTL's $error checks without stopping
if grep -qE '^(ERROR: |%Error)' "$out/tb_link.log"; then
  echo "an RTL check failed"
  exit 1
fi
grep -qx PASS "$out/tb_link.log"
