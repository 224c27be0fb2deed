.. ==========================================================================
.. five_columns.rst : layouts and sign-off at five columns per tile
.. ==========================================================================

=============================================================
Runs t05, g14 to g19, s05, s06 and f04: five columns per tile
=============================================================

The block went from four to five columns per tile (``runs/columns_per_tile.rst``).
The RTL, the model, the cases and the bench were changed first, and all
eleven bench runs passed bit-exact before any layout.
The tile was then laid out and signed off once, and the top took five
layouts, each judged at global route or by a partial sign-off, before its
whole runs.
Every top layout here was built from synthesis on 4 threads, except where
a row of the table says otherwise, and the flow gives the same layout at 4
and at 6 threads.

1 Tile, run t05
===============

Synthesis gave 16,689 cells, 2,289 um2 and 2,454 flip-flops, against
13,625 cells at four columns.
At four columns a core sized for 48.4% of the synthesized area ended at
57.0% after routing, so the core was sized for 50.9% (specification 9.1).
The first layout met every target, and the multiply stage met the period
without the duplicated A register of DR-16.

=============================  ==================  ==================
Figure                         t04, four columns   t05, five columns
=============================  ==================  ==================
Die (um)                       49.571 x 82.871     53.437 x 89.443
Utilization after routing      57.0%               60.2%
Placed cells                   15,138              18,606
Setup at SS, sign-off          +27.5 ps            +21.5 ps
Hold at FF, sign-off           +17.9 ps            +15.9 ps
Clock skew                     8.3 ps              6.2 ps
Insertion delay SS / FF        197.8 / 110.2 ps    209.8 / 115.8 ps
IR drop VDD / VSS              0.17% / 0.19%       0.21% / 0.18%
Power (workload, TT)           5.84 mW             7.0 mW
SLVT share                     4.6%                5.7%
Scan chains                    4 for 1,990 flops   4 of 612 to 614
=============================  ==================  ==================

The whole sign-off (``signoff run signoff/lamphun_tile.toml -j 4
--record``, 11 minutes) gave SIGNOFF PASS with 26 checks passed.
The deck found no marker beyond the stock classes (12,657 stock markers).

2 Top: the B feed at global route, runs g14 and exp1 to exp3
============================================================

The first top layout (g14) placed with -2.0 ps at SS after repair, but its
global route had 5,440 over-full edge tracks on 5,420 edges, 53 of them
short of tracks, on M6 over B macros 1 and 2 and in the feed strip below
them.
The congestion report's nets were traced to their drivers: 938 of 3,000
were B macro outputs, and most of the rest the select gates and their
buffers.
Each 4:1 select took two of its four inputs from the channel of macros 0
and 1 and two from that of macros 2 and 3, so some 600 macro outputs
crossed macros 1 and 2, where M6 is the only horizontal layer free of the
macros' obstruction, and where the macro grid's M6 stripes took every 4.32
um.

Three layouts were compared at global route, with the before and after
figures below.

=====  ============================================  ======================  =====================  =================
Run    Change                                        Over-full edge tracks   Edges short of tracks  Die above 100%
=====  ============================================  ======================  =====================  =================
g14    none                                          5,440                   53                     not reported
exp1   macro M6 stripes every 8.64 um                7,839                   2                      2.8%
exp2   select built per staging channel              3,263                   0                      1.4%
exp3   both                                          196                     0                      0.2%
=====  ============================================  ======================  =====================  =================

Both changes were kept.
Each tile's select now has one partial for each pair of B macros, with its
own copy of the plane select, and the west and east parts are joined in the
slice, so 320 wires still cross the keep-out (DR-14).
The congestion under the keep-out was nil in every run.

3 Top: drop, setup and the tiles' clock taps, runs g15 to g19
=============================================================

Run g15 (slack, clocks, electrical and ir, 8 minutes) read 2.87% of drop
on VDD at the exponent macro, against 2.25%, since the 11.2 um tall macro
kept only two M6 stripes at the 8.64 um pitch.
The memory columns went back to 4.32 um in a macro grid of their own,
and g16 read 1.47% VDD and 1.41% VSS.

Run g16 missed setup by 7.6 ps at SS::

    fail setup/func/SS: -0.007613 ns (at least 0), m_axis_res_tready to
      u_result_port.m_axis_res_tlast$_SDFFE_PP0P_/D; 3 of 27742 endpoints miss

The path held six hold buffers (about 250 ps), which repair had added with
no setup margin.
With SETUP_SLACK_MARGIN = 15 the same check passed at +81.0 ps (g17).

The layout tool's timing of g17 showed the tiles' clock pins up to 15.9 ps
apart between tiles 3 and 4 at SS, against the 15 ps that the hop allows.
The taps had been chosen on placement estimates, where all eight landed
within 3 ps of the aim, and the branches to tiles 0 to 3 came out longer
once routed.
The taps are now chosen again on the global routes (g18).
Run s05 signed off g18, but the flat skew check on its extraction failed
at FF::

    g_tile[4].u_tile      206.1    237.0    221.5    -15.3
    FAIL g_tile[4].u_tile is -15.3 ps from its west neighbour

Tile 4 had been left 9 ps early at SS by the slowest tap cell.
Such a tap now gets one more stage (g19), every tile pin lands within 4 ps
of the aim on the global routes, and the flow's extraction gives a largest
step of 4.9 ps at SS and 5.9 ps at FF.

The global route of g18 and g19 has 3,275 over-full edge tracks on 3,228
edges, none short of tracks, 1.3% of the die above 100%, again over B
macro 1 (``doc/lamphun_gemm_congestion.png``).
Repair at a setup margin of 15 ps buffered the B feed's longest nets there,
which exp3 had not.
Detailed routing is clean in both.

4 Whole runs s06 and f04
========================

Run s06 (``signoff run signoff/lamphun_gemm.toml -j 8 --record``, 24
minutes) signed off layout g19 with SIGNOFF PASS on 29 checks.
The project's own checks then ran on the same layout, with the tile's
extraction of t05, and the figures are listed below beside those of s05.

============================  ==================  ==================
Figure                        s05 and f03 (g18)   s06 and f04 (g19)
============================  ==================  ==================
Setup at SS, sign-off         +77.4 ps            +78.5 ps
Hold at FF, sign-off          +11.8 ps            +11.7 ps
Top clock skew                41.0 ps             43.4 ps
Insertion delay SS / FF       512.3 / 334.2 ps    512.0 / 333.7 ps
IR drop VDD / VSS             1.47% / 1.43%       1.47% / 1.43%
DRC stock-class markers       149,969             150,116
Placed cells                  47,100              47,102
Power (workload, TT)          145.5 mW            145.6 mW
Flat setup SS / hold FF       +21.5 / +11.8 ps    +21.5 / +11.7 ps
Skew over all registers SS    83.2 ps             81.7 ps
Skew over all registers FF    40.0 ps             38.7 ps
Largest tile step SS / FF     10.2 / 15.3 ps      5.3 / 7.3 ps
IR sum VDD / VSS              1.68% / 1.61%       1.68% / 1.61%
============================  ==================  ==================

The scan shift simulation passed through all 50 chains of the top (on g18
and again on g19) and the 4 chains of the tile, and the four-state check
(on g18's synthesis netlist and the RTL) found every control output known
after reset.
The floorplan check passed every rule on g18's and on g19's routed layout,
including the hop nets (910 of 910 straight on M4) and the chain counts.
Each new rule of the check was seen to fail once on an edited copy of a
routed DEF: the tile's utilization at 65.4% with larger buffers, 3 chains
for 2,454 flops, an A macro turned to R0, a B macro turned to R180, and a
top with 16 core_clk chains for 11,600 flops.

`make signoff` on a fresh clone was not run to its end at five columns,
and `make views` was not run.
