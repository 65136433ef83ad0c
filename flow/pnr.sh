#!/usr/bin/env bash
# Place and route one seed; the exit status and the reports stay in the run folder
set -u
netlist=$1
out=$2
seed=$3
placer=${4:-static}
mkdir -p "$out"
rm -f "$out/status" "$out/console.txt" "$out/report.json" "$out/routed.json" "$out/routed.config" "$out/routed.sdf"

# The slowest seed that routed in runs 04 and 05 took 27 minutes from start to
# report, so a seed still running after three times that is stopped and failed.
minutes=${PNR_MINUTES:-80}

timeout --kill-after=60 "${minutes}m" \
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$netlist" --lpf constraints/holt_seg.lpf \
  --seed "$seed" --placer "$placer" --pre-place flow/floorplan.py \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/routed.config" --sdf "$out/routed.sdf" \
  --log "$out/nextpnr.log" > "$out/console.txt" 2>&1
code=$?

if [ $code -eq 124 ] || [ $code -eq 137 ]; then
  stage=placer
  grep -q "^Info: Routing\.\." "$out/nextpnr.log" 2>/dev/null && stage=router
  echo "$code $stage did not finish within $minutes min" > "$out/status"
elif [ $code -ne 0 ]; then
  reason=$(grep -m1 "^ERROR:" "$out/nextpnr.log" 2>/dev/null | sed 's/^ERROR: *//; s/  */ /g')
  echo "$code ${reason:-nextpnr exited with status $code}" > "$out/status"
else
  echo 0 > "$out/status"
fi
