# Layer-by-layer GDS compare

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CLASSES = ("metal", "via", "base")
METAL_NAME = re.compile(r"^(Metal\d+|TopMetal\d+|M\d+)$")
VIA_NAME = re.compile(r"^(Via\d+|TopVia\d+|V[1-9]\d*)$")
SOURCE = re.compile(r"(\d+)\s*/\s*(\d+)")


def fail(message):
    print(f"mask_compare: error: {message}", flush=True)
    sys.exit(2)


def read_layer_names(paths):
    names = {}
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read layer file {path}: {error}")
        count = 0
        added = 0
        for properties in root.iter("properties"):
            source = SOURCE.search(properties.findtext("source") or "")
            name = properties.findtext("name") or ""

            # Drop the layer numbers that some kits write into the display name
            name = re.sub(r"\s+-\s+", " ", SOURCE.sub(" ", name)).strip()
            name = re.sub(r"\s+", " ", name)
            if not source or not name:
                continue
            key = (int(source.group(1)), int(source.group(2)))
            count += 1
            if key not in names:
                names[key] = name
                added += 1
        print(f"mask_compare: {count} layer names in {path}, {added} of them new", flush=True)
    return names


def classify(name):
    stem = re.split(r"[.\s]", name, maxsplit=1)[0] if name else ""
    if METAL_NAME.match(stem):
        return "metal"
    if VIA_NAME.match(stem):
        return "via"
    return "base"


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def text_set(layout, cell, layer):
    iterator = cell.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    texts = set()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.add((text.string, text.x, text.y))
        iterator.next()
    return texts


parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer")
parser.add_argument("--base", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--layers", action="append", default=[], help="KLayout layer properties file")
parser.add_argument("--allowed", default="", help="classes that may change, for example metal,via")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tiles", type=int, default=16, help="tiles along the longer side")
arguments = parser.parse_args()

try:
    started = time.time()
    allowed = [entry for entry in arguments.allowed.split(",") if entry]
    unknown = [entry for entry in allowed if entry not in CLASSES]
    if unknown:
        fail(f"unknown class {', '.join(unknown)} in the allowed list, expected {', '.join(CLASSES)}")
    names = read_layer_names(arguments.layers)

    # Read both files
    base, base_top = read_layout(arguments.base)
    new, new_top = read_layout(arguments.new)
    print(f"mask_compare: read both files in {time.time() - started:.1f} s", flush=True)
    if base_top.name != new_top.name:
        fail(f"top cells differ, {base_top.name} in the base and {new_top.name} in the new file")
    if abs(base.dbu - new.dbu) > 1e-12:
        fail(f"database units differ, {base.dbu} um in the base and {new.dbu} um in the new file")

    # Give both layouts every layer that either one holds
    keys = sorted({(info.layer, info.datatype) for layout in (base, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    layers = [(key, base.layer(*key), new.layer(*key)) for key in keys]

    # XOR every layer in one tiled pass, which flattens both files tile by tile
    box = base_top.bbox() + new_top.bbox()
    tile = max(max(box.width(), box.height()) * base.dbu / arguments.tiles, 1.0)
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = arguments.threads
    processor.tile_size(tile, tile)
    differences = []
    for number, (key, base_layer, new_layer) in enumerate(layers):
        difference = db.Region()
        differences.append(difference)
        processor.input(f"a{number}", base_top.begin_shapes_rec(base_layer))
        processor.input(f"b{number}", new_top.begin_shapes_rec(new_layer))
        processor.output(f"x{number}", difference)
        processor.queue(f"_output(x{number}, a{number} ^ b{number}, true);")
    print(f"mask_compare: XOR of {len(layers)} layers of {base_top.name}, "
          f"{arguments.threads} threads, {tile:.1f} um tiles", flush=True)
    processor.execute("mask compare")
    print(f"mask_compare: XOR done after {time.time() - started:.1f} s", flush=True)

    # Count merged differences and texts that moved, appeared or went
    rows = []
    for (key, base_layer, new_layer), difference in zip(layers, differences):
        difference.merge()
        texts = text_set(base, base_top, base_layer) ^ text_set(new, new_top, new_layer)
        name = names.get(key, "")
        rows.append((f"{key[0]}/{key[1]}", name or "-", classify(name), difference.count(),
                     difference.area() * base.dbu * base.dbu, len(texts)))
    changed = [row for row in rows if row[3] or row[5]]
    outside = [row for row in changed if allowed and row[2] not in allowed]

    # Write the report
    lines = [f"Mask compare of {base_top.name}", "",
             f"base  {os.path.abspath(arguments.base)}",
             f"new   {os.path.abspath(arguments.new)}", "",
             f"{'layer':<9} {'name':<24} {'class':<6} {'polygons':>9} {'area um2':>14} {'texts':>7}"]
    for row in rows:
        lines.append(f"{row[0]:<9} {row[1]:<24} {row[2]:<6} {row[3]:>9} {row[4]:>14.4f} {row[5]:>7}")
    lines.append("")
    lines.append(f"changed: {', '.join(f'{row[0]} {row[1]} ({row[2]})' for row in changed) or 'none'}")
    classes = sorted({row[2] for row in changed})
    lines.append(f"mask_compare: finished, {len(changed)} of {len(rows)} layers changed"
                 f" (classes: {', '.join(classes) or 'none'}) in {time.time() - started:.1f} s")
    if allowed:
        if outside:
            lines.append(f"FAIL  {len(outside)} changed layers outside {','.join(allowed)}: "
                         + ", ".join(f"{row[0]} {row[1]}" for row in outside))
        else:
            lines.append(f"PASS  every changed layer is {' or '.join(allowed)}")
    report = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as output:
        output.write(report)
    print(report, end="", flush=True)
except SystemExit:
    raise
except Exception as error:
    fail(f"{type(error).__name__}: {error}")

sys.exit(1 if outside else 0)
