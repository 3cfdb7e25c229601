#!/usr/bin/env python3
"""Tables of the power and area recovery, in reStructuredText, from the recovery reports.

Reads a layout's cell table (cells.tsv of the recovery report step) and, where given, the
per-instance power and the figures of a sign-off run on the same layout (power/instances.tsv and
report.json in the run's folder). Prints cell area and count by class and by region, the drive
strengths of the logic, the threshold mix by count, share and leakage, power by class and by
kind, and each class's worst setup slack through its cells. With --compare, each table gives
the start and the recovered layout side by side.

Fails when a file is missing, empty or lacks a column.
"""

import argparse
import collections
import csv
import json
import os
import sys

CLASS_NAMES = [
    ("register", "registers"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock tree buffers"),
    ("repair", "slew, capacitance and fanout repair buffers"),
    ("setup", "setup repair buffers and inverters"),
    ("hold", "hold buffers"),
    ("port_buffer", "port buffers"),
    ("buffer", "other buffers and inverters"),
    ("logic", "other logic"),
    ("spare", "spares"),
    ("tie", "tie"),
    ("tap", "tap"),
    ("fill", "fill"),
]
LOGIC_CLASSES = {"repair", "setup", "buffer", "logic"}
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def fail(message):
    sys.exit(f"recovery_tables: {message}")


def read_cells(folder):
    path = os.path.join(folder, "cells.tsv")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = ["instance", "master", "class", "region", "area_um2", "drive", "vt", "setup_slack_ns"]
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in needed):
            fail(f"{path} lacks a column of {needed}")
        rows = list(reader)
    if not rows:
        fail(f"{path} holds no cells")
    for row in rows:
        row["instance"] = row["instance"].replace("\\", "")
    return rows


def read_power(folder):
    if folder is None:
        return None, None
    path = os.path.join(folder, "power", "instances.tsv")
    report = os.path.join(folder, "report.json")
    for file in (path, report):
        if not os.path.isfile(file):
            fail(f"missing {file}")
    with open(path, newline="") as handle:
        rows = {row["instance"].replace("\\", ""): row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        fail(f"{path} holds no instances")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} has no power figure")
    return rows, figures


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def by_class(cells, power):
    result = collections.OrderedDict((key, {"count": 0, "area": 0.0, "power": 0.0, "slack": None})
                                     for key, name in CLASS_NAMES)
    for row in cells:
        entry = result.setdefault(row["class"], {"count": 0, "area": 0.0, "power": 0.0, "slack": None})
        entry["count"] += 1
        entry["area"] += float(row["area_um2"])
        if row["setup_slack_ns"]:
            slack = float(row["setup_slack_ns"])
            entry["slack"] = slack if entry["slack"] is None else min(entry["slack"], slack)
        if power is not None:
            if row["instance"] not in power:
                if row["class"] not in ("fill", "tap"):
                    fail(f"no power for {row['instance']}")
                continue
            entry["power"] += float(power[row["instance"]]["total_w"]) * 1e3
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="report folder of the layout")
    parser.add_argument("--signoff", help="sign-off run folder of the same layout, for power")
    parser.add_argument("--compare-cells", help="report folder of a second layout")
    parser.add_argument("--compare-signoff", help="sign-off run folder of the second layout")
    parser.add_argument("--labels", default="start,recovered")
    args = parser.parse_args()
    labels = args.labels.split(",")

    layouts = [(read_cells(args.cells), *read_power(args.signoff))]
    if args.compare_cells:
        layouts.append((read_cells(args.compare_cells), *read_power(args.compare_signoff)))

    # Area, count, power and worst slack by class
    classes = [by_class(cells, power) for cells, power, figures in layouts]
    headers = ["Class"]
    for label in labels[:len(layouts)]:
        headers += [f"cells {label}", f"um2 {label}"]
        if layouts[0][1] is not None:
            headers.append(f"mW {label}")
        headers.append(f"worst setup ns {label}")
    rows = []
    for key, name in CLASS_NAMES:
        row = [name]
        for result, (cells, power, figures) in zip(classes, layouts):
            entry = result[key]
            row += [f"{entry['count']:,}", f"{entry['area']:,.1f}"]
            if layouts[0][1] is not None:
                row.append(f"{entry['power']:.3f}" if power is not None else "")
            row.append("" if entry["slack"] is None or key in ("tie", "tap", "fill") else f"{entry['slack']:.3f}")
        rows.append(row)
    print("Cells by class\n\n" + table(headers, rows) + "\n")

    # Area by region, without fill and taps
    regions = sorted({row["region"] for cells, power, figures in layouts for row in cells})
    headers = ["Region"] + [f"um2 {label}" for label in labels[:len(layouts)]]
    rows = []
    for region in regions:
        rows.append([region] + [f"{sum(float(row['area_um2']) for row in cells if row['region'] == region and row['class'] not in ('fill', 'tap')):,.1f}"
                                for cells, power, figures in layouts])
    print("Cell area by region, without fill and taps\n\n" + table(headers, rows) + "\n")

    # Drive strengths of the logic that the recovery may change
    drives = sorted({row["drive"] for cells, power, figures in layouts for row in cells
                     if row["class"] in LOGIC_CLASSES and row["drive"]}, key=float)
    headers = ["Drive"] + [f"cells {label}" for label in labels[:len(layouts)]]
    rows = [[drive] + [str(sum(1 for row in cells if row["class"] in LOGIC_CLASSES and row["drive"] == drive))
                       for cells, power, figures in layouts] for drive in drives]
    print("Drive strengths of buffers, inverters and other logic\n\n" + table(headers, rows) + "\n")

    # Threshold mix
    if any(row["vt"] for cells, power, figures in layouts for row in cells):
        headers = ["Threshold"]
        for label in labels[:len(layouts)]:
            headers += [f"cells {label}", f"share {label}"]
            if layouts[0][1] is not None:
                headers.append(f"leakage uW {label}")
        rows = []
        for vt in ("SL", "L", "R"):
            row = [VT_NAMES[vt]]
            for cells, power, figures in layouts:
                standard = [cell for cell in cells if cell["class"] not in ("fill", "tap") and cell["vt"]]
                chosen = [cell for cell in standard if cell["vt"] == vt]
                row += [f"{len(chosen):,}", f"{100.0 * len(chosen) / len(standard):.1f}%"]
                if layouts[0][1] is not None:
                    row.append(f"{sum(float(power[cell['instance']]['leakage_w']) for cell in chosen if cell['instance'] in power) * 1e6:.2f}"
                               if power is not None else "")
            rows.append(row)
        print("Threshold mix of the standard cells, fill and taps aside\n\n" + table(headers, rows) + "\n")

    # Power by kind
    if layouts[0][2] is not None:
        keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw"]
        headers = ["Power at the workload"] + [f"mW {label}" for label in labels[:len(layouts)]]
        rows = []
        for key in keys:
            rows.append([key.replace("_mw", "").replace("_", " ")] +
                        [f"{figures[key]:.3f}" if figures is not None else "" for cells, power, figures in layouts])
        rows.append(["all but the clock network"] +
                    [f"{figures['power_mw'] - figures['clock_power_mw']:.3f}" if figures is not None else ""
                     for cells, power, figures in layouts])
        print("Power at the workload, typical corner\n\n" + table(headers, rows) + "\n")


if __name__ == "__main__":
    main()
