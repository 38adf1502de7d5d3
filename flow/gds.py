# ----------------------------------------------------------------------------
# gds.py : GDS of the final DEF merged with the cell layouts
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/gds.py -rd def=DEF -rd out=GDS -rd top=NAME
#         -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..." -rd empty=REGEX
import re
import sys

import pya

# Inputs
def_file = globals()["def"]
out_file = globals()["out"]
top_name = globals()["top"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()
allowed_empty = re.compile(globals().get("empty", "^$"))

# The technology's LEF paths count from the DEF's folder, so they are given
# here in full, or the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Routing from the DEF, cells as empty frames
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Cell layouts from the kit
for path in cell_files:
    layout.read(path)

# Top cell and what it uses
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        errors += 1

# No time in the header or cell records, so two builds of one layout give
# the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"gds: wrote {out_file}, {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
