#!/usr/bin/env python3
# ==============================================================================
# shift_check.py : scan shift power and IR drop against sign-off
# ==============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_sum import Failure, drops_of, share_of  # noqa: E402

TOGGLE_RANGE = (40.0, 60.0)
ANNOTATED_PCT = 95.0
RATIO_RANGE = (0.8, 1.25)


def read_toml(path):
    try:
        return tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path}: {error}")


def read_summary(path):
    """Key and value of each line of a power summary."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    values = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = float(fields[1])
    return values


def read_drops(path):
    """Drop per rail (percent) of an IR summary."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    drops = {}
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "drop":
            drops[fields[1]] = (float(fields[2]), " ".join(fields[4:]))
    if not drops:
        raise Failure(f"{path}: no drop line")
    return drops


def signoff_power(report_path):
    try:
        report = json.loads(Path(report_path).read_text())
        return float(report["figures"]["power_mw"])
    except (OSError, json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"{report_path}: no figures.power_mw ({error})")


# ------------------------------------------------------------------------------
# Inputs for the make file
# ------------------------------------------------------------------------------
def command_sources(arguments):
    """The [power] sources of a layout file, one point a line, or none."""
    layout = read_toml(arguments.layout)
    sources = layout.get("power", {}).get("sources", {})
    lines = []
    for net, points in sorted(sources.items()):
        for layer, x, y in points:
            lines.append(f"{net} {layer} {x} {y}")
    Path(arguments.out).write_text("".join(line + "\n" for line in lines))
    print(f"shift_check: {len(lines)} source points from {arguments.layout}")
    return 0


def command_macros(arguments):
    """Sign-off's added power per macro, as 'cell mW' pairs."""
    limits = read_toml(arguments.limits)
    added = limits.get("power", {}).get("macro_mw", {})
    if not added:
        raise Failure(f"{arguments.limits}: no [power] macro_mw")
    print(" ".join(f"{cell} {value}" for cell, value in sorted(added.items())))
    return 0


# ------------------------------------------------------------------------------
# Power verdict
# ------------------------------------------------------------------------------
def longest_chain(chains_log):
    lengths = [int(match.group(1)) for match in
               re.finditer(r"^\S+ chain \d+: (\d+) flops", Path(chains_log).read_text(), re.M)]
    if not lengths:
        raise Failure(f"{chains_log}: no chain lengths")
    return max(lengths)


def read_window(activity_log):
    values = {}
    for line in Path(activity_log).read_text().splitlines():
        match = re.match(r"saif_activity: (\S+) (.*)", line)
        if match:
            values[match.group(1)] = match.group(2).split(",")[0].split()
    if "window_ns" not in values or "cycles" not in values:
        raise Failure(f"{activity_log}: no window or cycle count")
    return values


def command_power(arguments):
    failures = []
    rows = []
    for entry in arguments.level:
        name, shift_path, func_path, activity_log, chains_log, report_low, report_high = entry.split(",")
        try:
            shift = read_summary(shift_path)
            func = read_summary(func_path)
            window = read_window(activity_log)
            longest = longest_chain(chains_log)
            low, high = signoff_power(report_low), signoff_power(report_high)
        except (Failure, OSError) as failure:
            failures.append(f"{name}: {failure}")
            continue
        for key in ("total_mw", "annotated_pct", "flop_toggle_pct"):
            if key not in shift:
                failures.append(f"{name}: {shift_path} has no {key}")
        if any(key not in shift for key in ("total_mw", "annotated_pct", "flop_toggle_pct")):
            continue

        start, end = (float(value) for value in window["window_ns"])
        cycles = float(window["cycles"][0])
        scan_in = float(window.get("scan_in_toggle_pct", ["nan"])[0])
        print(f"{name}: window {start:.1f} to {end:.1f} ns, {cycles:.0f} cycles at {arguments.period} ns, "
              f"longest chain {longest}, scan_in toggles {scan_in:.1f}% of cycles, "
              f"flop outputs {shift['flop_toggle_pct']:.1f}%, {shift['annotated_pct']:.2f}% of pins annotated")
        if cycles < arguments.loads * longest:
            failures.append(f"{name}: {cycles:.0f} cycles are fewer than {arguments.loads} loads of {longest}")
        for label, value in (("scan_in", scan_in), ("flop output", shift["flop_toggle_pct"])):
            if not TOGGLE_RANGE[0] <= value <= TOGGLE_RANGE[1]:
                failures.append(f"{name}: {label} toggle density {value:.1f}% outside "
                                f"{TOGGLE_RANGE[0]:.0f} to {TOGGLE_RANGE[1]:.0f}%")
        if shift["annotated_pct"] < ANNOTATED_PCT:
            failures.append(f"{name}: {shift['annotated_pct']:.2f}% of pins annotated, under {ANNOTATED_PCT:.0f}%")
        rows.append((name, shift, func, low, high))

    if rows:
        print()
        print(f"{'level':6s} {'shift mW':>9s} {'cells':>8s} {'blocks':>8s} {'macros':>8s} {'added':>7s} "
              f"{'func mW':>8s} {'1.067 GHz':>10s} {'1.2 GHz':>8s} {'shift/func':>10s}")
    for name, shift, func, low, high in rows:
        print(f"{name:6s} {shift['total_mw']:9.3f} {shift.get('cells_mw', 0):8.3f} {shift.get('blocks_mw', 0):8.3f} "
              f"{shift.get('macros_liberty_mw', 0):8.3f} {shift.get('macros_added_mw', 0):7.3f} "
              f"{func['total_mw']:8.3f} {low:10.2f} {high:8.2f} {shift['total_mw'] / low:10.3f}")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"shift-power: {'FAIL' if failures else 'PASS'} (estimate: the macros' views are typical only)")
    return 1 if failures else 0


# ------------------------------------------------------------------------------
# IR verdict
# ------------------------------------------------------------------------------
def command_ir(arguments):
    explained = {}
    for entry in arguments.explained:
        key, _, reason = entry.partition("=")
        explained[key] = reason
    failures = []
    scaled = {}
    print(f"{'level':6s} {'rail':5s} {'sign-off %':>10s} {'func %':>8s} {'ratio':>6s} {'shift %':>8s} "
          f"{'scaled %':>9s} {'share':>6s}  ratio verdict")
    for entry in arguments.level:
        name, report, limits, func_paths, shift_paths = entry.split(",")
        try:
            share = share_of(limits)
            _, _, _, signoff = drops_of(report)
            func = {}
            shift = {}
            for path in func_paths.split(":"):
                func.update(read_drops(path))
            for path in shift_paths.split(":"):
                shift.update(read_drops(path))
        except Failure as failure:
            failures.append(f"{name}: {failure}")
            continue
        for rail in sorted(signoff):
            if rail not in func or rail not in shift:
                failures.append(f"{name} {rail}: no drop from the script")
                continue
            if func[rail][0] <= 0:
                failures.append(f"{name} {rail}: the script's functional drop is zero")
                continue
            ratio = signoff[rail] / func[rail][0]
            value = shift[rail][0] * ratio
            scaled.setdefault(rail, {})[name] = value
            key = f"{name}:{rail}"
            if RATIO_RANGE[0] <= ratio <= RATIO_RANGE[1]:
                verdict = "in range"
            elif key in explained:
                verdict = f"explained exception: {explained[key]}"
            else:
                verdict = "FAIL"
                failures.append(f"{name} {rail}: ratio {ratio:.3f} outside {RATIO_RANGE[0]} to {RATIO_RANGE[1]} "
                                "and not explained")
            print(f"{name:6s} {rail:5s} {signoff[rail]:10.4f} {func[rail][0]:8.4f} {ratio:6.3f} "
                  f"{shift[rail][0]:8.4f} {value:9.4f} {share:6.2f}  {verdict}")
            if value > share:
                failures.append(f"{name} {rail}: shift drop {value:.4f}% over its share of {share:.2f}%")

    print()
    names = [entry.split(",")[0] for entry in arguments.level]
    for rail in sorted(scaled):
        if len(scaled[rail]) != len(names):
            continue
        total = sum(scaled[rail].values())
        print(f"sum {rail}: {total:.4f}% (limit {arguments.total_pct:.2f}%)")
        if total > arguments.total_pct:
            failures.append(f"{rail}: shift sum {total:.4f}% over {arguments.total_pct:.2f}%")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"shift-ir: {'FAIL' if failures else 'PASS'} (estimate: the macros' views are typical only)")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift power and IR drop against sign-off")
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources", help="power.sources of a layout file as a point list")
    sources.add_argument("--layout", required=True)
    sources.add_argument("--out", required=True)

    macros = commands.add_parser("macros", help="sign-off's added macro power from a limits file")
    macros.add_argument("--limits", required=True)

    power = commands.add_parser("power", help="shift power beside sign-off's functional power")
    power.add_argument("--level", action="append", required=True,
                       metavar="NAME,SHIFT,FUNC,ACTIVITY_LOG,CHAINS_LOG,REPORT_1067,REPORT_1200")
    power.add_argument("--loads", type=int, required=True)
    power.add_argument("--period", type=float, required=True)

    ir = commands.add_parser("ir", help="shift IR drop on sign-off's scale")
    ir.add_argument("--level", action="append", required=True,
                    metavar="NAME,REPORT,LIMITS,FUNC_SUMMARIES,SHIFT_SUMMARIES")
    ir.add_argument("--total-pct", type=float, required=True)
    ir.add_argument("--explained", action="append", default=[], metavar="LEVEL:RAIL=REASON")

    arguments = parser.parse_args()
    handler = {"sources": command_sources, "macros": command_macros,
               "power": command_power, "ir": command_ir}[arguments.command]
    try:
        return handler(arguments)
    except Failure as failure:
        print(f"FAIL {failure}")
        print(f"shift-{arguments.command}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
