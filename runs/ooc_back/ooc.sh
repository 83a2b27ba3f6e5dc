#!/bin/sh
# usage: [SEED=n] runs/ooc_back/ooc.sh [build folder] [synth_ecp5 options]
set -e
cd "$(dirname "$0")/../.."
out=${1:-build/back/ooc}
mkdir -p "$out"
shift || true

sources="rtl/engine/back_fifo.sv rtl/engine/back_window.sv rtl/engine/back_scheduler.sv
  rtl/engine/resampler_lane.sv rtl/engine/back_collect.sv rtl/engine/equalizer.sv
  rtl/engine/eye_bank.sv rtl/engine/eye_memory.sv rtl/engine/eye_sweep.sv
  rtl/engine/readout_store.sv rtl/engine/mask_check.sv rtl/engine/mask_counts.sv rtl/engine/mask_store.sv
  rtl/engine/engine_back.sv rtl/engine/registered_product.sv rtl/engine/skid_buffer.sv rtl/lib/reset_copy.sv"
sources=$(echo $sources)
yosys -q -l "$out/synth.log" -p "read_slang -Irtl/engine -v $(yosys-config --datdir)/ecp5/cells_bb.v $sources --top engine_back; synth_ecp5 -top engine_back $* -json $out/engine_back.json; tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --freq 120 --seed "${SEED:-1}" --quiet --json "$out/engine_back.json" --report "$out/report.json" \
  --log "$out/pnr.log"
