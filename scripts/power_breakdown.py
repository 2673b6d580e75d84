#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : standard-cell power by level, clock domain and part
# ============================================================================
#
# Reads what the idle_power check leaves in its work folder: for each level,
# bench run and corner, sign-off's per-instance power table, the activity
# that the power was computed with, and the final netlist. Each instance is
# sorted into a part of the design (clock tree above or below a clock gate,
# clock gates, registers on a gated or a free clock, the partition's lane
# capture registers, the lane input paths with their delay units, data
# logic) and a clock domain, traced through the netlist from the clock
# ports. The tables come out in reStructuredText.
#
# Register clock-pin power: in the idle window no register's data pins
# switch, so a free-running register's internal power there is the power
# of its clock pin. Divided by its clock's toggle rate this gives an energy
# per clock edge for each register cell and corner, which times each
# register's clock toggle rate in a run estimates its clock-pin power.

import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

LEVELS = ("top", "lane")
RUNS = ("idle", "workload")
PARTS = (
    "clock tree above gates",
    "clock tree below gates",
    "clock gates",
    "registers, free clock",
    "registers, gated clock",
    "lane capture registers",
    "lane input paths and delay units",
    "data logic",
)
CLOCK_ROOTS = {
    "lane": {"core_clk": "core_clk", "lclk": "lclk"},
    "top": {"core_clk": "core_clk", "hclk": "hclk",
            "lclk0": "lclk0", "lclk1": "lclk1", "lclk2": "lclk2", "lclk3": "lclk3"},
}
LANE_INPUTS = {"lane": re.compile(r"^(lane_data\[\d+\]|lane_valid)$"),
               "top": re.compile(r"^lane\d_(data\[\d+\]|valid)$")}
SKIP_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Liberty: pin directions, clock pins, registers and clock gates
# ============================================================================
def read_liberty(paths, cells):
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "clock": set(), "seq": False, "icg": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    cell["pins"][pin] = match.group(1)
                    continue
                if re.match(r"\s*clock\s*:\s*\"?true", line) and pin:
                    cell["clock"].add(pin)
                elif re.match(r"\s*(ff|latch|ff_bank)\s*\(", line):
                    cell["seq"] = True
                elif "clock_gating_integrated_cell" in line:
                    cell["icg"] = True


# ============================================================================
# Netlist
# ============================================================================
def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, module_ports):
    """Instances with their connections, and the top module's ports."""
    text = Path(path).read_text()
    modules = list(re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S))
    if not modules:
        fail(f"{path}: no module")
    name, _, body = modules[-1].groups()
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for port in names.split(","):
            ports[plain(port)] = direction
    # Bus ports are declared with a range; their bits are the nets
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s*([^;]+);", body, re.M):
        for port in names.split(","):
            port = plain(port)
            ports.pop(port, None)
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{port}[{bit}]"] = direction
    module_ports[name] = ports
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)", statement + " ")
            if match:
                aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: statement not read: {statement[:80]}")
        cell, inst, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            if net.strip():
                connections[pin] = plain(net)
        instances[plain(inst)] = (cell, connections)
    return name, ports, instances, aliases


# ============================================================================
# Classification
# ============================================================================
def classify(level, netlist, cells, module_ports):
    name, ports, instances, aliases = netlist

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def direction(cell, pin):
        if cell in cells:
            return cells[cell]["pins"].get(pin)
        if cell in module_ports:
            value = module_ports[cell].get(pin)
            if value is None:
                # a bus pin of a block, e.g. data[3] written as data
                value = next((d for p, d in module_ports[cell].items() if p.split("[")[0] == pin), None)
            return value
        fail(f"{level}: no Liberty or module for cell {cell}")

    loads = collections.defaultdict(list)
    drivers = {}
    for inst, (cell, connections) in instances.items():
        for pin, net in connections.items():
            net = resolve(net)
            kind = direction(cell, pin)
            if kind == "output":
                drivers[net] = (inst, pin)
            elif kind in ("input", "inout"):
                loads[net].append((inst, pin))
            elif kind is None and not SKIP_CELLS.match(cell):
                fail(f"{level}: {cell} has no pin {pin}")

    def outputs(inst):
        cell, connections = instances[inst]
        return [resolve(net) for pin, net in connections.items() if direction(cell, pin) == "output"]

    def is_buffer(cell):
        info = cells.get(cell)
        if not info or info["seq"] or info["icg"]:
            return False
        ins = [p for p, d in info["pins"].items() if d == "input"]
        outs = [p for p, d in info["pins"].items() if d == "output"]
        return len(ins) == 1 and len(outs) == 1

    part = {}
    domain = {}
    sinks = collections.Counter()

    # Clock trees from each root, through buffers, inverters and clock gates
    for root, clock in CLOCK_ROOTS[level].items():
        if root not in ports:
            fail(f"{level}: no clock port {root}")
        queue = [(resolve(root), False)]
        seen = set()
        while queue:
            net, gated = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                cell = instances[inst][0]
                info = cells.get(cell)
                if info is None or vt_of(cell) == "macro":
                    sinks[(clock, f"{cell} pin {pin}")] += 1
                    continue
                if info["icg"] and pin in info["clock"]:
                    part[inst] = "clock gates"
                    domain[inst] = clock
                    queue += [(out, True) for out in outputs(inst)]
                elif info["seq"] and pin in info["clock"]:
                    part[inst] = "registers, gated clock" if gated else "registers, free clock"
                    domain[inst] = clock
                    sinks[(clock, "gated register" if gated else "free register")] += 1
                elif is_buffer(cell):
                    part[inst] = "clock tree below gates" if gated else "clock tree above gates"
                    domain[inst] = clock
                    queue += [(out, gated) for out in outputs(inst)]
                else:
                    sinks[(clock, f"{cell} pin {pin}")] += 1

    # Lane input paths: port buffers and delay units up to the capture
    # registers (partition) or the partition pins (top)
    for port in ports:
        if not LANE_INPUTS[level].match(port):
            continue
        clock = "lclk" if level == "lane" else f"lclk{port[4]}"
        queue = [resolve(port)]
        while queue:
            net = queue.pop()
            for inst, pin in loads.get(net, []):
                cell = instances[inst][0]
                if inst in part:
                    continue
                info = cells.get(cell)
                if info and is_buffer(cell):
                    part[inst] = "lane input paths and delay units"
                    domain[inst] = clock
                    queue += outputs(inst)
                elif level == "lane" and info and info["seq"] and pin not in info["clock"]:
                    pass

    # Capture registers: the partition's capture unit
    if level == "lane":
        for inst, (cell, _) in instances.items():
            if inst.startswith("u_capture.") and cells.get(cell, {}).get("seq"):
                part[inst] = "lane capture registers"

    # Data logic takes the domain of the registers or ports that reach it
    queue = collections.deque()
    for inst, kind in part.items():
        if kind.startswith("registers") or kind == "lane capture registers":
            queue += [(net, domain.get(inst, "none")) for net in outputs(inst)]
    for port, kind in ports.items():
        if kind != "input" or port in CLOCK_ROOTS[level]:
            continue
        if LANE_INPUTS[level].match(port):
            clock = "lclk" if level == "lane" else f"lclk{port[4]}"
        elif port.startswith("h"):
            clock = "hclk"
        elif level == "top" and re.match(r"l(rst)?\d", port):
            clock = "lclk" + re.search(r"\d", port).group(0)
        elif level == "lane" and port == "lrst_n":
            clock = "lclk"
        else:
            clock = "core_clk"
        queue.append((resolve(port), clock))
    seen = set()
    while queue:
        net, clock = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            cell = instances[inst][0]
            if inst in part or cell not in cells or vt_of(cell) == "macro":
                continue
            part[inst] = "data logic"
            domain[inst] = clock
            queue += [(out, clock) for out in outputs(inst)]
    for inst, (cell, _) in instances.items():
        if inst not in part and cell in cells and not SKIP_CELLS.match(cell):
            part[inst] = "data logic"
            domain[inst] = "none"
    # Macros (SRAMs) are not standard cells
    for inst in [inst for inst in part if vt_of(instances[inst][0]) == "macro"]:
        del part[inst]
    # What each clock-tree cell drives: other tree cells, or its sinks
    drives = {}
    for inst, kind in part.items():
        if not kind.startswith("clock tree"):
            continue
        kinds = set()
        for net in outputs(inst):
            for load, pin in loads.get(net, []):
                cell = instances[load][0]
                if part.get(load, "").startswith("clock tree"):
                    kinds.add("tree cells")
                elif part.get(load) == "clock gates":
                    kinds.add("clock gates")
                elif part.get(load, "").startswith("registers") or part.get(load) == "lane capture registers":
                    kinds.add("registers")
                elif vt_of(cell) == "macro" and cell in cells:
                    kinds.add("SRAM clock pins")
                elif cell not in cells:
                    kinds.add("partition clock pins")
                else:
                    kinds.add("other")
        drives[inst] = " + ".join(sorted(kinds)) or "nothing"
    return part, domain, sinks, instances, drives


# ============================================================================
# Power tables and activity
# ============================================================================
def read_power(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: line not read: {line[:80]}")
            table[fields[0]] = (fields[1], *map(float, fields[2:]))
    return table


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail(f"{path}: no activity read")
    return activity


def vt_of(cell):
    flavour = cell.rsplit("_", 1)[-1]
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(flavour, "macro")


# ============================================================================
# Report
# ============================================================================
def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power by level, domain and part.")
    parser.add_argument("--work", required=True, help="the idle_power check's work folder")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of every cell (one corner)")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT"])
    parser.add_argument("--copies", type=int, default=4, help="partitions placed at the top")
    parser.add_argument("--out", required=True, help="report file (reStructuredText)")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    cells = {}
    read_liberty(arguments.libs, cells)
    module_ports = {}
    netlists = {}
    # The partition first, so that the top knows its pins
    for level in ("lane", "top"):
        path = work / f"{level}_idle_{arguments.corners[0]}" / "layout" / "final.v"
        if not path.is_file():
            fail(f"no netlist {path}")
        netlists[level] = read_netlist(path, module_ports)
    for level in LEVELS:
        for corner in arguments.corners:
            for run in RUNS:
                path = work / f"{level}_{run}_{corner}" / "layout" / "final.v"
                if not path.is_file() or path.read_bytes() != (work / f"{level}_idle_{arguments.corners[0]}" / "layout" / "final.v").read_bytes():
                    fail(f"{path}: missing or another netlist than the idle run's")

    out = []
    say = out.append
    say(".. Generated by scripts/power_breakdown.py from the idle_power check's work folder.")
    say("")
    grand = collections.defaultdict(float)
    for level in LEVELS:
        part, domain, sinks, instances, drives = classify(level, netlists[level], cells, module_ports)
        weight = arguments.copies if level == "lane" else 1
        label = "top level (own cells)" if level == "top" else f"one partition (x{arguments.copies} in the totals)"
        say(f"{'=' * 70}")
        say(f"Level {level}: {label}")
        say(f"{'=' * 70}")
        say("")
        tables = {}
        activity = {}
        for corner in arguments.corners:
            for run in RUNS:
                folder = work / f"{level}_{run}_{corner}"
                tables[(run, corner)] = read_power(folder / "power" / "instances.tsv")
                activity[(run, corner)] = read_activity(folder / "activity" / "activity.tcl")
                names = set(tables[(run, corner)])
                missing = [inst for inst in part if inst not in names]
                if missing:
                    fail(f"{folder}: {len(missing)} netlist instances not in the power table, e.g. {missing[0]}")

        # Part by domain, mW, for each run and corner
        domains = sorted({domain.get(inst, "none") for inst in part})
        for corner in arguments.corners:
            rows = []
            totals = collections.defaultdict(float)
            for kind in PARTS:
                for clock in domains:
                    members = [inst for inst in part if part[inst] == kind and domain.get(inst, "none") == clock]
                    if not members:
                        continue
                    values = []
                    for run in RUNS:
                        table = tables[(run, corner)]
                        values.append(sum(table[inst][4] for inst in members) * 1e3)
                        totals[run] += values[-1]
                    rows.append([kind, clock, len(members), f"{values[0]:.3f}", f"{values[1]:.3f}"])
            # Whatever the power table has beyond the classified cells
            for run in RUNS:
                table = tables[(run, corner)]
                rest = sum(v[4] for inst, v in table.items()
                           if inst not in part and not SKIP_CELLS.match(v[0]) and v[0] in cells and vt_of(v[0]) != "macro")
                if rest > 1e-9:
                    fail(f"{level} {run} {corner}: {rest * 1e3:.3f} mW of standard cells not classified")
            rows.append(["total", "", len(part), f"{totals['idle']:.3f}", f"{totals['workload']:.3f}"])
            for run in RUNS:
                grand[(run, corner)] += weight * totals[run]
            say(f"Power by part and clock domain, {corner}, mW")
            say("")
            say(rst_table(["Part", "Domain", "Cells", "Idle", "Full load"], rows))
            say("")

        # Macros, which the standard-cell figures leave out
        macros = [inst for inst, (cell, _) in instances.items() if cell in cells and vt_of(cell) == "macro"]
        if macros:
            rows = []
            for corner in arguments.corners:
                idle = sum(tables[("idle", corner)][inst][4] for inst in macros) * 1e3
                load = sum(tables[("workload", corner)][inst][4] for inst in macros) * 1e3
                rows.append([corner, len(macros), f"{idle:.3f}", f"{load:.3f}"])
            say("SRAM macros (not standard cells, left out of every figure above), mW")
            say("")
            say(rst_table(["Corner", "Macros", "Idle", "Full load"], rows))
            say("")

        # Leakage by threshold voltage
        rows = []
        for corner in arguments.corners:
            for flavour in ("RVT", "LVT", "SLVT"):
                members = [inst for inst in part if vt_of(instances[inst][0]) == flavour]
                if not members:
                    continue
                idle = sum(tables[("idle", corner)][inst][3] for inst in members) * 1e3
                load = sum(tables[("workload", corner)][inst][3] for inst in members) * 1e3
                tree = [inst for inst in members if part[inst].startswith("clock tree")]
                tree_leak = sum(tables[("idle", corner)][inst][3] for inst in tree) * 1e3
                rows.append([corner, flavour, len(members), f"{idle:.4f}", f"{load:.4f}", len(tree), f"{tree_leak:.4f}"])
        say("Leakage by threshold voltage, mW")
        say("")
        say(rst_table(["Corner", "Flavour", "Cells", "Idle", "Full load", "Tree cells", "Tree leakage"], rows))
        say("")

        # Register clock pins: energy per clock edge from free registers in idle
        rows = []
        for corner in arguments.corners:
            idle_table = tables[("idle", corner)]
            idle_activity = activity[("idle", corner)]
            per_edge = collections.defaultdict(list)
            for inst, kind in part.items():
                if kind not in ("registers, free clock", "registers, gated clock", "lane capture registers"):
                    continue
                cell = instances[inst][0]
                clock_pin = next(iter(cells[cell]["clock"]), None)
                rate = idle_activity.get(f"{inst}.{clock_pin}", 0.0)
                outs = [idle_activity.get(f"{inst}.{p}", 0.0) for p, d in cells[cell]["pins"].items() if d == "output"]
                if rate > 0 and max(outs, default=0.0) == 0.0:
                    per_edge[cell].append(idle_table[inst][1] / rate)
            energy = {cell: sum(values) / len(values) for cell, values in per_edge.items()}
            for run in RUNS:
                run_activity = activity[(run, corner)]
                table = tables[(run, corner)]
                for kind in ("registers, free clock", "registers, gated clock", "lane capture registers"):
                    members = [inst for inst in part if part[inst] == kind]
                    if not members:
                        continue
                    clocked = 0
                    pin_power = 0.0
                    unknown = 0
                    for inst in members:
                        cell = instances[inst][0]
                        clock_pin = next(iter(cells[cell]["clock"]), None)
                        rate = run_activity.get(f"{inst}.{clock_pin}", 0.0)
                        clocked += rate > 0
                        if rate > 0 and cell not in energy:
                            unknown += 1
                        pin_power += energy.get(cell, 0.0) * rate
                    total = sum(table[inst][4] for inst in members) * 1e3
                    rows.append([corner, run, kind, len(members), clocked, f"{pin_power * 1e3:.3f}",
                                 f"{total:.3f}", unknown])
        say("Register clock pins, mW (clock-pin power estimated from idle energy per edge)")
        say("")
        say(rst_table(["Corner", "Run", "Registers", "Count", "Clocked", "Clock pins", "All register power",
                       "No estimate"], rows))
        say("")

        # Registers clocked in idle, by unit
        idle_activity = activity[("idle", arguments.corners[0])]
        units = collections.defaultdict(lambda: [0, 0, collections.Counter()])
        for inst, kind in part.items():
            if kind not in ("registers, free clock", "registers, gated clock", "lane capture registers"):
                continue
            cell = instances[inst][0]
            clock_pin = next(iter(cells[cell]["clock"]), None)
            unit = re.sub(r"\[\d+\]", "[*]", inst.split(".")[0]) if "." in inst else "(own)"
            if "." in inst and re.match(r"g_\w+\[\d+\]", inst.split(".")[1]) and unit.startswith("u_fifo"):
                unit = "u_fifo.g_entry[*]"
            units[unit][0] += 1
            if idle_activity.get(f"{inst}.{clock_pin}", 0.0) > 0:
                units[unit][1] += 1
                units[unit][2][domain.get(inst, "none")] += 1
        rows = [[unit, total, clocked, ", ".join(f"{d} {n}" for d, n in sorted(by.items())) or "-"]
                for unit, (total, clocked, by) in sorted(units.items())]
        say(f"Registers clocked in the idle window, by unit ({arguments.corners[0]} activity)")
        say("")
        say(rst_table(["Unit", "Registers", "Clocked in idle", "By domain"], rows))
        say("")

        # Clock-tree cells by what they drive
        rows = []
        for corner in arguments.corners:
            groups = collections.defaultdict(list)
            for inst, what in drives.items():
                groups[(part[inst], domain[inst], what)].append(inst)
            for (kind, clock, what), members in sorted(groups.items()):
                idle = sum(tables[("idle", corner)][inst][4] for inst in members) * 1e3
                load = sum(tables[("workload", corner)][inst][4] for inst in members) * 1e3
                masters = collections.Counter(instances[inst][0].split("_")[0] for inst in members)
                rows.append([corner, kind, clock, what, len(members), f"{idle:.3f}", f"{load:.3f}",
                             ", ".join(f"{m} {n}" for m, n in masters.most_common(3))])
        say("Clock-tree cells by what they drive, mW")
        say("")
        say(rst_table(["Corner", "Part", "Domain", "Drives", "Cells", "Idle", "Full load", "Most used"], rows))
        say("")

        # Clock sinks that are not registers or gates
        rows = [[clock, what, count] for (clock, what), count in sorted(sinks.items())]
        say("Clock sinks by kind")
        say("")
        say(rst_table(["Domain", "Sink", "Count"], rows))
        say("")

    say("Standard-cell totals, mW (top plus partition times copies)")
    say("")
    rows = []
    for corner in arguments.corners:
        idle, load = grand[("idle", corner)], grand[("workload", corner)]
        rows.append([corner, f"{idle:.3f}", f"{load:.3f}", f"{100 * idle / load:.1f}%"])
    say(rst_table(["Corner", "Idle", "Full load", "Ratio"], rows))
    say("")
    Path(arguments.out).write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
