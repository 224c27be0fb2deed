.. ==========================================================================
.. spares.rst : spare-cell groups in the tile and the top
.. ==========================================================================

==================================================
Runs n01, p01 to p04 and c01: spare cells
==================================================

Release 1.3 places groups of spare cells in both levels (specification,
section 13), so that a fault found after the base masks are made can be
fixed in metal and vias alone.
The stage ``flow/spares.tcl`` creates the groups after global placement
and fixes them on their grid points before legalization; the floorplan and
scan check holds the rules on the placed and routed layouts.
The runs below were made on the rolled-in sources of release 1.2 with 4
threads at the top and 8 at the tile.

1 Runs
======

The runs are listed in the table below.

=====  ======================================  ==================================================================
Run    Layout                                  Result
=====  ======================================  ==================================================================
n01    top without spares (reference)          setup +91.0 ps SS, hold +13.9 ps FF (flow extraction), 790 hold
                                               buffers, 58 over-full edge tracks
p01    tile, 8 groups                          setup +24.2 ps, hold +18.0 ps (flow), 542 hold buffers, 60.1%
p02    top, the plan's 43 groups               319 logic cells beyond 25 um, worst 60.6 um; 1,051 hold buffers
p03    top, 58 groups, spare flops on the      every cell within 25 um; 1,510 hold buffers
       clock that most of the ten nearest
       flops have
p04    top, 58 groups, spare flops on the      every rule met; setup +89.5 ps, hold +11.4 ps (flow), 703 hold
       clock of the flops around them          buffers, 68 over-full edge tracks
c01    p01 and p04                             floorplan check on the placed and routed layouts, spare faults,
                                               equivalence, scan shift
=====  ======================================  ==================================================================

p01 and p04 are the layouts of release 1.3; t09 and s10 signed them off
(``runs/release_1.3.rst``).

2 Groups as built
=================

The groups by region are given in the table below, from the stage's report
and the floorplan check on the routed layouts.

=======  ===============================================  ======  =====  ============  ===============
Level    Region                                           Groups  Cells  Worst point   Worst reach
=======  ===============================================  ======  =====  ============  ===============
Tile     core, 2 x 4                                      8       128    0.014 um      23.35 um
Top      west logic, 2 x 6                                12      192    0.090 um
Top      pin channel beside tile 0                        3       48     0.120 um
Top      rows over the memory columns                     2       32     0.073 um
Top      feed strip                                       16      256    0.321 um
Top      B staging channels                               10      160    0.090 um
Top      rest of the B band                               15      240    0.120 um
Top      all                                              58      928    0.321 um      23.98 um
=======  ===============================================  ======  =====  ============  ===============

"Worst point" is the largest distance of a group's centre from its grid
point (at most 0.5 um), and "worst reach" that of any logic cell from the
nearest group's centre (at most 25 um).
The tile's spares take 13.5 um2 (0.51% of its cell area) and the top's
98.1 um2 (1.34%); over the block that is 1,952 spare cells, 928 at the top
and 128 in each tile.
The routed tile is at 60.1% utilization with its spares (59 to 61%), and
its outline is release 1.1's, 52.890 x 88.513 um.

The spare flops' clocks are listed in ``spares.csv`` beside each level's
routed database.
All 16 in the tile are on the array clock gate.
Of the top's 116, 48 are on the ungated core_clk root, 4 on cfg_clk, and
the other 64 on 28 clock gates of the loader, the B feed and the readout
whose flops lie around their groups.

3 Grid beyond the plan
======================

The plan's grid covered the west logic, the pin channel, the rows over the
memory columns, the feed strip and the five staging channels.
On p02 the floorplan check found 319 logic cells beyond 25 um of every
group, worst 60.6 um, all in the B band outside the staging channels: at
the backs of the macro pairs (x 140 to 154, 237 to 251 and 446 to 467 um),
beside and below the keep-out (x 300 to 363 um), west of the first B macro
and east of the last.
267 of them are buffers that repair placed on nets across the band, and
144 were there already after legalization.
Every gap of the band that has rows now gets columns at most 24 um wide
with groups at most 24 um apart (15 groups), and on p04 no logic cell is
beyond 25 um.

4 Clocks of the spare flops
===========================

p03 joined each spare flop to the clock that most of the ten functional
flops nearest its grid point have.
Groups in the band's gaps and in the pin channel then joined gated nets
whose flops lie 12 to 52 um away (``spare_p0`` on a converter's pipeline
gate 41 um off), so each such gate's subtree was stretched to reach them.
The largest core_clk insertion delay rose from 475 to 506 ps at SS, and hold
buffers on the operand port's and converter's inputs from 269 to 578.
The stage now takes, of the clock sources of the ten nearest flops, the one
whose flops' bounding box lies nearest to the point, and the ungated root
where none comes within 10 um.
Clock gates themselves no longer count as flops in that choice.
With this, p04 has 703 hold buffers, against 790 without spares (n01) and
1,022 in release 1.2.

Two staging gates whose flops share a channel can both lie around a group,
and which of them the count of neighbours favours changed between global
placement and the routed layout for some groups (``spare_b01`` and
``spare_b10`` among them).
The floorplan check therefore accepts any source whose flops come within
10 um of the grid point, the ungated root only where none does, and on a
port rule only that port.
In the tile every flop is gated, so a spare on core_clk ahead of the gates
fails this rule, as DR-25 asks.

5 Timing, skew and power
========================

The figures of release 1.2 (t07, s09, r05) and of release 1.3 (t09, s10
and f07, on p01 and p04) are given in the table below.

=======================================  ====================  ====================
Figure                                   Release 1.2           Release 1.3
=======================================  ====================  ====================
Tile setup SS / hold FF (sign-off)       +21.9 / +17.8 ps      +24.0 / +18.8 ps
Tile cells without spares                17,673                17,652
Tile hold buffers                        563                   542
Tile power (TT)                          6.92 mW               6.93 mW
Top setup SS / hold FF (sign-off)        +92.3 / +4.9 ps       +96.6 / +10.1 ps
Top cells without spares                 41,848                41,456
Top hold buffers                         1,022                 703
Top over-full edge tracks                61                    68
Top power (workload, TT)                 144.6 mW              144.9 mW
Flat setup SS / hold FF                  +28.7 / +9.4 ps       +39.0 / +11.5 ps
Skew, all core_clk registers, SS / FF    76.1 / 36.2 ps        61.7 / 33.4 ps
=======================================  ====================  ====================

The top's power is 0.3 mW above release 1.2's, within the 1 mW allowed.
The spare flops draw 14.1 uW in each tile (t09) and 93.6 uW at the top
(s10), 0.21 mW in all, from their clock pins; the other spare cells draw
leakage alone, 0.5 uW at the top.
The clock buffers that the tree adds for them are not told apart from the
rest.
The skew covers every core_clk register pin of the top and the tiles, the
spare flops among them, and the largest step between adjacent tiles' clock
pins is 4.9 ps at SS and 5.3 ps at FF (plan: 15 ps).

6 Checks seen to fail
=====================

``make spare-faults`` applies one fault at a time to a good layout and runs
the floorplan check on it; a fault that the check passes stops the run.
On both routed levels (c01) all eight faults were seen to fail:

.. code-block:: text

   group_moved: spare_w00 moved 1 um east -> spare_grid_point FAIL, exit 1: seen to fail
   cell_removed: spare_w00_nand1 removed -> spare_groups FAIL, exit 1, also spare_grid_point: seen to fail
   input_off_tie: spare_w00_nand0/A moved to _19627_ -> spare_ties FAIL, exit 1: seen to fail
   output_to_sink: spare_w00_nand0/Y drives a_select\[0\]$_SDFF_PP0_/D -> spare_outputs FAIL, exit 1: seen to fail
   flop_in_chain: spare_w00_ff0 put into the chain ahead of a_select\[0\]$_SDFF_PP0_ -> spare_scan FAIL, ...: seen to fail
   clock_moved: spare_w04_ff0/CLK (cfg_clk rule, on cfg_clk) moved to core_clk of core_clk -> spare_clocks FAIL, exit 1: seen to fail
   group_deleted: all 16 cells of spare_w00 deleted -> spare_reach FAIL, exit 1, also ...: seen to fail
   tie_overloaded: two pins of spare_w00_lo1 moved to spare_w00_lo0, which then drives 17 -> spare_ties FAIL, exit 1: seen to fail
   spare_faults: 8 faults, each seen to fail

In the tile the clock fault moves ``spare_c0r0_ff0`` from the array gate to
the core_clk root and fails ``spare_clocks``.
A first version of that fault moved it to the drain gate, whose flops lie
around the group too, and the rule passed it, which is correct under the
plan; the fault now picks a clock that does not fit.
CI runs the fault test on the tile after global placement.

The scan shift simulation failed on the first layout with spares (16 of
2,470 scan flops on no chain), and now allows the spare flops off the
chains and fails on one that is on a chain: given the tile's chain file
with ``spare_c0r0_ff0`` added to chain 3, it stopped with "spare flop
spare_c0r0_ff0 is on a chain" and exit status 1.
The spare list's read-back in ``make views`` failed on a list with one cell
dropped and one cell renamed (3 differences).

7 Not run or open
=================

- No metal-only fix was made with the spares; the list and the rules are
  what such a fix starts from.
- The spares' share of the clock tree's power is not separated from the
  rest.
- The four-state check runs on the RTL and the synthesized netlist, which
  hold no spares.
