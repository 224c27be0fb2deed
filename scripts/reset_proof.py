# ==============================================================================
# reset_proof.py : bounded proof of a tile mutant under the top's drive
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))
from mutant_bench import MUTANTS, ROOT, replace_once  # noqa: E402

# Rows that each row mutant leaves out of reset
MUTANT_ROWS = {"tile-8": 7, "tile-90": 0, "tile-103": 1, "gemm-29": 2, "gemm-108": 5}

TILE_FILES = ["sim/ICGx1_ASAP7_75t_R.sv", "rtl/lamphun_clock_gate.sv", "rtl/lamphun_tile_cell.sv",
              "rtl/lamphun_tile.sv"]


# The strip's mutant stops the tile's reset, so its proof takes the tile as
# it is, with the mutant side's reset held high by the miter.
def write_mutant(work, name):
    kind, _, old, new = MUTANTS[name]
    text = open(os.path.join(ROOT, "rtl", "lamphun_tile.sv")).read()
    if kind == "tile":
        text = replace_once(text, old, new, "lamphun_tile.sv")
    text = replace_once(text, "module lamphun_tile ", "module lamphun_tile_mutant ", "lamphun_tile.sv")
    open(os.path.join(work, "lamphun_tile_mutant.sv"), "w").write(text)
    return kind == "strip"


# The clock gate's latch holds its enable through the high phase, and the
# miter's inputs change only between edges, so a register behind a gate
# loads at an edge exactly when the enable was 1 before it. The proof
# therefore takes the gated clock as that enable and one step as one cycle.
GATE_AS_ENABLE = """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  assign GCLK = ENA | SE;
endmodule
"""


def gate_as_enable(path):
    text = open(path).read()
    text, count = re.subn(r"always_ff @\(posedge (array_clock|drain_clock)\)", r"always_ff @(posedge core_clk) if (\1)", text)
    if count == 0:
        raise SystemExit(f"{path}: no register behind a clock gate")
    if "module lamphun_tile_cell" in text:
        text = replace_once(text, "module lamphun_tile_cell (\n", "module lamphun_tile_cell (\n  input  logic              core_clk,\n", path)
        text = replace_once(text, "  logic signed [15:0] product;\n",
                            "  logic signed [15:0] product;\n  logic signed [15:0] product_value;\n\n"
                            "  assign product_value = a_digit * b_digit;\n", path)
        text = replace_once(text, "product <= a_digit * b_digit;", "product <= product_value;", path)
    else:
        text = replace_once(text, "lamphun_tile_cell mac (\n", "lamphun_tile_cell mac (\n        .core_clk      (core_clk),\n", path)
    open(path, "w").write(text)


def stop_tree(pid):
    children = []
    for entry in os.listdir("/proc"):
        try:
            if entry.isdigit() and open(f"/proc/{entry}/stat").read().rsplit(")", 1)[1].split()[1] == str(pid):
                children.append(int(entry))
        except OSError:
            continue
    for child in children:
        stop_tree(child)
    try:
        os.kill(pid, 9)
    except OSError:
        pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=48, help="core_clk cycles")
    parser.add_argument("--engine", default="smtbmc yices")
    parser.add_argument("--limit", type=int, default=3600, help="seconds before the proof counts as undecided")
    parser.add_argument("--keep-multipliers", action="store_true", help="no cut of the multipliers")
    parser.add_argument("--induction", action="store_true", help="k-induction to --depth, unbounded if it passes")
    parser.add_argument("--without-start-rule", action="store_true",
                        help="drop the rule that START comes first after a reset, which must fail")
    args = parser.parse_args()

    if args.mutant not in MUTANTS:
        raise SystemExit(f"unknown mutant {args.mutant}")
    work = os.path.abspath(args.out)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for path in TILE_FILES + ["formal/reset_miter.sv"]:
        shutil.copy(os.path.join(ROOT, path), work)
    stuck = write_mutant(work, args.mutant)
    for name in ["lamphun_tile_cell.sv", "lamphun_tile.sv", "lamphun_tile_mutant.sv"]:
        gate_as_enable(os.path.join(work, name))
    open(os.path.join(work, "ICGx1_ASAP7_75t_R.sv"), "w").write(GATE_AS_ENABLE)

    define = "-DMUTANT_RESET_STUCK -DLAST_TILE " if stuck else ""
    if args.without_start_rule:
        define += "-DWITHOUT_START_RULE "
    row = MUTANT_ROWS.get(args.mutant)
    if row is not None:
        define += f"-DMUTANT_ROW={row} "
    else:
        define += "-DCLOCK_MUTANT "
    names = [os.path.basename(path) for path in TILE_FILES] + ["lamphun_tile_mutant.sv"]
    # Both sides start from zeros, as sign-off's own proofs do, and the logic
    # they share is merged before the solver sees it. Each multiplier left
    # after the merge is then cut to a free value, which only widens what the
    # proof must hold for: the miter ties the two sides' values together only
    # where both cells multiply the same digits in the same cycle.
    mode = "prove" if "pdr" in args.engine or args.induction else "bmc"
    sby = f"""[options]
mode {mode}
depth {args.depth}

[engines]
{args.engine}

[script]
read_slang {define}--top reset_miter {' '.join(names)} reset_miter.sv
prep -top reset_miter
flatten
memory_map
opt_clean
setundef -init -zero
opt -full
opt_merge -share_all
opt_clean
{'' if args.keep_multipliers else 'cutpoint t:$mul'}
opt_clean

[files]
{chr(10).join(names + ['reset_miter.sv'])}
"""
    open(os.path.join(work, "reset.sby"), "w").write(sby)

    sby = subprocess.Popen(["sby", "-f", "reset.sby"], cwd=work, stdout=open(os.path.join(work, "sby.log"), "w"),
                           stderr=subprocess.STDOUT)
    try:
        status = sby.wait(timeout=args.limit)
    except subprocess.TimeoutExpired:
        # The solvers run in sessions of their own, so the whole tree is ended.
        stop_tree(sby.pid)
        print(f"{args.mutant}: undecided after {args.limit} s")
        return 1
    status_file = os.path.join(work, "reset", "status")
    verdict = open(status_file).read().split()[0] if os.path.exists(status_file) else "ERROR"
    reach = "unbounded" if mode == "prove" else f"to {args.depth} core_clk cycles"
    print(f"{args.mutant}: {verdict} {reach}, sby exit {status}")
    return 0 if status == 0 and verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
