#!/usr/bin/env python3
"""Wait states of a core-domain access that follows another, over clock phase
and crossing delay: runs tb/analysis/fxr_wait_states_tb.sv at every delay sum
and gap in parallel and tabulates the second access's wait states.

Each run is the simulator command given by --sim followed by the bench's
plusargs. A run counts only if it exits 0, ends with DONE, holds no STUCK or
TIMEOUT line and gives exactly the pairs it should, each line parsed; any
other outcome fails the whole analysis with exit 1.

A delay set is kept only if some split of the delay sum between the request
and status paths leaves every crossing within one core period (the bound of
the constraints): sum + max(0, request offsets) + max(0, status offsets)
<= 2 periods. Pairs beyond it are counted apart.
"""
import argparse
import collections
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

SET = re.compile(
    r"^SET period=(\d+) gap=(\d+) sum=(\d+) fall_req=(-?\d+) fall_status=(-?\d+) "
    r"rise_req=(-?\d+) rise_status=(-?\d+) pairs=(\d+) errors=(\d+) "
    r"second=(\d+:\d+(?:,\d+:\d+)*) first=(\d+:\d+(?:,\d+:\d+)*)$")


def counts(text):
    return {int(w): int(n) for w, n in (item.split(":") for item in text.split(","))}


# The simulator's own notes on elements without a time unit are the only
# other lines taken; every other line fails the run.
NOTE = re.compile(r"warning: .* has no time unit")


def jobs(periods, gaps, deltas, step, sum_step, status_base):
    """(period, gap, delta, perturb, delay_sum, status_base) of every run."""
    out = []
    for period in periods:
        for gap in gaps:
            out.append((period, gap, 0, 1, 0, 0))          # zero delay
            for delta in deltas:
                start = 2 * status_base + 10
                for total in range(start, 2 * period + 1, sum_step):
                    out.append((period, gap, delta, 3, total, status_base))
    return out


def run(sim, folder, job, step):
    period, gap, delta, perturb, total, base = job
    name = "p%d_g%d_d%d_s%d" % (period, gap, delta, total)
    args = shlex.split(sim) + ["+period=%d" % period, "+gap=%d" % gap, "+step=%d" % step,
                               "+delay_sum=%d" % total, "+status_base=%d" % base,
                               "+delta=%d" % delta, "+perturb=%d" % perturb]
    log = os.path.join(folder, name + ".log")
    try:
        proc = subprocess.run(args, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return name, None, "time-out"
    text = proc.stdout + proc.stderr
    with open(log, "w") as handle:
        handle.write(text)
    if proc.returncode != 0:
        return name, None, "exit %d" % proc.returncode
    sets, done = [], False
    for line in text.splitlines():
        line = line.strip()
        if not line:
            continue
        match = SET.match(line)
        if match:
            head = tuple(int(x) for x in match.groups()[:9])
            second, first = counts(match.group(10)), counts(match.group(11))
            if head[:3] != (period, gap, total) or head[7] != period // step \
                    or sum(second.values()) != head[7] or sum(first.values()) != head[7]:
                return name, None, "inconsistent line: " + line[:120]
            sets.append(head + (second, first))
        elif line == "DONE":
            done = True
        elif line in ("STUCK", "TIMEOUT"):
            return name, None, line
        elif NOTE.search(line):
            continue
        else:
            return name, None, "unparsed line: " + line[:120]
    if not done:
        return name, None, "no DONE line"
    if len(sets) != perturb ** 4:
        return name, None, "%d sets, %d expected" % (len(sets), perturb ** 4)
    pairs = sets
    return name, pairs, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sim", required=True, help="simulator command up to the plusargs")
    parser.add_argument("--out", required=True, help="folder of logs and report")
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--periods", default="1000,800")
    parser.add_argument("--gaps", default="0,1,2,3")
    parser.add_argument("--deltas", default="3,20")
    parser.add_argument("--step", type=int, default=1)
    parser.add_argument("--sum-step", type=int, default=20)
    parser.add_argument("--status-base", type=int, default=30)
    parser.add_argument("--limit", type=int, default=0, help="run only the first N jobs")
    opts = parser.parse_args()
    os.makedirs(opts.out, exist_ok=True)
    todo = jobs([int(x) for x in opts.periods.split(",")], [int(x) for x in opts.gaps.split(",")],
                [int(x) for x in opts.deltas.split(",")], opts.step, opts.sum_step, opts.status_base)
    if opts.limit:
        todo = todo[:opts.limit]
    if not todo:
        print("wait states: no runs")
        return 1

    waits = collections.Counter()     # (period, gap, waits) within the bound
    first = collections.Counter()     # (period, waits) of the first access
    beyond = collections.Counter()    # (period, gap) pairs beyond the bound
    zero = collections.Counter()      # (period, gap, waits) at zero delay
    last_short = {}                   # (period, gap): largest sum below the top figure
    errors = 0
    failed = []
    with concurrent.futures.ThreadPoolExecutor(opts.jobs) as pool:
        for name, pairs, fault in pool.map(lambda j: run(opts.sim, opts.out, j, opts.step), todo):
            if fault:
                failed.append("%s: %s" % (name, fault))
                continue
            for (period, gap, total, f_req, f_st, r_req, r_st, count, errs, second, first_w) in pairs:
                errors += errs
                if total == 0:
                    for w, n in second.items():
                        zero[(period, gap, w)] += n
                bound = total + max(0, f_req, r_req) + max(0, f_st, r_st)
                if bound > 2 * period:
                    beyond[(period, gap)] += count
                    continue
                for w, n in second.items():
                    waits[(period, gap, w)] += n
                    key = (period, gap, w)
                    last_short[key] = max(last_short.get(key, 0), total)
                for w, n in first_w.items():
                    first[(period, w)] += n

    lines = ["Wait states of the second of two core-domain reads (scripts/wait_states.py)",
             "runs: %d, failed: %d, pairs with an ERROR response: %d" % (len(todo), len(failed), errors),
             ""]
    lines.append("period_ps gap wait_states pairs largest_delay_sum_ps   (within the bound)")
    for key in sorted(waits):
        lines.append("%9d %3d %11d %8d %6d" % (key + (waits[key], last_short[key])))
    lines.append("")
    lines.append("period_ps gap wait_states pairs   (zero crossing delay, no perturbation)")
    for key in sorted(zero):
        lines.append("%9d %3d %11d %8d" % (key + (zero[key],)))
    lines.append("")
    lines.append("period_ps first_access_wait_states pairs   (after an idle bus)")
    for key in sorted(first):
        lines.append("%9d %24d %8d" % (key + (first[key],)))
    lines.append("")
    lines.append("period_ps gap pairs_beyond_the_bound")
    for key in sorted(beyond):
        lines.append("%9d %3d %8d" % (key + (beyond[key],)))
    for item in failed:
        lines.append("FAILED " + item)
    report = "\n".join(lines) + "\n"
    with open(os.path.join(opts.out, "report.txt"), "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    if failed or errors or not waits:
        print("wait states: FAIL")
        return 1
    print("wait states: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
