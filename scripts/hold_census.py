# ==========================================================================
# hold_census.py : hold buffer counts from the census sessions
# ==========================================================================

import argparse
import collections
import csv
import os
import statistics
import sys

SESSIONS = ["func_FF", "func_SS", "shift_FF", "shift_SS"]

# A buffer on the scan enable tree lists thousands of endpoint pins.
csv.field_size_limit(1 << 26)


class CensusError(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise CensusError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    return rows


def read_done(path):
    if not os.path.isfile(path):
        raise CensusError(f"missing {path}: the session did not finish")
    words = open(path).read().split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words) - 1, 2)}


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def histogram(values, width, lines):
    if not values:
        lines.append("    (none)")
        return
    bins = collections.Counter(int(value // width) for value in values)
    for key in sorted(bins):
        low = key * width
        lines.append(f"    {low:7.1f} to {low + width:7.1f}  {bins[key]:6d}")


def table(lines, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        lines.append("    " + "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                                        for index, (cell, width) in enumerate(zip(row, widths))))


def buffer_class(row):
    classes = row["terminal_classes"].split(",")
    return classes[0] if len(classes) == 1 else "mixed(" + "+".join(classes) + ")"


def census(arguments):
    lines = []
    folder = arguments.dir
    if not os.path.isdir(folder):
        raise CensusError(f"no census folder {folder}")

    # Structure, the same in every session
    structures = {}
    for session in arguments.sessions:
        done = read_done(os.path.join(folder, f"{session}.done"))
        rows = read_table(os.path.join(folder, f"{session}.buffers.tsv"))
        if len(rows) != done["buffers"]:
            raise CensusError(f"{session}: {len(rows)} buffer rows, the session counted {done['buffers']}")
        structures[session] = rows
    first = structures[arguments.sessions[0]]
    for session, rows in structures.items():
        if [row["buffer"] for row in rows] != [row["buffer"] for row in first]:
            raise CensusError(f"{session} found other hold buffers than {arguments.sessions[0]}")
    buffers = {row["buffer"]: row for row in first}
    if not buffers:
        raise CensusError("no hold buffer found")
    if arguments.expect_buffers is not None and len(buffers) != arguments.expect_buffers:
        raise CensusError(f"{len(buffers)} hold buffers, expected {arguments.expect_buffers}")

    lines.append(f"Level {arguments.level}: {len(buffers)} hold buffers in "
                 f"{len({row['head'] for row in first})} chains")

    # Endpoint and startpoint classes
    by_end = collections.Counter(buffer_class(row) for row in first)
    by_start = collections.Counter(row["start_class"] for row in first)
    endpoints = {}
    for row in first:
        for terminal in row["terminals"].split(" "):
            name, kind, _ = terminal.rsplit(":", 2)
            endpoints[name] = kind
    end_counts = collections.Counter(endpoints.values())
    if sum(by_end.values()) != len(buffers) or sum(by_start.values()) != len(buffers):
        raise CensusError("class counts do not add up to the buffers")
    lines.append("")
    lines.append("Buffers and endpoints by endpoint class")
    classes = sorted(set(by_end) | set(end_counts))
    table(lines, ["class", "buffers", "endpoints"],
          [[kind, by_end.get(kind, 0), end_counts.get(kind, 0)] for kind in classes] +
          [["total", len(buffers), len(endpoints)]])
    lines.append("")
    lines.append("Buffers by startpoint class (through other repeaters)")
    table(lines, ["class", "buffers"], [[kind, count] for kind, count in by_start.most_common()])
    cross = collections.Counter((row["start_class"], buffer_class(row)) for row in first)
    lines.append("")
    lines.append("Buffers by startpoint and endpoint class")
    table(lines, ["start", "end", "buffers"], [[start, end, count] for (start, end), count in cross.most_common()])
    shift_buffers = {name for name, row in buffers.items()
                     if row["start_class"] in ("flop_QN", "flop_Q") and buffer_class(row) == "scan_si"}
    lines.append("")
    lines.append(f"Scan shift buffers (flop output into SI only): {len(shift_buffers)}")
    if arguments.expect_shift is not None and len(shift_buffers) != arguments.expect_shift:
        raise CensusError(f"{len(shift_buffers)} scan shift buffers, expected {arguments.expect_shift}")

    # Slack with and without the chains, by the check that asks
    slack_without = {session: {} for session in arguments.sessions}
    paths = {}
    for session in arguments.sessions:
        rows = read_table(os.path.join(folder, f"{session}.paths.tsv"))
        if not rows:
            raise CensusError(f"{session}: no path rows")
        paths[session] = [row for row in rows if row["end"] != "-"]
        for row in paths[session]:
            value = number(row["slack_without"])
            if value is None:
                raise CensusError(f"{session}: unreadable slack in {row}")
            for name in row["hold_buffers"].split(","):
                if name not in buffers:
                    raise CensusError(f"{session}: path through unknown hold buffer {name}")
                previous = slack_without[session].get(name)
                slack_without[session][name] = value if previous is None else min(previous, value)

    margin = arguments.margin
    lines.append("")
    lines.append(f"Buffers by the slack their endpoints would have without the chain (margin {margin:g} ps)")
    header = ["check", "fail (<0)", f"margin (0..{margin:g})", f"spare (>={margin:g})", "no check", "endpoints <0"]
    rows = []
    for session in arguments.sessions:
        values = slack_without[session]
        fail = sum(1 for name in buffers if name in values and values[name] < 0)
        inside = sum(1 for name in buffers if name in values and 0 <= values[name] < margin)
        spare = sum(1 for name in buffers if name in values and values[name] >= margin)
        missing = sum(1 for name in buffers if name not in values)
        if fail + inside + spare + missing != len(buffers):
            raise CensusError(f"{session}: slack classes do not add up")
        failing_ends = len({row["end"] for row in paths[session] if number(row["slack_without"]) < 0})
        rows.append([session, fail, inside, spare, missing, failing_ends])
    table(lines, header, rows)

    asked = collections.Counter()
    margin_only = []
    for name in buffers:
        failing = [session for session in arguments.sessions
                   if name in slack_without[session] and slack_without[session][name] < 0]
        asked[" ".join(failing) if failing else "none"] += 1
        if not failing:
            margin_only.append(name)
    lines.append("")
    lines.append("Buffers by the checks that fail without them")
    table(lines, ["failing checks", "buffers"], [[key, count] for key, count in asked.most_common()])
    below = sum(1 for name in margin_only
                if min([slack_without[s][name] for s in arguments.sessions if name in slack_without[s]] or [1e9]) < margin)
    lines.append(f"    margin only (no check fails without them): {len(margin_only)}, "
                 f"of which {below} sit below {margin:g} ps without them somewhere and "
                 f"{len(margin_only) - below} at or above it everywhere")
    margin_classes = collections.Counter(buffer_class(buffers[name]) for name in margin_only)
    table(lines, ["margin-only by class", "buffers"], [[key, count] for key, count in margin_classes.most_common()])

    by_class_session = []
    for kind in classes:
        names = [name for name in buffers if buffer_class(buffers[name]) == kind]
        if not names:
            continue
        counts = [sum(1 for name in names if name in slack_without[s] and slack_without[s][name] < 0)
                  for s in arguments.sessions]
        by_class_session.append([kind, len(names)] + counts)
    lines.append("")
    lines.append("Buffers whose endpoint fails without them, by endpoint class")
    table(lines, ["class", "buffers"] + arguments.sessions, by_class_session)

    by_start_session = []
    for kind, total in by_start.most_common():
        names = [name for name in buffers if buffers[name]["start_class"] == kind]
        counts = [sum(1 for name in names if name in slack_without[s] and slack_without[s][name] < 0)
                  for s in arguments.sessions]
        by_start_session.append([kind, total] + counts)
    lines.append("")
    lines.append("Buffers whose endpoint fails without them, by startpoint class")
    table(lines, ["class", "buffers"] + arguments.sessions, by_start_session)

    # Scan shift pairs at the clock view
    session = arguments.clock_session
    if session in paths:
        pairs = [row for row in paths[session]
                 if row["end"].endswith("/SI") and number(row["launch_clock"]) is not None
                 and number(row["capture_clock"]) is not None]
        lines.append("")
        lines.append(f"Scan shift paths with hold buffers at {session}: {len(pairs)}")
        if pairs:
            differences = [number(row["capture_clock"]) - number(row["launch_clock"]) for row in pairs]
            effective = [d - number(row["crpr"]) for d, row in zip(differences, pairs) if number(row["crpr"]) is not None]
            distances = [number(row["distance_um"]) for row in pairs]
            other_leaf = sum(1 for row in pairs if row["launch_leaf"] != row["capture_leaf"])
            other_gate = sum(1 for row in pairs if row["launch_gate"] != row["capture_gate"])
            lines.append(f"    on different leaf nets: {other_leaf} ({100.0 * other_leaf / len(pairs):.1f}%)")
            lines.append(f"    behind different clock gates: {other_gate} ({100.0 * other_gate / len(pairs):.1f}%)")
            lines.append(f"    capture minus launch clock arrival, late minus early (ps): median "
                         f"{statistics.median(differences):.1f}")
            histogram(differences, 10.0, lines)
            if effective:
                lines.append(f"    the same less the reconvergence credit (ps): median {statistics.median(effective):.1f}")
                histogram(effective, 10.0, lines)
            lines.append(f"    distance between the flops (um): median {statistics.median(distances):.1f}")
            histogram(distances, 10.0, lines)
            delays = [number(row["hold_delay"]) for row in pairs]
            lines.append(f"    hold-buffer delay on the path (ps): median {statistics.median(delays):.1f}")
            histogram(delays, 10.0, lines)

    # Worst hold paths
    worst_file = os.path.join(folder, f"{arguments.clock_session}.worst.tsv")
    worst = read_table(worst_file)
    if not worst:
        raise CensusError(f"{worst_file} holds no path")
    lines.append("")
    lines.append(f"{len(worst)} worst hold paths at {arguments.clock_session}")
    flops = [row for row in worst if number(row["distance_um"]) is not None]
    same_leaf = sum(1 for row in flops if row["launch_leaf"] == row["capture_leaf"])
    same_gate = sum(1 for row in flops if row["launch_gate"] == row["capture_gate"])
    gated = sum(1 for row in flops if row["launch_gate"] != "-" or row["capture_gate"] != "-")
    differences = [number(row["capture_clock"]) - number(row["launch_clock"]) for row in flops
                   if number(row["launch_clock"]) is not None and number(row["capture_clock"]) is not None]
    lines.append(f"    between two instances: {len(flops)}, sharing a leaf net {same_leaf}, "
                 f"sharing a clock gate {same_gate} (of {gated} with a gate on either side)")
    if differences:
        lines.append(f"    capture minus launch: median {statistics.median(differences):.1f} ps, "
                     f"range {min(differences):.1f} to {max(differences):.1f}")
        lines.append(f"    distance: median {statistics.median([number(r['distance_um']) for r in flops]):.1f} um")
    lines.append(f"    ending on SI: {sum(1 for row in worst if row['end'].endswith('/SI'))}, "
                 f"with hold buffers: {sum(1 for row in worst if row['hold_buffers'])}")
    columns = ["rank", "start", "end", "slack", "launch_clock", "capture_clock", "crpr", "launch_leaf_driver",
               "launch_gate", "capture_leaf_driver", "capture_gate", "common_net", "distance_um", "hold_delay"]
    table(lines, columns, [[row[column] for column in columns] for row in worst])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Merge the hold census sessions of one level")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--sessions", nargs="+", default=SESSIONS)
    parser.add_argument("--clock-session", default="shift_FF")
    parser.add_argument("--margin", type=float, default=15.0)
    parser.add_argument("--expect-buffers", type=int)
    parser.add_argument("--expect-shift", type=int)
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        lines = census(arguments)
    except CensusError as error:
        print(f"hold_census.py: error: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
