#!/usr/bin/env python3
"""Shows that scripts/stage.py redoes a stage when an input changes: a file that a
list names, an include file under a +incdir+ folder of the list, and the list itself."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent


def run_stage(work, stage):
    command = [sys.executable, str(stage), "stamp", "--in", "files.f", "--", "touch", "product"]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"stage.py exited with {result.returncode}: {result.stderr.strip()}")
    return "up to date" not in result.stdout


def main():
    stage = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "scripts/stage.py"
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        (work / "include").mkdir()
        (work / "include/table.svh").write_text("localparam int A = 1;\n")
        (work / "unit.sv").write_text("module unit; endmodule\n")
        (work / "files.f").write_text("+incdir+include\nunit.sv\n")
        cases = [
            ("first run", None, True),
            ("nothing changed", None, False),
            ("listed source changed", ("unit.sv", "module unit; wire w; endmodule\n"), True),
            ("include file under +incdir changed", ("include/table.svh", "localparam int A = 2;\n"), True),
            ("list changed", ("files.f", "+incdir+include\nunit.sv\n// comment\n"), True),
            ("nothing changed again", None, False),
        ]
        for title, change, expected in cases:
            if change:
                (work / change[0]).write_text(change[1])
            try:
                ran = run_stage(work, stage)
            except RuntimeError as error:
                print(f"stage_selftest: FAIL: {title}: {error}")
                failed += 1
                continue
            if ran == expected:
                passed += 1
            else:
                failed += 1
                print(f"stage_selftest: FAIL: {title}: stage {'ran' if ran else 'was taken as up to date'}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
