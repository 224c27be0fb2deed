.. ==========================================================================
.. integration.rst : notes for chip integration of lamphun_gemm
.. ==========================================================================

===============================
Lamphun-GEMM integration notes
===============================

``lamphun_gemm`` is delivered as a hardened block with its tile
``lamphun_tile`` placed inside it eight times.
The chip instantiates only ``lamphun_gemm``.
The tile's views are delivered so that the top's timing can be repeated on
them.

Every figure below names the run that made it.
The runs are recorded in ``runs/`` (``runs.csv`` and a record for each).
In release 1.3 both levels are laid out by their own flow from sources that
include release 1.2's interrupt, with spare cells in both.
t09 is the tile's sign-off and s10 the top's, on those layouts, and f07 is
the flat timing, skew and IR sum on them (``runs/release_1.3.rst``).
c01 checked the spare cells on both routed layouts (``runs/spares.rst``).
r06 is the fresh-clone release run of release 1.3's commit ``486d4b5``.
All 18 of its steps passed, its routed layouts equal p01's and p04's byte
for byte, and its flat timing, skew and IR figures equal f07's.
v05 made the hand-off views in r06's clone and compared them with r06's
flat timing (``runs/release_1.3.rst``).
In release 1.4 the top is release 1.3's routed top with a metal-only fix
that makes ``ID`` read 0x4C474D02 (section 14).
The tile and every figure of the tile are release 1.3's.
e04 is the fix's layout, e05 its checks, s11 its sign-off and f08 the flat
timing, skew and IR sum on it (``runs/eco_id.rst``), and r07 and v06 are
the release run and views of release 1.4 (``runs/release_1.4.rst``).
Where a section gives a top figure of release 1.3 that the fix does not
change, section 14 says so.

Release 1.5 adds a 1.2 GHz speed grade beside the 1.067 GHz grade
(specification, section 15).
Both levels are laid out again from the sources, which now hold release
1.4's ``ID`` fix, at the 1.2 GHz constraints and in release 1.4's outline,
pins and floorplan, so a part of either grade is a drop-in for release 1.4's
slot.
One layout of each level serves both grades, and sign-off judges it once
at each.
The runs of release 1.5 are listed in the table below.

==========================================  ===========================
Step                                        Run
==========================================  ===========================
Tile layout, built at 1.2 GHz               p05
Top layout, built at 1.2 GHz                p06
Tile sign-off at 1.067 GHz                  s12
Tile sign-off at 1.2 GHz                    s12
Top sign-off at 1.067 GHz                   s13
Top sign-off at 1.2 GHz                     s13
Flat timing, skew and IR sum at 1.067 GHz   f09
Flat timing, skew and IR sum at 1.2 GHz     f09
Fresh-clone release run                     r08
Hand-off views                              v07
==========================================  ===========================

Sections 2, 5, 6 and 7 give what depends on the grade, for both grades.
The other figures in these notes are still those of releases 1.3 and 1.4,
each with its run named, until release 1.5's runs replace them.

1 Views
=======

``make views``, after ``make signoff``, collects the hand-off set of both
levels into ``build/views/`` from the signed-off layouts, reads every view
back with a tool that uses it, and writes ``SHA256SUMS`` only when every
read-back has passed.
It rebuilds no layout, and stops with the target to run when an input is
missing.

==========================================  ===============================================
File                                        View and how it is made
==========================================  ===============================================
lamphun_gemm.gds                            top GDS with the tile merged, from the flow
lamphun_tile.gds                            tile GDS, from the flow
lamphun_gemm.lef                            top abstract: every layer obstructed, the
                                            keep-out open on M1 to M7 (section 4)
lamphun_tile.lef                            tile abstract, written by the layout tool
lamphun_gemm_{slow,typ,fast}.lib            top timing model at SS, TT and FF
lamphun_tile_{slow,typ,fast}.lib            tile timing model at SS, TT and FF; the top's
                                            layout and sign-off use these
lamphun_gemm.v, lamphun_tile.v              final netlists, as sign-off exported them
lamphun_gemm.spef, lamphun_tile.spef        parasitics of sign-off's extraction
lamphun_{gemm,tile}.MODE.CORNER.sdc         stand-alone constraints at 1.067 GHz, one
                                            file a mode (func, shift) and corner (SS,
                                            TT, FF), section 2
lamphun_{gemm,tile}_1200.MODE.CORNER.sdc    the same at 1.2 GHz
lamphun_gemm_spares.csv,                    spare lists, as each level's flow wrote them
lamphun_tile_spares.csv                     beside its routed database (section 13)
==========================================  ===============================================

The stand-alone SDC is the one view written for each speed grade.
The GDS, LEF, Liberty models, netlists, SPEF and spare lists are one set
that serves both grades, since one layout of each level serves both.

Each timing model is written in a session of its own, with the cell
libraries of that corner only, so that no arc of another corner reaches it.
The tile's model is written from its SPEF, the top's from sign-off's SPEF
with the tile's model of the same corner and the SRAMs' typical views.
Both are written from the functional SDC without its ``set_driving_cell``
lines, which the model would otherwise count into every arc.
The test ports are left free, so ``scan_en`` and ``test_mode`` also have
arcs; a chip that holds them at 0 turns those arcs off by its own case
analysis.
A timing model leaves out the clock-crossing bounds (``set_max_delay``
between the clocks), which the chip must apply again from the block's SDC.

The kit has one RC corner, so sign-off's extraction is the same file at SS,
TT and FF, and one SPEF is delivered a level; ``make views`` fails if the
three differ.

Each view is read back as follows; a view that is missing, fails to link or
gives no number fails ``make views``.
Every read-back that takes an SDC runs once for each grade.

============================================  ==============================================
Read-back                                     Views read
============================================  ==============================================
Stand-alone SDC against the project's SDC,    each level's netlist, SPEF and the 24 SDC
same netlist and SPEF, the timer              files, 12 a grade; every port's worst setup
                                              and hold slack equal within 0.01 ps
Top on the tile's abstract and models, the    tile LEF and Liberty (pins must agree),
layout tool, SS, TT and FF                    top netlist, SPEF and functional SDC; no
                                              loaded net without parasitics
The same in the timer, func and shift at      as above, for the comparison of section 3
SS and FF
Top abstract and model in a chip shell, the   top LEF and Liberty at each corner: pins of
layout tool, SS, TT and FF                    the abstract, the model and the netlist agree,
                                              the model times through the shell's ports
GDS in the layout viewer                      both GDS: one top cell, outline as the LEF,
                                              the tile placed eight times and not empty
Spare list against the level's netlist        each level's spare list and netlist: every
                                              listed cell present with its cell type, tie
                                              nets and clock net, every spare cell of the
                                              netlist listed, 16 cells a group
============================================  ==============================================

In release 1.3 the views of both levels come from the flow's layouts that
t09 and s10 signed off, and the top's views hold the port ``reg_irq``.
v05 made 28 views from r06's layouts, and all 26 read-backs passed.
The 12 stand-alone SDC files gave the project SDC's slacks within 0.001 ps
at every port, with 628 slacks a file at the tile and 1,400 at the top
(v05).
In the same run the top on the tile's views had setup +96.4 ps and hold
+27.8 ps at SS, +218.7 and +21.1 ps at TT, and +270.9 and +9.8 ps at FF in
the layout tool, with no net left without parasitics.
The top's model in the chip shell had setup +116.5 ps and hold +29.3 ps at
SS, +220.5 and +22.3 ps at TT, and +270.0 and +10.1 ps at FF, and it timed
353 inputs with a setup check at each corner (v05).
Both GDS files passed in the layout viewer, and the spare lists matched
their netlists with 128 cells in 8 groups in the tile and 928 cells in 58
groups at the top (v05).

2 Stand-alone constraints
=========================

Each speed grade has its own set of stand-alone SDC files, and the chip
uses the set of its grade, as listed in the table below.

=========  ========  ==========================================  ==========================================
Grade      core_clk  Tile                                        Top
=========  ========  ==========================================  ==========================================
1.067 GHz  0.937 ns  ``lamphun_tile.MODE.CORNER.sdc``            ``lamphun_gemm.MODE.CORNER.sdc``
1.2 GHz    0.833 ns  ``lamphun_tile_1200.MODE.CORNER.sdc``       ``lamphun_gemm_1200.MODE.CORNER.sdc``
=========  ========  ==========================================  ==========================================

MODE is ``func`` or ``shift`` and CORNER is ``SS``, ``TT`` or ``FF``, so the
top's functional constraints at SS for the 1.2 GHz grade are
``lamphun_gemm_1200.func.SS.sdc``.
In functional mode the sets differ in core_clk's period and in what follows
from it: the tile's outside delay (560 or 456 ps) and the top's bounds on
the clock crossings and the reset inputs (0.937 or 0.833 ns).
The shift-mode files bound the top's crossings by 833 ps in both sets, so
they hold the same constraints.
The netlists, SPEF and Liberty models that the files are read with are the
same for both grades (section 1).

The project's SDC counts each port budget from the clock's mean arrival at
the level's registers: the sign-off command's SDC helper picks the register
nearest that mean, and the budget is given relative to that register's
clock pin (``-reference_pin``).
The hand-off SDC must stand alone, so ``make views`` writes a copy for each
mode and corner in which each such delay is a number, counted from the
clock's edge at its port:

- an input delay adds the reference register's clock arrival, the late
  arrival for ``-max`` and the early one for ``-min``;
- an output delay subtracts it, the late arrival for ``-max`` and the early
  one for ``-min``.

That is how the timer counts a reference pin's arrival, and the read-back of
section 1 shows it: the slacks were equal at every port, both levels, both
modes, all three corners, on release 1.3's views (v05).
The numbers follow the layout: they hold for these layouts only, and a new
layout gives new numbers.
The specification's budgets (section 8) are the outside delays before the
arrival is added.
The arrivals used in release 1.3's files (v05) are listed in the table
below, as read from the files' headers.
The functional and shift files of a corner use the same reference
registers.

=================  ======  ==========================================  ===================
Level and clock    Corner  Reference register                          Early / late (ps)
=================  ======  ==========================================  ===================
top, core_clk      SS      u_loader.exponent_group[5].field[0][11]     453.4 / 520.4
top, core_clk      TT      u_b_feed.g_tile[0].g_channel[0].select[1]   352.5 / 401.5
top, core_clk      FF      u_loader.b_macro[4].b_chunk[2].             295.4 / 336.8
                           g_used.stage[19]
top, cfg_clk       SS      u_register_port.blocks[20]                  73.9 / 86.4
top, cfg_clk       TT      u_register_port.write_data_q[29]            57.2 / 66.6
top, cfg_clk       FF      u_register_port.scratch[3]                  48.2 / 55.9
tile, core_clk     SS      row[7].column[4].mac.emit[6]                189.3 / 225.1
tile, core_clk     TT      row[7].column[3].mac.accumulator[13]        135.6 / 161.1
tile, core_clk     FF      row[4].column[0].mac.product[15]            105.5 / 124.5
=================  ======  ==========================================  ===================

For example, in release 1.3's files (v05) the operand stream's 470 ps at SS
becomes ``set_input_delay -clock core_clk -max 990.357`` and
``-min 453.391``, and
the result stream's 420 ps becomes ``set_output_delay -max -100.357`` and
``-min -453.391``.
Each file's header names the layout and corner it was resolved on.
The functional files keep the project's condition on
``FLOW_TEST_PORTS_FREE``; with that variable unset, as in a chip's
session, they hold ``scan_en`` and ``test_mode`` at 0.

3 Boundary timing of the tile's views
=====================================

Sign-off timed the top with setup +96.6 ps at SS and hold +10.1 ps at FF
on the tile's models (s10), and the tile alone with +24.0 and +18.8 ps
(t09).
Flat timing with both netlists on the same layouts and extraction gave
setup +39.0 ps at SS and hold +11.5 ps at FF, in both modes (f07).

``make views-boundary`` compares the top timed on the tile's Liberty models
with flat timing.
The comparison below is release 1.3's, the models of v05 against the flat
timing step of r06 on release 1.3's layouts.
The table gives the worst slack across the tiles' boundary; a positive
difference means the models report more slack than flat timing.
"Top into tile" and "tile into top" include the top's ports; "register" rows
count paths between registers only, since a port's budget counts from the
mean clock arrival, which differs between a flat session and the top alone.

The functional mode is shown; shift mode gave the same differences.

===================  =====  ========  ========  ========  ========  ========  ========
Group                Check  Flat SS   Views SS  Diff SS   Flat FF   Views FF  Diff FF
===================  =====  ========  ========  ========  ========  ========  ========
Top into tile        setup  82.7      116.4     +33.7     415.4     417.7     +2.3
Top into tile        hold   98.9      92.9      -6.0      41.1      41.8      +0.7
Tile into top        setup  181.8     142.9     -38.9     446.5     442.1     -4.4
Tile into top        hold   156.3     150.8     -5.5      43.5      44.9      +1.4
Register into tile   setup  387.6     387.7     +0.1      614.2     613.8     -0.4
Register into tile   hold   98.9      92.9      -6.0      41.1      41.8      +0.7
Tile into register   setup  386.9     381.6     -5.3      675.7     674.1     -1.6
Tile into register   hold   156.3     150.8     -5.5      43.5      44.9      +1.4
Tile to tile         setup  492.3     489.7     -2.6      712.4     709.5     -2.9
Tile to tile         hold   156.2     150.8     -5.4      64.9      58.5      -6.4
===================  =====  ========  ========  ========  ========  ========  ========

Slacks in ps, release 1.3 (v05 and r06).
One difference exceeds the clock uncertainty of its check
(28 ps for setup, 8 ps for hold), once in each mode, and
``make views-boundary`` marks both.
It is +33.7 ps of setup at SS in the "top into tile" row.
Its worst path runs from the scan input port ``scan_in[17]`` into tile 4's
scan input in functional mode, under the port's 100 ps budget, with 82.7 ps
of slack in flat timing and 116.4 ps on the views.
The input delay starts at the reference register's late clock arrival,
which was 555.6 ps in the flat session, where the mean is taken over the
tiles' registers too, and 520.4 ps in the top alone (section 2).
That 35.2 ps is more than the whole difference.
On the rest of the path the top's buffers took 1.5 ps longer on the views
than in flat timing, at the last buffer before the tile's pin.
From that buffer's output to the tile's register, the tile's model with its
clock pin's arrival left the same margin as the tile's netlist in flat
timing, within 0.1 ps.
The models were therefore not optimistic there.
The two sessions count the port's budget from different registers.
This is the same cause as release 1.2's mark of +38.9 ps (v04).
Between registers the models were at most 0.1 ps optimistic for setup and
1.4 ps for hold.
Tile-to-tile hold read up to 6.4 ps worse on the models than flat, which
is on the safe side.

4 Outline, pins and keep-out
============================

The top is 574.992 x 153.36 um (88,180.8 um2) and the tile 52.890 x
88.513 um (4,681.5 um2).
Sign-off's ``goals`` check read both outlines on the routed layouts of
release 1.3 (t09, s10), and the abstracts of v05 give the same sizes.
All signal ports of the top are on its west edge, on M4.
The block is fed through its M8 and M9 straps; the abstract's power pins
also list the ends of lower-layer rails and stripes where they meet the
die's edge (M1, M2, M5 and M6).
It routes signals on M1 to M7 (specification, sections 9.2 and 9.3).

The 30 x 30 um area at x 312.3 to 342.3 um and y 123.4 to 153.4 um, on the
north edge above the channel between tiles 3 and 4, is reserved for the
die's thermal sensor and process monitor.
It is a hard placement blockage and holds no cell and no shape on M1 to
M7, as the floorplan check found on the routed top of release 1.3 (p04, in
c01).
The block's M8 and M9 power mesh crosses it.
The LEF abstract obstructs every layer over the whole block but leaves the
keep-out open on M1 to M7, so the chip's router can reach the sensor there;
``make views`` checks the opening in the abstract that it writes.

5 Clocks
========

``core_clk`` must come from the chip's memory command clock, with no
crossing to the memory interface.
That clock is 1.067 GHz (LPDDR5X-8533) for a part of the 1.067 GHz grade
and 1.2 GHz (LPDDR5X-9600) for a part of the 1.2 GHz grade.
``cfg_clk`` runs at 400 MHz and may have any phase; the two are
asynchronous.
Both clocks enter on the west edge.

The figures below are release 1.7's, from the flat session on both
levels' sign-off extractions in the release run (r10). Arrivals are late arrivals of the rising edge with the
constraints' 5% derate; the port budgets count from the midpoint of early
and late.

=====================================  ===========  ===========
Figure                                 SS           FF
=====================================  ===========  ===========
core_clk insertion delay, mean late    451.3 ps     300.1 ps
at the top's registers
the same, midpoint (the top's port     421.3 ps     281.1 ps
budgets' reference)
mean late arrival at the tiles'        450.5 ps     298.1 ps
registers
the block's mean over all registers,   419.6 ps     278.7 ps
midpoint
tile's own insertion delay from its    148.6 ps     94.4 ps
clock pin, in place
the same, read from the tile alone     155.1 ps     97.8 ps
with a BUFx4 driving its clock pin
=====================================  ===========  ===========

The chip's clock tree should take the block's ``core_clk`` pin as a sink
with the top's insertion delay above. The block's own mean over all its
registers is 1.7 ps ahead of the top's at SS and 2.4 ps at FF, since each
tile's registers are clocked within 3.5 ps of the top's at SS and at FF
(specification, section 9.4).
The cfg_clk tree was not measured again in release 1.7; release 1.3's top
had 80.1 ps at SS and 52.1 ps at FF at the register port's registers (s10).
Each tile has a clock tree of its own, led by a buffer under its clock
pin, and each tile's clock pin has stages of its own in the top, chosen
after the tree is built and again on the global routes, aimed to lead the
mean arrival at the top's registers by the tile's own insertion delay as
its flow reads it from the tile's extraction; each stage's threshold is
then set on the routed top from the flat timing of the extraction.
The macros' clock pins hang on a branch about 60 ps earlier than the
registers that drive them, which gives their inputs hold margin
(specification, section 9.4).
The chip's clock tree must treat the block's ``core_clk`` and ``cfg_clk``
pins as sinks with the insertion delays above.

6 Port budgets
==============

The specification's budgets (section 8) are the delays outside the block,
counted from the mean clock arrival at the block's registers:

==================  ==================================  ========  ===========================
Interface           Ports                               Clock     Outside, in and out
==================  ==================================  ========  ===========================
Operand stream      ``s_axis_op_*``                     core_clk  470 ps
Result stream       ``m_axis_res_*``                    core_clk  420 ps
Register port       ``reg_*``                           cfg_clk   1.0 ns
Scan, func mode     ``scan_in``, ``scan_out``           core_clk  100 ps (the last chain on
                                                                  cfg_clk: 1.0 ns in)
Test ports          ``scan_en``, ``test_mode``          core_clk  470 ps
Shift mode          every port                          both      1.0 ns for scan, the above
                                                                  for the others, at 200 MHz
==================  ==================================  ========  ===========================

Resets are asynchronous: each is bounded to one core_clk period into its
synchronizer and has no hold check.
The minimum outside delay of every port is 0.
Sign-off met every budget at every corner (s10).
The stand-alone SDC of section 2 holds the same budgets as numbers.

The budgets are the same in both speed grades, and the time left inside the
block follows the period, as the table below gives (interface
specification, section 1.2).

=====================================  ========================  ========================
Item                                   1.067 GHz                 1.2 GHz
=====================================  ========================  ========================
core_clk period                        0.937 ns                  0.833 ns
Operand stream, pin to first register  439 ps                    335 ps
``m_axis_res_tready`` to load enable   489 ps                    385 ps
Reset bound, functional mode           0.937 ns                  0.833 ns
Reset bound, shift mode                0.833 ns                  0.833 ns
Worst port setup slack at SS           +137.2 ps (s13)           +33.2 ps (s13)
Worst port hold slack at FF            +4.3 ps (s13)             +4.3 ps (s13)
=====================================  ========================  ========================

7 Power
=======

Power is sign-off's, at the typical corner, in functional mode, with the
activity of the workload run (four 8 x 40 blocks at K = 64, back to back),
at each grade's own clock: sign-off's testbench, gate simulation and power
analysis run at the period of the grade's design file, so that the
workload's toggles per second are those of the grade (specification,
section 15.6).
A block takes the same cycles at both grades, so dynamic power grows with
the clock.
The figures of the delivered layouts are given in the table below, from
the tile's and the top's sign-off at each grade and the IR sum of the flat
checks, with VDD and VSS given for each IR drop.

==========================================  ========================  ========================
Figure                                      1.067 GHz                 1.2 GHz
==========================================  ========================  ========================
Workload run length                         11.05 us                  9.85 us
One tile                                    6.94 mW                   7.78 mW
Eight tiles                                 55.5 mW                   62.2 mW
13 SRAM macros                              74.9 mW                   84.0 mW
of which their Liberty views                39.4 mW                   44.1 mW
of which the specification's figures        35.5 mW                   39.9 mW
Top's own logic                             15.7 mW                   17.6 mW
of which clock, sequential, combinational   5.2, 7.1 and 3.4 mW       5.8, 7.9 and 3.8 mW
Total                                       146.1 mW                  163.7 mW
IR drop in the tile, limit 0.75%            0.205% / 0.216%           0.230% / 0.243%
IR drop in the top, limit 2.25%             1.477% / 1.293%           1.654% / 1.452%
IR drop summed, limit 3%                    1.682% / 1.510% (r10)     1.884% / 1.695% (r10)
==========================================  ========================  ========================

Every figure of the table but the IR sums is from s19, the sign-off of
the delivered layouts of the tile and the top at both grades.
Each tile counts with the tile's own sign-off at the same grade.
The SRAM macros count with their typical Liberty views and with the
specification's figures (3 mW per 64 x 256, 2 mW per 256 x 64, 4.0 mW for
the 256 x 128 and 0.5 mW for the 64 x 21 at 1.067 GHz), which sign-off
scales to the grade's clock and adds.
The top's own logic is the rest of the total.
Leakage is 1.75 mW of the top's total at both grades, 1.68 mW of it the
SRAMs', and 0.03 mW in each tile.
The spare flip-flops draw 11.2 uW in each tile and 95.5 uW at the top at
1.067 GHz, and 12.6 and 107.0 uW at 1.2 GHz, almost all at their clock
pins, and the other spare cells draw leakage alone.
The activity comes from a simulation without cell delays, so glitch power
is left out.
The IR limits are the same at both grades, so the 1.2 GHz grade, with
about 12% more current, is the harder case.

Shift-mode power and static IR drop are estimated at the typical corner
from a scan shift simulation of the routed netlists. Every chain is loaded
with random data through two loads of the longest chain, with the data
toggling on about half the edges at 5.0 ns, and the drop is put on
sign-off's scale by the ratio of sign-off's functional drop to the
analysis's own for the same layout (``runs/shift_power.rst``, and the
release run r10 for release 1.7's layouts). The figures are given in the
table below.

=============================================  ================  ================
Figure                                         Tile              Top
=============================================  ================  ================
Shift power, TT, 200 MHz                       2.66 mW           45.67 mW
of which the eight tiles                                         21.80 mW
of which the 13 SRAM macros                                      13.67 mW
Shift power over functional, 1.067 GHz         0.38              0.31
Ratio of sign-off's drop to the analysis's     0.99 / 0.99       1.03 / 1.02
Shift IR drop on sign-off's scale, VDD / VSS   0.059% / 0.063%   0.642% / 0.627%
Shift IR drop summed, limit 3%                 0.701% / 0.690%
=============================================  ================  ================

Glitch power and the dynamic drop at each shift edge are not included, and
the macros' shift power rests on their typical-only views and on sign-off's
macro figures scaled by their enables' duty in shift.

The top's grid is an M8 and M9 mesh of 2 um straps on a 6 um pitch for
each rail, carried down to the tiles' M6 pins and the macros' straps.
The static IR drop limit of 3% per rail is split into 0.75% for the tile's
grid and 2.25% for the top's grid from the bumps to the tiles' pins.
The analysis assumes each rail's bumps on a 50 um pitch, taken as 16 um pad
areas on the M9 straps (297 VDD and 264 VSS source points), and the drops
of the first table of this section rest on that assumption.
A chip that feeds the block less densely must repeat the block's static
analysis with its own bump map.

8 Resets
========

Each domain has its own active-low reset port, sampled by a two-stage
synchronizer in its own domain; all registers reset synchronously.
Both clocks must run while either reset is asserted, and ``cfg_clk`` must
run while ``core_clk`` runs.

==============  ======================  ==========================================
Reset           Minimum length          Effect
==============  ======================  ==========================================
``core_rst_n``  32 core_clk cycles      the core domain; enters reset at the third
                                        core_clk edge after the fall
``cfg_rst_n``   16 cfg_clk cycles       the register port; enters reset at the
                                        third cfg_clk edge after the fall
==============  ======================  ==========================================

The interface specification, section 5, gives what each reset does alone and
together.

9 Scan and test mode
====================

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
200 MHz.
``test_mode`` forces every clock gate open and gives each domain's reset
straight from its port, so a domain enters reset at the first clock edge
after its port falls.
The streams and the register port are not used in test mode.

The block has 50 scan chains of at most 700 flip-flops each, on ports
``scan_in[49:0]`` and ``scan_out[49:0]`` (specification, section 7.3).
The chains and their lengths on the routed layouts of release 1.3 (c01) are
given in the table below.

==============  =======  ==================================  ==========================
Scan ports      Chains   Content                             Flip-flops a chain
==============  =======  ==================================  ==========================
0 to 31         32       chain c of tile t at 4t + c,        614, 614, 614 and 612 for
                         through the tile's north edge       c = 0 to 3
32 to 48        17       the top's core_clk flip-flops       683 on chains 32 to 37,
                                                             682 on chains 38 to 48
49              1        the top's cfg_clk flip-flops        236
==============  =======  ==================================  ==========================

In release 1.5 each tile holds 16 more flip-flops, the per-row copies of
its operation code (specification, section 15.5), and its chains hold 618,
618, 618 and 616.
Chains 0 to 48 shift on ``core_clk``, chain 49 on ``cfg_clk``.
The spare flip-flops are on no chain (section 13).
The kit's scan flip-flop has only an inverted output, so a chain inverts
data: a pattern must be compared against the chain's parity.
Every chain shifts end to end in the project's scan simulation on the
routed layouts (``make gemm-scan-sim``, c01).
No test patterns are delivered.

Each chain ends in a two-input AND gate with ``test_mode`` at its scan
output, so every bit of ``scan_out`` is 0 while ``test_mode`` is 0, as the
RTL ties it.
The gates stand at the tile's four outputs and at the top's outputs 32 to
49; ports 0 to 31 carry the tiles' gated outputs.
In shift the gate is one more cell between a chain's last flip-flop and its
port, within the 5.0 ns period.
The tile's timing model therefore has an arc from ``test_mode`` to each
``scan_out`` bit, which a chip that holds ``test_mode`` at 0 turns off with
the other test arcs (section 1).
With ``test_mode`` held at 0 in the scan simulation, every chain fails and
its output stays 0 in every cycle (``make tile-scan-sim-fault`` and
``make gemm-scan-sim-fault``, c03 and c05).
Release 1.6's layouts were built before the gates and drive ``scan_out``
from each chain's last flip-flop, so there it is unknown after reset until
the chains are loaded.
Each gate stands beside the port buffer of its scan output, which stays,
since sign-off requires a buffer between every output port and the logic.

10 Interrupt
============

``reg_irq``, added in release 1.2, is 1 while a bit of ``EVENTS`` is both
set and enabled in ``IRQ_ENABLE`` (interface specification, section 4.4).
Its connection is given in the table below.

==================  ==================================================================
Item                ``reg_irq``
==================  ==================================================================
Pin                 west edge, M4, 0.240 x 0.024 um at y = 140.460 um, the next
                    slot at the register outputs' pitch after ``reg_rdata[31]``
Driver              a flip-flop on cfg_clk through an inverter and a port buffer, as
                    every other register output, and one hold buffer (s10)
Budget              the ``reg_`` budget: 1.0 ns outside, minimum 0, on cfg_clk
Reset               0 from the cfg_clk edge at which the register domain enters reset,
                    unknown from power-up until then
Test mode           toggles with the scan shift of chain 49 and carries nothing
==================  ==================================================================

``reg_irq`` is a level that changes only at cfg_clk edges and stays 1 until
software clears the event or its enable, so a controller on cfg_clk can
sample it directly.
A controller on another clock takes it through a two-stage synchronizer of
its own clock, and no handshake is needed, because the level holds until a
register write ends it.
The controller must ignore the pin while ``test_mode`` is 1 and until the
register domain's first reset after power-up has taken effect.

11 Estimates
============

The kit's SRAM macros have timing views at the typical corner only.
Sign-off therefore derates their own delays by 10% either way at SS and FF,
and everything that rests on them is an estimate: the macros' setup and
hold at SS and FF, their power, and the IR drop that their current causes.
The macros' cells in the delivered GDS hold no shape, since the kit gives
no layout for them: the chip's own SRAM layouts must replace them before
the chip's DRC and LVS.

12 Known limits
===============

- The top's LEF footprint stays the rectangle of the die, because the kit's
  technology LEF defines no OVERLAP layer; placing the sensor inside the
  keep-out needs the chip tool's allowance for an overlap with this block.
- The SDC's numbers hold for the delivered layouts only (section 2).
- One SPEF a level: the kit has one RC corner (section 1).
- The macros' GDS cells are empty (section 11).
- No metal-only fix has been made with the spare cells yet (section 13).

13 Spare cells
==============

Both levels carry groups of spare cells in their base layers, so that a
fault found after the base masks are made can be fixed in metal and vias
alone (specification, section 13).
A group is 16 cells: two ``SDFHx1`` flip-flops, two each of ``NAND2xp5``,
``NOR2xp33`` and ``INVx2``, one each of ``BUFx2``, ``AOI22xp5``,
``OAI22xp5``, ``XOR2xp5`` and ``MAJIxp5``, a ``TIEHIx1`` and two
``TIELOx1``.
The two tie-low cells hold every input of the group, and every output is
open.
The ``TIEHIx1`` is there as a spare constant 1, with its output open until a
fix needs it.
The spare gates and tie cells are dont_touch.
Instances are named ``spare_GROUP_KEY`` and the tie-low nets
``spare_GROUP_lo0`` and ``spare_GROUP_lo1``.

The groups by region are given in the table below (c01, on the routed
layouts p01 and p04).

======  ===============================================  ======  ===========
Level   Region                                           Groups  Spare cells
======  ===============================================  ======  ===========
Tile    core, 2 x 4                                      8       128
Top     west logic, 2 x 6                                12      192
Top     pin channel between the east memory column and   3       48
        tile 0
Top     rows over the memory columns                     2       32
Top     feed strip over the tile row                     16      256
Top     B staging channels, two in each                  10      160
Top     the rest of the B band                           15      240
Top     all                                              58      928
======  ===============================================  ======  ===========

Over the block that makes 1,952 spare cells, 928 at the top and 128 in each
tile.
Every logic cell lies within 25 um (Manhattan) of a group's centre, at
worst 23.35 um in the tile and 23.98 um at the top (c01).
Each level's flow writes ``spares.csv`` beside its routed database, and the
views hand the two lists over as ``lamphun_tile_spares.csv`` and
``lamphun_gemm_spares.csv`` (section 1).
A list has one line a spare cell, with the columns ``group``, ``instance``,
``cell``, ``x_um``, ``y_um``, ``orient``, ``tied_inputs``, ``clock_net``,
``clock_source`` and ``clock_port``.

A metal-only fix is held to the layers and items in the table below.

=============================================  =========================================
Layers and items                               In a metal-only fix
=============================================  =========================================
Metal and vias to the spare cells' pins        may change, to connect spare pins and to
                                               cut inputs from their tie nets
Signal routing, M1 to M7 at the top and M1     may change
to M6 in the tile
Placement of every cell, the spares included   must not change
Base layers                                    must not change
M8 and M9 power mesh                           must not change
Keep-out, M1 to M7                             must stay clear of every shape
=============================================  =========================================

A tile fix is made once in the tile's master, and so applies to all eight
placements.

The spare flip-flops are on no scan chain.
Each takes the clock of the functional flip-flops around its group, and the
tree balances it with them.
In the tile all 16 are on the array clock gate (p01).
At the top 48 are on the ungated core_clk root, 4 on cfg_clk beside the
register port and 64 on 28 clock gates whose flip-flops lie around their
groups (p04).
A spare flip-flop used as a register is therefore clocked with its
neighbours.
One on the ungated root is clocked ahead of any gated register near it by
the gate's delay, so its paths into such registers must be checked for
hold.
The clock net and source of each spare flip-flop are in ``spares.csv``.

14 Register-map revision
========================

From release 1.4 ``ID`` reads 0x4C474D02, and its bits 7:0 give the
register map's revision (interface specification, section 4.1).
Software reads 0x01 on releases 1.0 and 1.1 and 0x02 on the map with
``DONE``, ``IRQ_ENABLE`` and ``reg_irq``.
Releases 1.2 and 1.3 have that map but read 0x01, which is an erratum of
those releases, and a read of 0x18 tells them from releases 1.0 and 1.1.

The change is a metal-only fix on release 1.3's routed top.
Placement, base layers, the power mesh and the pins are release 1.3's.
The LEF abstract has release 1.3's pins and obstructions, with the supply
pins listed first (e05), and the masks that differ are those in the table
below, all in the top cell (e05).

=====  ==============  ====================================
Mask   Layer in GDS    Change
=====  ==============  ====================================
M2     20/0            new wires and pin access
V1     21/0            vias to the spare and flop pins
V2     25/0            vias M2 to M3
M3     30/0            new wires
V3     35/0            vias M3 to M4
M4     40/0            new wires
=====  ==============  ====================================

M1, V4 to V8, M5 to M9 and every base layer are unchanged.
The fix uses five spare cells of ``spare_w05`` beside the register port
(one ``NAND2xp5``, both ``NOR2xp33``, the ``AOI22xp5`` and one
``INVx2``).
923 spare cells are left, 57 groups whole and in ``spare_w05`` its two
flip-flops, a ``NAND2xp5``, an ``INVx2``, the ``BUFx2``, ``OAI22xp5``,
``XOR2xp5``, ``MAJIxp5`` and ``TIEHIx1``.
The top's spare list in the views, ``lamphun_gemm_spares.csv``, has a last
column ``state``, ``used`` or ``free``, so that the next fix starts from the
free spares; the tile's list is release 1.3's.

Release 1.5 takes the fix into the sources and lays the top out again from
them, so ``ID`` reads 0x4C474D02 from the RTL and no spare cell is used.

