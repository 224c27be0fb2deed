.. ==========================================================================
.. release_1.2.rst : runs behind release 1.2
.. ==========================================================================

=====================================================
Runs s09, r05 and v04: release 1.2
=====================================================

Release 1.2 is commit ``RELEASE_COMMIT``. It hands over release 1.1's tile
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
r05    fresh clone of the release       ``make signoff SIGNOFF_FLAGS=--release``                R05_TIME   R05_RESULT
       commit                           ``SIGNOFF_JOBS=8 CHECK_JOBS=4``
v04    release commit, r05's clone      ``make views`` and ``make views-boundary``              V04_TIME   V04_RESULT
=====  ===============================  ======================================================  =========  ====================================

The first s09 run recorded the top's power without the tiles (89.2 mW),
because no sign-off run of the tile had judged the tile's GDS in that
build; its ``levels`` check failed for the same reason.
The tile's sign-off run there passed 27 checks with release 1.1's
recorded figures, and the second s09 run renewed the power figure with
the tiles in.
