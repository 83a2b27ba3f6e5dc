#!/usr/bin/env python3
"""Model test suite: the C++ unit tests, the generator tests and the driver runs on tests/cases."""

import argparse
import math
import os
import pathlib
import subprocess
import sys
import tempfile

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parents[1]
ROOT = MODEL.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(MODEL / "tools"))

import gen_coefficients  # noqa: E402
import gen_signal  # noqa: E402
import make_cases  # noqa: E402

TIMEOUT = 600
TESTS = []


def test(function):
    TESTS.append(function)
    return function


class Checks:
    """Expected values of one test; with mutate set every expected value is corrupted."""

    def __init__(self, mutate):
        self.mutate = mutate
        self.count = 0
        self.failures = []

    def eq(self, got, expected, what):
        if self.mutate:
            expected = corrupt(expected)
        self.count += 1
        if got != expected:
            self.failures.append(f"{what}: got {short(got)}, expected {short(expected)}")

    def true(self, value, what):
        self.eq(bool(value), True, what)


def corrupt(value):
    if isinstance(value, bool):
        return not value
    if isinstance(value, int):
        return value ^ 1
    if isinstance(value, float):
        return value + 1.0
    if isinstance(value, str):
        return value + "x"
    if isinstance(value, (list, tuple)):
        return [corrupt(value[0])] + list(value[1:]) if value else [0]
    raise TypeError(type(value))


def short(value):
    text = repr(value)
    return text if len(text) < 80 else text[:77] + "..."


def run(command, **kwargs):
    return subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT, **kwargs)


def driver_output(build, case_path, *options):
    result = run([str(build / "sda_run"), *options, str(case_path)])
    if result.returncode:
        raise RuntimeError(f"sda_run failed on {case_path}: {result.stderr.strip()}")
    return result.stdout


def parse_records(text):
    records = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "record":
            records.append({"channel": words[1], "number": int(words[2]), "binned": int(words[6]),
                            "uis": [], "log": None})
        elif words[0] == "log":
            records[-1]["log"] = [int(w, 16) for w in words[1:]]
        elif words[0] == "ui":
            records[-1]["uis"].append((int(words[1]), int(words[2], 16), int(words[3])))
    return records


# generator

@test
def prbs_sequences(c, build):
    for order, ones in ((7, 64), (15, 16384)):
        bits = gen_signal.prbs(order)
        c.eq(len(bits), (1 << order) - 1, f"PRBS{order} period")
        c.eq(int(bits.sum()), ones, f"PRBS{order} ones")
        n = np.arange(order, len(bits))
        c.true(np.all(bits[n] == bits[n - order] ^ bits[n - order + 1]),
               f"PRBS{order} follows x^{order} + x^{order - 1} + 1")
    c.eq(gen_signal.pattern_bits("1010").tolist(), [1, 0], "1010 pattern")


@test
def ui_period_words(c, build):
    c.eq(gen_signal.ui_period_word(250e6), 0x40000, "250 Mb/s")
    c.eq(gen_signal.ui_period_word(25e6), 0x280000, "25 Mb/s")
    c.eq(gen_signal.ui_period_word(10e6), 0x640000, "10 Mb/s")
    try:
        gen_signal.Signal(gen_signal.Config(bit_rate=5e6))
        rejected = False
    except ValueError:
        rejected = True
    c.true(rejected, "5 Mb/s is rejected")


@test
def waveform_levels(c, build):
    # no filter: the level of bit n holds from edge n to edge n + 1
    config = gen_signal.Config(pattern="1010", bit_rate=250e6, phase=0.5, amplitude=50)
    signal = gen_signal.Signal(config)
    c.eq(signal.codes(0, 12, (0,)).tolist(), [-50, -50, 50, 50, 50, 50, -50, -50, -50, -50, 50, 50],
         "1010 at 4 samples per UI, first edge at 2 ns")

    # one pole: a step has reached 1 - 1/e after one time constant
    config = gen_signal.Config(pattern="1010", bit_rate=10e6, phase=0.0, adc_bandwidth=100e6)
    signal = gen_signal.Signal(config)
    tau = 1e9 / (2 * math.pi * 100e6)
    value = float(signal.waveform([100.0 + tau])[0])
    c.eq(round(value, 6), round(1 - 2 * (1 - math.exp(-1)), 6), "single-pole step after one time constant")

    # two-tap channel: levels are sums of the taps
    config = gen_signal.Config(pattern="1010", bit_rate=250e6, phase=0.0, taps=(1.0, 0.25), adc_bandwidth=0)
    signal = gen_signal.Signal(config)
    c.eq([round(v, 6) for v in signal.waveform([1.0, 5.0]).tolist()], [0.75, -0.75], "two-tap levels")

    # clipping and noise
    config = gen_signal.Config(pattern="1010", amplitude=300, adc_bandwidth=0, noise=3.0, seed=5)
    codes = gen_signal.Signal(config).codes(0, 64, (1, 2))
    c.eq((int(codes.min()), int(codes.max())), (-128, 127), "codes clip to 8 bits")
    again = gen_signal.Signal(config).codes(0, 64, (1, 2))
    c.true(np.array_equal(codes, again), "noise is repeatable")


@test
def stream_file(c, build):
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "a.hex"
        status = gen_signal.main(["--records", "1", "--length", "64", "--interval", "64", "--lead", "13",
                                  "--stream", str(path)])
        lines = path.read_text().splitlines()
    c.eq(status, 0, "generator status")
    c.true(lines[0].startswith("// generated by model/tools/gen_signal.py"), "first line names the generator")
    codes = [int(v, 16) for v in lines[2:]]
    c.eq(codes[13:13 + 256], list(range(256)), "alignment ramp after the lead samples")
    c.eq(len(codes), 13 + 256, "lead plus at least the ramp")


@test
def coefficient_files(c, build):
    table, _, _, _ = gen_coefficients.design_table()
    for path, text in ((gen_coefficients.SVH, gen_coefficients.render_svh(table)),
                       (gen_coefficients.INC, gen_coefficients.render_inc(table))):
        c.eq(path.read_text() if path.exists() else "", text, f"{path.name} matches its generator")
    c.eq(table[32], [-76, 588, 588, -76], "phase 32")


# driver and engine, end to end

def prbs_violations(decisions, order):
    bits = np.array(decisions, dtype=np.int8)
    n = np.arange(order, len(bits))
    return int(np.count_nonzero(bits[n] != (bits[n - order] ^ bits[n - order + 1])))


def recovered_data(c, build, name, arguments, records=3):
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "case"
        gen_signal.main([*arguments, "--records", str(records), "--channels", "a", "--case", str(path)])
        parsed = parse_records(driver_output(build, path, "--no-crossings", "--no-eyes"))
    c.eq(len(parsed), records, f"{name}: records")
    for record in parsed:
        decisions = [ui[2] for ui in record["uis"]]
        c.true(record["log"][3] & 0x40, f"{name}: record {record['number']} locked")
        c.eq(prbs_violations(decisions, 7), 0, f"{name}: record {record['number']} decisions break PRBS7")
        c.true(len(decisions) > 100, f"{name}: record {record['number']} UIs")


@test
def recovers_prbs7_250m(c, build):
    recovered_data(c, build, "250 Mb/s", ["--rate", "250e6", "--noise", "3", "--ppm", "300",
                                          "--sj-amplitude", "0.1", "--sj-frequency", "100e3"])


@test
def recovers_prbs7_25m(c, build):
    recovered_data(c, build, "25 Mb/s", ["--rate", "25e6", "--noise", "3", "--ppm", "-400"])


@test
def recovers_prbs7_10m(c, build):
    recovered_data(c, build, "10 Mb/s", ["--rate", "10e6", "--noise", "2", "--rc-bandwidth", "50e6"])


@test
def dfe_opens_two_tap_eye(c, build):
    # post-cursor ISI of 0.3 and 0.15 of the main tap, removed exactly by the DFE at the taps' scale
    base = ["--rate", "250e6", "--taps", "1,0.3,0.15", "--adc-bandwidth", "0", "--amplitude", "60",
            "--records", "2", "--first-record", "32", "--channels", "a", "--length", "4096"]
    heights = []
    for dfe in ((0, 0), (576, 288)):
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "case"
            gen_signal.main([*base, "--write", f"0x128={dfe[0]}", "--write", f"0x12c={dfe[1]}",
                             "--write", "0x114=8", "--case", str(path)])
            text = driver_output(build, path, "--no-ui", "--no-crossings")
        bins = {}
        for line in text.splitlines():
            words = line.split()
            if words[0] == "bin" and words[1] == "1":
                bins.setdefault(int(words[2]), []).append(int(words[3]))
        # records 32 and 33 put an eye instant at the UI centre (q = 32 and 33)
        centre = sorted(set(bins.get(32, []) + bins.get(33, [])))
        lower = [a for a in centre if a < 64]
        upper = [a for a in centre if a >= 64]
        heights.append(min(upper) - max(lower) if lower and upper else -1)
    c.true(heights[1] > heights[0] + 20, f"DFE widens the centre opening ({heights[0]} to {heights[1]} bins)")
    c.true(heights[1] >= 55, f"equalized opening near the ideal 60 bins ({heights[1]})")


@test
def committed_cases(c, build):
    recipes = make_cases.RECIPES
    c.true(len(recipes) >= 5, "committed case recipes")
    for recipe in recipes:
        case = CASES / f"{recipe.name}.case"
        expected = CASES / f"{recipe.name}.expected"
        if not case.exists() or not expected.exists():
            c.eq("missing", "present", f"{recipe.name} files")
            continue
        c.eq(case.read_text(), make_cases.case_text(recipe), f"{recipe.name} case matches its generator")
        got = make_cases.expected_text(build / "sda_run", case, recipe)
        c.eq(got, expected.read_text(), f"{recipe.name} results")


@test
def stream_without_gap(c, build):
    # the loop leaves UI 702 past the emitted range and steps UI 703 back into it
    result = run([str(build / "sda_run"), "--no-crossings", str(CASES / "stream_gap_at_end.case")])
    c.eq(result.returncode, 0, "driver status")
    numbers = [int(line.split()[1]) for line in result.stdout.splitlines() if line.startswith("ui ")]
    c.true(len(numbers) > 600, "stream of the gap case")
    c.eq(numbers, list(range(numbers[0], numbers[0] + len(numbers))) if numbers else [], "stream numbers without a gap")
    c.eq(numbers[-1] if numbers else -1, 701, "stream ends before the first UI left out")


@test
def full_record_run_time(c, build):
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "case"
        gen_signal.main(["--rate", "250e6", "--noise", "2", "--records", "2", "--case", str(path)])
        result = run([str(build / "sda_run"), "--time", "--no-eyes", "-o", os.devnull, str(path)])
    c.eq(result.returncode, 0, "driver status")
    words = result.stderr.split()
    c.true("records" in words and words[words.index("records") - 1] == "4", "four full records processed")
    per_record = float(words[words.index("per") - 2].lstrip("(")) if "per" in words else 1e9
    c.true(per_record < 100.0, f"full record in {per_record} ms")


# harness

def cpp_tests(build, mutate):
    binary = build / "unit_tests"
    if not binary.exists():
        return [("unit_tests", False, f"{binary} is missing")]
    listed = run([str(binary), "--list"])
    names = listed.stdout.split()
    if listed.returncode or not names:
        return [("unit_tests", False, "cannot list the C++ tests")]
    results = []
    for name in names:
        options = ["--mutate", name] if mutate else []
        result = run([str(binary), *options, name])
        lines = [line for line in result.stdout.splitlines() if line.split()[:1] in (["PASS"], ["FAIL"])]
        ok = result.returncode == 0 and len(lines) == 1 and lines[0].startswith("PASS")
        detail = lines[0].split(None, 2)[-1] if lines else (result.stderr.strip() or f"exit {result.returncode}")
        results.append((name, ok, detail))
    return results


def python_tests(build, mutate, selected):
    results = []
    for function in TESTS:
        if selected and function.__name__ not in selected:
            continue
        checks = Checks(mutate)
        try:
            function(checks, build)
            error = None
        except Exception as exception:  # a test that cannot run fails
            error = f"{type(exception).__name__}: {exception}"
        if error:
            results.append((function.__name__, False, error))
        elif checks.count == 0:
            results.append((function.__name__, False, "no check ran"))
        elif checks.failures:
            results.append((function.__name__, False,
                            f"{len(checks.failures)} of {checks.count} checks, first: {checks.failures[0]}"))
        else:
            results.append((function.__name__, True, f"{checks.count} checks"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "model"))
    parser.add_argument("--no-self-check", action="store_true",
                        help="skip the second pass that corrupts each test's expected values")
    parser.add_argument("tests", nargs="*", help="python tests to run (default all, with the C++ tests)")
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve()

    results = [] if args.tests else cpp_tests(build, False)
    results += python_tests(build, False, set(args.tests))

    # second pass: a test whose corrupted expectations still pass is a failure
    if not args.no_self_check:
        corrupted = [] if args.tests else cpp_tests(build, True)
        corrupted += python_tests(build, True, set(args.tests))
        for name, ok, detail in corrupted:
            results.append((f"{name} self-check", not ok,
                            "fails with corrupted expectations" if not ok else "passes with corrupted expectations"))

    passed = failed = 0
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok
    if not results:
        print("FAIL no test ran")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
