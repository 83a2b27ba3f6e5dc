#!/usr/bin/env python3
"""Merge the line coverage of the testbench runs and report it for the RTL."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# an annotated line starts with its count, at least six digits, with '%' in front of a
# count below the threshold; a line that starts like one but does not parse stops the run
COUNT = re.compile(r"^([ %~+-])(\d{6,})\s")
ANNOTATED = re.compile(r"^[ %~+-]\d")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dat-dir", type=Path, default=ROOT / "build" / "tb" / "logs" / "coverage")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "tb" / "coverage")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--exclude", action="append", default=["rtl/sim/"],
                        help="path prefix left out of the figure (simulation models)")
    args = parser.parse_args()

    runs = sorted(args.dat_dir.glob("*.dat"))
    if not runs:
        sys.exit(f"no coverage data in {args.dat_dir}")
    args.out.mkdir(parents=True, exist_ok=True)
    merged = args.out / "merged.dat"
    annotated = args.out / "annotated"
    subprocess.run(["verilator_coverage", "--write", str(merged)] + [str(r) for r in runs], check=True)
    # every file is written, fully covered ones too, so that their lines count
    subprocess.run(["verilator_coverage", "--annotate", str(annotated), "--annotate-all", "--annotate-min", "1",
                    str(merged)], check=True, stdout=subprocess.DEVNULL, cwd=ROOT)

    rows = []
    for path in sorted(annotated.rglob("*")):
        if not path.is_file():
            continue
        # the annotated tree keeps base names only
        name = path.relative_to(annotated).as_posix()
        sources = sorted((ROOT / "rtl").rglob(Path(name).name))
        if len(sources) > 1:
            sys.exit(f"{name}: more than one RTL file of that name")
        relative = sources[0].relative_to(ROOT).as_posix() if sources else name
        if not relative.startswith("rtl/") or any(relative.startswith(x) for x in args.exclude):
            continue
        covered = total = 0
        missed = []
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            match = COUNT.match(line)
            if not match:
                if ANNOTATED.match(line):
                    sys.exit(f"{path}:{number}: annotated line not understood: {line[:40]}")
                continue
            total += 1
            if match.group(1) == "%":
                missed.append(number)
            else:
                covered += 1
        if total:
            rows.append((relative, covered, total, missed))

    if not rows:
        sys.exit(f"no RTL file found in {annotated}")
    covered = sum(r[1] for r in rows)
    total = sum(r[2] for r in rows)
    percent = 100.0 * covered / total
    width = max(len(r[0]) for r in rows)
    print(f"{'file':<{width}}  covered  lines  percent")
    for name, hit, count, _ in sorted(rows, key=lambda r: r[1] / r[2]):
        print(f"{name:<{width}}  {hit:7d}  {count:5d}  {100.0 * hit / count:6.1f}")
    print(f"{'all RTL':<{width}}  {covered:7d}  {total:5d}  {percent:6.1f}")
    print(f"line coverage {percent:.1f} % from {len(runs)} runs, target {args.target:g} %, annotated sources in {annotated}")
    return 0 if percent >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())
