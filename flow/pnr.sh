#!/usr/bin/env bash
# Place and route one seed; the exit status and the reports stay in the run folder
set -u
netlist=$1
out=$2
seed=$3
placer=${4:-static}
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$netlist" --lpf constraints/holt_seg.lpf \
  --seed "$seed" --placer "$placer" --pre-place flow/floorplan.py \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/routed.config" --sdf "$out/routed.sdf" \
  --log "$out/nextpnr.log" > /dev/null 2>&1
echo $? > "$out/status"
