.. ==========================================================================
.. release_1.4.rst : runs behind release 1.4
.. ==========================================================================

====================================================
Runs s11, f08, r07 and v06: release 1.4
====================================================

Release 1.4 is release 1.3's tile and release 1.3's routed top with the
metal-only fix that makes ``ID`` read 0x4C474D02 (``runs/eco_id.rst``).
The RTL and scripts of release 1.3 are untouched; the fix's RTL and bench
are release 1.3's with ``eco/rtl.patch`` and ``eco/bench.patch`` applied in
a copy.

1 Runs
======

The runs are listed in the table below.

=====  ===============================  ======================================================  =========  ====================================
Run    Commit and layouts               Command                                                 Time       Result
=====  ===============================  ======================================================  =========  ====================================
s11    ``3c8940d``, fix of e04 on       ``signoff run signoff/lamphun_gemm_eco.toml --record``  28 min     SIGNOFF PASS, 30 passed
       release 1.3's tile               ``-j 10``
f08    s11 and the tile's sign-off      ``make -j 2 eco-flat-timing``,                          19 min     PASS, all equal to f07
       in the working folder            ``make -j 2 eco-skew-check``, ``make eco-ir-sum``
r07    fresh clone of ``bc1ae39``       ``make signoff SIGNOFF_FLAGS=--release``                105 min    31 of 31 steps passed
                                        ``SIGNOFF_JOBS=10 CHECK_JOBS=4``
v06    ``bc1ae39``, in r07's clone      ``make views`` and ``make views-boundary``              7 min      28 views, 26 read-backs passed
=====  ===============================  ======================================================  =========  ====================================

The fix's layout came out the same in the working folder (e04) and in r07's
clone: its DEF is ``eccc5a09e462...`` in both, and release 1.3's tile and
top DEFs in the clone are ``b2cd013f...`` and ``9efd4459...``, the latter
the start checksum.

2 Figures
=========

The main figures of release 1.3 and release 1.4 are compared in the table
below; the tile is release 1.3's in both.

=================================  ======================  ======================
Figure                             Release 1.3             Release 1.4
=================================  ======================  ======================
``ID``                             0x4C474D01              0x4C474D02 (s11 bench)
Tile setup SS / hold FF            +24.0 / +18.8 ps (t09)  the same (r07)
Top setup SS / hold FF             +96.6 / +10.1 ps (s10)  +96.6 / +9.9 ps (s11)
Top power, workload at TT          144.9 mW (s10)          144.9 mW (s11)
Flat setup SS / hold FF            +39.0 / +11.5 ps (f07)  +39.0 / +11.5 ps (f08)
Skew, all registers, SS / FF       61.7 / 33.4 ps (f07)    61.7 / 33.4 ps (f08)
IR sum VDD / VSS                   1.66% / 1.39% (f07)     1.66% / 1.39% (f08)
Placed cells without spares        182,672 (p01, p04)      182,672, no cell
                                                           added or removed (s11)
Spare cells used                   0                       5 of 928 at the top
                                                           (e05)
Nets rerouted, masks changed       none                    13; M2, M3, M4, V1, V2,
                                                           V3 (s11, e05)
Mutants, all / control             28 of 30, 19 of 20      28 of 30, 19 of 20 (s11)
=================================  ======================  ======================

3 Release run, r07
==================

The release commit ``bc1ae39`` was cloned fresh into an empty build folder
beside the locked documents, and ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=10 CHECK_JOBS=4`` was run in the clone.

- All 31 steps passed in 105 min: release 1.3's 18 steps as in r06, and
  the fix's 13: its layout (51 s), sign-off (1,555 s), stage faults, used
  spares and their fault, masks with the LEF comparison, bench faults, scan
  shift, equivalence with its fault, four-state check, flat timing
  (407 s), skew (213 s) and IR sum.
- The tile gave SIGNOFF PASS with 28 checks passed, release 1.3's top
  SIGNOFF PASS with 30 (``record`` 15 of 15), and the fix SIGNOFF PASS with
  31, its ``record`` check passing 16 of 16 items against
  ``runs/signoff.csv``.
- The fix's start check passed on the clone's own rebuild of release 1.3's
  top.

4 Views, run v06
================

``make views`` ran in r07's clone after its ``make signoff``, with the top
taken from the fix.
It built 28 views and all 26 read-backs passed:

- the 12 stand-alone SDC files gave the project SDC's slacks;
- the top on the tile's abstract and models in the layout tool: setup
  +96.4, +218.7 and +271.0 ps and hold +27.8, +21.1 and +9.9 ps at SS, TT
  and FF;
- the top's abstract and Liberty views in a chip shell: setup +116.5,
  +220.5 and +270.1 ps and hold +29.3, +22.3 and +10.2 ps, 353 inputs with
  a setup check;
- both GDS files in the layout viewer;
- the spare lists against the delivered netlists: 128 cells in 8 groups and
  928 in 58, each matching; the top's list marks five spares used.

``make views-boundary`` marked the same two differences as v05, +33.7 ps
of setup at SS from the port reference arrival in the "top into tile" row,
in both modes (integration notes, section 3).

5 Release 1.3 stays buildable
=============================

A clone of release 1.3's commit ``486d4b5`` was rebuilt with ``make
tile-gds tile-views`` and ``make gemm-gds``, and gave the tile and top DEFs
above, the start checksum among them.
Its sign-off was not run again in that clone; r07 signed off the same
layouts.

6 Not run
=========

- Shift-mode power was not analysed.
- The hold census was not run again, since no cell changed (s11).

