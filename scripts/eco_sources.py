# ============================================================================
# eco_sources.py : patched copy of the sources for a release
# ============================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

TREES = ["rtl", "sim", "model", "tb", "tests", "designs", "design.json"]
JSONS = ["design.json", "designs/fxr_lane.json"]

parser = argparse.ArgumentParser()
parser.add_argument("--patch", action="append", required=True,
                    help="a patch of the sources; several apply in the order given")
parser.add_argument("--out", required=True)
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                    help="a speed grade: the clock's period_ns and target_ns in both design files")
args = parser.parse_args()

grade = {}
for item in args.clock:
    port, _, value = item.partition("=")
    try:
        grade[port] = float(value)
    except ValueError:
        sys.exit(f"eco_sources: --clock {item} is not PORT=NS")

root = Path.cwd()
out = Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# Base copy
for name in TREES:
    source = root / name
    if source.is_dir():
        shutil.copytree(source, out / name)
    else:
        shutil.copy2(source, out / name)

# Each patch must apply whole and without fuzz, on the sources as the
# patches before it left them
for patch in args.patch:
    result = subprocess.run(
        ["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
         "-d", str(out), "-i", str(Path(patch).resolve())],
        capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or "offset" in result.stdout:
        sys.stderr.write(result.stderr)
        sys.exit(f"eco_sources: {patch} does not apply cleanly to the sources before it")

# Paths in the design files are relative to the project's root, so those
# that name a patched tree are moved into the copy
prefix = out.as_posix().rstrip("/") + "/"
patched = tuple(name + "/" for name in TREES if (root / name).is_dir())


def move(value):
    if isinstance(value, str) and (value.startswith(patched) or value + "/" in patched):
        return prefix + value
    if isinstance(value, list):
        return [move(item) for item in value]
    if isinstance(value, dict):
        return {key: (move(item) if key in ("files", "inc", "data", "model", "models") else item)
                for key, item in value.items()}
    return value


for name in JSONS:
    path = out / name
    design = json.loads(path.read_text())
    for key in ("files", "inc", "model"):
        if key in design:
            design[key] = move(design[key])
    if design.get("bench"):
        design["bench"] = move(design["bench"])
    design["macros"] = [move(macro) for macro in design.get("macros", [])]
    # The grade's clock periods: every named port must be a clock of the file
    for port, period in grade.items():
        clocks = [clock for clock in design.get("clocks", []) if clock["port"] == port]
        if len(clocks) != 1:
            sys.exit(f"eco_sources: {name} has no single clock on port {port}")
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period
    path.write_text(json.dumps(design, indent=2) + "\n")

grade_text = "".join(f", {port} at {period} ns" for port, period in grade.items())
print(f"eco_sources: {' then '.join(args.patch)} applied in {out}{grade_text}")
