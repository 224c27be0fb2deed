.. ==========================================================================
.. stream_rate.rst : the operand stream's rate and the period of a sustained workload
.. ==========================================================================

==================================================================
Runs b01 and b02: the operand stream's rate and the block period
==================================================================

The interface specification (section 2.4) and the specification
(sections 4.1 and 4.4) give the rate at which the operand port takes a
packet and the period of a sustained workload.
The figures come from two runs of the project's testbench on the RTL
(frozen at commit ``2028534``), at commit ``5794c3b``, seed 1:

* b01: ``make sim TEST=workload``, four K = 64 blocks back to back;
* b02: ``make sim TEST=kvals``, ten blocks at K = 1, 8, 15, 16, 47, 48,
  55, 56, 57 and 64.

Both runs keep ``s_axis_op_tvalid`` at 1 while beats remain and
``m_axis_res_tready`` at 1 (the bench's full-rate source and ready sink),
and both gave BENCH PASS.
The bench prints, for each packet, the cycles that its beats waited with
``tvalid`` at 1, by kind of beat.
Beside the bench, a monitor bound into the testbench for these runs alone,
and not part of the repository, printed the ``core_clk`` cycle of each
packet's first beat, its first A beat and its last beat, and of each result
packet's first and last beat.
Cycle counts do not depend on the speed grade.

1 Waits of the operand beats
============================

The bench's waits of each packet are given in the table below.
"First three" is the wait of the header and the two beats after it, which
is where a packet waits for the previous block's last product.

===========  =====  ===========  =========  ===  =============  =====
Run, packet  K      First three  Exponents  A    First two B    B
===========  =====  ===========  =========  ===  =============  =====
b01, 0       64     0            0          124  2              0
b01, 1 to 3  64     1,799        0          124  2              0
b02, 0       1      0            0          0    0              0
b02, 1       8      295          0          12   2              0
b02, 2       15     741          0          26   2              0
b02, 3       16     749          0          28   2              0
b02, 4       47     751          0          90   2              0
b02, 5       48     1,323        0          92   2              0
b02, 9       64     1,603        0          124  2              0
===========  =====  ===========  =========  ===  =============  =====

Packets 6 to 8 of b02 (K = 55, 56 and 57) wait 106, 108 and 110 cycles on
their A beats, and 2 on their first two B beats.
The A beats of a packet with K >= 8 wait 2 K - 4 cycles in all, so its
2 K A beats take 4 K - 4 cycles after the last exponent beat; at K = 1 the
two A beats take 2 cycles.
The monitor agrees: in b01 packet 0's last exponent beat is at cycle 201
and its last A beat at 453 (252 cycles, 4 K - 4), and in b02 packet 0's two
A beats are at cycles 202 and 203.
K from 2 to 7 was not run.

2 A packet of K = 64 and the block period
=========================================

In b01 packet 0 starts at cycle 189 and ends at 1,095: 781 beats in 907
cycles, both ends included, which are the 781 beats and the 126 cycles of
waiting of the table above.
Packets 1 to 3 each take 2,706 cycles, the 781 beats and 1,925 cycles of
waiting, and each starts in the cycle after the previous one's last beat,
so the port takes one packet every 2,706 cycles.
The monitor's cycles are given in the table below.

======  ===================  ==================  ==================  =================
Block   First operand beat   Last operand beat   First result beat   Last result beat
======  ===================  ==================  ==================  =================
0       189                  1,095               3,052               3,365
1       1,096                3,801               5,758               6,071
2       3,802                6,507               8,464               8,777
3       6,508                9,213               11,170              11,483
======  ===================  ==================  ==================  =================

The first result beats are 2,706 cycles apart, and each result packet's 80
beats take 314 cycles.
A sustained workload of K = 64 blocks therefore takes one block every 2,706
``core_clk`` cycles: 2.54 us at 1.067 GHz and 2.25 us at 1.2 GHz.

The case of an operand beat that waits in the input buffer while a loaded
block waits for a held readout (interface specification, section 4.2) was
not simulated for these records.
