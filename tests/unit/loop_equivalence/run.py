#!/usr/bin/env python3
"""Runs the loop tracker against the tracker of release 1.0, cycle by cycle on random inputs."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
RELEASE = "24317f5"
TRACKER = ROOT / "rtl/engine/loop_tracker.sv"
SUPPORT = [ROOT / "rtl/lib/reset_copy.sv", ROOT / "rtl/sim/MULT18X18D.sv"]

# the planted fault of --spoil: the update rounds the exponent shift instead of taking its floor
SPOIL = ("{nu, LOW'(0)}", "{nu, LOW'(512)}")


def run(command, timeout, **kwargs):
    return subprocess.run(command, timeout=timeout, capture_output=True, text=True, **kwargs)


def check(result, what):
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit(f"FAIL: {what} (exit {result.returncode})")


def release_tracker(build_dir):
    result = run(["git", "-C", str(ROOT), "show", f"{RELEASE}:rtl/engine/loop_tracker.sv"], 60)
    check(result, f"loop tracker of {RELEASE}")
    text, count = re.subn(r"^module loop_tracker \(", "module loop_tracker_release (", result.stdout,
                          flags=re.MULTILINE)
    if count != 1:
        raise SystemExit(f"FAIL: the tracker of {RELEASE} has no module loop_tracker to rename")
    path = build_dir / "loop_tracker_release.sv"
    path.write_text(text)
    return path


def build(build_dir, simulator, tracker, release, name):
    sources = [str(HERE / "tb_loop_equivalence.sv"), str(tracker), str(release)] + [str(p) for p in SUPPORT]
    if simulator == "verilator":
        if not shutil.which("verilator"):
            raise SystemExit("FAIL: verilator not found")
        work = build_dir / name
        check(run(["verilator", "--binary", "--timing", "-O2", "-j", "4", "-Mdir", str(work),
                   "--top-module", "tb_loop_equivalence"] + sources, 900), f"verilator build of {name}")
        return [str(work / "Vtb_loop_equivalence")]
    if not shutil.which("iverilog"):
        raise SystemExit("FAIL: iverilog not found")
    image = build_dir / f"{name}.vvp"
    check(run(["iverilog", "-g2012", "-o", str(image)] + sources, 600), f"icarus build of {name}")
    return ["vvp", "-n", str(image)]


def simulate(command, seed, cycles):
    try:
        result = run(command + [f"+seed={seed}", f"+cycles={cycles}", f"+verilator+seed+{seed}"], 3600)
    except subprocess.TimeoutExpired:
        return False, "time-out", ""
    summary = re.search(r"^\d+ cycles, .* mismatches$", result.stdout, re.MULTILINE)
    passed = result.returncode == 0 and "PASS loop equivalence" in result.stdout.splitlines()
    detail = "" if passed else "\n".join(line for line in (result.stdout + result.stderr).splitlines()
                                         if "MISMATCH" in line or "Error" in line)[:3000]
    return passed, summary.group(0) if summary else "no result line", detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=1000000)
    parser.add_argument("--spoil", action="store_true", help="show that a planted fault fails")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/loop_equivalence")
    args = parser.parse_args()

    build_dir = args.build.resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    release = release_tracker(build_dir)
    command = build(build_dir, args.simulator, TRACKER, release, "current")

    seeds = range(1, args.seeds + 1)
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for seed, (ok, summary, detail) in zip(seeds, pool.map(lambda s: simulate(command, s, args.cycles), seeds)):
            print(f"{'PASS' if ok else 'FAIL'} seed {seed}: {summary}")
            if detail:
                print(detail)
            passed += ok
            failed += not ok

    if args.spoil:
        text = TRACKER.read_text()
        if SPOIL[0] not in text:
            raise SystemExit("FAIL: the planted fault does not apply")
        spoiled = build_dir / "loop_tracker_spoiled.sv"
        spoiled.write_text(text.replace(SPOIL[0], SPOIL[1]))
        ok, summary, _ = simulate(build(build_dir, args.simulator, spoiled, release, "spoiled"), 1, args.cycles)
        print(f"{'FAIL' if ok else 'PASS'} planted fault found: {summary}")
        passed += not ok
        failed += ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
