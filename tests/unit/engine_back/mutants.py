#!/usr/bin/env python3
"""Plants faults in copies of the engine_back RTL and in expected results, and fails unless the testbench catches each."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
SOURCES = ["back_fifo.sv", "back_window.sv", "back_scheduler.sv", "resampler_lane.sv", "back_collect.sv",
           "equalizer.sv", "eye_bank.sv", "eye_memory.sv", "eye_sweep.sv", "readout_store.sv", "mask_check.sv",
           "mask_counts.sv", "mask_store.sv", "engine_back.sv", "skid_buffer.sv"]

# file, text, replacement, stimulus that must catch it
RTL_FAULTS = [
    ("eye_bank.sv", "assign match_near = (compute_count || compute_clear) && compute_address == read_address;",
     "assign match_near = 1'b0;", "saturation"),
    ("eye_bank.sv", "assign next = incremented[18] ? MAXIMUM : incremented[17:0];",
     "assign next = incremented[17:0];", "saturation"),
    ("equalizer.sv", "assign second_decision = compare_second[{first_decision, sigma1}];",
     "assign second_decision = compare_second[{sigma1, sigma1}];", "arithmetic"),
    ("resampler_lane.sv", "pair_sum[1] <= product[2] + WIDTH'($signed({center[3], 10'd16}));",
     "pair_sum[1] <= product[2] + WIDTH'($signed({center[3], 10'd0}));", "smoke"),
    ("back_scheduler.sv", "blocked[e] <= (2'(e) - {head_next, 1'b0}) >= 2'd2 ? pending_next[e ^ 2] : 4'b0000;",
     "blocked[e] <= 4'b0000;", "robust"),
    ("back_scheduler.sv", "rewind_request |= rewind_want[e][p];", "rewind_request |= 1'b0;", "robust"),
    # equivalent since the flags are formed from the base every cycle: the stale flags are formed anew in the
    # next cycle, while the window still refills, and at most repeat the same move back
    ("back_scheduler.sv", "kept = classify(ahead, entry_sample[e][p], 1'b0);",
     "kept = recompute ? {entry_behind[e][p], entry_low[e][p], entry_fit[e][p]} : classify(ahead, entry_sample[e][p], 1'b0);",
     "robust"),
    ("engine_back.sv", "clamped_tau[0] = first_low ? {floor_latest, 19'd0} : taken_tau[0];",
     "clamped_tau[0] = taken_tau[0];", "robust"),
    ("engine_back.sv", "store_data[i] = {3'd0, snapshot_data[16 * i +: 16]};",
     "store_data[i] = {3'd0, snapshot_data[16 * (3 - i) +: 16]};", "smoke"),
    ("eye_sweep.sv", "if (cells_last) chunk_saturated <= saturated_any || saturated_step;",
     "if (cells_last) chunk_saturated <= saturated_step;", "saturation"),
    ("engine_back.sv", "        done <= 1'b1;", "        done <= 1'b0;", "smoke"),
    ("eye_sweep.sv", "assign clear[1] = (clearing && !step[11]) || (running && current[4]);",
     "assign clear[1] = running && current[4];", "resets"),
    ("mask_check.sv", "m3_upper[s][p] <= m2_above[s][p] || less(upper, m2_bin[s][p]);",
     "m3_upper[s][p] <= m2_above[s][p] || !less(m2_bin[s][p], upper);", "mask"),
    ("mask_check.sv", "slot_lanes[t][3] <= merged_slot == 2'(t);", "slot_lanes[t][3] <= t == 3;", "mask"),
    ("mask_check.sv", "assign tau_read[b] = m1_index[0][0] == 1'(b) ? m1_index[0][5:1] : m1_index[1][5:1];",
     "assign tau_read[b] = m1_index[0][5:1];", "mask"),
    ("mask_store.sv", "differ_first = in_index[0][12:7] != last_group;", "differ_first = 1'b0;", "mask"),
    ("mask_store.sv", "if (open) begin\n        room <= CAPACITY;", "if (1'b0) begin\n        room <= CAPACITY;", "mask"),
    ("mask_counts.sv", "fetch_host <= issue_read;", "fetch_host <= issue_host;", "mask"),
    ("mask_counts.sv", "update_word <= total[32] ? MAXIMUM : total[31:0];", "update_word <= total[31:0];", "mask"),
    ("back_scheduler.sv", "assign rewind_full = base + {{3{rewind_span[8]}}, rewind_span};",
     "assign rewind_full = base + {3'b000, rewind_span};", "robust"),
]


# faults of the eye bank alone, which its own testbench must catch
EYE_FAULTS = [
    ("prior <= missed_clear ? 18'd0 : read_data;\n    step <= 3'(missed) + 3'(read_count);",
     "prior <= read_data;\n    step <= 3'(read_count);", "no missed update counted"),
    ("assign match_near = (compute_count || compute_clear) && compute_address == read_address;",
     "assign match_near = 1'b0;", "update a cycle ahead not counted"),
    ("assign match_middle = write_enable && write_address == read_address;",
     "assign match_middle = 1'b0;", "update two cycles ahead not counted"),
    ("assign match_far = written_valid && written_address == read_address;",
     "assign match_far = 1'b0;", "update three cycles ahead not counted"),
    ("assign match_far = written_valid && written_address == read_address;",
     "assign match_far = written_valid && written_address[10:1] == read_address[10:1];",
     "update three cycles ahead also counted for the neighbouring cell"),
    ("4'(prior[2:0]) + 4'(step) >= 4'd7", "4'(prior[2:0]) + 4'(step) >= 4'd6", "saturated flag a count early"),
    ("value_saturated <= reached;", "value_saturated <= 1'b0;", "saturated value flag stuck at zero"),
]


def build_eye(source, out):
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O2",
               "--top-module", "eye_bank_tb", "--Mdir", str(out), "-j", "2", str(HERE / "eye_bank_tb.sv"), str(source)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    if result.returncode:
        raise RuntimeError(f"verilator failed in {out}:\n{result.stderr[-2000:]}")
    return out / "Veye_bank_tb"


def run_eye(binary):
    result = subprocess.run([str(binary), "+seed=1"], capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.endswith(" failed") and " passed, " in line]
    if not lines:
        # a run stopped by an assertion of the RTL has caught the fault; any other stop has not
        return "assertion" if "Assertion failed" in result.stdout + result.stderr else None
    return int(lines[-1].split(" passed, ")[1].split()[0])


def build(directory, out):
    out.mkdir(parents=True, exist_ok=True)
    sources = [str(directory / name) for name in SOURCES]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O2",
               "--top-module", "engine_back_tb", f"-I{directory}", f"-I{ROOT / 'rtl' / 'engine'}", "--Mdir", str(out),
               "-j", "8", str(HERE / "engine_back_tb.sv"), *sources,
               str(ROOT / "rtl" / "engine" / "registered_product.sv"), str(ROOT / "rtl" / "sim" / "MULT18X18D.sv"),
               str(ROOT / "rtl" / "lib" / "reset_copy.sv")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    if result.returncode:
        raise RuntimeError(f"verilator failed in {out}:\n{result.stderr[-2000:]}")
    return out / "Vengine_back_tb"


def run(binary, stimulus):
    result = subprocess.run([str(binary), f"+stimulus={stimulus}", "+seed=1", "+single=0"], capture_output=True,
                            text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.endswith(" failed") and " passed, " in line]
    if not lines:
        # a run stopped by an assertion of the RTL has caught the fault; any other stop has not
        return "assertion" if "Assertion failed" in result.stdout + result.stderr else None
    return int(lines[-1].split(" passed, ")[1].split()[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder with the stimuli, faults are built below it")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    caught = missed = 0

    for number, (name, text, replacement, script) in enumerate(RTL_FAULTS):
        folder = out / f"fault{number}"
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "rtl").mkdir(parents=True)
        for source in SOURCES:
            shutil.copy(ROOT / "rtl" / "engine" / source, folder / "rtl" / source)
        target = folder / "rtl" / name
        content = target.read_text()
        if content.count(text) != 1:
            print(f"fault {number}: '{text}' not found once in {name}")
            missed += 1
            continue
        target.write_text(content.replace(text, replacement))
        failed = run(build(folder / "rtl", folder / "obj"), out / f"{script}.stimulus")
        if failed:
            caught += 1
            print(f"fault {number} in {name}: caught by {script} ({failed} failed)")
        else:
            missed += 1
            print(f"fault {number} in {name}: MISSED by {script} (result {failed})")

    for number, (text, replacement, label) in enumerate(EYE_FAULTS):
        folder = out / f"eye_fault{number}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        content = (ROOT / "rtl" / "engine" / "eye_bank.sv").read_text()
        if content.count(text) != 1:
            print(f"eye fault {number}: '{text}' not found once in eye_bank.sv")
            missed += 1
            continue
        (folder / "eye_bank.sv").write_text(content.replace(text, replacement))
        failed = run_eye(build_eye(folder / "eye_bank.sv", folder / "obj"))
        if failed:
            caught += 1
            print(f"eye fault {number}, {label}: caught by eye_bank_tb ({failed} failed)")
        else:
            missed += 1
            print(f"eye fault {number}, {label}: MISSED by eye_bank_tb (result {failed})")

    # wrong expectations in the stimulus itself
    binary = build(ROOT / "rtl" / "engine", out / "clean" / "obj")
    for label, script, edit in [("decision", "smoke", "decision"), ("store entry", "smoke", "store"),
                                ("chunk flag", "saturation", "chunk")]:
        lines = (out / f"{script}.stimulus").read_text().splitlines()
        sweep = lines.index("sweep")
        if edit == "decision":
            index = next(i for i, line in enumerate(lines) if line.startswith("record")) + 200
            fields = lines[index].split()
            fields[2] = str(1 - int(fields[2]))
            lines[index] = " ".join(fields)
        elif edit == "store":
            index = sweep + 33 + 8192 + 5
            lines[index] = f"{int(lines[index], 16) ^ 1:05x}"
        else:
            lines[sweep + 1 + 7] = str(1 - int(lines[sweep + 1 + 7]))
        corrupt = out / f"corrupt_{edit}.stimulus"
        corrupt.write_text("\n".join(lines) + "\n")
        failed = run(binary, corrupt)
        if failed:
            caught += 1
            print(f"wrong {label} in the expected results: caught ({failed} failed)")
        else:
            missed += 1
            print(f"wrong {label} in the expected results: MISSED (result {failed})")

    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
