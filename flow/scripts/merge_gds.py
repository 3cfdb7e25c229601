# Stream merge

import os
import sys

import klayout.db as db

build = sys.argv[1]
top = os.environ.get("TOP", "falaise_tcr")
views = {"technology": [], "lef": [], "gds": []}
with open(os.path.join(build, "gds_views.txt")) as listing:
    for line in listing:
        kind, path = line.split(None, 1)
        views[kind].append(path.strip())
print(f"gds: merging {build}/6_final.def with {len(views['gds'])} cell libraries")

# Read the routed DEF with the kit's layer map and the LEF views
technology = db.Technology()
technology.load(views["technology"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = views["lef"]
options.lefdef_config.read_lef_with_def = False
map_file = options.lefdef_config.map_file
if map_file and not os.path.isabs(map_file):
    options.lefdef_config.map_file = os.path.join(os.path.dirname(views["technology"][0]), map_file)
layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# Empty the cells that stand for library masters, keeping the vias and the metal fill that the DEF made
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith(("VIA", top + "_")):
        continue
    masters.add(cell.name)
    cell.clear()

# Fill them from the library streams
for gds in views["gds"]:
    layout.read(gds)

empty = sorted(name for name in masters if layout.cell(name).is_empty())
for name in empty:
    print(f"gds: cell {name} has no layout")
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout")

# Write only what the top uses
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)
path = os.path.join(build, "6_final.gds")
result.write(path)
print(f"gds: wrote {path}, {result.cells()} cells")
