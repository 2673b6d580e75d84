#!/usr/bin/env python3
# ============================================================================
# idle_power.py : idle over full-load standard-cell power, by corner
# ============================================================================

import argparse
import fcntl
import hashlib
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

IDLE_LIMIT_PCT = 15.0

# Sign-off variants of each level: the power one takes a whole bench run,
# the idle one only the idle run's quiet window, which that run prints. A
# later release names its own with --power-configs and --idle-configs.
POWER_CONFIGS = {"lane": "signoff/fxr_lane_power.toml", "top": "signoff/fxr_top_power.toml"}
IDLE_CONFIGS = {"lane": "signoff/fxr_lane_idle.toml", "top": "signoff/fxr_top_idle.toml"}
IDLE_RUN = "idle"
BENCH_RUNS = {"workload": "workload", "idle": IDLE_RUN}
LOG = []
HELD = []


def say(line):
    print(line, flush=True)
    for handle in LOG:
        handle.write(line + "\n")
        handle.flush()


def fail(message, error="unreadable"):
    say(f"idle_power: {message}")
    say(f"CHECK idle_power FAIL error={error}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def take_work(work, log):
    """Hold the work folder for the whole check.

    A second check on the same folder stops here and leaves the log alone,
    because each sign-off run locks its own output folder and a clash there
    leaves one run's log and report under the other's name.
    """
    work.mkdir(parents=True, exist_ok=True)
    lock = open(work / ".check", "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        fail(f"another idle power check is using {work}; give another --work", "busy")
    HELD.append(lock)
    if log:
        Path(log).parent.mkdir(parents=True, exist_ok=True)
        LOG.append(open(log, "w"))


# ============================================================================
# Partition under the top's bench
# ============================================================================
def write_lane_design(path, instance, sources):
    """The partition's design file with the top's bench around one copy."""
    top = json.loads((sources / "design.json").read_text())
    lane = json.loads((sources / "designs/fxr_lane.json").read_text())
    defined = {}
    for name in lane["files"]:
        for module in re.findall(r"^\s*module\s+(\w+)", Path(name).read_text(), re.M):
            defined[module] = name
    if lane["top"] not in defined:
        fail(f"no file of designs/fxr_lane.json defines {lane['top']}")

    # The rest of the RTL: the top's files less the partition's own folder
    own_folder = str(Path(defined[lane["top"]]).parent) + "/"
    rest = [name for name in top["files"] if not name.startswith(own_folder)]
    bench = dict(top["bench"])
    bench["files"] = rest + bench["files"]
    bench["instance"] = instance
    bench["plusargs"] = {run: top["bench"]["plusargs"][run] for run in set(BENCH_RUNS.values())}
    lane["bench"] = bench
    path.write_text(json.dumps(lane, indent=2) + "\n")


def lane_copies(top_def):
    text = Path(top_def).read_text()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{top_def}: no COMPONENTS section")
    return len(re.findall(r"^\s*-\s+\S+\s+fxr_lane\b", section.group(1), re.M))


# ============================================================================
# Sign-off runs
# ============================================================================
def run_power(level, run, corner, arguments, work):
    out = work / f"{level}_{run}_{corner}"
    config = IDLE_CONFIGS[level] if BENCH_RUNS[run] == IDLE_RUN else POWER_CONFIGS[level]
    command = ["signoff", "run", config, "--only", "power", "--out", str(out),
               "-j", str(arguments.cores), "-D", f"power_run={BENCH_RUNS[run]}", "-D", f"power_corner={corner}"]
    if level == "lane":
        command += ["-D", f"power_design={work / 'fxr_lane_power.json'}", "-D", f"lane_def={arguments.lane_def}"]
    else:
        command += ["-D", f"top_def={arguments.top_def}"]
    log = work / f"{level}_{run}_{corner}.log"
    (out / "report.json").unlink(missing_ok=True)
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    return level, run, corner, out, log, status, config


def standard_cell_mw(out, log, status, config, layout):
    """Total power less macros and pads, from a passed power check."""
    report = out / "report.json"
    if status != 0 or not report.is_file():
        lines = log.read_text().strip().splitlines() if log.is_file() else []
        errors = [line.strip() for line in lines if "ERROR" in line]
        shown = errors[:2] or lines[-3:]
        raise RuntimeError(f"{out.name}: sign-off's power check did not pass, exit {status} ({' / '.join(shown)})")
    content = json.loads(report.read_text())

    # The report must be this run's. Its inputs list only files inside the
    # project, so a layout kept elsewhere is checked by the hashes at the end.
    if content.get("name") != Path(config).stem:
        raise RuntimeError(f"{out.name}: report of {content.get('name')}, not of {Path(config).stem}")
    layouts = [value for name, value in content.get("inputs", {}).items() if name.endswith(".def")]
    if layouts and layouts != [layout]:
        raise RuntimeError(f"{out.name}: the run read another layout than the one given")

    check = content["checks"].get("power", {})
    if check.get("status") != "pass":
        raise RuntimeError(f"{out.name}: power check {check.get('status')}")
    figures = {name: value["value"] for name, value in check["figures"].items()}
    macro = figures.get("macro_power_mw", 0.0) + figures.get("pad_power_mw", 0.0)
    return figures["power_mw"] - macro, figures["power_mw"], macro


def main():
    parser = argparse.ArgumentParser(description="Idle over full-load standard-cell power.")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT"])
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--idle-run", default=IDLE_RUN, help="bench run taken as idle")
    parser.add_argument("--sources", default=".", help="folder of design.json and designs/, such as a patched copy")
    parser.add_argument("--power-configs", nargs=2, metavar=("LANE", "TOP"),
                        default=[POWER_CONFIGS["lane"], POWER_CONFIGS["top"]])
    parser.add_argument("--idle-configs", nargs=2, metavar=("LANE", "TOP"),
                        default=[IDLE_CONFIGS["lane"], IDLE_CONFIGS["top"]])
    parser.add_argument("--log", help="copy of the output, written only while the work folder is held")
    arguments = parser.parse_args()
    BENCH_RUNS["idle"] = arguments.idle_run
    POWER_CONFIGS.update(zip(("lane", "top"), arguments.power_configs))
    IDLE_CONFIGS.update(zip(("lane", "top"), arguments.idle_configs))

    work = Path(arguments.work)
    take_work(work, arguments.log)
    sources = Path(arguments.sources)
    for path in (arguments.lane_def, arguments.top_def, *POWER_CONFIGS.values(), *IDLE_CONFIGS.values(),
                 sources / "design.json", sources / "designs/fxr_lane.json"):
        if not Path(path).is_file():
            fail(f"no file {path}")
    layouts = {"lane": digest(arguments.lane_def), "top": digest(arguments.top_def)}
    write_lane_design(work / "fxr_lane_power.json", "dut.u_lane0", sources)
    copies = lane_copies(arguments.top_def)
    if copies == 0:
        fail(f"{arguments.top_def} places no fxr_lane")

    say("idle_power: standard-cell power (total less macros and pads) from sign-off's own power check, on")
    window = "its quiet window after bring-up" if BENCH_RUNS["idle"] == IDLE_RUN else "whole run"
    say(f"  the final netlists with extracted parasitics, for the top's bench runs '{BENCH_RUNS['workload']}'"
        f" (whole run) and '{BENCH_RUNS['idle']}'")
    say(f"  ({window}). The top counts its own cells; the partition runs under the top's bench as u_lane0")
    say(f"  and counts {copies} times. The ratio is idle over full load at each corner.")

    # Two sign-off runs side by side, each with half the threads
    arguments.cores = max(1, arguments.threads // 2)
    jobs = [(level, run, corner) for corner in arguments.corners for run in BENCH_RUNS for level in ("top", "lane")]
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda job: run_power(*job, arguments, work), jobs))

    power = {}
    errors = []
    for level, run, corner, out, log, status, config in results:
        try:
            power[(level, run, corner)] = standard_cell_mw(out, log, status, config, layouts[level])
        except (RuntimeError, KeyError, ValueError) as error:
            errors.append(str(error))
    for level, path in (("lane", arguments.lane_def), ("top", arguments.top_def)):
        if digest(path) != layouts[level]:
            errors.append(f"{path} changed during the check")
    for error in errors:
        say(f"  {error}")
    if errors:
        say("CHECK idle_power FAIL error=power_run")
        sys.exit(1)

    missed = []
    figures = []
    for corner in arguments.corners:
        total = {}
        for run in BENCH_RUNS:
            top_cells, top_all, top_macros = power[("top", run, corner)]
            lane_cells = power[("lane", run, corner)][0]
            total[run] = top_cells + copies * lane_cells
            say(f"  {corner} {run:<8} top cells {top_cells:8.3f} mW (macros {top_macros:.3f} mW left out),"
                f" partition {lane_cells:7.3f} mW x {copies}, total {total[run]:8.3f} mW")
        ratio = 100.0 * total["idle"] / total["workload"]
        verdict = "PASS" if ratio <= IDLE_LIMIT_PCT else "FAIL"
        if verdict == "FAIL":
            missed.append(f"ratio_{corner}_pct")
        say(f"  {verdict}  {corner}: idle is {ratio:.1f}% of full load (limit {IDLE_LIMIT_PCT:.0f}%)")
        figures.append(f"ratio_{corner}_pct={ratio:.1f}")
        figures.append(f"idle_{corner}_mw={total['idle']:.3f}")
        figures.append(f"load_{corner}_mw={total['workload']:.3f}")

    verdict = f"FAIL missed={','.join(missed)}" if missed else "PASS"
    say(f"CHECK idle_power {verdict} " + " ".join(figures))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
