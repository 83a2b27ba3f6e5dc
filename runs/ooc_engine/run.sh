#!/bin/bash
# usage: runs/ooc_engine/run.sh BUILD [UNIT] [FREQ]; seeds 1 to 3 side by side, then the worst paths of each
set -uo pipefail
build=$(realpath -m "$1")
unit=${2:-engine}
frequency=${3:-120}
cd "$(dirname "$0")/../.."

for seed in 1 2 3; do
  make BUILD="$build" ooc UNIT="$unit" FREQ="$frequency" SEED="$seed" > "$build/$unit.seed$seed.out" 2>&1 &
done
wait

status=0
for seed in 1 2 3; do
  run=$build/ooc/$unit/seed$seed
  grep -E "^ +[0-9]+ +(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$" "$run/stat.txt"
  grep -E "TRELLIS_COMB:" "$run/nextpnr.log" | tail -1
  python3 scripts/check_timing.py --ooc "$frequency" --run "$run" || status=1
  python3 runs/ooc_engine/paths.py "$run/$unit.sdf" "$run/$unit.json" --top "$unit" \
    --period "$(python3 -c "print(1000 / $frequency)")" --count 12 --detail 1 || status=1
done
exit "$status"
