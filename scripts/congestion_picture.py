# ==============================================================================
# congestion_picture.py : picture of the global router's congestion report
# ==============================================================================
#
# klayout -zz -r scripts/congestion_picture.py -rd def=D -rd lefs="L1 L2" \
#     -rd report=congestion.rpt -rd png=OUT.png [-rd width=2400]

import re

import pya

DEF_FILE = globals()["def"]
LEF_FILES = lefs.split()
REPORT = report
PNG = png
WIDTH = int(globals().get("width", "2400"))

# ------------------------------------------------------------------------------
# Block outlines from the LEFs
# ------------------------------------------------------------------------------
sizes = {}
for path in LEF_FILES:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        if re.search(r"CLASS\s+BLOCK", body):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))

# ------------------------------------------------------------------------------
# Die, blocks and blockages from the DEF
# ------------------------------------------------------------------------------
text = open(DEF_FILE).read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

blocks = []
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((float(x) / units, float(y) / units, width, height))

placement_blockages = []
if "BLOCKAGES" in text:
    section = text[text.index("BLOCKAGES"):text.index("END BLOCKAGES")]
    for entry in section.split(";"):
        if "PLACEMENT" in entry:
            for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                placement_blockages.append([float(v) / units for v in (x0, y0, x1, y1)])

# ------------------------------------------------------------------------------
# Over-full gcell edges, by the tracks missing
# ------------------------------------------------------------------------------
levels = {1: [], 2: [], 4: []}
report_text = open(REPORT).read()
for congestion, x0, y0, x1, y1 in re.findall(
        r"congestion:(\d+)\s+bbox\s*=\s*\(([\d.]+),\s*([\d.]+)\)\s*-\s*\(([\d.]+),\s*([\d.]+)\)", report_text):
    missing = int(congestion)
    level = 4 if missing >= 4 else (2 if missing >= 2 else 1)
    levels[level].append([float(v) for v in (x0, y0, x1, y1)])

# ------------------------------------------------------------------------------
# Layout and picture
# ------------------------------------------------------------------------------
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")


def add_boxes(layer_number, boxes):
    layer = layout.layer(layer_number, 0)
    for x0, y0, x1, y1 in boxes:
        top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))
    return layer


add_boxes(1, [die])
add_boxes(2, [(x, y, x + w, y + h) for x, y, w, h in blocks])
add_boxes(3, placement_blockages)
for number, level in ((10, 1), (11, 2), (12, 4)):
    add_boxes(number, levels[level])

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
cellview = view.cellview(index)
cellview.layout().assign(layout)
cellview.cell_name = "congestion"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

styles = {
    1: ("#000000", 0, 1),
    2: ("#3060c0", 1, 1),
    3: ("#808080", 2, 1),
    10: ("#f0c000", 0, 0),
    11: ("#f07000", 0, 0),
    12: ("#d00000", 0, 0),
}
for number, (color, pattern, frame_only) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1 if frame_only else pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
margin = 2.0
view.zoom_box(pya.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin))
height = int(WIDTH * (die[3] - die[1] + 2 * margin) / (die[2] - die[0] + 2 * margin))
view.save_image(PNG, WIDTH, height)

print(f"congestion_picture: {len(blocks)} blocks, over-full edges by missing tracks: "
      f"1 {len(levels[1])}, 2-3 {len(levels[2])}, 4 and more {len(levels[4])}")
