.. ==========================================================================
.. columns_per_tile.rst : choice of COLUMNS_PER_TILE
.. ==========================================================================

=================================
Decision: COLUMNS_PER_TILE is 5
=================================

The requirements plan 4 output columns per tile and accept 3 to 5 after
trial synthesis, with the design near 208,000 placed cells in all, and the
parameter is set to the value that comes nearest that size.
The trial synthesis of the tile at SS (run t01 and its siblings) gave the
counts below.

================  ===========  ====================  ==========================
Columns per tile  Tile cells   Eight tiles           Memory plan
================  ===========  ====================  ==========================
3                 9,404        75,232                64 x 256 B macros at 192 bits
4                 12,724       101,792               as planned, 11 macros
5                 15,398       123,184               planes packed, 13 macros
================  ===========  ====================  ==========================

The first full layout at four columns (runs t04 and s04) had 165,414 placed
cells, eight tiles of 15,138 and a top of 44,310, 20% below 208,000.
Scaled by the tile's trial synthesis, five columns give about 18,300 placed
cells a tile, and with the top about 10% larger the block comes to about
195,000, 6% below plan.
Three columns move further from the planned size.
The value is therefore 5.

A first reading took five columns to need 19 macros, one more B macro for
every plane and a second 256 x 64 for the results.
The plane packing of the revised memory plan needs 13: the seven 320-bit
planes of one row k form a 2,240-bit word held by nine 64 x 256 macros,
and the 320 result words go into one 256 x 128 macro, two columns a word.
That packing and the split B select are described in the specification,
sections 1.1 and 5.

The layout at five columns gave the counts below (runs t05 and s06).

==========================  ==========  ============
Level                       Placed      Synthesized
==========================  ==========  ============
Tile                        18,606      16,689
Top                         47,102      34,232
Block (top and 8 tiles)     195,950
==========================  ==========  ============

The planned size is corrected to about 196,000 placed cells, 5.8% below the
208,000 of the requirements, whose counts are estimates.
No logic is added to reach a size.
The top's count includes 6,548 hold buffers: 5,177 of them lead to a scan
flop's SI pin (shift paths between neighbouring flops), 2 to SRAM inputs
and 1,369 to other pins, counted by following each buffer's output in the
routed DEF of s05's layout.
