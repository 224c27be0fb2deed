.. ==========================================================================
.. scan_outputs.rst : scan outputs held at 0 in functional operation
.. ==========================================================================

===============================================================
Runs c03 to c06: scan outputs held at 0 in functional operation
===============================================================

The RTL ties every ``scan_out`` bit to 0, and the specification's rule is
that every scan output is 0 while ``test_mode`` is 0 (specification,
section 7.3).
The layout flow replaced that tie by a buffer from the chain's last
flip-flop, which has no reset.
The routed netlists therefore drove ``scan_out`` unknown after reset and
toggling after that, and the routed four-state check failed on
``scan_out`` alone (m06, ``runs/tests_1.6.rst``).
The equivalence runs did not see it, because they took ``scan_out`` off
both sides.

1 Fix
=====

Each chain that a level stitches itself now ends in a two-input AND gate,
``scan_out_gate_CHAIN`` (AND2x2_ASAP7_75t_L), whose other input is
``test_mode``.
After global placement the gate goes in ahead of the port buffer that
placement puts on each scan output, at the buffer's place, and
legalization moves it onto a site beside the buffer: 4 gates in the tile
and 18 on the top's chains 32 to 49.
The gate first took the buffer's place, as the plan had it, and sign-off's
electrical check then failed the tile on ``scan_out[0]`` to ``[2]``, which
met logic with no buffer between, so the buffer stays.
The top's ports 0 to 31 carry the tiles' gated outputs and have no gate of
their own.
At the top ``test_mode`` is taken after its port buffer, and repair takes
care of the fanout.
The chains stitched again along the clock tree end on the gate, and the
chain lengths are unchanged (tile 618, 618, 618 and 616; top 683 on chains
32 to 37, 682 on 38 to 48, 236 on 49).
No flip-flop and no pin is added.
While the layout flow leaves the test ports free, the tile's SDC has
``test_mode`` arrive with the clock edge, because its path through the
gates to ``scan_out`` with 456 ps in and 456 ps out would not fit the
833 ps cycle.
Sign-off reads the SDC with the test ports held, where the path is
constant, so its modes do not change.

In shift the gate is one more cell between a chain's last flip-flop and its
port.
In a timer session on the routed tile at SS with the shift SDC and
propagated clocks, ``scan_out_gate_3`` took 56.5 ps, and the scan outputs
kept at least 3,519 ps of setup slack and 332 ps of hold slack at 5.0 ns;
the routed top's 50 scan outputs kept 2,860 ps and 222 ps.

2 Checks
========

Every check that follows a chain to its port now ends the chain at the
gate, and fails a chain that reaches its port around it.
The changes are listed in the table below.

==============================  ==========================================================
Check                           Change
==============================  ==========================================================
floorplan check, both levels    ``scan_chains`` and ``top_chains`` require the chain to
                                reach its port through an AND gate with ``test_mode``
tile's placement report         the last flop must reach the gate's chain input; spare
                                flops are kept out of the chain count
tile's flow check               every ``scan_out`` bit must be 0 by case analysis in
                                functional mode
scan shift bench                follows the gate while ``test_mode`` is 1, and counts the
                                samples not at 0 of a failing chain
``make scan-gate-faults``       new: a gate taken out of its chain's path three ways,
                                each seen to fail
shift fault                     new: ``make tile-scan-sim-fault``, ``gemm-scan-sim-fault``
                                hold ``test_mode`` at 0, and every chain must fail with
                                its output at 0 in every sample
equivalence                     a ``-scan-out`` run beside each run that leaves
                                ``test_mode`` free, with ``scan_en`` and ``test_mode`` at
                                0 and ``scan_out`` compared
congestion trace                ``test_mode`` nets are told by their source
==============================  ==========================================================

The ``-scan-out`` runs have the control rule off.
With it on, the checker takes each chain's last flop, which reaches
``scan_out`` only through its gate, for a pulse on a port that the
reference ties, and gives no answer (exit 2).
The run beside each keeps the rule on for every other port.
The four-state check and its fault run are unchanged.

The placement report had failed on every layout since the spare cells came
in, because it counted the spare flops as scan flops on no chain; it now
counts them apart.

3 Runs
======

The tile was built from these sources through routing at the 1.2 GHz grade
with release 1.6's clock tree (c03).
The top was built through placement on the placed tile's views, as CI
builds it (c04), and then through routing on the routed tile's views (c05).
Both layouts keep release 1.4's pins (``make pins-check``).
``make ci`` with the new steps passed its 15 steps in an emptied build
folder in 1,023 s at 4 threads, while other runs shared the machine (c06).
The scan gate faults took 28 s and the tile's ``-scan-out`` equivalence
about 40 s of that.
The results are listed in the table below, against the release 1.6
layouts (tile p05, top k06, whose DEFs r09 found equal), read from the
release's build.
The release figures that name no run were made again here on those
layouts; m06 ran on release 1.5's layouts.

====================================  ==================================  ==================================
Check                                 Release 1.6 layouts                 With the gates
====================================  ==================================  ==================================
four-state check, routed tile         ``scan_out`` unknown in 600 of      every control output known, pass
                                      600 samples, fail                   (c03)
four-state check, routed top          ``scan_out`` unknown in 600 of      every control output known, pass
                                      600 samples, fail                   (c05)
four-state fault run (core reset      fails, ``scan_out`` and three       fails, 1,800 unknown samples on
cut)                                  stream outputs unknown (m06)        the three stream outputs (c05)
tile's flow check, scan outputs       4 findings, each ``scan_out`` bit   0 findings on the placed and the
at 0 in functional mode               X                                   routed tile (c03)
shift with ``test_mode`` at 0, tile   3 chains shift, chain 3 X; the      4 of 4 chains fail at 0 (c03)
                                      fault run misses all 4
shift with ``test_mode`` at 0, top    not run                             50 of 50 chains fail at 0 (c05)
scan shift, ``test_mode`` at 1        4 and 50 chains (c02)               4 and 50 chains (c03, c05)
equivalence with ``scan_out``,        not equivalent at ``scan_out[0]``   equivalent: 3_3_place_gp and
routed tile                                                               6_final (c03)
equivalence with ``scan_out``, top    not equivalent at ``scan_out[32]``  equivalent: 3_place (c04) and
                                                                          6_final (c05)
equivalence without ``scan_out``      equivalent (c02)                    equivalent at every stage above
floorplan check                       0 rules failed (c02)                0 rules failed: tile 3_3 and
                                                                          6_final, top 3_place and 6_final
scan gate faults                      --                                  3 of 3 seen to fail on each of the
                                                                          four layouts
====================================  ==================================  ==================================

Some lines of the reports follow.

.. code-block:: text

   x check: every control output known for 600 core_clk and 240 cfg_clk cycles after reset
   scan shift: 50 of 50 chains failed, 1431 cycles at 5.0 ns
   chain 0: 618 flops, 339 of 682 bits wrong from cycle 620, pattern not seen, 0 of 1431 samples not 0
   PASS  top_chains  chains 32 to 49: 683 683 683 683 683 683 682 ... 236, 18 ending in a test_mode gate
   gate_bypassed: scan_out[32] driven from the chain's last net, scan_out_gate_32 left open -> exit 1, seen to fail
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
   release tile: the designs differ at scan_out[0] in frame 1

The flow's own estimate at the tile's clock tree read a worst setup slack
of +4.5 ps at SS and a worst hold slack of +20.0 ps at FF, against +2.8 and
+20.0 ps in the release build; the routed tile used 60.3% of its core.

4 Not run
=========

No sign-off was run on these layouts, so no SIGNOFF PASS is claimed for
them, and the flat timing, clock alignment, power, IR drop and views of the
release were not made again.
The gates reach a release only through its next sign-off run, and release
1.6's layouts keep the listed miss until then.
The top's shift with ``test_mode`` at 0 was not run on the release top.
