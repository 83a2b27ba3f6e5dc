#!/usr/bin/env python3
"""Errors planted in a copy of the model, each of which the named unit tests must catch."""

import argparse
import pathlib
import shutil
import subprocess
import sys

MODEL = pathlib.Path(__file__).resolve().parents[1]

PLANTS = [
    ("inner before lower", "src/mask.cpp",
     "    if (beta < limits.lower) return 2;\n    if (beta >= limits.inner_low && beta <= limits.inner_high) return 3;\n",
     "    if (beta >= limits.inner_low && beta <= limits.inner_high) return 3;\n    if (beta < limits.lower) return 2;\n",
     ["mask_regions"]),
    ("upper hit on U", "src/mask.cpp",
     "if (beta > limits.upper) return 1;", "if (beta >= limits.upper) return 1;",
     ["mask_regions", "mask_unclipped_bins", "mask_check_record"]),
    ("bin clipped to the window", "src/mask.cpp",
     "    return asr(int64_t(value) - offset, int(shift));", "    return amplitude_bin(value, offset, shift);",
     ["mask_unclipped_bins", "mask_check_record"]),
    ("UI at k = SETTLE not checked", "src/mask.cpp",
     "if (ui.k < s.settle) continue;", "if (ui.k <= s.settle) continue;",
     ["mask_check_record", "mask_dpi_layer"]),
    ("decision lane in a set of its own", "src/mask.cpp",
     "if (result.sets[size_t(n)].bin == bins[size_t(lane)]) found = n;",
     "if (result.sets[size_t(n)].bin == bins[size_t(lane)] && lane != decision_lane) found = n;",
     ["mask_decision_bin_shared"]),
    ("decision lane at the bin of j = 0", "src/mask.cpp",
     "bins[decision_lane] = s.decision_phase & 63u;", "bins[decision_lane] = phases[0];",
     ["mask_check_record", "mask_decision_bin_shared"]),
    ("no group marker for a new record in the same group", "src/mask.cpp",
     "const bool new_group = new_record || group != group_;",
     "const bool new_group = record_ == nullptr || group != group_;",
     ["mask_markers"]),
    ("region codes one bit low in the UI entry", "src/mask.cpp",
     "(uint64_t(ui.regions) << 20)", "(uint64_t(ui.regions) << 19)",
     ["mask_markers"]),
    ("capacity one entry short", "src/mask.cpp",
     "if (int(entries_.size()) + needed > capacity_) {", "if (int(entries_.size()) + needed >= capacity_) {",
     ["mask_capacity_rule"]),
    ("store goes on after a UI that did not fit", "src/mask.cpp",
     "        closed_ = true;\n        return false;", "        return false;",
     ["mask_capacity_rule"]),
    ("mask enable ignored", "src/channel.cpp",
     "if (binned && s.mask_enable) {", "if (binned) {",
     ["mask_disabled"]),
    ("A and B fields exchanged", "src/settings.cpp",
     "limits.inner_low = uint8_t((word >> 16) & 0x7Fu);", "limits.inner_low = uint8_t((word >> 24) & 0x7Fu);",
     ["mask_settings"]),
    ("staging mask reaches the latest generation", "src/channel.cpp",
     "    staging_.write(offset, value);\n}",
     "    staging_.write(offset, value);\n"
     "    if (offset >= 0x400 && offset < 0x500) generations_[latest_] = staging_.decode();\n}",
     ["mask_settings"]),
    ("start time bits 47:32 one bit low", "dpi/sda_dpi.cpp",
     "(uint64_t(uint32_t(time_hi) & 0xFFFFu) << 32)", "(uint64_t(uint32_t(time_hi) & 0xFFFFu) << 31)",
     ["mask_dpi_layer"]),
    ("record numbers compared signed", "src/mask.cpp",
     "return record.record_number >= first_record && record.record_number <= last_record &&",
     "return int32_t(record.record_number) >= int32_t(first_record) &&"
     " int32_t(record.record_number) <= int32_t(last_record) &&",
     ["mask_dpi_layer", "mask_disabled"]),
    ("record of a COMMIT in the take cycle binned", "src/eyes.cpp",
     "outcome.binned = !state.closing_sweep_running && !(state.closing_sweep_done && state.commit_at_take);",
     "outcome.binned = !state.closing_sweep_running;",
     ["take_rule", "acquisition_commit_take"]),
    ("switch also in the take cycle of a COMMIT", "src/eyes.cpp",
     "outcome.switch_generation = state.closing_sweep_done && !state.commit_at_take;",
     "outcome.switch_generation = state.closing_sweep_done;",
     ["take_rule", "acquisition_commit_take"]),
    ("COMMIT while pending numbers a new generation", "src/channel.cpp",
     "    if (replace_pending) {\n", "    if (false) {\n",
     ["commit_replaces_pending", "acquisition_commit_take"]),
    ("sweep wait cleared only at a sweep start", "src/eyes.cpp",
     "        sweep_waiting_ = false;\n        return;", "        return;",
     ["acquisition_sweep_waits"]),
    ("restart missed on a number equal to the last checked", "include/sda_model.h",
     "return any_checked && record_number <= last_checked;", "return any_checked && record_number < last_checked;",
     ["mask_restart_exposure"]),
    ("restart compared signed", "include/sda_model.h",
     "return any_checked && record_number <= last_checked;",
     "return any_checked && int32_t(record_number) <= int32_t(last_checked);",
     ["mask_restart_exposure"]),
    ("records after the restart still checked", "src/mask.cpp",
     "const bool checked = !exposure.restart && take.mask_record >= 0",
     "const bool checked = take.mask_record >= 0",
     ["mask_restart_exposure", "mask_restart_dpi"]),
    ("restart at the closing take ignored", "src/mask.cpp",
     "if (mask_restart(exposure.any_checked, exposure.last, takes_[first_take + takes].record_number))",
     "if (false)",
     ["mask_restart_exposure", "mask_restart_dpi"]),
    ("range queries not limited to the selected exposure", "src/mask.cpp",
     "if (selection_ && (index >= selected_.size() || !selected_[index])) return false;",
     "if (false) return false;",
     ["mask_restart_exposure", "mask_restart_dpi"]),    ("one store bank for every exposure, still full at the next open", "src/mask.cpp",
     "    MaskStore store;\n    for (int index : exposure.records) {\n",
     "    MaskStore store;\n"
     "    for (size_t i = 0; i < first_take; i++)\n"
     "        if (takes_[i].mask_record >= 0)\n"
     "            for (const FailingUi& ui : mask_history_[size_t(takes_[i].mask_record)].failing)\n"
     "                store.add(mask_history_[size_t(takes_[i].mask_record)], ui);\n"
     "    for (int index : exposure.records) {\n",
     ["mask_store_banks"]),
]


def build(tree, out):
    result = subprocess.run(["make", "-j3", "-C", str(tree), f"O={out}", f"{out}/unit_tests"],
                            capture_output=True, text=True)
    return result.returncode == 0, result.stderr[-1000:]


def failing(binary, names):
    failed = []
    for name in names:
        result = subprocess.run([str(binary), name], capture_output=True, text=True, timeout=300)
        passed = result.returncode == 0 and f"PASS {name}" in result.stdout
        if not passed:
            failed.append(name)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    args = parser.parse_args()
    work = args.build.resolve() / "planted"
    shutil.rmtree(work, ignore_errors=True)
    tree = work / "model"
    shutil.copytree(MODEL, tree, ignore=shutil.ignore_patterns("__pycache__"))

    # the unchanged copy must pass every test named below
    names = sorted({name for plant in PLANTS for name in plant[4]})
    ok, error = build(tree, work / "clean")
    if not ok:
        print(f"FAIL unchanged copy does not build: {error}")
        return 1
    clean_failures = failing(work / "clean" / "unit_tests", names)
    if clean_failures:
        print(f"FAIL unchanged copy fails {' '.join(clean_failures)}")
        return 1

    missed = 0
    for number, (title, path, original, planted, expected) in enumerate(PLANTS, 1):
        source = tree / path
        text = source.read_text()
        if text.count(original) != 1:
            print(f"FAIL {number} {title}: cannot plant, original text found {text.count(original)} times")
            missed += 1
            continue
        source.write_text(text.replace(original, planted))
        out = work / f"plant{number}"
        ok, error = build(tree, out)
        source.write_text(text)
        if not ok:
            print(f"FAIL {number} {title}: does not build: {error}")
            missed += 1
            continue
        caught = failing(out / "unit_tests", expected)
        if caught == expected:
            print(f"PASS {number} {title}: caught by {' '.join(caught)}")
        else:
            print(f"FAIL {number} {title}: caught by {' '.join(caught) or 'none'} of {' '.join(expected)}")
            missed += 1
    print(f"{len(PLANTS) - missed} caught, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
