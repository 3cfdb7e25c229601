#!/usr/bin/env python3
"""Integration pin table of one level, from its final DEF and functional constraints."""

import argparse
import re
import sys


def read_def(path):
    """Units, die, pins and the keep-out's blockages of a DEF."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    die = tuple(int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups())
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"pin_table: {path} has no PINS section")
    pins = []
    for entry in re.split(r"^\s*- ", section[1], flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)[1].lower()
        use = re.search(r"\+ USE (\w+)", entry)
        boxes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                raise SystemExit(f"pin_table: pin {name} is not placed")
            x, y, orientation = int(placed[1]), int(placed[2]), placed[3]
            if orientation != "N":
                raise SystemExit(f"pin_table: pin {name} has orientation {orientation}, which this script does not turn")
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                boxes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        if not boxes:
            raise SystemExit(f"pin_table: pin {name} has no shape")
        pins.append({"name": name, "direction": direction, "use": use[1].lower() if use else "signal", "boxes": boxes})
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    keepout = {"placement": None, "layers": []}
    for line in blockages[1].splitlines() if blockages else []:
        found = re.search(r"- (PLACEMENT|LAYER (\S+)).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if not found:
            continue
        box = tuple(int(value) for value in found.groups()[2:])
        if found[1] == "PLACEMENT":
            keepout["placement"] = box
        else:
            keepout["layers"].append((found[2], box))
    return units, die, pins, keepout


def read_sdc(path):
    """Clock ports, and each port's clock and delays, from a written SDC."""
    text = open(path).read().replace("\\\n", " ")
    clocks = {}
    for name, period, port in re.findall(r"^create_clock -name (\S+) -period (\S+) .*?\[get_ports \{(\S+)\}\]", text, re.M):
        clocks[port] = (name, float(period))
    delays = {}
    pattern = r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) .*\[get_ports \{(\S+)\}\]$"
    for way, value, clock, side, port in re.findall(pattern, text, re.M):
        delays.setdefault(port, {})[(clock, side)] = float(value)
    bounds = {}
    for port, value in re.findall(r"^set_max_delay -ignore_clock_latency\s+-from \[get_ports \{(\S+)\}\]\s+(\S+)$", text, re.M):
        bounds[port] = float(value)
    return clocks, delays, bounds


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def describe(pin, die, units, clocks, delays, bounds, unit):
    """Side, layer, position along the edge in um, clock and budget of one pin."""
    x0, y0, x1, y1 = die
    layers = sorted({box[0] for box in pin["boxes"]})
    left = min(box[1] for box in pin["boxes"])
    bottom = min(box[2] for box in pin["boxes"])
    right = max(box[3] for box in pin["boxes"])
    top = max(box[4] for box in pin["boxes"])
    if left <= x0:
        side, axis, position = "west", "y", (bottom + top) / 2
    elif right >= x1:
        side, axis, position = "east", "y", (bottom + top) / 2
    elif bottom <= y0:
        side, axis, position = "south", "x", (left + right) / 2
    elif top >= y1:
        side, axis, position = "north", "x", (left + right) / 2
    else:
        side, axis, position = "over the core", "y", None
    name = pin["name"]
    if pin["use"] in ("power", "ground"):
        clock, budget = "none", pin["use"]
        # Give straps that run north and south by their x, the others by their y
        if all(box[4] - box[2] > box[3] - box[1] for box in pin["boxes"]):
            axis, centres = "x", sorted({(box[1] + box[3]) / 2 for box in pin["boxes"]})
        else:
            centres = sorted({(box[2] + box[4]) / 2 for box in pin["boxes"]})
        position = (centres[0], centres[-1])
    elif name in clocks:
        clock, budget = clocks[name][0], f"period {number(clocks[name][1])} {unit}"
    elif name in delays:
        clock = "/".join(sorted({clock for clock, _ in delays[name]}))
        late = max(value for (_, side_), value in delays[name].items() if side_ == "max")
        early = min(value for (_, side_), value in delays[name].items() if side_ == "min")
        budget = f"{number(late)} {unit}" + (f", min {number(early)} {unit}" if early else "")
    elif name in bounds:
        clock, budget = "none", f"bound {number(bounds[name])} {unit}"
    else:
        raise SystemExit(f"pin_table: the constraints give pin {name} no clock, delay or bound")
    if not isinstance(position, tuple):
        position = (position, position)
    return side, "/".join(layers), tuple(value / units for value in position), clock, budget, pin["direction"], axis


def rows_of(pins, die, units, clocks, delays, bounds, unit):
    """One row a pin or a run of bus bits that share every column but the position."""
    described = []
    for pin in pins:
        found = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        base, bit = (found[1], int(found[2])) if found else (pin["name"], None)
        described.append((base, bit, describe(pin, die, units, clocks, delays, bounds, unit)))
    described.sort(key=lambda entry: (entry[0], -1 if entry[1] is None else entry[1]))
    runs = []
    for base, bit, facts in described:
        last = runs[-1] if runs else None
        if last and bit is not None and last["base"] == base and last["high"] == bit - 1 and last["facts"][:2] + last["facts"][3:] == facts[:2] + facts[3:]:
            last["high"] = bit
            last["positions"] += facts[2]
        else:
            runs.append({"base": base, "low": bit, "high": bit, "facts": facts, "positions": facts[2]})
    rows = []
    for run in runs:
        side, layer, _, clock, budget, direction, axis = run["facts"]
        if run["low"] is None:
            name = run["base"]
        elif run["low"] == run["high"]:
            name = f"{run['base']}[{run['low']}]"
        else:
            name = f"{run['base']}[{run['high']}:{run['low']}]"
        low, high = min(run["positions"]), max(run["positions"])
        position = f"{axis} {low:.2f}" if low == high else f"{axis} {low:.2f} to {high:.2f}"
        rows.append((side, low, [f"``{name}``", direction, side, layer, position, clock, budget]))
    order = {"west": 0, "south": 1, "east": 2, "north": 3, "over the core": 4}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return [row[2] for row in rows]


def simple_table(head, rows):
    widths = [max(len(cell) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(head), rule, *map(line, rows), rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--unit", required=True, choices=["ns", "ps"])
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    units, die, pins, keepout = read_def(options.def_file)
    clocks, delays, bounds = read_sdc(options.sdc)
    print(f"pin_table: {options.level}, {len(pins)} pins in {options.def_file}")
    rows = rows_of(pins, die, units, clocks, delays, bounds, options.unit)
    head = ["Pin", "Direction", "Side", "Layer", "Position (um)", "Clock", "Budget"]
    lines = [f".. Generated by scripts/pin_table.py (make pin-table LEVEL={options.level}) from the final DEF",
             "   and the func constraints of the views. Do not edit.", ""]
    lines += simple_table(head, rows)
    if keepout["placement"]:
        x0, y0, x1, y1 = (value / units for value in keepout["placement"])
        layers = sorted({layer for layer, _ in keepout["layers"]}, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        lines += ["", f"The keep-out is the placement blockage from ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um",
                  f"in the block's frame, with routing blockages on {', '.join(layers)}." if layers else "in the block's frame."]
        print(f"pin_table: keep-out ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")
    with open(options.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(rows)} rows written to {options.output}")


if __name__ == "__main__":
    sys.exit(main())
