#!/bin/sh
# Designer's smoke bench of hs_host under Icarus and Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/host
mkdir -p "$out"
package=$root/build/gen/hs_build_pkg.sv
python3 "$root/flow/build_id.py" --out "$package"
sources="$package $root/rtl/top/hs_sync.sv $root/rtl/top/hs_reset_sync.sv $root/rtl/host/*.sv"
sources="$sources $root/sim/primitives/ecp5_models.v $root/tb/unit/host/tb_hs_host.sv"

# Expected identification, taken from the release file and sha256sum rather
# than from the package, so a wrong generator shows as a failed read
IFS=. read -r major minor patch < "$root/flow/release.txt"
version=$(printf '%02x%02x%02x' "$major" "$minor" "$patch")
build_id=$(cd "$root" && cat $(python3 flow/build_id.py --list) | sha256sum | cut -c1-8)
expected="+version=$version +build_id=$build_id"

iverilog -g2012 -s tb_hs_host -o "$out/tb_hs_host.vvp" $sources
vvp -n "$out/tb_hs_host.vvp" $expected

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_hs_host \
  -Mdir "$out/obj" -o tb_hs_host $sources
"$out/obj/tb_hs_host" $expected
