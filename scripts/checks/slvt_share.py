#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells at each level
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 35.0

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"slvt_share: {message}")
    print("CHECK slvt_share FAIL error=unreadable")
    sys.exit(1)


def read_components(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        fail(f"{path}: read {sum(masters.values())} of {section.group(1)} components")
    return masters


# Cells by flavour; fill, decap and taps are left out, and anything without
# a kit suffix is a macro.
def count(masters):
    flavours = Counter()
    macros = Counter()
    for master, number in masters.items():
        if PHYSICAL_ONLY.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[match.group(1)] += number
        else:
            macros[master] += number
    return flavours, macros


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells at each level.")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "FINAL_DEF"))
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    arguments = parser.parse_args()

    print("slvt_share: SLVT cells over all standard cells of each level's final DEF, by the kit's name")
    print("suffix (R, L, SL); fill, decap and taps are left out. The whole design counts every copy of a")
    print("lower level where the level above places it.")

    levels = {}
    for name, path in arguments.level:
        levels[name] = count(read_components(path))

    missed = []
    figures = []
    for name, (flavours, macros) in levels.items():
        total = sum(flavours.values())
        if total == 0:
            fail(f"{name}: no standard cells")
        share = 100.0 * flavours["SL"] / total
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            missed.append(f"{name}_pct")
        print(f"  {verdict}  {name:<10} {total:7d} cells  RVT {flavours['R']:7d}  LVT {flavours['L']:6d}"
              f"  SLVT {flavours['SL']:6d}  SLVT share {share:5.2f}%  (limit {arguments.limit:g}%)")
        figures.append(f"{name}_pct={share:.2f}")

    # Whole design: the top's own cells and each placed copy of a lower level
    placed_by = {name for name, (_, macros) in levels.items() if any(m in levels for m in macros)}
    for name in placed_by:
        flavours = Counter(levels[name][0])
        for master, copies in levels[name][1].items():
            if master in levels:
                for flavour, number in levels[master][0].items():
                    flavours[flavour] += copies * number
        total = sum(flavours.values())
        share = 100.0 * flavours["SL"] / total
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            missed.append(f"{name}_flat_pct")
        print(f"  {verdict}  {name + ' flat':<10} {total:7d} cells  SLVT {flavours['SL']:6d}  SLVT share {share:5.2f}%")
        figures.append(f"{name}_flat_pct={share:.2f}")

    verdict = f"FAIL missed={','.join(missed)}" if missed else "PASS"
    print(f"CHECK slvt_share {verdict} " + " ".join(figures))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
