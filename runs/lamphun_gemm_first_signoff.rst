.. ==========================================================================
.. lamphun_gemm_first_signoff.rst : first sign-off run of the routed top
.. ==========================================================================

=====================================
Run s01: first sign-off of the top
=====================================

The top was rebuilt from the committed flow (commit 3734ecf, 8 threads)
through routing and GDS, and judged by sign-off with every check except
drc, lvs, coverage and mutants (``-j 4``, 13 minutes).
The design checks on the sources run in CI, and the decks were left for a
later run, because they take most of a top's time.

1 Verdict
=========

Twenty-one checks passed and four failed.
The closing lines of the report were:

.. code-block:: text

   FAIL  crossings    1 of 4 items passed, 218 s
   FAIL  ir           0 of 2 items passed, 459 s
   FAIL  clocks       13 of 16 items passed, 702 s
   FAIL  levels       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.02918 hold_slack_ns=0.005247 power_mw=121.49 ...
   SIGNOFF FAIL lamphun_gemm (not signed off): 21 passed; failed: crossings, ir, clocks, levels

2 Failures and their causes
===========================

The four failures are listed below with the cause found and the fix that
followed.

===========  =====================================================  ==================================================
Check        Report                                                 Cause and fix
===========  =====================================================  ==================================================
crossings    ``core_rst_n`` reaches 302 registers, and 42           Synthesis built the reset bypass as an OA222 with
             crossings of the register port have no entry           a consensus term, through which the raw reset
                                                                    reached the registers with ``test_mode`` at 0.
                                                                    The select is now kit cells, and the register
                                                                    port's crossings are listed (commit 744828b).
ir           VDD 3.42%, VSS 3.35% (at most 2.25%) at the            Under study on the grid over the memory column
             exponent macro                                         (lamphun_gemm_ir_drop.rst when done).
clocks       ``u_loader.a_high[3][18]`` 52.8 ps from the mean       Under study on the routed tree
             against 46.9 ps, 1 of 619 port registers               (lamphun_gemm_clock_skew.rst when done).
levels       the tile's passing run predates a change of            The tile's bench includes the top's RTL; its
             ``rtl/lamphun_reset_sync.sv``                          whole run is repeated on the same layout.
===========  =====================================================  ==================================================

3 Figures
=========

The main figures of the run are listed below.

==================================  =============================
Figure                              s01
==================================  =============================
setup slack, worst mode and corner  +29.2 ps
hold slack, worst mode and corner   +5.2 ps
synthesized cells                   30,237
cell area                           7,938 um2
die                                 533.5 x 146.9 um (78,363 um2)
power at TT, workload               121.5 mW
gate-level runs                     22 of 22 pass
equivalence, rtl                    pass
==================================  =============================

4 Second run
============

Run s02 judged the top rebuilt from commit 0ff6bd0 on 4 threads, with the
reset bypass of kit cells, the register port's crossings listed, and the
clock trunk and repair changes of lamphun_gemm_clock_skew.rst.
Crossings, clocks and levels now pass, and ir is the one failure left
(goals had no bench figure, since bench was not in the run).

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 124 s
   FAIL  ir           0 of 2 items passed, 429 s
           fail drop/VDD: 3.4209 % (at most 2.25), 23.9 mV at u_exponent_memory.macro
   PASS  clocks       16 of 16 items passed, 584 s
   PASS  gatesim      22 of 22 items passed, 662 s
   PASS  levels       1 of 1 items passed, 0 s

The figures of both runs are compared below.

=================================  ==============  ==============
Figure                             s01             s02
=================================  ==============  ==============
setup slack, SS                    +29.2 ps        +66.3 ps
hold slack, FF                     +5.2 ps         +8.3 ps
clock skew                         99.8 ps         53.6 ps
port registers from the mean       52.8 ps         24.0 ps
top placed cells                   44,880          44,861
cell area                          7,938 um2       6,925 um2
static drop, VDD                   3.42%           3.42%
power at TT                        121.5 mW        120.6 mW
=================================  ==============  ==============

5 Whole run
===========

Run s03 judged the top rebuilt from commit d38441c, which gives each SRAM
macro its own M5 stripes to the mesh, with every check, decks, coverage and
mutants included, and recorded its figures (``--record``, 40 minutes).
Twenty-seven checks passed and two failed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 271 s
   FAIL  ir           1 of 2 items passed, 628 s
           fail drop/VSS: 2.3243 % (at most 2.25), 16.3 mV at clkbuf_7_0__f_core_clk (42.282, 82.62)
   PASS  mutants      2 of 2 items passed, 2194 s
   FAIL  drc          3 of 8 items passed, 2396 s
           fail rule/M6.W.2: 444 of 'Max. vertical width of M6 : 640nm' ...
           fail rule/V6.S.1-2-3: 618 of 'Min. spacing between V6 : 45nm' ... (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
   SIGNOFF FAIL lamphun_gemm (not signed off): 27 passed; failed: ir, drc

VDD now passes, and the worst VSS point moved from the exponent macro to a
clock buffer of the west logic, 36 um from the nearest VSS bump.
The DRC markers lie in the grid's stacked vias between M6, M7 and M8 over
the macros and along the die's edges: merged via arrays that are wider than
M6 and M7 allow, and V6 cuts closer than 45 nm.
Both are the next work on the grid.

The figures of the three runs are compared below.

=================================  ==============  ==============  ==============
Figure                             s01             s02             s03
=================================  ==============  ==============  ==============
setup slack, SS                    +29.2 ps        +66.3 ps        +52.7 ps
hold slack, FF                     +5.2 ps         +8.3 ps         +9.2 ps
clock skew, top registers          99.8 ps         53.6 ps         39.0 ps
static drop, VDD / VSS             3.42 / 3.35%    3.42 / 3.36%    under 2.25 / 2.32%
top placed cells                   44,880          44,861          43,617
power at TT                        121.5 mW        120.6 mW        120.3 mW
DRC                                not run         not run         5 rules fail
LVS                                not run         not run         pass
=================================  ==============  ==============  ==============
