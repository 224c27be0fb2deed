.. ==========================================================================
.. release_1.3.rst : runs behind release 1.3
.. ==========================================================================

=====================================================
Runs t09, s10, f07, a13, r06 and v05: release 1.3
=====================================================

Release 1.3 is commit ``486d4b5``, the next base-layer spin of both levels.
Its sources are release 1.2's with the interrupt ECO's patches applied
(commit ``52d6282``, where the RTL is frozen), and both levels carry spare
cells (``runs/spares.rst``).
The function, the ports and the targets are release 1.2's.

1 Runs
======

The runs are listed in the table below.

=====  ===============================  ======================================================  =========  ====================================
Run    Commit and layouts               Command                                                 Time       Result
=====  ===============================  ======================================================  =========  ====================================
t09    ``44b8e98``, tile of p01         ``signoff run signoff/lamphun_tile.toml --record``      8 min      SIGNOFF PASS, 27 passed
                                        ``-j 8``
s10    ``44b8e98``, top of p04 on the   ``signoff run signoff/lamphun_gemm.toml --record``      23 min     SIGNOFF PASS, 29 passed
       tile of p01                      ``-j 12``
f07    t09 and s10                      ``make -j 4 flat-timing``,                              12 min     PASS in both modes at SS and FF
                                        ``make -j 2 skew-check``, ``make ir-sum``
a13    t09 and s10                      ``make -j 4 hold-census``                               9 min      counts in section 2
r06    fresh clone of ``486d4b5``       ``make signoff SIGNOFF_FLAGS=--release``                57 min     18 of 18 steps passed
                                        ``SIGNOFF_JOBS=8 CHECK_JOBS=4``
v05    ``486d4b5``, in r06's clone      ``make views`` and ``make views-boundary``              7 min      28 views, 26 read-backs passed
=====  ===============================  ======================================================  =========  ====================================

The tile's flow gave the same layout in the runs before t09 and after the
last change of the spare stage (its stage report and figures equal), and
the top's p04 came out byte for byte the same in two build folders.

2 Figures
=========

The main figures of release 1.2 and release 1.3 are compared in the table
below.

=================================  ======================  ======================
Figure                             Release 1.2 (r05)       Release 1.3
=================================  ======================  ======================
Tile setup SS / hold FF            +21.9 / +17.8 ps        +24.0 / +18.8 ps (t09)
Top setup SS / hold FF             +92.3 / +4.9 ps         +96.6 / +10.1 ps (s10)
Top cells (synthesis)              34,262                  34,275 (s10)
Placed cells without spares        183,232                 182,672 (p01, p04)
Spare cells                        none                    1,952 (928 and 8 x 128)
Top cell area, spares in           7,065.3 um2             7,099.5 um2 (s10)
Tile utilization after routing     59.8%                   60.1%, spares in (p01)
Top power, workload at TT          144.6 mW                144.9 mW (s10)
Tile power, workload at TT         6.92 mW                 6.93 mW (t09)
Flat setup SS / hold FF            +28.7 / +9.4 ps         +39.0 / +11.5 ps (f07)
Skew, all registers, SS / FF       76.1 / 36.2 ps          61.7 / 33.4 ps (f07)
Adjacent tile clock pins, SS / FF  3.1 / 8.9 ps            4.9 / 5.3 ps (f07)
IR sum VDD / VSS                   1.72% / 1.63%           1.66% / 1.39% (f07)
Top hold buffers (census)          1,022                   703 (a13)
Tile hold buffers (census)         563                     542 (a13)
Top over-full edge tracks          61                      68 (p04)
Mutants, all / control             28 of 30, 19 of 20      28 of 30, 19 of 20 (s10)
Coverage, lines / branches         100% / 100%             100% / 100% (s10)
Bench runs                         12                      12 (s10)
=================================  ======================  ======================

The census (a13) finds 338 of the top's 703 hold buffers on paths from
input ports and 29 between a flop's output and the next scan input; in the
tile 354 of 542 come from input ports and 88 sit on scan links.
The top's worst hold path at FF is still on the operand port's inputs
(``s_axis_op_tdata[229]`` into ``input_data[229]``, +10.1 ps).

The sign-off figures as recorded are in ``runs/signoff.csv``, and the
flat timing summary of f07 reads:

.. code-block:: text

   session       setup     hold     hop s     hop h   top>t s   top>t h   t>top s   t>top h  verdict
   func_SS        39.0     37.1     492.3     156.2      82.7      98.9     181.8     156.3  PASS
   func_FF       271.6     11.5     712.4      64.9     415.4      41.1     446.5      43.5  PASS
   shift_SS      326.2     37.1    4555.3     156.2    3245.7      98.9    3344.8     156.3  PASS
   shift_FF      609.2     11.5    4775.4      64.9    3578.4      41.1    3609.5      43.5  PASS

3 Release run, r06
==================

The release commit ``486d4b5`` was cloned fresh into an empty build folder
beside the locked documents, so sign-off's ``lock`` compared the project
with them, and ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
CHECK_JOBS=4`` was run in the clone.

- All 18 steps passed in 57 min: the tile's layout (60 s), sign-off (424 s),
  placed and routed floorplan checks, spare fault test, scan shift and
  routed-netlist equivalence; the top's layout (121 s), sign-off (1,663 s),
  placed and routed floorplan checks, spare fault test (477 s), scan shift
  and equivalence; the four-state check, flat timing (347 s), skew (176 s)
  and the IR sum.
- Both routed DEFs equal p01's and p04's byte for byte, and every figure
  equals those of t09, s10 and f07.
- The tile gave SIGNOFF PASS with 28 checks passed and the top SIGNOFF PASS
  with 30, the top's ``record`` check passing 16 of 16 items against
  ``runs/signoff.csv``.
- The spare fault test saw all eight faults fail at each level.

4 Views, run v05
================

``make views`` ran in r06's clone after its ``make signoff``.
It built 28 views, the two spare lists among them, and all 26 read-backs
passed:

- the 12 stand-alone SDC files gave the project SDC's slacks;
- the top on the tile's abstract and models in the layout tool: setup
  +96.4, +218.7 and +270.9 ps and hold +27.8, +21.1 and +9.8 ps at SS, TT
  and FF, every loaded net annotated;
- the top's abstract and Liberty views in a chip shell: setup +116.5,
  +220.5 and +270.0 ps and hold +29.3, +22.3 and +10.1 ps, 353 inputs with
  a setup check;
- both GDS files in the layout viewer;
- the spare lists against the delivered netlists: 128 cells in 8 groups
  and 928 cells in 58 groups, each matching.

The top's LEF carries ``reg_irq``, and the tile's LEF has release 1.1's
outline, 52.89 x 88.513 um.
``make views-boundary`` compared the top on the tile's views with r06's
flat timing and marked 2 differences beyond the clock uncertainty, +33.7 ps
of setup at SS in the "top into tile" row, in both modes.
The worst path runs from the scan input port ``scan_in[17]`` into tile 4
(82.7 ps flat, 116.4 ps on the views); it is the port budget's reference
arrival that a flat session takes over the tiles' registers too, the cause
of release 1.2's +38.9 ps mark (integration notes, section 3).

5 Not run
=========

- Shift-mode power was not analysed.
- No metal-only fix was made with the spare cells.
