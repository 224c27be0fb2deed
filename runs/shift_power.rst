.. ==========================================================================
.. shift_power.rst : scan shift power and static IR drop of both levels
.. ==========================================================================

================================================
Runs sp01 to sp03: scan shift power and IR drop
================================================

In shift mode ``scan_en`` and ``test_mode`` are 1, every clock gate is held
open and both clocks run at 5.0 ns (specification, section 7.3), so every
flip-flop of both levels is clocked on every edge.
Sign-off's power and IR checks run the functional workload alone, which
cannot drive the scan ports, so the shift figures of the routed layouts of
release 1.5 were made with the project's own scripts and compared with the
sign-off records s12 (tile) and s13 (top).
The static IR limits are 0.75% a rail in the tile, 2.25% in the top and 3%
for the sum (specification, section 9.3).
Every figure rests on the fakeram macros' typical-only views and is an
estimate.

1 Method
========

1.1 Activity
------------

``make tile-shift-activity`` and ``make gemm-shift-activity`` run the scan
shift testbench on the routed netlists without cell delays: the tile alone,
and the top with the tiles' routed netlist and the project's macro models.
Every chain is loaded with pseudo-random bits through two full loads of the
longest chain and the unload that follows (``SHIFT_LOADS = 2``), with
``scan_en`` and ``test_mode`` at 1 and both clocks at 5.0 ns.
The flip-flops start from a random state instead of X, so the first load
toggles like the later ones, and the resets are held inactive, so that
the functional logic behind the flip-flops switches as in a tester's
shift.
Every chain passes its bit-by-bit comparison in both runs.
The simulator writes SAIF from the first change of the scan inputs (5.0 ns)
to the end of the run.
Its SAIF holds nets alone, and the timer's ``read_saif`` carries only the
ports' nets to pins (314 pins of the tile's 74,506), so
``scripts/saif_activity.py`` turns each net into a command that sets its
density and duty on every pin of the net.

1.2 Power
---------

``make shift-power`` computes each level's power with OpenSTA at the
typical corner: the TT libraries of the three threshold voltages, sign-off's
TT extraction of each layout, a BUFx4 driver on every input and 5 fF on
every output.
The top is linked with the tiles' netlists, and each tile instance gets the
tile's extraction, so the tiles are charged with their own activity in the
top.
The macros draw their Liberty power, and sign-off's ``macro_mw`` figures are
added, scaled to the shift clock and to each macro's share of the run with
``ce_in`` high (section 3).
The same script reads sign-off's own workload activity of s12 and s13 for
the functional power, with each tile of the top counted at the tile's
functional figure, as sign-off counts it.

1.3 Static IR drop
------------------

``make shift-ir`` runs OpenROAD's grid analysis (``analyze_power_grid``) on
the routed DEF of each level, with each instance loaded with its power from
the power step, at 0.7 V.
The top is fed at the 561 bump points of ``power.sources`` in its sign-off
layout file (2 um squares on the M9 straps), and the tile over its own M6
pins, since its layout file names no sources.
Resistances are the platform's wire settings, with M8 and M9 at
8.4e-3 and 8.9e-3 because the platform gives them none (PSM-0021).
Each is set on its layer as a sheet resistance (the per-micron value times
the layer's minimum width) and each via's per cut, which gave the same drop
on the tile as ``set_layer_rc`` did.
The figures of M1 to M7 and the vias come out as sign-off's, and M8 and M9
at 0.336 and 0.356 ohm a square against sign-off's 0.401.

The script also computes the functional drop with sign-off's own workload
activity.
Its ratio to sign-off's drop of the same layout, rail by rail, puts the
shift drop on sign-off's scale: r = sign-off's drop / the script's
functional drop, and the shift drop on sign-off's scale is r times the
script's shift drop.
A ratio outside 0.8 to 1.25 fails the check unless a reason is given
(``SHIFT_EXPLAINED``).

2 Activity window and toggle density
====================================

The windows and the toggle densities measured are listed below.
The scan-input density counts toggles per clock cycle on the scan inputs,
and the flip-flop density the same at every scan flip-flop's output.

=====  ======================  ======  =============  ========  ===========  ==============
Level  Window                  Cycles  Longest chain  Scan in   Flip-flops   Pins annotated
=====  ======================  ======  =============  ========  ===========  ==============
Tile   5.0 to 9,595.0 ns       1,918   618            50.1%     49.7%        99.58%
Top    5.0 to 10,570.0 ns      2,113   683            50.2%     49.8%        98.50%
=====  ======================  ======  =============  ========  ===========  ==============

The data toggle on about half the edges, that is 100 MHz at the 5.0 ns
clock.
The flip-flop density counts the spare flip-flops too (16 of the tile's
2,486 and 244 of the top's 31,840), which hold still.
In the top, 8,394 SAIF names are the macro models' own ports and internal
signals, which the timer does not find by those names, and the macros'
pins take their activity from the top's nets.

3 Power
=======

The shift power of each level is listed below beside the functional power
of both grades from sign-off and the script's own functional figure
(sp01).

====================================  ==========  ==========
Part                                  Tile        Top
====================================  ==========  ==========
Standard cells                        2.70 mW     9.98 mW
Eight tiles (2.74 to 2.77 mW each)    --          22.06 mW
13 macros, Liberty                    --          8.70 mW
13 macros, sign-off's figures added   --          4.92 mW
Shift total                           2.70 mW     45.66 mW
Functional, script, 1.067 GHz         7.04 mW     145.39 mW
Functional, sign-off, 1.067 GHz       6.96 mW     145.0 mW
Functional, sign-off, 1.2 GHz         7.80 mW     155.9 mW
Shift / functional at 1.067 GHz       0.39        0.31
====================================  ==========  ==========

Shift power does not depend on the grade; sp02 gave 45.66 mW again.
A tile in the top draws 2.74 to 2.77 mW against 2.70 mW alone, because its
edge inputs toggle with its neighbours' outputs instead of being held low.

The macros' basis is listed below.
Each macro's clock runs at 5.0 ns in shift.
Its ``ce_in`` and ``we_in`` come from logic behind scan flip-flops and are
not held by ``test_mode``, so they toggle with the shifted data: ``ce_in`` is
high 70% to 76% of the run and toggles about 800 times, and ``we_in`` is
high about half the run.
The fakeram Liberty charges 1.345 pJ on every rise and every fall of
``clk`` with no condition on ``ce_in``, so its power is the clock's at
200 MHz and the leakage.
Sign-off's ``macro_mw`` figures belong to functional access at 0.937 ns, and
are scaled by 0.937 / 5.0 and by each macro's ``ce_in`` duty.

=================  =====  ================  ================
Macro              Count  Liberty (mW)      Added (mW)
=================  =====  ================  ================
fakeram7_64x256    9      6.02              3.75
fakeram_256x64     2      1.34              0.55
fakeram_256x128    1      0.67              0.55
fakeram7_64x21     1      0.67              0.07
=================  =====  ================  ================

At 1.2 GHz the script's functional top is 163.0 mW against sign-off's
155.9 mW.
The difference is in the macros' Liberty power, which the script scales
with the clock (39.0 to 43.7 mW) and which sign-off gives as 37.3 mW.
It was not resolved, and it leaves the ratio of section 4 unchanged.

4 IR drop
=========

The ratios and the shift drop on sign-off's scale at 1.067 GHz (sp01) are
listed below.

=====  ====  ==========  ===========  =====  ===========  ===========  =====
Level  Rail  Sign-off    Script,      Ratio  Script,      Shift on     Limit
                         functional          shift        sign-off's
                                                          scale
=====  ====  ==========  ===========  =====  ===========  ===========  =====
Tile   VDD   0.1650%     0.1666%      0.991  0.0561%      0.0556%      0.75%
Tile   VSS   0.1750%     0.1771%      0.988  0.0593%      0.0586%      0.75%
Top    VDD   1.6026%     1.5324%      1.046  0.6114%      0.6394%      2.25%
Top    VSS   1.6086%     1.5247%      1.055  0.6351%      0.6701%      2.25%
=====  ====  ==========  ===========  =====  ===========  ===========  =====

Every ratio is within 0.8 to 1.25, so none needed a reason.
The sum on sign-off's scale is 0.695% on VDD and 0.729% on VSS, against 3%.
Against sign-off's 1.2 GHz drops (sp02) the ratios are 0.990 and 0.988 in
the tile and 1.046 and 1.055 in the top, and the sum is 0.695% and 0.729%
again.
The verdict lines read:

.. code-block:: text

   sum VDD: 0.6950% (limit 3.00%)
   sum VSS: 0.7287% (limit 3.00%)
   shift-ir: PASS (estimate: the macros' views are typical only)

In shift the top's worst node is on the bottom row at x = 43 um on VDD and
at a loader flip-flop (42.42, 81.0) on VSS, and the tile's at a leaf clock
buffer (25.54, 5.13) on VDD and a filler cell (24.60, 43.20) on VSS.
The script's functional worst nodes are where sign-off reports them, at the
same clock buffers or a filler cell beside one.

A first trial read the grid with one Liberty file loaded for its units.
The tile then read 6.6% on VDD at 2.7 mW and at 7.0 mW alike, so the
instance powers given were not the ones the solver used; the script reads
no Liberty.

5 Checks and faults
===================

``make shift-power`` fails when the run is shorter than ``SHIFT_LOADS``
loads of the longest chain, when a toggle density is outside 40% to 60%,
when fewer than 95% of the pins are annotated, or when an input or a figure
is missing.
``make shift-ir`` fails on a ratio outside 0.8 to 1.25 without a reason, on
a level over its share, on a sum over 3%, and on a missing drop.
``make shift-faults`` (sp03) sees each fail once, as listed below.

==========================================  =============================================================
Fault                                       Message
==========================================  =============================================================
tile power without its activity file       ``shift: no input .../shift_faults/missing.tcl``
tile grid analysis, supply wires removed    ``Error: shift_ir.tcl, 190 net VDD has no grid``
sign-off report with its drops doubled      ``FAIL tile VDD: ratio 1.981 outside 0.8 to 1.25 and not explained``
==========================================  =============================================================

6 Runs
======

The runs were made on the release 1.5 layouts and sign-off records of the
last full build, given as make variables, with ``VARS`` standing for the
list below.

.. code-block:: text

   SHIFT_TILE_NETLIST=R15/lamphun_tile/results/asap7/lamphun_tile/base/6_final.v
   SHIFT_GEMM_NETLIST=R15/lamphun_gemm/results/asap7/lamphun_gemm/base/6_final.v
   SHIFT_TILE_SIGNOFF=R15/signoff/record2_lamphun_tile
   SHIFT_GEMM_SIGNOFF=R15/signoff/record2_lamphun_gemm
   SHIFT_TILE_REPORTS='R15/signoff/record2_lamphun_tile/report.json R15/signoff/record2_lamphun_tile_1200/report.json'
   SHIFT_GEMM_REPORTS='R15/signoff/record2_lamphun_gemm/report.json R15/signoff/record2_lamphun_gemm_1200/report.json'
   SHIFT_BLOCK_LEF=R15/views/lamphun_tile.lef

The runs and their times are listed below.

=====  ================================================================  ======================================
Run    Command                                                           Time
=====  ================================================================  ======================================
sp01   ``make -j3 shift-power VARS SHIFT_THREADS=4``, then               simulation 2 s (tile) and 11 s (top),
       ``make -j4 shift-ir VARS``                                        power 0.5 min (tile) and 4.6 min (top),
                                                                         5.1 min in all; IR 1.0 min
sp02   as sp01 with ``SHIFT_GRADE=1200``, the ``_1200`` sign-off         power 4.9 min, IR 1.0 min
       records and ``SHIFT_BUILD=build/shift_1200``
sp03   ``make shift-faults VARS``                                        2 s
=====  ================================================================  ======================================

When the top is rebuilt, the same targets run on the new layout, whose
netlist, DEF and sign-off record are the defaults under ``build/``.

6.1 Release 1.6 layout (sp04, sp05)
-----------------------------------

sp04 and sp05 ran ``make shift-power shift-ir`` with the defaults on
release 1.6's top (k06, signed off in s15) and the tile of s14, at
``SHIFT_GRADE=1067`` and ``1200``. Every chain shifted (4 and 50). The
tile's figures equal sp01's; the top's shift power is 45.71 mW, of which
22.06 mW in the eight tiles and 13.62 mW in the macros.

=====  ====  ==========  =========  =====  =========  =============  =====
Level  Rail  Sign-off    Script,    Ratio  Script,    Shift on       Share
             (s14, s15)  func                shift    sign-off's
                                                      scale
=====  ====  ==========  =========  =====  =========  =============  =====
tile   VDD   0.1650%     0.1666%    0.991  0.0561%    0.0556%        0.75%
tile   VSS   0.1750%     0.1771%    0.988  0.0593%    0.0586%        0.75%
top    VDD   1.6707%     1.5847%    1.054  0.6041%    0.6369%        2.25%
top    VSS   1.7493%     1.6453%    1.063  0.6480%    0.6890%        2.25%
=====  ====  ==========  =========  =====  =========  =============  =====

The sums are 0.693% VDD and 0.748% VSS against 3%, and sp05 gives the
same shift figures with the 1.2 GHz records' ratios (0.990, 0.988, 1.054,
1.063). Both verdicts pass; every ratio lies within 0.8 to 1.25.

7 Not done
==========

The figures leave out the following.

* Glitch power: the simulation has no cell delays.
* The capture cycles and the shift at the SS and FF corners.
* Dynamic drop. In shift every flip-flop switches within the clock tree's
  spread of one edge, so the peak current is far above the static average
  that this analysis uses.
* Current density on the grid, which sign-off does not judge either.
* Shift with the resets asserted, which holds part of the functional logic.
* The scaling of the macros' added power to the shift clock and enable is
  an assumption, since the specification's figures are for functional
  access.
* The M8 and M9 sheet resistances differ from sign-off's (0.336 and 0.356
  against 0.401 ohm a square). The ratio absorbs this for the functional
  load, but not exactly for the shift load, whose current spreads
  differently.
