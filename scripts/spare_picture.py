# ==============================================================================
# spare_picture.py : picture of the spare-cell groups and their reach
# ==============================================================================

import os
import re
import sys

import pya

DEF_FILE = globals()["def"]
LEF_FILES = lefs.split()
PNG = png
WIDTH = int(globals().get("width", "2400"))
PLAN = globals().get("plan", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "spare_plan.tcl"))
PREFIX = "spare_"


# KLayout ends with status 0 on sys.exit("text") and drops the text, so the
# message goes to stderr and the status is given as a number.
def fail(message):
    sys.stderr.write(f"spare_picture: {message}\n")
    sys.stderr.flush()
    sys.exit(1)


# ------------------------------------------------------------------------------
# Reach and group size from the spare plan
# ------------------------------------------------------------------------------
plan = open(PLAN).read()
reach = re.search(r"variable\s+reach_um\s+([\d.]+)", plan)
cell_list = re.search(r"variable\s+cells\s+\{([^}]*)\}", plan)
if not reach or not cell_list:
    fail(f"no reach_um or cell list in {PLAN}")
REACH = float(reach.group(1))
GROUP_SIZE = len(cell_list.group(1).split()) // 3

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
design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M).group(1)
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
blocks = []
logic = []
groups = {}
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
    box = (x0, y0, x0 + width, y0 + height)
    if name.startswith(PREFIX):
        groups.setdefault(re.sub(r"_[a-z]+[0-9]+$", "", name), []).append(box)
        continue
    if master.startswith(("FILLER", "DECAP", "TAPCELL", "TIE")):
        continue
    logic.append((name, box))
if unknown:
    fail(f"no LEF size for {len(unknown)} masters, e.g. {sorted(unknown)[0]}")
if not groups:
    fail(f"no spare cells ({PREFIX}*) in {DEF_FILE}")
if not logic:
    fail(f"no placed logic cells in {DEF_FILE}")
uneven = sorted(f"{group} has {len(cells)}" for group, cells in groups.items() if len(cells) != GROUP_SIZE)
if uneven:
    fail(f"a group has {GROUP_SIZE} spare cells, but {', '.join(uneven[:6])}")

# ------------------------------------------------------------------------------
# Group boxes and the distance of each logic cell to the nearest centre
# ------------------------------------------------------------------------------
group_boxes = {}
for group, cells in groups.items():
    group_boxes[group] = (min(box[0] for box in cells), min(box[1] for box in cells),
                          max(box[2] for box in cells), max(box[3] for box in cells))
centres = [(group, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for group, box in sorted(group_boxes.items())]

# Nearest centre of each logic cell
beyond = []
worst = (-1.0, None, None)
for name, box in logic:
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distance, group = min((abs(x - cx) + abs(y - cy), group) for group, cx, cy in centres)
    if distance > REACH:
        beyond.append(box)
    if distance > worst[0]:
        worst = (distance, group, (name, box))
worst_distance, worst_group, (worst_name, worst_box) = worst

# ------------------------------------------------------------------------------
# Scale of the picture
# ------------------------------------------------------------------------------
# Text uses KLayout's bitmap font, which keeps its size in pixels at any
# zoom; at font size 3 a character is 13 pixels wide and a line 26 high.
# Marks are sized in pixels as well.
FONT_SIZE = 3
CHARACTER_PIXELS = 13
LINE_PIXELS = 26

# The side margins hold half the longest group name, for groups on the die's edge.
die_width = die[2] - die[0]
margin_pixels = (max(len(group) for group in groups) / 2 + 2) * CHARACTER_PIXELS
pixel = die_width / (WIDTH - 2 * margin_pixels)
margin = margin_pixels * pixel
character = CHARACTER_PIXELS * pixel
line = LINE_PIXELS * pixel

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")


def add_text(layer, string, x, y, centred=False):
    label = pya.DText(string, x, y)
    if centred:
        label.halign = pya.HAlign.HAlignCenter
    top.shapes(layer).insert(label)
    return len(string) * character


def diamond(x, y, radius):
    return pya.DPolygon([pya.DPoint(x - radius, y), pya.DPoint(x, y + radius),
                         pya.DPoint(x + radius, y), pya.DPoint(x, y - radius)])


# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# One colour a family of groups
palette = ("#1f4fd0", "#c02090", "#008c8c", "#e07000", "#209020", "#7030b0")
families = sorted({group[len(PREFIX)] for group in groups})
family_color = {family: palette[index % len(palette)] for index, family in enumerate(families)}

# Layer, colour, filled, frame width. KLayout draws the last entry on top.
styles = [(2, "#808080", False, 1), (3, "#b4b4b4", True, 0)]
styles += [(30 + index, family_color[family], False, 2) for index, family in enumerate(families)]
styles += [(4, "#e00000", True, 1), (5, "#000000", False, 2)]
styles += [(10 + index, family_color[family], True, 3) for index, family in enumerate(families)]
styles += [(6, "#000000", False, 2), (7, "#ffffff", True, 0), (1, "#000000", True, 1)]
layer = {number: layout.layer(number, 0) for number, _, _, _ in styles}
group_layer = {family: layer[10 + index] for index, family in enumerate(families)}
reach_layer = {family: layer[30 + index] for index, family in enumerate(families)}

# ------------------------------------------------------------------------------
# Die, blocks and cells
# ------------------------------------------------------------------------------
die_box = pya.DBox(*die)
top.shapes(layer[6]).insert(die_box)
for box in blocks:
    top.shapes(layer[2]).insert(pya.DBox(*box))
for _, box in logic:
    top.shapes(layer[3]).insert(pya.DBox(*box))

# Cells beyond reach, enlarged
mark = 4 * pixel
for box in beyond:
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    top.shapes(layer[4]).insert(pya.DBox(x - mark, y - mark, x + mark, y + mark))

# Worst cell
worst_x = (worst_box[0] + worst_box[2]) / 2
worst_y = (worst_box[1] + worst_box[3]) / 2
top.shapes(layer[5]).insert(pya.DBox(worst_x - 2 * mark, worst_y - 2 * mark, worst_x + 2 * mark, worst_y + 2 * mark))

# ------------------------------------------------------------------------------
# Groups, reach and names
# ------------------------------------------------------------------------------
die_region = pya.Region(die_box.to_itype(layout.dbu))
for group, x, y in centres:
    family = group[len(PREFIX)]
    top.shapes(group_layer[family]).insert(pya.DBox(*group_boxes[group]))
    # Reach clipped to the die
    outline = pya.Edges(diamond(x, y, REACH).to_itype(layout.dbu)) & die_region
    top.shapes(reach_layer[family]).insert(outline)

# A name goes above its group, else below, else a line further out, on a
# white ground; groups a few characters apart would otherwise share a line.
gap = 3 * pixel
placed = []
for group, x, y in centres:
    box = group_boxes[group]
    width = len(group) * character + 2 * gap
    for bottom in (box[3] + gap, box[1] - gap - line, box[3] + gap + line, box[1] - gap - 2 * line):
        ground = pya.DBox(x - width / 2, bottom, x + width / 2, bottom + line)
        if not any(ground.overlaps(other) for other in placed):
            break
    placed.append(ground)
    top.shapes(layer[7]).insert(ground)
    add_text(layer[1], group, x, bottom + gap, centred=True)

# ------------------------------------------------------------------------------
# Title and legend above the die
# ------------------------------------------------------------------------------
spares = sum(len(cells) for cells in groups.values())
lines = [
    f"{design}: spare-cell groups, {os.path.basename(DEF_FILE)}",
    f"{len(groups)} groups, {spares} spare cells; reach {REACH:g} um (Manhattan) from a group's centre",
    f"worst logic cell {worst_distance:.2f} um from its nearest centre ({worst_group}, boxed)",
    f"{len(beyond)} of {len(logic)} logic cells beyond {REACH:g} um",
]
# Title lines
legend_y = die[3] + 2 * line
for index, text_line in enumerate(reversed(lines)):
    add_text(layer[1], text_line, die[0], legend_y + line * (index + 1.3))

# Legend row
legend = [(layer[3], "logic cell")]
legend += [(group_layer[family], f"{PREFIX}{family}* ({sum(group[len(PREFIX)] == family for group in groups)})")
           for family in families]
legend += [(reach_layer[families[0]], f"{REACH:g} um reach"), (layer[4], "beyond reach")]
if blocks:
    legend.append((layer[2], "block"))
x = die[0]
swatch = 0.7 * line
for target, caption in legend:
    box = pya.DBox(x, legend_y, x + swatch, legend_y + swatch)
    if target == reach_layer[families[0]]:
        top.shapes(target).insert(diamond(box.center().x, box.center().y, swatch / 2))
    else:
        top.shapes(target).insert(box)
    x += swatch + character / 2
    x += add_text(layer[1], caption, x, legend_y) + 2 * character

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------
view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
cellview = view.cellview(index)
cellview.layout().assign(layout)
cellview.cell_name = "spares"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", str(FONT_SIZE))
for number, color, filled, frame in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = frame
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = pya.DBox(die[0] - margin, die[1] - line, die[2] + margin, legend_y + line * (len(lines) + 2))
view.zoom_box(area)
view.save_image(PNG, WIDTH, round(WIDTH * area.height() / area.width()))
print(f"spare_picture: {design}: {len(groups)} groups, {spares} spare cells, {len(logic)} logic cells; "
      f"worst {worst_distance:.2f} um from {worst_group} ({worst_name}), {len(beyond)} beyond {REACH:g} um; {PNG}")
