import re
import sys

import pya

# design, def_file, lyt, lefs, gds and out come from the command line (-rd)
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"merge_gds: no cell {design} in {def_file}")

# cells that the LEF files define are placeholders, filled from the libraries' streams below
masters = set()
for name in lefs.split():
    with open(name) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

# a hardened block's stream holds the library cells again, so a later stream's cell replaces
# an earlier one of the same name rather than adding its shapes twice
stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in gds.split():
    layout.read(name, stream_options)

# only the cells under the design's own go out
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

for cell in sorted(stream.each_cell(), key=lambda cell: cell.name):
    if cell.is_empty():
        print(f"merge_gds: {cell.name} has no layout and stays an empty cell")
orphans = [cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"merge_gds: cells outside the design: {' '.join(orphans)}")

stream.write(out)
print(f"merge_gds: {out} holds {stream.cells()} cells")
