#!/usr/bin/env python3
# ==============================================================================
# check_lef_keepout.py : keep-out left open in the top's LEF abstract
# ==============================================================================
"""Usage: check_lef_keepout.py LEF MACRO X0 Y0 X1 Y1

Fails unless no OBS rectangle on M1 to M7 reaches into the keep-out, and the
OBS of M8 and M9 still covers it, since the power mesh crosses it.
"""

import re
import sys

OPEN_LAYERS = [f"M{number}" for number in range(1, 8)]
MESH_LAYERS = ["M8", "M9"]
TOLERANCE = 0.005


def obstructions(path, macro):
    rectangles = {}
    in_macro = in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text == f"MACRO {macro}":
                in_macro = True
            elif in_macro and text == f"END {macro}":
                in_macro = False
            elif in_macro and text == "OBS":
                in_obs = True
            elif in_obs and text == "END":
                in_obs = False
            elif in_obs and text.startswith("LAYER"):
                layer = text.split()[1]
            elif in_obs and text.startswith("RECT"):
                found = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)
                if not found:
                    raise ValueError(f"unparsed OBS line: {text}")
                rectangles.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
            elif in_obs and text:
                raise ValueError(f"unparsed OBS line: {text}")
    return rectangles


def overlaps(rectangle, box):
    x0, y0, x1, y1 = rectangle
    return (min(x1, box[2]) - max(x0, box[0]) > TOLERANCE and
            min(y1, box[3]) - max(y0, box[1]) > TOLERANCE)


def covers(rectangles, box):
    return any(x0 <= box[0] + TOLERANCE and y0 <= box[1] + TOLERANCE and
               x1 >= box[2] - TOLERANCE and y1 >= box[3] - TOLERANCE
               for x0, y0, x1, y1 in rectangles)


def main(argv):
    if len(argv) != 7:
        print(__doc__.strip())
        return 2
    path, macro = argv[1], argv[2]
    box = tuple(float(value) for value in argv[3:7])
    rectangles = obstructions(path, macro)
    failed = False
    for layer in OPEN_LAYERS:
        if layer not in rectangles:
            print(f"FAIL  {layer}: no OBS rectangle at all")
            failed = True
            continue
        inside = [rectangle for rectangle in rectangles[layer] if overlaps(rectangle, box)]
        print(f"{'FAIL' if inside else 'PASS'}  {layer}: {len(inside)} OBS rectangles in the keep-out")
        failed |= bool(inside)
    for layer in MESH_LAYERS:
        covered = covers(rectangles.get(layer, []), box)
        print(f"{'PASS' if covered else 'FAIL'}  {layer}: OBS {'covers' if covered else 'does not cover'} the keep-out")
        failed |= not covered
    print(f"lef-keepout: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
