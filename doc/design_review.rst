.. ==========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ==========================================================================

=========================
Lamphun-GEMM plan review
=========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it.
A second reading of the plan added DR-10 to DR-12.
The revision to five columns per tile was reviewed in the same way, from the
requirements and the revised plan alone, and gave DR-13 to DR-17.
The interrupt of release 1.2 gave DR-18 to DR-21, the spare cells of
release 1.3 DR-22 to DR-26, the register-map revision of release 1.4 DR-27
to DR-30, and the speed grade of release 1.5 DR-31 to DR-34.
Each row below gives the failing case, its severity, the fix that the
specification now carries, and the testbench run (``+test=NAME``) or flow run
that covers it.
Rows whose cover is a layout or sign-off run are open until that run exists,
and the README lists them.

1 Findings on the plan
======================

The findings are listed in the table below.

=====  ========  ===================================================  =====================================================  =====================================
ID     Severity  Failing case                                         Fix                                                    Covered by
=====  ========  ===================================================  =====================================================  =====================================
DR-1   high      K = 8: the byte-11 pass is still in the array when   Waits are idle steps with the array running.           ``kvals`` (K = 1, 8, 15, 16, 47, 48,
                 flush 1 is due. Freezing ``array_en`` then stops     ``array_en`` falls only with no wave in flight, at     55, 56, 57, 64 back to back),
                 the wave at tile 4 and stale words reach the         least 16 cycles after the block's last operation       ``stall``
                 result memory.                                       code. Specification 4.3.
DR-2   high      The kit's 256x64 and 64x21 simulation views OR a     Each SRAM wrapper's macro has the project's own        ``clearbits``
                 write into the old word, and the 64x256 view is an   model: a write replaces the word, a read in a write
                 empty stub, so a second block reads stale bits.      cycle returns the old word, the output is unknown
                                                                      while the enable is low. Specification 5.
DR-3   high      A result port that registers ``m_axis_res_tready``   ``m_axis_res_tready`` drives the output register's     ``traffic`` (two seeds), ``stall``
                 sends beat 0 twice with tready held at 1, or loses   load enable in the same cycle, with a budget of
                 a beat when tready goes 1 then 0.                    489 ps less OCV. Specification 8.2.
DR-4   medium    At half rate the rows 0 to 3 beat of k + 1 would     A 224-bit holding register takes it until the last     ``traffic`` (random valid gaps and
                 overwrite the A staging while planes 2 and 3 of k    word of k is written. Specification 4.1.               back-pressure)
                 are still being written.
DR-5   medium    K = 8 back to back: block n + 1 loads before block   Compute of block n + 1 starts only after block n's     ``kvals``, ``stall`` (tready low for
                 n's readout ends and would overwrite the exponent    last result-memory read, drain shift and               1,000 cycles during readout)
                 memory and result words still to be read.            exponent-memory read. Specification 4.4.
DR-6   medium    With no register on A before tile 0, every tile      A passes one top register beside tile 0, so both       ``workload``, ``kvals``
                 multiplied A[k] by B[k-1].                           operands reach tile t's edge registers 2 + 2t
                                                                      cycles after the read. Specification 6.3.
DR-7   medium    The top's units add up to about 25,100 cells, and    The top's ceiling is twice the estimate. Macro hold    Cell count by unit at first
                 hold buffers at 2,099 macro inputs would add about   is met by an early macro clock branch (DR-10) and      synthesis (``runs/``); hold buffer
                 10,000 more.                                         delay cells. The first synthesis sets the size.        count after the clock tree (open)
DR-8   high      8 x 8 multipliers on this kit have missed 800 ps     Multiply budgeted at 850 ps, B registers split per     Trial placement at SS within 5% of
                 with stock mapping, so the multiply stage sets the   half column, carry-save product if needed, Vt mix      the period (``runs/``), SLVT share
                 clock.                                               from trial runs with SLVT under 35%.                   at each level
DR-9   medium    The IR-drop split rested on no power figure, and     Power estimate of about 150 mW. Split 0.75% for the    Sign-off ``ir`` at both levels with
                 a top fed from point bumps reads about 2.7%.         tile and 2.25% for the top, bumps as pad-sized         the workload's activity (open)
                                                                      sources on M9. Integration notes.
DR-10  high      A macro clock 60 ps later than its driving           The macros' clock branch runs about 60 ps earlier      Hold at every macro input at the
                 registers makes the data hold for 115 ps after the   than the registers that drive them. The time comes     fast corner after the clock tree
                 launch edge instead of 55 ps at all 2,099 macro      from the setup of the address, enable and write-data   (open)
                 inputs, doubling hold repair to about 20,000 cells,  paths. Specification 9.4.
                 and takes 60 ps from the B feed's setup.
DR-11  medium    A core reset after beat 300 of a 651-beat packet     The first beat after reset or after ``tlast`` is a     ``core_reset``, ``malformed``
                 leaves the port with no rule for the next beat:      header. A packet with K outside 1 to 64, a reserved
                 taken as a header, FP64 bits become K and the        header bit set, or ``tlast`` on the wrong beat is
                 engine runs past the old ``tlast`` or waits          discarded through ``tlast`` without a result and
                 forever.                                             sets ``EVENTS.MALFORMED``. Interface 2.2.
DR-12  medium    The order of rounding and underflow was open. With   V is rounded to 53 significant bits at an unbounded    ``specials`` (this case, directed),
                 K = 2, rows {2^-511, 2^-537}, column {2^-511,        exponent, and a rounded magnitude below 2^-1022        model checks
                 -2^-538} and E = -508, V = 2^54 - 2 gives a normal   gives zero with the sign of V. The case gives +0 and
                 number if rounded on the subnormal grid and zero     ``EVENTS.UNDERFLOW``. Interface 3.
                 otherwise.
=====  ========  ===================================================  =====================================================  =====================================

2 Findings on the five-column revision
======================================

The findings on the revision to five columns per tile are listed in the
table below.

=====  ========  ===================================================  =====================================================  =====================================
ID     Severity  Failing case                                         Fix                                                    Covered by
=====  ========  ===================================================  =====================================================  =====================================
DR-13  high      Two passages of the plan still placed the macro      The macro clocks run about 60 ps ahead of the          Sign-off ``slack`` of the top (hold
                 clocks about 60 ps after their driving registers.    registers that drive them, as built. The setup cost    at FF at every macro input), and the
                 The first beat of row k + 1 then changes the B       falls on the register-to-macro paths, and the B feed   hold-buffer count in the top's
                 staging about 20 ps after the edge that writes row   gains the time. Specification 9.4.                     placement report
                 k, inside a hold window of 115 ps at FF. Buffering
                 all 2,691 macro inputs would take about nine cells
                 each, some 24,000 cells in the top.
DR-14  medium    A full 7:1 select above each tile from the raw       The select is split at the keep-out, with a 4:1 over   Congestion map of the top's global
                 macro outputs sends 1,120 wires under the keep-out,  planes 0 to 3 west of it for the bits of tiles 4 to    route under the keep-out (picture in
                 because planes 0 to 3 lie west of it and 4 to 6      7, a 3:1 over planes 4 to 6 east of it for the bits    ``doc/``), and the B feed's worst
                 east. That is about 70% of the tracks there before   of tiles 0 to 3, and a 2:1 in each tile's slice. 320   setup path at SS
                 the clock trunk and the power vias.                  wires cross. The 4:1 and 3:1 are built from one
                                                                      partial for each staging channel. Specification 5.1.
DR-15  medium    With both 16.72 um memory columns facing east, the   The columns stand back to back with their pins         Floorplan check (macro orientation
                 west column's pin edge lies against the east         facing outward. The A macros are in the east column,   and pin sides), and detailed routing
                 column's M1 to M4 obstruction, and its 278 pins      pins toward tile 0, and the result and exponent        of the top with no violation at the
                 have no access.                                      macros in the west column, pins toward the readout     macros
                                                                      and normalizer. Specification 9.2.
DR-16  medium    Each A bit drives 40 loads in a tile, on the         If placement shows the multiply stage short, the A     Tile placement at SS within 5% of the
                 multiply stage that was already the tile's worst.    west-edge register of each row is duplicated first,    period, and the floorplan and scan
                 With the carry-save product as well, a tile would    one copy for columns 0 to 2 and one for 3 and 4. A     check (chain lengths)
                 hold about 3,090 flip-flops, 773 a chain on four     tile's chain count follows its flip-flop count at no
                 chains, over the limit of 700.                       more than 700 a chain. Specification 7.3.
DR-17  medium    The requirements name one 256 x 64 for the results   One fakeram_256x128 holds two columns a word at word   ``workload`` (K = 64 over all 40
                 and let only the block width and the B macros        20p + c/2, assembled by one 64-bit register from       columns), ``clearbits``
                 follow the column count. Bytes 6 to 13 of 320        consecutive drain cycles. The count stays at 13, and
                 results need 320 words, and a second 256 x 64        its power is taken as that of the two 256 x 64 whose
                 would bring the count to 14.                         capacity it replaces. Specification 1.1 and 5.2.
=====  ========  ===================================================  =====================================================  =====================================

3 Findings on the interrupt ECO
===============================

Section 12 of the specification, the event interrupt of release 1.2 made as
an ECO on release 1.1's routed top, was reviewed in the same way, from the
requirements and that section alone.
The findings are listed in the table below.

=====  ========  ===================================================  =====================================================  =====================================
ID     Severity  Failing case                                         Fix                                                    Covered by
=====  ========  ===================================================  =====================================================  =====================================
DR-18  high      The new cones of reg_rdata[5:0] and reg_err replace  Only the fillers that the new cells overlap stay       ECO sign-off ``frozen``, and
                 release 1.1 gates, and taking out every filler and   removed, the others are put back under their own       ``goals`` on cells_added,
                 filling again renames the fillers. Sign-off's        names, and only the gaps are filled. Each removed      cells_removed and cells_moved
                 frozen placement and logic then fail on each of      gate and filler is named under the ECO
                 them, and no start cell moved cannot be shown.       configuration's exceptions. Specification 12.2.
DR-19  medium    A keep list of outline, places and pins alone        Every item that sign-off can freeze is kept, and the   ECO sign-off ``frozen`` with every
                 either fails on what the ECO must change or leaves   port, pin, new sinks, new and removed instances and    item kept, ``make eco-skew-check``
                 the core_clk tree, the tiles' clock pins and the     the rewired chain end are listed by name.
                 core logic unguarded against the incremental route   Specification 12.2.
                 and repair.
DR-20  medium    The steps placed and routed the change but timed     The new flops hang on the leaf of the chain's old      ECO sign-off ``slack`` in func and
                 nothing. A new flop on a later leaf leaves the new   last flop. Setup and hold are repaired in both modes   shift at SS and FF, ``make eco-
                 scan hop short of hold at FF, and eight more sinks   with new buffers and sizes, and both modes are timed   timing``, ``make eco-scan-sim``
                 slow the chosen leaf.                                at SS and FF before the GDS. Specification 12.2.       through chain 49
DR-21  low       reg_irq was said to be 0 while the register domain   reg_irq falls at the edge at which the register        ``interrupt`` (reset cases, alone and
                 is in reset, but the kit's scan flops have no        domain enters reset, the third rising cfg_clk edge     with the core reset)
                 asynchronous clear, so it stays 1 until the          after cfg_rst_n falls or the first in test mode.
                 synchronized reset reaches it, up to three cfg_clk   Interface specification 4.4 and 5.2.
                 edges after cfg_rst_n falls.
=====  ========  ===================================================  =====================================================  =====================================

4 Findings on the spare cells
=============================

Section 13 of the specification, the spare cells and the next base layers
of release 1.3, was reviewed in the same way, from the requirements and that
section alone.
The findings are listed in the table below, and the runs named in the last
column are in ``runs/runs.csv``.

=====  ========  ===================================================  =====================================================  =====================================
ID     Severity  Failing case                                         Fix                                                    Covered by
=====  ========  ===================================================  =====================================================  =====================================
DR-22  high      The west logic is an inclusive placement region      A spare group inside a placement region joins that     Top detailed placement with the
                 until the clock tree, and the detailed placer        region's group of instances when it is created.        spares in (p02); the floorplan
                 refuses any cell outside its group. Groups created   Specification 13.2.                                    check's grid-point rule on the
                 there after global placement cannot be legalized,                                                           placed and routed top (c01, s10)
                 or land 10 to 14 um from their grid points.
DR-23  medium    A grid over the west logic, the feed strip and one   Three groups on the pin channel's centre line, two     The floorplan check's 25 um rule on
                 point a staging channel leaves the A register        over the memory columns, two in each staging           the placed and routed top (c01,
                 beside tile 0 38 um, cells over the memory columns   channel; the rule holds for logic cells, taps, end     s10)
                 up to 41 um and the corners of a staging channel     caps, fill and ties aside. Specification 13.2.
                 31 um from the nearest group.
DR-24  medium    The top's design file lists eleven bench runs; the   The top's design file lists all twelve runs.           Sign-off bench and gate simulation
                 twelfth, ``interrupt``, is only in the ECO's design                                                         on the rolled-in RTL and netlists,
                 file, which retires, so neither CI nor sign-off                                                             twelve runs (s10, CI)
                 would run it after the roll-in.
DR-25  medium    Every tile flop sits behind the array or drain       Each spare flop joins the clock net of the functional  The skew check over every core_clk
                 clock gate. A spare flop on core_clk ahead of the    flops around it, gated or not. Specification 13.3.     register pin, spares included
                 gates leads the gated sinks by part of the 198 ps                                                           (f07); the floorplan check's clock
                 insertion delay and fails the 100 ps skew limit,                                                            rule (c01)
                 and a fix that uses it as a pipeline stage
                 inherits the lead as a hold error.
DR-26  low       Legalized with the design, a group may move a        Each group is put on free legal sites at its grid      The floorplan check's grid-point and
                 micron from its grid point; the west logic's grid    point and fixed before the design is legalized,        25 um rules on the placed and routed
                 leaves 0.87 um of margin on the 25 um rule, and      within 0.5 um. The feed strip's 16 groups are evenly   layouts of both levels (c01, t09,
                 groups at each tile's quarter points leave the       spaced. Specification 13.2.                            s10)
                 point over each channel 25.9 um away.
=====  ========  ===================================================  =====================================================  =====================================

5 Findings on the register-map revision
=======================================

Section 14 of the specification, the revision of ``ID`` made as a
metal-only fix on release 1.3's routed top, was reviewed in the same way.
The findings are listed in the table below, and the runs named in the last
column are in ``runs/runs.csv``.

=====  ========  ===================================================  =====================================================  =====================================
ID     Severity  Failing case                                         Fix                                                    Covered by
=====  ========  ===================================================  =====================================================  =====================================
DR-27  high      The spare stage leaves dont_touch on every spare     The connection list clears the flag on each used       The fix's stage on the rebuilt start
                 gate, tie cell and tie net, and the rebuilt start    spare and on both tie nets of its group, names each    (e04); the stage with one flag left
                 database keeps the flags. The database refuses to    change, reconnects and sets the flags again. The       set stops at its first pin (e05);
                 disconnect or connect a pin of such a cell or net,   stage stops with a non-zero status on any refused      sign-off ``frozen`` and ``equiv``
                 so the fix stops at its first connection.            connection. Specification 14.2.                        (s11)
DR-28  low       The sketch of eleven cells needs five NOR2, and the  The netlist holds NOT R and the decode of              The floorplan check's ``spare_used``
                 two groups beside the register port hold four.       ``address_q[7:4]``, so the fix takes five cells of     rule and the list of used spares by
                                                                      ``spare_w05`` (one NAND2, two NOR2, the AOI22 and an   group and kind (e05)
                                                                      INV), with the group's TIEHI left free. At most 16
                                                                      spares may be used. Specification 14.2.
DR-29  medium    The detailed router moves neighbouring wires and     The touched nets are routed on M2 to M4 in a scratch   Sign-off ``frozen`` with the layers
                 clock trunks whatever their wire type or             session in which every other net is special, and       and ``nets_rerouted`` (s11);
                 dont_touch, while sign-off's frozen clock tree       their wiring is spliced into the patched DEF. V4 and   ``slack`` at FF in both modes (s11);
                 compares cells, places and sinks only, and the top   M5 to M9 are frozen layers, and a goal allows 13       the mask list (e05)
                 holds +10.1 ps of hold at FF.                        rerouted nets. Specification 14.3.
DR-30  low       No file of release 1.3 records the top DEF's hash,   ``flow/lamphun_gemm_eco/start.sha256`` holds the       The start check in the fresh-clone
                 so a hash taken from the fix's own first rebuild     SHA-256 of the DEF of a rebuild of commit 486d4b5 in   release run (r07); the check on a
                 would only compare that rebuild with itself.         a clone of its own, which r06 showed equal to the      DEF with one changed line (e05)
                                                                      signed-off layout.
=====  ========  ===================================================  =====================================================  =====================================

6 Findings on the speed grades
==============================

The findings on the 1.2 GHz speed grade of release 1.5 (specification,
section 15) are listed in the table below, and the runs named in the last
column are in ``runs/runs.csv``.

=====  ========  ===================================================  =====================================================  =====================================
ID     Severity  Failing case                                         Fix                                                    Covered by
=====  ========  ===================================================  =====================================================  =====================================
DR-31  high      The plan's fallback for the multiply stage, a        The carry-save product is not used in this release.    Utilization and chain lengths in the
                 carry-save product register, adds about 16 flops a   Every change to the tile must fit in about 39 um2 and  floorplan and scan check on the
                 cell, some 640 a tile (about 250 um2 of scan         about 340 flops. The multiply stage is closed with     placed and routed tile; the LEF pin
                 flops). The routed tile already uses 60.1% of its    SLVT, sizing and the synthesis settings, or the        comparison with release 1.4
                 4,389 um2 core, so the 61% ceiling leaves about      grade's miss is listed. Specification 15.5.            (c02, s12)
                 39 um2 and the tile would reach about 66%. Its 4
                 chains of at most 700 hold 2,454 flops, so 640 more
                 need a fifth chain, which widens the tile's and the
                 top's scan ports and breaks the drop-in pins.
DR-32  medium    The plan let the outline grow within the goals if    The outline, the pin places and the tile places stay   Sign-off ``goals`` on die_area_um2 in
                 closure needed area. Any growth moves the tile's     release 1.4's, with no exception. A closure that       all four configurations; the LEF pin
                 east and north pins and shifts tiles 1 to 7 at the   needs more than 61% is listed as a miss with its       comparison of both levels with
                 top, so the pin comparison with release 1.4 fails,   figures. Specification 15.4.                           release 1.4's (c02, s13)
                 and the 1.067 GHz parts, which share the layout,
                 leave their slot as well.
DR-33  low       The eight per-row copies of the operation-code       Synthesis keeps every register unmerged, and the       The count of operation-code registers
                 register have the same D input, clock and enable. A  copies are counted in the synthesized and the routed   in each tile, which fails on a
                 synthesis that folds equivalent registers turns      netlists. dont_touch is not used, because a            netlist with the copies merged
                 them back into one register driving all 40 cells,    dont_touch sink stops the clock tree builder.          (c02)
                 and equivalence checking passes either way.          Specification 15.5.
DR-34  low       Sign-off's bench runs at the design file's clock,    The grade's design files                               Sign-off ``power`` and ``ir`` in the
                 and the workload's toggles per second set the        (``designs/lamphun_tile_1200.json`` and                1.2 GHz configurations, with the
                 power. Judged with the 1.067 GHz design file, the    ``designs/lamphun_gemm_1200.json``) give core_clk at   bench's printed period of 0.833 ns in
                 data nets of the 1.2 GHz grade switch at 89% of      0.833 ns, so sign-off's bench, gate simulation and     the workload run's log; the project's
                 their real rate, and the IR checks and the IR sum    power run at the grade's clock. The bench takes its    IR sum from those reports
                 are judged on power that is too low. The tile's      period from that setting, and its checks do not        (s12, s13, f09)
                 0.75% share is the likeliest to hide a miss.         change. Specification 15.6.
=====  ========  ===================================================  =====================================================  =====================================

7 Findings on the full sign-off of the 1.2 GHz grade
====================================================

The findings on release 1.6 (specification, section 9.4, and the release
record) are listed in the table below, and the runs named in the last
column are in ``runs/runs.csv``.

=====  ========  ===================================================  =====================================================  =====================================
ID     Severity  Failing case                                         Fix                                                    Covered by
=====  ========  ===================================================  =====================================================  =====================================
DR-35  high      The tiles' registers were about 58 ps late at SS by  The lead is read from the tile's extraction by its     The flat mean arrivals at SS and FF
                 the plan's reckoning. A lead read from the tile's    own flow (231.2 ps at SS, 127.4 ps at FF) and the      before and after (k01, k07); flat
                 extraction removes the constant and the derate, but  top's clock stage reads it; the 190 ps constant is     setup at SS at both grades (f10)
                 the taps were tuned on estimates, so the flat        gone. The estimates' share was 6.3 ps, the constant's
                 reference would still miss the 5 ps target.          30.2 ps and the derate's 11.0 ps. Closing the aim on
                                                                      extraction needs early branches (DR-36), which were
                                                                      not kept, so the tiles stay 17.9 ps late at SS;
                                                                      listed as clock_alignment. Specification 9.4.
DR-36  medium    A tap buffer only makes a tile pin later, while the  Early branches from the trunk are written into the     The tile clock stage's log of each
                 fix needs the pins earlier; doing it with buffers    tile clock stage and were run (k02 to k05): every pin  pin's untrimmed arrival against its
                 alone delays all of the top's sinks.                 landed 35 ps ahead of its aim, but only with the tree  aim (k02 to k06); skew over the top
                                                                      asked for the tiles 60 ps early, which made the top's  and tiles (f10); the macro paths'
                                                                      tree 82 ps deeper and cost the operand port its hold   setup in sign-off (s15)
                                                                      at the top. They are off in the release layout, whose
                                                                      leaves land 33 to 42 ps after the aim; listed as
                                                                      tile_clock_margin.
DR-37  medium    One lead taken at SS holds at FF only if the tile's  The stages are RVT buffers, as in the tile's root      Flat hold at FF in both modes at both
                 pin-to-register path and the top's lead segment      path. The top's own tree below the tiles' branch       grades (f10); the FF rows of the
                 scale alike from SS to FF.                           points shrank to 0.70 (SLVT) or 0.63 (LVT) against     mean-arrival tables (k01, k07)
                                                                      the tile's 0.55, since its long wires do not shrink
                                                                      (k02, k03). The release layout is 2.5 ps early at FF
                                                                      and its flat reference 1.9 ps early (k07); flat hold
                                                                      at FF is judged on that.
DR-38  low       Accepting the IR script when it reads below sign-    The shift drop is put on sign-off's scale by the       Shift IR on sign-off's scale at both
                 off and then holding its shift figure to the full    ratio of sign-off's functional drop to the script's    levels and the sum, with the ratios
                 share lets a miss pass.                              for the same layout, per rail, and a ratio outside     (sp01 to sp03; the release run's
                                                                      0.8 to 1.25 fails unless explained; data toggle on     shift steps)
                                                                      half the edges (100 MHz at 5 ns).
DR-39  low       A combinational equivalence run with matched         The bench resets the core at random points of random   Sign-off mutants at both levels with
                 registers reports a difference for reset mutants     blocks and checks the next block bit for bit, in the   the new tests (m01 to m04); the
                 whether or not an output changes.                    top's and the tile's runs. The eight survivors still   listed survivors in a copy of the RTL
                                                                      pass every run, as none changes an output of the top.  (m05); bounded proofs (m07)
                                                                      Five are proved for 48 cycles under the top's drive
                                                                      of a tile; three proofs did not finish. Listed as
                                                                      mutant_bench and reset_proofs.
=====  ========  ===================================================  =====================================================  =====================================

8 Findings on both grades signed off in full
============================================

The findings on release 1.7 (specification, sections 7.3 and 9.4, and the
release record) are listed in the table below, and the runs named in the
last column are in ``runs/runs.csv``.

=====  ========  ===================================================  =====================================================  =====================================
ID     Severity  Failing case                                         Fix                                                    Covered by
=====  ========  ===================================================  =====================================================  =====================================
DR-40  high      The trim aligns each tile at SS only, so each        The tile's tree is the tile's own: SLVT gates over     The tile's ratio at placement and on
                 tile's FF offset is the lead times the difference    LVT branches and leaves, 155.1 ps at SS and 97.8 ps    its extraction (tc05); the flat
                 of the two trees' FF-to-SS ratios. With the stock    at FF, a ratio of 0.631 on the extraction and 0.626    mean-arrival tables at SS and FF
                 tile ratio of 0.551 against the top's 0.62, the      at placement. The top's registers were measured at     (k11 to k21, release run r10); flat
                 tiles are about 14 ps early at FF, the flat          0.615 to 0.660, and the rest of the offset comes       hold at FF in both modes at both
                 reference 7.5 ps early and the operand port's flat   from the top's own branch to the stages (DR-41).       grades (r10)
                 hold at FF below zero.                               Each tile and the flat reference land within 5 ps of
                                                                      the top at SS and at FF; the 5 ps target binds at FF
                                                                      in the check too.
DR-41  medium    Stages at the tile's ratio make the whole lead       Measured, the top's branch to the stages shrinks to    The alignment check's table of each
                 carry the ratio error; at 0.551 that is -14.2 ps     0.70 to 0.74, not 0.62, so stages at the top's ratio   tile's path at both corners, with
                 against -11.4 ps with stages at 0.62.                left the tiles 6 to 10 ps late at FF (k11). The        the stages' cells and ratios (k11,
                                                                      stages take the difference: each tile's threshold is   k21); the FF row of the
                                                                      set on estimates, and on the routed top each stage's   mean-arrival table (r10)
                                                                      threshold is chosen from the flat session's
                                                                      measured effect of each change (k18, k20), which
                                                                      moves no route. The stages then measure 0.54 to
                                                                      0.63.
=====  ========  ===================================================  =====================================================  =====================================
