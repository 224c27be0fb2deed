.. ==========================================================================
.. release_1.7.rst : sign-off, release run and views of release 1.7
.. ==========================================================================

=====================================
Runs s16 to v09: release 1.7
=====================================

Release 1.7 is commit {{COMMIT}}. It rebuilds the tile from placement on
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

{{R10}}

3 Views (v09)
=============

{{V09}}

4 What failed or went unrun
===========================

{{OPEN}}
