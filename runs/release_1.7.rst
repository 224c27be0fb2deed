.. ==========================================================================
.. release_1.7.rst : sign-off, release run and views of release 1.7
.. ==========================================================================

=====================================
Runs s16 to v09: release 1.7
=====================================

Release 1.7 is commit ``cd5d5a0``. It rebuilds the tile from placement on
release 1.5's synthesized netlist (``c5e64014``, RTL frozen at
``2028534``), with the scan outputs gated by ``test_mode``
(``runs/scan_outputs.rst``) and a clock tree of the tile's own
(``runs/tile_clock.rst``), and the top on that tile with its stages
aligned at both corners (``runs/clock_alignment.rst``). Both levels were
signed off again with ``--record``: the tile in s16, the top in s18.

1 Records (s16, s17, s18)
=========================

The tile gave SIGNOFF PASS with 27 checks passed in each configuration
(s16): setup +18.0 ps and hold +18.1 ps at both grades, power 6.94 and
7.78 mW. An earlier run on a tile with each scan gate in its port buffer's
place failed the electrical check (``fail port_buffers: 3 ports meet
logic with no buffer or pad between: scan_out[0], scan_out[1],
scan_out[2]``), so the gates now stand ahead of the buffers.

The first top on the release tile (k19, hold repair at 15 ps) gave SIGNOFF
PASS with 29 checks in each configuration (s17): setup +163.2 ps at
0.937 ns and +59.2 ps at 0.833 ns, hold +1.8 ps on the operand port. The
flat session on its extraction read that port's hold at FF 2.0 ps short
(f11), so the top was rebuilt with hold repair at 20 ps (k21) and s17's
record was not kept.

The release top (k21) gave SIGNOFF PASS with 28 checks in each
configuration (s18; the lock comparison had nothing to compare in the
working copy where it ran): setup +159.6 ps at 0.937 ns and +55.6 ps at
0.833 ns, hold +4.4 ps at FF on the operand port (release 1.6: +130.8,
+26.8 and +6.6 ps). Power at TT is 146.1 and 157.1 mW, and the IR drop
1.477/1.293% and 1.654/1.452% (VDD/VSS). The top has 42,637 placed cells
(release 1.6: 42,271) and mutants 28 of 30 and 18 of 20, with the same
survivors. The tile's IR drop is 0.205/0.216% and 0.230/0.243%, its worst
point at the new buffer under the clock pin.

The hold census on s18's and s16's extractions (a16) counts 1,078 hold
buffers in the top (limit 1,100; release 1.6: 850) and 542 in the tile
(532). The top's global route has 72 over-full edge tracks, none short of
tracks (release 1.6: 40).

2 Release run (r10)
===================

A fresh clone of ``3bcb15a``, with the locked documents beside it, ran
``make signoff SIGNOFF_FLAGS=--release`` with ``SIGNOFF_JOBS=6`` and
``CHECK_JOBS=4``. Before its top steps began, the clone was brought
forward to ``a622c88``, which adds s18's record alone, since a release run
compares with the record and cannot write it. The tile's DEF equals p07's
(``55afcf03``) and the top's equals k21's (``62dda0ba``).

Both tile configurations gave SIGNOFF PASS with ``--release``. Both top
configurations passed every check but the record, on power: the top
counted the tile's 1.2 GHz run (7.78 mW a tile) at both grades, 152.75 mW
at 1.067 GHz against s18's 146.06 mW, which had counted the 1.067 GHz run
at both grades, since only that run stood where s18 ran. The top's
configuration of each grade now names the tile's run of its own grade
(``[[macro]] report``); ``signoff run --only power --record`` then gave
146.06 mW at 1.067 GHz and 163.74 mW at 1.2 GHz, and the record holds
both. Both top configurations were run again with ``--release`` in the
same clone at ``759cbe2`` (r10b): both gave SIGNOFF PASS with 30 checks passed, the record among them.

Of the steps of ``make signoff``, these passed: the tile's floorplan and
scan checks placed and routed, spare and scan-gate faults, scan shift with
its fault, equivalence with and without the scan outputs, the
operation-code copies and their faults; the top's floorplan and scan
checks, spare and scan-gate faults, scan shift through 50 chains with its
fault, equivalence with and without the scan outputs; the four-state
check on the RTL, the synthesized and both routed netlists; skew and the
IR sum at both grades; the clock alignment at SS and FF;
scan shift power and IR at both grades with their faults (tile 2.66 mW,
top 45.67 mW, shift IR summed 0.701/0.690%, sp06), the pin comparison
with release 1.4 (316 and 703 pins equal); the SLVT leakage stopped on
the tile's clock-tree cells, which the flow keeps, and passed once its
script freed them for the swap in its own session (tile 14.0% SLVT,
19.9 uW added; top 9.1%, 55.1 uW). The figures are given in the table below.

=============================  ==============================  ==============================
Check                          1.067 GHz                       1.2 GHz
=============================  ==============================  ==============================
Flat setup, func SS            +123.1 ps                       +19.1 ps
Flat hold, func FF             -0.2 ps (a listed miss)         -0.2 ps (a listed miss)
Flat setup, shift SS           +192.5 ps                       +192.5 ps
Flat hold, shift FF            -0.2 ps                         -0.2 ps
Skew, SS / FF                  25.5 / 31.1 ps                  the same layout
Adjacent tile pins, SS / FF    6.4 / 5.4 ps                    the same layout
IR sum, VDD / VSS              1.682% / 1.510%                 1.884% / 1.695%
Tiles less top, SS / FF        -0.8 / -2.0 ps (largest -3.5)   the same layout
Flat reference less top        -1.7 / -2.4 ps                  the same layout
=============================  ==============================  ==============================

The two flat timing steps failed, on one path: the operand port's input
``s_axis_op_tdata[140]`` into ``input_data[140]`` at FF, -0.2 ps in both
modes, where the top's own sign-off reads +4.4 ps. The flat reference lies
2.4 ps ahead of the top's own at FF, and the window of the operand port is
the narrowest of the block (``runs/clock_alignment.rst``, section 4.4).

3 Views (v09)
=============

``make views`` ran in r10's clone beside the last steps of ``make
signoff``, once the layouts and their sign-off extractions were written.
It wrote 40 views, among them the stand-alone SDC of both grades, and
passed 57 checks and read-backs with none failed. The top on the tile's
views read setup +159.8 ps at SS and hold +4.3 ps at FF at 1.067 GHz, and
+55.8 ps and +4.3 ps at 1.2 GHz. ``make views-boundary`` at both grades
found no difference beyond the clock uncertainty between the top on the
tile's views and flat timing; the first run at 1.2 GHz started before
that grade's flat timing was written and failed on the missing file, and
the second passed.

4 Sign-off on a rebuild (s19)
=============================

On a new build machine, a checkout of ``5794c3b`` with an empty build
folder rebuilt both levels with ``make tile-gds tile-views`` and ``make
gemm-gds``. The tile's DEF (``55afcf03``) and the top's (``62dda0ba``)
equal r10's. ``signoff run`` of the two tile configurations (``-j 4``,
side by side) and then of the two top configurations (``-j 6``, side by
side), without ``--record`` or ``--release``, gave SIGNOFF PASS in all
four: 28 checks passed in each tile configuration and 30 in each top
configuration, the lock and the record among them. Its figures equal
s16's and s18's but for the top's power at 1.2 GHz, which s18 took with
the 1.067 GHz tile's run.

The parts of the workload power are given in the table below, from each
run's power figures and the power analysis's table of instances. Each
tile counts with its own run of the same grade, and the SRAM macros with
their typical Liberty views and the specification's figures scaled to the
grade's clock. The top's own logic is its clock, sequential and
combinational power.

=====================================  ============  ============
Part                                   1.067 GHz     1.2 GHz
=====================================  ============  ============
One tile                               6.941 mW      7.778 mW
Eight tiles                            55.53 mW      62.22 mW
13 SRAM macros, Liberty                39.37 mW      44.07 mW
13 SRAM macros, specification          35.50 mW      39.89 mW
Top's own clock                        5.20 mW       5.83 mW
Top's own sequential                   7.06 mW       7.91 mW
Top's own combinational                3.41 mW       3.81 mW
Total                                  146.06 mW     163.74 mW
Leakage of the top, tiles excepted     1.75 mW       1.75 mW
Spare flip-flops, tile / top, uW       11.2 / 95.5   12.6 / 107.0
=====================================  ============  ============

The integration notes' table of s18 had given the 1.2 GHz total as
157.1 mW, and its 77.3 mW for the macros was what remained of that total
after the tiles and the top's own logic. The macros draw 84.0 mW at
1.2 GHz, as their Liberty views' power grows with the clock, and the top's
own logic is the 17.6 mW that the table gave.

The shift step of r10 printed the top's shift power over its functional
power at 1.067 GHz as 0.30, against the 152.75 mW of r10's first top run,
which counted the 1.2 GHz tile at both grades; against s19's 146.06 mW it
is 0.31.

5 What failed or went unrun
===========================

- Flat hold at FF misses by 0.2 ps on the operand port, in both modes at
  both grades (r10), listed as ``flat_timing``. Hold repair at 30 ps closed
  it on the flow's extraction but took 11,400 hold buffers (k22).
- Eight mutants survive; their proofs stand as in ``runs/proofs_1.7.rst``.
  ``make reset-proofs``, ``make reset-proofs-induction`` and ``make
  mutant-bench`` are not among the release steps, for their run time.
- The first top runs of r10 failed their record on power, as described
  above; the fix came after them, and r10b ran the top again.
- The SLVT leakage step was run again in r10's clone after its script's
  fix, not as part of a whole ``make signoff``.
