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

**Release 1.2.** Release 1.2 adds the completion event `DONE` (`EVENTS`
bit 5), the register `IRQ_ENABLE` at 0x18 and the output `reg_irq`
(specification, section 12; interface specification, sections 4 and 7).
It is made as a functional ECO on release 1.1's routed top: release 1.1's
RTL, bench, test cases, constraints and flow scripts are unchanged, the
changes are patches in `eco/`, and a scripted stage adds 74 cells to the
routed top, removes 21 gates and 87 fillers, and moves no start cell
(`runs/eco_irq.rst`).
The tile is release 1.1's: its rebuilt layout has release 1.1's stage
checksums (run e01).
Release 1.2 is commit `6502f72`: a fresh clone of it passed
`make signoff SIGNOFF_FLAGS=--release`, 13 of 13 steps, with SIGNOFF PASS
for the tile and the ECO top, and `make views`, 24 of 24 read-backs (runs
r05 and v04, `runs/release_1.2.rst`).
Release 1.1 is commit `9c43331` and release 1.0 commit `3fb51af`; both stay
buildable from their commits (`runs/release_1.1.rst`,
`runs/release_1.0.rst`).
Chip integration starts from the integration notes, `doc/integration.rst`.

Every figure below comes from the release 1.2 layouts: the tile's (t07,
t08, unchanged), the ECO top's (s09), the ECO's own runs (e01 to e03), the
fresh-clone release run (r05) and, where the ECO changed nothing, release
1.1's global route and hold census (a11, a12).
The RTL is frozen at the commit that takes release 1.2's ECO patches into
the sources ("Roll-in of release 1.2's interrupt ECO"), with the released
ECO as its reason (`runs/eco_irq.rst`); release 1.1's RTL was frozen at
commit `4fccdf3`.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core_clk | 1.067 GHz (0.937 ns) at SS 0.63 V 100 C | tile: setup +21.9 ps, hold +17.8 ps; top: setup +92.3 ps, hold +4.9 ps; flat across the levels: setup +28.7 ps at SS, hold +9.4 ps at FF, both modes | t07, s09, r05 |
| Compute cycles, 8 x 40 block at K = 64 | 1,792 | 1,792 | bench `test=workload`, s09 |
| Bit-exact to the model | every result | 12 of 12 bench runs on the patched RTL and both netlists | sign-off bench and gatesim, s09 |
| Setup / hold uncertainty | 28 ps / 8 ps | in both levels' SDC, sign-off `sdc` passes | t07, s09 |
| Skew within core_clk | 100 ps, top and all tiles | tile 6.5 ps; top registers 32.4 ps; top and tiles together 76.1 ps at SS and 36.2 ps at FF; adjacent tiles within 3.1 ps at SS and 8.9 ps at FF (plan: 15 ps) | t07, s09, r05 |
| Operand stream delay | 470 ps | sign-off `sdc` and `slack` pass | s09 |
| Result stream delay | 420 ps | sign-off `sdc` and `slack` pass | s09 |
| Register port | 1.0 ns on cfg_clk, `reg_irq` among the outputs | sign-off `sdc` and `slack` pass; register outputs +1,150.6 ps setup at SS, +77.8 ps hold at FF | s09, e02 |
| Tile utilization and aspect | 60%, about 1:1.7 | 59.8% after routing (59 to 61%), die 52.890 x 88.513 um, core 1:1.70 | t07, floorplan check |
| Outline goals | tile at most 4,800 um2, top at most 89,500 um2 | tile 4,681.5 um2, top 88,180.8 um2 (574.992 x 153.36 um) | sign-off `goals`, t07, s09 |
| Channels between tiles | at most 10 um | 8.022 um, no cells | floorplan check on the ECO layout, e02 |
| Layers | tile M1-M6, top M1-M7, M8-M9 power | flow settings, floorplan check | CI, floorplan check |
| Static IR drop | 3% per rail: 0.75% tile, 2.25% top | tile 0.18% VDD, 0.20% VSS; top 1.53% VDD, 1.43% VSS; sum 1.72% VDD, 1.63% VSS | t07, r05 |
| SLVT share | at most 35% at each level | tile 6.9%, top 7.4% of logic cells after routing | floorplan check on t07's layout and the ECO layout, e02 |
| Paired east/west pins, straight hop nets | same layer and track; one layer, no jog across the channel | 130 of 130 pairs; 910 of 910 hop nets straight on M4 | floorplan check on the ECO layout, e02 |
| Keep-out | 30 x 30 um, no cells, no signal wires on M1-M7 | none of either, no congestion under it at global route | floorplan check on the ECO layout, a11 |
| DRC and LVS | no class of error beyond a stock block's | tile: both pass; top: both pass, no marker beyond the stock classes | t07, s09 |
| Placed cells | about 208,000 (estimate), corrected to about 196,000 | 183,232 (top 41,848 and 8 x 17,673); release 1.1 183,179, release 1.0 195,950 | s09, t07 |
| Hold buffers | (release 1.1: top under 1,000 on shift paths) | top 1,022 in all, 38 from a flop into the next SI (release 1.0: 6,548 and 4,870), and none added by the ECO; tile 563, 107 (1,450 and 947) | a12, e01 |
| Top global route | (release 1.1: under 500 over-full edge tracks) | 61 over-full edge tracks, none short of tracks (release 1.0: 3,275) | a11 |
| Power (workload, TT) | about 165 mW estimated; release 1.1 at most release 1.0's 145.6 mW | 144.6 mW at the top with the tiles and macros | s09, t07 |
| Hand-over | tile and top GDS, tile abstract, netlists | 26 views built and 24 of 24 read-backs passed by `make views`, the top's from the ECO with `reg_irq`; stand-alone SDC slacks within 0.001 ps of the project SDC's; top on the tile's views setup +92.3 ps at SS, hold +4.9 ps at FF; tile views equal release 1.1's in content (`runs/release_1.2.rst`) | r05, v04 |
| Coverage | 90% of lines and branches | 100% and 100% on the patched RTL | sign-off coverage, s09 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 on the patched RTL | sign-off mutants, s09 |
| ECO: cells | at most 300 added, no start cell moved, only listed cells removed | 74 added, 0 moved, 0 resized, 21 gates and 87 fillers removed, each listed | sign-off `frozen` and `goals`, s09 |
| ECO: frozen layout | every item that sign-off can freeze | 13 of 13 items pass with the listed exceptions; M8, V8 and M9 unchanged | sign-off `frozen`, s09 |
| ECO: `reg_irq` pin | west edge, M4 | M4 at y = 140.448 um on the west edge, beside the register outputs | floorplan check, e02 |
| ECO: equivalence | the ECO's netlist equal to the patched RTL | eqcheck on the routed netlist: equivalent; sign-off `equiv` and `rtl` pass | e02, s09 |
| ECO: scan | chains of at most 700, shift through every chain | chain 49 from 228 to 236 flops; 50 of 50 chains shift on the ECO layout | e02 |

## What is open

Nothing is open in sign-off (`signoff/pending` is empty). The project's own
records list these limits and weaknesses:

- The top's hold slack at FF is +4.9 ps, on the operand port's inputs
  (`s_axis_op_tdata` into `input_data`), against +11.7 ps in release 1.0.
- 482 of the top's 1,022 hold buffers and 289 of each tile's 563 sit on
  paths from input ports, which the port budgets' zero minimum delay asks
  for (`runs/area_recovery.rst`, section 4).
- The comparison of the tile's views with flat timing marks one
  difference beyond the clock uncertainty: +38.9 ps of setup at SS from
  the port `scan_in[12]` into tile 3. It is the port budget's reference
  arrival, which a flat session takes over the tiles' registers too; the
  tile's model is within 0.4 ps of flat on that path
  (`doc/integration.rst`, section 3).
- Global route leaves 61 over-full edge tracks (none short of tracks),
  and detailed routing is clean.
- Three mutants survive, each shown to change no output in all eleven runs
  of release 1.1 (`runs/bench_coverage.rst`, section 3.1); the same three
  survive on the patched RTL and its twelve runs. Release 1.1's bench lets a
  wrong `reg_rdata` value (0x0b for 0x1b) pass in the specials run; the
  ECO's bench compares every register read in all 32 bits and catches it.
- The ECO's bench found that the interface specification counted the delay
  of an operand beat's events from the beat's acceptance. A beat that waits
  in the input buffer behind a computing block raises its events later,
  in every release since 1.0 (a malformed header raised its event 1.7 us
  after acceptance). The design is unchanged, and the specification now
  counts from the loader's taking of the beat, bounded by the computing
  block's first result beat (interface specification, section 4.2), which
  the bench checks (`runs/eco_irq.rst`, section 6).
- Release 1.1's bench, as sign-off runs it, checks the event bits more
  weakly than in the project's simulator, because the simulator that
  sign-off uses keeps only the newest entry when a function changes one
  queue of an array of queues through a variable index. The ECO's bench
  names each queue and checks the same in both.
- The ECO's bench checks `DONE` against `BLOCKS` only to within one edge,
  although the interface specification now states the edge that a read
  samples. The sign-off mutant draw put no mutant into the new register
  logic; planted faults in it were caught, except `DONE` set one or two
  edges after `BLOCKS` (`runs/eco_irq.rst`, section 6).
- The four-state check runs the patched RTL and its synthesized netlist,
  not the ECO layout's netlist, whose scan outputs stay unknown in
  functional mode.
- The top's LEF abstract opens the keep-out on M1 to M7, but its footprint
  stays rectangular, since the kit's technology LEF has no OVERLAP layer.
- The SRAM macros' cells in the GDS are empty, since the kit has no layout
  for them, and their timing views are typical only, so their timing,
  power and IR drop are estimates (integration notes, sections 10 and 11).
- The stand-alone SDC's port delays hold for the delivered layouts only;
  a new layout gives new numbers (integration notes, section 2).

## Building and testing

The project needs the `signoff` command installed on the build machine, the
ASAP7 platform of OpenROAD-flow-scripts in `/opt/orfs/flow`, Verilator,
OpenROAD, OpenSTA, KLayout and the tools named in `tools/README.rst`, which
lists every tool and the step it runs.

The test command, which CI runs, is:

    make ci

It runs the model's own checks, regenerates the test cases and compares
them, runs sign-off's lock, design, bench, mutant and coverage checks on
the sources, takes
the tile through global placement with its flow, floorplan and scan checks
and an equivalence check, synthesizes the top, and runs early sign-off on
both levels.
`make signoff` builds both levels to GDS from a clean checkout and runs the
whole sign-off of each and the project's own checks; `make signoff
SIGNOFF_FLAGS=--release` applies sign-off's release bars.
Release 1.2's interrupt ECO is part of the sources: its RTL, bench and
constraint patches are applied in `rtl/`, `tb/` and `constraints/`, and the
top is laid out from them by its own flow.
Release 1.2 stays buildable from its commit, `6502f72`, with `make signoff`
there; the bench that sign-off's lock now holds is release 1.2's patched
bench, so such a rebuild fails sign-off's lock comparison on `tb/` alone.
`make views`, after it, collects the hand-off views into `build/views/`,
reads each back and writes their checksums, and `make views-boundary`
compares the top timed on the tile's views with flat timing
(integration notes, sections 1 to 3).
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
