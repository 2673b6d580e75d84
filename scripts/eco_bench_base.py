# ============================================================================
# eco_bench_base.py : a release's benches run on the base release's RTL
# ============================================================================
# The new and changed tests of a release must fail on the RTL that the
# release changes. This script copies the patched sources, puts the base
# RTL back in the copy, runs the sign-off command's bench check on it for
# each level, and compares every run's verdict with the expected one: the
# runs named fail, all others pass. A run without a verdict, a missing log
# or a failed command that ran no bench fails the script.

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--src", required=True, help="patched copy of the sources")
parser.add_argument("--out", required=True, help="folder for the copy and the runs")
parser.add_argument("--level", action="append", required=True,
                    help="CONFIG=FAILS: a level's sign-off configuration and the runs "
                         "expected to fail on the base RTL, with commas, or 'all'")
parser.add_argument("--base-rtl", default="rtl",
                    help="the RTL that the release changes (default: the tree's rtl/)")
parser.add_argument("-j", "--jobs", default="4")
parser.add_argument("--report", required=True)
args = parser.parse_args()

root = Path.cwd()
src = Path(args.src)
out = Path(args.out)
copy = out / "src"
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# The patched copy with the base RTL in place of the patched one
shutil.copytree(src, copy)
base_rtl = root / args.base_rtl
if not (base_rtl / "top").is_dir():
    sys.exit(f"eco_bench_base: {base_rtl} holds no RTL")
shutil.rmtree(copy / "rtl")
shutil.copytree(base_rtl, copy / "rtl")

# Design files and configurations name the patched copy: point them here
old_prefix = src.as_posix().rstrip("/") + "/"
new_prefix = copy.as_posix().rstrip("/") + "/"
for path in [copy / "design.json", *sorted((copy / "designs").glob("*.json"))]:
    text = path.read_text()
    if old_prefix not in text:
        sys.exit(f"eco_bench_base: {path} does not name {old_prefix}")
    path.write_text(text.replace(old_prefix, new_prefix))

lines = []
failed = False
for item in args.level:
    config, _, fails = item.partition("=")
    config = Path(config)
    text = config.read_text()
    match = re.search(r'^design\s*=\s*"([^"]+)"', text, re.M)
    if not match or not match.group(1).startswith(old_prefix):
        sys.exit(f"eco_bench_base: {config} names no design in {old_prefix}")
    design = match.group(1).replace(old_prefix, new_prefix)
    text = text[:match.start(1)] + design + text[match.end(1):]
    own = out / config.name
    own.write_text(text.replace(old_prefix, new_prefix))
    level = config.stem

    # The bench check is expected to fail; only the runs' verdicts count
    run_out = out / level
    result = subprocess.run(["signoff", "run", str(own), "--only", "bench", "-j", args.jobs,
                             "--out", str(run_out)], capture_output=True, text=True)
    (out / f"{level}.log").write_text(result.stdout + result.stderr)

    plus = json.loads(Path(design).read_text())["bench"]["plusargs"]
    names = sorted(plus)
    expected = set(names) if fails == "all" else {name for name in fails.split(",") if name}
    unknown = expected - set(names)
    if unknown:
        sys.exit(f"eco_bench_base: {level} has no run {', '.join(sorted(unknown))}")

    lines.append(f"{level}: the release's benches on the base RTL ({len(names)} runs)")
    for name in names:
        log = run_out / "bench" / f"run.{name}.log"
        verdict = "none"
        first = ""
        if log.is_file():
            for line in log.read_text(errors="replace").splitlines():
                if line.startswith("BENCH PASS"):
                    verdict = "PASS"
                elif line.startswith("BENCH FAIL"):
                    if verdict != "FAIL":
                        first = line
                    verdict = "FAIL"
        want = "FAIL" if name in expected else "PASS"
        good = verdict == want
        failed |= not good
        lines.append(f"  {'ok  ' if good else 'BAD '} {name:<14} {verdict:<5} expected {want}"
                     + (f"  {first}" if first else ""))

text = "\n".join(lines) + "\n"
text += ("FAIL  a run's verdict on the base RTL is not the expected one\n" if failed else
         "PASS  every new or changed test fails on the base RTL, every other run passes\n")
Path(args.report).write_text(text)
sys.stdout.write(text)
sys.exit(1 if failed else 0)
