.. ==========================================================================
.. release_1.2.rst : runs behind release 1.2
.. ==========================================================================

=====================================================
Runs s09, r05 and v04: release 1.2
=====================================================

Release 1.2 is commit ``6502f72``. It hands over release 1.1's tile
and the top of the interrupt ECO (``runs/eco_irq.rst``), which adds
``EVENTS`` bit 5 (``DONE``), ``IRQ_ENABLE`` and the output ``reg_irq`` to
release 1.1's routed top. The RTL, the testbench, the test cases, the
constraints and the flow scripts of release 1.1 are unchanged, and the
ECO's changes to them are the patches in ``eco/``.

1 Runs
======

The runs are listed in the table below.

=====  ===============================  ======================================================  =========  ====================================
Run    Commit and layouts               Command                                                 Time       Result
=====  ===============================  ======================================================  =========  ====================================
s09    ``8a373af``, e01's layouts       ``signoff run signoff/lamphun_gemm_eco.toml --record``  34 min     28 passed, ``levels`` failed (no
                                        ``-j 8``; then, after the tile's sign-off,              and 11     tile run in that folder yet); then
                                        ``--record --only power,ir,levels``                     min        power and levels passed
r05    fresh clone of ``6502f72``       ``make signoff SIGNOFF_FLAGS=--release``                54 min     13 of 13 steps passed
                                        ``SIGNOFF_JOBS=8 CHECK_JOBS=4``
v04    ``6502f72``, in r05's clone      ``make views`` and ``make views-boundary``              6.5 min    26 views, 24 read-backs passed
=====  ===============================  ======================================================  =========  ====================================

The first s09 run recorded the top's power without the tiles (89.2 mW),
because no sign-off run of the tile had judged the tile's GDS in that
build; its ``levels`` check failed for the same reason.
The tile's sign-off run there passed 27 checks with release 1.1's
recorded figures, and the second s09 run renewed the power figure with
the tiles in.

r05 ran in a clone beside the locked documents, so sign-off's ``lock``
compared the project with them and passed.
It rebuilt release 1.1's tile and top from their unchanged sources (the
tile's layout in 60 s, the top's in 126 s), ran the ECO on the routed top
(49 s) and signed off both levels under the release bars: the tile with
SIGNOFF PASS, 28 passed, and the ECO top with SIGNOFF PASS, 31 passed, its
``record`` within the figures of s09.
The floorplan and scan check passed every rule on the ECO layout, the scan
shift simulation passed through all 50 chains with the new chain file
(chain 49 of 236 flops), the four-state check passed on the patched RTL
and its synthesis, and flat timing, skew and the IR sum passed:

.. code-block:: text

   session       setup     hold     hop s     hop h   top>t s   top>t h   t>top s   t>top h  verdict
   func_SS        28.7     37.9     478.4     159.3     110.1      93.3     223.2     171.1  PASS
   func_FF       262.8      9.4     698.5      57.2     399.3      32.6     454.0      58.4  PASS
   shift_SS      302.6     37.9    4541.4     159.3    3273.1      93.3    3386.2     171.1  PASS
   shift_FF      589.9      9.4    4761.5      57.2    3562.3      32.6    3617.0      58.4  PASS
   SS: spread 76.1 ps, largest tile step 3.1 ps, PASS
   FF: spread 36.2 ps, largest tile step 8.9 ps, PASS
   VDD      0.1843   0.75   1.5333   2.25   1.7176   3.00
   VSS      0.1996   0.75   1.4277   2.25   1.6273   3.00

The tile's layout in r05 has release 1.1's stage checksums (its
``6_final.def`` and ``6_final.odb`` equal r04's byte for byte, as in e01),
so release 1.1's sign-off of the tile stands, and r05 repeated it.

2 Figures
=========

The main figures of release 1.1 and release 1.2 are compared in the table
below.

=================================  ======================  ======================
Figure                             Release 1.1 (r04)       Release 1.2 (r05)
=================================  ======================  ======================
Tile setup SS / hold FF            +21.9 / +17.8 ps        +21.9 / +17.8 ps
Top setup SS / hold FF             +92.3 / +4.9 ps         +92.3 / +4.9 ps
Top cells (synthesis)              34,261                  34,262
Top placed cells                   41,795                  41,848
Top cell area                      7,058.3 um2             7,065.3 um2
Top power, workload at TT          144.6 mW                144.6 mW
Flat setup SS / hold FF            +28.7 / +9.4 ps         +28.7 / +9.4 ps
Skew, all registers, SS / FF       76.1 / 36.2 ps          76.1 / 36.2 ps
IR sum VDD / VSS                   1.72% / 1.63%           1.72% / 1.63%
Mutants, all / control             28 of 30, 19 of 20      28 of 30, 19 of 20
Bench runs                         11                      12
=================================  ======================  ======================

3 Views, run v04
================

``make views`` ran in r05's clone after its ``make signoff`` and took the
top's views from the ECO's database and its sign-off run.
All 24 read-backs passed:

- the 12 stand-alone SDC files gave the project SDC's slacks within
  0.001 ps (1,400 figures a file at the top);
- the top on the tile's abstract and models in the layout tool: setup
  +92.3, +212.0 and +266.4 ps and hold +32.6, +16.0 and +4.9 ps at SS, TT
  and FF, every loaded net annotated;
- the same in the timer in both modes at SS and FF;
- the top's abstract and model in a chip shell at SS, TT and FF (setup
  +92.4 ps at SS, 353 inputs with a setup check);
- both GDS in the layout viewer, the tile placed eight times in the top.

The top's LEF, Liberty, netlist and stand-alone SDC hold ``reg_irq``.
The tile's views equal v03's: their checksums differ only in the GDS,
whose content KLayout's layout comparison found identical (the stream
carries its date), and in the SPEF's ``*DATE`` line.
The release 1.1 records give 34 read-backs for v02; the views flow has 24
read-back sessions, and v02's build holds the same 24.

``make views-boundary`` compared v04 with r05's flat timing and marked the
same difference as in release 1.1, in both modes: +38.9 ps of setup at SS
from ``scan_in[12]`` into tile 3, the port budget's reference arrival
(``runs/release_1.1.rst``, section 4). Every other difference is within
the clock uncertainty, as in v02.
