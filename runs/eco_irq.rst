.. ==========================================================================
.. eco_irq.rst : the interrupt ECO on release 1.1's routed top
.. ==========================================================================

=======================================================
Runs e01 to e03: interrupt ECO on release 1.1's top
=======================================================

Release 1.2 adds ``EVENTS`` bit 5 (``DONE``), ``IRQ_ENABLE`` at 0x18 and
the output ``reg_irq`` (specification, section 12) as a functional ECO on
the routed top of release 1.1.
The ECO script runs in ``make eco-gds`` on the top that make rebuilds from
release 1.1's unchanged sources.
Its start was checked by the checksum of its DEF, and the same DEF
(``bb5942be...``) came out of a fresh clone of release 1.1's commit
``9c43331`` in run e01, as it had in release 1.1's run r04.

1 Runs
======

The runs are listed in the table below.

=====  =======================================  ================================================  =========================================
Run    Where                                    Command                                           Result
=====  =======================================  ================================================  =========================================
e01    fresh clone of ``9c43331``, then the     ``make tile-gds tile-views``, ``make gemm-gds``,  release 1.1's tile and top DEF and .odb
       ECO's commits in the same clone          ``make eco-gds``                                  equal to r04's byte for byte; ECO in 62 s
e02    e01's layouts                            ``make eco-equiv``, ``eco-scan-sim``,             equivalent; 50 of 50 chains shift;
                                                ``eco-x-check``, ``eco-check-final``,             four-state, floorplan and flat timing
                                                ``eco-flat-timing``, ``eco-port-timing``          pass
e03    the same ECO layout in a copy of r04's   ``signoff run signoff/lamphun_gemm_eco.toml``     every layout, logic and timing check
       build, release bench                     ``--only logic,timing,layout,decks,project``      passed; power and IR failed on the
                                                                                                  release bench (see 5)
=====  =======================================  ================================================  =========================================

The ECO's layout came out the same, byte for byte, in two clones (its DEF
``785a27fa...``), as did the patched synthesis.

2 Steps and changes
===================

The script follows the steps of the specification, section 12.2.
Its log reads:

.. code-block:: text

   eco: chain 49 ends at u_register_port.scratch\[4\]$_SDFFE_PP0P_, clock leaf clknet_leaf_11_cfg_clk,
        scan enable net7372, toward the port through output861
   eco: 21 gates drive nothing and are removed
   eco: pin reg_irq on M4 at y 140.448 um
   eco: placed: worst setup 79.3 ps, hold 15.1 ps
   eco: 87 fillers stay removed under the new cells
   eco: repaired: worst setup 85.1 ps, hold 13.8 ps
   eco: 185 cells added, 108 removed, 0 moved, 0 resized
   eco: chain 49 holds 236 flops

The cells that the ECO added and removed are counted in the table below.

==================================================  =====  =======================================
Cells                                               Count  Kind
==================================================  =====  =======================================
New registers (``events[5]``, ``irq_enable[5:0]``,  8      SDFHx1
``reg_irq``)
Cones of the new registers, ``reg_rdata[5:0]`` and  65     21 INVx1, 12 OA332x1, 7 OR3x1,
``reg_err``                                                6 OAI22x1 and 19 others
Port buffer of ``reg_irq``                          1      BUFx3, as for the other register outputs
Repair buffers and resized cells                    0      no new path missed its margin of 15 ps
Fill in the gaps                                    111
Gates of the old cones removed                      21     6 INVx1, 5 OA332x1, 3 OA22x2 and 7 others
Fillers removed under the new cells                 87
Start cells moved or resized                        0
==================================================  =====  =======================================

Sign-off counts cells without fill: ``cells_added`` 74,
``cells_removed`` 21, ``cells_moved`` 0, ``cells_resized`` 0, and
``nets_rerouted`` 168.
The router kept the wires of the touched nets and joined their new pins to
them.
The 8 violations that the router reported after the change are those of
release 1.1's route (M6 spacing between the VSS straps and a tile's
edge), and sign-off's DRC passes on both layouts.

The stage's own checks were each seen to fail on a bad input: the start
checksum on a DEF cut short (``6_final.def: FAILED``, exit 1), the register
patterns on a pattern that named ``events[5]`` with a glob bracket
(``register pattern ... matches nothing``), the start-cell check on a run
in which the legalizer moved 25 start cells under a lock status that it did
not honour (``start cells were moved or resized``; the cells are now held
as FIRM), and the slack condition of ``make eco-timing`` on a line with a
negative setup slack (exit 1).

3 Frozen check
==============

The ECO configuration keeps every item that sign-off can freeze, with
release 1.1's routed DEF as the start and M8, V8 and M9 frozen as layers.
Run without exceptions, the check named every change:

.. code-block:: text

   fail ports: 1 changes: reg_irq (added)
   fail netlist: 104 changes: _49349_ (removed), _49350_ (removed), _49351_ (removed), ...
   fail clock_tree: 8 changes: u_register_port.events[5]$_SDFF_PP0_ (added), ...
   fail logic: 17 changes: reg_irq (added), scan_out[49] (its logic differs from
        u_register_port.reg_irq$_SDFF_PP0_.QN on), u_register_port.events[5] (added), ...
   fail placement: 21 changes: _49349_ (removed), ...
   fail base_layers: 293 changes: FILLER_478_138 (DECAPx10_ASAP7_75t_R gone from 7.452 129.06 R0), ...
   fail pins: 1 changes: reg_irq (added)
   fail pin_order: 1 changes: reg_irq (added)
   pass outline: 0 changes
   pass layer/M8: 0 changes
   pass layer/V8: 0 changes
   pass layer/M9: 0 changes

Each change is listed by name under ``frozen.except`` in
``signoff/lamphun_gemm_eco.toml``: the port, the ``eco_irq`` cells and
nets, the new registers, the registers with new cones, the chain end
(``scan_out[49]`` and its port buffer ``output861``), the 21 removed gates
and the 87 removed fillers.
A first list that also named the 46 touched nets failed, since sign-off
reports a net's change under its cells, and the nets were taken out.
With the list, the check passed 13 of 13 items.

4 Timing at the register port and along chain 49
================================================

The table below compares release 1.1 with the ECO on each layout's flow
extraction and its own constraints (``make eco-port-timing``), in ps.
Chain 49 counts every scan input on the chain.

==========================  =================  =================  =================  =================
Paths                       func SS setup      func FF hold       shift SS setup     shift FF hold
                            1.1 / ECO          1.1 / ECO          1.1 / ECO          1.1 / ECO
==========================  =================  =================  =================  =================
register inputs             1287.0 / 1286.5    17.0 / 16.2        3786.9 / 3786.5    17.0 / 16.2
register outputs            1150.3 / 1150.6    77.9 / 77.8        3650.3 / 3650.6    77.9 / 77.8
register port's registers   715.0 / 716.4      17.0 / 16.2        301.8 / 302.2      17.0 / 16.2
chain 49 scan inputs        1331.8 / 1331.6    21.2 / 21.2        3831.8 / 3831.6    21.2 / 21.2
``scan_out[49]``            2154.3 / 2135.8    78.1 / 86.8        3754.3 / 3735.8    78.1 / 86.8
==========================  =================  =================  =================  =================

The eight new sinks on ``clknet_leaf_11_cfg_clk`` cost the register
inputs 0.8 ps of hold at FF.
The new scan hops on that leaf hold with 21 ps or more, so the hop that the
plan feared short (DR-20) needed no buffer.
The ECO's own timing step (``make eco-timing``) gave setup +92.0 ps at SS
and hold +8.6 ps at FF in functional mode, the same as release 1.1's
layout.

5 Sign-off of the ECO
=====================

Run e03 took the ECO layout through every check but the bench's.
Its figures equal release 1.1's top: setup +92.3 ps at SS and hold +4.9 ps
at FF (``s_axis_op_tdata[5]`` into the operand port), a cell area of
7,065.3 um2 against 7,058.3, and no DRC or LVS marker beyond the stock
classes.
``power`` and ``ir`` failed there because they run the workload on the
final netlist with the bench, and the release bench read
``EVENTS = 0x00000020`` where it expected 0: the ECO's netlist sets
``DONE``, which the release bench does not know.
The patched bench expects it.

.. image:: ../doc/lamphun_gemm_eco_region.png
   :width: 100%

The picture shows the register port's corner of the west logic, with the
74 new cells marked and the fill left out.

6 Bench
=======

The ECO's bench is release 1.1's with ``eco/bench.patch``, written from the
interface specification.
A monitor checks ``reg_irq`` at every cfg_clk edge of every run, and every
register read is compared in all 32 bits against the value, or the set of
values, that the specification allows.
The new run ``interrupt`` holds three parts: the registers and the event
bits enabled one at a time, a sweep of a clearing write across a completion
until the two meet on one edge (it failed if they never met; they met in 2
of 40 trials each way at seed 1), and each reset alone and both together
with ``reg_irq`` at 1, at the minimum lengths, from random states, with a
request in the first cycle after each reset.
All twelve runs passed at seeds 1 and 7 in the project's simulator
(12.7 s and 12.2 s in all), and all twelve passed in the simulator that
sign-off uses (11.0 s).

Its first version failed the reset part at both seeds: a malformed header
accepted while a K = 64 block computed raised ``MALFORMED`` about 1.7 us
later, against the 40 core_clk plus 8 cfg_clk cycles (about 58 ns) that the
interface specification then allowed from the beat's acceptance.
The header had waited in the input buffer, and the loader checks the
framing only when it takes the beat, after the block's last product.
Release 1.1's design behaves the same and its bench never sent that
traffic.
The design was left as it is and the specification was corrected to count
the delay from the loader's taking of the beat, bounded by the block's
first result beat; the bench checks that bound and a directed case of it
(``reg_irq`` rose 679 cfg_clk cycles after the header's acceptance, before
the first result beat at 733).

Faults planted in a scratch copy of the patched RTL gave the results in
the table below, each at seed 1.

===================================================  ===============================================
Fault                                                Result
===================================================  ===============================================
``reg_irq`` not reset                                four-state check: unknown samples
``reg_irq`` kept through the register reset          ``interrupt`` fails at the reset entry
``reg_irq`` cleared one edge late, or early          ``interrupt`` fails at the reset entry
``reg_irq`` one edge late, or early                  ``interrupt`` fails at its first check
``DONE`` never set                                   ``workload`` and ``interrupt`` fail
``IRQ_ENABLE`` bits 31:6 stored                      ``registers`` and ``interrupt`` fail
a refused write (0x19) changes ``IRQ_ENABLE``        ``interrupt`` fails
a clearing write beats ``DONE`` when they meet       the meeting part fails; ``registers`` passes
a core reset clears ``EVENTS``                       ``core_reset`` and ``interrupt`` fail
``reg_irq`` ignores ``IRQ_ENABLE``                   ``workload`` fails on the monitor
``DONE`` set one or two cfg_clk edges after          not caught
``BLOCKS``
``DONE`` set three or four edges after ``BLOCKS``    ``interrupt`` fails
the launch term held at 1 (release mutant 2)         ``specials`` fails on ``EVENTS`` 0x0b for 0x1b
===================================================  ===============================================

Sign-off's mutants on the patched RTL caught 28 of 30 and 19 of 20 in
control, with release 1.1's three survivors, and coverage reached 100% of
lines and branches (s09); the draw put no mutant into the new logic.

7 Not checked
=============

- The four-state check runs the patched RTL and its synthesized netlist, as
  for the release.
  On the layout's netlist it failed with 600 unknown samples in 600
  core_clk cycles, the first of them on ``scan_out``, whose chain ends are
  flops without a reset; that run was not analysed further.
- ``reg_irq`` in scan shift is checked only by the scan shift simulation
  through chain 49, not by the bench.
- The bench checks ``DONE`` against ``BLOCKS`` only to within one edge,
  because it was written before the interface specification stated that a
  read samples the registers just before the edge at which ``reg_ack``
  rises.
- Operand beats accepted after a block's last product but before its first
  result beat are held to the first result beat, a looser bound than the
  specification's.
