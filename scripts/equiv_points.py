#!/usr/bin/env python3
# ============================================================================
# equiv_points.py : record of RTL compare points left unproved
# ============================================================================

import argparse
import collections
import hashlib
import json
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ITEM_KINDS = ("outputs", "registers", "clocks", "resets", "macros")
ITEM_COUNT = re.compile(r"^(\d+) of (\d+) ")
RANDOM_ITEM = re.compile(r"^(\d+) differences? from the RTL in (\d+) random runs? of (\d+) cycles$")
OPEN_NOTE = re.compile(r"^not a full proof: (\d+) of (\d+) compare points rest on (\d+) random cycles \((.*)\)$")
NOTE_NAMES = re.compile(r"^(.*?)(?: and (\d+) more)?$")
POINT_LINE = re.compile(r"^undecided (outputs|registers|clocks|resets|macros) (\S+)$")
SOLVER_LIMIT = re.compile(r"-C (\d+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN"}
STOP_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeregfile|fxr_lane)")
ADDER_CELLS = {"FA": re.compile(r"^FAx"), "HA": re.compile(r"^HAxp")}
SOLVER = "yosys-abc"
SOLVER_TIMEOUT_S = 900


def fail(message):
    print(f"equiv_points: {message}", file=sys.stderr)
    sys.exit(1)


def sha1(path):
    return hashlib.sha1(path.read_bytes()).hexdigest()[:12]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


# ============================================================================
# Sign-off's rtl check of one level
# ============================================================================
def read_level(build, level):
    folder = build / "signoff" / level
    report_path = folder / "report.json"
    points_path = folder / "rtl" / "points.txt"
    for path in (report_path, points_path):
        if not path.is_file():
            fail(f"{level}: no {path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path}: {error}")

    check = report.get("checks", {}).get("rtl")
    if not isinstance(check, dict) or "items" not in check or "notes" not in check:
        fail(f"{report_path}: no rtl check with items and notes")
    if check.get("status") != "pass":
        fail(f"{report_path}: rtl check is {check.get('status')}, not pass")

    # Compare points by kind
    items = {item.get("name"): item.get("text", "") for item in check["items"]}
    counts = {}
    for kind in ITEM_KINDS:
        if kind not in items:
            continue
        match = ITEM_COUNT.match(items[kind])
        if not match:
            fail(f"{report_path}: rtl item {kind} unreadable: {items[kind]!r}")
        counts[kind] = (int(match.group(1)), int(match.group(2)))
    if "registers" not in counts or "outputs" not in counts:
        fail(f"{report_path}: rtl items lack outputs or registers")
    total = sum(of for _, of in counts.values())
    proved = sum(done for done, _ in counts.values())

    # Random runs
    random_runs = random_cycles = None
    if "random" in items:
        match = RANDOM_ITEM.match(items["random"])
        if not match:
            fail(f"{report_path}: rtl item random unreadable: {items['random']!r}")
        if int(match.group(1)) != 0:
            fail(f"{report_path}: random runs found differences: {items['random']}")
        random_runs, random_cycles = int(match.group(2)), int(match.group(3))

    # Note on the points left open
    open_notes = [note for note in check["notes"] if note.startswith("not a full proof")]
    undecided, note_total, note_cycles, note_names = 0, total, random_cycles, []
    if len(open_notes) > 1:
        fail(f"{report_path}: {len(open_notes)} notes on open points")
    if open_notes:
        match = OPEN_NOTE.match(open_notes[0])
        if not match:
            fail(f"{report_path}: note unreadable: {open_notes[0]!r}")
        undecided, note_total, note_cycles = (int(match.group(n)) for n in (1, 2, 3))
        names = NOTE_NAMES.match(match.group(4))
        note_names = [name.strip() for name in names.group(1).split(",")]
        if len(note_names) + int(names.group(2) or 0) != undecided:
            fail(f"{report_path}: note names {len(note_names)} points and more, not {undecided}")
        if random_runs is None:
            fail(f"{report_path}: {undecided} open points but no random item")
        if note_cycles != random_cycles:
            fail(f"{report_path}: note gives {note_cycles} cycles, random item {random_cycles}")

    # Point list
    points = []
    for number, line in enumerate(points_path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = POINT_LINE.match(line.strip())
        if not match:
            fail(f"{points_path}:{number}: unreadable line {line!r}")
        points.append((match.group(1), match.group(2)))
    points.sort(key=lambda point: [int(part) if part.isdigit() else part
                                   for part in re.split(r"(\d+)", point[1])])

    # Figures must agree with each other
    if note_total != total:
        fail(f"{level}: note counts {note_total} compare points, the items {total}")
    if len(points) != undecided or total - proved != undecided:
        fail(f"{level}: {len(points)} points listed, {undecided} in the note, {total - proved} unproved in the items")
    missing = [name for name in note_names if name not in {name for _, name in points}]
    if missing:
        fail(f"{level}: note names points not in {points_path}: {', '.join(missing)}")

    solver_limit = None
    command = folder / "rtl" / "abc.log.cmd"
    if command.is_file():
        match = SOLVER_LIMIT.search(command.read_text())
        solver_limit = int(match.group(1)) if match else None

    return {
        "level": level, "folder": folder, "report": report_path, "points_file": points_path,
        "total": total, "proved": proved, "undecided": undecided, "points": points,
        "runs": random_runs, "cycles": random_cycles, "solver_limit": solver_limit,
        "netlist": folder / "layout" / "final.v",
    }


# ============================================================================
# Adders in the next-state cones of the open registers
# ============================================================================
def adder_cones(netlist, registers):
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    drivers, instances = {}, {}
    for cell, name, body in INSTANCE.findall(netlist.read_text()):
        pins = dict(PIN.findall(body))
        name = name.lstrip("\\")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    seen_cells, counts = set(), collections.Counter()
    for register in registers:
        matches = [name for name in instances if name == register or name.startswith(register + "$")]
        if len(matches) != 1:
            fail(f"{netlist}: {len(matches)} instances for register {register}")
        stack = [instances[matches[0]][1].get("D")]
        while stack:
            net = stack.pop()
            name = drivers.get(net)
            if name is None or name in seen_cells:
                continue
            cell, pins = instances[name]
            if STOP_CELLS.match(cell):
                continue
            seen_cells.add(name)
            counts["cells"] += 1
            for kind, pattern in ADDER_CELLS.items():
                if pattern.match(cell):
                    counts[kind] += 1
            stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return counts


# ============================================================================
# Sign-off's unproved part, solved again without its conflict limit
# ============================================================================
def open_outputs(path):
    data = path.read_bytes()
    header, rest = data.split(b"\n", 1)
    fields = header.split()
    if len(fields) < 6 or fields[0] not in (b"aig", b"aag"):
        fail(f"{path}: not an AIGER file")
    latches, outputs = int(fields[3]), int(fields[4])
    lines = rest.split(b"\n")
    if fields[0] == b"aag":
        lines = lines[int(fields[2]):]
    literals = [int(line.split()[0]) for line in lines[latches:latches + outputs]]
    return outputs, sum(1 for literal in literals if literal != 0)


def solve_rest(level, conflicts):
    rest = level["folder"] / "rtl" / "abc.rest.aig"
    if not rest.is_file():
        fail(f"no {rest}")
    outputs, before = open_outputs(rest)
    if before != level["undecided"]:
        fail(f"{rest}: {before} open outputs, not the {level['undecided']} undecided points")
    with tempfile.TemporaryDirectory() as work:
        solved = Path(work) / "solved.aig"
        command = f"&r {rest}; &st; &sat -a -z -C {conflicts}; &w {solved}"
        start = time.monotonic()
        try:
            run = subprocess.run([SOLVER, "-c", command], capture_output=True, text=True,
                                 timeout=SOLVER_TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{SOLVER} on {rest}: {error}")
        seconds = time.monotonic() - start
        if run.returncode != 0 or not solved.is_file():
            fail(f"{SOLVER} on {rest} ended with {run.returncode}: {run.stderr.strip()[-300:]}")
        _, after = open_outputs(solved)
    return {"outputs": outputs, "before": before, "after": after,
            "conflicts": conflicts, "seconds": seconds}


# ============================================================================
# Proof by the equivalence checker
# ============================================================================
def read_proof(folder):
    path = folder / "result.txt"
    if not path.is_file():
        fail(f"no proof result {path}; run make top-eq first")
    fields = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            fail(f"{path}:{number}: unreadable line {line!r}")
        fields[words[0]] = words[1]
    for key in ("result", "exit", "wall_s", "budget_wall_s", "threads", "netlist", "netlist_sha1"):
        if key not in fields:
            fail(f"{path}: no {key}")
    return fields


# ============================================================================
# Record
# ============================================================================
def cause_text(level):
    registers = [name for _, name in level["points"]]
    counts = adder_cones(level["netlist"], registers)
    solved = level["solved"]
    groups = {name.split("[")[0] for name in registers}
    known = groups <= {"u_regs.in_use_count", "u_regs.response_data"}

    text = [
        f"Sign-off proves each register's next state by a SAT sweep that gives up "
        f"on a point after {level['solver_limit']:,} conflicts (its command in "
        f"``rtl/abc.log.cmd``). What it leaves, ``rtl/abc.rest.aig``, holds "
        f"{solved['before']} open outputs of {solved['outputs']:,}. The same solver "
        f"given {solved['conflicts']:,} conflicts leaves {solved['after']} of them open, "
        f"in {solved['seconds']:.1f} s."
        + (" The points are thus equal as functions of registers and inputs that "
           "both sides keep, and only the solver's effort leaves them open, not "
           "sequential depth or an invariant of the design." if solved["after"] == 0 else ""),
        f"The next-state logic of the {len(registers)} registers left open at "
        f"``{level['level']}`` is {counts['cells']} cells of the final netlist, among "
        f"them {counts['FA']} full adders and {counts['HA']} half adders.",
    ]
    if known:
        text[-1] += (
            " The RTL keeps ``in_use_count`` as the running population count of the "
            "shadow map. A MAP write takes the written slice's count off and adds "
            "the count of the new word, each a sum of five 4-bit partial counts. "
            "Synthesis builds the counts, the difference and the sum from full "
            "adders, not as the RTL's word adders. Bit 0 is a parity "
            "and is proved at once, while bits 1 to 6 need the carries of the two "
            "structures matched, which takes a SAT solver many conflicts. "
            "``response_data`` bits 9 to 14 load the same next count through the "
            "COMMIT word, whose bits 14 to 8 hold it.")
    else:
        text.append(
            "Not all open registers are in ``u_regs.in_use_count`` and "
            "``u_regs.response_data``, whose structure is described here, so the "
            "others are listed above without a stated cause.")
    return text


def write_record(build, levels, proof, proof_level, commit, out, target="make equiv-points", through=None):
    lines = [
        f".. Generated by {target} (scripts/equiv_points.py) from sign-off's",
        "   rtl check. Run the target again rather than edit this file.",
        "",
        "=====================================================",
        "Dombay-FXR compare points left to random simulation",
        "=====================================================",
        "",
        "1. Sign-off runs",
        "================",
        "",
        "Sign-off's ``rtl`` check compares the routed netlist of each level with",
        "the RTL register by register. Where its proof gives up on a compare point,",
        "the point rests on random runs alone. This record was generated by",
        f"``{target}`` at commit ``{commit}`` from the sign-off runs in",
        f"``{build}``, in the files below.",
        "",
    ]
    files = []
    for level in levels:
        files += [level["report"], level["points_file"], level["netlist"]]
    lines += rst_table(("File", "SHA-1"), [(f"``{path.relative_to(build)}``", sha1(path)) for path in files])

    lines += [
        "",
        "2. Open points by level",
        "=======================",
        "",
        "The table below gives each level's compare points (outputs, registers'",
        "next states, clocks, resets and macro inputs), those left undecided, and",
        "the random runs that stand in for them.",
        "",
    ]
    rows = []
    for level in levels:
        runs = level["runs"] if level["runs"] is not None else "none"
        cycles = f"{level['cycles']:,}" if level["cycles"] is not None else "none"
        rows.append((f"``{level['level']}``", f"{level['total']:,}", f"{level['proved']:,}",
                     level["undecided"], runs, cycles))
    lines += rst_table(("Level", "Compare points", "Proved", "Undecided", "Random runs",
                        "Cycles a run"), rows)

    lines += ["", "The undecided points are listed below by name.", ""]
    rows = [(f"``{level['level']}``", kind, f"``{name}``")
            for level in levels for kind, name in level["points"]]
    if rows:
        lines += rst_table(("Level", "Kind", "Point"), rows)
    for level in levels:
        if not level["points"]:
            lines += ["", f"``{level['level']}`` has no undecided point."]

    opened = [level for level in levels if level["points"]]
    if opened:
        lines += ["", "3. Cause", "========", ""]
        for level in opened:
            for paragraph in cause_text(level):
                lines += wrap(paragraph) + [""]
        lines.pop()

    section = 4 if opened else 3
    lines += [
        "",
        f"{section}. Proof by the equivalence checker",
        "=" * len(f"{section}. Proof by the equivalence checker"),
        "",
    ]
    proved = proof["result"] == "equivalent" and proof["exit"] == "0"
    if through is not None:
        proved = proved and through["result"] == "equivalent" and through["exit"] == "0"
        lines += wrap(
            "The equivalence checker found no register relation between this top "
            "and its RTL within its budget, so ``make eco-top-eq`` proves it in two "
            "steps: the synthesis of the same RTL against a reference of the whole "
            "RTL, then the top "
            f"netlist that sign-off compares at ``{proof_level['level']}`` against "
            "that synthesis. Both hold scan_en and scan_mode at 0 as sign-off "
            "compares, with the partitions as black boxes and the SRAMs as macros, "
            "compared at their pins, registers matched by behaviour, and glitches on "
            "clocks and resets left to the crossing checks. The claim is of the "
            "outputs and pins and not of each register's next state, and it covers "
            "the open points because a difference in them that ever reached a pin "
            "would fail it. The runs are given below.")
        lines.append("")
        lines += rst_table(("Figure", "RTL against synthesis", "Synthesis against the top"), [
            ("Netlist", f"``{shown(through['netlist'], build)}``", f"``{shown(proof['netlist'], build)}``"),
            ("Netlist SHA-1", through["netlist_sha1"], proof["netlist_sha1"]),
            ("Result", through["result"], proof["result"]),
            ("Wall time", f"{float(through['wall_s']):.1f} s", f"{float(proof['wall_s']):.1f} s"),
            ("Budget", f"{through['budget_wall_s']} s", f"{proof['budget_wall_s']} s"),
            ("Threads", through["threads"], proof["threads"]),
        ])
        lines.append("")
        out.write_text("\n".join(lines))
        return
    lines += wrap(
        "``make top-eq`` runs the team's equivalence checker on the same top "
        f"netlist that sign-off compares at ``{proof_level['level']}``, against a "
        "reference of the whole RTL, "
        "with scan_en and scan_mode held at 0 as sign-off compares. The partitions "
        "are black boxes and the SRAMs macros, both compared at their pins. "
        "Registers are matched by behaviour rather than by name, each power-up of "
        "the netlist is taken as some state of the RTL, and glitches on clocks and "
        "resets are left to the crossing checks. The outputs and every input pin of "
        "the partitions and SRAMs are compared, and the open registers reach them: "
        "``response_data`` drives ``hrdata``, and ``in_use_count`` is read through "
        "the COMMIT word and decides whether a commit fits. The claim is thus of "
        "the outputs and pins and not of each register's next state, and it covers "
        "the open points because a difference in them that ever reached a pin "
        "would fail it. The run is given below.")
    lines.append("")
    result = "proved equal" if proved else f"not proved (exit {proof['exit']})"
    lines += rst_table(("Figure", "Value"), [
        ("Netlist", f"``{shown(proof['netlist'], build)}``"),
        ("Netlist SHA-1", proof["netlist_sha1"]),
        ("Result", result),
        ("Wall time", f"{float(proof['wall_s']):.1f} s"),
        ("Budget", f"{proof['budget_wall_s']} s"),
        ("Threads", proof["threads"]),
    ])
    if not proved:
        lines += ["", "The checker's log in the work folder of ``make top-eq`` gives the reason."]
    lines.append("")

    out.write_text("\n".join(lines))


def shown(path, build):
    try:
        return Path(path).relative_to(build)
    except ValueError:
        return path


def wrap(text, width=76):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + ([line] if line else [])


def main():
    parser = argparse.ArgumentParser(description="Record of RTL compare points left to random runs.")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--proof", required=True, type=Path)
    parser.add_argument("--proof-level", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--conflicts", type=int, default=3000000)
    parser.add_argument("--target", default="make equiv-points")
    parser.add_argument("--through", type=Path)
    options = parser.parse_args()

    levels = [read_level(options.build, level) for level in options.levels]
    for level in levels:
        if level["points"]:
            if level["solver_limit"] is None:
                fail(f"{level['level']}: no conflict limit in sign-off's solver command")
            level["solved"] = solve_rest(level, options.conflicts)
    proof = read_proof(options.proof)
    proof_level = next((level for level in levels if level["level"] == options.proof_level), None)
    if proof_level is None:
        fail(f"the proof's level {options.proof_level} is not among --levels")
    if proof["netlist_sha1"] != sha1(proof_level["netlist"]):
        fail(f"the proof is of {proof['netlist']}, not of sign-off's {proof_level['netlist']}")
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no commit: {error}")
    through = read_proof(options.through) if options.through else None
    write_record(options.build, levels, proof, proof_level, commit, options.out,
                 options.target, through)
    for level in levels:
        runs = f", {level['runs']} random runs of {level['cycles']} cycles" if level["runs"] else ""
        print(f"{level['level']}: {level['undecided']} of {level['total']} compare points undecided{runs}")
    print(f"proof: {proof['result']} in {proof['wall_s']} s")


if __name__ == "__main__":
    main()
