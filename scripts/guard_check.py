#!/usr/bin/env python3
"""Guard of the power and area recovery, read from the final timing reports.

Compares the reports of the recovered layout with those of its start, as the
recovery report step writes them (cells.tsv, electrical.txt and endpoints/):

- setup: every endpoint of each mode at the slow corner keeps at least the
  smaller of its start slack and the guard (5% of the clk period), compared at
  the reports' resolution of 1 ps; an endpoint missing from either side fails;
- hold: the worst hold slack of each mode at each corner is at least the
  start's, to 1 ps;
- electrical: no slew or capacitance violation, and no more fanout violations
  than the start had;
- cells: no cell of the start moved; hold buffers, registers, the clock tree,
  clock gates, port buffers, spares, ties and taps keep their master; cells
  added are filler alone; on ASAP7 no cell goes to SLVT and the SLVT share of
  the standard cells stays at most the limit.

Exit 0 when every item holds, 1 when one fails, 2 when a report is missing,
empty or can't be read.
"""

import argparse
import csv
import math
import os
import sys

FROZEN_CLASSES = {"hold", "register", "clock_tree", "clock_gate", "port_buffer", "spare", "tie", "tap"}
FILL_CLASS = "fill"


class ReportError(Exception):
    pass


def read_tsv(path, columns):
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
            raise ReportError(f"{path} lacks the columns {', '.join(columns)}")
        rows = list(reader)
    if not rows:
        raise ReportError(f"{path} holds no rows")
    return rows


def to_ps(value, path):
    try:
        number = float(value)
    except ValueError:
        raise ReportError(f"{path}: cannot read slack '{value}'")
    if math.isnan(number) or math.isinf(number):
        raise ReportError(f"{path}: slack '{value}' is not a number")
    return round(number * 1000.0)


def read_endpoints(path):
    slacks = {}
    for row in read_tsv(path, ["endpoint", "clock", "slack_ns"]):
        slacks[row["endpoint"]] = to_ps(row["slack_ns"], path)
    return slacks


def read_electrical(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    counts = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[1].isdigit():
                raise ReportError(f"{path}: cannot read line '{line.strip()}'")
            counts[fields[0]] = int(fields[1])
    for kind in ("slew", "capacitance", "fanout"):
        if kind not in counts:
            raise ReportError(f"{path} has no {kind} count")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="report folder of the start layout")
    parser.add_argument("--final", required=True, help="report folder of the recovered layout")
    parser.add_argument("--guard-ns", type=float, required=True, help="5%% of the clk period, in ns")
    parser.add_argument("--corners", default="slow typical fast", help="corners of the hold comparison")
    parser.add_argument("--slvt-limit", type=float, default=None, help="largest SLVT share of the standard cells")
    parser.add_argument("--output", help="file for the full list of items")
    parser.add_argument("--show", type=int, default=10, help="failing endpoints printed for each mode")
    args = parser.parse_args()

    failures = 0
    lines = []

    def item(name, passed, text):
        nonlocal failures
        status = "pass" if passed else "FAIL"
        if not passed:
            failures += 1
        lines.append(f"guard: {status} {name}: {text}")

    guard_ps = round(args.guard_ns * 1000.0)
    try:
        # Setup, endpoint by endpoint, at the slow corner in both modes
        for mode in ("func", "shift"):
            name = f"setup_{mode}_slow.tsv"
            start = read_endpoints(os.path.join(args.start, "endpoints", name))
            final = read_endpoints(os.path.join(args.final, "endpoints", name))
            missing = sorted(set(start) - set(final))
            extra = sorted(set(final) - set(start))
            below = []
            for pin, old in start.items():
                if pin not in final:
                    continue
                bound = min(old, guard_ps)
                if final[pin] < bound:
                    below.append((final[pin] - bound, pin, old, final[pin], bound))
            below.sort()
            near_start = sum(1 for value in start.values() if value < guard_ps)
            near_final = sum(1 for value in final.values() if value < guard_ps)
            worst_start = min(start.values())
            worst_final = min(final.values())
            item(f"setup {mode} endpoints", not missing and not extra,
                 f"{len(final)} endpoints against {len(start)} at the start, {len(missing)} missing, {len(extra)} new")
            item(f"setup {mode} guard", not below,
                 f"{len(below)} endpoints below the smaller of their start slack and {guard_ps} ps; "
                 f"worst {worst_final} ps against {worst_start} ps; within the guard {near_final} against {near_start}")
            for gap, pin, old, new, bound in below[:args.show]:
                lines.append(f"guard:   {pin}: {new} ps, start {old} ps, bound {bound} ps ({gap} ps)")
            for pin in (missing + extra)[:args.show]:
                lines.append(f"guard:   {pin}: {'missing from the final' if pin in missing else 'not in the start'}")

        # Hold, worst of each mode and corner
        for mode in ("func", "shift"):
            for corner in args.corners.split():
                name = f"hold_{mode}_{corner}.tsv"
                start = read_endpoints(os.path.join(args.start, "endpoints", name))
                final = read_endpoints(os.path.join(args.final, "endpoints", name))
                worst_start = min(start.values())
                worst_final = min(final.values())
                item(f"hold {mode} {corner}", worst_final >= worst_start,
                     f"worst {worst_final} ps against {worst_start} ps at the start")

        # Electrical limits
        start_counts = read_electrical(os.path.join(args.start, "electrical.txt"))
        final_counts = read_electrical(os.path.join(args.final, "electrical.txt"))
        for kind in ("slew", "capacitance"):
            item(f"electrical {kind}", final_counts[kind] == 0, f"{final_counts[kind]} violations")
        item("electrical fanout", final_counts["fanout"] <= start_counts["fanout"],
             f"{final_counts['fanout']} violations of the flow's limit against {start_counts['fanout']} at the start")

        # Cells
        columns = ["instance", "master", "class", "vt", "x_um", "y_um"]
        start_cells = {row["instance"]: row for row in read_tsv(os.path.join(args.start, "cells.tsv"), columns)}
        final_cells = {row["instance"]: row for row in read_tsv(os.path.join(args.final, "cells.tsv"), columns)}
        moved = [name for name, row in start_cells.items()
                 if name in final_cells and (row["x_um"], row["y_um"]) != (final_cells[name]["x_um"], final_cells[name]["y_um"])]
        item("cells moved", not moved, f"{len(moved)} cells of the start moved {' '.join(moved[:5])}")
        touched = [name for name, row in start_cells.items() if row["class"] in FROZEN_CLASSES
                   and (name not in final_cells or final_cells[name]["master"] != row["master"])]
        item("cells held", not touched,
             f"{len(touched)} registers, clock, hold, port, spare, tie or tap cells removed or changed {' '.join(touched[:5])}")
        added = [name for name in final_cells if name not in start_cells]
        added_logic = [name for name in added if final_cells[name]["class"] != FILL_CLASS]
        item("cells added", not added_logic,
             f"{len(added)} cells added, {len(added_logic)} of them no filler {' '.join(added_logic[:5])}")
        removed = [name for name in start_cells if name not in final_cells]
        resized = [name for name, row in start_cells.items()
                   if name in final_cells and final_cells[name]["master"] != row["master"]]
        lines.append(f"guard: note: {len(removed)} cells removed, {len(resized)} resized or given another threshold")
        if args.slvt_limit is not None:
            to_slvt = [name for name in resized if final_cells[name]["vt"] == "SL" and start_cells[name]["vt"] != "SL"]
            item("threshold none to SLVT", not to_slvt, f"{len(to_slvt)} cells went to SLVT {' '.join(to_slvt[:5])}")
            standard = [row for row in final_cells.values() if row["class"] not in (FILL_CLASS, "tap")]
            share = sum(1 for row in standard if row["vt"] == "SL") / len(standard)
            item("threshold SLVT share", share <= args.slvt_limit,
                 f"{100 * share:.1f}% of {len(standard)} standard cells, at most {100 * args.slvt_limit:.0f}%")
    except ReportError as error:
        print(f"guard: ERROR {error}")
        return 2

    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    if failures:
        print(f"guard: FAIL, {failures} items failed")
        return 1
    print("guard: pass, every item holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
