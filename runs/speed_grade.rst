.. ==========================================================================
.. speed_grade.rst : the 1.2 GHz speed grade, release 1.5
.. ==========================================================================

=================================================================
Runs t10 to f09: one layout signed off at 1.067 GHz and 1.2 GHz
=================================================================

Release 1.5 closes both levels at core_clk 0.833 ns in release 1.4's
outline, pins and floorplan, and signs the one layout off at both speed
grades (specification, section 15). The trial at 0.833 ns met timing at
both levels; the tile's area did not fit its fixed core until the synthesis
settings changed. The one RTL change holds the accumulate stage's
operation code once per row.

The group tables below were written by ``make tile-path-groups`` and
``make gemm-path-groups`` (``scripts/path_groups.tcl``) at SS, with the
scan flops, clock gates, OCV and uncertainty of the constraints in. Slacks
and arrivals are in ps; stages count the cells that the path passes
through, its start and end registers aside.

1 Trial at 0.833 ns
===================

1.1 Tile (t10)
--------------

The rolled-in RTL, before the change of section 2, was synthesized with
the 1.2 GHz constraints and release 1.4's synthesis settings (medium
effort, SLVT priced 4% above its twins) and placed in release 1.4's fixed
outline. Placement, ideal clocks:

=========================  =======  =======  ======  ==============================================
Group                      Slack    Arrival  Stages  Worst path
=========================  =======  =======  ======  ==============================================
Multiply                   +16.9    747.4    19      ``b_high_rows[33]`` to ``product[13]`` of row 4, column 4
Accumulate                 +95.1    665.6    14      ``product[15]`` to ``accumulator[30]``
Operation code             +54.4    709.2    21      ``op_accumulate[0]`` to ``accumulator[31]`` of row 0, column 1
Emit and drain             +60.3    680.4    5       ``array_en`` to ``emit[6]``
B feed (north inputs)      +240.1   527.2    1       ``b_north_in[24]`` to ``b_low_rows[24]``
Hop inputs (west, east)    +221.4   548.5    2       ``drain_east_in[54]`` to ``emit[6]``
Hop outputs (east, west)   +160.1   188.9    2       ``op_east[1]`` to ``op_east_out[1]``
=========================  =======  =======  ======  ==============================================

The same netlist taken through routing in the flow read setup +10.8 ps at
SS and hold +14.1 ps at FF, but its cells took 63.2% of the core by the
floorplan check, over the 61% ceiling. Its synthesis had 18,240 cells and
2,424 um2, against 16,689 cells and 2,289 um2 for release 1.4's tile at
0.937 ns; the routed logic cells grew by 137 um2, flops and repair stayed
about the same.

1.2 Top (g20)
-------------

The rolled-in top RTL (``ID`` 0x4C474D02) was synthesized and placed at
0.833 ns against release 1.4's tile views. Placement, ideal clocks:

==================================  =======  =======  ======  ==============================================
Group                               Slack    Arrival  Stages  Worst path
==================================  =======  =======  ======  ==============================================
B feed (B macros to the slices)     +96.8    669.2    6       B macro 3 ``rd_out[140]`` to tile 6's slice
Macro reads (other macros)          +288.5   462.6    3       result macro to the readout
Macro inputs                        +79.8    675.2    14      ``b_write_enable`` to B macro 6's address
Hop into the tiles                  +68.8    593.4    9       ``scan_in[21]`` to tile 5
From the tiles                      +75.7    629.3    6       tile 6 to ``scan_out[25]``
Operand stream port                 +35.6    694.2    1       ``s_axis_op_tdata[89]`` to ``input_data[89]``
Operand stream ready                +54.4    280.6    3       ``ready`` to ``s_axis_op_tready``
Result stream port                  +2.1     382.9    2       ``m_axis_res_tdata[15]`` register to its port
Result stream ready                 +40.4    734.0    7       ``m_axis_res_tready`` to the buffer count
Register port                       +1177.6  294.4    2       ``reg_ack`` to its port (cfg_clk)
Crossings, core_clk to cfg_clk      +607.1   183.7    2       ``sent_cycles[1]`` to ``captured_cycles[1]``
Crossings, cfg_clk to core_clk      +682.9   107.5    1       ``acknowledge`` to its synchronizer
Sequencer                           +121.7   645.0    12      ``phase[1]`` to ``b_read[7]``
==================================  =======  =======  ======  ==============================================

The result stream port is judged against the tree's mean arrival once the
tree is built, so its +2.1 ps with ideal clocks was no cause for change.
No group of the top asked for RTL.

2 RTL: the operation code per row
=================================

In t10 the accumulate stage's worst path started at ``op_accumulate[0]``,
one register that drove the addend select and enable of all 40 cells. Four
of its 21 stages and 195 ps of its 709 ps were the fan-out tree ahead of the
row's 32-bit add:

::

     3    4.3   60.4   60.4 ^ op_accumulate[0]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
     5    5.0   12.2   72.6 v rebuffer528/Y (INVx4_ASAP7_75t_SL)
    23   27.7   32.0  104.5 v rebuffer1055/Y (BUFx6f_ASAP7_75t_SL)
     3    3.9   48.0  152.5 v row[0].column[1].mac._512_/Y (OR2x2_ASAP7_75t_SL)
    28   19.2   43.0  195.6 v rebuffer1147/Y (BUFx3_ASAP7_75t_SL)

Each row now holds its own copy, ``op_accumulate_row[r]``, loaded from
``op_west`` with the same reset, and drives its five cells only;
``op_accumulate`` still makes the emission load (commit ``e9536c0``). The
tile gains 16 flops (2,470; chains of 618, 618, 618 and 616, at most 700).
With release 1.4's synthesis settings the change took the synthesized tile
from 2,424 to 2,406 um2 and its estimated worst slack from -80 to -71 ps.
On the routed tile of section 4 the operation code's worst path has 15
stages.

The copies equal ``op_accumulate`` from reset on. Synthesis keeps every
register unmerged, and the floorplan check (rule ``opcode_copies``) and
``scripts/count_opcode.py`` count them in the layout and in the synthesized
netlist. ``make tile-opcode-fault`` synthesizes the tile with equal
registers free to join, in two ways, and the netlist check fails on both
(0 of 16 copies); ``make tile-opcode-def-fault`` removes the copies from
the routed layout, and the floorplan check fails.

The carry-save product of the specification's section 10 was not tried. It
needs about 640 flops a tile, which neither the 61% ceiling nor four scan
chains hold (plan review, DR-31).

3 Threshold voltage and synthesis settings
==========================================

SLVT cells have their LVT and RVT twins' footprint on this kit, so the
threshold voltage costs no area. Synthesis offers all three flavours and
prices the leakiest twin as larger by a share, 4% in release 1.4. The
layouts below take the RTL of section 2 through the whole flow at 0.833 ns;
utilization and SLVT share are the floorplan check's, slack is sign-off's
(``--only slack``) at both grades.

=====  ======  ============  =====  ========  ======  =============  ==============  =========
Run    Effort  SLVT price    Aim    Hold      Util.   SLVT share     Setup 833/937   Hold
=====  ======  ============  =====  ========  ======  =============  ==============  =========
t10    medium  4%            1      20 ps     63.2%   10.1%          (flow +10.8)    (flow +14.1)
t11a   high    2%            1      20 ps     61.0%   12.1%          +16.4 / +20.3   +17.2
t11b   max     1%            1      20 ps     61.1%   13.7%          +17.8 / +23.9   +18.6
t11c   high    4%            1      20 ps     61.6%   12.7%          --              --
t12a   max     1%            1      15 ps     60.8%   14.1%          +22.7 / +22.7   +12.4
t12b   max     1%            1.04   20 ps     60.7%   14.3%          +17.5 / +17.5   +17.5
t12c   max     1%            1.04   15 ps     60.5%   14.4%          +15.5 / +19.6   +11.6
t12d   max     1%            1.02   20 ps     61.0%   16.3%          +15.7 / +15.7   +16.1
=====  ======  ============  =====  ========  ======  =============  ==============  =========

The synthesis timer read the multiply stage 66 ps short (t11b) where
placement read it met, so synthesis spent area on paths that the layout did
not need. Aimed at 1.04 times the period, the synthesized tile had 16,601
cells and 2,291 um2 against 17,124 and 2,324, and t12b routed at 60.7%
with the tile's hold margin of 20 ps kept. t12b's settings are the release
(``tools/tools.mk``). Lowering the hold margin to 15 ps (t12a, t12c) saved
about 0.3 points but left the tile 12 ps of hold, against the 15 ps that
flat timing needs in hand. Each flow run and sign-off reading above is one
run; none was repeated with another seed.

SLVT leakage at TT (``make vt-leakage``, ``scripts/vt_leakage.tcl``): the
level as built against the same netlist with its SLVT cells swapped for
their LVT twins.

================  ===========  =========  ================  =================
Level             Release      SLVT       Leakage, built    Added by SLVT
================  ===========  =========  ================  =================
Tile              1.4 (p01)    6.9%       15.75 uW          9.46 uW
Tile              1.5 (p05)    14.3%      28.40 uW          20.65 uW
Top, own cells    1.4 (p04)    7.7%       1,741.4 uW (1)    51.6 uW
Top, own cells    1.5 (p06)    8.9%       1,743.8 uW (1)    53.3 uW
================  ===========  =========  ================  =================

(1) With the macros and the eight tiles' views, whose cells are not
swapped.

4 Closure and sign-off
======================

The tile was built with t12b's settings (p05, DEF ``fff885db``, equal to
t12b's) and the top on its views (p06). Both levels were signed off in all
four configurations with ``--record`` (s12, s13), and the project's checks
ran at both periods (c02, f09). The top closed at 0.833 ns without a change
of its own: its trial had met every group, and the tile's views, not its
RTL, changed.

====================================  ===============  ===============  ======
Figure                                1.067 GHz        1.2 GHz          Run
====================================  ===============  ===============  ======
Tile setup at SS / hold at FF         +17.5 / +17.5    +17.5 / +17.5    s12
Top setup at SS / hold at FF          +137.2 / +4.3    +33.2 / +4.3     s13
Flat setup at SS, functional mode     +100.5           -3.5 (miss)      f09
Flat hold at FF, both modes           +9.9             +9.9             f09
Skew, top and tiles, SS / FF          66.0 / 32.6      66.0 / 32.6      f09
Largest step between adjacent tiles   3.2 / 3.8        3.2 / 3.8        f09
Tile power, workload at TT            6.96 mW          7.80 mW          s12
Top power with tiles and macros       145.0 mW         155.9 mW         s13
Static IR, sum of both levels         1.77% / 1.78%    1.99% / 2.00%    f09
Tile utilization (floorplan check)    60.7%            60.7%            c02
SLVT share, tile / top                14.3% / 8.9%     14.3% / 8.9%     c02
====================================  ===============  ===============  ======

Slacks are in ps; IR is VDD / VSS. The IR sums are those of
``make ir-sum`` on s12's and s13's reports. The top's hold slack of +4.3 ps at FF
is on the operand port (``s_axis_op_tdata[51]`` into ``input_data[51]``),
against +9.9 ps in release 1.4 (s11).

The flat setup miss at 1.2 GHz is on the same port: ``s_axis_op_tdata[113]``
into ``input_data[113]`` reads -3.5 ps in the flat session and +33.2 ps in
the top's sign-off, and nine more operand bits read between -2.2 and
-0.7 ps. Nothing in the path differs between the two sessions. The port
budget counts from the register nearest the mean clock arrival, and the
flat session takes that mean over the tiles' registers too, whose clock
arrives later; the views' comparison has marked this reference for three
releases (integration notes, section 3). At 0.937 ns the same path keeps
+100.5 ps flat. The check stays as it is and the miss is listed; the
stand-alone SDC that a chip reads is resolved on the top alone, as sign-off
resolves it.

Hold buffers and the top's global route, beside release 1.3 (a13, p04):

========================================  ===========  ===========
Figure                                    Release 1.3  Release 1.5
========================================  ===========  ===========
Top hold buffers (census)                 703          674 (a14)
Tile hold buffers (census)                542          532 (a14)
Of them on paths from input ports         338 / 354    449 / 386
Top global route, over-full edge tracks   68           67 (p06)
========================================  ===========  ===========

The checks of c02 passed on both routed levels: floorplan and scan with the
spare rules (tile 18 rules, top 28), the 16 operation-code copies in the
synthesized and routed tile and their two faults, the spare faults (8 at
each level), scan shift through 4 and 50 chains, the four-state check,
equivalence of each routed netlist with its RTL, and the pin comparison of
both abstracts with release 1.4's (316 and 703 pins). The top's abstract
lists the supply pins last, as release 1.3's did; release 1.4's, written
from a database read back from DEF, listed them first, so the comparison
notes the supply pins' order and judges their geometry.

The first try of the top's scan shift stopped at a clock inverter
(``CKINVDCx20``) that repair had put on ``scan_in[29]``'s net, which the
check did not follow; with clock inverters followed, all 50 chains shift
(commit ``8a90f19``). The floorplan check's scan-enable trace had the same
gap on one trial tile (t12b before the fix).

5 Mutants
=========

The tile's draw catches 29 of 30 and 17 of 20 in control at both grades,
with one mutant proved equivalent in each (s12); release 1.4's tile caught
30 of 30 and 19 of 20. The top's catches 28 of 30 and 18 of 20 (s13;
release 1.4: 28 and 19). The new survivors all lie in the reset and
write of the row copies:

- ``rst_n`` inverted in the copies' reset, in the tile's draw, and the
  reset value stuck at 0 in the top's. The copies load ``op_west`` every
  array clock, the array clock runs in reset, and ``op_west`` resets to
  IDLE, so after two reset cycles the copies hold IDLE either way, and the
  reset value is 0 already.
- Bit 2 of the copies' write address inverted, at the top. Every row copy
  is written with the same value in the same cycle, so exchanging rows 0 to
  3 with 4 to 7 changes nothing.

These were read from the mutants' descriptions and the RTL, not proved. The
bench is locked in this release, so no test was added; the earlier
survivors (``tile_reset_n`` of strip 7 stuck at 1 and the array clock
enable's reset term) stand as listed in the README.

6 What failed or went unrun
===========================

- Flat setup at 1.2 GHz, functional mode, SS: -3.5 ps on the operand port
  (section 4). Sign-off passes the same path by +33.2 ps.
- The first trial layouts were read against the floorplan check's
  utilization only after the flow's own report, which leaves the tap cells
  out (t11b: 60.4% there, 61.1% by the check).
- The placed trial top (g20) used release 1.4's tile views, not the views
  of the tile of section 3.
- The multiply stage was not restructured; SLVT and the synthesis settings
  closed it.
- A change of comment in the constraints sent the first record run's top
  back through the layout with its tile rebuilt, and the top's ``levels``
  check then found no tile run on the new GDS (byte-equal DEF, new GDS
  header). The four configurations were run again with ``--record`` on the
  rebuilt layouts (s13). The same rebuild showed that the spare stage was
  skipped when global placement came out the same; the flow now runs it
  again (commit ``f52d8af``).
- Shift-mode power was not analysed.
