.. ==========================================================================
.. tile_trial.rst : first synthesis and placement of the tile
.. ==========================================================================

===========================
Run t01 and t02: tile trial
===========================

The tile was synthesized at SS with the RVT, LVT and SLVT libraries, 937 ps,
28 ps of setup uncertainty and 5% derate, and then placed through detailed
placement with every flip-flop swapped to its scan twin and four chains
stitched.
Clocks are ideal, since no tree is built yet.

1 Figures
=========

The figures of both runs are listed below.

========================  ==============  ==================
Figure                    t01 synthesis   t02 placement
========================  ==============  ==================
cells                     12,724          13,960
flip-flops                1,990           1,990 (scan)
clock gates               2               2
cell area                 1,830 um2       --
core                      --              47.52 x 80.73 um
utilization               --              54.1%
SLVT share                12.0%           5.0%
worst setup slack at SS   -22 ps          +46.2 ps
========================  ==============  ==================

The synthesis figure of -22 ps is the synthesis timer's own, with a wire
load by fanout and no repair.
The placed figure is OpenSTA's at SS after placement and repair.

2 Worst paths
=============

The multiply stage is the worst at placement, as the plan expected
(design review DR-8), and it meets the period.

================================================================  ======  ========
Path                                                              Stages  Slack
================================================================  ======  ========
``b_low_rows[27]`` to ``row[0].column[3].mac.product[14]``        23      +46.2 ps
``op_accumulate[0]`` to ``row[5].column[1].mac.accumulator[25]``  22      +54.2 ps
edge inputs to edge registers                                     --      +94 ps
edge registers to edge outputs                                    --      +169 ps
================================================================  ======  ========

The accumulate path arrives at 812 ps, against the plan's 350 ps, because
one operation-code register drives the select of all 32 cells.
It still meets the period, so the RTL is kept as it is.

3 Size
======

The tile has 12,724 cells at synthesis, about half of the plan's 24,000.
The 32 cells hold 13,206 of the 13,625 cells of the netlist that the flow
synthesizes, and registers take 32% of the area.
The outline is therefore 49.6 x 82.9 um instead of the plan's 53 x 90 um.
The choice of ``COLUMNS_PER_TILE`` is recorded in columns_per_tile.rst.
