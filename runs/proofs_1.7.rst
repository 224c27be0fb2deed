.. ==========================================================================
.. proofs_1.7.rst : array clock mutants proved step by step
.. ==========================================================================

================================================
Run m08: the array clock mutants proved by steps
================================================

Three of the eight survivors of sign-off's mutant draw change a tile's
array clock in reset, and their bounded proofs were undecided after 2400 s
in run m07.
Run m08 proves each of them by the steps of its argument.
Each step is proved by k-induction with the steps before it assumed, so a
pass holds for every cycle from power-up and not only to a bound.
All three pass, each in about one to two minutes.

The new proofs also show that the property which m07 set for mutant 93 was
false.
Its east code differs from the tile's for two enabled cycles after a
reset, so a bounded proof of m07's kind would have failed at cycle 36 had
it got that far.
The difference is harmless to the top, and the proof for mutant 93 now
states what the next tile may receive and proves, for an unchanged tile,
that such codes change none of its own outputs.

1 Mutants and argument
======================

1.1 The three mutants
---------------------

The enable of the array clock gate in each is given in the table below.
Mutant 10 holds tile 7's reset high, and since ``array_en`` is 0 in reset
its array clock behaves as mutant 93's, with the reset branch of the code
registers never taken.

===========  ==================================  ==========================================
Survivor     Place                               Array clock enable
===========  ==================================  ==========================================
unchanged    ``lamphun_tile.sv:59``              ``array_en | !rst_n``
tile 93      ``lamphun_tile.sv:59``, tile 0      ``array_en``
gemm 99      ``lamphun_tile.sv:59``, tile 3      ``array_en | rst_n``
gemm 10      ``lamphun_feed_strip.sv:15``,       ``array_en``, and ``rst_n`` held at 1
             strip 7
===========  ==================================  ==========================================

1.2 Argument
------------

In mutants 93 and 10 the array clock stops for the whole reset, so the
code registers, digits, products and accumulators keep what they held
before it.
After the first enabled edge that follows the reset, ``op_west`` and the
digits agree with the tile's, and after the second the accumulate stage,
``op_east``, ``a_east`` and the products agree too.
Until then ``op_east`` may carry a code from before the reset where the
tile shows IDLE.
Such a code always runs ahead of START, since START can enter the tile no
earlier than the first enabled edge.
A row's accumulators agree once the row has applied START, which loads
the product alone, and the emit registers agree once the first NEXT after
the reset has loaded them, which happens before the first drain shift.

In mutant 99 the array clock stops in reset and runs at every edge out of
reset.
The array is held stopped for two cycles after a reset, with IDLE at the
input, so the mutant clears its code registers there before the array
restarts.
While the array is stopped the mutant keeps loading digits and products,
which the tile does not, but two enabled edges bring them back into line
before any code other than IDLE reaches the cells.
Its outputs therefore agree with the tile's as m07 stated them.

A tile east of mutant 93 receives the stale codes ahead of START.
It treats them as the mutant treats its own.
They may change its accumulators and emit registers before START and the
first NEXT reload them, and they leave it eastward in the same slots ahead
of START.

2 Steps and harness
===================

2.1 Steps
---------

Each property carries a label that begins with its step.
The proof of a step asserts the properties of that step and assumes those
of the steps before it, and a last check covers a run through all of them.
The steps are listed in the table below.

====  ==========  =============================================================
Step  Label       Statement
====  ==========  =============================================================
1     drive       the tile's code registers under the top's drive: which codes
                  each stage may hold after a reset, after a stop and before
                  the first NEXT is loaded, counted by edges since the reset,
                  enabled edges in a row and edges of IDLE
2     codes       the two copies' code, digit and east registers agree after
                  one or two edges since the reset (93, 10), after the cycles
                  that follow a reset and after enabled edges in a row (99), or
                  differ only in slots ahead of START where the tile holds IDLE
                  (downstream)
3     products    products agree after two edges since the reset (93, 10), after
                  two enabled edges in a row (99), or beside a code other than
                  IDLE (downstream), and all 40 accumulators once START has
                  been applied
4     emit        all 40 emit registers agree once the first NEXT after a reset
                  has loaded them, from the end of the drain hold
5     outputs     the outputs, as section 2.3 gives them
6     reach       with steps 1 to 5 assumed, a run that resets for 32 cycles,
                  leaves the copies' accumulators apart and then drains a word
                  other than zero, within 48 cycles
====  ==========  =============================================================

2.2 Harness
-----------

``formal/reset_steps.sv`` holds the tile and a changed copy with the drive
rules of the bounded proofs, unchanged ("Runs m01 to m07: mutant
survivors and the routed four-state check", section 2.3), including the reset of at least 32 cycles and the rule that
START comes first.
The simplifications of those proofs are kept.
A register behind a clock gate is a core_clk register with the gate's
enable, logic that both copies share is merged, the multipliers are cut to
free values tied where both copies multiply the same digits, and every
register starts from zero.
``scripts/reset_steps.py`` writes the mutant as the bounded proofs do and
runs each step in SymbiYosys with the SMT solver, as k-induction of length
3, under a limit of 2400 s.
Each step takes two solver processes, and the steps run one at a time.

Two rules are added at the tile's edges.
The east neighbour's drain word is free in each copy but equal while
``drain_shift`` is 1, which widens the bounded proofs' shared word.
In the downstream proof the changed copy is the unchanged tile, whose
codes from the west may differ from the tile's only while the tile still
awaits START and the tile's code is IDLE, and whose digits may differ only
beside an IDLE code.
These two are not taken on trust, since step 5 proves them of the
neighbours' outputs (section 3).

2.3 Outputs
-----------

The outputs are asserted as the next tile and the readout take them, as
listed in the table below.
Mutant 99 keeps the bounded proofs' rule for the east code, and mutant 93
and the downstream tile take the rule of section 1.2.
Tile 7's east outputs drive nothing, so mutant 10 has no east assertion.

=====================  ====================================================
Output                 Assertion
=====================  ====================================================
``op_east_out``, 99    equal while ``array_en`` is 1
``op_east_out``, 93    while ``array_en`` is 1, differs only where the tile's
and downstream         code is IDLE and before the tile's START has left
                       it since the last reset
``a_east_out``         equal while ``array_en`` is 1 and the tile's east code
                       is not IDLE
``drain_west_out``     equal while ``drain_shift`` is 1
``scan_out``           equal
=====================  ====================================================

3 Tiles of the top
==================

All eight tiles take the same reset, ``array_en`` and ``drain_shift`` from
identical strips, and each output of a tile is a register.
A proof that holds for every input meeting its rules therefore holds for
each tile in the top, cycle by cycle, as long as its neighbours' outputs
met those rules in the cycles before, which their own proofs give.
The east code rule that mutant 93 and the downstream tile prove of their
outputs is the rule that the downstream proof assumes of its input, since
the tile east of them counts START from the same reset.
An unchanged tile whose inputs all agree meets the downstream rules, so
the downstream proof also covers the tiles west of a mutant, which see the
same codes and only the drain word from the east.
The readout takes ``drain_west_out`` of tile 0 only while ``drain_shift``
is 1.
The proof that covers each tile of the top is given in the table below.

===========  =====================  ================  =====================
Survivor     West of the mutant     Mutant            East of the mutant
===========  =====================  ================  =====================
tile 93      none                   tile 0, 93        tiles 1 to 7,
                                                      downstream
gemm 99      tiles 0 to 2,          tile 3, 99        tiles 4 to 7,
             downstream                               downstream
gemm 10      tiles 0 to 6,          tile 7, 10        none
             downstream
===========  =====================  ================  =====================

This composition is argued here and not itself checked by a tool.

4 Results
=========

Run m08 is ``make reset-proofs-induction`` on commit ``c949f75``, which
took 350 s and exited 0.
The time of each step is given in the table below, and every step but
the reach check passed by induction, unbounded.

=================  =====  =====  ========  ====  =======  ===============  =====
Proof              drive  codes  products  emit  outputs  reach            Total
=================  =====  =====  ========  ====  =======  ===============  =====
tile 93            2 s    2 s    24 s      4 s   3 s      cycle 39, 31 s   66 s
gemm 99            2 s    2 s    43 s      3 s   3 s      cycle 39, 67 s   120 s
gemm 10            1 s    2 s    17 s      4 s   3 s      cycle 39, 30 s   57 s
downstream         2 s    2 s    25 s      4 s   3 s      cycle 39, 71 s   107 s
=================  =====  =====  ========  ====  =======  ===============  =====

The report lines of mutant 93 read as follows.

::

   tile-93: step 3 products: PASS unbounded, induction length 3, 24 s
   tile-93: step 5 outputs: PASS unbounded, induction length 3, 3 s
   tile-93: step 6 reach: PASS reach_drain at cycle 39, 31 s

Each reach check was met at cycle 39.
In the run found for mutant 93 the reset ends at cycle 33, START and NEXT
follow at cycles 35 and 36, and a word other than zero drains at cycle 39
after the copies' accumulators had differed.

The three proofs before and after are compared in the table below.

===========  ====================================  ==============================
Survivor     m07, bounded                          m08, by steps
===========  ====================================  ==============================
tile 93      undecided at cycle 13 and 20, 2400 s  pass, unbounded, 66 s, with
                                                   the downstream proof (107 s)
gemm 99      undecided at cycle 14 and 20, 2400 s  pass, unbounded, 120 s
gemm 10      undecided at cycle 13 and 20, 2400 s  pass, unbounded, 57 s
===========  ====================================  ==============================

5 Checks seen to fail
=====================

``make reset-proofs-induction-fault`` ran in 44 s and exited 0, since both
of its inputs failed as they must.

Mutant 19 of the tile's draw, which the bench kills, fails step 2 at
cycle 1, where START has entered the tile and the mutant's ``op_west``
stays IDLE.

::

   tile-19: step 1 drive: PASS unbounded, induction length 3, 2 s
   tile-19: step 2 codes: FAIL codes_west at cycle 1, 2 s

Mutant 93 with m07's east code rule, with steps 1 to 4 assumed and a
bounded check of 40 cycles, fails at cycle 36.
START enters at cycles 0 and 1, the reset runs from cycle 2 for 32 cycles,
and at the first enabled cycle after it the mutant's ``op_east_out`` is
START where the tile's is IDLE.

::

   tile-93: step 5 outputs: FAIL outputs_east_code at cycle 36, 40 s

6 Not checked and open
======================

- The proofs rest on the drive rules of the bounded proofs, which are
  read from the RTL of the top and not proved on it. Test mode lies outside
  them.
- The composition across the eight tiles (section 3) is argued and not
  checked by a tool.
- Every register starts from zero, as in the bounded proofs. A start from
  any state followed by a reset is not covered.
- m07's bounded proof of mutant 93 stays as it was and can only end
  undecided or failing, since its east code rule is false.
- The five row mutants keep their bounded proofs of 48 cycles and were not
  put to the new method.
- The eight mutants stay survivors of sign-off's draw, whose own proof runs
  on the tile alone, where they differ.
