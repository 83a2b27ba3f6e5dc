#!/bin/bash
# plants one fault at a time in a copy of the RTL and runs the bring-up or
# the trigger testbench on it; every fault must make its testbench fail
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/capture/mutants}

faults=(
  "capture_tb@@capture/capture.sv@@window_delayed_2[4'(offset) + 4'(i)]@@window_delayed_2[4'(offset) + 4'(i) + 4'd1]"
  "capture_tb@@capture/capture.sv@@write_address + 12'd1 == record_length@@write_address + 12'd2 == record_length"
  "capture_tb@@capture/capture.sv@@request_data[11:0] < 12'd16 ? 12'd16@@request_data[11:0] < 12'd1 ? 12'd16"
  "capture_tb@@capture/capture.sv@@else if (!start_hold[g])@@else if (1'b1)"
  "capture_tb@@capture/record_buffers.sv@@rd_addr[11:10] == 2'(d);@@rd_addr[11:10] == 2'(d) || d == 0;"
  "capture_tb@@capture/buffer_owner.sv@@                      | 5'((stop_mark[b] || stop_detected) << FLAG_INVALID);@@                      ;"
  "capture_tb@@capture/buffer_owner.sv@@&& window_total <= 13'(MONITOR_EXPECTED + MONITOR_TOLERANCE)@@&& window_total < 13'(MONITOR_EXPECTED - MONITOR_TOLERANCE)"
  "capture_tb@@capture/buffer_owner.sv@@assign grant_buffer = !free_0;@@assign grant_buffer = 1'b0;"
  "capture_tb@@channel/timebase_compare.sv@@observed < lowest || observed > highest@@observed < lowest || observed >= highest"
  "capture_tb@@lib/sync_handshake.sv@@assign dst_valid = request_seen && !acknowledge && !src_in_reset;@@assign dst_valid = request_seen && !src_in_reset;"
  "trigger_tb@@capture/capture.sv@@candidate_words[4:0] >= 5'(32 - LATE_WORDS)@@candidate_words[4:0] >= 5'(33 - LATE_WORDS)"
  "trigger_tb@@capture/capture.sv@@candidate_words[23:0] < interval_less_one@@candidate_words[23:0] <= interval_less_one"
  "trigger_tb@@capture/capture.sv@@decision_clear       <= candidate_words >= holdoff_words;@@decision_clear       <= candidate_words > holdoff_words;"
  "trigger_tb@@capture/capture.sv@@for (int i = 7; i >= 0; i--)@@for (int i = 0; i < 8; i++)"
  "trigger_tb@@capture/capture.sv@@{level_reached_1[6:0], last_level_reached}@@{level_reached_1[6:0], level_reached_1[7]}"
  "trigger_tb@@capture/capture.sv@@\$signed(aligned[i]) >= \$signed(trigger_level)@@\$signed(aligned[i]) > \$signed(trigger_level)"
  "trigger_tb@@capture/capture.sv@@decision_words[4:0] + 5'd30@@decision_words[4:0] + 5'd31"
  "trigger_tb@@capture/capture.sv@@assign holdoff_clear = accepted_last ? decision_clear_after : decision_clear;@@assign holdoff_clear = decision_clear;"
  "trigger_tb@@capture/capture.sv@@{1'b0, sending && !trigger_out_ready}@@{1'b0, sending}"
  "trigger_tb@@capture/capture.sv@@(count_repeat ? count_gathered_2 : '0)@@'0"
  "trigger_tb@@capture/capture.sv@@decision_unsync      <= !candidate_allowed;@@decision_unsync      <= 1'b0;"
  "trigger_tb@@capture/capture.sv@@assign free_point = free_running && @@assign free_point = "
  "trigger_tb@@capture/capture.sv@@assign trigger_out_time  = {decided_time[47:3], 3'd0};@@assign trigger_out_time  = decided_time;"
)

caught=0
index=0
for entry in "${faults[@]}"; do
  index=$((index + 1))
  bench=${entry%%@@*}
  fault=${entry#*@@}
  file=${fault%%@@*}
  copy="$work/$index"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  # the text of each fault must occur exactly once
  python3 - "$copy/rtl/$file" "$fault" <<'PLANT' || exit 1
import sys
path, fault = sys.argv[1], sys.argv[2]
_, pattern, replacement = fault.split("@@")
text = open(path).read()
if text.count(pattern) != 1:
    sys.exit(f"{path}: '{pattern}' occurs {text.count(pattern)} times")
open(path, "w").write(text.replace(pattern, replacement))
PLANT
  sources="$copy/rtl/pkg/sda_regs_pkg.sv $(ls $copy/rtl/lib/*.sv $copy/rtl/sim/*.sv $copy/rtl/capture/*.sv)"
  sources+=" $copy/rtl/channel/timebase_compare.sv $copy/rtl/top/clocks_resets.sv"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --top-module "$bench" \
    -Mdir "$copy/obj" $sources "$here/$bench.sv" > "$copy/build.log" 2>&1 || { echo "fault $index: build failed"; exit 1; }
  timeout 900 "$copy/obj/V$bench" > "$copy/run.log" 2>&1
  if grep -qx PASS "$copy/run.log"; then
    echo "fault $index in $file: NOT caught by $bench"
  else
    caught=$((caught + 1))
    echo "fault $index in $file: caught by $bench, $(grep -m1 -E 'ERROR|FAIL' "$copy/run.log" | cut -c1-150)"
  fi
done
echo "$caught of ${#faults[@]} faults caught"
[ "$caught" -eq "${#faults[@]}" ]
