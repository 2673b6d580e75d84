#!/usr/bin/env python3
# ============================================================================
# cell_summary.py : cell counts, area and Vt shares of a netlist
# ============================================================================

import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 35.0


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    masters = Counter()
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(1)] += 1
    return masters


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return match.group(1) if match else "macro"


def kind(master):
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffers and inverters"
    if master.startswith(("TAP", "FILL", "DECAP", "TIE")):
        return "physical and ties"
    return "logic"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_summary.py NETLIST LEF...")
    masters = read_instances(sys.argv[1])
    sizes = read_sizes(sys.argv[2:])
    total = sum(masters.values())
    if total == 0:
        sys.exit("cell_summary.py: no cells in " + sys.argv[1])

    by_kind = Counter()
    by_flavour = Counter()
    area = 0.0
    for master, count in masters.items():
        by_kind[kind(master)] += count
        by_flavour[flavour(master)] += count
        area += count * sizes.get(master, 0.0)

    missing = sorted(m for m in masters if m not in sizes)
    print(f"{'cells':<24}{total:>10}")
    for name in ("registers", "clock gates", "buffers and inverters", "logic", "physical and ties"):
        print(f"  {name:<22}{by_kind[name]:>10}")
    print(f"{'area um2':<24}{area:>10.1f}")
    for name in ("R", "L", "SL"):
        share = 100.0 * by_flavour[name] / total
        print(f"{name + 'VT share %':<24}{share:>10.1f}")
    if missing:
        print("no LEF size for: " + " ".join(missing))

    slvt = 100.0 * by_flavour["SL"] / total
    if slvt > SLVT_LIMIT_PCT:
        sys.exit(f"cell_summary.py: SLVT share {slvt:.1f}% is over {SLVT_LIMIT_PCT}%")


if __name__ == "__main__":
    main()
