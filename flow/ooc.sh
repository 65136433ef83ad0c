#!/usr/bin/env bash
# Synthesise and place one unit alone, out of context, at the targets of flow/ooc_targets.txt
set -u
unit=$1
out=$2
seed=${3:-1}
mkdir -p "$out"
targets=$(awk -v unit="$unit" '$1 == unit { $1 = ""; print }' flow/ooc_targets.txt)
if [ -z "$targets" ]; then
  echo "no out-of-context target for $unit" >&2
  exit 1
fi

: > "$out/clocks.py"
for target in $targets; do
  echo "ctx.addClock(\"${target%=*}\", ${target#*=})" >> "$out/clocks.py"
done

python3 flow/build_id.py --out "$out/hs_build_pkg.sv" || exit 1
sources="$out/hs_build_pkg.sv rtl/pkg/hs_pkg.sv $(ls rtl/*/*_pkg.sv | grep -v rtl/pkg/hs_pkg.sv) $(ls rtl/*/*.sv | grep -v _pkg.sv)"
TOP=$unit OUT_DIR=$out SOURCES="$sources" yosys -q -l "$out/yosys.log" -c flow/synth.tcl || exit 1

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json "$out/$unit.json" --pre-pack "$out/clocks.py" --placer static --seed "$seed" \
  --report "$out/report.json" --log "$out/nextpnr.log" > /dev/null 2>&1
echo $? > "$out/status"
python3 flow/timing_summary.py --ooc "$out"
