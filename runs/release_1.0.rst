.. ==========================================================================
.. release_1.0.rst : runs behind release 1.0
.. ==========================================================================

====================================================================
Runs r02, t06, s07, f05, v01 and r03: hand-off views and release 1.0
====================================================================

Release 1.0 is commit ``3fb51af``. It hands over the five-column layouts signed off as t05 (tile) and
s06 (top), with the views that ``make views`` builds from them.
No RTL, constraint or layout script changed after those runs: the commits
since add the views' scripts, the sign-off steps' options, the integration
notes and the records.

1 Runs
======

=====  ==========================  ===================================================  =========  ==================================
Run    Commit and layouts          Command                                              Time       Result
=====  ==========================  ===================================================  =========  ==================================
r02    fresh clone of ``2db1a1b``  ``make signoff``                                     85 min     12 of 12 steps passed
t06    ``2db1a1b``, layout of t05  ``signoff run signoff/lamphun_tile.toml --release``  10 min     SIGNOFF PASS, 27 passed
                                   ``-j 4``
s07    ``2db1a1b``, layout of s06  ``signoff run signoff/lamphun_gemm.toml --release``  46 min     SIGNOFF PASS, 30 passed
                                   ``-j 8``
f05    ``d5d793d``, t05 and s06    ``make -j 4 flat-timing`` on the sign-off            10 min     PASS in both modes at SS and FF
                                   extractions of t05 and s06
v01    ``d5d793d``, t05 and s06    ``make views`` (6 sessions side by side) and         5.3 min    26 views, 34 read-backs passed
                                   ``make views-boundary``
=====  ==========================  ===================================================  =========  ==================================

The times of r02's steps were 51 s for the tile's layout, 584 s for its
sign-off, 119 s for the top's layout, 2,572 s for its sign-off (with t06
and s07 running beside it), 1,375 s for flat timing and 359 s for the skew
check; the floorplan, scan, four-state and IR-sum steps took under a minute
together.
t06 and s07 ran with the release bars, under which nothing may be open, on
the same built layouts as t05 and s06; s07 took 30 checks where s06 took 29,
since the tile's run that its ``levels`` check reads now existed.

2 Figures
=========

r02 rebuilt both layouts from a fresh clone and gave the same figures as
t05, s06 and f04, listed below.

=================================  ==================  ==================
Figure                             t05, s06, f04       r02
=================================  ==================  ==================
Tile setup SS / hold FF            +21.5 / +15.9 ps    +21.5 / +15.9 ps
Tile cells (synthesis), power      16,689, 7.0 mW      16,689, 7.0 mW
Top setup SS / hold FF             +78.5 / +11.7 ps    +78.5 / +11.7 ps
Top cells (synthesis), power       34,232, 145.6 mW    34,232, 145.6 mW
Flat setup SS / hold FF            +21.5 / +11.7 ps    +21.5 / +11.7 ps
Skew, all registers, SS / FF       81.7 / 38.7 ps      81.7 / 38.7 ps
Largest tile step SS / FF          5.3 / 7.3 ps        5.3 / 7.3 ps
IR sum VDD / VSS                   1.68% / 1.61%       1.68% / 1.61%
=================================  ==================  ==================

3 Views, run v01
================

``make views`` took the netlists and the parasitics from the sign-off runs
of t05 and s06, and the GDS and the tile's abstract and models from the
flow.
Sign-off's extraction is byte-for-byte the same file at SS, TT and FF at
each level (the kit has one RC corner), so one SPEF is delivered a level.

All 34 read-backs passed:

- the 12 stand-alone SDC files (two levels, two modes, three corners) gave
  the project SDC's worst setup and hold slack at every port, 628 figures
  at the tile and 1,398 at the top for each file, with a largest difference
  of 0.001 ps;
- the top on the tile's abstract and models in the layout tool: setup
  +75.0, +191.3 and +248.2 ps and hold +35.1, +23.7 and +11.7 ps at SS, TT
  and FF, every loaded net annotated, 8 tiles linked to the abstract with
  314 signal pins agreeing with the model;
- the same in the timer in both modes at SS and FF: functional setup
  +79.0 ps at SS, hold +11.7 ps at FF;
- the top's abstract and model in a chip shell at SS, TT and FF: 700 signal
  pins agreeing between abstract, model and netlist, 353 inputs with a
  setup check;
- both GDS in the layout viewer: the tile placed eight times in the top and
  not empty, the outline as the LEF's within 23 nm; the four SRAM cells
  hold no shape.

Each new check was seen to fail once on an edited input: a stand-alone SDC
with one input delay raised by 2 ps (the compare listed every port it moved,
by 2.003 ps); a tile abstract with one pin renamed (pins differ); a top
model with one pin renamed (Liberty and netlist differ); the top GDS checked
for seven tiles; and the boundary comparison with a missing summary.

4 Boundary timing of the views
==============================

``make views-boundary`` compared v01's timer sessions with f05 on the same
layouts and extraction (slacks in ps; a positive difference means the
models report more slack than flat timing).
The functional mode is listed; shift mode gave the same differences.

===================  =====  =======  ========  =======  =======  ========  =======
Group                Check  Flat SS  Views SS  Diff SS  Flat FF  Views FF  Diff FF
===================  =====  =======  ========  =======  =======  ========  =======
Top into tile        setup  100.8    126.2     +25.4    364.1    373.9     +9.8
Top into tile        hold   67.8     69.4      +1.6     24.3     23.9      -0.4
Tile into top        setup  139.8    111.6     -28.2    422.1    411.0     -11.1
Tile into top        hold   157.9    146.8     -11.1    50.8     51.5      +0.7
Register into tile   setup  306.4    303.9     -2.5     600.7    600.8     +0.1
Register into tile   hold   67.8     69.4      +1.6     24.3     23.9      -0.4
Tile into register   setup  406.2    402.1     -4.1     676.0    675.4     -0.6
Tile into register   hold   157.9    146.8     -11.1    50.8     51.5      +0.7
Tile to tile         setup  482.4    478.1     -4.3     699.0    696.2     -2.8
Tile to tile         hold   157.5    146.8     -10.7    59.9     55.3      -4.6
===================  =====  =======  ========  =======  =======  ========  =======

No difference exceeds the clock uncertainty (28 ps setup, 8 ps hold).
The largest, +25.4 ps of setup at SS into a tile, is on the path from the
port ``scan_in[31]`` to tile 7's scan input in functional mode: the port's
budget counts from the mean clock arrival, which a flat session takes over
the tiles' registers too and the top alone over its own.
Between registers the models are at most 0.1 ps optimistic for setup and
1.6 ps for hold.
The first comparison had only the groups that include the ports; the
register groups were added to both scripts for f05 and v01.

5 Release run, r03
==================

The release commit ``3fb51af`` was cloned fresh, and ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
CHECK_JOBS=4`` and then ``make views`` were run in the clone.

- ``make signoff``: 12 of 12 steps passed in 47 min (tile layout 49 s, tile
  sign-off 449 s, top layout 149 s, top sign-off 1,587 s, flat timing
  359 s, skew 185 s). Both sign-off runs ended SIGNOFF PASS under the
  release bars, with 27 checks at the tile and 30 at the top, and nothing
  open.
- Its figures equal the README's: tile setup +21.5 ps and hold +15.9 ps,
  top setup +78.5 ps and hold +11.7 ps, 16,689 and 34,232 synthesized
  cells, 7.0 and 145.6 mW; flat setup +21.5 ps at SS and hold +11.7 ps at
  FF in both modes; skew 81.7 ps at SS and 38.7 ps at FF with tile steps of
  5.3 and 7.3 ps; IR sum 1.68% VDD and 1.61% VSS.
- ``make views``: 26 views, all 34 read-backs passed, in 5.7 min, with the
  same figures as v01; ``make views-boundary`` gave the table of section 4
  again.
- The checksums equal v01's for 22 of the 26 files. The other four are
  the two GDS and the two SPEF, which carry the time they were written:
  the GDS compare equal shape for shape in the layout viewer, and the SPEF
  are equal but for the ``*DATE`` line.

6 Not run
=========

- No timing session of the views was run in a third-party chip flow; the
  read-backs use the layout tool, the timer and the layout viewer named in
  ``tools/README.rst`` and the README.
- Shift-mode power was not analysed.
- The views' SDC was not compared against the project's SDC in flat timing
  across both levels; each level's copy was compared on its own netlist.
