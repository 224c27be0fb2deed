.. ==========================================================================
.. bench_coverage.rst : testbench coverage and mutant survivors
.. ==========================================================================

==================================================
Testbench coverage and mutant survivors of the top
==================================================

The self-checking testbench of ``lamphun_gemm`` runs eleven times in
Verilator, and the sign-off measures its line and branch coverage of the
RTL and the share of drawn mutants that it catches.
The bench already passed both bars, with three coverage points missed and
four mutants surviving.
The bench now drives ``test_mode`` at 1 and resets the core while an
emission wave passes tile 7.
Two unreachable default arms are excluded from coverage.
One mutant is caught by the new test mode checks, and the other three
survivors change no output of the design.

1 Coverage
==========

The figures before and after are given in the table below.
Both are from ``signoff run signoff/lamphun_gemm.toml --only coverage -j 4``
over all eleven runs.

==========  ======================  ======================  =====
Figure      Before                  After                   Bar
==========  ======================  ======================  =====
Lines       99.75 % (796 of 798)    100 % (796 of 796)      90 %
Branches    99.08 % (324 of 327)    100 % (325 of 325)      90 %
==========  ======================  ======================  =====

The three points missed before were the ``test_mode`` arm of the reset
synchronizer and two default arms of state machines.
The ``test_mode`` arm is now reached by the resets run (section 2.1).
The two default arms are excluded, because no input reaches them once the
domain has been reset.
The exclusions are listed in the table below, and each matches exactly one
point.

===================  ====  ==============================================================
Module               Line  Reason
===================  ====  ==============================================================
``lamphun_loader``   191   The framing case runs only on a taken beat. ``beat_ready`` is 0
                           in ``STATE_FINISH``, so no beat is taken there, and the state
                           register is reset to ``STATE_HEADER`` and assigned named states
                           alone, so codes 6 and 7 never occur.
``lamphun_readout``  185   ``read_state`` is reset to ``READ_IDLE`` and assigned
                           ``READ_IDLE``, ``READ_ROWS`` or ``READ_COLUMNS`` alone, so the
                           fourth code of its two bits never occurs.
===================  ====  ==============================================================

2 Stimulus and checks
=====================

2.1 Test mode
-------------

The design specification, section 7.3, states that ``test_mode`` opens every
clock gate and gives the resets to the ports.
Each domain therefore takes a reset change at the first edge rather than at
the third.
The resets run now ends with a test mode phase before its last K = 64 block,
with no block sent while ``test_mode`` is 1, since it is not a functional
mode.
The bench's reset window follows the mode, so its rules on ``tready``,
``tvalid`` and ``reg_ack`` during a reset apply from the first edge in test
mode.
``test_mode`` is then lowered, both resets are applied, and the K = 64
block is checked bit for bit as before.

Each new check was seen to fail on a scratch copy of the RTL with a planted
fault, as listed in the table below.

==================================================  ==================================================
Check                                               Planted fault that failed it
==================================================  ==================================================
``s_axis_op_tready`` stays 1 for 64 cycles in       mutant 16, core reset held in test mode
test mode with ``core_rst_n`` high
``s_axis_op_tready`` is 0 one edge into a core      synchronizer output with no test bypass
reset in test mode
``s_axis_op_tready`` is 1 one edge after the core   synchronizer output with no test bypass, and
reset ends in test mode                             mutant 16
``STATUS`` reads 0 during a core reset in test      ``CORE_READY`` synchronized from
mode                                                ``core_reset_n | test_mode``
``SCRATCH`` reads 0 after a register port reset     register port synchronizer fed with
in test mode                                        ``cfg_rst_n | test_mode``
==================================================  ==================================================

2.2 Core reset during an emission wave
--------------------------------------

The core_reset run adds eight core resets, each falling a fixed number of
cycles after the last beat of a K = 4 block, at eight consecutive delays.
The delays span the cycles in which the block's first emission wave holds a
NEXT in tile 7's operation-code registers, and a probe of a scratch build
confirmed a NEXT in ``op_west`` and in ``op_accumulate`` of tile 7 as the
reset took hold.
After each reset a new K = 4 block is sent and checked bit for bit.
This section adds stimulus only, and its blocks are judged by the existing
scoreboard.

3 Mutant survivors
==================

The mutants check passed before and after, as the table below shows.

===============  ======================  ======================  =====
Draw             Before                  After                   Bar
===============  ======================  ======================  =====
All modules      27 of 30 caught (90 %)  28 of 30 caught (93 %)  85 %
Control logic    19 of 20 caught (95 %)  19 of 20 caught (95 %)  70 %
===============  ======================  ======================  =====

The survivors and what was done about each are listed in the table below.

======  ==========================================  ====================================  ============
Number  Place                                       Change                                Now
======  ==========================================  ====================================  ============
16      ``lamphun_reset_sync.sv:23``, core          ``reset_in_n`` stuck at 0 in the      caught in
                                                    test mode arm                         resets
10      ``lamphun_feed_strip.sv:15``, tile 7        ``tile_reset_n`` stuck at 1           survives
27      ``lamphun_tile.sv:58``, tile 0              ``!rst_n`` inverted in                survives
                                                    ``array_en | !rst_n``
100     ``lamphun_tile.sv:58``, tile 3              as 27                                 survives
======  ==========================================  ====================================  ============

Mutant 16 holds the core in reset whenever ``test_mode`` is 1.
No run drove ``test_mode`` before, and the test mode phase of section 2.1
now fails on it.

Mutant 10 leaves tile 7 out of every core reset.
Its operation-code registers keep their values, and its array clock stops
with ``array_en`` instead of running through the reset.
The kept codes act only when ``array_en`` rises for the next block, and
they leave the tile within two cycles, while the block's START reaches
tile 7 14 cycles after tile 0.
In those two cycles they can change only the accumulators, which START
reloads, and the emit registers, which the block's first NEXT reloads before
any drain shift.
``op_east`` of tile 7 drives no load.
The resets of section 2.2 froze a NEXT in tile 7 and the mutant still
survived, as this reasoning predicts.

Mutants 27 and 100 give tile 0 or tile 3 an array clock that runs whenever
the tile is out of reset and stops during a reset.
Outside reset the array is frozen only when no wave is in flight, with IDLE
operation codes, zero A digits and zero B slices, and the tile's inputs are
held by their own gated registers, so the extra edges reload the same
values and leave the accumulators alone.
During a reset the tile's operation codes are not cleared, but once the
reset ends the running clock replaces them with IDLE within two cycles,
while ``array_en`` is still 0, so no emission can load, and the
accumulators that they touch are reloaded by the next START.
The next tile east stays frozen until the next block, so it never takes
those codes.

To confirm that none of the three changes an output, the output ports
(``s_axis_op_tready``, ``m_axis_res_*``, ``reg_ack``, ``reg_err``,
``reg_rdata`` and ``scan_out``) were printed at every edge of all eleven
runs from a scratch build of the sign-off's mutated netlist.
The prints for mutants 10, 27 and 100 are identical to those with no mutant,
while those for mutant 16 differ in the resets run.
The three survivors are therefore left, and the design is not changed for
them.
The sign-off's equivalence proof did not settle them, so they stay listed
as survivors.

3.1 Five columns
----------------

Run s05 judged the RTL at five columns per tile.
Its coverage was 100 % of 821 lines and of 333 branches, and its mutants
check caught 28 of 30 mutants in the draw over all modules and 19 of 20 in
the control draw.
The same three changes survived under new numbers, as the table below
shows.

======  =======  ==========================================  ====================================
Number  Draw     Place                                       Change
======  =======  ==========================================  ====================================
10      all      ``lamphun_feed_strip.sv:15``, tile 7        ``tile_reset_n`` stuck at 1
28      all      ``lamphun_tile.sv:58``, tile 0              ``!rst_n`` inverted in
                                                             ``array_en | !rst_n``
99      control  ``lamphun_tile.sv:58``, tile 3              as 28
======  =======  ==========================================  ====================================

The output ports were printed as at four columns, at every rising edge of
``core_clk`` and of ``cfg_clk``, by a monitor bound into a scratch build of
the bench.
All eleven runs used seed 1 and were made twice, with every register
starting at 0 and again at 1, the two starts of the sign-off's bench runs.
Two kinds of build were compared.
The sign-off's mutated netlist ran with each mutant chosen in turn and
with none chosen.
Scratch copies of the RTL carried each change by hand and were set
against the unmutated RTL.
In them tile 7 took a constant 1 as its reset for mutant 10, and the enable
of tile 0 or tile 3 became ``array_en | rst_n`` for mutants 28 and 99.
Two mutants that the sign-off caught were run on the netlist as controls.
The results over the 22 runs of each mutant are listed below.

==========  ==========================  ==========================  ===================
Mutant      Netlist prints              RTL prints                  Bench
==========  ==========================  ==========================  ===================
10          identical in 22 of 22       identical in 22 of 22       passes 22 of 22
28          identical in 22 of 22       identical in 22 of 22       passes 22 of 22
99          identical in 22 of 22       identical in 22 of 22       passes 22 of 22
2           differ in 4 of 22           not built                   fails 2 of 22
90          differ in 22 of 22          not built                   fails 22 of 22
==========  ==========================  ==========================  ===================

Mutant 2 holds a term of the register port's launch at 1, and the sign-off
caught it in the registers run.
Its prints differ in the registers and specials runs from both starts.
In the specials run a ``reg_rdata`` word reads ``0x0b`` instead of
``0x1b``, which the bench lets pass, so the comparison is the finer of
the two checks.
Mutant 90 changes the array enable of tile 4, and every run fails on wrong
results in that tile's columns.

A probe that counts edges in each tile showed that the three changes act
inside the design.
In the workload run from 0, the array clock of tile 0 under mutant 28, or
of tile 3 under mutant 99, was enabled on 11,745 core edges against 7,744,
and tile 7 under mutant 10 was held in reset on no edge against 44.
The probe builds printed the same outputs as the builds without it.

The unmutated netlist and RTL print the same outputs from 0.
From 1 they differ only at the second core edge and the first
``cfg_clk`` edge, inside the power-up reset, where ``m_axis_res_tvalid``
and ``m_axis_res_tlast`` fall one edge earlier in the netlist.
Each mutant is compared with the unmutated build of its own kind, so this
does not affect the result.
The comparison was run in Verilator alone, with seed 1, and the layout's
netlist was not simulated.
The sign-off proved none of the three equivalent, so they stay listed as
survivors, and the design is not changed for them.

4 Runs
======

The commands and their results are listed in the table below.

==========================================================================  ==========================================
Command                                                                     Result
==========================================================================  ==========================================
``signoff run ... --only coverage -j 4``, before                            pass, 99.75 % lines, 99.08 % branches
``signoff run ... --only coverage -j 4``, after                             pass, 100 % lines, 100 % branches
``signoff run ... --only design,bench -j 4``                                pass, 11 runs, ``compute_cycles`` 1792
``signoff run ... --only mutants -j 4``, before                             pass, survivors 10, 16, 27, 100
``signoff run ... --only mutants -j 4``, after                              pass, survivors 10, 27, 100
``make sim TEST=name SEED=1 TOOL_THREADS=4``, each of the eleven runs       BENCH PASS in every run, exit 0
==========================================================================  ==========================================

The bench binary built by Verilator, without coverage, was timed over all
eleven runs three times, and the best totals are listed below.
Only core_reset and resets changed, and the machine's load moved single
runs by up to 0.4 s.

============  ===================  ===================  ========  ========
Run           Core cycles before   Core cycles after    Before    After
============  ===================  ===================  ========  ========
core_reset    23,401               31,528               0.45 s    0.60 s
resets        29,743               30,906               0.55 s    0.57 s
all eleven                                              4.34 s    4.50 s
============  ===================  ===================  ========  ========

The build takes about 39 s and is not part of the 40 s budget of the runs.
The gate-level check was not run, because the top has no final netlist yet,
and ``make cases-check`` was not run, because the case generator is
unchanged.
