#!/usr/bin/env python3
# ============================================================================
# pin_map.py : pin map of a layout by edge, from its DEF
# ============================================================================
"""Print a reStructuredText table of a DEF's signal pins by edge, each bus
run (consecutive bits on one edge) as one row with its first and last
coordinates along the edge and its pitch."""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not (units and die and section):
        sys.exit(f"pin_map: {path} has no units, die area or pin section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in section.group(2).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (layer and place):
            sys.exit(f"pin_map: pin {name} has no layer or place")
        x, y = (int(value) / scale for value in place.groups())
        pins.append((name, layer.group(1), x, y))
    if len(pins) != int(section.group(1)) - section.group(2).count("USE POWER") - section.group(2).count("USE GROUND"):
        sys.exit("pin_map: pin count differs from the section's")
    return die, pins


def edge_of(die, x, y):
    x0, y0, x1, y1 = die
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(gaps, key=gaps.get)


def runs(die, pins):
    order = {"south": 0, "north": 1, "west": 2, "east": 3}
    rows = []
    for name, layer, x, y in pins:
        edge = edge_of(die, x, y)
        along = x if edge in ("south", "north") else y
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        rows.append((edge, along, base, bit, layer, name))
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    merged = []
    for edge, along, base, bit, layer, name in rows:
        last = merged[-1] if merged else None
        if (last and bit is not None and last["base"] == base and last["edge"] == edge
                and last["layer"] == layer and last["bits"][-1] is not None
                and abs(bit - last["bits"][-1]) == 1):
            last["bits"].append(bit)
            last["along"].append(along)
            continue
        merged.append({"edge": edge, "base": base, "layer": layer, "bits": [bit], "along": [along], "name": name})
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    die, pins = read_pins(args.def_file)
    table = []
    for run in runs(die, pins):
        bits = run["bits"]
        if bits[0] is None:
            name = run["name"]
        else:
            name = f"{run['base']}[{bits[0]}]" if len(bits) == 1 else f"{run['base']}[{bits[0]}:{bits[-1]}]"
        first, last = run["along"][0], run["along"][-1]
        pitch = f"{(last - first) / (len(bits) - 1):.3f}" if len(bits) > 1 else ""
        table.append((run["edge"], name, str(len(bits)), run["layer"], f"{first:.3f}", f"{last:.3f}", pitch))
    header = ("Edge", "Pins", "Count", "Layer", "First um", "Last um", "Pitch um")
    widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if args.title:
        lines += [args.title, ""]
    lines.append(f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. Coordinates run west to east on the "
                 "south and north edges and south to north on the west and east edges, from the die's "
                 f"lower left corner; {len(pins)} signal pins.")
    lines += ["", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
