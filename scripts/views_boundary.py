#!/usr/bin/env python3
# ==============================================================================
# views_boundary.py : the tile's views against flat timing at its ports
# ==============================================================================
"""Usage: views_boundary.py FLAT_DIR VIEWS_DIR SETUP_UNCERTAINTY_PS HOLD_UNCERTAINTY_PS [PREFIX]

Reads the summaries of flat timing (FLAT_DIR/MODE_GRADE/summary.txt) and of
the top timed on its tile's Liberty views (VIEWS_DIR/PREFIX_MODE_GRADE/
summary.txt, PREFIX boundary unless given), and prints, for each mode and corner, the worst slack across
the tiles' boundary both ways: paths from the top into a tile, from a tile
into the top, and the hops between tiles. A positive difference means the
views report more slack than flat timing, that is, the model is optimistic.
A difference beyond the clock uncertainty of its check is marked. Fails if a
summary is missing or lacks a figure; the differences themselves only
inform.
"""

import os
import sys

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
GROUPS = [("top>tile", "top into tile"), ("tile>top", "tile into top"),
          ("reg>tile", "reg into tile"), ("tile>reg", "tile into reg"), ("hop", "tile to tile")]


def read_summary(path):
    if not os.path.exists(path):
        raise SystemExit(f"views-boundary: FAIL, {path} is missing")
    values = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            values[key] = value
    return values


def worst(values, group, check):
    if group == "hop":
        found = [float(v) for k, v in values.items()
                 if k.startswith("hop_") and k.endswith("_" + check) and v != "none"]
        if not found:
            return None
        return min(found)
    value = values.get(f"{group}_{check}")
    if value is None or value == "none":
        return None
    return float(value)


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit(__doc__)
    prefix = sys.argv[5] if len(sys.argv) == 6 else "boundary"
    flat_dir, views_dir = sys.argv[1], sys.argv[2]
    margin = {"setup": float(sys.argv[3]), "hold": float(sys.argv[4])}
    print(f"{'session':<10} {'group':<14} {'check':<6} {'flat ps':>8} {'views ps':>9} {'views-flat':>11}")
    missing = 0
    beyond = 0
    for mode, grade in SESSIONS:
        flat = read_summary(os.path.join(flat_dir, f"{mode}_{grade}", "summary.txt"))
        views = read_summary(os.path.join(views_dir, f"{prefix}_{mode}_{grade}", "summary.txt"))
        for group, label in GROUPS:
            for check in ("setup", "hold"):
                a = worst(flat, group, check)
                b = worst(views, group, check)
                if a is None or b is None:
                    print(f"{mode + ' ' + grade:<10} {label:<14} {check:<6} {'-' if a is None else a:>8} "
                          f"{'-' if b is None else b:>9}  no figure")
                    missing += 1
                    continue
                gap = b - a
                note = ""
                if gap > margin[check]:
                    note = f"  optimistic beyond the {margin[check]:g} ps {check} uncertainty"
                    beyond += 1
                print(f"{mode + ' ' + grade:<10} {label:<14} {check:<6} {a:8.1f} {b:9.1f} {gap:+11.1f}{note}")
    if missing:
        print(f"views-boundary: FAIL, {missing} figures missing")
        sys.exit(1)
    print(f"views-boundary: {beyond} differences beyond the clock uncertainty")


if __name__ == "__main__":
    main()
