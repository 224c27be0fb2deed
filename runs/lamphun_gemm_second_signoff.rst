.. ==========================================================================
.. lamphun_gemm_second_signoff.rst : grid, tile clock and second whole run
.. ==========================================================================

=====================================================
Runs g12, g13, f02 and s04: grid, tile clock, sign-off
=====================================================

Run s03 left the top with two sign-off failures (DRC in the grid's via
stacks, and VSS drop at 2.32% against 2.25%) and flat run f01 with two
failures of the project's own checks (skew over all registers 196.9 ps
against 100 ps, and flat timing -38.9 ps at SS).
The grid and the tiles' clock taps were changed, the top was rebuilt from
synthesis on 4 threads, and each change was judged by sign-off and by the
flat checks before the whole run.

1 Grid
======

Every failing marker of s03 lay in a stacked via.
A stack from the M5 stripes to the M8 straps, or from the tiles' M6 pins to
the M9 straps, left a pad on M6 or M7 as wide as the strap above it
(1.49 um on M6 and 1.58 um on M7, against a maximum of 640 nm), and pdngen
gave the inner cuts of a stack its default pitch, so that V6 cuts stood
34 nm apart against 45 nm.
The grid was redrawn so that every connection joins neighbouring layers,
as listed below.

=========  ===========================================  ====================================
Layer      Straps                                       Joined to
=========  ===========================================  ====================================
M9         2.0 um, 6 um pitch a rail                    M8
M8         2.0 um, 6 um pitch a rail                    M7
M7         0.544 um, 6 um pitch a rail, under M9        M6, the tiles' M6 pins
M6         0.288 um, 12 um pitch a rail; over each      M5
           SRAM macro 0.288 um, 4.32 um pitch
M5         0.12 um, 10.8 um pitch; over each SRAM       M2 followpins; the macros' M4 straps
           macro 0.216 um, 2.16 um pitch
=========  ===========================================  ====================================

The M6 and M7 widths are odd multiples of 32 nm, as rules M6.W.3 and
M7.W.3 ask, and the mesh takes the widest strap of M8 and M9 (2.0 um) with
the 1.0 um spacing that this width needs.
Before the first build, the kit's KLayout deck was run on five windows of
the grid alone (written from the floorplan with pdngen, cells left out),
and on two more windows of the memory column and the B band after the
change of section 2.
It found none of the five failing rules.
The markers it did find were of the stock classes (V4 to V7 AUX.2) or cut
by the windows' edges.
The grid stays out of the keep-out on M1 to M7, and only the M8 and M9
mesh crosses it.

2 IR drop
=========

Run g12 judged the first build of the new grid (ir with slack, clocks and
electrical, 9 minutes).
VSS passed at 1.81%, but VDD failed at the exponent macro:

.. code-block:: text

   fail drop/VDD: 3.7437 % (at most 2.25), 26.2 mV at u_exponent_memory.macro (59.347, 135.024)

The macro is 11.2 um tall, so the core's M6 straps, on a 12 um pitch a
rail, met its VDD stripes once, and it hung on one M5 to M6 via.
Every other node kept 1.27% on VDD.
Each SRAM macro therefore got M6 stripes of its own on a 4.32 um pitch,
joined to the M7 straps, which gave that macro six VDD vias.
The bump sources were generated again by ``make gemm-bumps`` for the new
M9 straps (297 VDD and 180 VSS points).

=================  ==============  ==============  ==============
Run                VDD             VSS             Worst node
=================  ==============  ==============  ==============
s03, old grid      passes          2.32%           clock buffer, west logic
g12, new grid      3.74%           1.81%           exponent macro
g13, macro M6      1.42%           1.68%           exponent macro (VDD), north edge (VSS)
=================  ==============  ==============  ==============

With the tile's own 0.17% and 0.19% (t04), ``make ir-sum`` on g13 gives
1.59% on VDD and 1.86% on VSS against 3%.

The macros' M6 stripes raised the global router's count of gcell edges over
their adjusted capacity from 470 to 2,383 (M6 at 37% of its resources, the
tightest spot in the feed strip at 111%), all with free tracks.
Detailed routing ended with no violation.

3 Tile clock taps
=================

In f01 each tile pin led the top registers' mean by 60 ps, while the tile's
own tree takes 198 ps at SS (t04), so the tiles' registers sat about
140 ps after the top's.
The 60 ps lead had been chosen for the tile chains' scan inputs, which had
the operand stream's 470 ps outside in functional mode.
Those inputs carry no data in that mode, so they now get 100 ps outside,
as the scan outputs do (specification, section 8.1), and the lead is
190 ps.
At s03 the functional tile inputs kept at least 360 ps of setup at SS
(``array_en``), so they could give up the 130 ps.

With a fixed BUFx4 ahead of the chosen buffer, the pins landed 9 to 30 ps
after the aim at the tree step (260.8 to 281.2 ps against 251.7 ps).
With the first buffer chosen from the list, every pin lands within 2.1 ps
of the aim (250.3 to 253.8 ps).

4 Flat checks
=============

Run f02 took the top of g13 with its sign-off parasitics and the tile as
its t04 sign-off extracted it (``make flat-timing skew-check`` with
``FLAT_TOP_SIGNOFF`` pointing at g13, 11 minutes at three sessions side by
side).
Every session passed.
The worst slacks are listed below, in ps.

==========  ======  =====  ======================  ======================
Session     Setup   Hold   top to tile setup/hold  tile to top setup/hold
==========  ======  =====  ======================  ======================
func SS     27.5    32.1   141.3 / 107.5           176.8 / 133.7
func FF     282.2   9.7    428.4 / 39.2            488.9 / 47.8
shift SS    314.2   32.1   3304.3 / 107.5          3339.8 / 133.7
shift FF    576.1   9.7    3591.4 / 39.2           3651.9 / 47.8
==========  ======  =====  ======================  ======================

The spread of core_clk arrivals is listed below for both corners.

======  ============================  ===========================
Corner  Spread, all registers         Largest tile step
======  ============================  ===========================
SS      48.5 ps (f01: 196.9 ps)       11.6 ps
FF      43.0 ps (f01: 97.3 ps)        13.0 ps
======  ============================  ===========================

At SS the top's registers arrive from 382.5 to 430.9 ps (mean 409.8 ps)
and each tile's within 6 ps around 413.6 to 428.1 ps.
The hop between tiles keeps 517.4 ps of setup and 59.2 ps of hold.

5 Whole run
===========

Run s04 judged the layout of g13 (commit 0b532d7) with every check, decks,
coverage and mutants included, and recorded its figures (``-j 4
--record``, 44 minutes).
All 29 checks that apply passed.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 865 s
   PASS  clocks       16 of 16 items passed, 889 s
   PASS  mutants      2 of 2 items passed, 2367 s
   PASS  drc          3 of 3 items passed, 2605 s
   SIGNOFF PASS lamphun_gemm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the two whole runs are compared below.

=================================  ==============  ==============
Figure                             s03             s04
=================================  ==============  ==============
setup slack, SS                    +52.7 ps        +110.2 ps
hold slack, FF                     +9.2 ps         +11.2 ps
clock skew, top registers          39.0 ps         48.4 ps
clock latency, SS                  417.0 ps        409.8 ps
static drop, VDD                   passes          1.42%
static drop, VSS                   2.32%           1.68%
DRC markers beyond stock classes   1,168           0
stock-class markers                73,394          132,030
top placed cells                   43,617          44,310
cell area                          6,817 um2       6,815 um2
power at TT                        120.3 mW        120.5 mW
=================================  ==============  ==============

The stock-class markers grew with the number of grid vias (V7.M8.AUX.2
alone counts one a cut), and sign-off admits them as a stock block has
them.

6 Clean rebuild
===============

Run r01 ran ``make signoff`` on a fresh clone of commit 3c3d5e8, with an
empty build folder (84 minutes, sign-off at ``-j 4``).
All 12 steps passed: both levels' layouts, both whole sign-off runs (the
tile SIGNOFF PASS with 27 checks, the top with 30, its figures equal to
those recorded by s04), the floorplan and scan shift checks of both levels,
the four-state reset check, flat timing, skew and the IR sum, each with the
figures of f02.
The hop-net rule of the floorplan check came in a later commit and was run
on the layout of s04 only.
