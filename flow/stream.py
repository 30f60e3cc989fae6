# ============================================================================
# stream.py : final DEF to GDS with the kit's cell layouts
# ============================================================================

import os
import sys

import pya

tech_file = os.path.abspath(tech)  # noqa: F821 (klayout -rd)
def_file = os.path.abspath(in_def)  # noqa: F821
lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
gds_files = [os.path.abspath(path) for path in gds.split()]  # noqa: F821
black_boxes = blackbox.split()  # noqa: F821

# Layer map and reader settings come from the platform's .lyt. Its LEF
# paths count from the DEF's folder, so they are given here as absolute
# paths, or the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)  # noqa: F821
if top is None:
    sys.exit(f"stream: no cell {design} in {def_file}")  # noqa: F821

# Cell views from LEF are cleared and replaced by the kit's layouts. Vias
# read from the DEF keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A hardened block's GDS holds its own copies of the kit's cells, which
# replace the kit's identical ones.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files:
    layout.read(path, cell_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)  # noqa: F821

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

# The output is named by make with a temporary suffix, so the format is set.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(os.path.abspath(out), save_options)  # noqa: F821
print(f"stream: wrote {out} with {result.cells()} cells")  # noqa: F821
