# ============================================================================
# liberty_header.py : mode, corner and arc summary atop a timing view
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# What a mode holds, for views of modes other than the functional one
MODE_NOTES = {
    "shift": [
        "Shift mode: scan_en and scan_mode are held at 1, so every register",
        "shifts and the resets pass straight by their synchronizers, with every",
        "clock at 10 ns. The arcs hold for that setting only.",
    ],
}

CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
CHECK_TYPES = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold",
               "hold_falling": "hold", "recovery_rising": "recovery", "removal_rising": "removal"}
EDGE_TYPES = {"rising_edge", "falling_edge"}


def fail(message):
    print(f"liberty_header: {message}", file=sys.stderr)
    sys.exit(1)


def read_arcs(text, cell):
    """{port: (direction, {(timing_type, related_pin)})} of the cell's pins and bus bits."""
    start = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text, re.M)
    if not start:
        fail(f"no cell {cell}")
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')
    ports = {}
    stack = [["cell", cell, {}]]
    for match in token.finditer(text, start.end()):
        if match.group(0) == "}":
            group, name, values = stack.pop()
            if not stack:
                break
            parent = stack[-1][2]
            if group == "timing":
                kind = values.get("timing_type", "combinational")
                parent.setdefault("arcs", set()).add((kind, values.get("related_pin", "")))
            elif group == "pin":
                ports[name] = (values.get("direction", ""), values.get("arcs", set()))
            elif group == "bus" and not values.get("bits"):
                ports[name + "[*]"] = (values.get("direction", ""), values.get("arcs", set()))
        elif match.group(1):
            group, name = match.group(1), match.group(2)
            values = {}
            if group == "pin" and stack[-1][0] == "bus":
                bus = stack[-1][2]
                bus["bits"] = True
                values = {"direction": bus.get("direction", ""), "arcs": set(bus.get("arcs", set()))}
            stack.append([group, name, values])
        else:
            stack[-1][2][match.group(3)] = match.group(4)
    if stack:
        fail(f"cell {cell} is not closed")
    return ports


def compress(names):
    """lane0_data[0] .. lane0_data[159] as lane0_data[159:0]."""
    buses = defaultdict(list)
    singles = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    words = sorted(singles)
    for base in sorted(buses):
        indices = sorted(buses[base])
        runs = []
        first = last = indices[0]
        for index in indices[1:]:
            if index == last + 1:
                last = index
                continue
            runs.append((first, last))
            first = last = index
        runs.append((first, last))
        for low, high in reversed(runs):
            words.append(f"{base}[{high}:{low}]" if high > low else f"{base}[{low}]")
    return sorted(words, key=lambda word: re.sub(r"\d+", lambda m: m.group(0).zfill(4), word))


def describe(direction, arcs):
    checks = defaultdict(set)
    edges = set()
    through = set()
    for kind, related in arcs:
        if kind in CHECK_TYPES:
            checks[related].add(CHECK_TYPES[kind])
        elif kind in EDGE_TYPES:
            edges.add(related)
        elif kind not in CLOCK_TYPES:
            through.add(related)
    parts = []
    if any(kind in CLOCK_TYPES for kind, _ in arcs):
        parts.append("clock: insertion, pulse width and period")
    by_kinds = defaultdict(list)
    for related in sorted(checks):
        by_kinds[" and ".join(sorted(checks[related], key=["setup", "hold", "recovery", "removal"].index))].append(related)
    for names, clocks in sorted(by_kinds.items()):
        parts.append(f"{names} to " + ", ".join(clocks))
    if edges:
        parts.append("clock to output from " + ", ".join(sorted(edges)))
    if through:
        parts.append("combinational from " + ", ".join(sorted(through)))
    return "; ".join(parts) if parts else "no timing arc"


def wrap(prefix, words, width=76):
    lines = []
    line = prefix
    for word in words:
        if len(line) + len(word) + 2 > width and line.strip():
            lines.append(line.rstrip(", ") + ",")
            line = " " * len(prefix)
        line += word + ", "
    lines.append(line.rstrip(", "))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--mode", required=True, choices=["func", *sorted(MODE_NOTES)])
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--typical-only", action="append", default=[],
                        help="macro whose own view is typical only")
    parser.add_argument("--budgets", help="file of port budgets against the clock ports")
    parser.add_argument("source")
    parser.add_argument("output")
    options = parser.parse_args()

    text = open(options.source).read()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        fail(f"{options.source} gives no nominal voltage or temperature")
    ports = read_arcs(text, options.cell)
    if not ports:
        fail(f"cell {options.cell} has no pins")

    groups = defaultdict(list)
    for name, (direction, arcs) in ports.items():
        groups[(direction, describe(direction, arcs))].append(name)

    corner = CORNERS[options.corner]
    lines = [
        f"{options.cell} timing view: mode {options.mode}, {options.corner} corner "
        f"({corner}, {float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C)",
        "Written from the final routed layout and its extracted parasitics, with",
        "propagated clocks and without the input driving cell.",
        "",
    ]
    if options.mode in MODE_NOTES:
        lines += MODE_NOTES[options.mode] + [""]
    lines.append("Ports by the arcs that they carry:")
    order = {"input": 0, "output": 1, "inout": 2}
    for (direction, description), names in sorted(groups.items(), key=lambda item: (order.get(item[0][0], 3), item[0][1])):
        lines.append("")
        lines.append(f"{direction}, {description}:")
        lines.extend(wrap("  ", compress(names)))
    lines.append("")
    if options.budgets:
        lines += [
            f"Port budgets against the clock ports for this view: {options.budgets}.",
            "The view carries no common clock path credit, so ports timed against",
            "a tree's mean arrival read up to the early-late gap of the derated",
            "insertion below the netlist with parasitics.",
            "",
        ]
    if options.typical_only:
        macros = ", ".join(options.typical_only)
        lines += [
            f"SRAM arcs ({macros}) rest on the kit's typical-only view at every",
            "corner, with a 10% derate, so arcs through them are estimates.",
        ]
    else:
        lines.append("The block holds no SRAM. Every arc rests on the kit's views of this corner.")

    with open(options.output, "w") as output:
        output.write("/*\n")
        for line in lines:
            output.write((" * " + line).rstrip() + "\n")
        output.write(" */\n")
        output.write(text)


if __name__ == "__main__":
    main()
