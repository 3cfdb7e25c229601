# Copy of a GDS with one cell moved

import argparse
import re
import sys

import klayout.db as db

# Fill, decap, tap and via cells carry no logic, so they are never picked
SKIPPED = re.compile(r"^VIA|fill|decap|tap", re.IGNORECASE)

parser = argparse.ArgumentParser(description="copy a GDS and move the standard cell nearest its center")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--shift", type=float, default=0.0, help="move along x in um, 0 for a plain copy")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
print(f"mask_moved_cell: read {arguments.input}, top {top.name}", flush=True)

# Pick the logic cell nearest the center
if arguments.shift:
    center = top.dbbox().center()
    chosen = None
    for instance in top.each_inst():
        if instance.is_regular_array() or SKIPPED.search(instance.cell.name):
            continue
        distance = instance.dbbox().center().distance(center)
        if chosen is None or distance < chosen[0]:
            chosen = (distance, instance)
    if chosen is None:
        sys.exit(f"mask_moved_cell: no standard cell in {top.name}")
    instance = chosen[1]
    master = instance.cell
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(arguments.shift, 0.0))
    after = instance.dcplx_trans.disp
    print(f"mask_moved_cell: moved {master.name} from ({before.x:.3f}, {before.y:.3f}) "
          f"to ({after.x:.3f}, {after.y:.3f}) um", flush=True)

    # List what the cell carries, which is all that the move can change
    carried = []
    for index in layout.layer_indexes():
        if not master.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            carried.append((info.layer, info.datatype))
    print("mask_moved_cell: cell layers " + " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(carried)),
          flush=True)
else:
    print("mask_moved_cell: nothing moved", flush=True)

layout.write(arguments.output)
print(f"mask_moved_cell: wrote {arguments.output}", flush=True)
