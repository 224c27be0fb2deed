# ==============================================================================
# reset_steps.py : array clock mutants proved step by step by induction
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(__file__))
from mutant_bench import MUTANTS, ROOT, replace_once  # noqa: E402
from reset_proof import GATE_AS_ENABLE, TILE_FILES, gate_as_enable, stop_tree  # noqa: E402

# Harness settings of each proof. The downstream proof takes the tile as it
# is, fed the codes that a mutant further west may send it.
PROOFS = {
    "tile-93":    "-DCLOCK_STOPPED",
    "gemm-99":    "-DCLOCK_FREE -DEAST_EQUAL",
    "gemm-10":    "-DCLOCK_STOPPED -DMUTANT_RESET_STUCK -DLAST_TILE",
    "downstream": "-DDOWNSTREAM",
    "tile-19":    "-DCLOCK_STOPPED",
}

STEPS = ["drive", "codes", "products", "emit", "outputs"]
REACH = len(STEPS) + 1


def write_changed(work, name):
    text = open(os.path.join(ROOT, "rtl", "lamphun_tile.sv")).read()
    if name in MUTANTS and MUTANTS[name][0] == "tile":
        _, _, old, new = MUTANTS[name]
        text = replace_once(text, old, new, "lamphun_tile.sv")
    text = replace_once(text, "module lamphun_tile ", "module lamphun_tile_mutant ", "lamphun_tile.sv")
    open(os.path.join(work, "lamphun_tile_mutant.sv"), "w").write(text)


def prepare(work, name):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for path in TILE_FILES + ["formal/reset_steps.sv"]:
        shutil.copy(os.path.join(ROOT, path), work)
    write_changed(work, name)
    for file in ["lamphun_tile_cell.sv", "lamphun_tile.sv", "lamphun_tile_mutant.sv"]:
        gate_as_enable(os.path.join(work, file))
    open(os.path.join(work, "ICGx1_ASAP7_75t_R.sv"), "w").write(GATE_AS_ENABLE)


# Each step is proved by k-induction with the steps before it assumed, so a
# pass holds for every cycle after power-up, not only to a bound.
def run_step(work, name, step, args):
    names = [os.path.basename(path) for path in TILE_FILES] + ["lamphun_tile_mutant.sv"]
    earlier = " ".join(f"n:*{label}_*" for label in STEPS[:step - 1])
    later = " ".join(f"n:*{label}_*" for label in STEPS[step:])
    task = f"step{step}"
    mode, depth = (args.mode, args.depth) if step < REACH else ("cover", args.reach_depth)
    sby = f"""[options]
mode {mode}
depth {depth}

[engines]
{args.engine}

[script]
read_slang {PROOFS[name]} --top reset_steps {' '.join(names)} reset_steps.sv
prep -top reset_steps
flatten
{f'chformal -assert2assume {earlier}' if earlier else ''}
{f'chformal -remove {later}' if later else ''}
{'chformal -cover -remove' if step < REACH else ''}
memory_map
opt_clean
setundef -init -zero
opt -full
opt_merge -share_all
opt_clean
cutpoint t:$mul
opt_clean

[files]
{chr(10).join(names + ['reset_steps.sv'])}
"""
    open(os.path.join(work, f"{task}.sby"), "w").write(sby)

    start = time.time()
    process = subprocess.Popen(["sby", "-f", f"{task}.sby"], cwd=work,
                               stdout=open(os.path.join(work, f"{task}.log"), "w"), stderr=subprocess.STDOUT)
    try:
        status = process.wait(timeout=args.limit)
    except subprocess.TimeoutExpired:
        stop_tree(process.pid)
        return "UNDECIDED", time.time() - start
    status_file = os.path.join(work, task, "status")
    verdict = open(status_file).read().split()[0] if os.path.exists(status_file) else "ERROR"
    if status != 0 and verdict == "PASS":
        verdict = "ERROR"

    # The first property that failed or was reached, and at which cycle
    log = open(os.path.join(work, f"{task}.log")).read()
    failed = re.search(r"failed assertion reset_steps\.(\S+) at \S+(?: step (\d+))?", log)
    reached = re.search(r" reached cover statement reset_steps\.(\S+) at \S+ step (\d+)", log)
    if mode == "cover":
        verdict += f" {reached.group(1)} at cycle {reached.group(2)}" if reached else " not reached"
    elif failed and verdict != "PASS":
        verdict += f" {failed.group(1)}" + (f" at cycle {failed.group(2)}" if failed.group(2) else " in induction")
    return verdict, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--proof", required=True, choices=sorted(PROOFS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", default="prove", choices=["prove", "bmc"])
    parser.add_argument("--depth", type=int, default=3, help="induction length, or bound for bmc")
    parser.add_argument("--engine", default="smtbmc yices")
    parser.add_argument("--limit", type=int, default=2400, help="seconds before a step counts as undecided")
    parser.add_argument("--reach-depth", type=int, default=48, help="bound of the reach check, core_clk cycles")
    parser.add_argument("--steps", default=f"1-{REACH}", help="first and last step, the ones before assumed")
    parser.add_argument("--define", default="", help="further harness settings")
    args = parser.parse_args()

    work = os.path.abspath(args.out)
    prepare(work, args.proof)
    PROOFS[args.proof] += f" {args.define}" if args.define else ""

    first, last = (int(value) for value in args.steps.split("-"))
    passed = True
    for step in range(first, last + 1):
        label = STEPS[step - 1] if step < REACH else "reach"
        if not passed:
            print(f"{args.proof}: step {step} {label}: not run")
            continue
        verdict, seconds = run_step(work, args.proof, step, args)
        if verdict == "PASS" and args.mode == "prove":
            verdict += f" unbounded, induction length {args.depth}"
        elif verdict == "PASS" and args.mode == "bmc":
            verdict += f" to {args.depth} core_clk cycles"
        print(f"{args.proof}: step {step} {label}: {verdict}, {seconds:.0f} s", flush=True)
        passed = verdict.startswith("PASS")
    print(f"{args.proof}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
