.. ==========================================================================
.. clock_alignment.rst : tiles clocked with the top, releases 1.6 and 1.7
.. ==========================================================================

=====================================================
Runs k01 onwards: the tiles' registers and the top's
=====================================================

A port budget counts from the mean clock arrival at the registers of the
session that times it. The top's sign-off takes that mean over the top's
own registers, and the flat session over every register of the block, of
which 63% sit in the tiles. Section 9.4 of the specification asks each
tile's clock pin to lead the top's registers by the tile's own insertion
delay, so that both means are the same. Release 1.5 set that lead to a
constant of 190 ps, and at 1.2 GHz the flat session then missed setup on
the operand port by 3.5 ps (f09), where the top's sign-off read +33.2 ps.

Arrivals below are the late (setup) arrivals of core_clk's rising edge
with the constraints' 5% derate, in ps, over the register clock pins that
the port budgets count (macros and the clock gates that drive the tree
left out). The references are midpoints of early and late arrival, as
the budgets take them. ``make clock-alignment`` writes them
(``scripts/clock_alignment.tcl``, one flat session a corner, func mode).

1 Release 1.5 (k01)
===================

Run k01 read s12's and s13's sign-off extractions, the layouts of release
1.5 (p05, p06), at 1.2 GHz; the clock arrivals do not depend on the grade.

==================================  ========  ========
Item                                SS        FF
==================================  ========  ========
Top's registers, mean late          460.8     306.8
Tiles' registers, mean late         508.0     317.7
Tiles less top, mean of the tiles   +47.2     +10.9
Tiles less top, largest (tile 0)    +52.0     +13.6
Tile clock pins, mean late          277.1     192.0
Top mean less tile pins (lead)      183.7     114.8
Tile insertion, mean late           230.8     125.7
Flat reference (all registers)      455.6     292.7
Top-only reference                  430.0     287.2
Flat reference less top-only        +25.6     +5.5
==================================  ========  ========

The budget helper's own mean in the flat session equals the flat
reference within 0.1 ps at both corners (455.6 and 292.6 ps), so the
table measures what the budgets use.

The tile's insertion delay read alone (``flow/lamphun_tile/clock_lead.tcl``
on the routed tile, its constraints' clock driver and derates):

=========================================  ========  ========
Extraction                                 SS        FF
=========================================  ========  ========
Layout flow's, late with derate            231.2     127.4
Layout flow's, late without derate         220.2     121.4
Sign-off's (s12), late with derate         229.7     126.9
Sign-off's (s12), late without derate      218.8     120.9
=========================================  ========  ========

The flat session reads 230.8 ps at SS across the eight tiles, within
0.4 ps of the tile alone on the flow's extraction.

1.1 Causes of the SS offset
---------------------------

The 47.2 ps splits into three parts:

==============================================================  ========
Cause                                                           ps
==============================================================  ========
The 190 ps constant against the tile's insertion (220.2)        30.2
The 5% late derate on that insertion (231.2 less 220.2)         11.0
Taps tuned on global-route estimates against extraction         6.3
The tile alone against the eight tiles in the flat session      -0.4
Total                                                           47.1
==============================================================  ========

The estimate part is 190 ps less the lead as built on the extraction
(183.7 ps); at global route the taps had landed 188.9 ps ahead of the
registers' mean (p06's tap log, mean 484.8 ps, pins 294.4 to 297.4 ps).
The tile grew from release 1.3's 207 ps of insertion to 220 ps, so most
of the offset is the constant, not the estimates. At FF the offset is
10.9 ps: the top's tree is mostly SLVT buffers and shrinks from SS to FF
to 0.62, while the tile's RVT tree shrinks to 0.55, so a lead that is
right at SS leaves the tiles early at FF.

2 Tiles clocked with the top
============================

The lead now comes from the built tile. The tile's flow writes its
insertion delay at SS and at FF, the mean late arrival over its registers
from its clock pin with the constraints' derates, read from the tile's
extraction (``lamphun_tile_lead_slow.txt`` and ``_fast.txt`` beside its
views). The top's clock-tree stage reads the SS figure, so that it follows
every tile rebuild, and the hand constant of 190 ps is gone. The stages at
each tile's pin are RVT buffers, the cells of the tile's own root path, and
a stage that only adds delay is the smallest of them (BUFx2). Each tile's
pin then aims at the top registers' mean less the lead, on placement
estimates after the tree and again on the global routes.

The tree builder hangs the tiles on leaves that arrive about 210 ps ahead
of the top's mean, so a first stage on them lands some 35 to 40 ps short of
a 231 ps lead, where section 17.1 of the plan asks for 35 ps to spare. The
runs below tried the ways to an earlier branch. Figures are from the flat
session on each run's own routed top with the flow's extraction and the
tile's sign-off extraction (s12); k06 is the layout kept.

=====  ==================================================  ===========  ===========  ============  ============  ========
Run    Top clock                                           Tiles less   Tiles less   Flat ref.     Flat ref.     Hold
                                                           top, SS      top, FF      less top, SS  less top, FF  buffers
=====  ==================================================  ===========  ===========  ============  ============  ========
k01    Release 1.5: leaves, 190 ps constant                +47.2        +10.9        +25.6         +5.5          718
k02    Pins 60 ps early in the tree, early branches        -2.3         -34.8        -2.8          -21.2         2,150
k03    As k02, tree of LVT buffers                         +2.5         -16.5        +0.6          -10.1         1,325
k04    As k02, residual per tile, 22 ps input hold guard   +2.8         -32.7        +0.8          -19.7         2,832
k05    As k04, repair without the clock's derates          +4.7         -32.1        +1.8          -19.5         680
k06    Leaves, lead from the tile, RVT stages              +17.1        -2.5         +9.4          -1.9          877
=====  ==================================================  ===========  ===========  ============  ============  ========

Hold buffers are those that the layout flow inserted, summed over its
stages; the same count gives 718 for release 1.5's layout.

Asking the tree for the tiles' pins 60 ps early (k02) lands every pin at
least 35 ps ahead of its aim, by a leaf or by a branch from the trunk, and
the stages then hold each tile within 8 ps of the top at SS. The price is
the top's own tree: its mean late arrival went from 472 to 554 ps on
placement estimates, since the far tiles cannot be reached earlier and the
tree waits for them. Three things follow from that.

- The top's tree is mostly SLVT buffers and long wires, and the wires do not
  shrink from SS to FF. Below the tiles' branch points it shrank to 0.70,
  against 0.55 for the tile's own RVT tree, so the tiles were 33 to 35 ps
  early at FF and the flat reference 20 ps early. Of LVT buffers (k03) it
  shrank to 0.63 and halved the FF offset, for 70 ps more latency. A tree
  of RVT buffers reached 744 ps on placement estimates and was not routed.
- A port's budget counts from a reference register, and no common clock
  path is credited between that register and the port's own registers, so
  every picosecond of latency costs the operand port 5% at each end. The
  top's own sign-off at 1.2 GHz read hold -11.3 ps on ``s_axis_op_tdata``
  in k04, where the flow had held the inputs to 22 ps more hold, and setup
  there limited the repair; release 1.5 had +33.2 ps setup and +4.3 ps hold
  on that path.
- The layout tool's timer credits no common clock path either, so the
  deeper tree read most hold checks between two branches of it short, and
  repair put in up to four times release 1.5's hold buffers (k02, k04),
  over the limit of 1,100. Repair without the clock's derates (k05) kept
  680 of them, but no longer saw the operand port's hold: sign-off read
  -19.8 ps there.

k06 keeps release 1.5's tree and takes the rest of the fix: the lead from
the tile, and RVT stages on the leaves. The leaves do not reach the aim, so
the last stage is the fastest buffer and the tiles stay 17.1 ps late at SS.
That splits the difference between the corners: the flat reference moves
by +9.4 ps at SS and -1.9 ps at FF, against +25.6 and +5.5 ps in release
1.5. The top's sign-off slack on k06's layout (slack and electrical groups)
reads +130.8 and +26.8 ps setup at 1.067 and 1.2 GHz and +6.6 ps hold, and
the global route has 40 over-full tracks (release 1.5: 67).

The 5 ps target at SS is not met, and the branches do not land 35 ps ahead
of the aim. Both stand as pending items with these figures. Meeting them
needs a top tree whose part below the tiles' branch points shrinks from SS
to FF as the tile does, and a reach to the east tiles that does not deepen
the top's tree; neither was found in this release.

3 Release 1.6 layout (k07)
==========================

Run k07 read the top's sign-off extraction of k06's layout (the 1.2 GHz
configuration's, slack groups onward) with the tile's s12 extraction.
The tile's layout is release 1.5's.

==================================  ==========  ==========  ==========  ==========
Item                                k01 SS      k07 SS      k01 FF      k07 FF
==================================  ==========  ==========  ==========  ==========
Top's registers, mean late          460.8       461.8       306.8       308.0
Tiles' registers, mean late         508.0       479.8       317.7       305.5
Tiles less top, mean of the tiles   +47.2       +17.9       +10.9       -2.5
Tiles less top, largest             +52.0       +24.8       +13.6       -5.6
Tile clock pins, mean late          277.1       259.0       192.0       183.2
Top mean less tile pins (lead)      183.7       202.8       114.8       124.8
Tile insertion, mean late           230.8       220.8       125.7       122.2
Flat reference less top-only        +25.6       +9.9        +5.5        -1.9
==================================  ==========  ==========  ==========  ==========

The tile's insertion reads 10 ps less than in k01, since the RVT stages
drive its clock pin with a sharper edge than release 1.5's taps did. The
tile's own figure of 231.2 ps is taken with the constraints' driving cell
on its clock port, so the aim is 10 ps early for the stages as built.
Tiles 2 and 3 come 24 ps after the top, the others 15 to 17 ps. The
largest step between adjacent tiles' pins is 8.2 ps (tiles 1 and 2).

The paths that the late tiles had been given now close in the top's own
layout. Hold buffers by the census of the sign-off extractions, and the
top's global route, beside release 1.5:

========================================  ===========  ===========
Figure                                    Release 1.5  Release 1.6
========================================  ===========  ===========
Top hold buffers (census, limit 1,100)    674 (a14)    850 (a15)
Of them on paths from input ports         449          563
Tile hold buffers (census)                532          532 (a15)
Top global route, over-full edge tracks   67 (p06)     40 (k06)
Flat setup at SS, top into the tiles      n/a          +56.0 ps (f10, 1.2 GHz)
Flat hold at FF, tiles into the top       n/a          +47.2 ps (f10)
========================================  ===========  ===========

The top grew by 242 placed cells to 42,271 (s15); the census counts 176
more hold buffers, 114 of them on paths from input ports.

4 Release 1.7: stages on the tile's own tree (k08 to k19)
=========================================================

Release 1.7 rebuilds the tile's tree (``runs/tile_clock.rst``), whose
insertion delay is 155.1 ps at SS and 97.8 ps at FF on its extraction, a
ratio of 0.631, against 231.2 and 127.4 ps. The runs below built the top
on that tile, with the tile's extraction from its sign-off; k08 to k12 ran
on a tile of the same tree with release 1.6's scan outputs, k13 onwards on
the release tile.

4.1 Where the leaves land
-------------------------

The tree builder balances each tile's clock pin by the insertion delay of
the tile's view, and with the shorter tile it built a shallower top: the
top registers' mean came to 395 ps on placement estimates against 472 ps
in release 1.6, and a first stage on each leaf landed 25 to 33 ps after
the aim (k08). The lead that the builder works to is the view's, taken
without the derates that the aim counts, so the leaves always land short
of it. A latency on each tile's pin, built as skew by the tree builder,
moves the pins. A positive one moved them 111 to 118 ps late (k09); a
negative one of 75 ps (``TILE_CLOCK_ADVANCE_PS``) moved them 41 to 48 ps
ahead of the aim (k10), and 44 to 61 ps in the later runs, with the top's
mean at 463 to 495 ps on placement estimates.

4.2 The FF offset
-----------------

The plan took the top's tree to shrink from SS to FF at about 0.62 and
built the stages of cells of that ratio, so that only the tile's own delay
would carry an error. The flat session measures each part of a tile's
path, and the top's branch to the stages does not follow the top's own
registers. The ratios are given in the table below, from k11.

==========================================  ========  ========  =========
Part of the path (tile 0)                   SS, ps    FF, ps    FF/SS
==========================================  ========  ========  =========
Top's tree to the first stage               233.9     165.9     0.709
Stages (SLVT and LVT)                       89.3      55.9      0.626
Tile's own tree                             151.2     96.1      0.636
Top's registers, mean                       479.5     307.6     0.642
==========================================  ========  ========  =========

With the tiles aligned at SS, each tile's FF offset is the sum over its
path of each part's SS delay times the difference of its ratio from the
top registers' (0.642 here). The top's branch alone puts the tiles 13 to
15 ps late at FF, so the stages have to make that up at a ratio below the
top's. The runs below tried the cells for that; each row gives the mean
over the tiles and, in parentheses, the largest tile, in ps, from the flat
session on the flow's extraction of each run's routed top.

=====  ===============================================  ==============  ==============  ========  ========
Run    Stages                                           Tiles less      Tiles less      Flat      Flat
                                                        top, SS         top, FF         ref., SS  ref., FF
=====  ===============================================  ==============  ==============  ========  ========
k11    SLVT and LVT buffers, no residual                -8.2 (-10.5)    +7.6 (+10.4)    -6.3      +3.0
k12    RVT buffers, residuals of k11                    -1.0 (-2.2)     +0.8 (+2.5)     -2.5      -1.3
k13    RVT buffers, release tile                        +3.0 (+5.0)     +5.7 (+8.8)     +0.1      +1.8
k14    RVT delay cells (HB), residuals of k13           +7.7 (+15.8)    -7.0 (-11.5)    +1.6      -6.0
k15    LVT buffers, residuals of k14                    +0.1 (-3.8)     -0.8 (-7.4)     -1.1      -1.7
k16    LVT, SLVT for tile 2, RVT for tiles 6 and 7      -0.3 (-2.9)     -2.4 (-5.0)     -1.3      -2.5
k17    As k16, residuals that split SS and FF           +2.2 (+5.3)     -0.7 (-1.8)     +0.1      -1.5
k18    As k17, residuals of tiles 1 and 4               +3.0 (+9.1)     -0.6 (-4.8)     +0.5      -1.5
k19    As k18, each stage's threshold from k18          +0.4 (+2.3)     -1.0 (-2.9)     -1.0      -1.8
=====  ===============================================  ==============  ==============  ========  ========

k12 met both corners on the first tile, but the release tile changed the
top's tree: its registers' ratio went from 0.642 to 0.615 (k13) and then
to 0.660 (k14), with its mean at SS from 479.5 to 481.6 and 445.4 ps. The
builder gives a different tree for a small change of the tile's view, so
no one threshold of stage serves. In k14 a delay cell that drove a tile's
pin also slowed the tile's own first buffer by 10 ps through its slow
edge, so the delay cells were dropped.

From k13 on, the top's tree stays the same from run to run, since only
the stages change after it is built, but the trim on global-route
estimates does not: k16 to k18 moved tiles that kept their settings by up
to 7 ps at SS, as the stages' routes and the estimate of the top's mean
(473.6 to 482.8 ps) changed with every trim.

4.3 Trim on the extraction
--------------------------

The last step is taken on the routed top, where the routes no longer
move. The sizes of a buffer share their layout in all three thresholds,
so a stage can change its threshold with no change to placement or
routes, and its effect on the tile is measured exactly. In each corner's
flat session ``make clock-alignment`` now also changes each stage in turn
to the other two thresholds and records the change in its tile's mean
late arrival (``stage_deltas.txt``). ``scripts/tile_clock_trim.py`` reads
both corners and picks, for each tile, the thresholds whose changes bring
both its offsets nearest zero. On k18 it foretold at most 2.8 ps. The
choice stands in ``TILE_CLOCK_STAGE_FLAVOURS``, which the top's final step
applies (``flow/lamphun_gemm/tile_clock_final.tcl``): 13 of 29 stages
changed their threshold. k19 measured what the script foretold within
0.1 ps at each tile.

The release layout's figures, from k19, are given in the table below.

==================================  ==========  ==========  ==========  ==========
Item                                k07 SS      k19 SS      k07 FF      k19 FF
==================================  ==========  ==========  ==========  ==========
Top's registers, mean late          461.8       444.3       308.0       293.4
Tiles less top, mean of the tiles   +17.9       +0.4        -2.5        -1.0
Tiles less top, largest             +24.8       +2.3        -5.6        -2.9
Top mean less tile pins (lead)      202.8       148.5       124.8       95.6
Tile insertion, mean late           220.8       148.9       122.2       94.5
Flat reference less top-only        +9.9        -1.0        -1.9        -1.8
==================================  ==========  ==========  ==========  ==========

The alignment passes at both corners on the flow's extraction.

4.4 The operand port's hold
---------------------------

On k19's layout the top's own sign-off read +1.8 ps of hold (s17), on the
operand port's inputs, and the flat session on sign-off's extraction read
-2.0 ps there (f11), where the flow's extraction had read +0.2 ps. The
path is the port, its RVT input buffer and the register:

::

    Startpoint: s_axis_op_tdata[41] (input port clocked by core_clk)
    Endpoint: u_loader.operand_port.input_data[41]$_DFF_P_
                            258.6  258.6   clock network delay (propagated)
         1   12.0   37.8   31.1  304.9 v input409/Y (BUFx2_ASAP7_75t_R)
                                 304.9   clock network delay (propagated)
                                  -2.0   slack (VIOLATED)

The budget counts from the flat reference, 1.7 ps ahead of the top's own
at FF, and the register's clock comes 46 ps after it, so the window is
that of release 1.6 less the top's tree. The top's setup at 1.2 GHz had
grown to +59.2 ps, so hold repair aims higher. At 20 ps (k20, k21) the
flow put in 943 hold buffers against 717, and the flat hold on the flow's
extraction rose to +2.7 ps; at 30 ps (k22) it rose to +11.9 ps for some
11,400 hold buffers, ten times the limit, and was not kept. The stages'
thresholds were chosen again on k20's layout (17 of 29 changed), and k21
aligns the tiles within 1.9 ps at SS and 2.5 ps at FF.

=====  ==================================  ==============  ==============  ========  ========
Run    Top                                 Tiles less      Tiles less      Flat      Flat
                                           top, SS         top, FF         ref., SS  ref., FF
=====  ==================================  ==============  ==============  ========  ========
k20    Hold repair at 20 ps                +2.3 (+5.8)     -0.6 (-3.9)     +0.2      -1.5
k21    As k20, thresholds from k20         -0.1 (-1.9)     -1.0 (-2.5)     -1.2      -1.7
=====  ==================================  ==============  ==============  ========  ========

The release run (r10) repeated the alignment on sign-off's extraction of
k21's layout, given in the table below beside k07.

==================================  ==========  ==========  ==========  ==========
Item                                k07 SS      r10 SS      k07 FF      r10 FF
==================================  ==========  ==========  ==========  ==========
Top's registers, mean late          461.8       451.3       308.0       300.1
Tiles less top, mean of the tiles   +17.9       -0.8        -2.5        -2.0
Tiles less top, largest             +24.8       -3.5        -5.6        -3.5
Top mean less tile pins (lead)      202.8       149.5       124.8       96.4
Tile insertion, mean late           220.8       148.6       122.2       94.4
Flat reference less top-only        +9.9        -1.7        -1.9        -2.4
==================================  ==========  ==========  ==========  ==========

The top's tree reaches the stages at 0.70 to 0.74 of its SS delay at FF,
the stages at 0.54 to 0.63 and the tiles' own trees at 0.633 to 0.638.
The flat hold at FF on the operand port read -0.2 ps in r10, a listed
miss (``runs/release_1.7.rst``).
