#!/usr/bin/env python3
# ============================================================================
# view_correct.py : a block's timing view set beside the timer's own figures
# ============================================================================
# The timing-model writer leaves out timing arcs that run from one output of
# a cell to another output of the same cell, such as a full adder's carry
# output to its sum output (CON to SN). A path through such an arc is
# shorter in the view than in the netlist, so the view's arc reads
# optimistic. The view step (view_figures.tcl) therefore figures every arc
# of the view with the timer twice, in the same session: with every arc (A)
# and with the output-to-output arcs turned off (B), as the writer sees the
# design. A - B is what the writer left out of that arc; this script adds
# it to the arc's whole table, where it exceeds the tolerance. A setup or
# hold margin and a late arrival only rise, an early arrival only falls.
#
#   view_correct.py arcs VIEW.lib OUT.tsv
#       list the view's constraint and clock-to-output arcs, for the timer
#   view_correct.py correct --figures FIG.tsv --report REPORT.txt RAW.lib OUT.lib
#       write the corrected view and a report of every arc moved
#   view_correct.py expect REPORT.txt --moved N --largest PS
#       hold a report: at least N arcs moved, the largest move at least PS,
#       and no arc of a moved kind left below the timer's figure
#
# Figures (tab separated): kind port clock rf A B [load]
#   setup, hold : margin of the input against the clock port's rising edge
#                 (data - clock insertion + setup time; clock insertion -
#                 data + hold time), in ps
#   clock_to_output_max, clock_to_output_min : latest and earliest arrival
#                 at the output after the clock port's rising edge, in ps,
#                 at the external load given in fF
# A figure with no arc, an arc with no figure, a pass that reads worse
# without arcs than with them, or a table that can't be read makes the
# script fail.

import argparse
import re
import sys

TOLERANCE = 0.1  # ps: the writer rounds to 0.01 ps, the figures to 0.001 ps


def fail(message):
    print(f"FAIL view correction: {message}")
    sys.exit(1)


def parse_numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def find_block_end(text, start):
    """Index just past the brace that closes the block opening at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


class Table:
    """One table of a timing group: its text span and values."""

    def __init__(self, text, start, end, name, template, templates):
        self.start, self.end = start, end
        self.name = name
        body = text[start:end]
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not values:
            fail(f"table {name} without values")
        self.values_span = (start + values.start(1), start + values.end(1))
        rows = re.findall(r'"([^"]*)"', values.group(1))
        self.rows = [parse_numbers(row) for row in rows]
        self.template = template
        index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
        axes = templates.get(template, {})
        self.index_1 = parse_numbers(index_1.group(1)) if index_1 else axes.get("index_1")
        self.index_2 = parse_numbers(index_2.group(1)) if index_2 else axes.get("index_2")
        self.variables = axes.get("variables", [])
        if template != "scalar" and not self.index_1:
            fail(f"table {name} ({template}) without an index")

    def value(self, axis_values):
        """Value at the given variables (missing ones at the axis's first entry), interpolated."""
        if len(self.rows) == 1 and len(self.rows[0]) == 1:
            return self.rows[0][0]

        def position(axis, at):
            if len(axis) == 1:
                return 0, 0, 0.0
            high = 1
            while high < len(axis) - 1 and at > axis[high]:
                high += 1
            low = high - 1
            return low, high, (at - axis[low]) / (axis[high] - axis[low])

        variables = self.variables or ["index_1", "index_2"]
        at_1 = axis_values.get(variables[0], self.index_1[0])
        if self.index_2 and len(self.rows) > 1:
            at_2 = axis_values.get(variables[1], self.index_2[0])
            low_1, high_1, frac_1 = position(self.index_1, at_1)
            low_2, high_2, frac_2 = position(self.index_2, at_2)

            def row(index):
                values = self.rows[index]
                return values[low_2] + (values[high_2] - values[low_2]) * frac_2

            return row(low_1) + (row(high_1) - row(low_1)) * frac_1
        values = self.rows[0]
        low, high, frac = position(self.index_1, at_1)
        return values[low] + (values[high] - values[low]) * frac

    def shifted(self, delta):
        """The values text with delta added to every entry, in the writer's format."""
        rows = ['"' + ",".join(format_value(value + delta) for value in row) + '"' for row in self.rows]
        return ",\\\n ".join(rows)

    def first_entries_zero(self):
        """Whether the table's first entry lies at zero on every transition axis."""
        for variable, axis in zip(self.variables, (self.index_1, self.index_2)):
            if variable.endswith("transition") and axis and axis[0] != 0:
                return False
        return True


def format_value(value):
    text = f"{value:.2f}"
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    if text in ("-0", ""):
        text = "0"
    return text


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        end = find_block_end(text, match.start())
        body = text[match.start():end]
        entry = {"variables": re.findall(r"variable_\d\s*:\s*(\w+)\s*;", body)}
        for axis in ("index_1", "index_2"):
            found = re.search(axis + r'\s*\(\s*"([^"]*)"', body)
            if found:
                entry[axis] = parse_numbers(found.group(1))
        templates[match.group(1)] = entry
    return templates


KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
TABLES = {"setup": ("rise_constraint", "fall_constraint"),
          "hold": ("rise_constraint", "fall_constraint"),
          "clock_to_output": ("cell_rise", "cell_fall")}
# Figure kinds, and the side on which the view is pessimistic: a setup or
# hold margin and a late arrival read pessimistic high, an early arrival low
FIGURES = {"setup": 1, "hold": 1, "clock_to_output_max": 1, "clock_to_output_min": -1}


def read_arcs(text):
    """{(kind, port, clock, rf): Table} for the view's constraint and clock-to-output arcs.

    The writer gives an output two clock-to-output groups, the early and the
    late arrival; the one that reads lower at its first entry is taken as
    clock_to_output_min, the other as clock_to_output_max. A single group
    serves both.
    """
    templates = read_templates(text)
    groups = {}
    other = {}
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        port = match.group(1)
        pin_end = find_block_end(text, match.start() + 1)
        body_start = match.end()
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", text[body_start:pin_end]):
            t_start = body_start + timing.start()
            t_end = find_block_end(text, t_start)
            body = text[t_start:t_end]
            kind_match = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
            if not kind_match:
                fail(f"pin {port}: timing group without a type")
            kind = KINDS.get(kind_match.group(1))
            if kind is None:
                if kind_match.group(1).startswith("combinational") or kind_match.group(1).endswith("_falling") \
                        or kind_match.group(1) == "falling_edge":
                    fail(f"pin {port}: {kind_match.group(1)} arcs are not figured")
                other[kind_match.group(1)] = other.get(kind_match.group(1), 0) + 1
                continue
            if not related:
                fail(f"pin {port}: {kind_match.group(1)} group without a related pin")
            tables = {}
            for table_name, rf in zip(TABLES[kind], ("rise", "fall")):
                found = re.search(r"\b" + table_name + r"\s*\(\s*(\w*)\s*\)\s*\{", body)
                if not found:
                    continue
                start = t_start + found.start()
                end = find_block_end(text, start)
                tables[rf] = Table(text, start, end, table_name, found.group(1) or "scalar", templates)
            groups.setdefault((kind, port, related.group(1).strip()), []).append(tables)

    arcs = {}
    for (kind, port, clock), found in groups.items():
        if kind != "clock_to_output":
            if len(found) != 1:
                fail(f"{len(found)} {kind} groups on {port} from {clock}")
            named = [(kind, found[0])]
        elif len(found) == 1:
            named = [("clock_to_output_max", found[0]), ("clock_to_output_min", found[0])]
        elif len(found) == 2:
            def first(tables):
                return max(table.rows[0][0] for table in tables.values())
            early, late = sorted(found, key=first)
            named = [("clock_to_output_min", early), ("clock_to_output_max", late)]
        else:
            fail(f"{len(found)} clock-to-output groups on {port} from {clock}")
        for name, tables in named:
            for rf, table in tables.items():
                arcs[(name, port, clock, rf)] = table
    return arcs, other


def command_arcs(options):
    text = open(options.view).read()
    arcs, _ = read_arcs(text)
    if not arcs:
        fail(f"{options.view}: no arcs")
    pairs = sorted({(kind, port, clock) for kind, port, clock, _ in arcs})
    # both clock-to-output kinds of an output come from one timer query
    pairs = [(kind, port, clock) for kind, port, clock in pairs if kind != "clock_to_output_min"]
    with open(options.output, "w") as output:
        for kind, port, clock in pairs:
            output.write(f"{kind}\t{port}\t{clock}\n")
    print(f"view arcs: {len(pairs)} port and clock pairs written to {options.output}")


def read_figures(path):
    """{(kind, port, clock, rf): (A, B, load)}; A and B None where excluded."""
    figures = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) not in (6, 7) or fields[0] not in FIGURES or fields[3] not in ("rise", "fall"):
            fail(f"{path}:{number}: unparsed line")
        values = []
        for field in fields[4:6]:
            if field == "excluded":
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                fail(f"{path}:{number}: unparsed figure")
        if (values[0] is None) != (values[1] is None):
            fail(f"{path}:{number}: excluded in one pass only")
        load = None
        if fields[0].startswith("clock_to_output"):
            if len(fields) != 7:
                fail(f"{path}:{number}: clock-to-output figure without a load")
            try:
                load = float(fields[6])
            except ValueError:
                fail(f"{path}:{number}: unparsed load")
        key = tuple(fields[:4])
        if key in figures:
            fail(f"{path}:{number}: second figure for {key}")
        figures[key] = (values[0], values[1], load)
    if not figures:
        fail(f"{path}: no figures")
    return figures


def command_correct(options):
    text = open(options.raw).read()
    arcs, _ = read_arcs(text)
    figures = read_figures(options.figures)
    unmatched = [key for key in figures if key not in arcs]
    if unmatched:
        fail(f"{len(unmatched)} figures without an arc in the view, first {unmatched[0]}")
    # Every arc of the view must have its figures: an arc that the timer
    # finds no path for is an error, not a pass.
    missing = [key for key in arcs if key not in figures]
    if missing:
        fail(f"{len(missing)} arcs of the view without a figure, first {missing[0]}")

    moves = []
    compared = {kind: 0 for kind in FIGURES}
    before = {kind: [] for kind in FIGURES}
    after = {kind: [] for kind in FIGURES}
    edits = {}
    excluded = []
    for key, table in sorted(arcs.items()):
        kind = key[0]
        with_arcs, without_arcs, load = figures[key]
        if with_arcs is None:
            excluded.append(key)
            continue
        if not table.first_entries_zero():
            fail(f"table of {key} does not start at zero transition")
        model = table.value({} if load is None else {"total_output_net_capacitance": load})
        compared[kind] += 1
        # What the writer left out, in the direction that the figure moves
        left_out = with_arcs - without_arcs
        if left_out * FIGURES[kind] < -TOLERANCE:
            fail(f"{key}: the figure without the output-to-output arcs reads worse ({with_arcs:.3f}, {without_arcs:.3f})")
        # Above zero the view reads pessimistic against the timer, below optimistic
        before[kind].append((model - with_arcs) * FIGURES[kind])
        if abs(left_out) > TOLERANCE:
            moves.append((abs(left_out), key, model, with_arcs, without_arcs))
            if table.values_span in edits:
                fail(f"one table of {key} would move twice")
            edits[table.values_span] = table.shifted(left_out)
            model += left_out
        after[kind].append((model - with_arcs) * FIGURES[kind])

    for (start, end), replacement in sorted(edits.items(), reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(options.output, "w") as output:
        output.write(text)

    def spread(values):
        return f"{min(values):.3f}\tto\t{max(values):.3f}" if values else "-\tto\t-"

    moves.sort(key=lambda move: (-move[0], move[1]))
    with open(options.report, "w") as report:
        report.write("# Arcs of the timing view moved by what the writer left out, generated by view_correct.py\n")
        report.write(f"# view {options.raw}\n# figures {options.figures}\n")
        report.write(f"# tolerance {TOLERANCE} ps; figures and moves in ps. A: the timer's figure with every arc;\n")
        report.write("# B: without the output-to-output arcs; move = A - B. Pessimism of the view against A\n")
        report.write("# (view - A, sign turned for the early arrival) before and after the moves.\n")
        report.write("kind\tcompared\tbefore\t\t\tafter\n")
        for kind in FIGURES:
            report.write(f"{kind}\t{compared[kind]}\t{spread(before[kind])}\t{spread(after[kind])}\n")
        report.write(f"excluded\t{len(excluded)}\n")
        report.write(f"moved\t{len(moves)}\n")
        report.write(f"largest\t{moves[0][0]:.3f}\n" if moves else "largest\t0.000\n")
        for size, key, model, with_arcs, without_arcs in moves:
            report.write(f"move\t{key[0]}\t{key[1]}\t{key[2]}\t{key[3]}\tview\t{model:.3f}\t"
                         f"A\t{with_arcs:.3f}\tB\t{without_arcs:.3f}\tmoved\t{size:.3f}\n")
        for key in excluded:
            report.write(f"excluded\t{key[0]}\t{key[1]}\t{key[2]}\t{key[3]}\n")
    largest = f", largest {moves[0][0]:.2f} ps ({moves[0][1][0]} {moves[0][1][1]} {moves[0][1][3]})" if moves else ""
    print(f"view correction {options.output}: {sum(compared.values())} arcs compared, "
          f"{len(excluded)} taken out by the constraints, {len(moves)} moved{largest}")


def command_expect(options):
    moved = largest = None
    after = {}
    for line in open(options.report):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "moved":
            moved = int(fields[1])
        elif fields[0] == "largest":
            largest = float(fields[1])
        elif fields[0] in FIGURES and len(fields) == 8 and fields[5] != "-":
            after[fields[0]] = float(fields[5])
    if moved is None or largest is None or not after:
        fail(f"{options.report}: no moved, largest or kind lines")
    moved_kinds = {line.split("\t")[1] for line in open(options.report) if line.startswith("move\t")}
    if moved < options.moved or largest < options.largest:
        fail(f"{options.report}: {moved} arcs moved, largest {largest:.3f} ps; expected at least "
             f"{options.moved} and {options.largest:.3f} ps")
    for kind in moved_kinds:
        if after.get(kind, 0.0) < -TOLERANCE:
            fail(f"{options.report}: {kind} arcs still read {after[kind]:.3f} ps below the timer after the moves")
    print(f"view correction expected: {moved} arcs moved, largest {largest:.3f} ps, "
          f"none of the moved kinds below the timer after the moves")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    arcs = commands.add_parser("arcs")
    arcs.add_argument("view")
    arcs.add_argument("output")
    correct = commands.add_parser("correct")
    correct.add_argument("--figures", required=True)
    correct.add_argument("--report", required=True)
    correct.add_argument("raw")
    correct.add_argument("output")
    expect = commands.add_parser("expect")
    expect.add_argument("report")
    expect.add_argument("--moved", type=int, required=True)
    expect.add_argument("--largest", type=float, required=True)
    options = parser.parse_args()
    if options.command == "arcs":
        command_arcs(options)
    elif options.command == "expect":
        command_expect(options)
    else:
        command_correct(options)


if __name__ == "__main__":
    main()
