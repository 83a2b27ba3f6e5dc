#!/usr/bin/env python3
"""Planted faults: the draw of the table and the run of its rows."""

import argparse
import concurrent.futures
import csv
import difflib
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests/faults/faults.csv"
WORK = ROOT / "build/faults"
SEED = 5381
FIELDS = ["id", "file", "line", "operator", "original", "planted", "before", "after", "checks", "status", "note"]

# a moved or rewritten line is found again if it is this similar
MATCH_RATIO = 0.75

CHECK_TIMEOUT = 1800

# the copies compile through the compiler cache of the tree
os.environ.setdefault("CCACHE_DIR", str(ROOT / "build/ccache"))

YOSYS_CELLS = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip() + \
    "/ecp5/cells_bb.v"


# operators on a line of SystemVerilog

def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index
    return None


def invert_condition(line):
    match = re.search(r"\b(if|while)\s*\(", line)
    if match is None:
        return None
    end = balanced(line, match.end() - 1)
    if end is None:
        return None
    condition = line[match.end():end]
    return line[:match.end()] + "!(" + condition + ")" + line[end:]


def swap_plus_minus(line):
    match = re.search(r"(?<=[\w\)\]]) ([+-]) (?=[\w\(\'])", line)
    if match is None:
        return None
    other = "-" if match.group(1) == "+" else "+"
    return line[:match.start(1)] + other + line[match.end(1):]


def constant_by_one(line):
    for match in re.finditer(r"(\d+)'([bdh])([0-9a-fA-F_]+)|(?<![\w'.$])(\d+)(?![\w'.])", line):
        if match.group(1):
            width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
            value = (int(digits, {"b": 2, "d": 10, "h": 16}[base]) + 1) % (1 << width)
            size = len(digits) if base != "d" else 1
            text = {"b": format(value, f"0{size}b"), "d": str(value), "h": format(value, f"0{size}X")}[base]
            return line[:match.start()] + f"{width}'{base}{text}" + line[match.end():]
        if re.match(r"\s*(localparam|parameter|logic|input|output|wire|for|genvar)\b", line) is None:
            return line[:match.start()] + str(int(match.group(4)) + 1) + line[match.end():]
    return None


def stuck_at_zero(line):
    match = re.match(r"(\s*(?:assign\s+)?[\w.\[\]:]+\s*(?:<=|=)\s*)([^;]+)(;.*)$", line)
    if match is None or re.match(r"\s*(localparam|parameter|logic|wire|int|for)\b", line):
        return None
    if match.group(2).strip() in ("'0", "1'b0", "0"):
        return None
    return match.group(1) + "'0" + match.group(3)


def swap_operands(line):
    operand = r"[\w.]+(?:\[[^\]]*\])?"
    match = re.search(rf"({operand}) (<=|>=|<|>|-) ({operand})(?=[\s;),])", line)
    if match is None or match.group(1) == match.group(3):
        return None
    if match.group(2) == "<=" and re.match(r"\s*[\w.\[\]:]+\s*<=", line) and line.find("<=") == match.start(2):
        return None
    return line[:match.start()] + f"{match.group(3)} {match.group(2)} {match.group(1)}" + line[match.end():]


def flip_logic(line):
    pairs = [(" && ", " || "), (" || ", " && "), (" == ", " != "), (" != ", " == ")]
    positions = [(line.find(old), old, new) for old, new in pairs if old in line]
    if not positions:
        return None
    index, old, new = min(positions)
    return line[:index] + new + line[index + len(old):]


# operators on constraints and flow settings

def change_frequency(line):
    match = re.search(r"(FREQUENCY \w+ \"[^\"]+\" )(\d+(?:\.\d+)?)( MHZ)", line)
    if match is None:
        return None
    value = float(match.group(2))
    return line[:match.start(2)] + f"{value * 0.9:g}" + line[match.end(2):]


def remove_locate(line):
    return "" if line.lstrip().startswith("LOCATE COMP") else None


def change_io_type(line):
    swaps = {"IO_TYPE=LVCMOS25": "IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS33": "IO_TYPE=LVCMOS25",
             "IO_TYPE=LVDS ": "IO_TYPE=LVDS25E "}
    for old, new in swaps.items():
        if old in line:
            return line.replace(old, new, 1)
    return None


def drop_option(line):
    match = re.search(r"(?<=\s)(--?[a-z][\w-]*)(\s+(?!-)[^\s\\]+)?(?=\s|$)", line)
    if match is None or not re.match(r"\s*(nextpnr-ecp5|yosys|synth_ecp5|ecppack|--|SYNTH_OPTIONS)", line):
        return None
    return line[:match.start()] + line[match.end():].lstrip(" ") if line[match.end():].strip() else \
        line[:match.start()].rstrip(" ")


def change_device(line):
    for old, new in (("--85k", "--45k"), ("--speed 8", "--speed 6"), ("CABGA554", "CABGA381")):
        if old in line:
            return line.replace(old, new, 1)
    return None


RTL_OPERATORS = {"invert_condition": invert_condition, "swap_plus_minus": swap_plus_minus,
                 "constant_by_one": constant_by_one, "stuck_at_zero": stuck_at_zero,
                 "swap_operands": swap_operands, "flip_logic": flip_logic}
SETTING_OPERATORS = {"change_frequency": change_frequency, "remove_locate": remove_locate,
                     "change_io_type": change_io_type, "drop_option": drop_option, "change_device": change_device}
OPERATORS = {**RTL_OPERATORS, **SETTING_OPERATORS}


# pools of lines and the checks that must catch a fault in them

def rtl_files(root):
    # generated sources are left out, their generators check them
    names = []
    for line in (root / "flow/rtl_files.f").read_text().splitlines():
        line = line.strip()
        if line.endswith(".sv") and not line.startswith(("+", "-", "#")):
            path = root / line
            if path.is_file() and "generated by" not in path.read_text().split("\n", 1)[0]:
                names.append(line)
    return names


SETTING_FILES = ["constraints/clocks.lpf", "constraints/pins.lpf", "flow/synth.sh", "flow/pack.sh", "flow/pnr.sh"]

CHECKS = {
    "constraints/clocks.lpf": "pack",
    "constraints/pins.lpf": "pinplan-check pack",
    "flow/synth.sh": "synth pack",
    "flow/pack.sh": "pack",
    "flow/pnr.sh": "pin-probe",
}


# an RTL fault is judged by the unit testbench of its unit, or by the
# top-level testbench where no unit testbench covers the file
UNIT_CHECKS = [
    (r"rtl/(lib|capture)/|rtl/channel/timebase_compare", "unit-capture"),
    (r"rtl/engine/(edge_|front_|loop_|engine_front)", "unit-engine-front"),
    (r"rtl/engine/(back_|resampler_lane|equalizer|eye_|readout_store|engine_back)", "unit-engine-back"),
    (r"rtl/engine/mask_", "tb-mask"),
    (r"rtl/host/transport", "unit-transport"),
    (r"rtl/(host|control)/", "unit-host"),
]


def checks_for(path):
    if path in CHECKS:
        return CHECKS[path]
    for pattern, target in UNIT_CHECKS:
        if re.match(pattern, path):
            return target
    return "tb"


def code_line(text):
    stripped = text.strip()
    return bool(stripped) and not stripped.startswith(("//", "#", "/*", "*"))


# lines without design logic

def blank_comments(text):
    """The text with comments and the insides of strings replaced by spaces, lines kept."""
    pattern = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"', re.S)
    return pattern.sub(lambda match: re.sub(r"[^\n]", " ", match.group()), text)


def skipped_by_synthesis(lines):
    """Numbers of the lines in a branch that synthesis, which defines SYNTHESIS, does not take."""
    numbers = set()
    stack = []
    for number, line in enumerate(lines, start=1):
        match = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", line)
        if match is None:
            if any(("SYNTHESIS", False) in branch for branch, _ in stack):
                numbers.add(number)
            continue
        directive, macro = match.groups()
        if directive in ("ifdef", "ifndef"):
            wanted = directive == "ifdef"
            stack.append(([(macro, wanted)], [(macro, not wanted)]))
        elif not stack:
            raise SystemExit(f"faults: `{directive} at line {number} without `ifdef")
        elif directive == "elsif":
            _, earlier = stack.pop()
            stack.append((earlier + [(macro, True)], earlier + [(macro, False)]))
        elif directive == "else":
            _, earlier = stack.pop()
            stack.append((earlier, earlier))
        else:
            stack.pop()
    if stack:
        raise SystemExit("faults: `ifdef or `ifndef without `endif")
    return numbers


def tokens(text):
    words = []
    for number, line in enumerate(text.split("\n"), start=1):
        words += [(word, number) for word in re.findall(r"\$?\w+|\S", line)]
    return words


def statement_end(words, index):
    """Index of the last token of the statement that starts at index."""
    if index >= len(words):
        return len(words) - 1
    word = words[index][0]
    if word == "begin":
        depth = 0
        for position in range(index, len(words)):
            depth += {"begin": 1, "end": -1}.get(words[position][0], 0)
            if depth == 0:
                return position
        return len(words) - 1
    if word == "if":
        close = matching_paren(words, index + 1)
        end = statement_end(words, close + 1)
        if end + 1 < len(words) and words[end + 1][0] == "else":
            end = statement_end(words, end + 2)
        return end
    depth = 0
    for position in range(index, len(words)):
        depth += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(words[position][0], 0)
        if depth == 0 and words[position][0] == ";":
            return position
    return len(words) - 1


def matching_paren(words, index):
    while index < len(words) and words[index][0] != "(":
        index += 1
    depth = 0
    for position in range(index, len(words)):
        depth += {"(": 1, ")": -1}.get(words[position][0], 0)
        if depth == 0:
            return position
    return len(words) - 1


SEVERITY_TASKS = ("$error", "$fatal", "$warning", "$info")
ASSERTIONS = ("assert", "assume", "cover", "restrict", "expect")


def only_severity(words, start, end):
    """Whether the statement from start to end does nothing but call severity tasks."""
    position = start
    if words[position][0] == "begin":
        position += 3 if position + 1 <= end and words[position + 1][0] == ":" else 1
        end -= 1
    called = False
    while position <= end:
        if words[position][0] not in SEVERITY_TASKS:
            return False
        position = matching_paren(words, position) + 1 if position + 1 <= end and \
            words[position + 1][0] == "(" else position + 1
        if position > end + 1 or words[position][0] != ";":
            return False
        position += 1
        called = True
    return called


def check_lines(text):
    """Numbers of the lines of a SystemVerilog file that hold no design logic: branches
    that synthesis skips, assertions and property or sequence declarations, and if
    statements whose only action is a severity task, each over all of its lines."""
    lines = blank_comments(text).splitlines()
    numbers = skipped_by_synthesis(lines)
    kept = "\n".join("" if number in numbers or re.match(r"\s*`", line) else line
                     for number, line in enumerate(lines, start=1))
    words = tokens(kept)
    for index, (word, number) in enumerate(words):
        previous = words[index - 1][0] if index else ""
        end = None
        if word in ASSERTIONS:
            end = matching_paren(words, index + 1)
            if end + 1 < len(words) and words[end + 1][0] != "else":
                end = statement_end(words, end + 1)
            if end + 1 < len(words) and words[end + 1][0] == "else":
                end = statement_end(words, end + 2)
        elif word in ("property", "sequence") and previous not in ASSERTIONS:
            closing = "end" + word
            end = next((position for position in range(index, len(words)) if words[position][0] == closing),
                       len(words) - 1)
        elif word == "if":
            close = matching_paren(words, index + 1)
            action = statement_end(words, close + 1)
            alternative = action + 1 < len(words) and words[action + 1][0] == "else"
            if not alternative and only_severity(words, close + 1, action):
                end = action
        if end is not None:
            numbers.update(range(number, words[end][1] + 1))
    return numbers


def candidates(root, files, operators):
    lines = []
    for name in files:
        path = root / name
        if not path.is_file():
            continue
        content = path.read_text()
        skipped = check_lines(content) if name.endswith((".sv", ".svh")) else set()
        text = content.splitlines()
        for number, line in enumerate(text, start=1):
            if not code_line(line) or "generated by" in line or number in skipped:
                continue
            usable = [op for op, apply in operators.items() if apply(line) not in (None, line)]
            if usable:
                lines.append((name, number, line, usable))
    return lines


# table

def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) != set(FIELDS):
            raise SystemExit(f"faults: {path} has columns {sorted(row)}, expected {FIELDS}")
    return rows


def write_table(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table(args.table) if args.table.exists() else []
    taken = {(row["file"], row["original"].strip()) for row in rows}
    files = [name for name in rtl_files(ROOT) if re.search(args.pool, name)]
    pools = [("rtl", files, RTL_OPERATORS, args.rtl),
             ("settings", SETTING_FILES, SETTING_OPERATORS, args.settings)]
    for label, files, operators, count in pools:
        # a draw depends only on the seed and the last row drawn, and a
        # settings file is chosen first so that the long pin list does not
        # crowd out the others
        serial = max([int(row["id"][1:]) for row in rows] + [0])
        generator = random.Random(f"{SEED}:{label}:{serial}")
        lines = candidates(ROOT, files, operators)
        if len(lines) < count:
            raise SystemExit(f"faults: only {len(lines)} candidate lines in the {label} pool")
        by_file = {}
        for entry in lines:
            by_file.setdefault(entry[0], []).append(entry)
        added = 0
        while added < count:
            if label == "settings":
                name, number, line, usable = generator.choice(by_file[generator.choice(sorted(by_file))])
            else:
                name, number, line, usable = generator.choice(lines)
            if (name, line.strip()) in taken:
                continue
            operator = generator.choice(sorted(usable))
            text = (ROOT / name).read_text().splitlines()
            serial = max([int(row["id"][1:]) for row in rows] + [0]) + 1
            row = {"id": f"F{serial:02d}", "file": name, "line": str(number), "operator": operator,
                   "original": line, "planted": OPERATORS[operator](line),
                   "before": text[number - 2] if number > 1 else "",
                   "after": text[number] if number < len(text) else "",
                   "checks": checks_for(name), "status": "active", "note": ""}
            rows.append(row)
            taken.add((name, line.strip()))
            added += 1
            print(f"faults: {row['id']} {name}:{number} {operator}\n    - {line.strip()}\n    + "
                  f"{row['planted'].strip()}")
    write_table(args.table, rows)
    return 0


# planting

def locate(root, row):
    """Finds the line of a row again: by its text, then by similarity with its
    neighbours, first in its own file and then in every file of its pool."""
    own = row["file"]
    pool = rtl_files(root) if own.endswith(".sv") else SETTING_FILES
    files = [own] + [name for name in pool if name != own]
    original = row["original"].strip()
    for name in files:
        path = root / name
        if not path.is_file():
            continue
        lines = path.read_text().splitlines()
        exact = [i for i, line in enumerate(lines) if line.strip() == original]
        if exact:
            wanted = int(row["line"]) - 1 if name == own else 0
            return name, min(exact, key=lambda i: abs(i - wanted))
    best = (0.0, None, None)
    for name in files:
        path = root / name
        if not path.is_file():
            continue
        lines = path.read_text().splitlines()
        for index, line in enumerate(lines):
            if not code_line(line):
                continue
            score = difflib.SequenceMatcher(None, original, line.strip()).ratio()
            context = difflib.SequenceMatcher(
                None, row["before"].strip() + row["after"].strip(),
                (lines[index - 1] if index else "").strip() + (lines[index + 1] if index + 1 < len(lines)
                                                               else "").strip()).ratio()
            score = 0.8 * score + 0.2 * context
            if score > best[0]:
                best = (score, name, index)
    if best[0] >= MATCH_RATIO:
        return best[1], best[2]
    return None, None


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    listed = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True)
    if listed.returncode != 0:
        raise SystemExit("faults: the tree is not a git checkout")
    for name in listed.stdout.decode().split("\0"):
        if name and (ROOT / name).is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, target)
    # the netlist of the unchanged design is reused where the inputs match
    synth = ROOT / "build/synth"
    if synth.is_dir():
        shutil.copytree(synth, destination / "build/synth")


def plant(copy, row):
    name, index = locate(copy, row)
    if name is None:
        return None, "line not found (deleted or rewritten beyond recognition)"
    path = copy / name
    lines = path.read_text().splitlines(keepends=True)
    line = lines[index].rstrip("\n")
    planted = OPERATORS[row["operator"]](line)
    if planted is None or planted == line:
        return None, f"operator {row['operator']} no longer applies to {name}:{index + 1}: {line.strip()}"
    lines[index] = planted + "\n" if planted else ""
    path.write_text("".join(lines))
    return f"{name}:{index + 1}", None


def builds(copy, log):
    # a fault that the synthesis frontend rejects does not build, and its
    # row must leave the table rather than count as caught
    command = ["yosys", "-q", "-l", str(log.with_suffix(".slang.log")), "-p",
               f"read_slang -v {YOSYS_CELLS} -f flow/rtl_files.f --top sda_top; hierarchy -check -top sda_top"]
    return subprocess.run(command, cwd=copy, capture_output=True, stdin=subprocess.DEVNULL).returncode == 0


def run_checks(copy, checks, log):
    results = {}
    for target in checks.split():
        start = time.monotonic()
        with open(log, "a") as handle:
            handle.write(f"== make {target}\n")
            handle.flush()
            try:
                status = subprocess.run(["make", "--no-print-directory", "-C", str(copy), target], stdout=handle,
                                        stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                        timeout=CHECK_TIMEOUT).returncode
            except subprocess.TimeoutExpired:
                status = "timeout"
        results[target] = (status, time.monotonic() - start)
    return results


def run(args):
    status = subprocess.run(["git", "status", "--porcelain", "--", str(args.table)], cwd=ROOT,
                            capture_output=True, text=True)
    if not args.scratch and (status.returncode != 0 or status.stdout.strip()):
        print(f"faults: {args.table} must be committed before a run")
        print("0 passed, 1 failed")
        return 1
    rows = [row for row in read_table(args.table) if row["status"] == "active"]
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        print("faults: no active rows")
        print("0 passed, 1 failed")
        return 1

    # every check must pass on the unchanged tree, or its failure proves nothing
    clean = WORK / "clean"
    targets = sorted({target for row in rows for target in row["checks"].split()})
    copy_tree(clean)

    def judge(row, baselines):
        copy = WORK / row["id"]
        copy_tree(copy)
        where, problem = plant(copy, row)
        if problem:
            return False, f"{row['id']} NOT PLANTED: {problem}"
        log = WORK / f"{row['id']}.log"
        log.write_text(f"{row['id']} {row['operator']} at {where}\n")
        if ".sv:" in where and not builds(copy, log):
            return False, f"{row['id']} DOES NOT BUILD at {where}, see {log.with_suffix('.slang.log')}"
        results = run_checks(copy, row["checks"], log)
        usable = [target for target in row["checks"].split() if baselines[target].result()[target][0] == 0]
        if not usable:
            return False, f"{row['id']} UNDECIDED: no check of {row['checks']} passes on the unchanged tree"
        failing = [f"{target} ({results[target][0]})" for target in usable if results[target][0] != 0]
        seconds = sum(results[target][1] for target in usable)
        if not args.keep:
            shutil.rmtree(copy)
        if failing:
            return True, f"{row['id']} caught by {', '.join(failing)} at {where} ({seconds:.0f} s)"
        return False, f"{row['id']} MISSED at {where}: {', '.join(usable)} still pass ({seconds:.0f} s)"

    # The rows run beside the checks of the unchanged copy and are judged once those end.
    # Every baseline is submitted ahead of the rows, so a row never waits for a check that
    # has not started.
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines = {target: pool.submit(run_checks, clean, target, WORK / f"clean.{target}.log")
                     for target in targets}
        judged = [pool.submit(judge, row, baselines) for row in rows]
        for target, future in baselines.items():
            result, seconds = future.result()[target]
            print(f"faults: baseline {target}: {'passes' if result == 0 else 'FAILS'} ({seconds:.0f} s)", flush=True)
        verdicts = [future.result() for future in judged]
    for ok, message in verdicts:
        print(f"faults: {message}")
    caught = sum(ok for ok, _ in verdicts)
    print(f"{caught} passed, {len(verdicts) - caught} failed")
    return 0 if caught == len(verdicts) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=pathlib.Path, default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="add rows to the table")
    drawing.add_argument("--rtl", type=int, default=0)
    drawing.add_argument("--settings", type=int, default=0)
    drawing.add_argument("--pool", default="", help="draw RTL lines only from files matching this pattern")
    running = commands.add_parser("run", help="plant every active row and run its checks")
    running.add_argument("--only", nargs="*")
    running.add_argument("--keep", action="store_true", help="keep the copies")
    running.add_argument("--scratch", action="store_true", help="allow a table that is not committed")
    running.add_argument("--jobs", type=int, default=8, help="checks of copies run at the same time")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
