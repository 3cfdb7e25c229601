#!/usr/bin/env python3
"""Table of the spare cells of one level, from its DEF."""

import argparse
import re
import sys
from collections import Counter

SPARE = re.compile(r"spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)")
TIE = re.compile(r"(spare_[a-z0-9]+_[a-z0-9]+_\d+)_tie")
PLACEMENT = re.compile(r"(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)")
FIELDS = {
    "SOURCE": re.compile(r"SOURCE (NETLIST|DIST|USER|TIMING)"),
    "PLACED": PLACEMENT,
    "FIXED": PLACEMENT,
    "COVER": PLACEMENT,
    "UNPLACED": re.compile(r"UNPLACED"),
    "REGION": re.compile(r"REGION (\S+)"),
    "WEIGHT": re.compile(r"WEIGHT \d+"),
    "HALO": re.compile(r"HALO (SOFT )?-?\d+ -?\d+ -?\d+ -?\d+"),
    "PROPERTY": re.compile(r"PROPERTY .+"),
}


def fail(message):
    raise SystemExit(f"spare_table: {message}")


def read_components(path):
    """Units, region names and every component of a DEF, each entry parsed in full."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    regions = re.search(r"^REGIONS \d+ ;\n(.*?)^END REGIONS", text, re.M | re.S)
    region_names = re.findall(r"^\s*- (\S+)", regions[1], re.M) if regions else []
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = []
    for entry in section[2].split(";")[:-1]:
        entry = " ".join(entry.split())
        head, *fields = entry.split(" + ")
        found = re.fullmatch(r"- (\S+) (\S+)", head)
        if not found:
            fail(f"cannot parse the component line '{entry}'")
        component = {"name": found[1], "master": found[2], "place": None, "region": None}
        for field in fields:
            pattern = FIELDS.get(field.split()[0])
            parsed = pattern.fullmatch(field) if pattern else None
            if not parsed:
                fail(f"cannot parse '+ {field}' of component {found[1]}")
            if pattern is PLACEMENT:
                component["place"] = (parsed[1], int(parsed[2]), int(parsed[3]), parsed[4])
            elif field.startswith("REGION"):
                component["region"] = parsed[1]
        components.append(component)
    if len(components) != int(section[1]):
        fail(f"{path} announces {section[1]} components and holds {len(components)}")
    return int(units[1]), region_names, components


def spares_of(components, region_names):
    """Spares with their ties, each checked against its name."""
    spares = {}
    ties = []
    for component in components:
        name = component["name"]
        if not name.startswith("spare_"):
            continue
        spare = SPARE.fullmatch(name)
        tie = TIE.fullmatch(name)
        if tie:
            ties.append((tie[1], component))
            continue
        if not spare:
            fail(f"component {name} follows neither spare_REGION_KIND_N nor its _tie")
        region, kind, number = spare[1], spare[2], int(spare[3])
        if component["place"] is None or component["place"][0] == "COVER":
            fail(f"spare {name} is not placed")
        if component["region"] != region or region not in region_names:
            fail(f"spare {name} stands in region {component['region']}, not {region}")
        spares[name] = {**component, "kind": kind, "number": number, "ties": []}
    for owner, component in ties:
        if owner not in spares:
            fail(f"tie {component['name']} belongs to no spare")
        if component["region"] != spares[owner]["region"]:
            fail(f"tie {component['name']} stands in region {component['region']}, away from its spare")
        if spares[owner]["ties"]:
            fail(f"spare {owner} has two tie cells")
        spares[owner]["ties"].append(component["name"])
    if not spares:
        fail("no spare cell found")
    return spares, len(ties)


def simple_table(head, rows):
    widths = [max(len(cell) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(head), rule, *map(line, rows), rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--used", help="spares wired in by a metal-only change: gate, spare, master, x, y per line")
    options = parser.parse_args()

    units, region_names, components = read_components(options.def_file)
    print(f"spare_table: {options.level}, {len(components)} components in {options.def_file}")
    spares, tie_count = spares_of(components, region_names)
    used = {}
    if options.used:
        for line in open(options.used):
            words = line.split()
            if len(words) != 5:
                fail(f"cannot parse '{line.strip()}' of {options.used}")
            if words[1] not in spares:
                fail(f"{words[1]} of {options.used} is no spare of the layout")
            used[words[1]] = words[0]
        if not used:
            fail(f"{options.used} names no spare")
    order = sorted(spares.values(), key=lambda spare: (region_names.index(spare["region"]), spare["kind"], spare["number"]))
    kinds = sorted({spare["kind"] for spare in order})

    counts = Counter((spare["region"], spare["kind"]) for spare in order)
    taken = Counter((spare["region"], spare["kind"]) for spare in order if spare["name"] in used)
    count_rows = []
    for region in region_names:
        row = [counts[(region, kind)] for kind in kinds]
        if used:
            cells = [f"{count - taken[(region, kind)]} of {count}" for kind, count in zip(kinds, row)]
            count_rows.append([region, *cells, f"{sum(row) - sum(taken[(region, kind)] for kind in kinds)} of {sum(row)}"])
        else:
            count_rows.append([region, *map(str, row), str(sum(row))])
        print(f"spare_table: {region:8} " + ", ".join(f"{kind} {count}" for kind, count in zip(kinds, row)))
    totals = [sum(counts[(region, kind)] for region in region_names) for kind in kinds]
    if used:
        left = [total - sum(taken[(region, kind)] for region in region_names) for kind, total in zip(kinds, totals)]
        count_rows.append(["total", *[f"{free} of {total}" for free, total in zip(left, totals)],
                           f"{sum(left)} of {sum(totals)}"])
    else:
        count_rows.append(["total", *map(str, totals), str(sum(totals))])

    rows = []
    for spare in order:
        _, x, y, orientation = spare["place"]
        row = [f"``{spare['name']}``", spare["kind"], spare["master"], spare["region"],
               f"{x / units:.3f}", f"{y / units:.3f}", orientation, "own" if spare["ties"] else "shared"]
        if used:
            row.append(f"``{used[spare['name']]}``" if spare["name"] in used else "free")
        rows.append(row)

    lines = [f".. Generated by scripts/spare_table.py (make spare-table LEVEL={options.level}) from",
             f"   {options.def_file}. Do not edit.", ""]
    if used:
        lines[0:2] = [f".. Generated by scripts/spare_table.py (make spare-table LEVEL={options.level}",
                      f"   SPARE_DEF={options.def_file} SPARE_USED={options.used}", f"   SPARE_TABLE={options.output}). Do not edit."]
    if used:
        lines += ["Free spares of each kind and region, of those placed:", ""]
    lines += simple_table(["Region", *kinds, "Total"], count_rows)
    lines += ["", "Locations are the lower left corners of the cells, in um.", ""]
    if used:
        rows.sort(key=lambda row: row[-1] == "free")
    lines += simple_table(["Spare", "Kind", "Master", "Region", "x", "y", "Orientation", "Ties", *(["Use"] if used else [])], rows)
    with open(options.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"spare_table: {len(order)} spares, {len(used)} of them used, and {tie_count} ties written to {options.output}")


if __name__ == "__main__":
    sys.exit(main())
