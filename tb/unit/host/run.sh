#!/bin/sh
# Designer's smoke bench of hs_host under Icarus and Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/host
mkdir -p "$out"
sources="$root/rtl/top/hs_sync.sv $root/rtl/host/*.sv $root/tb/unit/host/tb_hs_host.sv"

iverilog -g2012 -s tb_hs_host -o "$out/tb_hs_host.vvp" $sources
vvp -n "$out/tb_hs_host.vvp"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_hs_host \
  -Mdir "$out/obj" -o tb_hs_host $sources
"$out/obj/tb_hs_host"
