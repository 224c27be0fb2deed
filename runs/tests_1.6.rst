.. ==========================================================================
.. tests_1.6.rst : mutant survivors and routed four-state check, release 1.6
.. ==========================================================================

=================================================================
Runs m01 to m07: mutant survivors and the routed four-state check
=================================================================

Sign-off's mutant draw on release 1.5 (the record of s12 and s13) left
eight survivors, all in the reset of the tile's operation-code registers
and in its array clock enable.
The bench now resets the core at random points of random blocks, and the
tile's sign-off runs the core reset run too.
No test kills any of the eight, because none of them changes an output of
the top: each was run against the whole bench and survived every run
(m05).
The five that keep one row's operation code through a reset were proved
to change no output that the top reads, for 48 cycles under the way the
top drives a tile (m07).
The proofs of the three that change the array clock did not finish and
stay open.
The four-state check now also runs on the routed netlists of release 1.5
(m06), where it fails on ``scan_out`` alone.

1 Bench
=======

1.1 Difference from release 1.5
-------------------------------

The bench's changes by run are listed in the table below.
No check or run of release 1.5 was removed, shortened or relaxed, and the
watchdogs are unchanged.

==================  ================================================================
Run                 Change
==================  ================================================================
``core_reset``      eight rounds added after the resets during an emission wave: a
                    crafted block of K from 1 to 40 is reset at a random cycle of
                    its products or drain passes, for 32 to 40 cycles, and the next
                    block (K from 1 to 12) is compared bit for bit with its
                    expected results
other eleven runs   unchanged
tile design files   ``+test=core_reset`` added after ``+test=workload``, at both
                    grades
four-state check    the unknown samples are also counted for each output; the
                    verdict is unchanged
==================  ================================================================

The rounds draw from the bench's own generator, so a run is repeatable from
``+seed``.
At seed 1 the reset fell between 90 and 441 cycles into blocks of K = 12 to
36, and the core_reset run grew from 34,503 to 48,337 core cycles, under
its watchdog of 60,000.
All twelve runs pass in the simulator at seed 1, and in Verilator from all
ones and from a random start (m05).

1.2 Run time
------------

The bench's simulation time, as sign-off reports it, is given in the table
below against the limit of 40 s.

=====================  ============  ============  =====
Configuration          Release 1.5   m01 to m04    Limit
=====================  ============  ============  =====
lamphun_gemm           14.0 s        14.6 s        40 s
lamphun_gemm_1200      12.7 s        14.8 s        40 s
lamphun_tile           0.27 s        1.4 s         40 s
lamphun_tile_1200      0.28 s        1.8 s         40 s
=====================  ============  ============  =====

2 Mutants
=========

2.1 Sign-off
------------

Runs m01 to m04 are ``signoff run signoff/CONFIG.toml --only bench,mutants``
in each configuration, with ``-j 6``.
The draw is the same as in the record of release 1.5, and so are the
verdicts, as the table below shows.

=====================  ===============================  ===============================
Configuration          Record of release 1.5            m01 to m04
=====================  ===============================  ===============================
lamphun_gemm           28 of 30, 18 of 20 (1 set        28 of 30, 18 of 20 (1 set
                       aside)                           aside)
lamphun_gemm_1200      28 of 30, 18 of 20 (1 set        28 of 30, 18 of 20 (1 set
                       aside)                           aside)
lamphun_tile           29 of 30 (1 equivalent), 17 of   29 of 30 (1 equivalent), 17 of
                       20 (1 equivalent)                20 (1 equivalent)
lamphun_tile_1200      29 of 30 (1 equivalent), 17 of   29 of 30 (1 equivalent), 17 of
                       20 (1 equivalent)                20 (1 equivalent)
=====================  ===============================  ===============================

The bars are 85% and 70%, so all four pass, as before.
The survivors are the same eight in both, as listed in the table below.
In the tile's configurations the mutants sit in tile 0 of the bench.

===========  ================================  =========================================
Survivor     Place                             Change
===========  ================================  =========================================
tile 90      ``lamphun_tile.sv:107``, tile 0   row 0 of ``op_accumulate_row`` kept
                                               through reset
tile 103     as tile 90                        row 1 kept through reset
tile 8       as tile 90                        row 7 kept through reset
gemm 108     as tile 90                        row 5 kept through reset (write enable
                                               stuck at 0)
gemm 29      as tile 90, tile 2                row 2 kept through reset (reset write
                                               addressed to row 6)
tile 93      ``lamphun_tile.sv:59``, tile 0    array clock stopped in reset
                                               (``array_en`` alone)
gemm 99      ``lamphun_tile.sv:59``, tile 3    array clock stopped in reset and running
                                               outside it (``array_en | rst_n``)
gemm 10      ``lamphun_feed_strip.sv:15``,     tile 7 never reset
             strip 7
===========  ================================  =========================================

2.2 Bench against each survivor
-------------------------------

``make mutant-bench`` (``scripts/mutant_bench.py``) writes each survivor into
a copy of the RTL under ``build/mutants/``, in the one instance that
sign-off changed, builds the bench in Verilator as sign-off does, and runs
all twelve runs from all ones and from a random start.
The unchanged RTL must pass all 24 runs and a mutant must fail one.
In m05 (``make mutant-bench``, which exits 1) the unchanged RTL passed 24
of 24, mutant 19 of the tile (a caught mutant of the same record, listed
as a control) failed all 24, and every survivor passed all 24, the new
rounds of core_reset among them.
A mutant took about 3.5 minutes, most of it the Verilator build.

The reason is the same for all eight.
After a reset every block starts with START, which loads each accumulator
with its first product whatever it held, and the emit registers are
loaded by the block's first NEXT before the first drain shift.
A kept operation code can therefore change only accumulators and emit
registers that the block reloads before any result is drained, and a
stopped or free-running array clock changes only which stale values they
hold.
Stale codes that leave tile 0 eastward run ahead of START through the
next tiles, with the same effect there.
Tile 7's ``op_east_out`` drives no load.
The record "Testbench coverage and mutant survivors of the top", section 3,
reached the same conclusion for the strip and array clock mutants of
earlier draws.

2.3 Bounded proofs
------------------

Since no test can kill them, each survivor was put to a bounded proof
that it changes no output that the top reads (m07).
``scripts/reset_proof.py`` builds a miter (``formal/reset_miter.sv``) of the
tile and a mutant copy, with shared inputs, and runs SymbiYosys on it to a
bound of 48 core_clk cycles from a start of zeros, as sign-off's own proofs
start.
Within the bound the inputs are free, but for the rules listed in the
table below, by which the top drives every tile.
A reset may fall at any cycle, so the bound covers a reset of the
specified minimum of 32 cycles (specification, section 7.2) with up to 16
cycles of traffic before and after it in all.

===========================================  ================================================
Rule                                         Where the top makes it
===========================================  ================================================
``rst_n`` stays low for at least 32 cycles   ``core_rst_n`` minimum length, through the
                                             synchronizer and strip register
``array_en`` and ``drain_shift`` are 0       the strip resets both with ``tile_reset_n``
while ``rst_n`` is 0, and ``array_en`` for
two cycles after
``op_west_in`` is IDLE while ``array_en``    the codes come from registers gated by the same
is 0, and ``array_en`` falls only after two  enable, and the sequencer's tail keeps the array
edges of IDLE                                clocked until the last wave has left tile 7
after a reset the first code other than      the sequencer's first product after a reset is
IDLE is START                                START, and every code register is reset
no drain shift after a reset until two       drain passes start 18 cycles after a NEXT is
edges after the first NEXT                   issued, when tile 7 has loaded it
``test_mode`` and ``scan_en`` are 0          interface specification, functional operation
===========================================  ================================================

The proof asserts each output as the next tile or the readout takes it:
``op_east_out`` while ``array_en`` is 1, ``a_east_out`` with a code other
than IDLE, ``drain_west_out`` while ``drain_shift`` is 1, and ``scan_out``
always.
It also asserts the steps of the argument of section 2.2.
For a row kept through reset, the row's code agrees once the array clock
has run after the reset, its accumulators once it has loaded START, and
its emit registers always.
For a changed array clock, the codes and digits agree once the clock has
run twice after a reset or a stop, each row's accumulators once it has
loaded START, and the emit registers once the first NEXT has loaded them.
Tile 7's east outputs are left out for mutant 10.

Three simplifications make the proof tractable, and each only widens what
it must hold for, or preserves the design's behaviour.
Every register behind a clock gate is read as a core_clk register with
the gate's enable, which is what the latch-based gate does when enables
settle between edges.
The logic both copies share is merged, and every multiplier left is cut
to a free value, tied to the other copy's only where both multiply the
same digits in the same cycle.
Memories are mapped to registers so that both copies start from the same
zeros.

The results are listed in the table below.

===========  ==============================================  ========
Survivor     Result                                          Time
===========  ==============================================  ========
tile 8       pass, 48 cycles                                 436 s
tile 90      pass, 48 cycles                                 414 s
tile 103     pass, 48 cycles                                 430 s
gemm 108     pass, 48 cycles                                 412 s
gemm 29      pass, 48 cycles                                 431 s
tile 93      undecided at cycle 13 and 20                    2400 s
gemm 99      undecided at cycle 14 and 20                    2400 s
gemm 10      undecided at cycle 13 and 20                    2400 s
===========  ==============================================  ========

For the three undecided proofs the table gives the first cycle that the
SMT solver and the bit-level bounded check, run side by side, had not
settled when the limit of 2400 s ended them.
An undecided proof is not a pass.
In a row mutant the two copies share all logic but the one row, which
the solver merges; a changed array clock keeps the whole array apart, and
the adders of 40 cells in each copy held the solver below the reset length.
Two engines were tried on each, the SMT solver and the bit-level bounded
check, and k-induction on mutant 10 failed on states that no run
reaches, so further steps of the argument would be needed for it.

With the rule that START comes first left out, the proof of tile 8 fails
(``make reset-proof-fault``): a code of ACCUMULATE kept in row 7 through a
32-cycle reset, then NEXT as the first code, and the emit registers of
row 7 differ at cycle 39.
The tile alone does differ at its ports, so sign-off's proof on the tile
cannot replace these mutants, and they stay survivors of its draw.

Before the proofs ran in SymbiYosys, the equivalence checker was tried on
tile 8 and could not serve, as "Lamphun-GEMM flow tools", section 5,
records.
A combinational run with matched registers was not used, because the
mutants change the next state in reset.

3 Four-state check on the routed netlists
=========================================

``make x-check-routed`` writes each level's netlist from its final layout
with ``scripts/scan_shift.tcl``, taps, fill, decap and tie cells in, and
runs the four-state check of the RTL and synthesized netlists on it: all
inputs but clocks and resets at 0, both resets at their minimum lengths,
and every control output sampled for 600 core_clk and 240 cfg_clk cycles.
``x-check-routed-tile`` runs the tile's routed netlist in the RTL top, and
``x-check-routed-gemm`` the top's routed netlist with the tile's in it.
Run m06 used the layouts of release 1.5 (``X_ROUTED_TILE_ODB`` and
``X_ROUTED_GEMM_ODB`` set to their ``6_final.odb``), with the results in the
table below.

====================================  =============================  ==========================
Netlist                               Unknown samples                Verdict
====================================  =============================  ==========================
RTL (``x-check-rtl``)                 none                           pass
Tile routed, in the RTL top           ``scan_out`` 600 of 600        fail
Top and tile routed                   ``scan_out`` 600 of 600        fail
Top and tile routed, core reset cut   ``s_axis_op_tready``,          fail, as it must
(``x-check-routed-fault``)            ``m_axis_res_tvalid``,
                                      ``m_axis_res_tlast`` and
                                      ``scan_out``, 600 each
====================================  =============================  ==========================

Only ``scan_out`` is unknown on the routed netlists, in every sampled
cycle.
In RTL and in the synthesized netlists the scan outputs are tied to 0, and
in the layout they are the outputs of the last flip-flop of each chain,
which has no reset, so they stay unknown until the chains are shifted or
the flops loaded.
Every other control output was known in every sample.
The failure stands as a listed miss of the check, and whether ``scan_out``
must be known in functional operation is left to the specification.

4 Not checked and open
======================

- The eight survivors stay survivors of sign-off's draw: no test can kill
  them, and sign-off's own proof runs on the tile alone, where they do
  differ.
- The proofs of tile 93, gemm 99 and gemm 10, which change the array
  clock, did not finish, so these three rest on the bench runs and on the
  reasoning of section 2.2 alone.
- The proofs are bounded at 48 cycles from zeros and rest on the rules of
  section 2.3, which are read from the RTL of the top and not proved on it.
  Test mode, in which the clock gates are open, lies outside them.
- The four-state check fails on the routed netlists on ``scan_out``, from
  chain-end flops without a reset (section 3).
- The make targets of the mutant bench, the proofs and the routed check
  fail as long as these items stand, and each is listed in the open items
  of sign-off under a key of the project's own.
