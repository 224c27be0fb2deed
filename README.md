# Lamphun-GEMM

Lamphun-GEMM is an FP64 matrix-multiply engine that emulates double
precision with scaled INT8 digit products.
One block computes an 8 x 40 tile of C = A x B with K up to 64 in 1,792
compute cycles, bit-exact to the reference model, on ASAP7 at 1.067 GHz
or, in its second speed grade, at 1.2 GHz.
It is hardened in two levels: `lamphun_tile`, an 8 x 5 array of digit
multiply-accumulate cells placed eight times, and the top `lamphun_gemm`
with the AXI4-Stream operand and result ports, converter, sequencer, B feed,
normalizer, register port and 13 SRAM macros.
An interrupt output, `reg_irq`, signals the event flags that software
enables, a completion flag among them.

![Routed top: west logic and the two memory columns at the west end, eight tiles on the south edge, nine B macros in the north band with the keep-out between tiles 3 and 4](doc/lamphun_gemm_routed.png)

**Release 1.6.** Neither speed grade is signed off in full by the
specification's definition. Both give SIGNOFF PASS in their two
configurations, and both now pass flat timing across the levels in both
modes at SS and FF, which release 1.5 missed at 1.2 GHz by 3.5 ps. But at
both periods the four-state check fails on the routed netlists (on
`scan_out` alone), the tiles' clock alignment misses its 5 ps target, and
eight mutants survive with three of their proofs undecided; these stand as
listed misses (below, and `signoff/pending`).
The tile's layout and the RTL are release 1.5's.
The top's clock-tree stage now takes each tile's lead from the tile's own
extraction (231.2 ps at SS) instead of a 190 ps constant, and hangs RVT
stages, the cells of the tile's root path, at each tile's clock pin.
The tiles' registers now come 17.9 ps after the top's at SS and 2.5 ps
before them at FF (release 1.5: 47.2 and 10.9 ps), so the flat session's
port budgets count from a reference 9.9 ps later at SS than the top's own,
against 25.6 ps (k01, k07; `runs/clock_alignment.rst`).
Closing the last 18 ps needs the tiles' pins earlier than the top's tree
reaches them; the runs that did it (k02 to k05) deepened the top's tree,
left the tiles 16 to 35 ps early at FF and cost the operand port its hold
in the top's own sign-off, so they were not kept.
Scan shift power and its static IR drop are now analysed at both levels
(`make shift-power shift-ir`, `runs/shift_power.rst`), the bench resets the
core at random points of random blocks, and the four-state check also runs
both routed netlists (`runs/tests_1.6.rst`).
All four configurations gave SIGNOFF PASS with `--record` (s14, s15) and
again with `--release` in a fresh clone (r09), where 27 of the 29 steps of
`make signoff` passed; the two that failed are the listed misses of the
routed four-state check and the clock alignment.
Release 1.6 is commit `f728f89`: r09 ran on a fresh clone of `4738c25`,
from which `f728f89` differs only in documents and records. `make views` in the same clone wrote 40 views with 48 of 48
read-backs (v08; `runs/release_1.6.rst`).

![Routed tile of releases 1.5 and 1.6](doc/lamphun_tile_routed.png)

**Earlier releases.** Release 1.5 (commit `38d831e`) added the 1.2 GHz
grade on one layout of each level, with the tile's operation code held
once per row (`runs/speed_grade.rst`, `runs/release_1.5.rst`).
Release 1.4 (commit `bc1ae39`) made the low byte of
`ID` the register map's revision as a metal-only fix on release 1.3's
routed top, with five spare cells (`runs/eco_id.rst`, `runs/release_1.4.rst`).
Release 1.3 (commit `486d4b5`) placed spare cells in the base layers of both
levels and took release 1.2's interrupt ECO into the sources
(`runs/spares.rst`, `runs/release_1.3.rst`).
Release 1.2 is commit `6502f72`, release 1.1 commit `9c43331` and release
1.0 commit `3fb51af` (`runs/release_1.2.rst`, `runs/release_1.1.rst`,
`runs/release_1.0.rst`).
Each builds from its commit with `make signoff`.
Sign-off's lock comparison in such a rebuild compares the commit with the
current lock, which holds the four limits files alone: releases before 1.5
lack the two 1.2 GHz limits and fail it, as `signoff lock` showed in a
clone of `bc1ae39` during release 1.5's work; that clone's other checks
passed in r07 and were not run again.
Chip integration starts from the integration notes, `doc/integration.rst`.

![Spare groups of the top and their 25 um reach, over the routed logic](doc/lamphun_gemm_spares.png)

Every figure below comes from the release 1.6 layouts: the tile's (p05,
release 1.5's, signed off again in s14) and the top's (k06, signed off in
s15), with the flat checks at both grades (f10), the clock alignment
(k07), the hold census (a15), the release run (r09) and the views (v08).
Figures that the top's rebuild did not change are release 1.5's runs (c02,
s12).
The RTL is frozen at commit `2028534`, whose only RTL change after the
per-row operation code (`e9536c0`, `runs/speed_grade.rst`, section 2) is a
comment; both synthesized netlists were checked unchanged by it.

## Targets and results

The table gives each target of the specification against the figures of
the release 1.6 layouts, at each speed grade where the figure depends on
the grade, and the run that made them. Slacks are at SS for setup and FF
for hold.

| Target | Specification | 1.067 GHz grade | 1.2 GHz grade | Run |
|---|---|---|---|---|
| Clock, core_clk | 0.937 ns or 0.833 ns at SS 0.63 V 100 C | tile setup +17.5 ps, hold +17.5 ps; top setup +130.8 ps, hold +6.6 ps | tile setup +17.5 ps, hold +17.5 ps; top setup +26.8 ps, hold +6.6 ps | s14, s15 |
| Flat timing across the levels | setup and hold met in both modes | setup +118.6 ps, hold +4.2 ps | setup +14.6 ps, hold +4.2 ps (release 1.5: -3.5 ps, a miss) | f10 |
| Tiles clocked with the top | each tile's registers and the flat reference within 5 ps of the top's at SS | tiles +17.9 ps (largest +24.8 ps), flat reference +9.9 ps at SS; -2.5 ps and -1.9 ps at FF; a listed miss | the same layout | k07 |
| Compute cycles, 8 x 40 block at K = 64 | 1,792 | 1,792 (1.68 us) | 1,792 (1.49 us) | bench `test=workload`, s15 |
| Bit-exact to the model | every result | 12 of 12 bench runs on the RTL and both netlists | the same at 0.833 ns | sign-off bench and gatesim, s15 |
| Setup / hold uncertainty, OCV | 28 ps / 8 ps, 5% | in both levels' SDC, sign-off `sdc` passes | the same | s14, s15 |
| Skew within core_clk | 100 ps over the top and all tiles; adjacent tiles within 15 ps | top and tiles 43.7 ps at SS, 32.2 ps at FF; adjacent tiles within 8.0 and 6.1 ps | the same layout, the same figures | f10 |
| Operand, result and register ports | 470 ps, 420 ps, 1.0 ns on cfg_clk outside | 439 ps and 489 ps inside; sign-off `sdc` and `slack` pass | 335 ps and 385 ps inside; sign-off `sdc` and `slack` pass | s15 |
| Tile edge ports | 349 ps inside each side of the hop | 560 ps outside, hop reserve 191 ps | 456 ps outside, hop reserve 87 ps; flat hops at least +406.0 ps | s14, f10 |
| Tile utilization and outline | 60% (59 to 61%), release 1.4's outline and pins | 60.7% after routing with the spares; die 52.890 x 88.513 um; 316 pins equal release 1.4's | one layout | c02, s14, r09 |
| Top outline and pins | release 1.4's, at most 89,500 um2 | 88,180.8 um2 (574.992 x 153.36 um); 703 pins equal release 1.4's | one layout | s15, r09 |
| Static IR drop | 3% per rail: 0.75% tile, 2.25% top | tile 0.165% / 0.175%, top 1.67% / 1.75%, sum 1.836% / 1.924% (VDD / VSS) | tile 0.185% / 0.196%, top 1.88% / 1.97%, sum 2.063% / 2.162% | s14, s15, r09 |
| Power (workload, TT) | judged at each grade's own clock | tile 6.96 mW; top 145.1 mW with the tiles and macros | tile 7.80 mW; top 156.0 mW | s14, s15 |
| Scan shift power and IR (TT, 5.0 ns) | each level within its IR share, sum within 3% per rail, on sign-off's scale | tile 2.70 mW, top 45.71 mW; tile 0.056% / 0.059%, top 0.637% / 0.689%, sum 0.693% / 0.748%; estimates | the same, with the 1.2 GHz records' ratios | sp04, sp05 |
| SLVT share | at most 35% at each level | tile 14.3%, top 10.4%; SLVT adds 20.7 uW of leakage a tile and 63.6 uW at the top at TT | one layout | c02, r09 |
| Operation-code copies | one per row, kept by synthesis | 16 of 16 in the synthesized and routed tile; both merge faults caught | one layout | c02, r09 |
| Channels, layers, keep-out, hop nets | at most 10 um; tile M1-M6, top M1-M7; 30 x 30 um clear; straight | 8.022 um, no cells; no shape above the layers; keep-out clear; hop nets straight on M4 | one layout | c02, r09 |
| DRC and LVS | no class of error beyond a stock block's | both pass at both levels | the same | s14, s15 |
| Hold buffers | top at most 1,100 | top 850, tile 532 (release 1.5: 674 and 532) | one layout | a15 |
| Top global route | under 100 over-full edge tracks | 40, none short of tracks (release 1.5: 67) | one layout | k06 |
| Spare groups | tile 8, top 58 by the plan, each within 0.5 um of its point; every logic cell within 25 um | tile 8, top 58, all free; floorplan and scan check with the spare rules pass | one layout | r09 |
| Equivalence | each routed netlist equal to its RTL | both levels equivalent; sign-off `equiv` and `rtl` pass | the same | s15, r09 |
| Four-state | outputs known after reset | RTL and synthesized netlists pass; both routed netlists fail on `scan_out` alone, a listed miss | the same | r09, m06 |
| Scan | 50 chains of at most 700, shift through every chain | tile 618, 618, 618, 616; top 17 core_clk chains of 682 or 683 and chain 49 of 236; 4 and 50 chains shift | one layout | r09 |
| Hand-over | one set of views, SDC of each grade | 40 views, 48 of 48 read-backs; the top on the tile's views setup +131.0 ps at SS, hold +6.6 ps at FF | the same views with `*_1200.*.sdc`; setup +27.0 ps, hold +6.6 ps | v08 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | s14, s15 |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 18 of 20; tile 29 of 30, 17 of 20; eight survivors listed | the same | s14, s15 |

## What is open

All four configurations give SIGNOFF PASS. `signoff/pending` lists five
misses of the project's own checks, none of them a sign-off item:

- `clock_alignment`: the tiles' registers are clocked 17.9 ps after the
  top's at SS (tiles 2 and 3: 24 ps) and 2.5 ps before them at FF, against
  5 ps; the flat reference comes 9.9 ps after the top's own at SS. The
  top's tree reaches the tiles' pins only 202.8 ps ahead of its mean, and
  the earlier branches that closed the gap (k02 to k05) deepened the top's
  tree and cost the operand port its hold (`runs/clock_alignment.rst`).
- `tile_clock_margin`: the tiles' stages sit on leaves that land 33 to
  42 ps after their aim, where the plan asked for 35 ps ahead of it, so the
  aim cannot be trimmed on the routed top.
- `x_check_routed`: the four-state check fails on both routed netlists on
  `scan_out` alone, whose chain-end flip-flops have no reset, where the RTL
  and the synthesized netlists tie the scan outputs to 0 (m06).
- `mutant_bench` and `reset_proofs`: eight mutants of sign-off's draw
  survive, in the row copies' reset and write, the array clock enable's
  reset term and strip 7's `tile_reset_n`. None changes an output of the
  top, so no test kills them, though the bench now resets the core at
  random points of random blocks (m05). Five are proved for 48 cycles under
  the top's drive of a tile (m07, `runs/tests_1.6.rst`). The three array
  clock mutants, whose bounded proofs did not finish, are proved by the
  steps of their argument, each by k-induction and so without a bound, and
  the tiles east of mutant 93 with them, since its east code does differ
  for two enabled cycles after a reset (m08, `runs/proofs_1.7.rst`).

The records also list these limits and weaknesses:

- The top's hold slack at FF is +6.6 ps, on the operand port's inputs, and
  flat hold +4.2 ps (s15, f10). The operand port's setup at SS and hold at
  FF share a window that the top's clock latency narrows, since no common
  clock path is credited between the budget's reference register and the
  port's registers (`runs/clock_alignment.rst`, section 2).
- The tile's synthesis is aimed at 1.04 times the period to fit the 61%
  ceiling; the routed tile is at 60.7%, 0.3 points under it.
- The supply pins of the top's abstract are listed last, as in release
  1.3, and first in release 1.4's; the pin comparison notes their order
  and judges their geometry.
- The plan's grid of spare groups left cells of the top beyond 25 um, so
  the top carries 15 groups more than the plan (`runs/spares.rst`,
  section 3).
- Shift power and its IR drop are estimates: the simulation has no cell
  delays, so glitch power and the dynamic drop at each shift edge are left
  out, and the macros' shift power scales sign-off's macro figures by their
  enables' duty, an assumption (`runs/shift_power.rst`).
- The SRAM macros' cells in the GDS are empty, and their timing views are
  typical only, so their timing, power and IR drop are estimates
  (integration notes, sections 10 and 11).
- The stand-alone SDC's port delays hold for the delivered layouts only.

## Building and testing

The project needs the `signoff` command installed on the build machine, the
ASAP7 platform of OpenROAD-flow-scripts in `/opt/orfs/flow`, Verilator,
OpenROAD, OpenSTA, KLayout and the tools named in `tools/README.rst`, which
lists every tool and the step it runs.

The test command, which CI runs, is:

    make ci

It runs the model's own checks, regenerates the test cases and compares
them, runs sign-off's lock, design, bench, mutant and coverage checks on
the sources in the top's configurations of both grades, takes the tile
through global placement at the 1.2 GHz grade with its flow, floorplan and
scan checks, the spare fault test and an equivalence check, synthesizes the
top, and runs early sign-off in all four configurations.
`make signoff` builds both levels to GDS from a clean checkout at the
1.2 GHz constraints, runs each level's two configurations on the one
layout, and runs the project's own checks: floorplan and scan with the
spare rules and faults, scan shift, equivalence, the operation-code copies
and their faults, four-state on the RTL, the synthesized and the routed
netlists, flat timing, skew and the IR sum at both grades, the tiles' clock
alignment, scan shift power and IR drop at both grades with their faults,
the pin comparison with release 1.4 and the leakage that SLVT adds;
`make signoff SIGNOFF_FLAGS=--release` applies sign-off's release bars.
`make views`, after it, collects the hand-off views into `build/views/`,
with the stand-alone SDC of each grade, reads each back and writes their
checksums, and `make views-boundary CHECK_GRADE=1067` or `1200` compares
the top timed on the tile's views with flat timing (integration notes,
sections 1 to 3).
`make mutant-bench` runs the bench on the listed surviving mutants, and
`make reset-proofs` runs their bounded proofs, which take some 7 minutes
each and up to 40 for the undecided ones (`runs/tests_1.6.rst`).
`make reset-proofs-induction` proves the three array clock mutants step by
step in about 6 minutes in all (`runs/proofs_1.7.rst`).
`make help` lists the other targets.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface specification, plan review, integration notes |
| `rtl/`, `sim/` | the RTL, and the project's own simulation models of the SRAM macros and kit cells |
| `model/`, `tests/cases/` | the bit-exact reference model, and the cases it generates |
| `tb/`, `formal/` | the top-level testbench, the four-state reset check, and the harnesses of the tile's reset proofs |
| `constraints/` | SDC files by level and mode, with both speed grades' periods |
| `flow/` | floorplan, pin, power-grid, scan, clock, spare-cell and placement scripts of each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | CI and sign-off steps, the floorplan check, the scan shift script, the mutant bench and the reset proofs |
| `runs/` | the table of runs and a record of each run that decided something |
