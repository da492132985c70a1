# GDS merge and layout picture

import os
import re
import sys

import pya

# Variables given with klayout -rd
design = globals()["design"]
def_file = globals()["def_file"]
out_file = globals()["out_file"]
tech_file = globals()["tech_file"]
layer_file = globals()["layer_file"]
run_tech_file = globals()["run_tech_file"]
lef_files = globals()["lef_files"].split()
cell_gds = globals()["cell_gds"].split()
block_gds = globals().get("block_gds", "").split()
black_boxes = globals().get("black_boxes", "")
picture = globals().get("picture", "")

print(f"[gds] {design} from {def_file}")

# Write the run-time technology
# The LEF paths of the .lyt count from the DEF's folder, or the DEF loses its vias with warnings only.
tech = pya.Technology()
tech.load(tech_file)
def_dir = os.path.dirname(os.path.realpath(def_file))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.relpath(os.path.realpath(lef), def_dir) for lef in lef_files]
config.read_lef_with_def = False
options.lefdef_config = config
tech.load_layout_options = options
tech.save(run_tech_file)
print(f"[gds] wrote {run_tech_file} with {len(lef_files)} LEF files")

# Read the DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"[gds] error: {def_file} has no cell {design}")
    sys.exit(1)

# Clear the LEF views of the cells
# Via cells come from the DEF and are kept. The cells' own layout is read from their GDS next.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the standard cells
for path in cell_gds:
    layout.read(path)
    print(f"[gds] read {path}")

# Read the hardened blocks
# Their standard cells are the same as the ones already read, so those are kept and only the block
# cells, empty until now, take their content from the block's GDS.
for path in block_gds:
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, block_options)
    print(f"[gds] read {path}")

# Copy the top cell alone into a clean layout
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# Check for empty cells
# The SRAMs have no layout in the kit and stay black boxes. Any other empty cell is an error.
allowed = re.compile(black_boxes) if black_boxes else None
errors = 0
boxes = 0
for cell in final.each_cell():
    if cell.cell_index() == final_top.cell_index():
        continue
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            boxes += 1
            continue
        print(f"[gds] error: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"[gds] error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
print(f"[gds] {final.cells()} cells, {boxes} black boxes")

# Write under a temporary name, so that a failed run leaves no GDS behind
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
final.write(out_file + ".part", save_options)
os.replace(out_file + ".part", out_file)
print(f"[gds] wrote {out_file}")

# Draw the layout
if picture:
    view = pya.LayoutView()
    view.load_layout(out_file, False)
    view.load_layer_props(layer_file)
    # Show the metal layers alone, since the device layers of the cells hide the wiring
    metals = (19, 20, 30, 40, 50, 60, 70, 80, 90)
    node = view.begin_layers()
    while not node.at_end():
        layer = node.current()
        layer.visible = layer.source_layer in metals and layer.source_datatype == 0
        node.next()
    view.max_hier()
    view.zoom_fit()
    box = final_top.dbbox()
    width = 1600
    height = int(width * box.height() / box.width())
    view.save_image(picture, width, height)
    print(f"[gds] wrote {picture}, {width} x {height} pixels")
