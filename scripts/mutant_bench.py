# ==============================================================================
# mutant_bench.py : testbench runs on listed RTL mutants
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

RUNS = ["workload", "kvals", "traffic", "stall", "clearbits", "specials", "malformed",
        "core_reset", "cfg_reset", "resets", "registers", "interrupt"]

TILE_RESET_LINE = "for (int r = 0; r < ROWS; r++) op_accumulate_row[r] <= OP_IDLE;"
TILE_ENABLE_LINE = "assign array_clock_enable = array_en | !rst_n;"

# Survivors of the release 1.5 sign-off record, by level and number. Each
# names the module copy it changes, the instance that takes the copy, and
# the edit. A row left out of reset is written as that row's reset write
# skipped, which is what a disabled or misaddressed write port amounts to.
MUTANTS = {
    "tile-8":   ("tile", 0, TILE_RESET_LINE,
                 "for (int r = 0; r < ROWS; r++) if (r != 7) op_accumulate_row[r] <= OP_IDLE;"),
    "tile-90":  ("tile", 0, TILE_RESET_LINE,
                 "for (int r = 0; r < ROWS; r++) if (r != 0) op_accumulate_row[r] <= OP_IDLE;"),
    "tile-103": ("tile", 0, TILE_RESET_LINE,
                 "for (int r = 0; r < ROWS; r++) if (r != 1) op_accumulate_row[r] <= OP_IDLE;"),
    "tile-93":  ("tile", 0, TILE_ENABLE_LINE, "assign array_clock_enable = array_en | !1'b1;"),
    "gemm-10":  ("strip", 7, "    tile_reset_n <= reset_n;", "    tile_reset_n <= 1'b1;"),
    "gemm-29":  ("tile", 2, TILE_RESET_LINE,
                 "for (int r = 0; r < ROWS; r++) op_accumulate_row[r == 2 ? 6 : r] <= OP_IDLE;"),
    "gemm-99":  ("tile", 3, TILE_ENABLE_LINE, "assign array_clock_enable = array_en | rst_n;"),
    "gemm-108": ("tile", 0, TILE_RESET_LINE,
                 "for (int r = 0; r < ROWS; r++) if (r != 5) op_accumulate_row[r] <= OP_IDLE;"),
    # Caught in the same record, to show that the script catches a mutant
    "tile-19":  ("tile", 0, "    if (!rst_n) begin\n      op_west <= OP_IDLE;",
                 "    if (rst_n) begin\n      op_west <= OP_IDLE;"),
}

MODULES = {"tile": ("lamphun_tile", "u_tile", "g_tile"), "strip": ("lamphun_feed_strip", "u_strip", "g_strip")}


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise SystemExit(f"{where}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


# The mutant module goes to one generate index only, so that the change
# stays in the one instance that sign-off changed.
def apply_mutant(rtl, name):
    kind, index, old, new = MUTANTS[name]
    module, instance, block = MODULES[kind]
    source = os.path.join(rtl, f"{module}.sv")
    text = open(source).read()
    text = replace_once(text, old, new, source)
    text = replace_once(text, f"module {module} ", f"module {module}_mutant ", source)
    open(os.path.join(rtl, f"{module}_mutant.sv"), "w").write(text)

    top = os.path.join(rtl, "lamphun_gemm.sv")
    text = open(top).read()
    pattern = re.compile(rf"^(\s*){module} {instance} \((.*?)^\s*\);\n", re.S | re.M)
    found = pattern.search(text)
    if not found:
        raise SystemExit(f"{top}: no instance {instance} of {module}")
    indent, ports = found.group(1), found.group(2)
    loop = "tile"
    replacement = (f"{indent}if ({loop} == {index}) begin : g_mutant\n"
                   f"{indent}  {module}_mutant {instance} ({ports}{indent}  );\n"
                   f"{indent}end else begin : g_original\n"
                   f"{indent}  {module} {instance} ({ports}{indent}  );\n"
                   f"{indent}end\n")
    text = text[:found.start()] + replacement + text[found.end():]
    open(top, "w").write(text)
    return os.path.join(rtl, f"{module}_mutant.sv")


def bench_files(rtl, extra):
    files = []
    for line in open(os.path.join(ROOT, "tests", "bench_files.f")):
        line = line.strip()
        if not line:
            continue
        if line.startswith("rtl/"):
            files.append(os.path.join(rtl, os.path.basename(line)))
        else:
            files.append(os.path.join(ROOT, line))
    return files + extra


def build(work, files, jobs):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "lamphun_gemm_tb",
               "--Mdir", os.path.join(work, "obj"), "-o", "bench", "-j", str(jobs),
               "-CFLAGS", "-O1"] + files
    with open(os.path.join(work, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"{work}: bench build failed, see build.log")
    return os.path.join(work, "obj", "bench")


# A run passes when its last line is BENCH PASS and it printed no failure,
# as sign-off reads it.
def run(binary, work, test, period, start, seed, limit):
    log_path = os.path.join(work, f"{test}.start{start}.log")
    command = [binary, f"+verilator+seed+{seed}", f"+verilator+rand+reset+{start}", f"+test={test}",
               f"+period_ns={period}"]
    began = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return test, "hang", time.time() - began
    lines = [line.rstrip() for line in open(log_path, errors="replace")
             if line.strip() and not line.startswith("- ")]
    failed = any("BENCH FAIL" in line or "%Error" in line for line in lines)
    passed = status == 0 and not failed and bool(lines) and lines[-1] == "BENCH PASS"
    return test, "pass" if passed else "fail", time.time() - began


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", required=True, help="none, or a name from the table")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", default=",".join(RUNS))
    parser.add_argument("--period", default="0.937")
    parser.add_argument("--starts", default="1,2", help="Verilator start states: 0 zeros, 1 ones, 2 random")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, default=120, help="seconds a run may take before it counts as a hang")
    args = parser.parse_args()

    if args.mutant != "none" and args.mutant not in MUTANTS:
        raise SystemExit(f"unknown mutant {args.mutant}; known: {', '.join(MUTANTS)}")
    work = os.path.abspath(args.out)
    shutil.rmtree(work, ignore_errors=True)
    rtl = os.path.join(work, "rtl")
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    extra = [apply_mutant(rtl, args.mutant)] if args.mutant != "none" else []

    binary = build(work, bench_files(rtl, extra), args.jobs)
    tests = [test for test in args.runs.split(",") if test]
    starts = [int(start) for start in args.starts.split(",")]
    jobs = [(test, start) for start in starts for test in tests]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(binary, work, job[0], args.period, job[1], 1, args.limit) + (job[1],), jobs))

    caught = []
    for test, verdict, seconds, start in results:
        print(f"{args.mutant:9s} test={test:11s} start {start}  {verdict:4s}  {seconds:6.1f} s")
        if verdict != "pass":
            caught.append(f"{test}/{start}")

    # The unchanged design must pass every run; a mutant must fail one.
    if args.mutant == "none":
        print(f"none: {len(results) - len(caught)} of {len(results)} runs pass")
        return 0 if not caught else 1
    if caught:
        print(f"{args.mutant}: caught by {', '.join(caught)}")
        return 0
    print(f"{args.mutant}: survived all {len(results)} runs")
    return 1


if __name__ == "__main__":
    sys.exit(main())
