#!/usr/bin/env python3
"""Cells that the power and area recovery changed, from the cell tables of its start and end.

Writes one line a cell for the layout picture: 'resized NAME' for a cell whose master
changed, and 'removed NAME MASTER X Y' (um) for a cell that is gone. Fails when either
table is missing or empty, or when nothing changed.
"""

import argparse
import csv
import sys


def read_cells(path):
    try:
        with open(path, newline="") as handle:
            rows = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}
    except (OSError, KeyError) as error:
        sys.exit(f"recovery_changes: cannot read {path}: {error}")
    if not rows:
        sys.exit(f"recovery_changes: no cells in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--marked", required=True)
    args = parser.parse_args()
    start = read_cells(args.start)
    final = read_cells(args.final)
    lines = []
    for name, row in sorted(start.items()):
        if name not in final:
            lines.append(f"removed {name} {row['master']} {row['x_um']} {row['y_um']}")
        elif final[name]["master"] != row["master"]:
            lines.append(f"resized {name}")
    if not lines:
        sys.exit("recovery_changes: no cell changed")
    with open(args.marked, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    removed = sum(1 for line in lines if line.startswith("removed"))
    print(f"recovery_changes: {removed} cells removed, {len(lines) - removed} resized, in {args.marked}")


if __name__ == "__main__":
    main()
