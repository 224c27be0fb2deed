.. ==========================================================================
.. integration.rst : notes for chip integration of lamphun_gemm
.. ==========================================================================

===============================
Lamphun-GEMM integration notes
===============================

``lamphun_gemm`` is delivered as a hardened block with its tile
``lamphun_tile`` placed inside it eight times.
The chip instantiates only ``lamphun_gemm``.

1 Views
=======

``make views`` collects the hand-off set of both levels into ``build/views/``
from the routed layouts, with checksums in ``SHA256SUMS``.
It rebuilds no layout, and stops with the make target to run when an input
is missing.
The files are listed in the table below.

==========================================  =====================================
File                                        View
==========================================  =====================================
lamphun_gemm.gds, lamphun_tile.gds          GDS (the top's with the tile merged)
lamphun_gemm.lef, lamphun_tile.lef          LEF abstract
lamphun_gemm_{slow,typ,fast}.lib            Liberty at SS, TT and FF
lamphun_tile_{slow,typ,fast}.lib            Liberty of the tile
lamphun_gemm.v, lamphun_tile.v              final Verilog netlist
lamphun_gemm.spef, lamphun_tile.spef        extracted parasitics
lamphun_{gemm,tile}.{func,shift}.sdc        constraints by mode
==========================================  =====================================

Each Liberty corner is written in a session of its own, with the cell
libraries and the tile's view of that corner and the typical-only SRAM
views, from the functional SDC without its set_driving_cell lines, on the
extracted SPEF.
The test ports are left free, so ``scan_en`` and ``test_mode`` also have
arcs.
The timing model leaves out the clock-crossing bounds (set_max_delay
between the clocks), which the chip must apply again from the block's SDC.
Each level is extracted once, so one SPEF is delivered per level, not per
corner.
The SDC files source the sign-off helper ``/opt/signoff/sdc.tcl`` for their
port budgets.

2 Placement and pins
====================

All signal ports of the top are on its west edge.
The 30 x 30 um area on its north edge above the channel between tiles 3 and
4 is reserved for the die's thermal sensor and process monitor.
It holds no cell and no signal wire on M1 to M7, and the block's M8 and
M9 power mesh crosses it.
The LEF abstract obstructs every layer over the whole block but leaves the
keep-out open on M1 to M7, so the chip's router can reach the sensor there.
The macro's footprint stays the rectangle of the die, because the kit's
technology LEF defines no OVERLAP layer, so placing the sensor inside it
needs the chip tool's allowance for an overlap with this block.
`make views` checks the opening in the abstract that it writes.

3 Power
=======

The top's grid is an M8 and M9 mesh.
The block's IR-drop figures assume each rail's bumps on a 50 um pitch, taken
as pad-sized source areas on the M9 straps.
A chip that feeds the block less densely must repeat the block's static
analysis with its own bump map.
The 3% static drop limit per rail is shared as 0.75% for the tile's grid and
2.25% for the top's grid from the bumps to the tiles' pins.
The typical power estimate is about 165 mW, of which 35.5 mW is in the
SRAM macros.

4 Clocks and resets
===================

``core_clk`` must come from the chip's 1.067 GHz memory command clock, with
no crossing to the memory interface.
``cfg_clk`` runs at 400 MHz and may have any phase.
Both clocks must run while either reset is asserted.
The resets are asynchronous inputs with the minimum lengths of the interface
specification, section 5.

5 Test
======

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
200 MHz.
The block has 50 scan chains of at most 700 flip-flops each, listed in the
specification, section 7.3.
Chains 0 to 31 run through the tiles and enter and leave at the tiles'
north edges.
The scan chains invert data, because the kit's scan flip-flop has only an
inverted output, so a pattern must be compared against the chain's parity.
