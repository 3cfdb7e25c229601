#!/usr/bin/env python3
"""Planted fault for the recovery guard: a copy of the final reports with one endpoint below its bound.

Copies the final report folder, lowers the setup slack of the start's worst endpoint in the
functional mode to 10 ps under the smaller of its start slack and the guard, and runs the guard
on the copy. Passes only when the guard fails and names that endpoint.
"""

import argparse
import csv
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("guard_args", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    guard_args = [arg for arg in args.guard_args if arg != "--"]
    guard_ns = float(guard_args[guard_args.index("--guard-ns") + 1])

    name = os.path.join("endpoints", "setup_func_slow.tsv")
    with open(os.path.join(args.start, name), newline="") as handle:
        start = list(csv.DictReader(handle, delimiter="\t"))
    worst = min(start, key=lambda row: float(row["slack_ns"]))
    bound = min(float(worst["slack_ns"]), guard_ns)
    planted = bound - 0.010

    shutil.rmtree(args.copy, ignore_errors=True)
    shutil.copytree(args.final, args.copy)
    path = os.path.join(args.copy, name)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        fields = reader.fieldnames
        rows = list(reader)
    found = False
    for row in rows:
        if row["endpoint"] == worst["endpoint"]:
            row["slack_ns"] = f"{planted:.4f}"
            found = True
    if not found:
        sys.exit(f"guard_bad_endpoint: {worst['endpoint']} is not in {path}")
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"guard_bad_endpoint: {worst['endpoint']} planted at {planted:.4f} ns, bound {bound:.4f} ns")

    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "guard_check.py"),
                             "--start", args.start, "--final", args.copy, "--show", "100000"] + guard_args,
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode == 1 and f"guard:   {worst['endpoint']}:" in result.stdout:
        print("guard_bad_endpoint: the guard failed on the planted endpoint, as it must")
        return 0
    print(f"guard_bad_endpoint: the guard did not fail on the planted endpoint (exit {result.returncode}), FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
