.. ==========================================================================
.. area_recovery.rst : hold buffers and B feed congestion, release 1.1
.. ==========================================================================

==================================================================
Runs a01 to a11: hold buffers and the congestion over B macro 1
==================================================================

Release 1.0 closed with 6,548 hold buffers at the top, 1,450 in each tile,
and 3,275 over-full edge tracks at the top's global route. This record
gives the counts that were read on release 1.0, the causes found, the fixes
and the figures before and after. The RTL is unchanged (frozen at
``4fccdf3``).

1 Diagnosis on release 1.0
==========================

The counts were read on release 1.0's databases, kept from the build whose
stage checksums equal those of commit ``3fb51af`` (r03 rebuilt the same
layouts from a fresh clone with the same figures). The flow's own DEFs
and sign-off's extracted copies (``layout/final.odb``, ``parasitics/SS.spef``
and ``FF.spef``) were used.

1.1 Hold buffers (a01)
----------------------

``scripts/hold_census.tcl`` follows every ``hold`` instance to the pins
that it ends at and back to the real driver, and times each endpoint in
one openroad session per mode and corner, with one corner loaded, on
sign-off's SPEF. The slack an endpoint would have without its chain is
estimated on the same timing as the slack less the delay from the chain's
input to its last buffer. The estimate ignores the change of slew and load,
which is about 3 ps either way. ``scripts/hold_census.py`` merges the
sessions and fails when a count differs from the one it is told to expect.

The top's 6,548 hold buffers form 4,610 chains. By the pin they end at:

============================  =======  =========
Endpoint class                Buffers  Endpoints
============================  =======  =========
Scan SI                       4,900    3,838
Other D                       1,228    861
SRAM input                    121      126
Other gate inputs             15       280
SI and another class          277      (shared)
Two other classes             7        (shared)
Tile pin or output port       0        0
============================  =======  =========

Of these, 4,870 run from one flop's QN into the next flop's SI alone; the
figure of 5,177 in release 1.0's README also took the 277 that reach an SI
pin beside another pin and the 30 from ``scan_in`` ports. 834 buffers start
at an input port, 758 of them on ``s_axis_op_tdata``.

By the check that would fail without them (slack below 0), and those that
serve only the flow's 15 ps hold margin:

=========  ================  ====================  ===================
Check      Fail without      Margin only (0-15)    At 15 ps and over
=========  ================  ====================  ===================
func FF    2,088             3,935                 525
func SS    803               365                   5,380
shift FF   2,088             3,934                 526
shift SS   803               363                   5,382
=========  ================  ====================  ===================

The two modes give the same counts, since the SI arcs have no condition on
SE and the tree is the same in both: the shift SDC does not time these
paths more tightly than the functional one, and the scan ports' budgets ask
for 30 buffers. Of the scan SI buffers, 1,091 keep an FF check from failing
and 3,806 serve the margin alone.

For the 3,828 shift paths that carry hold buffers, at shift FF:

- 3,826 (99.9%) join flops on different leaf nets, and 3,765 (98.4%) flops
  behind different clock gates.
- The flops are close: median 1.4 um, 3,771 under 10 um.
- Capture minus launch clock arrival, late against early, has a median of
  46.2 ps; less the reconvergence credit of the common clock path, 13.1 ps.
  The two clock paths part 2 to 6 stages above the flops.
- A bare QN to SI hop then ends with a median slack of 7.9 ps, under the
  15 ps margin, and one step of the smallest delay cell is about 16 ps, so
  the routed chains overshoot to a median of 26.3 ps.

The 50 worst shift-mode hold paths at FF all lie between 11.7 and 14.5 ps.
None of their 49 flop pairs shares a leaf net and 3 share a clock gate; the
median arrival difference is 45.5 ps and the median distance 1.7 um. Two of
them:

::

  start                             end                               slack  launch  capture  leaf (launch / capture)
  u_loader.a_hold[3][24]/QN         u_loader.a_low[2][24]/SI          11.69  305.2   352.8    clkbuf_leaf_1__15465_ / clkbuf_leaf_1__15459_
  u_readout.g_assembly[4].word[18]  u_readout.g_assembly[1].word[19]  13.00  312.9   359.8    clkbuf_leaf_1__15493_ / clkbuf_leaf_0__15490_

Each tile holds 1,450 hold buffers: 962 on scan SI, 408 on other D pins
and 80 elsewhere. 719 shift paths carry them, 96.5% between different
leaf nets. 380 buffers start at input ports (``a_west_in`` 191,
``b_north_in`` 97, ``drain_east_in`` 72), which the hop's budgets ask for.

The cause is the order of the chains. They are stitched by location after
a first global placement, before the tree exists, and the tree builder
then clusters the sinks by clock gate and by place. Neighbours a micron
apart end on different branches, and the 5% derates on the parted clock
paths outweigh the hop's clock-to-output time.

1.2 Congestion over B macro 1 (a02)
-----------------------------------

``scripts/congestion_nets.py`` reads the router's congestion report and
the DEF, counts the over-full edges by region and traces the nets across
them to their drivers and loads. All 2,632 over-full edges (3,275 tracks)
are horizontal, and 97% lie between x = 85 and 145 um:

==============================  =====  ===========  ===
Region                          Edges  Tracks over  Max
==============================  =====  ===========  ===
Over B macro 1                  1,589  1,625        3
Feed strip over tile 0          883    1,428        5
Top margin above the band       44     84           5
Feed strip over tile 2          62     78           3
Staging channel 0/1             24     24           1
All other regions               30     36           2
==============================  =====  ===========  ===

The tiles block M1 to M6, so at x = 120 um a horizontal wire has the feed
strip (M2, M4, M6), M6 over macro 1 and the top margin. The routed cut
there carries 1,130 wires (675 on M6), the largest of the die; at
x = 75 um it carries 466. Over macro 1 the M6 power stripes leave 665 of
731 tracks. Placement density in the hot spot is moderate (0.33 to 0.58),
so the tracks, not the rows, are short.

The nets over macro 1, by share of their edge crossings:

=============================================  ===============  ======================
Group                                          Over macro 1     Feed strip over tile 0
=============================================  ===============  ======================
B read data, feed select to the slices         47.0%            14.8%
Converter beats to the B staging               15.0%            1.4%
A staging to the A macros' write pins          about 9%         12.6%
Converter internal                             1.8%             21.6%
Operand port to the loader                     about 2%         about 7%
Tile scan chains (held to M6 and M7)           9.4%             3.5%
Clock                                          0.6%             about 7%
=============================================  ===============  ======================

88% of the crossings over macro 1 belong to nets with loads on both sides
of it, so repair buffering adds few detours. The B feed's share follows the
plane order of the macros, which the frozen RTL fixes: macros 0 and 1 hold
planes 0 and 1 for all eight tiles. The rest follows the placement of the
loader. The west logic was at 0.43 density, but all 672 A staging flops
lay between x = 80 and 280 um, the converter's between 0 and 280 and the
exponent registers between 40 and 160: the converter's beats go to the
staging of all nine B macros, and that pull drew the loader's front end
into the feed strip above tiles 0 to 3. From there its nets to the operand
port, the A macros' pins at x = 79 um and its own pipeline cross the same
column as the B feed.

2 Fixes
=======

2.1 Scan chains along the clock tree
------------------------------------

Both levels now stitch their chains a second time once the tree is built,
in ``cts_post.tcl`` ahead of timing repair. ``flow/scan_tree.tcl`` walks
each domain's tree from its clock port: the flops of a net nearest first
from the current position, then the subtrees under the net, the one with
the nearest centre first. The walk's order is cut into chains as before.
At the top the shift lines of up to three stages (the synchronizers) stay
whole, and the chain count, the 700-flop limit and the cfg_clk chain are
unchanged. The tile writes its chain file again for the scan shift
simulation. No lock-up latch was needed: with neighbours on one leaf net
the clocks part only at the last buffer, and the links between leaves join
siblings of one buffer.

At the top 11,282 of the 11,810 links now join flops on one leaf net, and
at the tile 2,353 of 2,450. The flow's 15 ps hold margin stays, since
sign-off's own figures are within a few ps of the flow's and the tiles
lose 4 to 6 ps more in flat timing.

2.2 Tile outline
----------------

With 887 fewer hold buffers a tile, the routed tile fell from 60.2% to
58.7% of its core (a04), under the 59% bar. The core is sized again from
the synthesized cell area, at a growth of 58.7 / 50.9 = 1.153 from synthesis
to routing: ``CORE_UTILIZATION`` 52.0, a die of 52.890 x 88.513 um (was
53.437 x 89.443) and 59.8% after routing. The top's die follows the tile
at 574.992 x 153.36 um, and its bump sources were taken again from
``make gemm-bumps``.

2.3 West logic held west of the memory columns
----------------------------------------------

``flow/lamphun_gemm/regions.tcl`` puts the west logic (loader without its
B staging, readout and normalizer, result port, register port, reset
synchronizer and the column macros' wrappers) into an inclusive region
west of the memory columns for the placement. Synthesis keeps names on
registers only, so the region takes these units' registers and every gate
whose loads all lie in their fan-in cones (13,729 gates with 6,807
registers). ``cts_pre.tcl`` removes the region before the tree: the tree
builder keeps its buffers out of a region, and with the region in place
(a10) the west logic's clock came from buffers outside it, up to 130 ps
late, and hold repair added 4,400 buffers.

The fix leaves the B feed's share of the band alone. The B macros' plane
order and the split select come from the frozen RTL, and with the loader
back in the west the band holds them without overflow.

3 Attempts
==========

Every attempt was judged at global route, one run at a time.

=====  =====================================================  ==========  ============  ============  ======
Run    Change                                                 Over-full   Short edges   Hold buffers  Cells
=====  =====================================================  ==========  ============  ============  ======
r10    release 1.0                                            3,275       0             6,548         47,123
a03    top chains along the tree, release 1.0 tile            3,820       10            1,685         41,975
a06    a03 with the smaller tile (die 575.0 um wide)          19,927      545           1,376         43,457
a07    region over the loader's registers alone               121,501     15,194        (failed)
a08    region over the loader with its gates' cones           29,513      (not read)    (not read)
a09    a06 with the tile chains' wires on M4 to M7            17,513      (not read)    (not read)    43,854
a10    region over the whole west logic, kept after placing   1,073       0             5,233         46,065
a11    a10 with the region removed before the tree            38          0             787           41,311
=====  =====================================================  ==========  ============  ============  ======

Cells are those in the global-route DEF less fill, decap and taps.
a06 showed how far the congestion followed the loader: with the die 6.9 um
narrower, the loader's front end moved east to x = 250 to 350 um and the
hot spot with it, to B macro 3 and the strip beside the keep-out. In a07
the region held only registers, since the gates carry no names, and the
placer pushed the readout out of the region: 7,415 nets then had to cross
the memory columns. a08 held the loader alone, with the same effect on
the readout. a09 let the tile chains' wires use M4 as well, which freed too
little, so they stay on M6 and M7. a11 ran the top at the flow's own four
threads, as ``make signoff`` does; at eight threads the same scripts gave
38 over-full tracks and 787 hold buffers.

4 Before and after
==================

The release 1.0 figures are those of t05, s06 and f04 and of the census
a01; those of release 1.1 come from t07, s08, f06 and the census a12
(``make -j 4 hold-census`` on the sign-off extractions of t07 and s08).
Power is sign-off's at the typical corner on the workload run.

=======================================  ======================  ======================
Figure                                   Release 1.0             Release 1.1
=======================================  ======================  ======================
Top hold buffers                         6,548                   1,022
  flop into the next SI alone            4,870                   38
  other scan SI                          307                     28
  other D (input ports 802 / 482)        1,228                   830
  SRAM inputs                            121                     125
  other                                  22                      1
Tile hold buffers                        1,450                   563
  flop into the next SI alone            947                     107
  input ports                            380                     383
Top placed cells                         47,102                  41,795
Top standard-cell area                   7,358.2 um2             7,058.3 um2
Tile placed cells                        18,606                  17,673
Tile standard-cell area                  2,669.5 um2             2,597.2 um2
Tile die                                 53.437 x 89.443 um      52.890 x 88.513 um
Top die                                  581.904 x 153.36 um     574.992 x 153.36 um
Top global route, over-full tracks       3,275 (none short)      61 (none short)
Power, eight tiles                       56.0 mW                 55.4 mW
Power, 13 SRAMs                          74.9 mW                 74.8 mW
Power, top logic                         14.7 mW                 14.4 mW
  of it the top's clock tree             3.9 mW                  3.9 mW
Power, total                             145.6 mW                144.6 mW
Tile setup SS / hold FF                  +21.5 / +15.9 ps        +21.9 / +17.8 ps
Top setup SS / hold FF                   +78.5 / +11.7 ps        +92.3 / +4.9 ps
Flat setup SS / hold FF                  +21.5 / +11.7 ps        +28.7 / +9.4 ps
Skew, all core_clk registers, SS / FF    81.7 / 38.7 ps          76.1 / 36.2 ps
Largest step between tiles, SS / FF      5.3 / 7.3 ps            3.1 / 8.9 ps
IR sum VDD / VSS                         1.68% / 1.61%           1.72% / 1.63%
Tile utilization after routing           60.2%                   59.8%
SLVT share, tile / top                   5.7% / 5.8%             6.9% / 7.4%
=======================================  ======================  ======================

Each tile's clock tree draws 0.85 mW in both releases. The top's hold
slack at FF fell to +4.9 ps, on ``s_axis_op_tdata`` into the operand
port's ``input_data`` registers, which sign-off reads lower than the
flow's 15 ps margin.
Of the top's remaining hold buffers, 482 start at input ports, whose
budgets have a minimum delay of zero from the mean clock arrival, and 273
lie on logic paths between registers; at the tile 383 start at the ports.
They serve hold checks that fail without them (a12) and were left as they
are.

The pictures of release 1.1's top are ``doc/lamphun_gemm_placed.png``
(standard-cell density of the placed top in 5 um bins, from
``make gemm-density-picture``), ``doc/lamphun_gemm_routed.png`` and
``doc/lamphun_gemm_congestion.png`` (the router's over-full edges), and the
tile's is ``doc/lamphun_tile_routed.png``.

5 What failed or was not checked
================================

- a06 to a10 failed at global route or were not kept (section 3).
- The census's slack without a chain is an estimate on the routed timing,
  good to about 3 ps, and only the worst edge of each endpoint is read.
- Shift-mode power was not analysed, in either release.
- The congestion trace ran on release 1.0's layout only. On release 1.1
  the router's report was read by region in the picture
  (``doc/lamphun_gemm_congestion.png``): 58 of its 59 over-full edges lack
  one track.
- The fix leaves the plane order of the B macros, which the frozen RTL
  fixes, and so the B feed's share of the band.
