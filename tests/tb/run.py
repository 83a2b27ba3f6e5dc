#!/usr/bin/env python3
"""Build the top-level testbench and run its test list in parallel."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


def read_list(path):
    tests = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 3:
            sys.exit(f"{path}:{number}: expected name, simulated limit in us and wall limit in s")
        try:
            limit_us = float(fields[1])
            wall_s = float(fields[2])
        except ValueError:
            sys.exit(f"{path}:{number}: limits must be numbers")
        tests.append((fields[0], limit_us, wall_s, fields[3:]))
    return tests


def run_one(binary, logs, name, limit_us, wall_s, extra, coverage):
    log = logs / f"{name}.log"
    # a line of the list may run a test under another name, with its own plusargs
    test = next((x[len("+test="):] for x in extra if x.startswith("+test=")), name)
    command = [str(binary), f"+test={test}", f"+limit_us={limit_us:g}"] + [x for x in extra if not x.startswith("+test=")]
    if coverage:
        command.append(f"+verilator+coverage+file+{logs / (name + '.dat')}")
    start = time.monotonic()
    try:
        with log.open("w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=logs,
                                    timeout=wall_s, stdin=subprocess.DEVNULL)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return name, False, f"no result within {wall_s:g} s of wall time", time.monotonic() - start
    elapsed = time.monotonic() - start
    text = log.read_text(errors="replace")
    passed = re.search(rf"^PASS {re.escape(test)}$", text, re.M)
    failed = re.search(rf"^FAIL {re.escape(test)}: (.*)$", text, re.M)
    # a $warning or $error of the design or the testbench fails the test whatever its result line
    alarms = re.findall(r"^\[[0-9.]+\] %(?:Warning|Error): (.*)$", text, re.M)
    alarm = f"{len(alarms)} simulation warnings or errors, the first: {alarms[0]}" if alarms else ""
    if failed:
        return name, False, failed.group(1) + (f"; {alarm}" if alarm else ""), elapsed
    if alarms:
        return name, False, alarm, elapsed
    if passed and code == 0:
        return name, True, "", elapsed
    return name, False, f"no result line, exit code {code}", elapsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="tests to run (default: the whole list)")
    parser.add_argument("--list", type=Path, help="test list (default tests.txt, tests_gate.txt for the netlist)")
    parser.add_argument("--variant", choices=["ci", "coverage", "full", "gate"], default="ci")
    parser.add_argument("--build-dir", type=Path, default=ROOT / "build" / "tb")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--known", type=Path,
                        help="list of known misses (name: reason); their failures are reported but do not fail the run")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for every test")
    args = parser.parse_args()
    args.build_dir = args.build_dir.resolve()
    if args.list is None:
        args.list = HERE / ("tests_gate.txt" if args.variant == "gate" else "tests.txt")

    tests = read_list(args.list)
    if args.tests:
        known = {t[0] for t in tests}
        missing = [t for t in args.tests if t not in known]
        if missing:
            sys.exit(f"not in {args.list}: {' '.join(missing)}")
        tests = [t for t in tests if t[0] in args.tests]
    if not tests:
        sys.exit("no test selected")

    start = time.monotonic()
    build_error = None
    if not args.no_build:
        target = {"ci": "build", "coverage": "coverage", "full": "full", "gate": "gate"}[args.variant]
        result = subprocess.run(["make", "-C", str(HERE), target, f"O={args.build_dir}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (args.build_dir).mkdir(parents=True, exist_ok=True)
        (args.build_dir / f"build_{args.variant}.log").write_text(result.stdout)
        if result.returncode != 0:
            build_error = f"testbench did not build, see {args.build_dir / f'build_{args.variant}.log'}"
            print(result.stdout[-3000:])
    build_s = time.monotonic() - start

    binary = args.build_dir / args.variant / "Vtb"
    logs = args.build_dir / "logs" / args.variant
    logs.mkdir(parents=True, exist_ok=True)
    if build_error is None and not binary.exists():
        build_error = f"{binary} is missing"

    results = []
    if build_error:
        results = [(t[0], False, build_error, 0.0) for t in tests]
        for name, _, reason, _ in results:
            print(f"FAIL {name}: {reason}")
    else:
        # the longest wall limits start first, so that no long test is left running alone at the end
        order = sorted(tests, key=lambda test: -test[2])
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_one, binary, logs, name, limit_us, wall_s, extra + args.plusarg,
                                   args.variant == "coverage")
                       for name, limit_us, wall_s, extra in order]
            for future in concurrent.futures.as_completed(futures):
                name, ok, reason, elapsed = future.result()
                print(f"{'PASS' if ok else 'FAIL'} {name} ({elapsed:.0f} s){'' if ok else ': ' + reason}", flush=True)
                results.append((name, ok, reason, elapsed))

    known = {}
    if args.known:
        for line in args.known.read_text().splitlines():
            line = line.split("#", 1)[0].strip()
            if line:
                name, _, reason = line.partition(":")
                known[name.strip()] = reason.strip()
    passed = sum(1 for r in results if r[1])
    failed = len(results) - passed
    unexpected = [r[0] for r in results if not r[1] and r[0] not in known]
    for name, ok, _, _ in sorted(results):
        if name in known:
            print(f"{'note: ' + name + ' passes but is listed as a known miss' if ok else 'known miss ' + name + ': ' + known[name]}")
    print(f"testbench: build {build_s:.0f} s, whole run {time.monotonic() - start:.0f} s, logs in {logs}")
    # a known miss is reported on its own line and is counted neither as passed nor as failed
    misses = [r[0] for r in results if not r[1] and r[0] in known]
    if misses:
        print(f"known misses: {len(misses)} ({' '.join(sorted(misses))})")
    print(f"{passed} passed, {len(unexpected)} failed")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
