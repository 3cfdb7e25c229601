#!/usr/bin/env python3
"""Changed registers from the equivalence checker's report"""

import json
import re
import sys


def fail(message):
    print(f"change points: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: change_points.py REPORT.json EXIT_STATUS")
    path, status = sys.argv[1], sys.argv[2]
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    # Exit 1 is a proved difference, 2 one that rests on registers without partner
    if status not in ("1", "2"):
        fail(f"the checker ended with exit {status}, not a difference")
    reasons = [reason.get("code") for reason in report.get("reasons", [])]
    if status == "2" and reasons != ["unmatched-registers"]:
        fail(f"undecided for another reason: {reasons}")
    diagnosis = report.get("diagnosis")
    if not diagnosis:
        fail("the report has no diagnosis")
    failing = diagnosis.get("failing", [])
    if diagnosis.get("undecided") or diagnosis.get("open"):
        fail("points are left undecided or open")
    if diagnosis.get("failing_found") != len(failing):
        fail(f"{diagnosis.get('failing_found')} points differ but {len(failing)} are listed")

    # Registers without partner must all be new ones
    for entry in diagnosis.get("unmatched", []):
        if entry.get("design") != "candidate" or entry.get("cause") != "no partner":
            fail(f"a register of the start has no partner: {entry}")
        print(f"new {entry['register']}")

    for point in failing:
        golden, candidate = point.get("golden"), point.get("candidate")
        match = re.fullmatch(r"(.+):data", candidate or "")
        if golden != candidate or not match:
            fail(f"cannot read the point {golden} / {candidate}")
        print(f"differ {match.group(1)}")

    rest = 0
    for note in diagnosis.get("notes", []):
        match = re.fullmatch(r"(\d+) points rest on registers without partner and were not compared in full", note)
        if not match:
            fail(f"cannot read the note '{note}'")
        rest = int(match.group(1))
    print(f"rest {rest}")


if __name__ == "__main__":
    main()
