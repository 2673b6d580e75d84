#!/usr/bin/env python3
# ============================================================================
# handoff_refs.py : hand-off set complete and self-contained
# ============================================================================

import gzip
import re
import sys
from pathlib import Path

# Statements that pull in another file, and absolute paths
PULLS = re.compile(r"^\s*(source|include|read_\w+)\b|`include\b")
ABSOLUTE = re.compile(r"(?<![\w.])/(opt|usr|home|tmp|var|work|root|etc|mnt|srv)/")
TEXT = {".lef", ".lib", ".sdc", ".v", ".spef", ".txt"}


def check(folder, names):
    problems = []
    folder = Path(folder)
    present = {path.name for path in folder.iterdir()} if folder.is_dir() else set()
    if not present:
        return [f"{folder}: missing or empty"]
    for name in names:
        if name not in present:
            problems.append(f"{folder}/{name}: missing")
    for path in sorted(folder.iterdir()):
        if path.stat().st_size == 0:
            problems.append(f"{path}: empty")
            continue
        if path.suffix == ".gds":
            with open(path, "rb") as stream:
                if stream.read(4) != b"\x00\x06\x00\x02":
                    problems.append(f"{path}: no GDS header")
            continue
        if path.suffix not in TEXT:
            problems.append(f"{path}: not a file of the hand-off set")
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as stream:
            for number, line in enumerate(stream, 1):
                if PULLS.search(line):
                    problems.append(f"{path}:{number}: reads another file: {line.strip()[:80]}")
                elif ABSOLUTE.search(line):
                    problems.append(f"{path}:{number}: absolute path: {line.strip()[:80]}")
    return problems


def main():
    if "--" not in sys.argv[1:]:
        groups = [sys.argv[1:]]
    else:
        cut = sys.argv.index("--")
        groups = [sys.argv[1:cut], sys.argv[cut + 1:]]
    problems = []
    files = 0
    for group in groups:
        if len(group) < 2:
            print("FAIL handoff refs: give a folder and its file names")
            sys.exit(1)
        problems += check(group[0], group[1:])
        files += len(group) - 1
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL handoff refs: {len(problems)} problems")
        sys.exit(1)
    print(f"PASS handoff refs: {files} files in {len(groups)} folders, none reads another file or names an absolute path")


if __name__ == "__main__":
    main()
