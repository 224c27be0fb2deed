# Lamphun-GEMM

Lamphun-GEMM is an FP64 matrix-multiply engine that emulates double
precision with scaled INT8 digit products.
One block computes an 8 x 32 tile of C = A x B with K up to 64 in 1,792
compute cycles, bit-exact to the reference model, on ASAP7 at 1.067 GHz.
It is hardened in two levels: `lamphun_tile`, an 8 x 4 array of digit
multiply-accumulate cells placed eight times, and the top `lamphun_gemm`
with the AXI4-Stream operand and result ports, converter, sequencer, B feed,
normalizer, register port and 11 SRAM macros.

![Routed top: west logic and memory column at the west end, eight tiles on the south edge, B macros in the north band with the keep-out between tiles 3 and 4](doc/lamphun_gemm_routed.png)

**Status: SIGNOFF PASS at both levels.**
The tile gives SIGNOFF PASS on its routed layout (t04), and the routed top
gives SIGNOFF PASS on all 29 of its checks in run s04, with DRC and LVS.
The project's own checks across the levels pass: flat timing in both modes
at SS and FF, skew over all registers of 48.5 ps at SS, and an IR-drop sum
of 1.86% (`runs/lamphun_gemm_second_signoff.rst`, f02).
The RTL is frozen at commit `744828b`: a later RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/`.
The top's figures below come from commit `0b532d7` and the runs named beside
them, whose records are in `runs/`.
`make signoff` on a fresh clone of commit `3c3d5e8` rebuilt both levels and
passed all 12 of its steps with the same figures (run r01).

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core_clk | 1.067 GHz (0.937 ns) at SS 0.63 V 100 C | tile: setup +27.5 ps, hold +17.9 ps; top: setup +110.2 ps, hold +11.2 ps; flat across the levels: setup +27.5 ps at SS, hold +9.7 ps at FF | t04, s04, f02 |
| Compute cycles, 8 x 32 block at K = 64 | 1,792 | 1,792 | bench `test=workload` |
| Bit-exact to the model | every result | 11 of 11 bench runs on the RTL and both netlists | sign-off bench and gatesim, s04 |
| Setup / hold uncertainty | 28 ps / 8 ps | in both levels' SDC, sign-off `sdc` passes | t04, s04 |
| Skew within core_clk | 100 ps, top and all tiles | tile 8.3 ps; top registers 48.4 ps; top and tiles together 48.5 ps at SS and 43.0 ps at FF; adjacent tile pins within 11.6 ps at SS and 13.0 ps at FF (plan: 15 ps) | t04, s04, f02 |
| Operand stream delay | 470 ps | sign-off `sdc` and `slack` pass | s04 |
| Result stream delay | 420 ps | sign-off `sdc` and `slack` pass | s04 |
| Register port | 1.0 ns on cfg_clk | sign-off `sdc` and `slack` pass | s04 |
| Tile utilization and aspect | 60%, about 1:1.7 | 57.0% after routing, core 1:1.70 | t04, floorplan check |
| Channels between tiles | at most 10 um | 8.317 um, no cells | floorplan check on the routed top |
| Layers | tile M1-M6, top M1-M7, M8-M9 power | flow settings, floorplan check | CI, floorplan check |
| Static IR drop | 3% per rail: 0.75% tile, 2.25% top | tile 0.17% VDD, 0.19% VSS; top 1.42% VDD, 1.68% VSS; sum 1.59% VDD, 1.86% VSS | t04, s04, f02 |
| SLVT share | at most 35% at each level | tile 4.6%, top 5.4% of logic cells after routing | floorplan check on t04 and s04's layout |
| Paired east/west pins, straight hop nets | same layer and track; one layer, no jog across the channel | 130 of 130 pairs; 910 of 910 hop nets straight on M4 | floorplan check on s04's layout |
| Keep-out | 30 x 30 um, no cells, no signal wires on M1-M7 | none of either; open on M1-M7 in the LEF abstract | floorplan check on s04's layout, `make views` |
| DRC and LVS | no class of error beyond a stock block's | tile: both pass; top: both pass, no marker beyond the stock classes | t04, s04 |
| Placed cells | about 208,000 | 165,414 (top 44,310 and 8 x 15,138), below plan | s04, t04 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, s04 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, CI |

## What is open

- The design has about 165,000 placed cells against the planned 208,000:
  each tile has 15,138 against the estimate of 24,000.
  Five columns per tile would need 19 SRAM macros instead of the 11 that the
  requirements fix, so `COLUMNS_PER_TILE` stays 4 and no logic is added to
  reach a size (`runs/columns_per_tile.rst`).
- The top's LEF abstract opens the keep-out on M1 to M7, but its footprint
  stays rectangular, since the kit's technology LEF has no OVERLAP layer
  (integration notes, section 2).
- Three mutants survive, each shown to change no output
  (`runs/bench_coverage.rst`).

## Building and testing

The project needs the `signoff` command installed on the build machine, the
ASAP7 platform of OpenROAD-flow-scripts in `/opt/orfs/flow`, Verilator,
OpenROAD, OpenSTA, KLayout and the tools named in `tools/README.rst`, which
lists every tool and the step it runs.

The test command, which CI runs, is:

    make ci

It runs the model's own checks, regenerates the test cases and compares
them, runs sign-off's lock, design, bench, mutant and coverage checks, takes
the tile through global placement with its flow, floorplan and scan checks
and an equivalence check, synthesizes the top, and runs early sign-off on
both levels.
`make signoff` builds both levels to GDS from a clean checkout and runs the
whole sign-off of each and the project's own checks, and `make views`
collects the hand-off views.
`make help` lists the other targets.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface specification, plan review, integration notes |
| `rtl/`, `sim/` | the RTL, and the project's own simulation models of the SRAM macros and kit cells |
| `model/`, `tests/cases/` | the bit-exact reference model, and the cases it generates |
| `tb/` | the top-level testbench and the four-state reset check |
| `constraints/` | SDC files by level and mode |
| `flow/` | floorplan, pin, power-grid, scan, clock and placement scripts of each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | CI and sign-off steps, the floorplan check and the scan shift script |
| `runs/` | the table of runs and a record of each run that decided something |
