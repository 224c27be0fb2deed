.. ==========================================================================
.. specification.rst : Lamphun-GEMM design specification
.. ==========================================================================

==============================
Lamphun-GEMM specification
==============================

Lamphun-GEMM computes one 8 x 40 block of C = A x B in FP64, with K from 1
to 64, on ASAP7 at 1.067 GHz or, in the speed grade of section 15, 1.2 GHz.
Each FP64 operand is scaled by a power of two given for its row of A or its
column of B, rounded to a 56-bit fixed-point integer and split into seven
balanced signed 8-bit digits.
An array of 320 digit multiply-accumulate cells multiplies digit planes in
INT8 and accumulates in INT32.
Of the 49 digit pairs the 28 of highest weight are kept, and their sum is
converted back to FP64 with round to nearest even.
A block at K = 64 takes 1,792 compute cycles.

The block is hardened in two levels.
``lamphun_tile`` holds 8 x 5 multiply-accumulate cells and is placed eight
times.
``lamphun_gemm`` is the top, with the stream ports, converter, sequencer,
B feed, result path, normalizer, register port and 13 SRAM macros.
The ports, packets and registers are specified in the interface
specification, and the reference model in ``model/`` implements sections 2
and 4 bit for bit.

1 Parameters
============

The main parameters are listed in the table below.

==========================  ========  ==============================================
Parameter                   Value     Note
==========================  ========  ==============================================
rows per block              8         one tile row each
columns per block           40        8 tiles x ``COLUMNS_PER_TILE``
``COLUMNS_PER_TILE``        5         accepted range 3 to 5, see 1.1
K                           1 to 64   depth of the B memories
digits per operand          7         balanced, signed 8-bit
kept digit pairs            28        weights 6 to 12
core_clk period             0.937 ns  1.067 GHz grade
core_clk period             0.833 ns  1.2 GHz grade, section 15
cfg_clk period              2.5 ns    400 MHz
==========================  ========  ==============================================

1.1 Columns per tile
--------------------

``COLUMNS_PER_TILE`` sets the width of the block and of a B plane word,
which holds 8 x 8 x ``COLUMNS_PER_TILE`` bits, and with it the B macros.
The compute cycles do not depend on it.
The requirements plan 4 columns a tile and accept 3 to 5 after trial
synthesis, for a block of about 208,000 placed cells.

The layout at four columns gave 165,414 placed cells, 20% below that size.
The table below gives the tile's trial synthesis at each column count and
the placed figures that follow from it.
The placed tile at 3 and 5 columns is the placed tile at 4 scaled by the
synthesized counts.
The top is taken at its four-column size for 3 columns, and about 10%
larger for 5, since its B staging, B feed and exponent registers grow with
the width.

================  ===================  ==================  ==================
Columns per tile  Tile, synthesized    Tile, placed        Top, placed
================  ===================  ==================  ==================
3                 9,404                about 11,200        at most 44,310
4                 12,724               15,138              44,310
5                 15,398               about 18,300        about 48,700
================  ===================  ==================  ==================

Five columns come nearest to the requirements' size, about 6% below it, and
the accepted range allows no wider tile.
Three columns would leave the block below 134,000 cells.
``COLUMNS_PER_TILE`` is therefore 5.
No logic is added to reach 208,000 cells, because that figure is an
estimate and a cell that serves no function only costs area and power.
The planned size of the block, in placed cells, is corrected to about
196,000, the figure of the five-column layout (195,950: a top of 47,102 and
eight tiles of 18,606).

A plane word of 320 bits is wider than any kit macro, so the seven plane
words of a row are packed into nine 64 x 256 macros (section 5.1).
The requirements let the B macros follow the column count.
They also name one 256 x 64 macro for the results, which is sized for 32
columns.
Bytes 6 to 13 of 320 results need 320 words of 64 bits, more than that macro
holds, so the results go into one fakeram_256x128, two columns a word
(section 5.2).
A second 256 x 64 would serve as well, but would bring the count of macros
to 14 rather than 13.

2 Number format
===============

2.1 Scaling and digits
----------------------

The operand packet gives an exponent E for each row of A and each column of
B, such that every element x of that row or column has \|x\| < 2^E.
The converter forms N = RNE(x * 2^(54 - E)).
Zeros and subnormal inputs give N = 0.
For a normal x with unbiased exponent e and 53-bit significand M, the shift
is t = e + 2 - E.
Since e <= E - 1, t <= 1, so N = M * 2^t for t >= 0, and N = RNE(M / 2^-t)
otherwise.
Rounding can carry N up to 2^54, so \|N\| <= 2^54.

N is split into seven balanced digits d0 to d6 with N = sum d_i 256^i.
Each digit is taken as d_i = ((N_i + 128) mod 256) - 128 of the remaining
value N_i, which is then (N_i - d_i) / 256.
Every digit lies in [-128, 127], and \|d6\| <= 64, because \|N\| <= 2^54 =
64 * 256^6.
Scaling to 2^54 rather than 2^55 keeps the top digit inside 8 bits.

2.2 Kept pairs and bounds
-------------------------

The pair (i, j) of an A digit plane and a B digit plane has weight w = i + j.
The kept pairs have w from 6 to 12, with 7, 6, 5, 4, 3, 2 and 1 pairs.
A product of two digits is at most 2^14 in magnitude.
The sum S_w of one weight's products over K = 64 and at most 7 pairs is
below 7 x 64 x 2^14 < 2^23.
The value carried between weights is at most 2^15 (section 2.3), so every
accumulator value fits in 24 bits and the 32-bit accumulator keeps 8 bits of
headroom.

The 21 dropped pairs (w <= 5) change V by less than
sum over w of n_w x K x 2^14 x 256^(w - 6), where n_w is the pair count of
weight w.
At K = 64 that is below 2^15 units of V, dominated by the 6 pairs of weight
5, against a largest \|V\| of about 2^66.

2.3 Accumulation and bytes
--------------------------

Each cell accumulates its row's and column's products weight by weight.
At the first product of weight 6 the accumulator loads the product.
At the first product of each later weight it emits its low byte and loads
(acc >>> 8) + product, the arithmetic shift carrying the rest into the new
weight.
After weight 12 three flush steps, with a zero product, emit bytes 12, 13
and 14.
The result is the 72-bit two's complement integer
V = {byte 14, byte 13, ..., byte 6}, in which bytes 6 to 13 are unsigned and
byte 14 carries the sign.
V equals sum over w of S_w x 256^(w - 6) exactly, since \|V\| < 2^67.

2.4 Result conversion
---------------------

The result is C = V x 2^(E_row + E_col - 60), since V counts in units of
2^48 of the product N_a N_b, which is scaled by 2^(108 - E_row - E_col).
The normalizer rounds \|V\| to 53 significant bits, to nearest with ties to
even, with an unbounded exponent.
It then tests the rounded magnitude against the FP64 range.
At 2^1024 or above the result is infinity with the sign of V and
``EVENTS.OVERFLOW`` is set.
Below 2^-1022 the result is zero with the sign of V and
``EVENTS.UNDERFLOW`` is set, so no subnormal result is produced.
V = 0 gives +0.

Note that the order matters at the bottom of the range.
With K = 2, A row {2^-511, 2^-537}, B column {2^-511, -2^-538} and E = -508
for both, V = 2^54 - 2 and the exact result is 2^-1022 - 2^-1075.
Rounding to 53 bits is exact here, the value lies below 2^-1022, and the
result is +0 with ``UNDERFLOW``.
Rounding on the subnormal grid first would have given 2^-1022.

2.5 Special values
------------------

A row of A or a column of B is special when any of its elements is an
infinity or a NaN (``EVENTS.SPECIAL``) or has \|x\| >= 2^E, which means a
wrong header (``EVENTS.RANGE``).
The element's digits are 0.
Every result that uses a special row or column is the default NaN
0x7FF8000000000000, with no overflow or underflow event.

3 Units
=======

The units are listed in the table below.
The sizes of the two levels are given in section 1.1, and the counts of the
top's units at first synthesis are in ``runs/``.

======================  =====  =====================================================
Unit                    Level  Function
======================  =====  =====================================================
Operand port            top    AXI4-Stream slave, registered inputs and tready,
                               two-entry skid buffer
Loader                  top    framing, header, exponent registers, A and B staging
Converter               top    4 lanes: unpack, scale, RNE to 56 bits, digits
Sequencer               top    pair schedule, addresses, operation codes, array
                               enable, drain and readout control
B feed                  top    split plane select, slice register, 2t delay
Readout                 top    drain receiver, result and exponent memories' control
Normalizer              top    4 lanes: 72-bit to FP64, RNE, exponent, specials
Result port             top    AXI4-Stream master, registered outputs
Register port           top    request/acknowledge on cfg_clk, crossings
Tile                    tile   40 cells, A path, B registers, drain
======================  =====  =====================================================

The four normalizer lanes are kept, because the requirements name them,
although the readout feeds them only 8 results in 8 cycles.

4 Operation
===========

A block passes through four phases: load, compute, flush and readout.

4.1 Load
--------

The operand packet carries a header beat, the exponent beats, A in k-major
order (2 beats per k) and B in row-major order (10 beats per k), as the
interface specification gives.
The converter turns each beat's four lanes into digits in three cycles.
The A staging register gathers the seven plane words of one k, and macro 0
writes planes 0 to 3 while macro 1 writes planes 4 to 6.
That needs four write cycles per k, so the port takes the 2 K A beats
within 4 K cycles.
A 224-bit holding register takes the rows 0 to 3 beat of k + 1 while the
last words of k are still being written from the staging register, because
otherwise that beat would overwrite them.
B staging keeps one 256-bit word beside each of the nine B macros.
Each B beat adds 32 bits to each of the seven plane words of row k, and
every such group lies inside one macro's word (section 5.1).
All nine words are written at address k after the tenth beat of row k.
With the source always ready, the port takes the 781 beats of a K = 64
packet in 907 cycles from its header to its last beat, both included: the
A beats wait 124 cycles in all and the first two B beats 2 (b01).

4.2 Compute
-----------

For each kept pair in weight order, and for each k, the sequencer reads A
plane i at word k and B plane j at word k of the two B macros that hold
it, and sends the A word with its operation code into tile 0.
Within a weight the pairs run by increasing i.
The operation codes are listed in the table below.

======  ==========  ================================================
Code    Name        Action of the accumulator
======  ==========  ================================================
2'b00   IDLE        hold (A digits forced to 0)
2'b01   START       load the product
2'b10   ACCUMULATE  add the product
2'b11   NEXT        emit the low byte, load (acc >>> 8) + product
======  ==========  ================================================

The first product of a block is START, the first product of each later
weight is NEXT, and all others are ACCUMULATE.
The exponent memory receives the block's 48 exponents and special flags
from the working registers during this phase.

4.3 Emissions, idle steps and the array enable
----------------------------------------------

Each NEXT and each flush step starts a drain pass.
The operation code reaches tile t 2t cycles after tile 0, so the emit
registers load over 16 cycles and the drain then shifts 40 times.
One pass takes 16 + 40 = 56 cycles, and the next emission is issued at
least 56 cycles after the previous one.
The sequencer waits by issuing idle steps with the array running, so every
emission wave always reaches tile 7.

With E_7 = 7K the issue cycle of the first NEXT, the later ones follow
E_(w+1) = max(E_w + P_w K, E_w + 56), where P_w is the pair count of weight
w.
The last product issues at E_12 + K - 1, so the compute phase lasts
E_12 + K cycles.
The shortest weight that ends in a NEXT is weight 11, with 2 pairs.
For K >= 28 no idle step therefore falls between products, and the compute
phase lasts exactly 28 x K cycles, which is 1,792 at K = 64.
Below K = 28 idle steps are also inserted between weights, and at K = 8 the
phase lasts 344 cycles.

``array_en`` is the one stall of all 320 accumulate loops.
It freezes every array register (tile operands, products, accumulators,
operation codes, A path, B slice and delay registers) in the same cycle.
The sequencer lowers it only when no emission wave is in flight, at least
16 cycles after the last operation code of a block, and raises it at the
start of the next block's compute.
Its change never splits a wave, and no SRAM read is pending across it.

4.4 Flush, readout and overlap
------------------------------

Three flush steps emit bytes 12, 13 and 14, spaced like every other
emission.
The first flush step follows the last product directly for K >= 56.
Below K = 56 idle steps precede it, because weight 12 lasts only K cycles,
and idle steps always fill the 55 cycles between two flush steps.
The passes of bytes 6 to 13 write the result memory, and byte 14 stays in
the emit registers.

For each column c the readout reads the 8 result-memory words that hold
column c, takes byte 14 of its 8 rows from the drain with one shift, and
reads the row and column exponents.
The normalizer converts the 8 results in 2 cycles, and the result port
sends them as 2 beats.
The readout takes 8 cycles per column and 320 cycles per block.

The load of block n + 1 overlaps the readout of block n.
The loader takes the next header once block n's last product has been
issued, since the A and B memories are then free.
Compute of block n + 1 starts only when its load is complete and the
readout of block n has made its last result-memory read, its last drain
shift and its last exponent-memory read.
The exponent memory takes block n + 1's exponents after that point, and
block n + 1's first drain pass can then overwrite the result memory safely.

Load and compute therefore never overlap, and a sustained workload is paced
by load plus compute.
With the source always ready and ``m_axis_res_tready`` always 1, blocks of
K = 64 follow one another every 2,706 ``core_clk`` cycles, 2.54 us at
1.067 GHz and 2.25 us at 1.2 GHz (b01): each packet's 781 beats are accepted
in 2,706 cycles, of which its third beat waits 1,799 for the previous
block's last product, and the result packets start 2,706 cycles apart.

5 Memories
==========

All 13 macros are the kit's fakeram views, listed in the table below with
the power that the budgets assume for each.
Their timing is a typical-only model, so every figure that rests on it is an
estimate.

===========  ===============  =====  ======  ==================================================
Memory       Macro            Count  Power   Organization
===========  ===============  =====  ======  ==================================================
A planes     fakeram_256x64   2      2 mW    word 64 x (i mod 4) + k holds digit i of rows 0 to
                                             7 at one k, planes 0 to 3 in the first macro and
                                             4 to 6 in the second
B planes     fakeram7_64x256  9      3 mW    word k holds 256 bits of the row word of row k
                                             (5.1)
Exponents    fakeram7_64x21   1      0.5 mW  48 words, rows at 0 to 7 and columns at 8 to 47,
                                             with E in bits 11:0 and the special flag in bit 12
Results      fakeram_256x128  1      4.0 mW  two columns a word (5.2)
===========  ===============  =====  ======  ==================================================

The macros draw 9 x 3 + 2 x 2 + 4.0 + 0.5 = 35.5 mW in all.
The requirements give no figure for the result macro, so it is taken at the
figure of the two 256 x 64 macros whose capacity it replaces.
The macros have no write mask, so every write is a whole word assembled in
a staging register.

5.1 B memory and feed
---------------------

Row k of B gives seven plane words of 320 bits, with column c of plane j at
bits 8c + 7 to 8c.
Together they form a 2,240-bit row word, with plane j at bits 320j + 319 to
320j.
Nine 64 x 256 macros hold the row word at address k, macro m taking bits
256m + 255 to 256m, and the top 64 bits of macro 8 are unused.
Each plane therefore lies in exactly two neighbouring macros, and a compute
cycle enables only those two.
Planes 0 to 3 lie in macros 0 to 4, west of the keep-out (section 9.2), and
planes 4 to 6 in macros 5 to 8, east of it.

Each bit of the feed selects one of seven sources, one for each plane, and
tile t takes bits 40t + 39 to 40t of the selected word.
The select is split at the keep-out, so that only selected bits pass under
it.
For every bit a 4:1 over planes 0 to 3 stands west of the keep-out, a 3:1
over planes 4 to 6 stands east of it, and a 2:1 in the tile's slice chooses
between the two.
The 4:1 outputs for tiles 4 to 7 and the 3:1 outputs for tiles 0 to 3 cross
the keep-out, 160 bits each way and 320 wires in all.

5.2 Result memory
-----------------

For an even column c and p from 0 to 7, word 20p + c/2 holds byte 6 + p of
rows 0 to 7 of column c in bits 63 to 0 and of column c + 1 in bits 127 to
64, with row r in bits 8r + 7 to 8r of each half.
The 8 stored bytes of 40 columns take 160 of the 256 words.
Each pass of bytes 6 to 13 delivers columns 0 to 39 in consecutive cycles,
so one 64-bit register holds the even column and the word is written whole
with the odd one.
Byte 14 never enters the memory and is taken from the drain at readout.

5.3 Simulation models
---------------------

The kit's simulation views are not usable as they stand.
fakeram_256x64, fakeram_256x128 and fakeram7_64x21 OR the write data into
the old word, and fakeram7_64x256 ships an empty stub.
The project therefore has its own models of the four macros in ``sim/``.
A write replaces the word, a read in a write cycle returns the old word, and
the output is unknown after a cycle with the enable low.
The same models serve RTL and netlist simulation.

6 Tile
======

6.1 Cell
--------

A tile holds 8 rows x 5 columns of cells, and tile t holds columns 5t to
5t + 4 of the block.
Each cell has an 8 x 8 signed multiplier, a 16-bit product register, a
32-bit accumulator and an 8-bit emit register.

6.2 Drain
---------

The emit registers of one column form one 64-bit drain stage, with row r
in bits 8r + 7 to 8r, so the drain has 5 stages a tile and 40 in all.
It runs east to west, and ``drain_west_out`` of tile 0 is column 0.
The drain has its own shift enable, independent of ``array_en``.

6.3 Operand pipeline
--------------------

Both operands reach tile t's edge registers 2 + 2t cycles after the macros
are read in cycle R.
The stages are listed in the table below.

=====================  ===========================  =================================
Cycle                  A path                       B path
=====================  ===========================  =================================
R                      A macro read                 B macro read
R + 1                  top register beside tile 0   slice register above tile t
R + 2 + 2t             tile t west register         tile t north registers (after 2t
                                                    delay registers)
R + 3 + 2t             product register, east       product register
                       register
R + 4 + 2t             accumulator                  --
=====================  ===========================  =================================

The A digits of each row are registered at the west edge, used by the row's
five cells, and registered again at the east edge, so A advances one tile
every two cycles.
The B digits of each column are registered at the north edge, once for rows
0 to 3 and once for rows 4 to 7, so that each register drives 4 cells.

The operation code follows A.
It is registered at the west edge (``op_west``) and then loaded, in the
cycle of the product register, into the registers listed in the table
below, all with the same synchronous reset to IDLE.

===========================  ===========  ==================================================
Register                     Flip-flops   Drives
===========================  ===========  ==================================================
``op_accumulate_row[r]``     8 x 2        addend select and enable of the five cells of row r
``op_accumulate``            2            the emission load of the drain clock gate
``op_east``                  2            ``op_east_out``, toward the next tile
===========================  ===========  ==================================================

Each row holds its own copy of the accumulate stage's code, so that no
fan-out tree lies ahead of the 32-bit add (section 15.5).
The copies are equal by design and must not be merged.

6.4 Ports
---------

The tile ports are listed by edge in the table below.
Every east pin sits on the same layer and track as its west partner, so that
tile-to-tile nets cross the channel straight.

=====  ==============================================  ==========  ==========
Edge   Port                                            Width       Direction
=====  ==============================================  ==========  ==========
West   ``a_west_in``, ``op_west_in``                   64, 2       in
West   ``drain_west_out``                              64          out
East   ``a_east_out``, ``op_east_out``                 64, 2       out
East   ``drain_east_in``                               64          in
North  ``b_north_in``                                  40          in
North  ``array_en``, ``drain_shift``, ``rst_n``        1 each      in
North  ``core_clk``                                    1           clock
North  ``scan_en``, ``test_mode``                      1 each      in
North  ``scan_in``, ``scan_out``                       4, 4        in, out
=====  ==============================================  ==========  ==========

``rst_n`` is synchronous and comes from the top's reset synchronizer.
``array_en``, ``drain_shift`` and ``rst_n`` are registered in the top's strip
above each tile, so every tile sees them in the same cycle.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The two clocks are asynchronous to each other, as listed below.

=========  ============  =================  ============  =====================================
Clock      Port          Function period    Shift period  Domain
=========  ============  =================  ============  =====================================
core_clk   ``core_clk``  0.937 or 0.833 ns  5.0 ns        everything except the register port
cfg_clk    ``cfg_clk``   2.5 ns             5.0 ns        the register port and its registers
=========  ============  =================  ============  =====================================

core_clk runs at 0.937 ns in the 1.067 GHz grade and at 0.833 ns in the
1.2 GHz grade (section 15).
It is the memory system's command clock, of LPDDR5X-8533 at 1.067 GHz and
of LPDDR5X-9600 at 1.2 GHz, so the memory system feeds the block without a
crossing.

7.2 Resets
----------

Each domain has its own reset port, active low, sampled by a two-stage
synchronizer in its own domain.
All registers reset synchronously, because the kit's scan flip-flops have no
asynchronous reset.
The minimum lengths are listed in the table below.

==============  ======================  ============================================================
Reset           Minimum length          Derivation
==============  ======================  ============================================================
``core_rst_n``  32 core_clk cycles      2 synchronizer stages, 1 strip register to the tiles, the
                                        operation codes' 16-cycle path through the array, and the
                                        status bit's crossing to cfg_clk (3 cfg_clk cycles, 8
                                        core_clk cycles), with margin
``cfg_rst_n``   16 cfg_clk cycles       2 synchronizer stages, the request/acknowledge handshake
                                        and the four-phase crossing's acknowledge (3 core_clk
                                        cycles on the far side), with margin
==============  ======================  ============================================================

What each reset does alone, and the outcome where a reset meets traffic, is
given in the interface specification, sections 5 and 6.

7.3 Modes, clock gates and scan
-------------------------------

The sign-off modes are ``func`` and ``shift``.
In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
200 MHz.
``test_mode`` forces every clock gate open and gives the resets to the
ports.

Clock gates sit behind a wrapper around the kit's ICG cell.
The array's gates follow ``array_en``, the drain's follow its shift and load
enables, and the converter and normalizer lanes are gated when idle.

Full scan uses the kit's scan flip-flops, with at most 700 flip-flops a
chain, and the number of chains at each level follows its flip-flop count.
A tile holds 2,470 flip-flops and has 4 chains of 618, 618, 618 and 616.
The top's scan ports ``scan_in[N-1:0]`` and ``scan_out[N-1:0]`` carry the
32 tile chains and then the top's own chains, so N is 32 plus the number of
the top's own chains.
The top has 17 core_clk chains and one cfg_clk chain, so N is 50.
The order of the flip-flops in a chain is free, and the chains are
stitched along the clock tree once it is built, so that neighbours in a
chain share a leaf buffer and the shift paths need few hold buffers.
The chains are listed in the table below.

==============  =======  ===============================================
Scan ports      Chains   Content
==============  =======  ===============================================
0 to 31         32       chain c of tile t at 4t + c, through its north
                         edge
32 to 48        17       the top's core_clk flip-flops
49              1        the top's cfg_clk flip-flops
==============  =======  ===============================================

While ``test_mode`` is 0 every scan output is 0.
Each chain that a level stitches itself therefore ends in a two-input AND
gate whose other input is ``test_mode``, placed beside the port buffer of
its scan output: the tile's four chains and the top's chains 32 to 49.
The port buffer stays, because sign-off requires a buffer between every
output port and the logic.
The top's ports 0 to 31 carry the tiles' gated outputs and have no gate of
their own.
In shift the gate is one more cell on the path from a chain's last
flip-flop to its port, timed at 5.0 ns.

8 Ports and budgets
===================

8.1 Stream and register ports
-----------------------------

All top ports are on the west edge.
Their budgets are listed in the table below.

==================  ================================================  ========  ===================
Interface           Ports                                             Clock     Budget outside
==================  ================================================  ========  ===================
Operand stream      ``s_axis_op_*``                                   core_clk  470 ps in and out
Result stream       ``m_axis_res_*``                                  core_clk  420 ps in and out
Register port       ``reg_*``                                         cfg_clk   1.0 ns in and out
==================  ================================================  ========  ===================

The backward signal of each stream (tready) gets the same budget as its
data, since it crosses the same fabric.
The scan inputs and outputs carry no data in functional mode, so there they
only have to settle within the cycle and get 100 ps outside.
In shift mode, at 5 ns, every port gets 420 ps.
Every input goes straight to a flip-flop and every output comes straight
from one, except for the path of 8.2 and the scan outputs, which pass the
gates of section 7.3.

8.2 Result ready path
---------------------

``m_axis_res_tready`` drives the load enable of the 258 result output
registers in the same cycle, because AXI4-Stream needs the transfer and the
register update on one edge.
That path has 937 - 420 - 28 = 489 ps at 0.937 ns and 833 - 420 - 28 =
385 ps at 0.833 ns, less OCV, for the pin, a buffer tree and the enable
multiplexer, so the output registers sit at the west edge.

9 Floorplan
===========

9.1 Tile
--------

The tile is a tall rectangle of about 1:1.7 at 60% utilization.
Its outline is set from the synthesized cell area, with the growth from
scan, the clock tree and repair allowed for.
With the scan chains stitched along the clock tree, scan, taps, the clock
tree and repair grow the 2,289 um2 that synthesis gives by 1.153 to
routing, so the core is sized for 60 / 1.153 = 52.0% of it.
The die is 52.890 x 88.513 um and the core 50.81 x 86.40 um (1:1.70), at
59.8% after routing.
From release 1.5 this outline is fixed and no longer follows the
synthesized area (section 15.4).
The tile routes on M1 to M6.
Its west and east pins are on M4, its north pins on M5, and its power pins
are M6 straps.

9.2 Top
-------

The top follows the data flow from west to east and from the north band
down into the tiles.
The die is 574.992 x 153.36 um, and every coordinate below follows from the
tile's outline.
The regions are listed in the table below, as lower-left and upper-right
corners in um.

=============  ======================================  ==================================================================
Region         Place (x, y)                            Contents
=============  ======================================  ==================================================================
West logic     0 to 45.4, full height                  stream ports, converter, exponent registers, normalizer, register
                                                       port
West memory    45.4 to 62.1, 0 to 97.6                 result macro at y 0 and exponent macro at y 86.4, pins west toward
                                                       the readout and normalizer
East memory    62.6 to 79.4, 0 to 87.4                 two A macros at y 0 and 45.4, pins east toward tile 0 (mirrored)
Tile row       87.7 + 60.912 t, 0 to 88.5              tiles 0 to 7, west to east, plain channels of 8.022 um
Feed strip     87.7 to 567.0, 88.5 to 105.8            B selects, slice and delay registers, array_en and drain_shift
                                                       registers
B band         57.0 to 549.9, 105.8 to 152.6           nine B macros, five west and four east of the keep-out, pairs
                                                       facing a shared staging channel
Keep-out       312.3 to 342.3, 123.4 to 153.4          30 x 30 um above the channel between tiles 3 and 4
=============  ======================================  ==================================================================

The two memory columns stand back to back, because each macro has its pins
on one long edge and an obstruction on M1 to M4 over the rest.
The west logic is held west of the memory columns while it is placed.
Left free, the converter and the A staging follow the B staging into the
feed strip, and their nets back to the operand port and the A macros then
cross the band over the west B macros together with the B feed.
The west group of B macros starts over the memory columns, which end below
the band.
Each tile's B select is built beside the B macros that hold its sources,
one partial for each staging channel, and the west and east parts are
joined in the tile's slice, so 320 wires cross under the keep-out.
The keep-out is reserved for the thermal sensor and process monitor.
It is a hard placement blockage with routing obstructions on M1 to M7, and
the M8 and M9 power mesh crosses it.
The top routes on M1 to M7.

9.3 Power grid
--------------

The estimate at the typical corner is about 165 mW: eight tiles of 12 to
15 mW, 15 to 20 mW of top logic and 35.5 mW of macros (3 mW per 64 x 256,
2 mW per 256 x 64, 4.0 mW for the 256 x 128 and 0.5 mW for the 64 x 21).
Over about 0.09 mm2 that is 1.8 W/mm2, and about 3 W/mm2 inside a tile.
These figures hold at 1.067 GHz, and section 15.6 gives the macros' share
at 1.2 GHz.
The static IR-drop limit of 3% per rail is split into 0.75% for the tile's
own grid, fed over its M6 pins, and 2.25% for the top, which carries every
tile's current from the bumps.
The top's grid is an M8 and M9 mesh of 2 um straps on a 6 um pitch for
each rail.
M7 straps of 0.544 um under the M9 straps and M6 straps of 0.288 um carry
it down to the tiles' M6 pins, the macros' M4 straps and the cells' rails,
one layer at a time, since a stacked via would leave pads on M6 and M7
wider than their 640 nm limit.
Each macro has M5 stripes every 2.16 um and M6 stripes of its own.
Over a B macro M6 is the only free horizontal layer, and the B feed crosses
the west macros on it, so the B macros' M6 stripes stand 8.64 um apart and
those of the memory columns 4.32 um.
It is fed from the chip's bumps on a 50 um pitch for each rail, taken as
pad-sized source areas on the M9 straps.

9.4 Clock
---------

The clock enters on the west edge, runs along the feed strip as a balanced
trunk, and drops to each tile's clock pin on the north edge and to each
macro.
Skew within core_clk is at most 100 ps across the top and all tiles.
Each tile's clock pin leads the mean arrival at the top's registers by the
tile's own insertion delay, so that the tiles' registers are clocked with
the top's, within 5 ps at SS and at FF.
The insertion delay is the mean late arrival at the tile's registers from
its clock pin with the constraints' derates, read from the tile's
extraction by its own flow, and the top's clock-tree stage aims each pin at
the top's mean less that lead.

The tile's tree is its own, built from its floorplan.
A buffer under the north clock pin drives a trunk down the tile's long
axis to the two clock gates, each at the centre of its registers.
The array's gate drives eight branch buffers and the drain's gate one
through a root buffer sized to match, each branch drives eight leaves, and
each leaf about 34 registers, so that every register sits three or four
cells below the pin.
The gates and the drain's root are SLVT, the pin buffer, branches and
leaves LVT.
The insertion delay is at most 165 ps at SS, and its FF-to-SS ratio lies
between 0.60 and 0.64, near the ratio at which the top's registers are
clocked (0.615 to 0.660), so that the tile's own delay adds little to its
offset from the top at FF.
The skew within the tile is at most 20 ps.

The top's tree reaches each tile's pin ahead of its aim, and each tile has
stages of its own at its clock pin, which add the rest of the delay.
They are chosen after the tree is built and again on the global routes,
and each stage's threshold is set again on the routed top from the flat
timing of the extracted layout, so that each tile lands on the top at both
corners.
The figures of the release layout are given in the integration notes.

Adjacent tiles' clock pins match within 15 ps for the hop, and each tile
keeps hold margin at its own edge registers, so the hop holds with no cells
in the channel.

The macros need 50 ps of hold on every input, 55 ps with the 10% derate of
a typical-only view.
Their clock pins therefore hang on a branch about 60 ps earlier than the
registers that drive them.
The data then has 60 ps of extra hold margin at every macro input, and the
time is taken from the setup of the address, enable and write-data paths
into the macros, which start and end at registers next to the macros.
The read paths out of the macros, the B feed among them, gain the same
60 ps.
The kit's delay cells are allowed for the rest.

10 Timing budget
================

The period is 937 ps in the 1.067 GHz grade and 833 ps in the 1.2 GHz
grade, with 28 ps of setup uncertainty, 8 ps of hold uncertainty and 5%
OCV at both, at SS 0.63 V 100 C for setup and FF for hold.
The paths that set the clock are listed in the table below.

======================================================  ==============
Path                                                    Estimate at SS
======================================================  ==============
Accumulate: product register, 3:1 select, 32-bit add    350 ps
Multiply: A register with fanout 5, 8 x 8 signed        850 ps
B feed: macro access 218 ps + 10%, wire, split AND-OR   700 ps
Hop: east-edge register, channel, west-edge register    80 ps
Operand input: pin to first register, at 937 ps         439 ps left
Operand input: pin to first register, at 833 ps         335 ps left
======================================================  ==============

The synthesis mapping and the threshold-voltage mix are chosen from trial
runs, with SLVT held under 35% of the cells at each level.
At five columns each A west-edge register drives five cells, and the tile
met 937 ps after routing without the duplicated A register or the
carry-save product that the plan holds in reserve.
At 833 ps the multiply estimate exceeds the cycle, so the stage is closed
with SLVT, sizing and the tile's synthesis settings of section 15.4, and
the carry-save product is still not used (section 15.5).
The trial and layout figures are in ``runs/``.

11 Names for sign-off
=====================

The levels are ``lamphun_tile`` and ``lamphun_gemm``.
Each level has one sign-off configuration for each speed grade, all four
judging the same layout, as listed in the table below.
The configurations and limits are in ``signoff/`` and the design files in
``designs/``.

=========  ======  ======================================  ==============================
Grade      Level   Configuration and limits                Design file
=========  ======  ======================================  ==============================
1.067 GHz  tile    ``lamphun_tile.toml``,                  ``lamphun_tile.json``
                   ``lamphun_tile.limits.toml``
1.067 GHz  top     ``lamphun_gemm.toml``,                  ``lamphun_gemm.json``
                   ``lamphun_gemm.limits.toml``
1.2 GHz    tile    ``lamphun_tile_1200.toml``,             ``lamphun_tile_1200.json``
                   ``lamphun_tile_1200.limits.toml``
1.2 GHz    top     ``lamphun_gemm_1200.toml``,             ``lamphun_gemm_1200.json``
                   ``lamphun_gemm_1200.limits.toml``
=========  ======  ======================================  ==============================

The modes are ``func`` and ``shift``, and the clocks ``core_clk`` and
``cfg_clk``.
The workload run prints ``FIGURE compute_cycles N``, the product cycles of
one block at K = 64, read from ``COMPUTE_CYCLES``.

12 Event interrupt
==================

12.1 Change and reason
----------------------

The controller above the block serves 1,024 engines over their register
ports.
In release 1.1 it finds the engine that finished, or that saw an event, only
by reading every engine's ``STATUS`` and ``EVENTS``, at one request time an
engine.
Release 1.2 adds a completion event, an enable register and an interrupt
output, so that one wire an engine tells the controller where to look.
The behaviour at the ports is given in the interface specification, sections
4.1, 4.2, 4.4, 5 and 7, and summarized in the table below.

======================  ==========================  ==========================================
Item                    Release 1.1                 Release 1.2
======================  ==========================  ==========================================
``EVENTS`` bit 5        reads 0                     ``DONE``, set when ``BLOCKS`` counts up,
                                                    cleared by writing 1
``IRQ_ENABLE`` (0x18)   unmapped, ``reg_err`` = 1   RW, bits 5:0, reset value 0
``reg_irq``             no port                     OR of ``EVENTS`` AND ``IRQ_ENABLE``, from a
                                                    flip-flop on cfg_clk
======================  ==========================  ==========================================

``DONE`` is set from the status handshake that already carries the block
completion to the register port, so no crossing is added.
The change adds eight flip-flops (``EVENTS`` bit 5, six enable bits and
``reg_irq``) and the decode and read select that reach them, all in the
register port on cfg_clk.
The tile does not change.
The reference model gives ``EVENTS`` after a stream with ``DONE`` set by
any completed block (``register_events``) and the level of ``reg_irq`` for
given ``EVENTS`` and ``IRQ_ENABLE`` (``irq_level``); the data events of a
stream are those of release 1.1.

12.2 Implementation
-------------------

The interrupt is part of the RTL, the constraints and the layout of the
top: ``reg_irq`` is among the register outputs in both modes' constraints,
and the top's pin script places it on M4 on the west edge, on the register
outputs' pitch next to ``reg_rdata[31]``.
Its flip-flops are scan flip-flops like every other register of the top and
are stitched into the top's cfg_clk chains by location, within the 700 of
section 7.3.
In test mode ``reg_irq`` toggles with the shift and carries nothing.

Release 1.2 made the change as a functional ECO on release 1.1's routed top,
with the changes kept as patches to release 1.1's sources and a scripted
stage that added 74 cells to the routed database
(``runs/eco_irq.rst``).
Release 1.3 takes those patches into the sources and lays the top out again
from them; the RTL freeze moved to that change, with the released ECO as its
reason.


13 Spare cells
==============

13.1 Groups
-----------

Both levels carry groups of spare cells in their base layers, so that a
fault found after the base masks are made can be fixed in metal and vias
alone.
Each group holds the cells in the table below, all of the LVT flavour that
most of the logic uses.

=================================  ======  =============================================
Cell                               Count   Use in a fix
=================================  ======  =============================================
``SDFHx1`` scan flip-flop          2       a new or retimed register, a pipeline stage
``NAND2xp5``, ``NOR2xp33``         2 each  decode and gating
``INVx2``                          2       polarity, or a buffer in pairs
``BUFx2``                          1       a repeater or a hold delay
``AOI22xp5``, ``OAI22xp5``         1 each  a 2:1 select or an AND-OR term
``XOR2xp5``, ``MAJIxp5``           1 each  a parity, compare or carry term
``TIEHIx1``                        1       spare constant 1, output open
``TIELOx1``                        2       ties every input of the group
=================================  ======  =============================================

A group is 16 cells and 1.697 um2, laid out in four rows of about 1.6 um,
with the flip-flops and the tie-low cells in the middle rows.
Every input of its gates and flip-flops (D, SI and SE included) is tied to
one of the two tie-low cells, 15 pins to each, and every output is open.
The spare gates and tie cells are dont_touch, so that repair neither uses,
sizes nor removes them.
The spare flip-flops are left free, because a dont_touch sink stops the
clock tree builder.
Instances are named ``spare_GROUP_KEY`` (``spare_c0r1_ff0``) and the tie
nets ``spare_GROUP_lo0`` and ``spare_GROUP_lo1``.

13.2 Grid
---------

The groups stand on a grid over every standard-cell region, so that every
logic cell of a level (taps, end caps, fill and ties aside) lies within
25 um (Manhattan) of a group's centre.
The grid points are found from the layout by ``flow/spare_plan.tcl``, as
the table below gives them.

======  =============================================  ======  ==========================================
Level   Region                                         Groups  Points
======  =============================================  ======  ==========================================
Tile    core                                           8       2 x 4 at 1/4 and 3/4 of the width and 1/8
                                                               to 7/8 of the height
Top     west logic, from the west edge to the memory   12      2 x 6 at 1/4 and 3/4 of the width and
        columns                                                1/12 to 11/12 of the die's height
Top     pin channel between the east memory column     3       on its centre line at y = 15, 45, 75 um
        and tile 0
Top     rows over the memory columns, below the B      2       on their centre line at 1/4 and 3/4 of
        band                                                   the columns' width
Top     feed strip over the tile row                   16      on its centre line, evenly spaced at
                                                               1/16 of its length
Top     each of the five B staging channels            2       on the channel's centre line at 1/4 and
                                                               3/4 of the band's height
Top     the rest of the B band: west of the first B    15      columns at most 24 um wide across each
        macro, at the pairs' backs, beside and below           gap, with groups evenly spaced up each
        the keep-out, east of the last macro                   column, at most 24 um apart
======  =============================================  ======  ==========================================

Repair places buffers in every gap of the B band that has rows, so the band
is covered beyond its staging channels.
The top carries 58 groups (928 spare cells) and each tile 8 (128).

After global placement each group is put on free legal sites at its grid
point and fixed there before the design is legalized around it, so that the
centre of its bounding box stays within 0.5 um of the point.
The groups of the west logic join the group of instances of its placement
region, which the detailed placer requires of every cell inside the region.

13.3 Clocks and scan
--------------------

A spare flip-flop joins, before the clock tree is built, the clock net of
the functional flip-flops around its grid point, so that the tree balances
it with them.
Of the clock sources (gate or port) of the ten functional flip-flops
nearest to the point, it takes the one whose flip-flops' bounding box lies
nearest to the point.
Where no such box comes within 10 um, it takes the ungated root of the
nearest flip-flop's clock, because a far spare on a gated net stretches
that gate's whole subtree.
In the tile every flip-flop sits behind the array or the drain clock gate,
so the spares are gated like their neighbours and lead no sink by the
gate's delay.
At the top the two groups nearest the register port's pins are on cfg_clk.
Where two gates' flip-flops share a staging channel either fits, so the
floorplan check accepts any source whose flip-flops come within 10 um of
the point, and the ungated root only where none does.
The spare flip-flops are in no scan chain: their SI and SE are tied low and
their outputs are open.
The chains keep their counts of section 7.3.

13.4 Counting and the list for a fix
------------------------------------

The spare cells serve no function until a fix uses them, so the placed-cell
figure is counted without them and the spare count is given beside it.
Utilization counts them, since they hold sites.
Each level's flow writes ``spares.csv`` beside its routed database, one line
a spare cell with its group, instance, cell, place, orientation, the tie
nets of its inputs, its clock net, the clock gate or port at the root of
that net, and its clock port.
A metal-only fix reconnects spare pins with metal and vias alone; the
placement and the base layers stay frozen.
A tile fix is made once in the tile's master, and so in all eight
placements.

14 Register-map revision by a metal-only fix
============================================

14.1 Function
-------------

From release 1.4 the low byte of ``ID`` gives the revision of the register
map, so that one driver can serve blocks of every release.
Releases 1.2 and 1.3 have the map with ``DONE``, ``IRQ_ENABLE`` and
``reg_irq`` but read 0x01, which the interface specification states as an
erratum of those releases.

=================  ===================  ===============
``ID`` bits        Releases 1.0 to 1.3  Release 1.4
=================  ===================  ===============
31:8               0x4C474D             0x4C474D
7:0                0x01                 0x02
=================  ===================  ===============

14.2 The fix
------------

The change is made on release 1.3's routed top with five of its spare cells,
so that only metal and vias change.
Placement, base layers, the power mesh and the tile are release 1.3's.
In the release's netlist the constant of ``ID`` is folded into the read
select of ``reg_rdata``.
With R the D input of ``reg_rdata[0]`` as released, which is 1 exactly when
an accepted read of ``ID`` or of another register with bit 0 set is
answered, and S the decode of ``address_q[7:2]`` equal to 0, the new D
inputs are R AND NOT S for bit 0 and the old D input of bit 1 OR (R AND S)
for bit 1.
The netlist already holds NOT R (the input of the inverter that drives the
D pin) and the decode of ``address_q[7:5]`` equal to 0 with ``address_q[4]``
clear, so the fix takes the cells in the table below, all from group
``spare_w05`` beside the register port.

=============  ===================================  ===============================
Spare          Inputs                               Output
=============  ===================================  ===============================
``nand0``      ``address_q[3]``, ``address_q[2]``   ``address_q[3]`` OR ``[2]``
               (QN of both)
``nor0``       the upper decode, ``nand0``          S
``nor1``       NOT R, S                             new D of ``reg_rdata[0]``
``aoi0``       R, S; the old D of bit 1 on both     NOT (old D OR (R AND S))
               B inputs
``inv0``       ``aoi0``                             new D of ``reg_rdata[1]``
=============  ===================================  ===============================

Both B inputs of the AOI22 take the old D input, which needs no constant, so
the group's TIEHI stays free for a later fix.
The connections are listed in ``flow/lamphun_gemm_eco/connections.txt``,
one line a pin with the tie net that it leaves and the net that it joins,
and the dont_touch flags that the fix clears and sets again.
The release's spare stage leaves dont_touch on every spare gate, tie cell
and tie net, and the database refuses a pin change on any of them, so the
list clears the flag on each used spare and on the two tie nets first.

14.3 Routing
------------

The pins that change make 13 nets: the two tie nets of the group, six nets
of the start design that gain or lose a pin, and five new ones.
Their wires are removed and they are routed on M2 to M4 in a scratch
session read from the DEF, in which every other net is made special with
its shapes as special wires, because the router moves any regular wire in
its way, clock trunks and dont_touch nets included.
Their wiring is then spliced into the patched DEF, from which the fix's
database is read, with the dont_touch flags and fixed places that DEF does
not carry.
No cell is added, removed, moved or resized, no filler changes, and no
repair that inserts cells or diodes is run.
The routing markers of the whole layout must equal those of the start
layout (eight markers between the tiles' abstracts and the top's supply,
which the GDS checks do not show).

14.4 Sign-off and hand-off
--------------------------

The fix has its own sign-off configuration with the top's limits and a
``[frozen]`` table from release 1.3's routed top: ports, clock tree,
placement, base layers, pins, pin order and outline with no exception, and
V4 and M5 to M9 with their vias as frozen layers.
Its goals allow no cell added, removed, moved or resized and no net
rerouted beyond the 13 of the list.
The spare list is written again with a ``state`` column (``used`` or
``free``), and the floorplan check holds the spare rules on the free spares
and checks the used ones against the list, at most 16.
The top's hand-off views are built from the fix's database, and the tile's
are release 1.3's.

Release 1.5 takes the fix into the sources, so ``ID`` reads 0x4C474D02 from
the RTL and the fix's stage, design file and sign-off configuration retire,
while release 1.4 stays buildable from its commit ``bc1ae39``.

15 Speed grades
===============

15.1 Grades
-----------

From release 1.5 the block is offered in two speed grades, which differ only
in the period of core_clk, as listed in the table below.

=========  ===============  ====================  ===============================
Grade      core_clk period  Memory command clock  Block of 8 x 40 at K = 64
=========  ===============  ====================  ===============================
1.067 GHz  0.937 ns         LPDDR5X-8533          1,792 cycles, 1.68 us
1.2 GHz    0.833 ns         LPDDR5X-9600          1,792 cycles, 1.49 us
=========  ===============  ====================  ===============================

The accelerator's next memory parts are LPDDR5X-9600, whose command clock is
1.2 GHz.
The block must run at that clock so that the memory system feeds it without
a clock crossing.

Every other target is stated in absolute units and is the same in both
grades, as the table below lists.

=======================================  ==========================================  ==========
Target                                   Value                                       Section
=======================================  ==========================================  ==========
core_clk uncertainty                     28 ps setup, 8 ps hold                      10
on-chip variation                        5%                                          10
port budgets outside the block           470 ps operand stream, 420 ps result        8.1
                                         stream, 1.0 ns register port on cfg_clk
hold                                     met at FF                                   10
skew within core_clk                     100 ps, adjacent tiles' clock pins within   9.4
                                         15 ps
static IR drop                           0.75% tile, 2.25% top, 3% summed            9.3
SLVT                                     at most 35% of the cells of each level      10
tile utilization after routing           60%, from 59 to 61%                         9.1
outline goals                            4,800 um2 tile, 89,500 um2 top              15.4
routing layers                           M1 to M6 tile, M1 to M7 top                 9.1, 9.2
channels and hop nets                    8.022 um channels, hop nets straight        6.4, 9.2
keep-out                                 30 x 30 um, clear on M1 to M7               9.2
compute cycles                           1,792 for a block at K = 64                 4.3
results                                  bit-exact with the reference model          2
cfg_clk and scan shift                   2.5 ns and 5 ns                             7.1
=======================================  ==========================================  ==========

15.2 Budgets at both periods
----------------------------

The figures that follow from the period are listed in the table below.

=========================  ==========  ==========  ==================================================
Item                       0.937 ns    0.833 ns    Derivation
=========================  ==========  ==========  ==================================================
Operand port               439 ps      335 ps      pin to first register, after 470 ps outside and
                                                   28 ps uncertainty
Result ready path          489 ps      385 ps      ``m_axis_res_tready`` to the output registers'
                                                   load enable, after 420 ps outside and 28 ps
                                                   uncertainty (8.2)
Hop reserve                191 ps      87 ps       after 349 ps inside each tile, 28 ps uncertainty,
                                                   5 ps of channel and 15 ps between adjacent tiles'
                                                   clock pins
Tile edge ports            560 ps      456 ps      delay outside the tile, the period less 28 ps
                                                   and 349 ps
Top crossings, func        0.937 ns    0.833 ns    bound on the crossings and the reset inputs, one
                                                   period
Top crossings, shift       0.833 ns    0.833 ns    the shorter period in both grades
=========================  ==========  ==========  ==================================================

Each tile keeps 349 ps on each side of the hop in both grades, so the 104 ps
that the 1.2 GHz grade takes from the cycle come out of the hop's reserve
and the tile's outside delay.
The top's shift mode bounds its crossings by 833 ps in both grades, the
shorter period, so the shift mode is the same in both.

15.3 Constraints and the grade
------------------------------

Each level's functional SDC sets core_clk's period for each grade in one
table, and derives from it the tile's outside delay and the top's crossing
and reset bounds.
The grade is named by ``LAMPHUN_GRADE``, read as a Tcl variable or from the
environment, with the values in the table below.

=================  ===============
``LAMPHUN_GRADE``  core_clk period
=================  ===============
1067               937 ps
1200               833 ps
=================  ===============

A session that names no grade, or a grade not in the table, stops with an
error, so that no run falls back on a default period.
The sign-off configurations set the grade for each mode (section 11).
Synthesis and the layout flow read grade 1200, so the layout is built at
the 1.2 GHz constraints and judged at both.

15.4 One layout
---------------

One layout of each level serves both grades.
It keeps release 1.4's outline, pins and floorplan, so a part of either
grade is a drop-in for release 1.4's slot.
The tile's outline is fixed at release 1.4's, a die of 52.890 x 88.513 um
and a core of 50.814 x 86.400 um at (1.026, 1.080), rather than following
the synthesized area as in section 9.1.
The top's die, regions and tile places are those of section 9.2.
The outline, the pins and the tile places have no exception: a closure that
needs more than 61% of the tile's core is listed as a miss with its
figures, and the outline does not grow.
Sign-off holds the outline goals of section 15.1 in all four
configurations, and the abstracts of both levels are compared pin by pin
with release 1.4's.

The hand-off views are one set for both grades (GDS, LEF, Liberty at the
slow, typical and fast corners, netlists, SPEF and spare lists).
Only the stand-alone SDC is written for each grade.

At the default settings of synthesis the routed tile took 63.2% of its
fixed core.
The tile's synthesis settings are therefore those in the table below.

=================================  ===============  ================================
Setting                            Default          Tile
=================================  ===============  ================================
effort                             default          highest
SLVT price over its LVT and RVT    4%               1%
timing target                      the period       1.04 times the period
=================================  ===============  ================================

The target is relaxed because the synthesis timer reads the multiply stage
about 66 ps short where placement reads it met, and would spend area on it.

15.5 Operation-code copies
--------------------------

The one change to the RTL is in the tile's accumulate stage.
Its operation code ``op_accumulate`` (2 bits) was one register driving the
addend select and enable of all 40 cells.
A trial placement at 0.833 ns read that path's arrival at 709 ps, of which
195 ps and 4 stages were the fan-out buffer tree ahead of the 32-bit add.
Each row r now has its own copy ``op_accumulate_row[r]``, loaded from
``op_west`` with the same reset, which drives only its row's five cells
(section 6.3).
``op_accumulate`` still makes the emission load.
The copies add 16 flip-flops a tile, for 2,470 in 4 chains of 618, 618, 618
and 616, within the 700 a chain of section 7.3.

The copies have the same D input, clock and enable, so a synthesis that
folds equivalent registers would turn them back into one register, and
equivalence checking would pass either way.
Synthesis therefore keeps every register unmerged.
dont_touch is not used on them, because a dont_touch sink stops the clock
tree builder.
A netlist check counts the copies in the synthesized netlist and the
floorplan check counts them in the layout (rule ``opcode_copies``), and
both fail on a netlist with the copies merged or a layout without them.

The carry-save product that the plan's timing budget holds in reserve is
not used.
It needs about 640 flip-flops a tile (about 250 um2), and the fixed outline
cannot take them, since the 61% ceiling leaves about 39 um2.
The four chains also hold at most 2,800 flip-flops, 330 more than the tile
has, so the product would need a fifth chain, which changes the scan ports
of the tile and the top.

15.6 Power and IR drop at each clock
------------------------------------

A block takes the same cycles in both grades, so the dynamic power of the
logic and the macros grows with the clock, by about 12% at 1.2 GHz.
The macro figures of section 5, scaled with the clock, are listed in the
table below.

===================  =====  =========  =========
Macro                Count  1.067 GHz  1.2 GHz
===================  =====  =========  =========
fakeram7_64x256      9      3 mW       3.37 mW
fakeram_256x64       2      2 mW       2.25 mW
fakeram_256x128      1      4.0 mW     4.5 mW
fakeram7_64x21       1      0.5 mW     0.56 mW
All                  13     35.5 mW    39.9 mW
===================  =====  =========  =========

The IR-drop limits stay 0.75% for the tile, 2.25% for the top and 3%
summed, so the 1.2 GHz grade is the harder case.
Each grade's power and IR drop are therefore judged at its own clock.
The 1.2 GHz design files (``designs/lamphun_tile_1200.json`` and
``designs/lamphun_gemm_1200.json``) give core_clk at 0.833 ns, and the
sign-off testbench, gate simulation and power analysis run at that period.
The testbench takes its period from that setting, and its checks do not
change.
Judged with the 1.067 GHz design file, the data nets of the 1.2 GHz grade
would switch at 89% of their real rate, and the tile's 0.75% share would be
the likeliest to hide a miss.
The measured figures of both grades are in the integration notes,
section 7.
