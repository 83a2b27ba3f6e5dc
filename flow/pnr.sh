#!/bin/bash
set -euo pipefail
netlist=$1
out=$2
seed=$3
clocks=${CLOCK_LPF:-constraints/clocks.lpf}
mkdir -p "$out"

# PNR_TMG_RIPUP=0 routes without the timing rip-up, which ends on a design that misses
# timing and so gives a report of every path (a diagnostic route, not a release run)
ripup=(--tmg-ripup)
if [ "${PNR_TMG_RIPUP:-1}" = 0 ]; then
  ripup=()
fi

floorplan=()
if [ -n "${FLOORPLAN:-}" ]; then
  floorplan=(--pre-place flow/floorplan.py)
fi
rm -f "$out/report.json" "$out/nets.json" "$out/sda_top.config" "$out/sda_top.sdf" "$out/nextpnr.rc" \
  "$out/stage" "$out/nextpnr.log" "$out/placement.csv" "$out/placement.png"

# a run that misses timing still writes its reports, and the checks judge it; a run
# still going at the time limit is stopped (exit status 124)
limit=${PNR_TIME_LIMIT:-35m}
status=0
SDA_NETS="$out/nets.json" SDA_PLACEMENT="$out/placement.csv" timeout --kill-after=1m "$limit" \
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$netlist" \
  --lpf constraints/pins.lpf --lpf "$clocks" \
  --placer static --router router2 "${ripup[@]}" --seed "$seed" "${floorplan[@]}" \
  --report "$out/report.json" --textcfg "$out/sda_top.config" --sdf "$out/sda_top.sdf" \
  --pre-route flow/export_placement.py --post-route flow/export_nets.py -l "$out/nextpnr.log" -q || status=$?
echo "$status" > "$out/nextpnr.rc"

# the last stage the log reached
if [ -f "$out/nextpnr.log" ]; then
  awk '/Running Static placer|Running main analytical placer|Creating initial placement/ { stage = "placement" }
       /simulated annealing placer for refinement/ { stage = "refinement" }
       /Routing globals|Running router/ { stage = "routing" }
       /Program finished normally/ { stage = "finished" }
       END { print (stage == "" ? "packing" : stage) }' "$out/nextpnr.log" > "$out/stage"
else
  echo none > "$out/stage"
fi

if [ -s "$out/placement.csv" ]; then
  python3 scripts/placement_png.py "$out/placement.csv" "$out/placement.png"
fi
[ -s "$out/report.json" ] && [ -s "$out/sda_top.config" ]
