# Layout picture

import fnmatch
import os
import re
import sys
import time
import tkinter

import klayout.db as db
import klayout.lay as lay

# Colors
REGION_COLORS = {
    "ingest": 0x4E79A7,
    "network": 0xF28E2B,
    "match": 0x59A14F,
    "csr": 0xB07AA1,
    "output": 0xE15759,
}
NO_REGION_COLOR = 0x7F7F7F
ADDED_COLOR = 0xE6007E
SPARE_COLOR = 0x00A6D6
KEEPOUT_COLOR = 0x303030
TEXT_COLOR = 0x202020

# Pin groups by port name, first match wins
PIN_GROUPS = [
    ("segments", ["s_axis_*", "scan_in*"], 0x1F4A7A),
    ("results", ["m_axis_*", "scan_out*"], 0xB0202A),
    ("AHB-Lite", ["h*"], 0x6A3A80),
    ("clock, reset, test", ["*"], 0x000000),
]


# Mix a color with white, keeping the given share of the color
def blend(color, share):
    channels = [(color >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(255 - share * (255 - channel)) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def numbers(words):
    return [int(word) for word in words if re.fullmatch(r"-?\d+", word)]


def boxes_of(points):
    return [db.Box(*points[index:index + 4]) for index in range(0, len(points) - 3, 4)]


# Read the units, the die and the statements of the sections in use. The wires of
# SPECIALNETS and NETS are skipped, so the grid and routing never reach the picture.
def read_def(path):
    wanted = ("REGIONS", "COMPONENTS", "PINS", "BLOCKAGES")
    statements = {name: [] for name in wanted}
    units = None
    die = None
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = numbers(words)
                    die = db.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] in wanted:
                    section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                statements[section].append(statement)
                statement = []
    if units is None or die is None:
        sys.exit(f"picture: {path} gives no units or die area")
    return units, die, statements


# Location and orientation of a placed component or pin
def placement(words):
    for status in ("PLACED", "FIXED"):
        if status in words:
            index = words.index(status)
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


for name in ("KIT", "LEVEL", "PICTURE_DEF", "PICTURE", "FLOW_HOME"):
    if name not in os.environ:
        sys.exit(f"picture: the environment gives no {name}")
started = time.time()
flow = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
def_path = os.environ["PICTURE_DEF"]
print(f"picture: {def_path}", flush=True)

# Take the cell LEFs from the kit settings
tcl = tkinter.Tcl()
tcl.eval("source {%s}" % os.path.join(flow, os.environ["KIT"], "setup.tcl"))
cell_lefs = tcl.splitlist(tcl.eval("set cell_lefs"))

# Read cell sizes and classes
macros = {}
for lef_path in cell_lefs:
    with open(lef_path) as lef:
        text = lef.read()
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        kind = re.search(r"^\s*CLASS\s+([^;]*);", body, re.M).group(1).split()
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        macros[match.group(1)] = (kind, float(size.group(1)), float(size.group(2)))
print(f"picture: {len(macros)} cells in {len(cell_lefs)} LEF files", flush=True)

units, die, statements = read_def(def_path)
print(f"picture: LEF and DEF read in {time.time() - started:.1f} s", flush=True)

# Read the regions. The DEF holds no groups, so a cell belongs to the region box that holds
# its center. Each region is also merged, so that one of several boxes gets one outline.
region_boxes = {}
for words in statements["REGIONS"]:
    name = words[1]
    if name not in REGION_COLORS:
        sys.exit(f"picture: no color for region {name}")
    end = words.index("+") if "+" in words else len(words)
    region_boxes[name] = boxes_of(numbers(words[2:end]))
regions = {name: db.Region(boxes).merged() for name, boxes in region_boxes.items()}

# Take the keep-out from the full placement blockages
keepout = db.Region()
for words in statements["BLOCKAGES"]:
    if words[1] != "PLACEMENT" or "PARTIAL" in words or "SOFT" in words or "RECT" not in words:
        continue
    for box in boxes_of(numbers(words[words.index("RECT"):])):
        keepout.insert(box)
keepout.merge()

# Cells of the start layout, where the layout is a change of an earlier one
start_names = None
if os.environ.get("PICTURE_START_DEF"):
    start_names = set()
    with open(os.environ["PICTURE_START_DEF"]) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                start_names.add(line.split()[1])
    if not start_names:
        sys.exit(f"picture: no cells in {os.environ['PICTURE_START_DEF']}")

# Cells to mark by name, such as the spares that a metal-only change wired in. A line that
# begins with 'removed' marks the place of a cell that is no longer there: removed NAME MASTER X Y,
# in um.
marked_names = set()
marked_spots = []
if os.environ.get("PICTURE_MARKED"):
    with open(os.environ["PICTURE_MARKED"]) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "removed":
                marked_spots.append((fields[2], float(fields[3]), float(fields[4])))
            else:
                marked_names.add(fields[1])
    if not marked_names and not marked_spots:
        sys.exit(f"picture: no cells in {os.environ['PICTURE_MARKED']}")
marked_cells = []

# Sort the placed cells by region, leaving out fill, decap and tap cells
physical_classes = {"SPACER", "WELLTAP", "ENDCAP"}
cells = {name: [] for name in list(regions) + [None]}
added_cells = []
spare_cells = []
for words in statements["COMPONENTS"]:
    master = words[2]
    location = placement(words)
    if location is None or master not in macros:
        continue
    kind, width, height = macros[master]
    if physical_classes & set(kind):
        continue
    x, y, orient = location
    width = round(width * units)
    height = round(height * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    center = box.center()
    found = None
    for name, boxes in region_boxes.items():
        if any(region_box.contains(center) for region_box in boxes):
            found = name
            break
    cells[found].append(box)
    if words[1] in marked_names:
        marked_cells.append(box)
    if start_names is not None and words[1] not in start_names:
        (spare_cells if words[1].startswith("spare_") else added_cells).append(box)
for name, boxes in cells.items():
    print(f"picture: {name or 'no region':<10} {len(boxes):7d} cells", flush=True)

# Sort the signal pins by group
pins = {label: [] for label, patterns, color in PIN_GROUPS}
for words in statements["PINS"]:
    name = words[1]
    if "SPECIAL" in words or ("USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND")):
        continue
    location = placement(words)
    if location is None:
        continue
    for label, patterns, color in PIN_GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            pins[label].append(db.Point(location[0], location[1]))
            break
print(f"picture: {sum(len(points) for points in pins.values())} signal pins", flush=True)

# Size text, pins and margins on the die width, so that both kits look alike at any width
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
die_width = die.width()
text_height = round(0.017 * die_width)
label_height = round(0.024 * die_width)
stub_length = round(0.02 * die_width)
stub_width = round(die_width / 700)
margin = round(0.015 * die_width)

# Give each style a layer of its own, drawn in the order made
layer_styles = []


def add_layer(fill, frame, dither=0, line=1):
    index = layout.layer(len(layer_styles), 0)
    layer_styles.append((len(layer_styles), fill, frame, dither, line))
    return top.shapes(index)


# Text as polygons, which scale with the picture. The stock font has capitals only.
font = db.TextGenerator.default_generator()
font_unit = font.text("X", layout.dbu, 1.0).bbox().height()


def text_shape(string, height, upright=True):
    shape = font.text(string.upper(), layout.dbu, height / font_unit)
    shape.move(-shape.bbox().left, -shape.bbox().bottom)
    if not upright:
        shape.transform(db.Trans(db.Trans.R90, shape.bbox().height(), 0))
    return shape


# Label an area on a white patch in its largest rectangle, turned up or smaller where it is narrow
def inner_label(string, area, text_layer, back_layer):
    pieces = [polygon.bbox() for polygon in area.decompose_trapezoids_to_region().each()]
    if not pieces:
        return
    box = max(pieces, key=lambda piece: piece.area())
    for height, upright in ((label_height, True), (text_height, True), (label_height, False), (text_height, False)):
        shape = text_shape(string, height, upright)
        if shape.bbox().width() <= 0.8 * box.width() and shape.bbox().height() <= 0.8 * box.height():
            break
    else:
        return
    shape.move(box.center().x - shape.bbox().center().x, box.center().y - shape.bbox().center().y)
    back_layer.insert(shape.bbox().enlarged(height // 4))
    text_layer.insert(shape)


# Draw the die, the region tints, the cells and the keep-out
add_layer(0xFFFFFF, 0x404040, line=2).insert(die)
for name, region in regions.items():
    add_layer(blend(REGION_COLORS[name], 0.18), blend(REGION_COLORS[name], 0.18)).insert(region)
cell_layers = {}
for name, boxes in cells.items():
    color = REGION_COLORS[name] if name else NO_REGION_COLOR
    cell_layers[name] = add_layer(color, color)
    for box in boxes:
        cell_layers[name].insert(box)
keepout_layers = [add_layer(0xFFFFFF, 0xFFFFFF), add_layer(KEEPOUT_COLOR, KEEPOUT_COLOR, dither=5)]

# Outline the regions and the keep-out over the cells
for name, region in regions.items():
    add_layer(REGION_COLORS[name], REGION_COLORS[name], dither=1, line=3).insert(region)
keepout_layers.append(add_layer(KEEPOUT_COLOR, KEEPOUT_COLOR, dither=1, line=4))
for shapes in keepout_layers:
    shapes.insert(keepout)

# Mark the cells that the change added and its spare cells, enlarged to show at this scale
if start_names is not None:
    print(f"picture: {len(added_cells)} cells added and {len(spare_cells)} spare cells against the start",
          flush=True)
    mark = round(die_width / 500)
    added_layer = add_layer(ADDED_COLOR, ADDED_COLOR)
    spare_layer = add_layer(SPARE_COLOR, SPARE_COLOR)
    for box in added_cells:
        added_layer.insert(box.enlarged(mark))
    for box in spare_cells:
        spare_layer.insert(box.enlarged(mark))

# Mark the named cells larger still, since they are few
if marked_names or marked_spots:
    if len(marked_cells) != len(marked_names):
        sys.exit(f"picture: {len(marked_names)} cells to mark, {len(marked_cells)} found in the layout")
    for master, x, y in marked_spots:
        if master not in macros:
            sys.exit(f"picture: no view of {master}, a removed cell's master")
        kind, width, height = macros[master]
        x0 = round(x * units)
        y0 = round(y * units)
        marked_cells.append(db.Box(x0, y0, x0 + round(width * units), y0 + round(height * units)))
    print(f"picture: {len(marked_names)} cells and {len(marked_spots)} places of removed cells marked", flush=True)
    marked_layer = add_layer(ADDED_COLOR, ADDED_COLOR)
    for box in marked_cells:
        marked_layer.insert(box.enlarged(round(die_width / 150)))

# Name the regions and the keep-out where they have room
label_back = add_layer(0xFFFFFF, 0xFFFFFF)
label_text = add_layer(TEXT_COLOR, TEXT_COLOR)
for name, region in regions.items():
    inner_label(name, region - keepout, label_text, label_back)
inner_label("keep-out", keepout, label_text, label_back)

# Draw each pin as a stub out of its nearest die edge, since the pins themselves are
# far below a pixel
pin_layers = {}
half = stub_width // 2
for label, patterns, color in PIN_GROUPS:
    pin_layers[label] = add_layer(color, color)
    for point in pins[label]:
        side = min(("west", point.x - die.left), ("east", die.right - point.x),
                   ("south", point.y - die.bottom), ("north", die.top - point.y), key=lambda item: item[1])[0]
        if side == "west":
            stub = db.Box(die.left - stub_length, point.y - half, die.left, point.y + half)
        elif side == "east":
            stub = db.Box(die.right, point.y - half, die.right + stub_length, point.y + half)
        elif side == "south":
            stub = db.Box(point.x - half, die.bottom - stub_length, point.x + half, die.bottom)
        else:
            stub = db.Box(point.x - half, die.top, point.x + half, die.top + stub_length)
        pin_layers[label].insert(stub)

# Legend under the die: title, then regions and keep-out, then pins
legend_text = add_layer(TEXT_COLOR, TEXT_COLOR)
row_pitch = round(1.9 * text_height)
legend_right = die.right + stub_length
cursor = [die.left, die.bottom - stub_length - margin - text_height]


def new_row():
    cursor[0] = die.left
    cursor[1] -= row_pitch


def legend_entry(string, layers, swatch=(0, 0, 1, 1)):
    swatch = db.Box(*[round(value * text_height) for value in swatch])
    offset = swatch.width() + text_height // 2 if layers else 0
    label = text_shape(string, text_height)
    span = offset + label.bbox().width()
    if cursor[0] > die.left and cursor[0] + span > legend_right:
        new_row()
    for shapes in layers:
        shapes.insert(swatch.moved(cursor[0], cursor[1]))
    legend_text.insert(label.moved(cursor[0] + offset, cursor[1]))
    cursor[0] += span + round(1.5 * text_height)


legend_entry(f"{os.environ['LEVEL']}   {os.path.basename(def_path)}   die {die.width() / units:.1f} x "
             f"{die.height() / units:.1f} um", [])
new_row()
for name in REGION_COLORS:
    if name in regions:
        legend_entry(name, [cell_layers[name]])
legend_entry("no region", [cell_layers[None]])
legend_entry("keep-out", keepout_layers)
if start_names is not None:
    legend_entry("added by the change", [added_layer])
    legend_entry("spare cells", [spare_layer])
if marked_names or marked_spots:
    legend_entry(os.environ.get("PICTURE_MARKED_LABEL", "marked cells"), [marked_layer])
new_row()
legend_entry("pins:", [])
for label, patterns, color in PIN_GROUPS:
    legend_entry(label, [pin_layers[label]], (0, 0.33, 1, 0.67))

# Draw the picture without grid or scale bar
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, dither, line in layer_styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
picture_width = 1600
area = top.dbbox().enlarged(margin * layout.dbu)
picture_height = round(picture_width * area.height() / area.width())
view.save_image_with_options(os.environ["PICTURE"], picture_width, picture_height, 0, 2, 0, area, False)
if not os.path.exists(os.environ["PICTURE"]):
    sys.exit(f"picture: no picture written to {os.environ['PICTURE']}")
print(f"picture: wrote {os.environ['PICTURE']}, {picture_width} x {picture_height}, "
      f"in {time.time() - started:.1f} s")
