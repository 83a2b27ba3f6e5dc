#!/usr/bin/env python3
"""Shows that the draw pool of scripts/faults.py holds the lines of design logic in
tests/cases/fault_pool.sv (marked "// in") and none of its simulation checks ("// out")."""

import importlib.util
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = "tests/cases/fault_pool.sv"


def main():
    script = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "scripts/faults.py"
    spec = importlib.util.spec_from_file_location("faults_under_test", script)
    faults = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(faults)

    lines = (ROOT / CASE).read_text().splitlines()
    marked = {number: line.rsplit("// ", 1)[1].strip() for number, line in enumerate(lines, start=1)
              if line.rstrip().endswith(("// in", "// out"))}
    if not marked:
        print(f"faults_selftest: no marked lines in {CASE}")
        print("0 passed, 1 failed")
        return 1
    pool = {number for _, number, _, _ in faults.candidates(ROOT, [CASE], faults.RTL_OPERATORS)}

    passed = failed = 0
    for number, wanted in sorted(marked.items()):
        if (number in pool) == (wanted == "in"):
            passed += 1
        else:
            failed += 1
            where = "missing from" if wanted == "in" else "drawn into"
            print(f"faults_selftest: FAIL: line {number} {where} the pool: {lines[number - 1].strip()}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
