"""Stream a routed DEF to GDS with KLayout and merge in the layouts of its cells.

Run as: klayout -zz -rd def_file=FILE -rd tech=FILE.lyt -rd cells="A.gds B.gds" -rd out=FILE.gds -r stream_gds.py
"""
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The DEF reader draws every cell from its LEF. Those drawings are dropped, vias aside, and the
# cells' real layouts are read in over them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

empty = sorted(cell.name for cell in result.each_cell()
               if cell.is_empty() and cell.name != top.name and not cell.name.startswith("VIA"))
for name in empty:
    print(f"cell without a layout: {name}")
result.write(out)
print(f"wrote {out}: {result.cells()} cells, {len(empty)} without a layout")
