#!/bin/bash
# usage: tests/unit/engine/run.sh [build folder]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$(realpath -m "${1:-$root/build/engine/unit}")
mkdir -p "$out"
cd "$root"

sources=$(grep -E '^rtl/(pkg|engine)/|^rtl/lib/reset_copy' flow/rtl_files.f)
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_record_time -Irtl/engine -Itests/unit/engine \
  --Mdir "$out/verilator" tests/unit/engine/tb_record_time.sv rtl/sim/MULT18X18D.sv $sources > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL: the record time bench did not build"; exit 1; }

status=0
for case in "250m_plus_half_percent +period=$((0x3FAE8))" "25m +period=$((40 << 16))" \
    "250m_plus_half_percent_mask +period=$((0x3FAE8)) +mask=1"; do
  name=${case%% *}
  if ! "$out/verilator/Vtb_record_time" ${case#* } > "$out/$name.log" 2>&1; then
    echo "FAIL $name: the simulation stopped"; status=1
  fi
  grep -E '^(record|sweep) ' "$out/$name.log" || true
  if grep -qx "PASS record time" "$out/$name.log"; then echo "PASS $name"; else echo "FAIL $name"; status=1; fi
done

# sweeps and snapshots sharing the readout store
if verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sweep_snapshot -Irtl/engine -Itests/unit/engine \
    --Mdir "$out/sweep" tests/unit/engine/tb_sweep_snapshot.sv rtl/sim/MULT18X18D.sv $sources > "$out/sweep.log" 2>&1; then
  for case in waits snapshot withdrawn; do
    "$out/sweep/Vtb_sweep_snapshot" +case=$case > "$out/sweep_$case.log" 2>&1 || true
    grep -E '^(SWEEP_WAITS|FAIL) | releases, the last' "$out/sweep_$case.log" || true
    if grep -qx "PASS sweep and snapshot $case" "$out/sweep_$case.log"; then echo "PASS sweep and snapshot $case"
    else echo "FAIL sweep and snapshot $case"; status=1; fi
  done
else
  tail -20 "$out/sweep.log"; echo "FAIL: the sweep and snapshot bench did not build"; status=1
fi
# mask sets against a plain model, then with planted faults, each of which must fail
sets_build() {
  rm -rf "$2"
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module mask_sets_tb --Mdir "$2" \
    tests/unit/engine/mask_sets_tb.sv "$1" > "$2.log" 2>&1
}
sets_icarus() {
  iverilog -g2012 -s mask_sets_tb -o "$2.vvp" tests/unit/engine/mask_sets_tb.sv "$1" > "$2.log" 2>&1
}

# +apart keeps record reads out of switch cycles, as the engine does
if sets_build rtl/engine/mask_sets.sv "$out/sets"; then
  "$out/sets/Vmask_sets_tb" > "$out/sets.out" 2>&1 || true
  "$out/sets/Vmask_sets_tb" +apart > "$out/sets_apart.out" 2>&1 || true
else
  echo "FAIL: the mask sets bench did not build"; status=1
fi
if sets_icarus rtl/engine/mask_sets.sv "$out/sets_icarus"; then
  vvp -n "$out/sets_icarus.vvp" +apart > "$out/sets_icarus.out" 2>&1 || true
else
  echo "FAIL: the mask sets bench did not build in Icarus"; status=1
fi
for run in "sets:mask sets" "sets_apart:mask sets apart" "sets_icarus:mask sets four-state"; do
  if grep -qx "PASS mask sets" "$out/${run%%:*}.out" 2>/dev/null; then echo "PASS ${run#*:}"
  else grep -E '^FAIL mask sets' "$out/${run%%:*}.out" 2>/dev/null || true; echo "FAIL ${run#*:}"; status=1; fi
done

faults=(
  "s/record_at} >= sweep;/record_at} > sweep;/"
  "s/write_address = {copy_target, !copy_target, copy_at};/write_address = {copy_target, !copy_target, copy_read[5:0]};/"
  "s/if (sweep == 7'd63) clearing <= 1'b0;/if (sweep == 7'd31) clearing <= 1'b0;/"
  "s/read_reset <= !set_filled\[current\] \&\& record_issue;/read_reset <= 1'b0;/"
  "s/host_done <= read_host || write_host;/host_done <= read_host || write_host || host_issue;/"
  "s/if (sweep == 7'd63) copying <= 1'b0;/if (sweep == 7'd127) copying <= 1'b0;/"
  "s/if (host_request) host_waiting <= 1'b1;/if (host_request \&\& !clearing) host_waiting <= 1'b1;/"
)
# resets left out, which only the four-state run can see
four_state_faults=(
  "/host_done <= 1'b0;/d"
  "/      clearing <= 1'b1;/d"
)
plant() {
  sed "$1" rtl/engine/mask_sets.sv > "$2"
  ! cmp -s "$2" rtl/engine/mask_sets.sv
}
# a run stopped by an assertion of the RTL counts only after a finding of the bench
caught() {
  if grep -qx "PASS mask sets" "$2"; then echo "FAIL mask sets $1: missed"; status=1
  elif grep -qE '^(cycle [0-9]+: |FAIL mask sets)' "$2"; then echo "PASS mask sets $1 caught"
  else echo "FAIL mask sets $1: stopped without a finding"; status=1; fi
}
for n in "${!faults[@]}"; do
  copy=$out/sets_fault$n
  if ! plant "${faults[$n]}" "$copy.sv"; then echo "FAIL mask sets fault $n: not planted"; status=1
  elif ! sets_build "$copy.sv" "$copy"; then echo "FAIL mask sets fault $n: did not build"; status=1
  else
    "$copy/Vmask_sets_tb" +apart > "$copy.out" 2>&1 || true
    caught "fault $n" "$copy.out"
  fi
done
for n in "${!four_state_faults[@]}"; do
  copy=$out/sets_four_state_fault$n
  if ! plant "${four_state_faults[$n]}" "$copy.sv"; then echo "FAIL mask sets four-state fault $n: not planted"; status=1
  elif ! sets_icarus "$copy.sv" "$copy"; then echo "FAIL mask sets four-state fault $n: did not build"; status=1
  else
    vvp -n "$copy.vvp" +apart > "$copy.out" 2>&1 || true
    caught "four-state fault $n" "$copy.out"
  fi
done
exit "$status"
