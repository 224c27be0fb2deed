# ==============================================================================
# check_gds_view.py : read back a hand-off GDS in the layout viewer
# ==============================================================================
# Run as: klayout -b -r check_gds_view.py -rd gds=FILE -rd top=CELL
#         -rd lef=FILE [-rd child=CELL -rd count=N]
#
# Fails unless the file reads, its only top cell is CELL, the top cell's
# bounding box is the macro outline in the LEF abstract (within 50 nm past
# it, which cell rails reach), and, with child, the
# top holds N placements of that cell and the cell has shapes of its own
# (the tile merged in, not an empty reference). Prints the cells that hold
# no shape at all.

import re
import sys

import pya

failures = []
OVERHANG_UM = 0.05


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


def lef_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"MACRO\s+{re.escape(macro)}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not found:
        raise SystemExit(f"gds-view: no SIZE of {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


gds = globals().get("gds")
top = globals().get("top")
lef = globals().get("lef")
if not gds or not top or not lef:
    raise SystemExit("gds-view: give -rd gds=FILE -rd top=CELL -rd lef=FILE")

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected [{top}]")
cell = layout.cell(top)
if cell is None:
    raise SystemExit(f"gds-view: FAIL, no cell {top} in {gds}")

box = cell.dbbox()
width, height = lef_size(lef, top)
print(f"{top}: {box.width():.3f} x {box.height():.3f} um, LEF size {width:.3f} x {height:.3f} um, "
      f"{layout.cells()} cells")
# Cell rails and edges may stand past the outline by a fraction of a track;
# more than OVERHANG_UM, or an outline that doesn't start at the origin, fails.
overhang = max(-box.left, -box.bottom, box.right - width, box.top - height)
print(f"{top}: shapes reach {overhang * 1000:.0f} nm past the abstract's outline")
if overhang > OVERHANG_UM or box.left > 0.01 or box.bottom > 0.01 or box.right < width - 0.01 \
        or box.top < height - 0.01:
    fail(f"bounding box {box} does not match the LEF outline 0 0 {width:.3f} {height:.3f} "
         f"within {OVERHANG_UM * 1000:.0f} nm")

child = globals().get("child")
if child:
    expected = int(globals().get("count", "1"))
    child_cell = layout.cell(child)
    if child_cell is None:
        fail(f"no cell {child}")
    else:
        placed = sum(1 for inst in cell.each_inst() if inst.cell_index == child_cell.cell_index()
                     for _ in range(inst.size()))
        own_shapes = sum(child_cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"{child}: {placed} placements in {top}, {own_shapes} shapes of its own")
        if placed != expected:
            fail(f"{placed} placements of {child}, expected {expected}")
        if own_shapes == 0:
            fail(f"{child} holds no shape: the tile is not merged")

empty = [c.name for c in layout.each_cell()
         if c.is_empty() or all(c.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes())]
if empty:
    print(f"cells with no shape: {len(empty)}, among them {', '.join(sorted(empty)[:5])}")

if failures:
    print(f"gds-view {top}: FAIL")
    sys.exit(1)
print(f"gds-view {top}: PASS")
