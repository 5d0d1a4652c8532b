# Streams a routed DEF to GDS: the DEF's own geometry by the kit's layer map,
# with each cell's layout merged in from the given GDS files.
# usage: klayout -zz -r scripts/def_to_gds.py -rd tech=KIT.lyt -rd def=IN.def -rd top=NAME
#        -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd out=OUT.gds [-rd allow_empty=REGEX]
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(top).cell_index()

# the cells keep only their names, and take their layout from the GDS files
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty_allowed = re.compile(globals().get("allow_empty", "^$"))
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out)
print(f"wrote {out}, {merged.cells()} cells")
