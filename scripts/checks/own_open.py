#!/usr/bin/env python3
# ============================================================================
# own_open.py : verdict of one own check against the pending list
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

PASSED = 0
FAILED = 1
OPEN = 3


def verdict_line(check, log):
    """Verdict and name=value fields of the check's one CHECK line."""
    if not Path(log).is_file():
        raise ValueError(f"no log {log}")
    lines = [line for line in Path(log).read_text(errors="replace").splitlines()
             if line.startswith(f"CHECK {check} ")]
    if len(lines) != 1:
        raise ValueError(f"{len(lines)} verdict lines in {log}, not one")
    words = lines[0].split()[2:]
    if not words or words[0] not in ("PASS", "FAIL", "N/A"):
        raise ValueError(f"no verdict on its line in {log}")
    fields = {}
    for word in words[1:]:
        name, equals, value = word.partition("=")
        if not equals or not re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", name) or name in fields:
            raise ValueError(f"unreadable field '{word}' in {log}")
        fields[name] = value
    return words[0], fields


def pending_rows(check, pending):
    """Figures that the pending list covers for this check.

    A row of an own check is keyed CHECK.FIGURE, one figure a row. A bare
    CHECK key is refused, so that no row can stand for figures that it does
    not name, and so is CHECK:FIGURE, which sign-off reads as its own key.
    """
    if not Path(pending).is_file():
        raise ValueError(f"no pending list {pending}")
    covered = {}
    for number, line in enumerate(Path(pending).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        if key == check or key.startswith(check + ":"):
            raise ValueError(f"row '{key}' ({pending} line {number}) is not keyed {check}.FIGURE")
        if key.startswith(check + "."):
            figure = key[len(check) + 1:]
            if not re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", figure):
                raise ValueError(f"row '{key}' ({pending} line {number}) names no single figure")
            covered[figure] = key
    return covered


def judge(check, log, pending, status):
    verdict, fields = verdict_line(check, log)
    covered = pending_rows(check, pending)

    if verdict in ("PASS", "N/A"):
        if status != 0:
            return FAILED, f"{verdict} on its line, but the check exited {status}"
        for figure in sorted(covered):
            print(f"{check}: note: row {covered[figure]} stands, but the check did not fail")
        return PASSED, "passed" if verdict == "PASS" else "not applicable"

    if "error" in fields:
        return FAILED, f"FAIL with error={fields['error']}, which no row can cover"
    if not fields.get("missed"):
        return FAILED, "FAIL names no missed figure, so no row can cover it"
    unknown = sorted(set(covered) - set(fields))
    if unknown:
        raise ValueError(f"row {', '.join(covered[name] for name in unknown)} names no figure of the verdict line")
    missed = fields["missed"].split(",")
    for figure in missed:
        if figure not in fields or figure == "missed":
            raise ValueError(f"missed figure {figure} is not on the verdict line")
        try:
            measured = math.isfinite(float(fields[figure]))
        except ValueError:
            measured = False
        if not measured:
            return FAILED, f"missed {figure}={fields[figure]} was not measured, which no row can cover"

    for figure in sorted(set(covered) - set(missed)):
        print(f"{check}: note: row {covered[figure]} stands, but {figure} met its limit")
    uncovered = [figure for figure in missed if figure not in covered]
    if uncovered:
        return FAILED, (f"missed {', '.join(uncovered)} with no row "
                        f"{', '.join(check + '.' + figure for figure in uncovered)} in {pending}")
    return OPEN, f"missed {', '.join(missed)}, each under its row ({', '.join(covered[f] for f in missed)})"


def main():
    parser = argparse.ArgumentParser(description="Pass, open or fail of one own check.")
    parser.add_argument("check")
    parser.add_argument("--log", required=True, help="the check's log, holding its CHECK line")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the check")
    arguments = parser.parse_args()

    try:
        result, reason = judge(arguments.check, arguments.log, arguments.pending, arguments.status)
    except ValueError as error:
        result, reason = FAILED, f"error: {error}"
    word = {PASSED: "PASS", OPEN: "OPEN", FAILED: "FAIL"}[result]
    print(f"OWN {arguments.check} {word}: {reason}")
    sys.exit(result)


if __name__ == "__main__":
    main()
