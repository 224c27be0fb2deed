# Lamphun-GEMM

Lamphun-GEMM is an FP64 matrix-multiply engine that emulates double
precision with scaled INT8 digit products.
One block computes an 8 x 40 tile of C = A x B with K up to 64 in 1,792
compute cycles, bit-exact to the reference model, on ASAP7 at 1.067 GHz.
It is hardened in two levels: `lamphun_tile`, an 8 x 5 array of digit
multiply-accumulate cells placed eight times, and the top `lamphun_gemm`
with the AXI4-Stream operand and result ports, converter, sequencer, B feed,
normalizer, register port and 13 SRAM macros.
An interrupt output, `reg_irq`, signals the event flags that software
enables, a completion flag among them.

![Routed top: west logic and the two memory columns at the west end, eight tiles on the south edge, nine B macros in the north band with the keep-out between tiles 3 and 4](doc/lamphun_gemm_routed.png)

**Release 1.4.** Release 1.4 makes the low byte of `ID` the register map's
revision: `ID` reads 0x4C474D02, and 0x02 names the map with `DONE`,
`IRQ_ENABLE` and `reg_irq` (interface specification, section 4.1, with the
erratum that releases 1.2 and 1.3 read 0x01).
It is a metal-only fix on release 1.3's routed top with five of its spare
cells (specification, section 14): placement, base layers, the power mesh,
the pins and the tile are release 1.3's, no cell is added, removed, moved or
resized, 13 nets are rerouted on M2 to M4, and six masks change (M2, M3,
M4, V1, V2, V3).
The RTL and scripts of release 1.3 are untouched; the change is
`eco/rtl.patch` and the bench's `eco/bench.patch`, applied to copies, and
the stage in `flow/lamphun_gemm_eco/` works on the routed top that make
rebuilds from release 1.3's sources (`runs/eco_id.rst`).
The fix was signed off with SIGNOFF PASS in s11, with a `[frozen]` table
that keeps every item of release 1.3's layout but the netlist and logic.
Release 1.4 is commit `bc1ae39`: a fresh clone of it passed
`make signoff SIGNOFF_FLAGS=--release`, 31 of 31 steps, with SIGNOFF PASS
for the tile, release 1.3's top and the fix, and `make views`, 28 views
with the top's from the fix and 26 of 26 read-backs (runs r07 and v06,
`runs/release_1.4.rst`).

![The fix's region: the used spares of spare_w05 and the two read data flops, with the 13 rerouted nets](doc/lamphun_gemm_eco_id_region.png)

**Release 1.3.** Release 1.3 is the next base-layer spin of both levels,
with the function, ports and targets of release 1.2.
Release 1.2's interrupt ECO is part of the sources, and the top is laid
out again from them by its own flow.
Both levels carry groups of spare cells in their base layers (specification,
section 13): 8 groups of 16 cells in each tile and 58 at the top, 1,952
spare cells over the block, fixed on a grid so that every logic cell lies
within 25 um of a group, with their inputs tied low, their outputs open, no
spare flop in a chain, and each spare flop on the clock of the flops around
it.
Each level's flow writes a list of its spare cells for a metal-only fix,
and the views hand it over (`runs/spares.rst`).
Both levels were signed off again: the tile with SIGNOFF PASS in t09 and
the top in s10, with the project's checks in f07 and c01.
Release 1.3 is commit `486d4b5`: a fresh clone of it passed
`make signoff SIGNOFF_FLAGS=--release`, 18 of 18 steps, with SIGNOFF PASS
at both levels and layouts equal byte for byte to those signed off, and
`make views`, 28 views and 26 of 26 read-backs (runs r06 and v05,
`runs/release_1.3.rst`).

![Spare groups of the top and their 25 um reach, over the placed logic](doc/lamphun_gemm_spares.png)

Release 1.2 is commit `6502f72`, release 1.1 commit `9c43331` and release
1.0 commit `3fb51af`; each stays buildable from its commit
(`runs/release_1.2.rst`, `runs/release_1.1.rst`, `runs/release_1.0.rst`).
A rebuild of release 1.2 now fails sign-off's lock comparison on `tb/`
alone, because the bench that the lock holds is release 1.2's patched bench.
Chip integration starts from the integration notes, `doc/integration.rst`.

Every figure below comes from the release 1.4 layouts: the tile's, which is
release 1.3's (p01, signed off in t09), and the top's, which is the fix on
release 1.3's top (e04, signed off in s11), with the fix's checks (e05),
the flat checks on both (f08) and the release run and views of the release
commit (r07, v06), which gave the same layouts and figures.
Where the fix leaves a figure of release 1.3 unchanged by construction,
the row names release 1.3's run and s11's frozen check beside it.
The RTL is frozen at the commit that takes release 1.2's ECO patches into
the sources ("Roll-in of release 1.2's interrupt ECO", `52d6282`), with the
released ECO as its reason (`runs/eco_irq.rst`); release 1.1's RTL was
frozen at commit `4fccdf3`.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core_clk | 1.067 GHz (0.937 ns) at SS 0.63 V 100 C | tile: setup +24.0 ps, hold +18.8 ps; top: setup +96.6 ps, hold +9.9 ps; flat across the levels: setup +39.0 ps at SS, hold +11.5 ps at FF, both modes | t09, s11, f08 |
| Compute cycles, 8 x 40 block at K = 64 | 1,792 | 1,792 | bench `test=workload`, s11 |
| Bit-exact to the model | every result | 12 of 12 runs of the patched bench on the patched RTL and both netlists | sign-off bench and gatesim, s11 |
| Setup / hold uncertainty | 28 ps / 8 ps | in both levels' SDC, sign-off `sdc` passes | t09, s11 |
| Skew within core_clk | 100 ps, top and all tiles, spares included | tile 7.7 ps; top registers 33.4 ps; top and tiles together 61.7 ps at SS and 33.4 ps at FF; adjacent tiles within 4.9 ps at SS and 5.3 ps at FF (plan: 15 ps) | t09, s11, f08 |
| Operand stream delay | 470 ps | sign-off `sdc` and `slack` pass | s11 |
| Result stream delay | 420 ps | sign-off `sdc` and `slack` pass | s11 |
| Register port | 1.0 ns on cfg_clk, `reg_irq` among the outputs; `ID` 0x4C474D02 | sign-off `sdc` and `slack` pass; `reg_irq` on M4 at y = 140.460 um on the west edge, after `reg_rdata[31]`; `ID` read in full by the patched bench; `reg_rdata[1:0]` D pins keep over 1.7 ns of setup at SS | s11, e05, floorplan check on p04 |
| Tile utilization and aspect | 60% (59 to 61%, spares counted), about 1:1.7 | 60.1% after routing with the spares, die 52.890 x 88.513 um, core 1:1.70 | p01, floorplan check |
| Outline goals | tile at most 4,800 um2, top at most 89,500 um2 | tile 4,681.5 um2, top 88,180.8 um2 (574.992 x 153.36 um) | sign-off `goals`, t09, s11 |
| Channels between tiles | at most 10 um | 8.022 um, no cells | floorplan check on p04 |
| Layers | tile M1-M6, top M1-M7, M8-M9 power | flow settings, floorplan check | CI, floorplan check |
| Static IR drop | 3% per rail: 0.75% tile, 2.25% top | tile 0.19% VDD, 0.18% VSS; top 1.47% VDD, 1.21% VSS; sum 1.66% VDD, 1.39% VSS | t09, s11, f08 |
| SLVT share | at most 35% at each level | tile 6.9%, top 7.7% of logic cells after routing | floorplan check on p01 and p04 |
| Paired east/west pins, straight hop nets | same layer and track; one layer, no jog across the channel | 130 of 130 pairs; 910 of 910 hop nets straight on M4 | floorplan check on p04 |
| Keep-out | 30 x 30 um, no cells, no signal wires on M1-M7 | none of either | floorplan check on p04 |
| DRC and LVS | no class of error beyond a stock block's | tile: both pass; top: both pass, no marker beyond the stock classes | t09, s11 |
| Placed cells | about 196,000; release 1.3 within 2% of release 1.2's 183,232, spares aside | 182,672 without the spares (top 41,456 and 8 x 17,652), -0.3%; 1,952 spare cells beside them (928 and 8 x 128); the fix adds and removes none | p01, p04, s11 |
| Hold buffers | top at most 1,100 (release 1.2: 1,022) | top 703, tile 542 (release 1.2: 1,022 and 563); the fix adds and removes none | p01, p04, a13, s11 |
| Top global route | under 100 over-full edge tracks (release 1.2: 61) | 68, none short of tracks | p04 |
| Power (workload, TT) | within 1 mW of release 1.2's 144.6 mW | 144.9 mW at the top with the tiles and macros; the 244 spare flops draw 0.21 mW | s11, t09 |
| Spare groups | tile 8, top 12 + 3 + 2 + 16 + 10 by the plan, each of 16 cells within 0.5 um of its grid point | tile 8, top 58 (15 more over the B band's other gaps, `runs/spares.rst`, section 3); worst 0.014 um and 0.321 um | floorplan check on p01 and p04, c01 |
| Spare reach | every logic cell within 25 um of a group | worst 23.35 um in the tile, 23.98 um at the top | floorplan check, c01 |
| Spare ties, outputs, scan, clocks | inputs tied low, at most 16 pins a tie, outputs open, no spare flop in a chain, flops on the clock of their neighbours | all pass at both levels, placed and routed; each rule seen to fail on a faulty layout | c01 |
| Metal-only fix | placement, base layers, clock tree, pins and outline frozen; no cell added, removed, moved or resized; at most 16 spares | frozen 17 of 17 with no exception; 0 cells added, removed, moved or resized; 13 nets rerouted (goal at most 13); 5 spares of `spare_w05` used, 923 free; masks M2, M3, M4, V1, V2, V3 changed, M5 to M9 and base layers not | s11, e05 |
| Equivalence | each routed netlist, spares in, equal to its RTL | equivalent at both levels, the fix's to the patched RTL and not to release 1.3's; sign-off `equiv` and `rtl` pass | c01, e05, t09, s11 |
| Scan | 50 chains of at most 700, shift through every chain | tile 614, 614, 614, 612; top 17 core_clk chains of 682 or 683 and chain 49 of 236; 4 and 50 chains shift | c01, e05 |
| Hand-over | tile and top GDS, tile abstract, netlists, spare lists | 28 views built and 26 of 26 read-backs passed by `make views`, the top's from the fix, its LEF with release 1.3's pins and obstructions and its spare list marking the 5 used spares; top on the tile's views setup +96.4 ps at SS, hold +9.9 ps at FF (`runs/release_1.4.rst`) | r07, v06, e05 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, s11 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, s11 |

## What is open

Nothing is open in sign-off (`signoff/pending` is empty). The project's own
records list these limits and weaknesses:

- The top's hold slack at FF is +9.9 ps, on the operand port's inputs
  (`s_axis_op_tdata[229]` into `input_data[229]`), a path that the fix does
  not touch; release 1.3 read +10.1 ps there (s10), and the 0.15 ps
  difference was not traced (s11, `runs/eco_id.rst`, section 6).
- 338 of the top's 703 hold buffers and 354 of each tile's 542 sit on paths
  from input ports, which the port budgets' zero minimum delay asks for
  (a13; release 1.2: 482 of 1,022 and 289 of 563,
  `runs/area_recovery.rst`, section 4).
- The comparison of the tile's views with flat timing marks one
  difference beyond the clock uncertainty, in both modes: +33.7 ps of setup
  at SS from the port `scan_in[17]` into tile 4 (v05 and v06; release 1.2: +38.9 ps
  from `scan_in[12]`). It is the port budget's reference arrival, which a
  flat session takes over the tiles' registers too (integration notes,
  section 3).
- Global route leaves 68 over-full edge tracks (none short of tracks),
  and detailed routing is clean (p04).
- The plan's grid of spare groups left 319 logic cells of the top beyond
  25 um, in the B band outside the staging channels, so the top carries 15
  groups more than the plan, 928 spare cells against about 690
  (`runs/spares.rst`, section 3).
- The fix's database is read back from its spliced DEF, so the dont_touch
  flags and fixed places are restored from a list, and the top's LEF lists
  the supply pins first; its pins and obstructions equal release 1.3's
  (e05). The spare flops' share of the clock tree's power is not separated
  from the rest.
- The floorplan check's limit of 16 used spares was seen to fail only in a
  scratch copy of the check with the limit lowered, run by hand (e05).
- Three mutants survive, each shown to change no output in all eleven runs
  of release 1.1 (`runs/bench_coverage.rst`, section 3.1); the same three
  survive on the rolled-in RTL and its twelve runs (s10).
- The locked bench (release 1.3's) checks `DONE` against `BLOCKS` only to
  within one edge. The fix's patched bench checks the exact edge, but only
  the `interrupt` run enables `DONE` alone and so checks it, on about six
  reads each side of the edge, and its poll stepping assumes reads five
  cfg_clk edges apart (`runs/eco_id.rst`, section 5). No mutant of the
  sign-off draw lies in the interrupt's registers (s11).
- Release 1.2's bench found that the interface specification counted the
  delay of an operand beat's events from the beat's acceptance. A beat that
  waits in the input buffer behind a computing block raises its events
  later, in every release since 1.0 (a malformed header raised its event
  1.7 us after acceptance). The design is unchanged, and the specification
  counts from the loader's taking of the beat, bounded by the computing
  block's first result beat (interface specification, section 4.2), which
  the bench checks (`runs/eco_irq.rst`, section 6).
- The four-state check runs the RTL and its synthesized netlist, not the
  routed netlists, whose scan outputs stay unknown in functional mode; the
  synthesized netlist holds no spares, and the fix's run takes the patched
  RTL and its synthesis (e05).
- The top's LEF abstract opens the keep-out on M1 to M7, but its footprint
  stays rectangular, since the kit's technology LEF has no OVERLAP layer.
- The SRAM macros' cells in the GDS are empty, since the kit has no layout
  for them, and their timing views are typical only, so their timing,
  power and IR drop are estimates (integration notes, sections 10 and 11).
- The stand-alone SDC's port delays hold for the delivered layouts only;
  a new layout gives new numbers (integration notes, section 2).
- Shift-mode power was not analysed.

## Building and testing

The project needs the `signoff` command installed on the build machine, the
ASAP7 platform of OpenROAD-flow-scripts in `/opt/orfs/flow`, Verilator,
OpenROAD, OpenSTA, KLayout and the tools named in `tools/README.rst`, which
lists every tool and the step it runs.

The test command, which CI runs, is:

    make ci

It runs the model's own checks, regenerates the test cases and compares
them, runs sign-off's lock, design, bench, mutant and coverage checks on
the sources and on the fix's patched copy with its bench faults, takes the
tile through global placement and its spare stage
with its flow, floorplan and scan checks, the spare fault test and an
equivalence check, synthesizes the top, and runs early sign-off on both
levels.
`make signoff` builds both levels to GDS from a clean checkout and runs the
whole sign-off of each and the project's own checks, the spare rules and
fault tests and both routed netlists' equivalence among them, and then
makes the metal-only fix on release 1.3's routed top (`make eco-gds`), signs
it off with `signoff/lamphun_gemm_eco.toml` and runs its checks (the stage's
faults, used spares, masks, LEF, bench faults, scan shift, equivalence,
four-state, flat timing, skew and IR sum); `make signoff
SIGNOFF_FLAGS=--release` applies sign-off's release bars.
Each level's spare list is `spares.csv` beside its routed database, and
`make tile-spare-picture` and `make gemm-spare-picture` draw the groups and
their reach.
`make views`, after it, collects the hand-off views into `build/views/`,
reads each back and writes their checksums, and `make views-boundary`
compares the top timed on the tile's views with flat timing
(integration notes, sections 1 to 3); the top's views come from the fix.
`make help` lists the other targets.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface specification, plan review, integration notes |
| `rtl/`, `sim/` | the RTL, and the project's own simulation models of the SRAM macros and kit cells |
| `model/`, `tests/cases/` | the bit-exact reference model, and the cases it generates |
| `tb/` | the top-level testbench and the four-state reset check (release 1.2's, locked) |
| `constraints/` | SDC files by level and mode |
| `flow/` | floorplan, pin, power-grid, scan, clock, spare-cell and placement scripts of each level |
| `eco/` | the ID revision fix's RTL and bench patches and its bench faults; the fix's stage and connection list are in `flow/lamphun_gemm_eco/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | CI and sign-off steps, the floorplan check and the scan shift script |
| `runs/` | the table of runs and a record of each run that decided something |
