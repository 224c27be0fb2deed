# ==============================================================================
# density_picture.py : picture of standard-cell density over the die
# ==============================================================================
#
# klayout -zz -r scripts/density_picture.py -rd def=D -rd lefs="L1 L2" \
#     -rd png=OUT.png [-rd bin=5] [-rd width=2400]
import re
import sys

import pya


# KLayout ends with status 0 on sys.exit("text") and drops the text, so the
# message goes to stderr and the status is given as a number.
def fail(message):
    sys.stderr.write(f"density_picture: {message}\n")
    sys.stderr.flush()
    sys.exit(1)

DEF_FILE = globals()["def"]
LEF_FILES = lefs.split()
PNG = png
BIN = float(globals().get("bin", "5"))
WIDTH = int(globals().get("width", "2400"))

# ------------------------------------------------------------------------------
# Cell and block sizes from the LEFs
# ------------------------------------------------------------------------------
sizes = {}
blocks_by_master = set()
for path in LEF_FILES:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS\s+BLOCK", body):
            blocks_by_master.add(name)
if not sizes:
    fail("no cell sizes in the LEFs")

# ------------------------------------------------------------------------------
# Components from the DEF
# ------------------------------------------------------------------------------
text = open(DEF_FILE).read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
columns = int((die[2] - die[0]) / BIN) + 1
rows = int((die[3] - die[1]) / BIN) + 1
area = [[0.0] * columns for _ in range(rows)]
blocks = []
cells = 0
unknown = set()
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    if master not in sizes:
        unknown.add(master)
        continue
    width, height = sizes[master]
    x0 = float(x) / units
    y0 = float(y) / units
    if master in blocks_by_master:
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((x0, y0, x0 + width, y0 + height))
        continue
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    cells += 1
    column = min(int((x0 + width / 2 - die[0]) / BIN), columns - 1)
    row = min(int((y0 + height / 2 - die[1]) / BIN), rows - 1)
    area[row][column] += width * height
if unknown:
    fail(f"no LEF size for {len(unknown)} masters, e.g. {sorted(unknown)[0]}")
if cells == 0:
    fail("no placed standard cells in the DEF")

# ------------------------------------------------------------------------------
# Bins by density, and the blocks
# ------------------------------------------------------------------------------
steps = (0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7)
colors = ("#e8f0ff", "#b8d0f0", "#80b0e0", "#60c060", "#f0c000", "#f07000", "#d00000")
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("density")
die_layer = layout.layer(1, 0)
block_layer = layout.layer(2, 0)
top.shapes(die_layer).insert(pya.DBox(*die))
for box in blocks:
    top.shapes(block_layer).insert(pya.DBox(*box))
counts = [0] * len(steps)
for row in range(rows):
    for column in range(columns):
        density = area[row][column] / (BIN * BIN)
        level = -1
        for index, step in enumerate(steps):
            if density >= step:
                level = index
        if level < 0:
            continue
        counts[level] += 1
        x0 = die[0] + column * BIN
        y0 = die[1] + row * BIN
        top.shapes(layout.layer(10 + level, 0)).insert(
            pya.DBox(x0, y0, min(x0 + BIN, die[2]), min(y0 + BIN, die[3])))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
cellview = view.cellview(index)
cellview.layout().assign(layout)
cellview.cell_name = "density"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, color in enumerate(colors):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{10 + index}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for number, color in ((1, "#000000"), (2, "#404040")):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 2.0
view.zoom_box(pya.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin))
height = int(WIDTH * (die[3] - die[1] + 2 * margin) / (die[2] - die[0] + 2 * margin))
view.save_image(PNG, WIDTH, height)
print(f"density_picture: {cells} cells in {BIN:g} um bins; bins at 10% and up by step: "
      + " ".join(f"{int(step * 100)}%:{count}" for step, count in zip(steps, counts)))
