#!/usr/bin/env python3
# ============================================================================
# utilization.py : starting and final utilization of each level
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# The outline is rounded up to whole rows and sites, so the starting figure
# may fall short of the target by up to a point but never exceed it.
BELOW_TARGET_PCT = 1.0
ABOVE_TARGET_PCT = 0.1

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"utilization: {message}")
    print("CHECK utilization FAIL error=unreadable")
    sys.exit(1)


# ============================================================================
# Readers
# ============================================================================
def read_lefs(paths):
    """Area in um2 and class of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"area": None, "class": None}
            elif words[0] == "SITE" and len(words) > 1 and name is None:
                site = words[1]
            elif site and words[0] == "SIZE" and len(words) >= 4:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif name and words[0] == "CLASS" and len(words) > 1:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters or not sites:
        fail("no macro or no site in the LEF files")
    return masters, sites


def read_def(path, sites):
    """Core box from the rows, and the master of every component."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    per_um = float(units.group(1))

    core = None
    row = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)
    for match in row.finditer(text):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        if site not in sites:
            fail(f"{path}: no LEF size for site {site}")
        width, height = (round(size * per_um) for size in sites[site])
        x, y = int(x), int(y)
        x1 = x + (int(count_x) - 1) * int(step_x) + width
        y1 = y + (int(count_y) - 1) * int(step_y) + height
        core = (x, y, x1, y1) if core is None else (min(core[0], x), min(core[1], y), max(core[2], x1), max(core[3], y1))
    if core is None:
        fail(f"{path}: no rows")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    components = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(components.values()) != int(section.group(1)):
        fail(f"{path}: read {sum(components.values())} of {section.group(1)} components")

    area = (core[2] - core[0]) * (core[3] - core[1]) / per_um ** 2
    return area, components


def read_netlist(path):
    """Master of every instance in a structural netlist."""
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    masters = Counter()
    for line in Path(path).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    if not masters:
        fail(f"{path}: no instances")
    return masters


def scan_twin(master):
    match = re.match(r"^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


# ============================================================================
# One level
# ============================================================================
def measure(name, target, synth, final, lefs, sites):
    core_area, placed = read_def(final, sites)
    started = read_netlist(synth)

    unknown = sorted(m for m in set(placed) | {scan_twin(m) for m in started} if m not in lefs or lefs[m]["area"] is None)
    if unknown:
        fail(f"{name}: no LEF size for {', '.join(unknown[:8])}")

    start_area = sum(count * lefs[scan_twin(master)]["area"] for master, count in started.items())
    final_area = 0.0
    cells = 0
    macros = 0
    for master, count in placed.items():
        if PHYSICAL_ONLY.match(master):
            continue
        final_area += count * lefs[master]["area"]
        if lefs[master]["class"] == "BLOCK":
            macros += count
        else:
            cells += count

    return {
        "name": name,
        "target": target,
        "core": core_area,
        "start": 100.0 * start_area / core_area,
        "final": 100.0 * final_area / core_area,
        "cells": cells,
        "macros": macros,
    }


def main():
    parser = argparse.ArgumentParser(description="Starting and final utilization of each level.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "TARGET_PCT", "SYNTH_NETLIST", "FINAL_DEF"))
    arguments = parser.parse_args()

    for path in arguments.lef + [p for level in arguments.level for p in level[2:]]:
        if not Path(path).is_file():
            fail(f"no file {path}")
    lefs, sites = read_lefs(arguments.lef)

    print("utilization: cell area over the core area of each level's final DEF, where the core is the box of")
    print("its rows. SRAMs and partitions count at the top. The starting figure takes the synthesized netlist")
    print("with every flop as its scan flop; the final one takes the placed cells, taps included and fill and")
    print("decap left out. Only the starting figure is held to the target.")

    missed = []
    figures = []
    for name, target, synth, final in arguments.level:
        result = measure(name, float(target), synth, final, lefs, sites)
        low = result["target"] - BELOW_TARGET_PCT
        high = result["target"] + ABOVE_TARGET_PCT
        verdict = "PASS" if low <= result["start"] <= high else "FAIL"
        if verdict == "FAIL":
            missed.append(f"{name}_start_pct")
        print(f"  {verdict}  {name:<10} target {result['target']:5.1f}%  starting {result['start']:6.2f}%"
              f"  final {result['final']:6.2f}%  core {result['core']:9.1f} um2"
              f"  {result['cells']} cells  {result['macros']} macros")
        figures.append(f"{name}_start_pct={result['start']:.2f}")
        figures.append(f"{name}_final_pct={result['final']:.2f}")

    verdict = f"FAIL missed={','.join(missed)}" if missed else "PASS"
    print(f"CHECK utilization {verdict} " + " ".join(figures))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
