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

**Release 1.7.** Neither speed grade is signed off in full by the
specification's definition, by 0.2 ps: flat timing across the levels reads
the operand port's hold at FF at -0.2 ps on sign-off's extraction, in both
modes at both grades (r10), where the top's own sign-off reads +4.4 ps.
Every other check passes. That miss is listed (`signoff/pending`,
`runs/clock_alignment.rst`, section 4.4).
The tile's layout is rebuilt from placement on release 1.5's synthesized
netlist, with the RTL frozen at commit `2028534`, and the top on it.
Each scan chain now ends in an AND gate with `test_mode` beside its port
buffer, so the scan outputs are 0 in functional operation as the RTL ties
them, and the four-state check passes on both routed netlists
(`runs/scan_outputs.rst`).
The tile has a clock tree of its own, built by a script from its
floorplan: 155.1 ps of insertion delay at SS and 97.8 ps at FF, a ratio of
0.631, against 231.2 ps and 0.551 (tc05, `runs/tile_clock.rst`).
The top's tree reaches each tile's clock pin 51 to 65 ps ahead of its aim,
stages of each tile's own add the rest, and each stage's threshold is set
on the routed top from the flat session's measurement, so that every
tile's registers are clocked within 3.5 ps of the top's at SS and at FF
(`runs/clock_alignment.rst`).
The three array clock mutants that release 1.6 could not prove are now
proved by k-induction (m08, `runs/proofs_1.7.rst`).
All four configurations gave SIGNOFF PASS with `--record` (s16, s18) and
with `--release` in a fresh clone (r10 and r10b); `make views` in the same
clone wrote 40 views with every read-back passing (v09;
`runs/release_1.7.rst`).
Release 1.7 is commit `cd5d5a0`; r10 ran on a fresh clone of `3bcb15a`,
brought forward to `759cbe2` for the top's runs and to `12e9583` for the
SLVT leakage step, and the later commits change documents alone.

![Routed tile of release 1.7, with its eight spare groups](doc/lamphun_tile_routed.png)

**Earlier releases.** Release 1.6 (commit `f728f89`) took each tile's
clock lead from the tile's extraction and added the shift power analysis
and the tests of the surviving mutants (`runs/release_1.6.rst`).
Release 1.5 (commit `38d831e`) added the 1.2 GHz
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

Every figure below comes from the release 1.7 layouts: the tile's (p07,
signed off in s16, its clock tree in tc05) and the top's (k21, signed off
in s18), with the release run (r10), the hold census (a16) and the views
(v09); s19 signed both levels off again at both grades on layouts rebuilt
equal to them, and gives the top's power at 1.2 GHz.
The RTL is frozen at commit `2028534`, and the tile's synthesized netlist
is release 1.5's.

## Targets and results

The table gives each target of the specification against the figures of
the release 1.7 layouts, at each speed grade where the figure depends on
the grade, and the run that made them. Slacks are at SS for setup and FF
for hold.

| Target | Specification | 1.067 GHz grade | 1.2 GHz grade | Run |
|---|---|---|---|---|
| Clock, core_clk | 0.937 ns or 0.833 ns at SS 0.63 V 100 C | tile setup +18.0 ps, hold +18.1 ps; top setup +159.6 ps, hold +4.4 ps | tile setup +18.0 ps, hold +18.1 ps; top setup +55.6 ps, hold +4.4 ps | s16, s18 |
| Flat timing across the levels | setup and hold met in both modes | setup +123.1 ps; hold -0.2 ps at FF on the operand port, a listed miss (f11: -2.0 ps) | setup +19.1 ps; hold -0.2 ps, a listed miss | r10 |
| Tiles clocked with the top | each tile's registers and the flat reference within 5 ps of the top's at SS and at FF | tiles -0.8 ps at SS (largest -3.5 ps) and -2.0 ps at FF (largest -3.5 ps); flat reference -1.7 and -2.4 ps (release 1.6: +17.9 ps at SS, a miss) | the same layout | r10 |
| The tile's clock tree | at most 165 ps at SS, FF-to-SS ratio 0.60 to 0.64, skew at most 20 ps | 155.1 ps at SS and 97.8 ps at FF, ratio 0.631 (0.625 placed), skew 8.7 ps (release 1.6: 231.2 ps, 0.551) | one layout | tc05 |
| Compute cycles, 8 x 40 block at K = 64 | 1,792 | 1,792 (1.68 us) | 1,792 (1.49 us) | bench `test=workload`, s18 |
| Bit-exact to the model | every result | 12 of 12 bench runs on the RTL and both netlists | the same at 0.833 ns | sign-off bench and gatesim, s18 |
| Setup / hold uncertainty, OCV | 28 ps / 8 ps, 5% | in both levels' SDC, sign-off `sdc` passes | the same | s16, s18 |
| Skew within core_clk | 100 ps over the top and all tiles; adjacent tiles within 15 ps | top and tiles 25.5 ps at SS, 31.1 ps at FF; adjacent tiles within 6.4 and 5.4 ps (release 1.6: 43.7 and 32.2 ps) | the same layout, the same figures | r10 |
| Operand, result and register ports | 470 ps, 420 ps, 1.0 ns on cfg_clk outside | 439 ps and 489 ps inside; sign-off `sdc` and `slack` pass | 335 ps and 385 ps inside; sign-off `sdc` and `slack` pass | s18 |
| Tile edge ports | 349 ps inside each side of the hop | 560 ps outside, hop reserve 191 ps | 456 ps outside, hop reserve 87 ps | s16 |
| Tile utilization and outline | 60% (59 to 61%), release 1.4's outline and pins | 60.4% after routing with the spares (release 1.6: 60.7%); die 52.890 x 88.513 um; 316 pins equal release 1.4's | one layout | r10 |
| Top outline and pins | release 1.4's, at most 89,500 um2 | 88,180.8 um2 (574.992 x 153.36 um); 703 pins equal release 1.4's | one layout | s18, r10 |
| Static IR drop | 3% per rail: 0.75% tile, 2.25% top | tile 0.205% / 0.216%, top 1.477% / 1.294%, sum 1.682% / 1.510% (VDD / VSS) | tile 0.230% / 0.243%, top 1.654% / 1.452%, sum 1.884% / 1.695% | s16, s18, r10 |
| Power (workload, TT) | judged at each grade's own clock | tile 6.94 mW; top 146.1 mW with the tiles and macros | tile 7.78 mW; top 163.7 mW with the tiles and macros | s16, s18, s19 |
| Scan shift power and IR (TT, 5.0 ns) | each level within its IR share, sum within 3% per rail, on sign-off's scale | tile 2.66 mW, top 45.67 mW; tile 0.059% / 0.063%, top 0.642% / 0.627%, sum 0.701% / 0.690%; estimates | the same, with the 1.2 GHz records' ratios | r10 |
| SLVT share | at most 35% at each level | tile 14.0%, top 9.1%; SLVT adds 19.9 uW of leakage a tile and 55.1 uW at the top at TT | one layout | r10 |
| Operation-code copies | one per row, kept by synthesis | 16 of 16 in the synthesized and routed tile; both merge faults caught | one layout | r10 |
| Channels, layers, keep-out, hop nets | at most 10 um; tile M1-M6, top M1-M7; 30 x 30 um clear; straight | 8.022 um, no cells; no shape above the layers; keep-out clear; hop nets straight on M4 | one layout | r10 |
| DRC and LVS | no class of error beyond a stock block's | both pass at both levels | the same | s16, s18 |
| Hold buffers | top at most 1,100 | top 1,078, tile 542 (release 1.6: 850 and 532) | one layout | a16 |
| Top global route | under 100 over-full edge tracks | 72, none short of tracks (release 1.6: 40) | one layout | k21 |
| Spare groups | tile 8, top 58 by the plan, each within 0.5 um of its point; every logic cell within 25 um | tile 8, top 58, all free; floorplan and scan check with the spare rules pass | one layout | r10 |
| Equivalence | each routed netlist equal to its RTL, scan outputs included with `test_mode` at 0 | both levels equivalent, with and without the scan outputs; sign-off `equiv` and `rtl` pass | the same | s18, r10 |
| Four-state | outputs known after reset | RTL, synthesized and routed netlists of both levels pass | the same | r10 |
| Scan | 50 chains of at most 700, shift through every chain; scan outputs 0 while `test_mode` is 0 | tile 618, 618, 618, 616; top 17 core_clk chains of 682 or 683 and chain 49 of 236; 4 and 50 chains shift, and every chain fails with `test_mode` at 0 | one layout | r10 |
| Hand-over | one set of views, SDC of each grade | 40 views, 57 of 57 checks and read-backs; the top on the tile's views setup +159.8 ps at SS, hold +4.3 ps at FF; views-boundary 0 differences beyond the clock uncertainty | the same views with `*_1200.*.sdc`; setup +55.8 ps, hold +4.3 ps; views-boundary 0 differences | v09 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | s16, s18 |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 18 of 20; tile 29 of 30, 17 of 20; eight survivors listed | the same | s16, s18 |

## What is open

All four configurations give SIGNOFF PASS, and every project check of
`make signoff` passes but flat timing, whose hold at FF misses by 0.2 ps on
the operand port.
`signoff/pending` lists three misses of the project's own checks, none of
them a sign-off item:

- `flat_timing`: hold at FF -0.2 ps on the operand port
  (`s_axis_op_tdata[140]` into `input_data[140]`) in both modes at both
  grades on sign-off's extraction (r10). The flat reference lies 2.4 ps
  ahead of the top's own at FF, which the top's own sign-off does not see.
  Hold repair at 15, 20 and 30 ps gave -2.0 ps, -0.2 ps and a closed hold
  for 11,400 hold buffers, ten times the limit (f11, r10, k22).
- `mutant_bench` and `reset_proofs`: eight mutants of sign-off's draw
  survive, in the row copies' reset and write, the array clock enable's
  reset term and strip 7's `tile_reset_n`. None changes an output of the
  top, so no test kills them, though the bench resets the core at random
  points of random blocks (m05). Five are proved for 48 cycles under the
  top's drive of a tile (m07, `runs/tests_1.6.rst`). The three array clock
  mutants are proved by the steps of their argument, each by k-induction
  and so without a bound, and the tiles east of mutant 93 with them, since
  its east code does differ for two enabled cycles after a reset (m08,
  `runs/proofs_1.7.rst`); `make reset-proofs` still fails on their bounded
  proofs, whose rule for tile 93's east code is false.

The records also list these limits and weaknesses:

- The operand port's hold at FF is the narrowest margin: +4.4 ps in the
  top's own sign-off (s18) and -0.2 ps in the flat session (r10). Its
  window is set by the top's clock latency, since no common clock path is
  credited between the budget's reference register and the port's
  registers, and hold repair aims at 20 ps to keep it open
  (`runs/clock_alignment.rst`, section 4.4).
- The tiles are aligned with the top by each stage's threshold, chosen
  from the flat session on the extracted layout (`TILE_CLOCK_STAGE_FLAVOURS`
  in the top's settings). A change to the top ahead of its routing moves
  the stages, and the setting must then be measured again
  (`scripts/tile_clock_trim.py`); the flow stops on a stage that the
  setting names and the layout lacks.
- The top's tree reaches the tiles' pins 75 ps ahead of its own balance by
  a negative latency on each pin, which makes it some 50 ps deeper than it
  would be on the tile's view alone.
- The tile's synthesis is aimed at 1.04 times the period to fit the 61%
  ceiling.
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
`make tile-clock-reports` reports the tile's clock tree, and
`python3 scripts/tile_clock_trim.py --ss DIR --ff DIR` picks the top's stage
thresholds from the two corners' folders of `make clock-alignment`.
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
