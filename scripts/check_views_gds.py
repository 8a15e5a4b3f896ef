import re
import sys

import klayout.db as db

gds_file, lef_file = sys.argv[1:3]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# OUTLINE OF THE ABSTRACT
with open(lef_file) as lef:
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.MULTILINE)
if not found:
    fail(f"{lef_file} gives no SIZE")
width, height = (float(value) for value in found.groups())

# LAYOUT
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"{gds_file} does not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != ["solent_prd"]:
    fail(f"{gds_file} has top cells {tops}, not solent_prd alone")
top = layout.top_cell()

# Every cell placed in the block must have layout, so that no master was
# streamed as an empty abstract.
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    fail(f"{len(empty)} cells placed in solent_prd have no layout, the first: {empty[0]}")

# The layout may not reach beyond the abstract's outline.
box = top.dbbox()
print(f"{gds_file}: {layout.cells()} cells, extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
if box.left < 0 or box.bottom < 0 or box.right > width + 1e-6 or box.top > height + 1e-6:
    fail(f"the layout reaches beyond the abstract's outline of {width} x {height} um")
print(f"PASS: {gds_file} holds solent_prd alone, every placed cell has layout, all of it within {width} x {height} um")
