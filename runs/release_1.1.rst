.. ==========================================================================
.. release_1.1.rst : runs behind release 1.1
.. ==========================================================================

===========================================================
Runs t07, t08, s08, f06, a12, r04 and v02: release 1.1
===========================================================

Release 1.1 is commit ``9c43331``. It hands over the layouts of the area
recovery (``runs/area_recovery.rst``): the scan chains stitched again
along the clock tree at both levels, the tile's core sized for its smaller
cell area, and the top's west logic held west of the memory columns while
it is placed. The RTL, the testbench and the test cases are those of
release 1.0, and the limits are the locked ones, with the outline goals
on ``die_area_um2`` at both levels.

1 Runs
======

=====  ===========================  ===================================================  =========  ==================================
Run    Commit and layouts           Command                                              Time       Result
=====  ===========================  ===================================================  =========  ==================================
t07    ``c2a298b``, tile of a05     ``signoff run signoff/lamphun_tile.toml --record``   6 min      SIGNOFF PASS, 27 passed
                                    ``-j 8``
t08    ``c2a298b``, tile of a05     ``signoff run signoff/lamphun_tile.toml --release``  11 min     SIGNOFF PASS, 28 passed
                                    ``-j 4``
s08    ``f556008``, top of a11      ``signoff run signoff/lamphun_gemm.toml --record``   19 min     SIGNOFF PASS, 29 passed
                                    ``-j 12``
f06    ``f556008``, t07 and s08     ``make -j 4 flat-timing``, ``make -j 2 skew-check``  12 min     PASS in both modes at SS and FF
                                    and ``make ir-sum``
a12    ``78e0d4f``, t07 and s08     ``make -j 3 hold-census`` sessions and merge         12 min     counts in ``area_recovery.rst``
r04    fresh clone of ``9c43331``   ``make signoff SIGNOFF_FLAGS=--release``             53 min     12 of 12 steps passed
                                    ``SIGNOFF_JOBS=8 CHECK_JOBS=4``
v02    ``9c43331``, in r04's clone  ``make views`` and ``make views-boundary``           5.8 min    26 views, 34 read-backs passed
v03    ``accfafe``, r04's build     ``make views``                                       6 min      stand-alone SDC headers name
                                                                                                    the delivered file
=====  ===========================  ===================================================  =========  ==================================

Sign-off does not let ``--record`` and ``--release`` run together, so each
level was run once with ``--record``, which writes its figures to
``runs/signoff.csv``, and the tile once more under the release bars; the
top's run under the release bars is part of r04.
r04 ran on a replaced build machine, with an empty build folder, and gave
the figures of t07, s08 and f06 to the last digit reported.
The scan shift simulation passed through all 4 chains of the tile and all
50 chains of the top on the routed netlists, the four-state check passed,
and the floorplan check passed every rule at both levels on the routed
layouts (run with s08's layout).

2 Figures
=========

=================================  ======================  ======================
Figure                             Release 1.0 (r03)       Release 1.1
=================================  ======================  ======================
Tile setup SS / hold FF            +21.5 / +15.9 ps        +21.9 / +17.8 ps
Tile cells (synthesis), power      16,689, 7.0 mW          16,689, 6.9 mW
Tile die                           53.437 x 89.443 um      52.890 x 88.513 um
Top setup SS / hold FF             +78.5 / +11.7 ps        +92.3 / +4.9 ps
Top cells (synthesis), power       34,232, 145.6 mW        34,261, 144.6 mW
Top placed cells                   47,102                  41,795
Top die                            581.904 x 153.36 um     574.992 x 153.36 um
Flat setup SS / hold FF            +21.5 / +11.7 ps        +28.7 / +9.4 ps
Skew, all registers, SS / FF       81.7 / 38.7 ps          76.1 / 36.2 ps
Largest tile step SS / FF          5.3 / 7.3 ps            3.1 / 8.9 ps
IR sum VDD / VSS                   1.68% / 1.61%           1.72% / 1.63%
=================================  ======================  ======================

The top's synthesis gives 29 more cells than in release 1.0 from the same
RTL, since it reads the tile's new timing view.

3 Views, run v02
================

``make views`` ran in r04's clone of the release commit after its
``make signoff``, and took the netlists and the parasitics from r04's
sign-off runs and the GDS and the tile's abstract and models from its flow.
All 34 read-backs passed:

- the 12 stand-alone SDC files (two levels, two modes, three corners) gave
  the project SDC's worst setup and hold slack at every port, 628 figures
  at the tile and 1,398 at the top for each file, with a largest difference
  of 0.001 ps;
- the top on the tile's abstract and models in the layout tool: setup
  +92.3, +211.9 and +266.7 ps and hold +32.6, +15.9 and +5.2 ps at SS, TT
  and FF, every loaded net annotated, 8 tiles linked to the abstract with
  314 signal pins agreeing with the model;
- the same in the timer in both modes at SS and FF: functional setup
  +92.3 ps at SS and hold +5.1 ps at FF, shift setup +302.6 ps at SS;
- the top's abstract and model in a chip shell at SS, TT and FF: 700 signal
  pins agreeing between abstract, model and netlist, 353 inputs with a
  setup check (hold at the shell's ports +36.1, +19.1 and +8.3 ps);
- the top's abstract: no obstruction on M1 to M7 inside the keep-out, M8
  and M9 covering it;
- both GDS in the layout viewer: the tile (52.890 x 88.513 um, as its LEF)
  placed eight times in the top and not empty, the top's shapes within
  46 nm of its LEF outline; the four SRAM cells hold no shape.

The stand-alone SDC files of v02 name themselves ``NAME.new`` in their
second line, the temporary name under which they are written before their
compare passes. Commit ``accfafe`` writes the delivered name there; v03
ran ``make views`` from that commit on a copy of r04's build, and its 26
files equal v02's but for that one line in each of the 12 SDC files.

4 Boundary timing of the views
==============================

``make views-boundary`` compared v02's timer sessions with r04's flat
timing on the same layouts and extraction (slacks in ps; a positive
difference means the models report more slack than flat timing).
The functional mode is listed; shift mode gave the same differences.

===================  =====  =======  ========  =======  =======  ========  =======
Group                Check  Flat SS  Views SS  Diff SS  Flat FF  Views FF  Diff FF
===================  =====  =======  ========  =======  =======  ========  =======
Top into tile        setup  110.1    149.0     +38.9    399.3    406.1     +6.8
Top into tile        hold   93.3     71.4      -21.9    32.6     30.8      -1.8
Tile into top        setup  223.2    180.6     -42.6    454.0    445.5     -8.5
Tile into top        hold   171.1    149.1     -22.0    58.4     57.7      -0.7
Register into tile   setup  375.2    375.4     +0.2     630.4    629.1     -1.3
Register into tile   hold   93.3     89.2      -4.1     32.6     32.4      -0.2
Tile into register   setup  422.9    418.8     -4.1     683.4    681.9     -1.5
Tile into register   hold   171.1    149.1     -22.0    58.4     57.7      -0.7
Tile to tile         setup  478.4    477.1     -1.3     698.5    696.7     -1.8
Tile to tile         hold   159.3    149.1     -10.2    57.2     57.7      +0.5
===================  =====  =======  ========  =======  =======  ========  =======

One difference exceeds the clock uncertainty (28 ps setup, 8 ps hold), and
the comparison marks it: +38.9 ps of setup at SS into a tile, in both
modes (release 1.0: +25.4 ps, within it). The path is the same kind as in
release 1.0: from the port ``scan_in[12]`` to tile 3's scan input in
functional mode, under the port's 100 ps budget.
Read from both reports, the input delay starts at the reference register's
late arrival, 553.9 ps in the flat session, which takes the mean over the
tiles' registers too, and 514.6 ps in the top alone; that is 39.3 ps, and
the rest of the path, through the port and the top's four buffers (438.4 ps flat,
438.8 ps on the views) and the tile's model, accounts for -0.4 ps.
The model itself is not optimistic on that path; the two sessions count the
port's budget from different registers.
Between registers the models are at most 0.2 ps optimistic for setup and
0.5 ps for hold.

5 Release run, r04
==================

The release commit ``9c43331`` was cloned fresh into an empty build folder
on a replaced build machine, and
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 CHECK_JOBS=4`` and
then ``make views`` and ``make views-boundary`` were run in the clone.

- ``make signoff``: 12 of 12 steps passed in 53 min (tile layout 55 s, tile
  sign-off 519 s, top layout 134 s, top sign-off 1,785 s, flat timing
  419 s, skew 221 s; the floorplan, scan, four-state and IR-sum steps took
  56 s together). Both sign-off runs ended SIGNOFF PASS under the release
  bars, with 28 checks at the tile and 30 at the top, and nothing open;
  the top's ``record`` check passed 16 of 16 items against
  ``runs/signoff.csv``.
- Its figures equal the README's: tile setup +21.9 ps and hold +17.8 ps,
  top setup +92.3 ps and hold +4.9 ps, 34,261 synthesized top cells,
  7,058.3 um2 of top cell area and 144.6 mW; flat setup +28.7 ps at SS and
  hold +9.4 ps at FF in both modes; skew 76.1 ps at SS and 36.2 ps at FF
  with tile steps of 3.1 and 8.9 ps; IR sum 1.72% VDD and 1.63% VSS; scan
  shift through 4 and 50 chains; the floorplan check with no rule failed,
  SLVT 7.4% of the top's 41,795 cells.
- ``make views`` and ``make views-boundary``: run v02, section 3 and 4.

6 Not run
=========

- No timing session of the views was run in a third-party chip flow; the
  read-backs use the layout tool, the timer and the layout viewer named in
  ``tools/README.rst`` and the README.
- Shift-mode power was not analysed.
- The views' SDC was not compared against the project's SDC in flat timing
  across both levels; each level's copy was compared on its own netlist.
- The release 1.0 layouts were not rebuilt on the replaced machine; their
  figures are those of r03.
