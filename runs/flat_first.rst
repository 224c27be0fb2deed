.. ==========================================================================
.. flat_first.rst : first flat timing, skew and IR sum across the levels
.. ==========================================================================

==========================================
Run f01: flat timing, skew and IR sum
==========================================

The project's own checks across the hierarchy were run on the routed top of
run s01 with its sign-off parasitics, and on the tile as sign-off extracted
it, read once for each of the eight instances (``make flat-timing
skew-check ir-sum`` with ``FLAT_TOP_SIGNOFF`` pointing at that run).
Each mode and corner ran in an OpenSTA session of its own.
A later flow-extracted layout of the top (02:23) was timed in functional
mode as a cross-check.
All three checks fail on this data, each for a design reason.

1 Flat timing
=============

The worst slack of each session is listed below, in ps.

==========  ======  =====  ======================  ======================
Session     Setup   Hold   top to tile setup/hold  tile to top setup/hold
==========  ======  =====  ======================  ======================
func SS     -38.9   17.6   -20.5 / 17.6            190.8 / 270.1
func FF     137.9   4.8    137.9 / 4.8             474.3 / 108.0
shift SS    293.6   17.6   -- / 17.6               -- / 270.1
shift FF    584.3   4.8    -- / 4.8                -- / 108.0
==========  ======  =====  ======================  ======================

The hop between tiles keeps 489 ps of setup and 54 ps of hold at worst.
The functional misses at SS are port paths (``m_axis_res_tready`` into the
readout buffer's count, ``scan_in[19]`` into a tile's scan input) and top
registers into the tiles.
Flat, the mean clock arrival that the port budgets count from takes in the
tiles' 15,920 registers, which sit later than the top's, so the reference
moves from 532.8 to 600.9 ps.
The top alone, timed by the tile's Liberty view, meets these paths
(+29.2 ps in s01).

2 Skew across the levels
========================

The spread of core_clk arrivals over every register of the top and the
tiles, and the largest step between adjacent tiles' clock pins, are listed
below.

=================  ======  ====================  ======================
Layout             Corner  Spread (at most 100)  Tile step (at most 15)
=================  ======  ====================  ======================
s01                SS      196.9 ps              19.0 ps
s01                FF      97.3 ps               12.9 ps
flow, 02:23        SS      184.9 ps              9.6 ps
flow, 02:23        FF      88.6 ps               9.0 ps
=================  ======  ====================  ======================

At SS the tiles' registers arrive at about 636 to 650 ps against the top's
mean of 498 ps.
Each tile pin is placed 60 ps ahead of the top's mean, and the tile's own
tree adds about 198 ps at SS, so the tiles' registers sit about 140 ps
late.
Balancing the tiles' registers with the top's needs the pins about 200 ps
ahead, which moves time from the top-to-tile paths to the tile-to-top
paths and changes the port budgets' reference.
That is the next work on the top's clock.

3 IR sum
========

The tile's drop is 0.171% on VDD and 0.190% on VSS.
With the top's 3.42% and 3.35% of s01, the sums are 3.59% and 3.54%
against 3%.
The check was seen to pass on reports with the top at 2.1 and 2.2%, and to
fail with the tile at 0.91%, with an unreadable figure and with a missing
report.
