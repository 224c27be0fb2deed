# Lamphun-GEMM

Lamphun-GEMM is an FP64 matrix-multiply engine that emulates double
precision with scaled INT8 digit products.
One block computes an 8 x 40 tile of C = A x B with K up to 64 in 1,792
compute cycles, bit-exact to the reference model, on ASAP7 at 1.067 GHz.
It is hardened in two levels: `lamphun_tile`, an 8 x 5 array of digit
multiply-accumulate cells placed eight times, and the top `lamphun_gemm`
with the AXI4-Stream operand and result ports, converter, sequencer, B feed,
normalizer, register port and 13 SRAM macros.

![Routed top: west logic and the two memory columns at the west end, eight tiles on the south edge, nine B macros in the north band with the keep-out between tiles 3 and 4](doc/lamphun_gemm_routed.png)

**Release 1.0.** Both levels give SIGNOFF PASS under sign-off's release
bars, with nothing open in `signoff/pending` (t06, s07), and the hand-off
views are built and each read back (`make views`, v01).
Release 1.0 is commit `3fb51af`. A fresh clone of it passed all 12 steps of
`make signoff` under the release bars and all 34 read-backs of `make views`,
with the figures below (r03, `runs/release_1.0.rst`).
Chip integration starts from the integration notes, `doc/integration.rst`.

Every figure below comes from the five-column layouts: the tile's from
commit `45bc8df` (t05), the top's from commit `3ac453b` (s06), the flat
checks across the levels from both (f04, f05), and the views from both
(v01).
A fresh clone of commit `2db1a1b` rebuilt both layouts and passed all 12
steps of `make signoff` with the same figures (r02).
The RTL is frozen at commit `4fccdf3`: a later RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/`.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core_clk | 1.067 GHz (0.937 ns) at SS 0.63 V 100 C | tile: setup +21.5 ps, hold +15.9 ps; top: setup +78.5 ps, hold +11.7 ps; flat across the levels: setup +21.5 ps at SS, hold +11.7 ps at FF, both modes | t05, s06, f04 |
| Compute cycles, 8 x 40 block at K = 64 | 1,792 | 1,792 | bench `test=workload`, s06 |
| Bit-exact to the model | every result | 11 of 11 bench runs on the RTL and both netlists | sign-off bench and gatesim, s06 |
| Setup / hold uncertainty | 28 ps / 8 ps | in both levels' SDC, sign-off `sdc` passes | t05, s06 |
| Skew within core_clk | 100 ps, top and all tiles | tile 6.2 ps; top registers 43.4 ps; top and tiles together 81.7 ps at SS and 38.7 ps at FF; adjacent tiles within 5.3 ps at SS and 7.3 ps at FF (plan: 15 ps) | t05, s06, f04 |
| Operand stream delay | 470 ps | sign-off `sdc` and `slack` pass | s06 |
| Result stream delay | 420 ps | sign-off `sdc` and `slack` pass | s06 |
| Register port | 1.0 ns on cfg_clk | sign-off `sdc` and `slack` pass | s06 |
| Tile utilization and aspect | 60%, about 1:1.7 | 60.2% after routing (59 to 61%), core 1:1.70 | t05, floorplan check |
| Channels between tiles | at most 10 um | 8.339 um, no cells | floorplan check on s06's layout |
| Layers | tile M1-M6, top M1-M7, M8-M9 power | flow settings, floorplan check | CI, floorplan check |
| Static IR drop | 3% per rail: 0.75% tile, 2.25% top | tile 0.21% VDD, 0.18% VSS; top 1.47% VDD, 1.43% VSS; sum 1.68% VDD, 1.61% VSS | t05, s06, `make ir-sum` |
| SLVT share | at most 35% at each level | tile 5.7%, top 5.8% of logic cells after routing | floorplan check on t05's and s06's layouts |
| Paired east/west pins, straight hop nets | same layer and track; one layer, no jog across the channel | 130 of 130 pairs; 910 of 910 hop nets straight on M4 | floorplan check on s06's layout |
| Keep-out | 30 x 30 um, no cells, no signal wires on M1-M7 | none of either, no congestion under it at global route | floorplan check, `doc/lamphun_gemm_congestion.png` |
| DRC and LVS | no class of error beyond a stock block's | tile: both pass; top: both pass, no marker beyond the stock classes | t05, s06 |
| Placed cells | about 208,000 (estimate), corrected to about 196,000 | 195,950 (top 47,102 and 8 x 18,606), 5.8% below the estimate (`runs/columns_per_tile.rst`) | s06, t05 |
| Power (workload, TT) | about 165 mW estimated | 145.6 mW at the top with the tiles and macros | s06 |
| Hand-over | tile and top GDS, tile abstract, netlists | GDS of both levels (tile merged in the top), LEF of both, Liberty at SS, TT and FF of both, netlists, SPEF, stand-alone SDC by mode and corner: 26 files, each read back | v01 |
| Tile models at the top | (integration) | against flat timing at the tiles' ports: at most +25.4 ps setup (a port's budget) and +1.6 ps hold optimistic, within the 28 / 8 ps uncertainty | v01, f05 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, s06 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, s06 |

## What is open

Nothing is open in sign-off (`signoff/pending` is empty). The project's own
records list these limits and weaknesses:

- The top's global route has 3,275 over-full edge tracks (against the
  router's adjusted capacity), none short of tracks, over B macro 1 and the
  feed strip below it; detailed routing is clean (`runs/five_columns.rst`).
- The top holds 6,548 hold buffers, 5,177 of them on scan shift paths
  (counted on the layout of s05).
- Three mutants survive, each shown to change no output in all eleven runs
  (`runs/bench_coverage.rst`, section 3.1). The same comparison found that
  the specials run lets a wrong `reg_rdata` value (0x0b for 0x1b) pass under
  a caught mutant: the bench's register reads in that run are weaker than
  its result checks.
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
them, runs sign-off's lock, design, bench, mutant and coverage checks, takes
the tile through global placement with its flow, floorplan and scan checks
and an equivalence check, synthesizes the top, and runs early sign-off on
both levels.
`make signoff` builds both levels to GDS from a clean checkout and runs the
whole sign-off of each and the project's own checks; `make signoff
SIGNOFF_FLAGS=--release` applies sign-off's release bars.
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
