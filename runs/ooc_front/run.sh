#!/bin/bash
# usage: runs/ooc_front/run.sh OUT [SEED] [synth_ecp5 options]; TOP selects a submodule
set -euo pipefail
out=$(realpath -m "$1")
seed=${2:-1}
shift $(( $# > 1 ? 2 : 1 ))
top=${TOP:-engine_front}
mkdir -p "$out"
cd "$(dirname "$0")/../.."

yosys -l "$out/synth.log" -p "
read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/engine/engine_front.sv rtl/engine/edge_finder.sv rtl/engine/edge_reciprocal.sv \
  rtl/engine/front_crossings.sv rtl/engine/loop_gains.sv rtl/engine/loop_tracker.sv rtl/engine/front_emit.sv \
  rtl/lib/reset_copy.sv --top $top
synth_ecp5 -top $top $* -json $out/$top.json
tee -q -o $out/stat.txt stat
" > /dev/null

status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/$top.json" \
  --out-of-context --freq 120 --placer static --seed "$seed" \
  --report "$out/report.json" -l "$out/nextpnr.log" -q || status=$?

grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -1
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|MULT18X18D|DP16KD|TRELLIS_DPR16X4|PFUMX|L6MUX21)$" "$out/stat.txt"
exit "$status"
