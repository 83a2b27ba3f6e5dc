#!/bin/bash
set -euo pipefail
netlist=$1
out=$2
seed=$3
clocks=${CLOCK_LPF:-constraints/clocks.lpf}
mkdir -p "$out"

floorplan=()
if [ -n "${FLOORPLAN:-}" ]; then
  floorplan=(--pre-place flow/floorplan.py)
fi
rm -f "$out/report.json" "$out/nets.json" "$out/sda_top.config" "$out/sda_top.sdf" "$out/nextpnr.rc" \
  "$out/placement.csv" "$out/placement.png"

# a run that misses timing still writes its reports, and the checks judge it
status=0
SDA_NETS="$out/nets.json" SDA_PLACEMENT="$out/placement.csv" nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$netlist" \
  --lpf constraints/pins.lpf --lpf "$clocks" \
  --placer static --router router2 --seed "$seed" "${floorplan[@]}" \
  --report "$out/report.json" --textcfg "$out/sda_top.config" --sdf "$out/sda_top.sdf" \
  --pre-route flow/export_placement.py --post-route flow/export_nets.py -l "$out/nextpnr.log" -q || status=$?
echo "$status" > "$out/nextpnr.rc"
if [ -s "$out/placement.csv" ]; then
  python3 scripts/placement_png.py "$out/placement.csv" "$out/placement.png"
fi
[ -s "$out/report.json" ] && [ -s "$out/sda_top.config" ]
