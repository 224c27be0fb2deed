.. ==========================================================================
.. interface.rst : ports, packets and registers of lamphun_gemm
.. ==========================================================================

=====================================
Lamphun-GEMM interface specification
=====================================

Lamphun-GEMM (``lamphun_gemm``) multiplies an 8 x K block of A by a K x 40
block of B in FP64 and returns the 8 x 40 block of C, for K from 1 to 64.
Operands arrive as one packet on a 256-bit AXI4-Stream slave, results leave
as one packet on a 256-bit AXI4-Stream master, and a request/acknowledge
register port on its own clock gives status, event flags and counters, and
raises an interrupt output for the event flags that software enables.
The arithmetic is defined in the specification, section 2, and by the
reference model in ``model/``.
Every rule in this document is observable at the ports and is checked by
the top-level testbench.

1 Ports
=======

The ports of ``lamphun_gemm`` are listed in the table below.
All ports are on the west edge of the block.

==========================  =====  =====  ========  ==========================================
Port                        Dir    Width  Clock     Function
==========================  =====  =====  ========  ==========================================
``core_clk``                in     1      --        core clock, 1.067 or 1.2 GHz (1.2)
``core_rst_n``              in     1      async     core domain reset, active low
``s_axis_op_tdata``         in     256    core_clk  operand beat
``s_axis_op_tvalid``        in     1      core_clk  operand beat valid
``s_axis_op_tlast``         in     1      core_clk  last beat of an operand packet
``s_axis_op_tready``        out    1      core_clk  operand beat accepted
``m_axis_res_tdata``        out    256    core_clk  result beat
``m_axis_res_tvalid``       out    1      core_clk  result beat valid
``m_axis_res_tlast``        out    1      core_clk  last beat of a result packet
``m_axis_res_tready``       in     1      core_clk  result beat accepted
``cfg_clk``                 in     1      --        register port clock, 400 MHz
``cfg_rst_n``               in     1      async     register port reset, active low
``reg_req``                 in     1      cfg_clk   register request
``reg_we``                  in     1      cfg_clk   1 for a write, 0 for a read
``reg_addr``                in     8      cfg_clk   byte address
``reg_wdata``               in     32     cfg_clk   write data
``reg_ack``                 out    1      cfg_clk   request completed
``reg_rdata``               out    32     cfg_clk   read data, valid with ``reg_ack``
``reg_err``                 out    1      cfg_clk   request refused, valid with ``reg_ack``
``reg_irq``                 out    1      cfg_clk   interrupt, 1 while an enabled event bit is set (4.4)
``scan_en``                 in     1      both      scan shift enable
``test_mode``               in     1      both      test mode: clock gates open, resets from ports
``scan_in``                 in     50     both      scan chain inputs
``scan_out``                out    50     both      scan chain outputs, 0 while ``test_mode`` is 0
==========================  =====  =====  ========  ==========================================

The scan chains are listed in the specification, section 7.3.
In functional operation ``scan_en`` and ``test_mode`` must be 0, and every
bit of ``scan_out`` is then 0.
Every input except the clocks and resets is sampled by a flip-flop, and every
output except ``scan_out`` comes from a flip-flop.
The one path from an input to an output register is ``m_axis_res_tready``,
which drives the load enable of the result output register in the same
cycle (2.3).

1.1 Lanes
---------

A 256-bit beat carries four 64-bit lanes.
Lane ``l`` occupies bits ``64*l+63`` to ``64*l`` of ``tdata``.
An FP64 value in a lane uses the IEEE 754 binary64 layout.

1.2 Speed grades and port timing
--------------------------------

The block is offered in two speed grades, which differ only in the period
of ``core_clk``, 0.937 ns at 1.067 GHz and 0.833 ns at 1.2 GHz
(specification, section 15).
The ports, packets and registers, and every rule of this document that is
given in cycles, are the same in both.
The delays allowed outside the block are also the same, and the time left
inside is the period less the outside delay and 28 ps of clock uncertainty,
as the table below gives for the stream ports.

=====================  =======  =========  =========  ==============================================
Port                   Outside  1.067 GHz  1.2 GHz    Time left inside the block
=====================  =======  =========  =========  ==============================================
``s_axis_op_*``        470 ps   439 ps     335 ps     pin to the first register
``m_axis_res_tready``  420 ps   489 ps     385 ps     pin to the load enable of the output registers
=====================  =======  =========  =========  ==============================================

The other result stream ports keep 420 ps outside, and the register port
keeps 1.0 ns outside on ``cfg_clk``, whose period is 2.5 ns in both grades.

2 Streams
=========

Both streams follow AXI4-Stream.
A beat transfers at a rising edge of ``core_clk`` at which ``tvalid`` and
``tready`` are both 1.
Once ``tvalid`` is 1, the sender holds ``tvalid``, ``tdata`` and ``tlast``
until the beat transfers.

2.1 Operand packet
------------------

An operand packet describes one block.
It has 13 + 12 K beats, in the order given in the table below.

==============  ============  ==================================================================
Beats           Count         Content
==============  ============  ==================================================================
header          1             lane 0 bits 6:0 hold K (1 to 64); every other bit is 0
row exponents   2             beat 0 lanes 0 to 3: E of rows 0 to 3; beat 1: rows 4 to 7
col exponents   10            beat m lanes 0 to 3: E of columns 4m to 4m+3, m = 0 to 9
A               2 K           for each k: rows 0 to 3 of A[.][k], then rows 4 to 7
B               10 K          for each k: beat m holds B[k][4m] to B[k][4m+3], m = 0 to 9
==============  ============  ==================================================================

An exponent lane holds E as a signed 12-bit integer in bits 11:0.
Bits 63:12 of an exponent lane are ignored.
``tlast`` is 1 on the last B beat and 0 on every other beat.
At K = 64 a packet has 781 beats.

2.2 Framing and malformed packets
---------------------------------

The first beat accepted after the core domain leaves reset, and the first
beat after a beat with ``tlast`` = 1, is a header.
A packet is malformed when any of the following holds:

* the header's K is 0 or above 64,
* any bit of the header beat other than lane 0 bits 6:0 is 1,
* ``tlast`` is 1 on a beat before the last B beat,
* ``tlast`` is 0 on the last B beat.

A malformed packet is discarded through its next beat with ``tlast`` = 1
(which may be the beat that showed the fault), produces no result packet and
no compute, and sets ``EVENTS.MALFORMED``.
The A and B beats accepted before the faulting beat still raise their
``SPECIAL`` and ``RANGE`` events, and the faulting beat and the discarded
beats raise none.
The beat after that ``tlast`` is again a header.
A block that is already loaded or computing is not affected.

2.3 Result packet
-----------------

Each well-formed operand packet gives one result packet of 80 beats, in the
order of the operand packets.
Beat ``2c`` holds C[0][c] to C[3][c] in lanes 0 to 3, and beat ``2c+1``
holds C[4][c] to C[7][c], for columns c = 0 to 39.
``tlast`` is 1 on the last beat, beat 79, and 0 on every other beat.
``m_axis_res_tready`` acts on the output register in the same cycle, so a
beat is never lost or repeated, whatever the pattern of ``tready``.

2.4 Flow control
----------------

``s_axis_op_tready`` may be 0 at any time, and the source must wait.
The engine starts on a packet's header once the previous block has issued
its last product, so a packet's load overlaps the previous block's readout.
From then on the port takes the exponent and B beats at full rate and the
2 K A beats within 4 K cycles.
The first two B beats may wait for up to two cycles in all, while the
port's two-entry input buffer refills after the A beats.
Between a packet's last beat and the start on the next header, the input
buffer may take the first two beats of the next packet, and further beats
wait.
``m_axis_res_tready`` may be held at 0 for any time.
The engine then stops the result stream and, once its buffers are full,
the operand stream.
No beat is lost.

3 Results
=========

C[r][c] is computed as in the specification, section 2.
Special cases are listed in the table below, in order of precedence.

=================================================  ===============================  ====================
Case                                               C[r][c]                          Event bit
=================================================  ===============================  ====================
an element of row r of A or column c of B is
Inf or NaN                                         0x7FF8000000000000               ``SPECIAL``
an element x of that row or column has
\|x\| >= 2^E of its row or column                  0x7FF8000000000000               ``RANGE``
V = 0                                              +0 (0x0000000000000000)          --
rounded magnitude >= 2^1024                        infinity with the sign of V      ``OVERFLOW``
rounded magnitude < 2^-1022                        zero with the sign of V          ``UNDERFLOW``
=================================================  ===============================  ====================

Subnormal inputs and zeros count as zero and are never out of range.
V is rounded to 53 significant bits, to nearest with ties to even, with an
unbounded exponent, before the range tests above.

4 Register port
===============

The register port runs on ``cfg_clk``.
A request is presented by holding ``reg_req`` at 1 with ``reg_we``,
``reg_addr`` and ``reg_wdata`` steady.
The port answers with ``reg_ack`` at 1 for exactly one cycle, together with
``reg_rdata`` and ``reg_err``.
The request completes at the rising edge at which ``reg_req`` and
``reg_ack`` are both 1, and the requester must keep ``reg_req`` at 1 until
then.
The next request may be presented in the cycle after that edge.
``reg_ack`` rises at least one cycle after the port first samples
``reg_req`` at 1, and at most 8 cycles later.
``reg_rdata`` is 0 whenever ``reg_ack`` is 0.
A read returns the register as it stood just before the rising edge at which
``reg_ack`` rises, and a write takes effect at that edge.

4.1 Register map
----------------

The registers are listed in the table below.
Addresses are byte addresses of 32-bit registers.

=======  ==================  ======  ==============  ===============================================
Address  Name                Access  Reset value     Content
=======  ==================  ======  ==============  ===============================================
0x00     ``ID``              RO      0x4C474D02      block identifier, bits 7:0 the map's revision
0x04     ``STATUS``          RO      see 4.3         bit 0 ``CORE_READY``, bit 1 ``BUSY``
0x08     ``EVENTS``          RW1C    0x00000000      sticky event bits, table in 4.2
0x0C     ``BLOCKS``          RO      0x00000000      result packets completed, modulo 2^32
0x10     ``COMPUTE_CYCLES``  RO      0x00000000      product cycles of the last completed block
0x14     ``SCRATCH``         RW      0x00000000      free for software
0x18     ``IRQ_ENABLE``      RW      0x00000000      bits 5:0 enable the ``EVENTS`` bits of the same
                                                     number onto ``reg_irq``
=======  ==================  ======  ==============  ===============================================

A read of an unmapped or unaligned address, a write to it, and a write to a
read-only register complete with ``reg_err`` = 1, read data 0 and no effect.
The mapped addresses are the seven in the table, so 0x19 (unaligned) and
0x1C to 0xFC (unmapped) answer with ``reg_err`` = 1.
Bits 31:6 of ``IRQ_ENABLE`` read as 0 and ignore writes.

Bits 31:8 of ``ID`` read 0x4C474D in every release, and bits 7:0 give the
revision of the register map, as listed below.

========  =====================================================  ==================
Revision  Map                                                    Releases
========  =====================================================  ==================
0x01      the registers 0x00 to 0x14, ``EVENTS`` bits 4:0        1.0, 1.1
0x02      with ``DONE``, ``IRQ_ENABLE`` and ``reg_irq``          1.4 and later
========  =====================================================  ==================

Erratum of releases 1.2 and 1.3: both have the map of revision 0x02 but
read ``ID`` as 0x4C474D01.
A driver that finds 0x01 can tell them from releases 1.0 and 1.1 by a read
of ``IRQ_ENABLE`` at 0x18, which those answer with ``reg_err`` = 1.

4.2 Event bits
--------------

The bits of ``EVENTS`` are listed below.
Bits 31:6 read as 0.

===  ==============  ====================================================
Bit  Name            Set when
===  ==============  ====================================================
0    ``SPECIAL``     an operand was Inf or NaN
1    ``RANGE``       an operand was at or above 2^E of its row or column
2    ``MALFORMED``   a packet was discarded (2.2)
3    ``OVERFLOW``    a result was rounded to infinity
4    ``UNDERFLOW``   a non-zero V gave a zero result
5    ``DONE``        a result packet completed: set at the ``cfg_clk``
                     edge at which ``BLOCKS`` counts up
===  ==============  ====================================================

Writing 1 to a bit clears it, and writing 0 leaves it.
If the core sets a bit in the same cycle as a write clears it, the bit is set
afterwards, so no event is lost.
Events of a block's results are counted when the result beat is presented,
and events of operands when the loader takes the beat.
The loader takes a beat in the cycle in which it is accepted, except between
a packet's last beat and its block's last product: the up to two beats
accepted then wait in the input buffer (section 6) and are taken after that
product, which comes before the block's first result beat.
An event is visible in ``EVENTS`` at most 40 ``core_clk`` cycles plus 8
``cfg_clk`` cycles after the result beat that caused it, or after its
operand beat was taken.
For a beat that waited in the input buffer, the bound therefore counts from
that block's first result beat.
``DONE`` is set at every completion, whether or not it is already 1.
If a write clears ``DONE`` at the edge at which ``BLOCKS`` counts up,
``DONE`` is 1 afterwards, as for the other bits.

4.3 Status and counters
-----------------------

``STATUS.CORE_READY`` is 1 when the core domain is out of reset, seen through
a synchronizer, so it follows ``core_rst_n`` within 40 ``cfg_clk`` cycles.
``STATUS.BUSY`` is 1 while a packet is loaded or discarded, and until the
last beat of each result packet transfers.
It follows the core within 40 ``core_clk`` plus 8 ``cfg_clk`` cycles.
``BLOCKS`` counts up by one when the last beat of a result packet transfers.
``COMPUTE_CYCLES`` is loaded at the same time with the number of
``core_clk`` cycles from the block's first product to its last product,
both included.
It reads 1,792 for every block with K = 64, which is 1.68 us at 1.067 GHz
and 1.49 us at 1.2 GHz.

4.4 Interrupt
-------------

``reg_irq`` comes from a flip-flop on ``cfg_clk``.
At each rising edge of ``cfg_clk`` outside reset it takes the OR of
``EVENTS`` AND ``IRQ_ENABLE`` as the two registers stood before that edge,
so it follows them one edge later.
A write takes effect at the edge at which its ``reg_ack`` rises.
The edges at which ``reg_irq`` changes are listed in the table below, for
a change of the registers at edge n.

=============================================================  =================
Change at edge n                                               ``reg_irq``
=============================================================  =================
an enabled ``EVENTS`` bit is set (an event, or ``DONE``)       1 from edge n + 1
a write to ``IRQ_ENABLE`` enables a bit that is set            1 from edge n + 1
a write to ``EVENTS`` clears the last set bit that is enabled  0 from edge n + 1
a write to ``IRQ_ENABLE`` disables the last set bit            0 from edge n + 1
the register domain enters reset (5.2, 5.3)                    0 from edge n
=============================================================  =================

With ``IRQ_ENABLE`` at 0, ``reg_irq`` stays 0.
After the register domain's reset, ``reg_irq`` stays 0 until a bit of
``EVENTS`` is both set and enabled.
A core reset alone leaves ``EVENTS`` and ``IRQ_ENABLE`` as they are, so
``reg_irq`` keeps its level.
``reg_irq`` is timed on ``cfg_clk``, so a controller on another clock
samples it through a synchronizer of its own.
In test mode the flip-flop is on the ``cfg_clk`` scan chain, so the port
toggles with the shift and carries nothing.

5 Resets
========

Each domain has its own active-low reset, sampled by a synchronizer in its
own domain.
Both clocks must run while either reset is asserted, and ``cfg_clk`` must
run while ``core_clk`` runs.

==============  =========================  ==========================================
Reset           Minimum length             What it clears
==============  =========================  ==========================================
``core_rst_n``  32 ``core_clk`` cycles     all core state: streams, memories' control,
                                           the array, events not yet sent to the
                                           register port
``cfg_rst_n``   16 ``cfg_clk`` cycles      the registers and the register port
==============  =========================  ==========================================

5.1 Core reset alone
--------------------

The core domain enters reset at the third rising edge of ``core_clk`` after
``core_rst_n`` falls, and leaves it at the third edge after ``core_rst_n``
rises.
While it is in reset, ``s_axis_op_tready`` and ``m_axis_res_tvalid`` are 0.
Any block in load, compute or readout is abandoned, its remaining result
beats are never sent, and beats accepted before entry are lost with it.
A result packet that was partly sent stays short, without its ``tlast``.
The first beat accepted after the reset is a header (2.2), so the source
restarts with a new packet.
The register port keeps working.
``EVENTS``, ``BLOCKS``, ``COMPUTE_CYCLES``, ``SCRATCH`` and ``IRQ_ENABLE``
keep their values, and ``reg_irq`` keeps its level.
``STATUS`` reads ``CORE_READY`` = 0 and ``BUSY`` = 0 until the reset ends.

5.2 Register port reset alone
-----------------------------

The register domain enters reset at the third rising edge of ``cfg_clk``
after ``cfg_rst_n`` falls, and leaves it at the third edge after
``cfg_rst_n`` rises.
While it is in reset, ``reg_ack`` is 0 and no register can be written.
A request that has not been acknowledged when the domain enters reset is
never acknowledged, and the requester presents it again after the reset.
A request acknowledged before entry completes normally.
A request held at 1 through the end of the reset is answered once the reset
ends.
The registers return to their reset values.
``reg_irq`` falls to 0 at the edge at which the domain enters reset, if it
was 1, and not earlier, because the kit's scan flip-flops have no
asynchronous clear.
The core goes on without a pause.
Whether an event or a block completion that falls while the register domain
is in reset, or within 16 ``cfg_clk`` cycles after it ends, is recorded is
free.

5.3 Test mode
-------------

With ``test_mode`` at 1 each reset port drives its domain's registers
directly, without the synchronizer, so a domain enters reset at the first
rising edge of its clock after its reset port falls and leaves it at the
first edge after the port rises.
The streams and the register port are not used in test mode.

5.4 Both resets
---------------

With both resets asserted together, in any order and overlap, the block
behaves as if each had been asserted alone, and after both end it is in the
state it has after power-up and reset, and no event or completion from
before the core reset is recorded.

6 Meeting rules
===============

The table below gives the outcome wherever two requests meet on one resource.

==========================================================  ====================================================
Case                                                        Outcome
==========================================================  ====================================================
a write clears an ``EVENTS`` bit as the core sets it        the bit is 1 afterwards
a register is read while the core is in reset               the register port answers; values as in 5.1
a packet arrives before the previous block's last product   two beats may enter the input buffer, and the rest
                                                            wait until that product is issued
a packet arrives after the previous block's last product    it is loaded; its compute waits for the previous
                                                            block's readout
``cfg_rst_n`` asserts while a block is in flight            the block completes and its result is sent
``core_rst_n`` asserts while a block is in flight           the block is abandoned (5.1)
``core_rst_n`` asserts during a register request            the request completes as in 5.1
two events of one kind before ``EVENTS`` is read            the bit is set once
a write clears ``DONE`` as ``BLOCKS`` counts up             ``DONE`` is 1 afterwards, and ``reg_irq`` stays 1 if
                                                            ``DONE`` is enabled
``IRQ_ENABLE`` is written while ``EVENTS`` bits are set     ``reg_irq`` is 1 from the next edge if a set bit is
                                                            enabled, and 0 from the next edge if none is
``cfg_rst_n`` asserts with ``reg_irq`` at 1                 ``reg_irq`` falls at the edge at which the register
                                                            domain enters reset (5.2)
``core_rst_n`` asserts with ``reg_irq`` at 1                ``reg_irq`` stays 1, and ``EVENTS`` and
                                                            ``IRQ_ENABLE`` keep their values
both resets assert with ``reg_irq`` at 1                    ``reg_irq`` falls at the edge at which the register
                                                            domain enters reset, whichever reset came first
a request in the first cycle after the register reset ends  it is answered as any other, with reset values
a request in the first cycle after the core reset ends      it is answered as any other, and
                                                            ``STATUS.CORE_READY`` reads 1 within 40 ``cfg_clk``
                                                            cycles of the rise of ``core_rst_n``
==========================================================  ====================================================

7 Changes from release 1.1
==========================

Release 1.2 adds the interrupt.
With ``IRQ_ENABLE`` at its reset value, the block answers as release 1.1
did, except for the items in the table below.

===========================  =========================================  ==============================
Item                         Release 1.1                                Release 1.2
===========================  =========================================  ==============================
``EVENTS`` bit 5             reads 0, writes ignored                    ``DONE`` (4.2)
address 0x18                 unmapped: ``reg_err`` = 1, read data 0     ``IRQ_ENABLE`` (4.1)
``reg_irq``                  no port                                    interrupt output (4.4)
===========================  =========================================  ==============================

Release 1.1's interface specification counts the delay of an operand
beat's events from the beat's acceptance, which holds only for a beat that
the loader takes at once.
Both releases raise the events of a beat that waits in the input buffer,
between a packet's last beat and its block's last product, when the loader
takes it (4.2).

Release 1.4 changes only ``ID``, which reads 0x4C474D02 (4.1).
The ports, the other registers and every timing of the interface are those
of release 1.2.

Release 1.5 adds the 1.2 GHz speed grade (1.2).
At either grade the block answers as release 1.4 does, cycle for cycle.
