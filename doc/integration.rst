.. ==========================================================================
.. integration.rst : notes for chip integration of lamphun_gemm
.. ==========================================================================

===============================
Lamphun-GEMM integration notes
===============================

``lamphun_gemm`` is delivered as a hardened block with its tile
``lamphun_tile`` placed inside it eight times.
The chip instantiates only ``lamphun_gemm``; the tile's views are delivered
so that the top's timing can be repeated on them.

Every figure below names the run that made it.
The runs are recorded in ``runs/`` (``runs.csv`` and a record for each):
t07 is the tile's whole sign-off and s09 the sign-off of release 1.2's
top, the interrupt ECO on release 1.1's routed top; r05 is the fresh-clone
release run, with flat timing, skew and the IR sum on those layouts, and v04
the hand-off views of those layouts (``runs/release_1.2.rst``).
Figures of release 1.1's top (s08, f06, v02) are in
``runs/release_1.1.rst``.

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
lamphun_gemm.gds                            top GDS with the tile merged, from the ECO's
                                            layout
lamphun_tile.gds                            tile GDS, from the flow
lamphun_gemm.lef                            top abstract: every layer obstructed, the
                                            keep-out open on M1 to M7 (section 4)
lamphun_tile.lef                            tile abstract, written by the layout tool
lamphun_gemm_{slow,typ,fast}.lib            top timing model at SS, TT and FF
lamphun_tile_{slow,typ,fast}.lib            tile timing model at SS, TT and FF; the top's
                                            layout and sign-off use these
lamphun_gemm.v, lamphun_tile.v              final netlists, as sign-off exported them
lamphun_gemm.spef, lamphun_tile.spef        parasitics of sign-off's extraction
lamphun_{gemm,tile}.MODE.CORNER.sdc         stand-alone constraints, one file a mode
                                            (func, shift) and corner (SS, TT, FF),
                                            section 2
==========================================  ===============================================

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

============================================  ==============================================
Read-back                                     Views read
============================================  ==============================================
Stand-alone SDC against the project's SDC,    each level's netlist, SPEF and the 12 SDC
same netlist and SPEF, the timer              files; every port's worst setup and hold
                                              slack equal within 0.01 ps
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
============================================  ==============================================

The figures of run v04 (on the layouts of t07 and s09) were: all 12
stand-alone SDC files gave the project SDC's slacks within 0.001 ps at every
port (628 slacks a file at the tile, 1,400 at the top); the top on the
tile's views had setup +92.3 ps and hold +32.6 ps at SS, +212.0 and
+16.0 ps at TT, and +266.4 and +4.9 ps at FF in the layout tool, with no
net left without parasitics; the top's model in the chip shell timed 353
inputs with a setup check at each corner.
The top's views hold the port ``reg_irq`` of release 1.2; the tile's views
are release 1.1's.

2 Stand-alone constraints
=========================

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
section 1 shows it: the slacks are equal at every port, both levels, both
modes, all three corners (v04).
The numbers follow the layout: they hold for these layouts only, and a new
layout gives new numbers.
The arrivals used are listed in the table below; the specification's
budgets (section 8) are the outside delays before the arrival is added.

=================  ======  =====================================  ===================
Level and clock    Corner  Reference register                     Early / late (ps)
=================  ======  =====================================  ===================
top, core_clk      SS      u_loader.b_macro[0].b_chunk[6].        447.0 / 514.6
                           g_used.stage[8]
top, core_clk      TT      u_loader.b_macro[0].b_chunk[3].        350.9 / 403.1
                           g_used.stage[23]
top, core_clk      FF      u_loader.b_macro[2].b_chunk[7].        295.6 / 337.7
                           g_used.stage[15]
top, cfg_clk       SS      u_register_port.acknowledge_previous   62.0 / 72.8
top, cfg_clk       TT      u_register_port.cycles[5]              47.1 / 54.9
top, cfg_clk       FF      u_register_port.cycles[30]             38.7 / 44.9
tile, core_clk     SS      row[6].column[0].mac.product[5]        192.2 / 229.1
tile, core_clk     TT      row[2].column[0].mac.accumulator[21]   138.0 / 163.9
tile, core_clk     FF      a_east[48]                             107.4 / 126.4
=================  ======  =====================================  ===================

The table is v04's, read from the files' headers.
For example, the operand stream's 470 ps at SS becomes
``set_input_delay -clock core_clk -max 984.559`` and ``-min 447.027``, and
the result stream's 420 ps becomes ``set_output_delay -max -94.559`` and
``-min -447.027``.
Each file's header names the layout and corner it was resolved on.
The functional files keep the project's condition on
``FLOW_TEST_PORTS_FREE``; with that variable unset, as in a chip's
session, they hold ``scan_en`` and ``test_mode`` at 0.

3 Boundary timing of the tile's views
=====================================

The top was timed on the tile's Liberty models (v04) and, on the same
layouts and extraction, flat with both netlists (the flat timing step of
r05); ``make views-boundary`` compares the two.
The table gives the worst slack across the tiles' boundary; a positive
difference means the models report more slack than flat timing.
"Top into tile" and "tile into top" include the top's ports; "register" rows
count paths between registers only, since a port's budget counts from the
mean clock arrival, which differs between a flat session and the top alone.

The functional mode is shown; shift mode gave the same differences.

===================  =====  ========  ========  ========  ========  ========  ========
Group                Check  Flat SS   Views SS  Diff SS   Flat FF   Views FF  Diff FF
===================  =====  ========  ========  ========  ========  ========  ========
Top into tile        setup  110.1     149.0     +38.9     399.3     405.7     +6.4
Top into tile        hold   93.3      71.4      -21.9     32.6      30.4      -2.2
Tile into top        setup  223.2     180.6     -42.6     454.0     445.8     -8.2
Tile into top        hold   171.1     149.1     -22.0     58.4      57.7      -0.7
Register into tile   setup  375.2     375.4     +0.2      630.4     629.1     -1.3
Register into tile   hold   93.3      89.2      -4.1      32.6      32.4      -0.2
Tile into register   setup  422.9     418.8     -4.1      683.4     681.9     -1.5
Tile into register   hold   171.1     149.1     -22.0     58.4      57.7      -0.7
Tile to tile         setup  478.4     477.1     -1.3      698.5     696.7     -1.8
Tile to tile         hold   159.3     149.1     -10.2     57.2      57.7      +0.5
===================  =====  ========  ========  ========  ========  ========  ========

Slacks in ps. One difference exceeds the clock uncertainty of its check
(28 ps for setup, 8 ps for hold), and ``make views-boundary`` marks it:
+38.9 ps of setup at SS in the "top into tile" row, in both modes.
Its worst path runs from the scan input port ``scan_in[12]`` into tile 3's
scan input in functional mode, under the port's 100 ps budget.
The input delay starts at the reference register's late clock arrival,
which is 553.9 ps in the flat session, where the mean is taken over the
tiles' registers too, and 514.6 ps in the top alone (section 2).
That 39.3 ps is the whole difference: the rest of the path, through the
top's buffers and the tile's model, is within 0.4 ps of flat timing.
The models are therefore not optimistic there; the two sessions count the
port's budget from different registers.
Between registers the models are at most 0.2 ps optimistic for setup and
0.5 ps for hold.
Tile-to-tile hold reads up to 10.2 ps worse on the models than flat, which
is on the safe side.

4 Outline, pins and keep-out
============================

The top is 574.992 x 153.36 um (88,180.8 um2) and the tile 52.890 x
88.513 um (4,681.5 um2), as the abstracts give them; sign-off's ``goals``
check read both outlines on the release layouts (t07, s09).
All signal ports of the top are on its west edge, on M4.
The block is fed through its M8 and M9 straps; the abstract's power pins
also list the ends of lower-layer rails and stripes where they meet the
die's edge (M1, M2, M5 and M6).
It routes signals on M1 to M7 (specification, sections 9.2 and 9.3).

The 30 x 30 um area at x 312.3 to 342.3 um and y 123.4 to 153.4 um, on the
north edge above the channel between tiles 3 and 4, is reserved for the
die's thermal sensor and process monitor.
It is a hard placement blockage and holds no cell and no shape on M1 to
M7 (floorplan check on the ECO's routed layout in e02, and again in r05), and
the block's M8 and M9 power mesh crosses it.
The LEF abstract obstructs every layer over the whole block but leaves the
keep-out open on M1 to M7, so the chip's router can reach the sensor there;
``make views`` checks the opening in the abstract that it writes.

5 Clocks
========

``core_clk`` must come from the chip's 1.067 GHz memory command clock, with
no crossing to the memory interface.
``cfg_clk`` runs at 400 MHz and may have any phase; the two are
asynchronous.
Both clocks enter on the west edge.

=====================================  ===========  ===========  ===========
Figure (s09, t07, r05)                 SS           TT           FF
=====================================  ===========  ===========  ===========
core_clk insertion delay, mean at      481.0 ps     377.2 ps     316.8 ps
the top's port registers
cfg_clk insertion delay, mean at the   67.4 ps      51.0 ps      41.8 ps
register port's registers
tile's own insertion delay from its    210.7 ps     151.0 ps     116.9 ps
clock pin (t07)
skew over all core_clk registers,      76.1 ps                   36.2 ps
top and tiles (r05)
largest step between adjacent tiles'   3.1 ps                    8.9 ps
clock pins (r05)
=====================================  ===========  ===========  ===========

The top's own registers have 32.4 ps of skew (s09), the tile's 6.5 ps (t07).
Each tile's clock pin has a tap buffer of its own, chosen after the tree is
built and again on the global routes, so that the pin leads the mean
arrival at the top's registers by about the tile's own insertion delay
(190 ps aimed, specification section 9.4); the tiles' registers are then
clocked with the top's.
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
Sign-off met every budget at every corner (s09); the stand-alone SDC of
section 2 holds the same budgets as numbers.

7 Power
=======

Power is sign-off's, at the typical corner, in functional mode, with the
activity of the workload run (8 x 40 block at K = 64, 11.0 us), s09:

=====================================  =========
Part                                   Power
=====================================  =========
Eight tiles, 6.9 mW each (t07)         55.4 mW
13 SRAM macros                         74.8 mW
Top's own logic                        14.4 mW
Total                                  144.6 mW
=====================================  =========

The top's own logic is 3.9 mW of clock, 7.0 mW of sequential and 3.5 mW of
combinational power; leakage is 1.7 mW of the total.
The SRAMs' 74.8 mW is the 39.3 mW of their typical Liberty views and the
35.5 mW that the specification states for them (3 mW per 64 x 256, 2 mW per
256 x 64, 4.0 mW for the 256 x 128, 0.5 mW for the 64 x 21), added by
sign-off.
The activity comes from a simulation without cell delays, so glitch power is
left out.
Shift-mode power was not analysed.

The top's grid is an M8 and M9 mesh of 2 um straps on a 6 um pitch for
each rail, carried down to the tiles' M6 pins and the macros' straps.
The static IR drop limit of 3% per rail is split into 0.75% for the tile's
grid and 2.25% for the top's grid from the bumps to the tiles' pins.
The analysis assumes each rail's bumps on a 50 um pitch, taken as 16 um pad
areas on the M9 straps (297 VDD and 264 VSS source points).
On that assumption the drop is 0.18% VDD and 0.20% VSS in the tile (t07),
1.53% VDD and 1.43% VSS in the top (r05), and 1.72% VDD and 1.63% VSS
summed (``make ir-sum`` in r05).
A chip that feeds the block less densely must repeat the block's static
analysis with its own bump map.

8 Resets
========

Each domain has its own active-low reset port, sampled by a two-stage
synchronizer in its own domain; all registers reset synchronously.
Both clocks must run while either reset is asserted.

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
``scan_in[49:0]`` and ``scan_out[49:0]`` (specification, section 7.3):

==============  =======  ===============================================
Scan ports      Chains   Content
==============  =======  ===============================================
0 to 31         32       chain c of tile t at 4t + c, through the tile's
                         north edge
32 to 48        17       the top's core_clk flip-flops
49              1        the top's cfg_clk flip-flops
==============  =======  ===============================================

Chains 0 to 48 shift on ``core_clk``, chain 49 on ``cfg_clk``.
The kit's scan flip-flop has only an inverted output, so a chain inverts
data: a pattern must be compared against the chain's parity.
Every chain shifts end to end in the project's scan simulation on the
routed layout (``make gemm-scan-sim``).
No test patterns are delivered.

10 Interrupt
============

``reg_irq`` (release 1.2) is 1 while a bit of ``EVENTS`` is both set and
enabled in ``IRQ_ENABLE`` (interface specification, section 4.4).
Its connection is given in the table below.

==================  ==================================================================
Item                ``reg_irq``
==================  ==================================================================
Pin                 west edge, M4, 0.240 x 0.024 um at y = 140.460 um, the next
                    slot at the register outputs' pitch after ``reg_rdata[31]``
Driver              a flip-flop on cfg_clk through one port buffer, as every other
                    register output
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
