#!/usr/bin/env python3
# ==============================================================================
# congestion_nets.py : which nets fill the global router's over-full edges
# ==============================================================================
#
# Python 3, standard library only. Reads the global router's congestion
# report (congestion.rpt), a DEF of the top and the LEFs, and answers:
#
#   regions  over-full edges and overflow by floorplan region and direction
#   nets     the nets that cross the over-full edges of a window, each traced
#            through buffers and gates to its named sources and sinks, with
#            bounding box, pin count and a function group
#   density  standard-cell area over free row area, per region and on a grid
#            of windows, and where the repair buffers stand
#   m6       power stripes and M6 signal tracks over a box, and the nets that
#            use M6 there in a routed DEF
#   cut      horizontal wires of a routed DEF across vertical lines, by layer
#
#   congestion_nets.py regions --report R --def D --lef L [--lef L ...]
#   congestion_nets.py nets    --report R --def D --lef L ... --window X0 Y0 X1 Y1
#   congestion_nets.py density --def D --lef L ... [--grid 5] [--report R]
#   congestion_nets.py m6      --def ROUTED --lef L ... --window X0 Y0 X1 Y1
#   congestion_nets.py cut     --def ROUTED --lef L ... --x X [X ...] [--y-range Y0 Y1]
#
# --lef takes one LEF or a space-separated list. Coordinates are in um.
# A missing, empty or malformed report stops the script with exit status 2.

import argparse
import collections
import os
import re
import sys


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Congestion report
# ------------------------------------------------------------------------------
Edge = collections.namedtuple(
    "Edge", "direction nets capacity usage congestion x0 y0 x1 y1 layer")

ENTRY_RE = re.compile(
    r"violation type:\s*(Horizontal|Vertical) congestion\s*\n"
    r"\s*srcs:(?P<srcs>[^\n]*)\n"
    r"\s*comment:\s*capacity:(?P<cap>-?\d+)\s+usage:(?P<use>-?\d+)\s+congestion:(?P<cong>-?\d+)\s*\n"
    r"\s*bbox\s*=\s*\((?P<x0>-?[\d.]+),\s*(?P<y0>-?[\d.]+)\)\s*-\s*\((?P<x1>-?[\d.]+),\s*(?P<y1>-?[\d.]+)\)"
    r"\s*on Layer\s*(?P<layer>\S+)")


def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"congestion report {path}: no such file")
    text = open(path, errors="replace").read()
    blocks = [b for b in re.split(r"(?=violation type:)", text) if b.strip()]
    if not blocks:
        raise InputError(f"congestion report {path}: empty, no 'violation type' entries")
    edges = []
    for number, block in enumerate(blocks, 1):
        match = ENTRY_RE.match(block.strip() + "\n")
        if not match:
            first = block.strip().splitlines()[0][:80]
            raise InputError(f"congestion report {path}: entry {number} is malformed: {first!r}")
        capacity, usage, congestion = (int(match.group(k)) for k in ("cap", "use", "cong"))
        # Over "Layer -" the router sums capacity and usage over the layers of
        # the direction and adds up each layer's overflow, so the overflow is
        # at least usage - capacity; more where one layer is over and another
        # has room.
        if congestion <= 0 or congestion < usage - capacity:
            raise InputError(f"congestion report {path}: entry {number}: congestion {congestion} with "
                             f"capacity {capacity} and usage {usage}")
        nets = [n[4:].replace("\\", "") for n in match.group("srcs").split() if n.startswith("net:")]
        edges.append(Edge(match.group(1)[0], nets, capacity, usage, congestion,
                          *(float(match.group(k)) for k in ("x0", "y0", "x1", "y1")),
                          match.group("layer")))
    if not any(e.nets for e in edges):
        raise InputError(f"congestion report {path}: no entry names a net")
    return edges


def read_grt_layers(path):
    """Per-layer overflow from the global router's final congestion table."""
    text = open(path, errors="replace").read()
    start = text.rfind("Final congestion report")
    if start < 0:
        raise InputError(f"{path}: no 'Final congestion report'")
    rows = {}
    for line in text[start:].splitlines()[3:]:
        fields = line.split()
        if not fields or fields[0].startswith("-"):
            continue
        if fields[0] == "Total":
            rows["Total"] = int(fields[-1])
            break
        rows[fields[0]] = int(fields[-1])
    return rows


# ------------------------------------------------------------------------------
# LEF: sizes, pin directions and pin centres
# ------------------------------------------------------------------------------
class Lef:
    def __init__(self, paths):
        self.size = {}
        self.cls = {}
        self.pins = {}      # master -> pin -> (direction, (cx, cy))
        self.site = {}
        for path in paths:
            if not os.path.isfile(path):
                raise InputError(f"LEF {path}: no such file")
            text = open(path, errors="replace").read()
            for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                if size:
                    self.site[name] = (float(size.group(1)), float(size.group(2)))
            for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                if size:
                    self.size[name] = (float(size.group(1)), float(size.group(2)))
                cls = re.search(r"CLASS\s+(\w+)", body)
                self.cls[name] = cls.group(1) if cls else "CORE"
                pins = {}
                for pin, pbody in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                    direction = re.search(r"DIRECTION\s+(\w+)", pbody)
                    rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pbody)
                    centre = None
                    if rect:
                        x0, y0, x1, y1 = (float(v) for v in rect.groups())
                        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
                    pins[pin] = (direction.group(1) if direction else "INOUT", centre)
                self.pins[name] = pins

    def direction(self, master, pin):
        entry = self.pins.get(master, {}).get(pin)
        return entry[0] if entry else None


def transform(orient, px, py, w, h):
    """Pin offset in the cell to an offset from the placed origin."""
    return {
        "N": (px, py), "S": (w - px, h - py), "FN": (w - px, py), "FS": (px, h - py),
        "E": (py, w - px), "W": (h - py, px), "FE": (py, px), "FW": (h - py, w - px),
    }.get(orient, (px, py))


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if not start:
        return ""
    end = text.find(f"\nEND {name}", start.end())
    return text[start.end():end]


class Def:
    def __init__(self, path, lef, routes=False):
        if not os.path.isfile(path):
            raise InputError(f"DEF {path}: no such file")
        text = open(path, errors="replace").read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise InputError(f"DEF {path}: no UNITS")
        self.units = u = float(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [float(v) / u for v in die.groups()]
        self.lef = lef
        # Components
        self.comps = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|FIRM|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                section(text, "COMPONENTS"), re.M):
            name = name.replace("\\", "")
            self.comps[name] = (master, float(x) / u, float(y) / u, orient)
        # Rows
        self.rows = []
        for site, x, y, orient, nx, ny, sx, sy in re.findall(
                r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                text, re.M):
            w, h = lef.site.get(site, (float(sx) / u, 0.27))
            self.rows.append((float(x) / u, float(y) / u, float(x) / u + int(nx) * float(sx) / u,
                              float(y) / u + h))
        # Blockages
        self.hard_blockages = []
        self.layer_blockages = []
        for entry in section(text, "BLOCKAGES").split(";"):
            rects = [[float(v) / u for v in r] for r in re.findall(
                r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
            if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
                self.hard_blockages += rects
            layer = re.search(r"LAYER\s+(\S+)", entry)
            if layer:
                self.layer_blockages += [(layer.group(1), r) for r in rects]
        # Ports
        self.ports = {}
        for block in re.split(r"\n\s*-\s+", section(text, "PINS"))[1:]:
            name = block.split()[0].replace("\\", "")
            net = re.search(r"\+\s+NET\s+(\S+)", block)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", block)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            self.ports[name] = (net.group(1).replace("\\", "") if net else name,
                                direction.group(1) if direction else "INPUT",
                                (float(place.group(1)) / u, float(place.group(2)) / u) if place else None)
        # Nets
        self.nets = {}
        self.routes = {}
        nets_text = section(text, "NETS")
        for block in re.split(r"\n\s*-\s+", "\n" + nets_text)[1:]:
            head, _, rest = block.partition("+")
            fields = head.split(None, 1)
            name = fields[0].replace("\\", "")
            conns = [(i.replace("\\", ""), p) for i, p in
                     re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", fields[1] if len(fields) > 1 else "")]
            self.nets[name] = conns
            if routes and "ROUTED" in rest:
                self.routes[name] = parse_routes(rest, u)
        self.special = self._special(section(text, "SPECIALNETS"), u)
        del text
        # Instance pins
        self.inst_nets = collections.defaultdict(list)
        for net, conns in self.nets.items():
            for inst, pin in conns:
                self.inst_nets[inst].append((pin, net))

    @staticmethod
    def _special(text, u):
        stripes = []
        for net_block in re.split(r"\n\s*-\s+", "\n" + text)[1:]:
            net = net_block.split()[0]
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                    r"\(\s*(\S+)\s+(\S+)\s*\)", net_block):
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                stripes.append((net, layer, int(width) / u, x0 / u, y0 / u, x1 / u, y1 / u))
        return stripes

    def pin_xy(self, inst, pin):
        if inst == "PIN":
            place = self.ports.get(pin, (None, None, None))[2]
            return place
        comp = self.comps.get(inst)
        if not comp:
            return None
        master, x, y, orient = comp
        w, h = self.lef.size.get(master, (0.0, 0.0))
        centre = self.lef.pins.get(master, {}).get(pin, (None, None))[1]
        if centre is None:
            return (x + w / 2, y + h / 2)
        dx, dy = transform(orient, centre[0], centre[1], w, h)
        return (x + dx, y + dy)

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin, (None, "INPUT"))[1] == "INPUT"
        comp = self.comps.get(inst)
        return comp is not None and self.lef.direction(comp[0], pin) == "OUTPUT"


def parse_routes(text, u):
    """Wire segments (layer, x0, y0, x1, y1) of one net's ROUTED/NEW statements."""
    segments = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
        layer = statement.split(None, 1)[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        last = None
        for px, py in points:
            if last is None:
                x, y = int(px), int(py)
            else:
                x = last[0] if px == "*" else int(px)
                y = last[1] if py == "*" else int(py)
            if last is not None and (x, y) != last and "RECT" not in statement:
                segments.append((layer, last[0] / u, last[1] / u, x / u, y / u))
            last = (x, y)
    return segments


# ------------------------------------------------------------------------------
# Floorplan regions from the placed blocks
# ------------------------------------------------------------------------------
def index_of(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else -1


class Floorplan:
    def __init__(self, d):
        self.d = d
        lef = d.lef
        self.b_macros, self.tiles, self.memories = [], [], []
        for name, (master, x, y, orient) in d.comps.items():
            w, h = lef.size.get(master, (0, 0))
            if master.startswith("fakeram7_64x256"):
                pin_east = orient in ("FN", "S")
                self.b_macros.append((index_of(name), (x, y, x + w, y + h), pin_east))
            elif master == "lamphun_tile":
                self.tiles.append((index_of(name), (x, y, x + w, y + h)))
            elif lef.cls.get(master) == "BLOCK":
                self.memories.append((name, (x, y, x + w, y + h)))
        self.b_macros.sort()
        self.tiles.sort()
        if not self.b_macros or not self.tiles:
            raise InputError("DEF has no B macros or no tiles")
        self.band_y = min(b[1][1] for b in self.b_macros)
        self.tile_top = max(t[1][3] for t in self.tiles)
        self.west_x = min(m[1][0] for m in self.memories) if self.memories else 0.0
        # Staging channels: between an east-facing and the next west-facing pin edge
        self.channels = []
        macros = self.b_macros
        i = 0
        while i < len(macros):
            index, box, east = macros[i]
            if east and i + 1 < len(macros) and not macros[i + 1][2]:
                self.channels.append(((index, macros[i + 1][0]), (box[2], self.band_y, macros[i + 1][1][0], d.die[3])))
                i += 2
            else:
                x0 = box[2] if east else box[0] - 16.0
                self.channels.append(((index,), (x0, self.band_y, x0 + 16.0 if east else box[0], d.die[3])))
                i += 1
        keep = [r for layer, r in d.layer_blockages if layer == "M7"]
        self.keepout = keep[0] if keep else None
        self.regions = self._regions()

    def _regions(self):
        """Named boxes, first match wins."""
        r = []
        if self.keepout:
            r.append(("keep-out", self.keepout))
        for index, box, _ in self.b_macros:
            r.append((f"B macro {index}", box))
        for members, box in self.channels:
            r.append((f"staging channel {'/'.join(map(str, members))}", box))
        top = max(b[1][3] for b in self.b_macros)
        if top < self.d.die[3]:
            r.append(("top margin above the B band", (self.west_x, top, self.d.die[2], self.d.die[3])))
        for k in range(len(self.b_macros) - 1):
            left, right = self.b_macros[k], self.b_macros[k + 1]
            if not left[2] and right[2]:
                r.append((f"back gap {left[0]}/{right[0]}", (left[1][2], self.band_y, right[1][0], self.d.die[3])))
        r.append(("B band, other (keep-out gaps, margins)", (self.west_x, self.band_y, self.d.die[2], self.d.die[3])))
        tiles = self.tiles
        for k, (index, box) in enumerate(tiles):
            x0 = box[0] - (box[0] - tiles[k - 1][1][2]) / 2 if k else box[0]
            x1 = box[2] + (tiles[k + 1][1][0] - box[2]) / 2 if k + 1 < len(tiles) else box[2]
            r.append((f"feed strip over tile {index}", (x0, self.tile_top, x1, self.band_y)))
        r.append(("feed strip, west of tile 0 / east of tile 7", (self.west_x, self.tile_top, self.d.die[2], self.band_y)))
        for index, box in tiles:
            r.append((f"tile {index}", box))
        for k in range(len(tiles) - 1):
            r.append((f"tile channel {k}/{k + 1}", (tiles[k][1][2], 0, tiles[k + 1][1][0], self.tile_top)))
        r.append(("west logic", (0, 0, self.west_x, self.d.die[3])))
        r.append(("west/east memory columns", (self.west_x, 0, tiles[0][1][0], self.band_y)))
        r.append(("east margin", (tiles[-1][1][2], 0, self.d.die[2], self.band_y)))
        return r

    def region_of(self, x, y):
        for name, (x0, y0, x1, y1) in self.regions:
            if x0 <= x < x1 and y0 <= y < y1:
                return name
        return "other"


def sort_key(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


# ------------------------------------------------------------------------------
# Net tracing and function groups
# ------------------------------------------------------------------------------
ENDPOINT_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram|lamphun_tile|TIE|ASYNC)")
REPAIR_NAME = re.compile(r"^(rebuffer|hold|split|wire|max_length|max_cap|load_slew|input|output|remap|clone|gate_clone)\d")


def endpoint_class(d, inst, pin):
    """Short functional name of a named source or sink."""
    if inst == "PIN":
        return "port:" + re.sub(r"\[\d+\]", "", pin)
    if (m := re.match(r"g_b_memory\[(\d+)\]", inst)):
        kind = {"rd_out": "rd_out", "wd_in": "wd_in", "clk": "clk"}.get(re.sub(r"\[\d+\]", "", pin), "ctl")
        return f"Bmacro{m.group(1)}.{kind}"
    if inst.startswith(("g_a_memory", "u_result_memory", "u_exponent_memory")):
        return inst.split(".")[0].replace("u_", "") + "." + re.sub(r"\[\d+\]", "", pin)
    if (m := re.match(r"g_tile\[(\d+)\]", inst)):
        base = re.sub(r"\[\d+\]", "", pin)
        return f"tile{m.group(1)}.{base}"
    if (m := re.match(r"u_loader\.b_macro\[(\d+)\]\.b_chunk\[\d+\]\.g_used\.(stage|gate)", inst)):
        return f"Bstage{m.group(1)}" + (".gate" if m.group(2) == "gate" else "")
    if re.match(r"u_loader\.(converter|lane_|tag_)", inst):
        return "loader.converter"
    if (m := re.match(r"u_b_feed\.g_tile\[(\d+)\]\.g_channel\[(\d+)\]", inst)):
        return f"feed.select.t{m.group(1)}c{m.group(2)}"
    if (m := re.match(r"u_b_feed\.g_tile\[(\d+)\]\.(slice|g_delay|u_gate)", inst)):
        return f"feed.{m.group(2).replace('g_', '').replace('u_', '')}.t{m.group(1)}"
    if inst.startswith(("clkbuf", "macro_clock", "clkload")):
        return "clocktree"
    if (m := re.match(r"g_strip\[(\d+)\]", inst)):
        return f"strip{m.group(1)}"
    head = inst.split(".")[0]
    head = re.sub(r"\[\d+\].*|\$.*", "", head)
    if head.startswith("u_loader"):
        return "loader." + inst.split(".")[1].split("[")[0] if "." in inst else "loader"
    return head


def trace(d, net, forward, limit=400, depth_limit=16):
    """Named endpoints reached from a net through buffers and gates."""
    seen = {net}
    frontier = [(net, 0)]
    found = set()
    passed = collections.Counter()
    while frontier:
        current, depth = frontier.pop()
        for inst, pin in d.nets.get(current, []):
            out = d.is_output(inst, pin)
            if out == forward:
                continue
            if inst == "PIN":
                found.add((inst, pin))
                continue
            master = d.comps.get(inst, ("?",))[0]
            if ENDPOINT_MASTER.match(master) or depth >= depth_limit:
                found.add((inst, pin))
                continue
            passed["repair" if REPAIR_NAME.match(inst) else "gate"] += 1
            for other_pin, other in d.inst_nets.get(inst, []):
                if other in seen or other in ("VDD", "VSS"):
                    continue
                if d.is_output(inst, other_pin) == forward:
                    seen.add(other)
                    if len(seen) > limit:
                        return found, passed, True
                    frontier.append((other, depth + 1))
    return found, passed, False


def classify(d, net):
    conns = d.nets.get(net)
    if conns is None:
        return None
    drivers = [(i, p) for i, p in conns if d.is_output(i, p)]
    loads = [(i, p) for i, p in conns if not d.is_output(i, p)]
    sources, src_pass, _ = trace(d, net, forward=False)
    sinks, sink_pass, cut = trace(d, net, forward=True)
    src = sorted({endpoint_class(d, i, p) for i, p in sources}, key=sort_key)
    snk = sorted({endpoint_class(d, i, p) for i, p in sinks}, key=sort_key)
    load_pins = {p for i, p in loads}
    direct_masters = {d.comps.get(i, ("PIN",))[0] for i, p in loads}
    sink_pins = {re.sub(r"\[\d+\]", "", p) for i, p in sinks}
    driver_inst = drivers[0][0] if drivers else ""

    def coarse(names):
        return sorted({re.sub(r"\d+", "", n) for n in names})

    if net.startswith(("clknet", "macro_clock")) or driver_inst.startswith(("clkbuf", "macro_clock")) \
            or (load_pins and load_pins <= {"CLK", "clk", "GCLK", "clock"}) or "clocktree" in src:
        group = "clock tree"
        if any(s.startswith("tile") for s in snk):
            group += " (to tile clock pins)"
        elif any(".clk" in s for s in snk) or net.startswith("macro_clock"):
            group += " (to macros)"
    elif src and set(src) <= {"port:scan_en", "port:test_mode"}:
        # test_mode reaches scan_out through the gates at the chains' ends,
        # so its nets are told by their source.
        group = "scan_en / test_mode"
    elif sink_pins and sink_pins <= {"SI", "scan_in"} or any(s.startswith(("port:scan_in", "port:scan_out")) for s in src + snk) \
            or any(s.endswith((".scan_in", ".scan_out")) for s in src + snk):
        group = "scan chain"
        if any(s.startswith("tile") for s in src + snk):
            group += " (tile chains, west edge <-> tiles)"
    elif sink_pins and sink_pins <= {"SE", "TE", "test_enable", "scan_en", "test_mode"} \
            or "port:scan_en" in src or "port:test_mode" in src:
        group = "scan_en / test_mode"
    else:
        s, k = coarse(src), coarse(snk)
        if any(x.startswith("Bmacro.rd_out") for x in s):
            if any(x.startswith("feed.slice") for x in k):
                group = "B read data -> feed select -> slice"
            else:
                group = "B read data -> " + ",".join(k)
        elif any(x.startswith("feed.select") for x in s) and any(x.startswith("feed.slice") for x in k):
            group = "feed plane select -> AND-OR"
        elif "loader.converter" in s and any(x.startswith("Bstage") for x in k):
            group = "converter -> B staging (west bus)"
        elif any(x.startswith("Bstage") for x in s) and any(x.startswith("Bmacro.wd_in") for x in k):
            group = "B staging -> macro write data"
        elif any(x.startswith("Bmacro.ctl") for x in k):
            group = "B macro address/enable"
        elif any(x.startswith(("feed.slice", "feed.delay")) for x in s):
            group = "feed slice/delay -> " + ",".join(x for x in k if not x.startswith("feed")) or "delay chain"
        elif any(x.startswith("Bstage.gate") for x in k):
            group = "B staging clock-gate enables"
        elif any(x.startswith("feed.select") for x in k):
            group = "sequencer -> feed plane select regs"
        else:
            group = " ".join(s[:3]) + " -> " + " ".join(k[:3])
    ends = [d.pin_xy(i, p) for i, p in sources | sinks]
    ends = [p for p in ends if p]
    end_bbox = (min(p[0] for p in ends), min(p[1] for p in ends),
                max(p[0] for p in ends), max(p[1] for p in ends)) if ends else None
    pts = [d.pin_xy(i, p) for i, p in conns]
    pts = [p for p in pts if p]
    bbox = (min(p[0] for p in pts), min(p[1] for p in pts), max(p[0] for p in pts), max(p[1] for p in pts)) if pts else None
    return {
        "net": net, "group": group, "pins": len(conns), "bbox": bbox, "end_bbox": end_bbox,
        "driver": " ".join(f"{i}/{p}" for i, p in drivers) or "-",
        "driver_master": d.comps.get(driver_inst, ("PIN" if driver_inst == "PIN" else "-",))[0],
        "loads": loads, "sources": src, "sinks": snk, "cut": cut,
        "repairs": src_pass["repair"] + sink_pass["repair"],
        "repair_driver": bool(REPAIR_NAME.match(driver_inst)),
        "load_masters": direct_masters,
    }


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
def lef_list(values):
    paths = []
    for v in values or []:
        paths += v.split()
    if not paths:
        raise InputError("no --lef given")
    return paths


def in_window(edge, window):
    if not window:
        return True
    cx, cy = (edge.x0 + edge.x1) / 2, (edge.y0 + edge.y1) / 2
    return window[0] <= cx < window[2] and window[1] <= cy < window[3]


def cmd_regions(args):
    edges = read_report(args.report)
    d = Def(args.def_file, Lef(lef_list(args.lef)))
    fp = Floorplan(d)
    table = collections.OrderedDict((name, [0, 0, 0, 0, 0]) for name, _ in fp.regions)
    table["other"] = [0, 0, 0, 0, 0]
    for e in edges:
        row = table[fp.region_of((e.x0 + e.x1) / 2, (e.y0 + e.y1) / 2)]
        row[0] += 1
        row[1] += e.congestion
        row[2 if e.direction == "H" else 3] += e.congestion
        row[4] = max(row[4], e.congestion)
    print(f"report {args.report}: {len(edges)} over-full edges, {sum(e.congestion for e in edges)} tracks over; "
          f"H {sum(e.congestion for e in edges if e.direction == 'H')}, "
          f"V {sum(e.congestion for e in edges if e.direction == 'V')}; "
          f"layers in report: {sorted({e.layer for e in edges})}")
    if args.grt_log:
        layers = read_grt_layers(args.grt_log)
        print("overflow by layer (router's final table): " + ", ".join(f"{k} {v}" for k, v in layers.items() if v))
    print(f"\n{'region':46s} {'box (um)':>30s} {'edges':>6s} {'over':>6s} {'H':>6s} {'V':>4s} {'max':>4s}")
    boxes = dict(fp.regions)
    for name, row in table.items():
        if row[0] or args.all:
            box = boxes.get(name)
            text = f"{box[0]:.1f},{box[1]:.1f}-{box[2]:.1f},{box[3]:.1f}" if box else ""
            print(f"{name:46s} {text:>30s} {row[0]:6d} {row[1]:6d} {row[2]:6d} {row[3]:4d} {row[4]:4d}")
    # Rows of gcells: where in y over the hot columns
    if args.window:
        w = args.window
        sub = [e for e in edges if in_window(e, w)]
        print(f"\nwindow {w}: {len(sub)} edges, {sum(e.congestion for e in sub)} tracks over")
        ys = collections.Counter()
        for e in sub:
            ys[round(e.y0 / args.bin) * args.bin] += e.congestion
        for y in sorted(ys):
            print(f"  y {y:7.2f} +{args.bin:g}: {ys[y]:5d} " + "#" * min(100, ys[y] // 4))
        xs = collections.Counter()
        for e in sub:
            xs[round(e.x0 / args.bin) * args.bin] += e.congestion
        print("  by x:")
        for x in sorted(xs):
            print(f"  x {x:7.2f} +{args.bin:g}: {xs[x]:5d} " + "#" * min(100, xs[x] // 4))
        caps = collections.Counter()
        for e in sub:
            caps[(fp.region_of((e.x0 + e.x1) / 2, (e.y0 + e.y1) / 2), e.capacity)] += 1
        print("  capacity of the over-full edges (all horizontal layers together) by region:")
        for (region, cap), n in sorted(caps.items()):
            print(f"    {region:40s} capacity {cap:3d}: {n} edges")
    return 0


def cmd_nets(args):
    edges = read_report(args.report)
    d = Def(args.def_file, Lef(lef_list(args.lef)))
    fp = Floorplan(d)
    sub = [e for e in edges if in_window(e, args.window)]
    if not sub:
        print(f"no over-full edges in window {args.window}")
        return 0
    crossings = collections.Counter()
    share = collections.Counter()
    for e in sub:
        for n in e.nets:
            crossings[n] += 1
            share[n] += e.congestion / max(1, len(e.nets))
    rows = []
    missing = 0
    for net in crossings:
        info = classify(d, net)
        if info is None:
            missing += 1
            info = {"net": net, "group": "(not in DEF)", "pins": 0, "bbox": None, "driver": "-",
                    "driver_master": "-", "loads": [], "sources": [], "sinks": [], "cut": False,
                    "repairs": 0, "repair_driver": False, "load_masters": set(), "end_bbox": None}
        info["edges"] = crossings[net]
        info["share"] = share[net]
        rows.append(info)
    total = sum(e.congestion for e in sub)
    print(f"window {args.window}: {len(sub)} over-full edges, {total} tracks over, "
          f"{sum(len(e.nets) for e in sub)} net crossings, {len(rows)} nets ({missing} not in {args.def_file})")
    groups = collections.defaultdict(list)
    for r in rows:
        groups[r["group"]].append(r)
    print(f"\n{'group':60s} {'nets':>5s} {'cross':>6s} {'%cross':>7s} {'over':>7s} {'rep.drv':>7s}")
    all_cross = sum(r["edges"] for r in rows)
    for g, members in sorted(groups.items(), key=lambda kv: -sum(r["edges"] for r in kv[1])):
        c = sum(r["edges"] for r in members)
        print(f"{g[:60]:60s} {len(members):5d} {c:6d} {100.0 * c / all_cross:6.1f}% "
              f"{sum(r['share'] for r in members):7.1f} {sum(r['repair_driver'] for r in members):7d}")
    # Detail by source and sink for the main groups
    print("\nsources -> sinks within each group (nets, crossings):")
    for g, members in sorted(groups.items(), key=lambda kv: -sum(r["edges"] for r in kv[1]))[:args.top_groups]:
        pairs = collections.Counter()
        cross = collections.Counter()
        for r in members:
            key = (",".join(r["sources"][:6]) or "-") + "  ->  " + (",".join(r["sinks"][:8]) or "-")
            pairs[key] += 1
            cross[key] += r["edges"]
        print(f"  [{g}]")
        for key, n in cross.most_common(args.top_pairs):
            print(f"     {pairs[key]:4d} nets {n:5d} cross  {key[:150]}")
    if args.tsv:
        with open(args.tsv, "w") as f:
            f.write("net\tgroup\tedges\toverflow_share\tpins\tbbox_um\tendpoints_bbox_um\tdriver\tdriver_master\tloads\tsources\tsinks\n")
            for r in sorted(rows, key=lambda r: -r["edges"]):
                bbox = "%.1f,%.1f,%.1f,%.1f" % r["bbox"] if r["bbox"] else "-"
                loads = " ".join(f"{i}/{p}" for i, p in r["loads"][:12]) + (" ..." if len(r["loads"]) > 12 else "")
                ebox = "%.1f,%.1f,%.1f,%.1f" % r["end_bbox"] if r["end_bbox"] else "-"
                f.write(f"{r['net']}\t{r['group']}\t{r['edges']}\t{r['share']:.2f}\t{r['pins']}\t{bbox}\t{ebox}\t"
                        f"{r['driver']}\t{r['driver_master']}\t{loads}\t{','.join(r['sources'])}\t{','.join(r['sinks'])}\n")
        print(f"\nwrote {args.tsv}")
    print(f"\nthe {args.list} nets that cross most over-full edges:")
    for r in sorted(rows, key=lambda r: -r["edges"])[:args.list]:
        bbox = "(%.1f,%.1f)-(%.1f,%.1f)" % r["bbox"] if r["bbox"] else "-"
        print(f"  {r['net'][:48]:48s} {r['edges']:4d} edges {r['pins']:3d} pins {bbox:28s} {r['group'][:40]}")
        print(f"      driver {r['driver'][:90]} ({r['driver_master']}); "
              f"src {','.join(r['sources'][:4])[:60]} -> {','.join(r['sinks'][:6])[:80]}")
    return 0


def overlap(a, b):
    w = min(a[2], b[2]) - max(a[0], b[0])
    h = min(a[3], b[3]) - max(a[1], b[1])
    return w * h if w > 0 and h > 0 else 0.0


class Bins:
    """Sum of box areas over a uniform grid of windows."""

    def __init__(self, die, step):
        self.step = step
        self.nx = int(die[2] / step) + 1
        self.ny = int(die[3] / step) + 1
        self.v = [[0.0] * self.ny for _ in range(self.nx)]

    def add(self, box, sign=1.0):
        s = self.step
        for i in range(max(0, int(box[0] / s)), min(self.nx, int(box[2] / s) + 1)):
            for j in range(max(0, int(box[1] / s)), min(self.ny, int(box[3] / s) + 1)):
                a = overlap(box, (i * s, j * s, (i + 1) * s, (j + 1) * s))
                if a:
                    self.v[i][j] += sign * a


def cmd_density(args):
    d = Def(args.def_file, Lef(lef_list(args.lef)))
    fp = Floorplan(d)
    cells = []
    for name, (master, x, y, orient) in d.comps.items():
        cls = d.lef.cls.get(master, "CORE")
        if cls in ("BLOCK", "PAD") or master == "lamphun_tile":
            continue
        w, h = d.lef.size.get(master, (0, 0))
        physical = master.startswith(("TAPCELL", "FILL", "DECAP")) or name.startswith(("PHY_", "TAP_"))
        cells.append((name, master, (x, y, x + w, y + h), physical))
    free = Bins(d.die, args.grid)
    used = Bins(d.die, args.grid)
    for r in d.rows:
        free.add(r)
    for b in d.hard_blockages:
        for r in d.rows:
            ov = (max(r[0], b[0]), max(r[1], b[1]), min(r[2], b[2]), min(r[3], b[3]))
            if ov[2] > ov[0] and ov[3] > ov[1]:
                free.add(ov, -1.0)
    for name, master, box, physical in cells:
        used.add(box)
    # Per region
    region_free = collections.Counter()
    region_used = collections.Counter()
    region_cells = collections.Counter()
    region_repair = collections.Counter()
    region_logic = collections.defaultdict(collections.Counter)
    boxes = dict(fp.regions)
    for r in d.rows:
        region_free[fp.region_of((r[0] + r[2]) / 2, (r[1] + r[3]) / 2)] += 0  # keep key order
    # Free area by region: split rows at region boundaries through the grid
    for i in range(free.nx):
        for j in range(free.ny):
            if free.v[i][j] > 0:
                cx, cy = (i + 0.5) * args.grid, (j + 0.5) * args.grid
                region_free[fp.region_of(cx, cy)] += free.v[i][j]
    for name, master, box, physical in cells:
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        reg = fp.region_of(cx, cy)
        region_used[reg] += (box[2] - box[0]) * (box[3] - box[1])
        region_cells[reg] += 1
        if REPAIR_NAME.match(name):
            region_repair[reg] += 1
            region_logic[reg][re.match(r"[a-z_]+", name).group(0)] += 1
        else:
            region_logic[reg][endpoint_class(d, name, "") if not name.startswith("_") else "gate"] += 1
    print(f"density: standard-cell area (taps and edge cells included) over free row area, "
          f"region assigned by {args.grid:g} um bin centre for the free area and by cell centre for cells")
    print(f"{'region':46s} {'free um2':>9s} {'cell um2':>9s} {'density':>8s} {'cells':>6s} {'repair':>6s}  top contents")
    for name, _ in fp.regions:
        if region_free[name] <= 0 and not region_cells[name]:
            continue
        dens = region_used[name] / region_free[name] if region_free[name] else float("inf")
        top = ", ".join(f"{k} {v}" for k, v in region_logic[name].most_common(args.contents))
        print(f"{name:46s} {region_free[name]:9.1f} {region_used[name]:9.1f} {dens:8.2f} {region_cells[name]:6d} "
              f"{region_repair[name]:6d}  {top}")
    # Grid windows in a box
    if args.window:
        w = args.window
        print(f"\n{args.grid:g} um windows in {w}: density (cell area / free row area), '.' no rows")
        i0, i1 = int(w[0] / args.grid), int(w[2] / args.grid)
        j0, j1 = int(w[1] / args.grid), int(w[3] / args.grid)
        print("   y \\ x " + " ".join(f"{i * args.grid:5.0f}" for i in range(i0, i1 + 1)))
        for j in range(j1, j0 - 1, -1):
            cells_row = []
            for i in range(i0, i1 + 1):
                f_ = free.v[i][j] if i < free.nx and j < free.ny else 0
                u_ = used.v[i][j] if i < used.nx and j < used.ny else 0
                cells_row.append(f"{u_ / f_:5.2f}" if f_ > 0.5 else ("  ***" if u_ > 0.1 else "    ."))
            print(f"  {j * args.grid:6.1f} " + " ".join(cells_row))
    # Repair buffers relative to the hot spot
    if args.report:
        edges = read_report(args.report)
        hot = collections.Counter()
        for e in edges:
            hot[(int(e.x0 / args.grid), int(e.y0 / args.grid))] += e.congestion
        (hi, hj), hv = hot.most_common(1)[0]
        print(f"\nhottest {args.grid:g} um window: ({hi * args.grid:.0f},{hj * args.grid:.0f}) with {hv} tracks over")
        kinds = collections.defaultdict(lambda: [0, 0, 0])
        for name, master, box, physical in cells:
            m = REPAIR_NAME.match(name)
            if not m:
                continue
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            k = kinds[m.group(1)]
            k[0] += 1
            dist = max(abs(cx - (hi + 0.5) * args.grid), abs(cy - (hj + 0.5) * args.grid))
            if hot.get((int(cx / args.grid), int(cy / args.grid)), 0) > 0:
                k[1] += 1
            if dist <= 15:
                k[2] += 1
        hot_bins = sum(1 for v in hot.values() if v)
        print(f"repair cells: total, in one of the {hot_bins} over-full {args.grid:g} um windows, within 15 um of the hottest")
        for kind, (n, inhot, near) in sorted(kinds.items(), key=lambda kv: -kv[1][0]):
            print(f"  {kind:12s} {n:6d} {inhot:6d} {near:6d}")
        # Where repair buffers sit by region
        print("repair cells by region (hold / rebuffer / split / other):")
        byreg = collections.defaultdict(collections.Counter)
        for name, master, box, physical in cells:
            m = REPAIR_NAME.match(name)
            if m:
                byreg[fp.region_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)][m.group(1)] += 1
        for name, _ in fp.regions:
            c = byreg.get(name)
            if c:
                other = sum(v for k, v in c.items() if k not in ("hold", "rebuffer", "split"))
                print(f"  {name:46s} {c['hold']:5d} {c['rebuffer']:5d} {c['split']:5d} {other:5d}")
    return 0


def cmd_m6(args):
    lef = Lef(lef_list(args.lef))
    d = Def(args.def_file, lef, routes=True)
    w = args.window
    layer = args.layer
    text = open(args.def_file, errors="replace").read(2_000_000)
    tracks = re.search(rf"TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+{layer}\s*;", text)
    if not tracks:
        raise InputError(f"{args.def_file}: no TRACKS Y for {layer}")
    start, count, step = (int(v) / d.units if k != 1 else int(v) for k, v in enumerate(tracks.groups()))
    track_ys = [start + k * step for k in range(int(count)) if w[1] <= start + k * step <= w[3]]
    stripes = [s for s in d.special if s[1] == layer and s[2] > 0 and abs(s[4] - s[6]) < 1e-6
               and min(s[3], s[5]) < w[2] and max(s[3], s[5]) > w[0] and w[1] <= s[4] <= w[3]]
    half = args.wire_width / 2 + args.spacing
    blocked = set()
    for net, _, width, x0, y0, x1, y1 in stripes:
        for t in track_ys:
            if abs(t - y0) < width / 2 + half - 1e-9:
                blocked.add(t)
    print(f"{layer} over {w}: {len(track_ys)} tracks (pitch {step:.3f} um), {len(stripes)} horizontal power stripes "
          f"at y {', '.join(f'{s[4]:.2f}' for s in sorted(stripes, key=lambda s: s[4]))} "
          f"(widths {sorted({s[2] for s in stripes})} um, nets {sorted({s[0] for s in stripes})})")
    print(f"  tracks blocked by the stripes (wire {args.wire_width} um, spacing {args.spacing} um): {len(blocked)}; "
          f"left {len(track_ys) - len(blocked)}; after the router's 25% layer adjustment "
          f"{int((len(track_ys) - len(blocked)) * 0.75)}")
    # Signal use of the layer over the window
    users = []
    for net, segs in d.routes.items():
        length = 0.0
        ys = set()
        for lay, x0, y0, x1, y1 in segs:
            if lay != layer:
                continue
            a, b = sorted((x0, x1)), sorted((y0, y1))
            if a[1] < w[0] or a[0] > w[2] or b[1] < w[1] or b[0] > w[3]:
                continue
            length += max(0.0, min(a[1], w[2]) - max(a[0], w[0])) + max(0.0, min(b[1], w[3]) - max(b[0], w[1]))
            ys.add(round(y0, 3))
        if length > 0:
            users.append((net, length, ys))
    occupied = set()
    for net, length, ys in users:
        occupied |= ys
    print(f"  signal nets with {layer} wires in the window: {len(users)}, total {sum(u[1] for u in users):.0f} um, "
          f"on {len(occupied)} distinct tracks "
          f"({100.0 * len(occupied) / max(1, len(track_ys) - len(blocked)):.0f}% of the free tracks)")
    groups = collections.defaultdict(list)
    for net, length, ys in users:
        info = classify(d, net)
        info["m6"] = length
        groups[info["group"]].append(info)
    print(f"\n  {'group':60s} {'nets':>5s} {layer + ' um':>8s}")
    for g, members in sorted(groups.items(), key=lambda kv: -sum(r["m6"] for r in kv[1])):
        print(f"  {g[:60]:60s} {len(members):5d} {sum(r['m6'] for r in members):8.0f}")
    print("\n  where they go (sources -> sinks, by group, top pairs by length):")
    for g, members in sorted(groups.items(), key=lambda kv: -sum(r["m6"] for r in kv[1]))[:args.top_groups]:
        pairs = collections.Counter()
        count = collections.Counter()
        for r in members:
            key = (",".join(r["sources"][:6]) or "-") + "  ->  " + (",".join(r["sinks"][:8]) or "-")
            pairs[key] += r["m6"]
            count[key] += 1
        print(f"  [{g}]")
        for key, length in pairs.most_common(args.top_pairs):
            print(f"     {count[key]:4d} nets {length:7.0f} um  {key[:150]}")
    if args.tsv:
        with open(args.tsv, "w") as f:
            f.write(f"net\tgroup\t{layer}_um_in_window\tpins\tbbox_um\tdriver\tsources\tsinks\n")
            for g, members in groups.items():
                for r in members:
                    bbox = "%.1f,%.1f,%.1f,%.1f" % r["bbox"] if r["bbox"] else "-"
                    f.write(f"{r['net']}\t{g}\t{r['m6']:.1f}\t{r['pins']}\t{bbox}\t{r['driver']}\t"
                            f"{','.join(r['sources'])}\t{','.join(r['sinks'])}\n")
        print(f"\nwrote {args.tsv}")
    return 0


def cmd_cut(args):
    """Horizontal wires of a routed DEF crossing vertical lines x = X."""
    d = Def(args.def_file, Lef(lef_list(args.lef)), routes=True)
    fp = Floorplan(d)
    y0, y1 = args.y_range
    layers = args.layers.split(",")
    print(f"wires crossing x = X for y in [{y0}, {y1}] um, per layer (net counted once per layer)")
    print(f"{'x':>7s} {'region at y mid':40s} " + " ".join(f"{l:>6s}" for l in layers) + f" {'all':>6s}")
    crossing = {}
    for x in args.x:
        per = collections.Counter()
        nets = collections.defaultdict(set)
        for net, segs in d.routes.items():
            for lay, ax, ay, bx, by in segs:
                if lay in layers and ay == by and y0 <= ay <= y1 and min(ax, bx) < x < max(ax, bx):
                    nets[lay].add(net)
        for lay in layers:
            per[lay] = len(nets[lay])
        crossing[x] = nets
        region = fp.region_of(x, (y0 + y1) / 2)
        print(f"{x:7.1f} {region[:40]:40s} " + " ".join(f"{per[l]:6d}" for l in layers) + f" {sum(per.values()):6d}")
    if args.groups:
        x = args.x[0]
        groups = collections.Counter()
        for lay in layers:
            for net in crossing[x][lay]:
                groups[(classify(d, net)["group"], lay)] += 1
        print(f"\nat x = {x}: nets by group and layer")
        for (g, lay), n in sorted(groups.items(), key=lambda kv: -kv[1])[:args.groups]:
            print(f"  {n:5d} {lay:4s} {g[:80]}")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__ if False else "nets of the over-full gcell edges")
    sub = parser.add_subparsers(dest="command", required=True)

    def common(p, report=True, window=False):
        p.add_argument("--def", dest="def_file", required=True)
        p.add_argument("--lef", action="append", required=True)
        if report:
            p.add_argument("--report", required=True)
        p.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), required=window)
        p.add_argument("--tsv")
        p.add_argument("--top-groups", type=int, default=8)
        p.add_argument("--top-pairs", type=int, default=6)

    p = sub.add_parser("regions")
    common(p)
    p.add_argument("--grt-log")
    p.add_argument("--all", action="store_true")
    p.add_argument("--bin", type=float, default=2.85)
    p.set_defaults(func=cmd_regions)
    p = sub.add_parser("nets")
    common(p, window=True)
    p.add_argument("--list", type=int, default=25)
    p.set_defaults(func=cmd_nets)
    p = sub.add_parser("density")
    common(p, report=False)
    p.add_argument("--report")
    p.add_argument("--grid", type=float, default=5.0)
    p.add_argument("--contents", type=int, default=4)
    p.set_defaults(func=cmd_density)
    p = sub.add_parser("m6")
    common(p, report=False, window=True)
    p.add_argument("--layer", default="M6")
    p.add_argument("--wire-width", type=float, default=0.032)
    p.add_argument("--spacing", type=float, default=0.032)
    p.set_defaults(func=cmd_m6)
    p = sub.add_parser("cut")
    common(p, report=False)
    p.add_argument("--x", type=float, nargs="+", required=True)
    p.add_argument("--y-range", type=float, nargs=2, default=(0.0, 1e9))
    p.add_argument("--layers", default="M2,M4,M6")
    p.add_argument("--groups", type=int, default=0)
    p.set_defaults(func=cmd_cut)
    args = parser.parse_args(argv)
    try:
        return args.func(args)
    except InputError as error:
        print(f"congestion_nets: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
