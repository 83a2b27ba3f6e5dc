#!/usr/bin/env python3
"""Runs a build stage only when the content of its inputs or its command has
changed since its last successful run.

    stage.py STAMP [--in PATH]... [--out PATH]... -- COMMAND...

An input ending in .f is a file list: its own text, every file it names and the
include files (.svh, .vh) of each +incdir+ folder are hashed. A directory input
hashes every file below it."""

import hashlib
import pathlib
import subprocess
import sys


INCLUDE_SUFFIXES = {".svh", ".vh"}


def listed_files(path):
    names = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("+incdir+"):
            for folder in line[len("+incdir+"):].split("+"):
                if folder and not pathlib.Path(folder).is_dir():
                    print(f"stage: include folder {folder} of {path} is missing", file=sys.stderr)
                    sys.exit(2)
                if folder:
                    names += sorted(p for p in pathlib.Path(folder).iterdir() if p.suffix in INCLUDE_SUFFIXES)
        elif line and not line.startswith(("#", "//", "+", "-")):
            names.append(pathlib.Path(line))
    return names


def expand(path):
    if path.is_dir():
        return sorted(p for p in path.rglob("*") if p.is_file() and "__pycache__" not in p.parts)
    if path.suffix == ".f":
        return [path] + [q for p in listed_files(path) for q in expand(p)]
    return [path]


def digest(inputs, command):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for name in inputs:
        for path in expand(pathlib.Path(name)):
            if not path.is_file():
                print(f"stage: input {path} is missing", file=sys.stderr)
                sys.exit(2)
            hasher.update(str(path).encode() + b"\0" + path.read_bytes())
    return hasher.hexdigest()


def main(argv):
    if "--" not in argv or len(argv) < 3:
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 2
    split = argv.index("--")
    stamp, options, command = pathlib.Path(argv[0]), argv[1:split], argv[split + 1:]
    inputs, outputs = [], []
    for flag, value in zip(options[::2], options[1::2]):
        if flag == "--in":
            inputs.append(value)
        elif flag == "--out":
            outputs.append(pathlib.Path(value))
        else:
            print(f"stage: unknown option {flag}", file=sys.stderr)
            return 2
    if len(options) % 2:
        print("stage: option without value", file=sys.stderr)
        return 2

    key = digest(inputs, command)
    if stamp.is_file() and stamp.read_text().strip() == key and all(p.exists() for p in outputs):
        print(f"stage: {stamp.parent.name} is up to date")
        return 0

    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [str(p) for p in outputs if not p.exists()]
    if missing:
        print("stage: command left no " + ", ".join(missing), file=sys.stderr)
        return 1
    stamp.write_text(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
