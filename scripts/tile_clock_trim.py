#!/usr/bin/env python3
# ==============================================================================
# tile_clock_trim.py : stage thresholds that align the tiles at SS and FF
# ==============================================================================
"""Reads the clock alignment of both corners (summary.txt and
stage_deltas.txt of each) and picks, for each tile, the threshold of each of
its clock stages so that the tile's registers land as near the top's as
possible at both corners. Prints the setting TILE_CLOCK_STAGE_FLAVOURS and
the offsets that it foretells."""

import argparse
import itertools
import re
import sys

FLAVOURS = ("R", "L", "SL")


def read_summary(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) >= 2:
                values[parts[0]] = parts[1]
    return values


def read_deltas(path):
    """{tile: {cell: {flavour: delta}}} and each cell's present flavour."""
    deltas = {}
    present = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            tile, cell, flavour, delta = line.split()
            if flavour not in FLAVOURS:
                raise SystemExit(f"{path}: unknown threshold {flavour}")
            deltas.setdefault(tile, {}).setdefault(cell, {})[flavour] = float(delta)
            if float(delta) == 0.0 and cell not in present:
                present[cell] = flavour
    return deltas, present


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="alignment folder of the SS session")
    parser.add_argument("--ff", required=True, help="alignment folder of the FF session")
    parser.add_argument("--limit", type=float, default=5.0)
    args = parser.parse_args()

    summary = {corner: read_summary(f"{folder}/summary.txt") for corner, folder in (("SS", args.ss), ("FF", args.ff))}
    deltas = {}
    present = {}
    for corner, folder in (("SS", args.ss), ("FF", args.ff)):
        deltas[corner], present_here = read_deltas(f"{folder}/stage_deltas.txt")
        present.update(present_here)

    tiles = sorted(deltas["SS"], key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    if sorted(deltas["FF"]) != sorted(tiles):
        raise SystemExit("the corners list different tiles")

    setting = []
    print(f"{'tile':18s} {'SS now':>7s} {'FF now':>7s} {'SS':>7s} {'FF':>7s}  stages")
    worst = 0.0
    for tile in tiles:
        offsets = {}
        for corner in ("SS", "FF"):
            key = f"{tile}_late_less_top"
            if key not in summary[corner]:
                raise SystemExit(f"{corner}: no {key} in the summary")
            offsets[corner] = float(summary[corner][key])
        cells = sorted(deltas["SS"][tile])
        for cell in cells:
            for corner in ("SS", "FF"):
                if sorted(deltas[corner][tile].get(cell, {})) != sorted(FLAVOURS):
                    raise SystemExit(f"{corner}: {cell} lacks a threshold in stage_deltas.txt")

        best = None
        for choice in itertools.product(FLAVOURS, repeat=len(cells)):
            ss = offsets["SS"] + sum(deltas["SS"][tile][cell][flavour] for cell, flavour in zip(cells, choice))
            ff = offsets["FF"] + sum(deltas["FF"][tile][cell][flavour] for cell, flavour in zip(cells, choice))
            changes = sum(1 for cell, flavour in zip(cells, choice) if flavour != present[cell])
            key = (round(max(abs(ss), abs(ff)), 1), changes, abs(ss) + abs(ff))
            if best is None or key < best[0]:
                best = (key, choice, ss, ff)
        key, choice, ss, ff = best
        worst = max(worst, abs(ss), abs(ff))
        stages = " ".join(f"{cell}={flavour}" for cell, flavour in zip(cells, choice))
        print(f"{tile:18s} {offsets['SS']:7.1f} {offsets['FF']:7.1f} {ss:7.1f} {ff:7.1f}  {stages}")
        setting.extend(f"{cell}={flavour}" for cell, flavour in zip(cells, choice))

    print()
    print("TILE_CLOCK_STAGE_FLAVOURS = " + " ".join(setting))
    verdict = "within" if worst <= args.limit else "beyond"
    print(f"largest foretold offset {worst:.1f} ps, {verdict} {args.limit:g} ps")
    return 0 if worst <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
