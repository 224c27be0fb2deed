.. ==========================================================================
.. clock_alignment.rst : tiles clocked with the top, release 1.6
.. ==========================================================================

=====================================================
Runs k01 onwards: the tiles' registers and the top's
=====================================================

A port budget counts from the mean clock arrival at the registers of the
session that times it. The top's sign-off takes that mean over the top's
own registers, and the flat session over every register of the block, of
which 63% sit in the tiles. Section 9.4 of the specification asks each
tile's clock pin to lead the top's registers by the tile's own insertion
delay, so that both means are the same. Release 1.5 set that lead to a
constant of 190 ps, and at 1.2 GHz the flat session then missed setup on
the operand port by 3.5 ps (f09), where the top's sign-off read +33.2 ps.

Arrivals below are the late (setup) arrivals of core_clk's rising edge
with the constraints' 5% derate, in ps, over the register clock pins that
the port budgets count (macros and the clock gates that drive the tree
left out). The references are midpoints of early and late arrival, as
the budgets take them. ``make clock-alignment`` writes them
(``scripts/clock_alignment.tcl``, one flat session a corner, func mode).

1 Release 1.5 (k01)
===================

Run k01 read s12's and s13's sign-off extractions, the layouts of release
1.5 (p05, p06), at 1.2 GHz; the clock arrivals do not depend on the grade.

==================================  ========  ========
Item                                SS        FF
==================================  ========  ========
Top's registers, mean late          460.8     306.8
Tiles' registers, mean late         508.0     317.7
Tiles less top, mean of the tiles   +47.2     +10.9
Tiles less top, largest (tile 0)    +52.0     +13.6
Tile clock pins, mean late          277.1     192.0
Top mean less tile pins (lead)      183.7     114.8
Tile insertion, mean late           230.8     125.7
Flat reference (all registers)      455.6     292.7
Top-only reference                  430.0     287.2
Flat reference less top-only        +25.6     +5.5
==================================  ========  ========

The budget helper's own mean in the flat session equals the flat
reference within 0.1 ps at both corners (455.6 and 292.6 ps), so the
table measures what the budgets use.

The tile's insertion delay read alone (``flow/lamphun_tile/clock_lead.tcl``
on the routed tile, its constraints' clock driver and derates):

=========================================  ========  ========
Extraction                                 SS        FF
=========================================  ========  ========
Layout flow's, late with derate            231.2     127.4
Layout flow's, late without derate         220.2     121.4
Sign-off's (s12), late with derate         229.7     126.9
Sign-off's (s12), late without derate      218.8     120.9
=========================================  ========  ========

The flat session reads 230.8 ps at SS across the eight tiles, within
0.4 ps of the tile alone on the flow's extraction.

1.1 Causes of the SS offset
---------------------------

The 47.2 ps splits into three parts:

==============================================================  ========
Cause                                                           ps
==============================================================  ========
The 190 ps constant against the tile's insertion (220.2)        30.2
The 5% late derate on that insertion (231.2 less 220.2)         11.0
Taps tuned on global-route estimates against extraction         6.3
The tile alone against the eight tiles in the flat session      -0.4
Total                                                           47.1
==============================================================  ========

The estimate part is 190 ps less the lead as built on the extraction
(183.7 ps); at global route the taps had landed 188.9 ps ahead of the
registers' mean (p06's tap log, mean 484.8 ps, pins 294.4 to 297.4 ps).
The tile grew from release 1.3's 207 ps of insertion to 220 ps, so most
of the offset is the constant, not the estimates. At FF the offset is
10.9 ps: the top's tree is mostly SLVT buffers and shrinks from SS to FF
to 0.62, while the tile's RVT tree shrinks to 0.55, so a lead that is
right at SS leaves the tiles early at FF.
