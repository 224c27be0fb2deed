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
=====  ===========================  ===================================================  =========  ==================================

Sign-off does not let ``--record`` and ``--release`` run together, so each
level was run once with ``--record``, which writes its figures to
``runs/signoff.csv``, and the tile once more under the release bars; the
top's run under the release bars is part of r04.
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
