#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================
"""Chain description: one line a chain with the scan-in port, the scan-out
port and the length, then optionally the clock port and the number of
inversions along the chain. Lines starting with # are ignored.

    scan_in[0]   scan_out[0]     733  lclk        733
"""

import argparse
import glob
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CELLS = "platforms/asap7/verilog/stdcell"
KIT_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_SUFFIXES = ["_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"]
PHYSICAL_CELLS = ["TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
CLOCK_TO_OUTPUT_NS = 0.02
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}


def fail(message):
    print(f"scan shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# ============================================================================
# Chain description
# ============================================================================
def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 3 or not words[2].isdigit():
            fail(f"{path}:{number}: expected scan-in port, scan-out port and length")
        chain = {"scan_in": words[0], "scan_out": words[1], "length": int(words[2]),
                 "clock": None, "inversions": None, "line": number}
        for word in words[3:]:
            if word.isdigit():
                chain["inversions"] = int(word)
            else:
                chain["clock"] = word
        if chain["length"] < 1:
            fail(f"{path}:{number}: a chain holds at least one flop")
        chains.append(chain)
    if not chains:
        fail(f"{path} describes no chain")
    return chains


# ============================================================================
# Netlist ports and cells
# ============================================================================
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_body(text, name):
    found = re.search(rf"\bmodule\s+{re.escape(name)}\b(.*?)\bendmodule\b", text, re.S)
    return found[1] if found else None


def top_ports(text, name):
    """Ports of the top module as {name: (direction, width)}, in order."""
    body = module_body(text, name)
    if body is None:
        fail(f"no module {name} in the netlists")
    ports = {}
    declarations = re.findall(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*?)(?=;|\)\s*;|\b(?:input|output|inout)\b)", body)
    for direction, bounds, names in declarations:
        width = 1
        if bounds:
            msb, lsb = (int(value) for value in re.findall(r"\d+", bounds))
            if lsb != 0 or msb < lsb:
                fail(f"port range {bounds} of {name} is not [N:0]")
            width = msb + 1
        for port in names.split(","):
            port = port.strip().strip(")").strip()
            if re.fullmatch(r"[A-Za-z_]\w*", port):
                ports[port] = (direction, width)
    if not ports:
        fail(f"module {name} has no ports that this script can read")
    return ports


def instanced_cells(text):
    """{cell: whether any instance of it has connections}."""
    cells = {}
    for cell, connections in re.findall(r"(?:^|;)\s*([A-Za-z_]\w*)\s+(?:#\s*\([^;]*?\)\s*)?(?:\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", text, re.S):
        if cell not in KEYWORDS:
            cells[cell] = cells.get(cell, False) or bool(connections.strip())
    return cells


def split_port(name):
    found = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
    if not found:
        fail(f"port {name} is neither a name nor a bit of one")
    return found[1], int(found[2]) if found[2] is not None else None


# ============================================================================
# Spare flops
# ============================================================================
def spare_flops(text, used):
    """Spare flops of each module, those that a change used, and faults.

    A spare flop stays off the chains when its scan input and enable are
    on its own cluster's tie and no scan input or port reads its output. An
    unused one must have no reader at all. used maps a module to the spare
    instances that a change wired into its logic.
    """
    counts, taken, faults = {}, [], []
    for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        instances = {name: dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
                     for name, connections in re.findall(r"\b(spare_\d+_\w+)\s*\((.*?)\)\s*;", body, re.S)}
        for name in used.get(module, []):
            if name not in instances:
                faults.append(f"{module}.{name}: listed as used but not in the netlist")
        flops = [name for name in instances if name.endswith("_flop")]
        if not flops:
            continue
        counts[module] = len(flops)
        ports = set(re.findall(r"\b(?:input|output|inout)\b[^;]*?(\w+)\s*[,;)]", body))
        for flop in flops:
            tie = instances.get(flop[:-len("flop")] + "tie", {}).get("L")
            pins = instances[flop]
            if not tie or pins.get("SI") != tie or pins.get("SE") != tie:
                faults.append(f"{module}.{flop}: scan input or enable not on its tie")
            output = pins.get("QN", "")
            readers = len(re.findall(rf"\(\s*{re.escape(output)}\s*\)", body)) - 1 if output else 0
            if flop not in used.get(module, []):
                if readers > 0:
                    faults.append(f"{module}.{flop}: output {output} is read")
                continue
            if readers < 1:
                faults.append(f"{module}.{flop}: used, but its output {output} is not read")
            if re.search(rf"\.SI\s*\(\s*{re.escape(output)}\s*\)", body) or output in ports:
                faults.append(f"{module}.{flop}: output {output} reaches a scan input or a port")
            taken.append(f"{module}.{flop}")
    return counts, taken, faults


def read_used(entries):
    """MODULE=FILE pairs, each file a change's used spares, one a line."""
    used = {}
    for entry in entries:
        module, separator, path = entry.partition("=")
        if not separator or not Path(path).is_file():
            fail(f"--used-spares {entry}: expected MODULE=FILE with a readable file")
        used.setdefault(module, []).extend(line.strip() for line in Path(path).read_text().splitlines() if line.strip())
    return used


# ============================================================================
# Cell models
# ============================================================================
def functional_models(folder, flow_home):
    """The kit's cell models without timing, for every threshold flavour.

    Sequential outputs get a small delay, so that a chain's next flop, whose
    clock may pass more buffers of zero delay, still takes the old value.
    """
    sources = []
    for kind in KIT_FILES:
        sources += sorted(glob.glob(f"{flow_home}/{KIT_CELLS}/asap7sc7p5t_{kind}_RVT_*.v"))
    if len(sources) != len(KIT_FILES):
        fail(f"the kit's cell models are not all in {flow_home}/{KIT_CELLS}")
    text = "\n".join(Path(source).read_text() for source in sources)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    def module(found):
        name, body = found[1], found[2]
        inputs = {port.strip() for group in re.findall(r"\binput\s+([^;]+);", body) for port in group.split(",")}
        delayed = re.findall(r"\bdelayed_(\w+)", body)
        copies = "".join(f"\tassign delayed_{port} = {port};\n" for port in dict.fromkeys(delayed) if port in inputs)
        if re.match(r"(DFF|SDF|DHL|DLL)", name):
            outputs = ",".join(re.findall(r"\boutput\s+([^;]+);", body)).replace(" ", "").split(",")
            for port in outputs:
                body = re.sub(rf"\b(buf|not)\s*\(\s*{port}\s*,", rf"\1 #({CLOCK_TO_OUTPUT_NS}) ({port},", body)
        return f"module {name}{body.rstrip()}\n{copies}endmodule"

    text = re.sub(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", module, text, flags=re.S)
    text += "\n" + "".join(f"module {cell}_ASAP7_75t_R;\nendmodule\n" for cell in PHYSICAL_CELLS)
    flavours = [text.replace("_ASAP7_75t_R", suffix) for suffix in VT_SUFFIXES]
    path = Path(folder) / "kit_cells.v"
    path.write_text("\n".join(flavours))
    return path, set(re.findall(r"\bmodule\s+(\w+)", "\n".join(flavours)))


# ============================================================================
# Bench
# ============================================================================
def write_bench(path, top, ports, chains, phases, pattern_bits, patterns):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = f"{{{width}{{1'b1}}}}" if name in ("scan_en", "scan_mode") else "'0"
            if re.search(r"(rst|reset)", name, re.I) and name.endswith("n"):
                value = f"{{{width}{{1'b1}}}}"
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire  {vector}{name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name} ({name})" for name in ports))
    lines += ["  );", ""]
    for index, bits in enumerate(patterns):
        lines.append(f"  localparam [{pattern_bits - 1}:0] PATTERN_{index} = {pattern_bits}'b{bits[::-1]};")
    outputs = ", ".join(chain["scan_out"] for chain in chains)
    lines += ["", "  integer step;", "", "  initial begin"]
    for number, (clock, cycles) in enumerate(phases):
        lines.append(f"    for (step = 0; step <= {cycles}; step = step + 1) begin")
        for index, chain in enumerate(chains):
            lines.append(f"      {chain['scan_in']} = step < {pattern_bits} ? PATTERN_{index}[step] : 1'b0;")
        lines += ["      #4;", f"      $display(\"S {number} %0d %b\", step, {{{outputs}}});",
                  f"      #1 {clock} = 1'b1;", f"      #5 {clock} = 1'b0;", "    end"]
    lines += ["    $display(\"SCAN SHIFT DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# ============================================================================
# Judging one chain
# ============================================================================
def judge(chain, samples, pattern):
    """None when the chain shifts as described, else the reason."""
    length, bits = chain["length"], len(pattern)
    known = [step for step, value in enumerate(samples) if value in "01"]
    if not known:
        return "no value ever arrives"
    if known[0] < length:
        return f"the first value arrives after {known[0]} clocks, not {length}"
    window = samples[length:length + bits]
    if len(window) < bits or any(value not in "01" for value in window):
        return f"the output is unknown within the {bits} clocks after {length}"
    inversion = int(window[0]) ^ pattern[0]
    if chain["inversions"] is not None and inversion != chain["inversions"] % 2:
        return f"the pattern arrives {'inverted' if inversion else 'true'}, against {chain['inversions']} inversions"
    for step, value in enumerate(window):
        if int(value) != pattern[step] ^ inversion:
            return f"bit {step} of the pattern arrives wrong after {length + step} clocks"
    return None


# ============================================================================
# Run
# ============================================================================
def simulate(work, file_list, top, seed):
    """The simulator is reached through the tools' make include only."""
    makefile = (f"include {ROOT}/tools/tools.mk\n"
                f"run:\n\t$(call simulate,{file_list},{top},{seed},)\n")
    log = Path(work) / "simulation.log"
    with open(log, "w") as output:
        done = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), "-f", "-", "run"],
                              input=makefile, text=True, stdout=output, stderr=subprocess.STDOUT)
    return done.returncode, log


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, repeated for blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain description")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--work", help="work folder (default build/scan_shift/TOP)")
    parser.add_argument("--pattern", type=int, default=48, help="pattern bits a chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--used-spares", action="append", default=[], metavar="MODULE=FILE",
                        help="spare instances that a change used in a module, repeated for each module")
    args = parser.parse_args()

    work = Path(args.work or ROOT / "build" / "scan_shift" / args.top).resolve()
    work.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    # Inputs
    chains = read_chains(args.chains)
    for path in args.netlist + args.model:
        if not Path(path).is_file():
            fail(f"no file {path}")
    netlist_text = "\n".join(strip_comments(Path(path).read_text()) for path in args.netlist)
    ports = top_ports(netlist_text, args.top)
    for chain in chains:
        for key, direction in (("scan_in", "input"), ("scan_out", "output")):
            base, bit = split_port(chain[key])
            if base not in ports or ports[base][0] != direction:
                fail(f"chain line {chain['line']}: {chain[key]} is not an {direction} of {args.top}")
            if (bit is None) != (ports[base][1] == 1) or bit is not None and bit >= ports[base][1]:
                fail(f"chain line {chain['line']}: {chain[key]} does not match the port's width")
        if chain["clock"] and ports.get(chain["clock"], ("", 0))[0] != "input":
            fail(f"chain line {chain['line']}: clock {chain['clock']} is not an input of {args.top}")

    # Spare flops stay off the chains, used or not
    spare_counts, spare_used, spare_faults = spare_flops(netlist_text, read_used(args.used_spares))
    if spare_faults:
        fail(f"spare flops that could join a chain: {'; '.join(spare_faults[:4])}")
    if spare_counts:
        listed = ", ".join(f"{count} in {module}" for module, count in spare_counts.items())
        print(f"spare flops: {listed}, {len(spare_used)} used; none on a chain (scan input and enable on the"
              f" cluster's tie, an unused one's output unread)")
    for flop in spare_used:
        print(f"used spare flop {flop}: off the chains (scan input and enable on the cluster's tie, output read by"
              f" the design only); scan neither sets nor observes it, so its stuck-at faults are not covered")

    # Models, and cells with no model at all
    models, modelled = functional_models(work, flow_home)
    defined = set(re.findall(r"\bmodule\s+(\w+)", netlist_text))
    for path in args.model:
        defined |= set(re.findall(r"\bmodule\s+(\w+)", strip_comments(Path(path).read_text())))
    missing = [cell for cell in instanced_cells(netlist_text) if cell not in defined | modelled]
    if missing:
        fail(f"no model for {', '.join(sorted(missing)[:8])}")

    # One phase for each clock; a chain with no stated clock is tried on all
    clocks = [chain["clock"] for chain in chains if chain["clock"]]
    if any(chain["clock"] is None for chain in chains):
        clocks += [name for name, (direction, width) in ports.items()
                   if direction == "input" and width == 1 and re.search(r"clk|clock", name, re.I)]
    clocks = list(dict.fromkeys(clocks))
    if not clocks:
        fail("no clock to shift with")
    phases = []
    for clock in clocks:
        longest = max(chain["length"] for chain in chains if chain["clock"] in (clock, None))
        phases.append((clock, longest + args.pattern))

    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(args.pattern)] for _ in chains]
    bench = work / "scan_shift_bench.sv"
    write_bench(bench, args.top, ports, chains, phases, args.pattern, ["".join(map(str, bits)) for bits in patterns])
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in [bench, models, *args.model, *args.netlist]) + "\n")

    # Simulation
    status, log = simulate(work, file_list, "scan_shift_bench", args.seed)
    output = log.read_text(errors="replace")
    if status != 0 or "SCAN SHIFT DONE" not in output:
        tail = "\n".join(output.strip().splitlines()[-8:])
        fail(f"the simulation did not finish (exit {status}); see {log}\n{tail}")
    samples = {}
    for number, step, values in re.findall(r"^S (\d+) (\d+) ([01xzXZ]+)$", output, re.M):
        for index, value in enumerate(values.lower()):
            samples.setdefault((int(number), index), []).append(value.replace("z", "x"))

    # Verdict per chain
    failures = 0
    for index, chain in enumerate(chains):
        results = {}
        for number, (clock, cycles) in enumerate(phases):
            if chain["clock"] in (clock, None):
                results[clock] = judge(chain, "".join(samples.get((number, index), [])), patterns[index])
        passed = [clock for clock, reason in results.items() if reason is None]
        where = f"chain {index} ({chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops"
        if len(passed) == 1:
            print(f"{where}, {passed[0]}): shifts as described")
            continue
        failures += 1
        if passed:
            print(f"{where}): shifts on more than one clock: {', '.join(passed)}")
        else:
            reasons = "; ".join(f"on {clock}: {reason}" for clock, reason in results.items())
            print(f"{where}): {reasons}")

    print(f"{len(chains) - failures} of {len(chains)} chains shift as described")
    print("SCAN SHIFT PASS" if failures == 0 else "SCAN SHIFT FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
