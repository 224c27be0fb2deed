.. ==========================================================================
.. tile_clock.rst : the tile's clock tree, releases 1.5 and 1.7
.. ==========================================================================

=============================================================
Runs tc01 to tc05: the tile's clock tree, stock and designed
=============================================================

The tile's clock enters at ``core_clk`` on the north edge and reaches its
2,486 registers through a tree that the layout flow's stock builder made
of RVT buffers, with its skew bounded at 20 ps, sink clustering, and clock
wires priced at M5's values.
The layout of release 1.5, p05, is unchanged in release 1.6.
Its tree is recorded here with the same report that will be run on the
tree of the next release, which aims at an insertion delay of at most
165 ps at SS with the constraints' derates, an FF-to-SS ratio of 0.60 to
0.64, and at most 20 ps of skew inside the tile.

1 Report
========

``make tile-clock-report STAGE=NAME`` runs
``flow/lamphun_tile/clock_report.tcl`` in one layout session a corner, on
the stage's database with the tile's functional constraints read once the
tree is built (propagated clocks, the 5% derates, a BUFx4 driver on the
clock pin, no source latency).
Parasitics are the placement estimate on ``4_cts`` (clock wires priced as
the tree builder priced them), the global-route estimate on ``5_1_grt``
and the extraction on ``6_final``.
The sessions are SS and FF, TT at each grade with the timer's default
activity, and on ``6_final`` TT at each grade with sign-off's workload
activity of the same netlist.
``scripts/clock_table.py`` gathers them into one table and, on
``6_final``, compares the insertion delay with the lead files of the
tile's views, failing beyond 0.05 ps.
``make tile-clock-reports`` runs ``4_cts`` and ``6_final``.

The figures are defined in the table below.

==============================  ==========================================
Figure                          Definition
==============================  ==========================================
Insertion delay                 Mean arrival of the rising clock edge over
                                the registers' clock pins, clock gates
                                left out, as ``clock_lead.tcl`` takes it
Skew of late arrivals           Largest less smallest late arrival over
                                the same pins
Timer's skew                    ``report_clock_skew``, which holds the
                                setup uncertainty (28 ps) and the clock
                                gates' enable checks
Level                           Tree cells between the clock pin and a
                                register
Clock power                     ``report_power``'s clock group: the tree's
                                buffers and gates, the registers' clock
                                pins being in the sequential group
==============================  ==========================================

``make tile-clock-lead-fault`` holds the placed tree's report against the
extracted lead and was seen to fail, as it must:

::

    FAIL insertion at SS 244.8 ps, clock_lead.tcl 231.2 ps (lamphun_tile_lead_slow.txt)
    FAIL insertion at FF 134.4 ps, clock_lead.tcl 127.4 ps (lamphun_tile_lead_fast.txt)
    caught: 4_cts insertion against the extracted lead

2 Layout
========

Run tc01 read p05 as the layout flow rebuilt it from the release 1.6
sources, read only, with ``make tile-clock-reports`` and, for the global
routes of the clock nets, ``make tile-clock-report STAGE=5_1_grt``.
Its routed DEF has the sha256 sum ``fff885dbd77cb3d9...``, that of p05,
and the lead files of its views read 231.2 ps at SS and 127.4 ps at FF,
as in release 1.6.
The workload activity is that of the tile's sign-off s14, one file a
grade, on the same netlist: 74,805 of its 74,939 pins and ports were
found in the layout.

3 The tree as built
===================

The tile's two clock gates (``ICGx1_ASAP7_75t_R``, from the RTL) split
the tree in two.
``array_gate`` sits on the clock pin's net itself and feeds, through a
BUFx8 and a BUFx24, six drivers (four BUFx24, a BUFx16f and a BUFx12f) and
79 leaf buffers, which clock 2,162 registers at level 5, some 27 a leaf.
``drain_gate`` sits behind the builder's root buffer (BUFx6f) and feeds,
through a BUFx5, a BUFx24 and three drivers (two BUFx24 and a BUFx16f),
19 leaf buffers, which clock 324 registers at level 6, some 17 a leaf.
The 98 leaves are BUFx12 and BUFx10, driving about 12 fF each with an
input slew of about 33 ps at SS (``report_net`` on the leaf nets of the
extraction, in a separate session).
Global route, routing and repair left the tree as it was after the tree
stage, and both stages list the same 114 cells at the same levels.

The cells of the tree are given in the table below.
Every buffer is RVT, and the tree holds no inverter.

===================  ======  ========  ===========
Cell                 Count   Flavour   Levels
===================  ======  ========  ===========
ICGx1                2       R         1, 2
BUFx5                1       R         3
BUFx6f               1       R         1
BUFx8                1       R         2
BUFx10               34      R         5, 6
BUFx12               64      R         5, 6
BUFx12f              1       R         4
BUFx16f              2       R         4, 5
BUFx24               8       R         3 to 5
Total                114               27.2 um2
===================  ======  ========  ===========

The clock nets hold 3,930 um of routed wire, on the layers below.
Although the builder priced its wires at M5's values, 42% of the wire lies
on M2 and M3.
On ``4_cts`` the nets are not routed.
The global routes of ``5_1_grt`` give 5,537 um, with 37.7% on M3 (lengths
by net there add one gcell per wire).

=======  ==========  =====
Layer    Wire (um)   Share
=======  ==========  =====
M2       587.6       15.0%
M3       1,069.2     27.2%
M4       922.8       23.5%
M5       950.4       24.2%
M6       399.9       10.2%
=======  ==========  =====

4 Figures
=========

The arrivals are given in the table below, in ps, with the constraints'
derates unless the line says otherwise.
They do not depend on the grade.

======================================  =====  =====  =====  =====  =====  =====
Figure                                  4_cts                6_final
--------------------------------------  -------------------  -------------------
\                                       SS     FF     TT     SS     FF     TT
======================================  =====  =====  =====  =====  =====  =====
Insertion, late                         244.8  134.4  174.5  231.2  127.4  165.0
Insertion, late, without derate         233.1  128.0  166.2  220.2  121.4  157.1
Insertion, early                        207.2  114.8  148.3  194.7  108.3  139.6
Late arrival, smallest                  242.4  128.2  170.0  228.3  121.4  160.2
Late arrival, largest                   247.9  137.9  177.9  235.2  132.0  169.4
Skew of late arrivals                   5.5    9.7    7.9    6.9    10.6   9.2
Skew of late arrivals, without derate   5.2    9.2    7.6    6.6    10.1   8.7
Timer's setup skew                      245.6  146.0  182.0  232.1  138.6  172.2
Timer's hold skew                       164.5  87.0   114.8  152.1  80.4   106.1
======================================  =====  =====  =====  =====  =====  =====

The FF-to-SS ratio of the late insertion is 0.549 on ``4_cts`` and 0.551
on ``6_final``, with and without the derates.
The extracted insertion equals the lead that the top's clock stages take:

::

    PASS insertion at SS 231.2 ps, clock_lead.tcl 231.2 ps (lamphun_tile_lead_slow.txt)
    PASS insertion at FF 127.4 ps, clock_lead.tcl 127.4 ps (lamphun_tile_lead_fast.txt)

The skew between registers is 6.9 ps at SS and 10.6 ps at FF.
The timer's skew is not a register-to-register figure.
On ``6_final`` at SS its worst pair is a register (``op_accumulate[1]``,
230.3 ps) and the clock pin of ``drain_gate`` (26.2 ps), which captures
that gate's enable check, plus the uncertainty.
Since both gates sit at the root, every register-to-gate enable path gives
up nearly the whole insertion delay.

The power at TT is given in the table below, in mW.
The default activity is the timer's own (0.1 transitions a clock period at
the inputs, carried through the logic).
The workload activity is sign-off's on the routed netlist.

==========================  ==========  ==========  ==========  ==========
Item                        1.067 GHz,  1.2 GHz,    1.067 GHz,  1.2 GHz,
                            default     default     workload    workload
==========================  ==========  ==========  ==========  ==========
``4_cts``, clock group      1.225       1.378       not run     not run
``4_cts``, total            24.406      27.449      not run     not run
``6_final``, clock group    1.183       1.331       0.891       0.999
``6_final``, total          24.088      27.092      7.024       7.870
``6_final``, clock share    4.9%        4.9%        12.7%       12.7%
==========================  ==========  ==========  ==========  ==========

5 Clock cells at SS, TT and FF
==============================

``scripts/clock_cell_delay.py`` reads the clock-to-output delay of each
cell from the Liberty tables of the three corners, as the mean of the
rise and fall tables, at the same input slew and load at every corner.
Two points were read: 20 ps and 23.04 fF, which lies inside every cell's
table, and 40 ps and 11.52 fF, near the tree's leaves (outside BUFx24's
table, whose loads start at 23.04 fF).
Both are table points on the slew axis, and the load lies on a table
point or is interpolated linearly.
The gates' arcs are those with the enable high.
The FF-to-SS ratios and the SS delay of the RVT cell at the first point
are given in the table below (``..`` where the load lies outside the
table), as the script printed them with ``--slew 20 --load 23.04`` and
``--slew 40 --load 11.52``.

==============  ========  =====  =====  =====  =====  =====  =====
Cell            SS, R     FF/SS at 20 ps,       FF/SS at 40 ps,
                20 ps,    23.04 fF              11.52 fF
                23.04 fF
--------------  --------  -------------------  -------------------
\               ps        R      L      SL     R      L      SL
==============  ========  =====  =====  =====  =====  =====  =====
BUFx4           74.6      0.510  0.553  0.585  0.556  0.586  0.615
BUFx8           55.3      0.536  0.580  0.612  0.580  0.607  0.637
BUFx10          47.9      0.545  0.587  0.620  0.582  0.606  0.638
BUFx12          49.3      0.550  0.594  0.628  0.587  0.614  0.646
BUFx12f         37.8      0.561  0.597  0.627  0.578  0.605  0.647
BUFx16f         39.2      0.573  0.612  0.646  0.596  0.621  0.661
BUFx24          43.3      0.576  0.624  0.664  ..     ..     ..
ICGx1           149.6     0.456  0.498  0.532  0.472  0.513  0.547
ICGx2           88.2      0.478  0.517  0.550  0.504  0.538  0.572
ICGx2p67DC      69.6      0.476  0.515  0.550  0.496  0.534  0.572
ICGx3           70.6      0.496  0.534  0.565  0.527  0.557  0.591
ICGx4           63.1      0.509  0.548  0.579  0.544  0.572  0.605
ICGx4DC         54.2      0.493  0.530  0.563  0.515  0.551  0.590
ICGx5           60.3      0.518  0.559  0.591  0.556  0.583  0.617
ICGx5p33DC      46.3      0.506  0.541  0.573  0.526  0.562  0.602
ICGx6p67DC      42.3      0.518  0.552  0.583  0.538  0.573  0.613
ICGx8DC         39.8      0.527  0.560  0.591  0.546  0.580  0.621
==============  ========  =====  =====  =====  =====  =====  =====

The ratio rises from R to L to SL by about 0.03 to 0.04 a step.
The tree as built (0.551) lies below the ratio of its own RVT leaves at
the leaf point (0.58 to 0.59), and an ICGx1 of ratio 0.47 stands on the
path to every register.

6 Not run
=========

- The workload power on ``4_cts``, since sign-off's activity names the
  routed netlist.
- Sign-off was not run for this record, and its power is not compared
  here.
- Parasitics of each corner. All three corners read the same set, since
  the layout flow extracts one.
- The leaf loads and slews of section 3 come from a session outside the
  report.
- The arrivals and power of ``5_1_grt`` are in its report but not
  tabulated here.

7 Release 1.7: the tile's own tree (tc02 to tc05)
=================================================

The tree is now built by the tile's flow from its floorplan
(``flow/lamphun_tile/clock_tree.tcl``, ahead of the tree step, which keeps
it and only gives its upper nets a wider rule).
A buffer under the north clock pin drives the trunk down the tile's long
axis to the two clock gates, each placed at the centre of its registers.
The registers of each gate are halved at the median of the longer side
until a leaf holds about 34, and eight leaves make a branch.
The array's gate drives its eight branches directly, and the drain's gate,
with one branch, drives it through a root buffer that the script sizes so
that the drain's registers are clocked with the array's at SS.
The gates and that root are SLVT and the rest LVT, for the reasons below.

7.1 Choosing the cells (tc02 to tc04)
-------------------------------------

The cells were chosen on placement estimates (tc02), the first seven rows
on p05's placement and the last three on the release tile's; the table
below gives the mean late insertion with the derates.
Each try took about a minute, from the placed tile to the built tree.

========================================================  ========  ========  =====  ======
Tree                                                      SS, ps    FF, ps    Ratio  Spread
========================================================  ========  ========  =====  ======
Gate drives eight branches, SLVT throughout (ICGx5)       155.5     94.4      0.607  44.8
Root under each gate, SLVT throughout                     148.7     96.7      0.650  13.8
Root under each gate, LVT throughout                      167.0     102.6     0.614  15.4
Root under each gate, SLVT gate and root, LVT below       161.4     101.2     0.627  12.9
As above with an SLVT pin buffer                          166.2     108.1     0.650  14.2
As above with an LVT pin buffer                           170.0     109.1     0.642  12.9
As above with an RVT pin buffer                           176.9     111.3     0.629  14.0
Array's gate (ICGx8DC) drives eight branches, LVT pin     165.5     103.6     0.626  10.9
Same, the gates LVT                                       179.4     112.8     0.629  not read
Same, the gates LVT and the leaves RVT                    191.6     118.0     0.616  not read
========================================================  ========  ========  =====  ======

Spread is the largest less the smallest late arrival.
The first try left the drain's registers 40 ps early, since its gate drove
one light branch where the array's drove eight heavy ones; a root under
each gate, and later the drain's root alone, sized by the script, evens
them out.
The array's gate, an ICGx8DC, drives its eight branches itself, which
saves a cell on the path of 87% of the registers.
Slower cells lower the ratio only a little: LVT gates added 14 ps for
0.003, and RVT leaves 26 ps for 0.010, so the ratio is set by the SLVT
gates over LVT branches and leaves.

The first tree with the full flow (tc03) had no pin buffer and read
152.2 ps at SS and 96.1 ps at FF on its extraction (0.631), with 11.9 ps
of skew, and sign-off's electrical check failed it:
``fail port_buffers: 1 ports meet logic with no buffer or pad between:
core_clk``.
The pin buffer came in with tc04 (155.8 ps and 98.7 ps, 0.634), which
passed sign-off at 1.067 GHz with 27 checks.

7.2 The release tile (tc05)
---------------------------

Run tc05 is ``make tile-clock-reports`` on the release tile (layout p07),
with the workload activity of its sign-off (s16).
The tile's figures before and after are given in the table below.

=============================================  ==================  ==================
Figure                                         p05 (tc01, s14)     p07 (tc05, s16)
=============================================  ==================  ==================
Insertion at SS, extraction (ps)               231.2               155.1
Insertion at FF, extraction (ps)               127.4               97.8
FF-to-SS ratio, extraction                     0.551               0.631
FF-to-SS ratio, placed tree                    0.549               0.625
Insertion at SS, placed tree (ps)              244.8               165.0
Skew of late arrivals, SS / FF (ps)            6.9 / 10.6          8.7 / 9.3
Cells from the pin to a register               5 to 6              4 to 5
Clock buffers and gates                        112 and 2           83 and 2
Their cell area (um2)                          27.2                23.6
Clock wire, routed (um)                        3,930               3,759
Clock power at TT, workload (mW)               0.891 / 0.999       0.907 / 1.017
Total power at TT, workload (mW)               7.024 / 7.870       7.003 / 7.847
Sign-off setup slack (ps)                      +17.5               +18.0
Sign-off hold slack (ps)                       +17.5               +18.1
Sign-off power (mW)                            6.96 / 7.80         6.94 / 7.78
Hold buffers (flow)                            532                 542
Utilization (flow)                             60.0%               59.7%
=============================================  ==================  ==================

Pairs are at 1.067 and 1.2 GHz.
The clock wire on M2 to M6 is 12.5%, 25.8%, 23.1%, 25.1% and 13.6%.
The script's trunk is the first net, and the tree step gives the upper
half of the nets a wider rule; as in p05, the leaf nets reach their
registers on M2 and M3.
The extracted insertion equals the tile's lead files:

::

    PASS insertion at SS 155.1 ps, clock_lead.tcl 155.1 ps (lamphun_tile_lead_slow.txt)
    PASS insertion at FF 97.8 ps, clock_lead.tcl 97.8 ps (lamphun_tile_lead_fast.txt)

Every target of the tile's tree is met: at most 165 ps at SS, a ratio of
0.60 to 0.64 on the placed tree and on the extraction, at most 20 ps of
skew, and at most 61% utilization.
The tile's sign-off passes at both grades with its 15 ps of hold in hand.
