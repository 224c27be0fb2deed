.. ==========================================================================
.. release_1.5.rst : release run and views of release 1.5
.. ==========================================================================

=====================================
Runs r08 and v07: release 1.5
=====================================

Release 1.5 is commit ``38d831e``. Its layouts are p05 and p06, signed off
with ``--record`` in s12 and s13 (``runs/speed_grade.rst``).

1 Release run (r08)
===================

A fresh clone of ``ef124c6``, with the locked documents beside it, ran
``make signoff SIGNOFF_FLAGS=--release`` with ``SIGNOFF_JOBS=6``. The
commits from ``ef124c6`` to ``38d831e`` change documents, records and two
scripts that only ``make views`` runs (``scripts/resolve_sdc.tcl`` and
``flow/views.mk``); no input of ``make signoff`` differs.

All four configurations gave SIGNOFF PASS with ``--release``: the tile
with 28 checks passed in each, the top with 30, the record of s12 and s13
among them. The steps of the tile (floorplan and scan, placed and routed,
spare faults, scan shift, equivalence, the operation-code copies and their
faults) and of the top (floorplan, spare faults, scan shift through 50
chains) passed as in c02. Of the 24 steps, 23 passed: four-state, flat
timing, skew and the IR sum at 0.937 ns, skew and the IR sum at 0.833 ns
(1.99% VDD, 2.00% VSS summed), the pin comparison with its faults and the
SLVT leakage. ``flat-timing-1200`` failed with f09's figures: setup -3.5 ps
at SS in functional mode on ``s_axis_op_tdata[113]``, the listed miss of
``runs/speed_grade.rst``, section 4; the other three sessions passed.

The tile's and top's DEFs equal p05's and p06's byte for byte
(``fff885db`` and ``9fdccab6``).

2 Views (v07)
=============

``make views`` ran in the working build of s12 and s13, whose layouts equal
r08's, after the fix of the stand-alone SDC writer (commit ``a0bdeb3``). It
wrote 40 views, among them the stand-alone SDC of both grades (24 files),
and passed 48 of 48 read-backs. The top on the tile's views read:

=====================  ======================  ======================
Corner                 1.067 GHz               1.2 GHz
=====================  ======================  ======================
SS setup / hold        +137.3 / +33.1 ps       +33.3 / +33.1 ps
TT setup / hold        +242.4 / +18.2 ps       +138.4 / +18.2 ps
FF setup / hold        +290.6 / +4.2 ps        +186.6 / +4.2 ps
=====================  ======================  ======================

``make views-boundary`` at each grade marks +36.8 ps of setup at SS from
the top into the tiles, in both modes, against flat timing: the port
budget's reference arrival, as in v05 and v06 (+33.7 ps). Its first run at
1.2 GHz read the 1.067 GHz read-backs, because the grade's suffix was not
known outside the views' own make; ``38d831e`` fixed that.

3 What failed or went unrun
===========================

- The release run's flat timing at 1.2 GHz repeats f09's miss of 3.5 ps
  on the operand port, so ``make signoff`` ended with 23 of 24 steps.
- The views were not written again in r08's clone.
- Earlier tries of the release run were stopped: the sign-off records had
  not yet been committed (the record check needs them), the top's scan
  shift check stopped at a clock inverter, the pin comparison judged the
  supply pins' order, and the first top records left the tiles' power out.
  Each cause was fixed and the run started again from a fresh clone.
