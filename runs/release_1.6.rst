.. ==========================================================================
.. release_1.6.rst : release run and views of release 1.6
.. ==========================================================================

=====================================
Runs s14 to v08: release 1.6
=====================================

Release 1.6 is commit ``f728f89``. It keeps release 1.5's tile (p05) and RTL (frozen at
``2028534``) and rebuilds the top with the tiles' clock lead read from the
tile's extraction (k06, ``runs/clock_alignment.rst``). The bench gained
random core resets in mid-compute (``runs/tests_1.6.rst``), so both levels
were signed off again with ``--record``: the tile in s14, the top in s15.

1 Records (s14, s15, f10)
=========================

The tile gave SIGNOFF PASS with 27 checks passed in each configuration
(s14), with release 1.5's figures: setup +17.5 ps and hold +17.5 ps, power
6.96 and 7.80 mW, IR drop 0.165/0.175% and 0.185/0.196% (VDD/VSS), mutants
29 of 30 and 17 of 20. The bench's new rounds took it from 0.3 to 1.4 s.

The top gave SIGNOFF PASS with 29 checks passed in each configuration
(s15). Setup is +130.8 ps at 0.937 ns and +26.8 ps at 0.833 ns, on the
operand port (release 1.5: +137.2 and +33.2 ps), and hold +6.6 ps at FF on
the operand port (+4.3 ps). Power at TT is 145.1 and 156.0 mW, and the IR
drop 1.67/1.75% and 1.88/1.97% (release 1.5: 1.60/1.61% and 1.80/1.81%).
The top has 42,271 placed cells (42,029) and mutants 28 of 30 and 18 of
20, with the same survivors as before.

The flat checks on s15's extraction and s12's tile (f10):

=====================  ===================  ===================
Check                  1.067 GHz            1.2 GHz
=====================  ===================  ===================
Flat setup, func SS    +118.6 ps            +14.6 ps
Flat hold, func FF     +4.2 ps              +4.2 ps
Flat setup, shift SS   +226.9 ps            +226.9 ps
Flat hold, shift FF    +4.2 ps              +4.2 ps
Skew, SS / FF          43.7 / 32.2 ps       the same layout
Adjacent tile pins     8.0 / 6.1 ps         the same layout
=====================  ===================  ===================

Release 1.5 read -3.5 ps of flat setup at 1.2 GHz and +9.9 ps of flat
hold (f09), and 66.0 ps of skew.

2 Release run (r09)
===================

A fresh clone of ``4738c25``, with the locked documents beside it, ran
``make signoff SIGNOFF_FLAGS=--release`` with ``SIGNOFF_JOBS=6`` and
``CHECK_JOBS=4``. The commits after ``4738c25`` change documents and records
alone (README, integration notes, the run records and the tools' README);
no input of ``make signoff`` differs.

All four configurations gave SIGNOFF PASS with ``--release``: the tile
with 28 checks passed in each, the top with 30, the record of s14 and s15
among them. The tile's DEF equals p05's (``fff885db``), so the tile is
release 1.5's, and the top's equals k06's (``1e5f95e7``).

Of the 29 steps, 27 passed: the tile's (floorplan and scan, placed and
routed, spare faults, scan shift, equivalence, the operation-code copies
and their faults) and the top's (floorplan, spare faults, scan shift
through 50 chains, equivalence), the four-state check on the RTL and the
synthesized netlists, flat timing, skew and the IR sum at both grades,
scan shift power and IR at both grades with their faults, the pin
comparison with release 1.4 (316 and 703 pins equal) and the SLVT leakage
(top 10.4% SLVT, 63.6 uW added at TT). Their figures equal f10's, sp04's
and sp05's; the IR sums are 1.836/1.924% at 1.067 GHz and 2.063/2.162% at
1.2 GHz. The two failed steps are the listed misses:
``x-check-routed`` (``scan_out`` unknown at both levels) and
``clock-alignment`` (tiles +17.9 ps at SS, largest +24.8 ps; flat
reference +9.9 ps).

3 Views (v08)
=============

``make views`` ran in r09's clone after ``make signoff``. It wrote 40
views, among them the stand-alone SDC of both grades, and passed 48 of 48
read-backs. The top on the tile's views read:

=====================  ======================  ======================
Corner                 1.067 GHz               1.2 GHz
=====================  ======================  ======================
SS setup / hold        +131.0 / +32.9 ps       +27.0 / +32.9 ps
TT setup / hold        +240.1 / +22.3 ps       +136.1 / +22.3 ps
FF setup / hold        +292.9 / +6.6 ps        +188.9 / +6.6 ps
=====================  ======================  ======================

The top's own sign-off reads the same setup (+130.8 and +26.8 ps) and hold
(+6.6 ps). ``make views-boundary`` was not run again in this release.

4 What failed or went unrun
===========================

- The four-state check on the routed netlists fails on ``scan_out`` at
  both levels (m06, r09), a listed miss.
- The tiles' clock alignment misses its 5 ps target at SS (k07, r09), and
  the tiles' stages cannot be trimmed on the routed top; both are listed.
- Eight mutants survive; the bounded proofs of three did not finish within
  2,400 s (m07). ``make reset-proofs`` and ``make mutant-bench`` are not
  among the release steps, for their run time.
- The early branches of the tiles' clock stage are written but off; runs
  k02 to k05 used them and were not kept.
