.. ==========================================================================
.. eco_id.rst : the ID revision as a metal-only fix on release 1.3's top
.. ==========================================================================

============================================================
Runs e04, e05, s11 and f08: ID revision by a metal-only fix
============================================================

A review of release 1.3 found that ``ID`` reads 0x4C474D01 in every
release, although release 1.2 added ``DONE``, ``IRQ_ENABLE`` and
``reg_irq``, so a driver cannot tell a block with the interrupt from one
without it.
Release 1.4 makes the low byte of ``ID`` the register map's revision, 0x02
(specification, section 14; interface specification, section 4.1).
The change is made with release 1.3's spare cells on its routed top, in
metal and vias alone, and the tile is release 1.3's.

1 Runs
======

The runs are listed in the table below.

=====  ===============================  ======================================================  ==========================================
Run    Layouts                          Command                                                 Result
=====  ===============================  ======================================================  ==========================================
e04    release 1.3 rebuilt by make,     ``make eco-synth eco-gds eco-spare-list``               fix in 55 s; both modes at SS and FF meet
       start DEF ``9efd4459...``                                                                timing on the flow's extraction
e05    e04                              ``make eco-check-final eco-spare-fault``                every check passes and every fault is
                                        ``eco-start-fault eco-flag-fault eco-masks``            caught (sections 3 to 5)
                                        ``eco-mask-fault eco-equiv-final eco-equiv-fault``
                                        ``eco-scan-sim eco-x-check eco-port-timing``,
                                        ``bash eco/faults/run.sh``
s11    e04 on the tile of release 1.3   ``signoff run signoff/lamphun_gemm_eco.toml --record``  see section 6
                                        ``-j 10``
f08    s11 and the tile's sign-off      ``make eco-flat-timing eco-skew-check eco-ir-sum``      see section 6
=====  ===============================  ======================================================  ==========================================

The start DEF's SHA-256, ``9efd4459279f...``, is committed in
``flow/lamphun_gemm_eco/start.sha256``.
It was taken from a rebuild of the release commit ``486d4b5`` in a clone of
its own (``make tile-gds tile-views``, then ``make gemm-gds``), whose top and
tile DEFs equal those of the rebuild in the working folder byte for byte;
their first eight digits are those that the release run r06 compared with
the signed-off layouts.
The release run's build folder was not kept.

2 Connections
=============

In release 1.3's netlist the constant of ``ID`` is folded into the read
select, as the plan expected, and two terms of the fix are already nets:
NOT R is the input of the inverter that drives ``reg_rdata[0]``'s D pin
(``_27039_``), and ``_27028_`` is NAND of ``address_q[7:5]`` equal to 0 and
``address_q[4]`` clear.
So S takes a NAND2 of the QN outputs of ``address_q[3]`` and ``[2]`` and a
NOR2, bit 0 a NOR2 of NOT R and S, and bit 1 an AOI22 with the old D on
both B inputs and an INV.
The fix uses five spares of ``spare_w05``, the cfg_clk group beside the
register port, against the sketch's eleven in two groups (DR-28 does not
arise), and the group's TIEHI stays free.

=====================  ======  ====================================
Group and kind         Used    Left in the group
=====================  ======  ====================================
``spare_w05`` NAND2    1       1
``spare_w05`` NOR2     2       0
``spare_w05`` AOI22    1       0
``spare_w05`` INV      1       1
other groups           0       all 57 groups whole
=====================  ======  ====================================

The connection list is ``flow/lamphun_gemm_eco/connections.txt``.
The stage's log of it reads, in part:

.. code-block:: text

   dont_touch clear instance spare_w05_nand0   (and nor0, nor1, aoi0, inv0)
   dont_touch clear net spare_w05_lo0
   dont_touch clear net spare_w05_lo1
   join spare_w05_nand0/A spare_w05_lo1 -> _09228_
   join spare_w05_nand0/B spare_w05_lo1 -> _09227_
   join spare_w05_nor0/A spare_w05_lo1 -> _27028_
   join spare_w05_nor1/A spare_w05_lo1 -> _27039_
   move u_register_port.reg_rdata\[0\]$_SDFF_PP0_/D _27040_ -> eco_id_rdata0
   join spare_w05_aoi0/A1 spare_w05_lo0 -> _27040_
   join spare_w05_aoi0/B1 spare_w05_lo0 -> _27046_
   join spare_w05_aoi0/B2 spare_w05_lo0 -> _27046_
   move u_register_port.reg_rdata\[1\]$_SDFF_PP0_/D _27046_ -> eco_id_rdata1
   dont_touch set instance spare_w05_nand0   (and the others, and both tie nets)

A first version tied the AOI22's B2 to the group's TIEHI, as the plan
sketched.
Sign-off's frozen check then counted ``cells_added`` 1 although the DEF's
components were equal byte for byte: the TIEHI, unconnected in the start,
came in as a cell once it drove a net.
Both B inputs on the old D give the same function without a constant, so
that form was kept and the TIEHI left for a later fix.

3 Routing and masks
===================

The 13 touched nets (the two tie nets, ``_09227_``, ``_09228_``,
``_27028_``, ``_27039_``, ``_27040_``, ``_27046_`` and five new
``eco_id_*`` nets) lost their wires and were routed in the scratch session
with 45,713 nets held as special wiring (942,859 shapes).
They took 171 um of wire (4 um on M2, 92 on M3, 74 on M4) and 217 vias, and
routed clean in three iterations.
The whole layout then showed the eight M6 markers between tile 2's abstract
and the top's VSS that the start layout shows, and the stage requires that
the two marker reports are equal.
Outside the 13 nets' entries, the fix's DEF equals the start's, and its
components section is equal byte for byte.

The layer-by-layer comparison of release 1.3's GDS with the fix's
(``make eco-masks``) finds six layers changed, all in the top cell.
These are the masks that the fix needs.

.. code-block:: text

   layer     name                before     after  status   where
   20/0      M2                  245007    245021  differs  lamphun_gemm (xor 0.210258 um2)
   21/0      V1                   41442     41442  differs  lamphun_gemm (xor 0.013608 um2)
   25/0      V2                       8         8  differs  lamphun_gemm (xor 0.033372 um2)
   30/0      M3                  214716    214770  differs  lamphun_gemm (xor 1.903860 um2)
   35/0      V3                       6         6  differs  lamphun_gemm (xor 0.038448 um2)
   40/0      M4                   87987     88032  differs  lamphun_gemm (xor 1.842168 um2)

M1, V4 to V8, M5 to M9 and every base layer are the same.
A one-off flat XOR of the whole top on the first version of the fix gave
the same layers and areas; it is not part of the flow.

.. image:: ../doc/lamphun_gemm_eco_id_region.png
   :alt: The fix's region: used spares of spare_w05 at the top right, the two reg_rdata flops, and the 13 rerouted nets

4 Timing at the register port
=============================

The table below compares release 1.3 with the fix on each layout's flow
extraction (``make eco-port-timing``), in ps.
The D pins of ``reg_rdata[1:0]`` lose up to 193 ps of their 1.9 ns of setup
slack and gain hold slack; the worst paths of the register port do not
move.

==========================  ==================  ==================  ==================  ==================
Endpoint                    func SS setup       func FF hold        shift SS setup      shift FF hold
                            1.3 / fix           1.3 / fix           1.3 / fix           1.3 / fix
==========================  ==================  ==================  ==================  ==================
``reg_rdata[0]`` D          1890.5 / 1736.1     60.3 / 104.0        628.9 / 502.5       60.3 / 104.0
``reg_rdata[1]`` D          1944.4 / 1750.8     49.9 / 68.8         672.9 / 517.0       49.9 / 68.8
register port's registers   708.1 / 708.1       16.3 / 16.3         315.2 / 315.2       16.3 / 16.3
==========================  ==================  ==================  ==================  ==================

On the flow's extraction the whole fix meets +89.5 ps of setup at SS and
+11.4 ps of hold at FF in both modes (``make eco-timing``).

5 Checks seen to fail
=====================

Each check that the fix adds was seen to fail on a bad input, as listed
below.

==============================  ==============================================  ==========================================
Check                           Bad input                                       Result
==============================  ==============================================  ==========================================
start checksum                  the start DEF with one changed line             refused (``eco-start-fault``)
dont_touch refusal              the list without ``clear spare_w05_lo1``        the session stops at the first pin on the
                                                                                tie net, exit 1 (``eco-flag-fault``)
``spare_used``                  the fix's list with ``aoi0`` marked free        fails: ``spare_w05_aoi0 in use, not marked
                                                                                used`` (``eco-spare-fault``)
``spare_used``, 16 at most      a scratch copy of the check with the limit at   fails: ``5 spares used``; run by hand, not
                                4                                               part of make
mask comparison                 a box on M5 in a copy of the fix's GDS          refused: ``M5 (50/0) differs``
                                                                                (``eco-mask-fault``)
equivalence                     the fix's netlist against release 1.3's RTL     not equivalent (``eco-equiv-fault``)
LEF comparison                  the fix's LEF with one VDD pin shape widened    ``PIN VDD differs``; run by hand
                                by 1 nm
patched bench, ``ID``           release 1.3's RTL                               ``ID reads 4c474d01, expected 4c474d02``
patched bench, ``DONE``         ``DONE`` one cfg_clk edge after ``BLOCKS``      ``BLOCKS counts up ... with DONE clear
                                (``eco/faults/done_late.patch``)                after every edge between``
==============================  ==============================================  ==========================================

The bench's exact-edge check reads ``DONE`` from ``reg_irq`` with
``IRQ_ENABLE`` at ``DONE`` alone and brackets its edge with ``BLOCKS`` reads.
Back-to-back reads come five cfg_clk edges apart and a block completes at
the same phase of a poll each time, so the patched bench starts each
``BLOCKS`` poll one edge later than the one before.
In ``interrupt`` (seed 1) 102 ``DONE`` edges were found, with a ``BLOCKS``
read on the edge before six times and on the edge itself five times; the
other eleven runs never enable ``DONE`` alone and do not check the edge.
An early ``DONE`` fault, not kept in the repository, also failed
``interrupt``.

6 Sign-off, run s11
===================

``signoff run signoff/lamphun_gemm_eco.toml --record -j 10`` gave SIGNOFF
PASS with 30 checks passed (antenna, rebuilt, faults and record not
applicable), in 28 min, and wrote the fix's figures to
``runs/signoff.csv``.
Its ``frozen`` check passed 17 of 17 items with no exception listed.

.. code-block:: text

   PASS  frozen       17 of 17 items passed
         ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
         layer/V4, M5, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
   PASS  goals        7 of 7 items passed
         cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 13 (at most 13)
   SIGNOFF PASS lamphun_gemm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The main figures against release 1.3's top are in the table below.

=================================  ======================  ======================
Figure                             Release 1.3 (s10)       Fix (s11)
=================================  ======================  ======================
Setup SS, both modes' worst        +96.6 ps                +96.6 ps
Hold FF, worst                     +10.1 ps                +9.9 ps
Worst hold path                    ``s_axis_op_tdata``     ``s_axis_op_tdata[229]``
                                   into ``input_data``     into ``input_data[229]``
Clock skew, top registers          33.4 ps                 33.4 ps
Power, workload at TT              144.9 mW                144.9 mW
IR drop, top                       1.47%                   1.47%
Wire length                        663,327 um              663,468 um
Synthesized cells                  34,275                  34,282
DRC, LVS                           pass                    pass, 0 violations
Mutants, all / control             28 of 30, 19 of 20      28 of 30, 19 of 20
Bench runs, gate simulation        12, pass                12 with the patched
                                                           bench, pass
=================================  ======================  ======================

The worst hold path is the one of release 1.3, whose cells and wires the
fix does not touch; it reads 0.15 ps less (+9.907 against +10.058 ps), and
that difference was not traced further.
The synthesized netlist is the patched RTL's, which the equivalence checks
read; the layout keeps release 1.3's cells.

7 Flat checks, run f08
======================

``make -j 2 eco-flat-timing``, ``make -j 2 eco-skew-check`` and
``make eco-ir-sum`` ran on s11's extraction with the tile's sign-off run in
19 min.
Every figure equals release 1.3's f07: flat setup +39.0 ps at SS and hold
+11.5 ps at FF in both modes, the spread of all core_clk register pins
61.7 ps at SS and 33.4 ps at FF with tile steps of 4.9 and 5.3 ps, and an
IR sum of 1.66% on VDD and 1.39% on VSS.

.. code-block:: text

   session       setup     hold     hop s     hop h   top>t s   top>t h   t>top s   t>top h  verdict
   func_SS        39.0     37.1     492.3     156.2      82.7      98.9     181.8     156.3  PASS
   func_FF       271.6     11.5     712.4      64.9     415.4      41.1     446.5      43.5  PASS
   shift_SS      326.2     37.1    4555.3     156.2    3245.7      98.9    3344.8     156.3  PASS
   shift_FF      609.2     11.5    4775.4      64.9    3578.4      41.1    3609.5      43.5  PASS

8 Not run
=========

- The four-state check runs the patched RTL and its synthesized netlist,
  not the fix's routed netlist.
- The hold census was not run on the fix: its cells are release 1.3's
  (``cells_added`` and ``cells_removed`` 0, components equal byte for byte),
  so a13's counts of 703 and 542 hold buffers stand.
- The 0.15 ps change of the top's worst hold slack was not traced.
- The fix's database is read from the spliced DEF. DEF carries no
  dont_touch flag and no FIRM or LOCKED status, which the stage restores
  from a list written by the connection session, and the writer leaves out
  the 42 soft placement blockages around the macros, which the fix's
  database therefore lacks. They bear on placement only, and none runs
  after the fix.
- The sketch's eleven-cell form with the OAI22 as a NOR2 (DR-28) was not
  built, since the netlist's own terms needed five cells.
- CI runs the fix's patched bench, its faults, mutants and coverage, but not
  its layout; ``make signoff`` runs the layout and its checks.
