r03 to r05: repair and the regions
==================================

1. Runs
-------

r03 placed with the labels of r02's fix and had no timing repair before the
trial global route, since placement no longer buffers. r04 added
``repair_timing`` after placement, let new cells join the region of their
neighbours and dropped the regions after legalization. r05 drops the regions
right after global placement, so that repair and legalization act on cells
that the regions have already placed.

2. Figures
----------

The figures of the three runs are given in the following table (trial
global route, slow corner, ideal clocks).

=====  ===============  ===============  ================  =======================
Run    Place WNS (ps)   Route WNS (ps)   Route TNS (ps)    Overflow
=====  ===============  ===============  ================  =======================
r03    --               -1103.83         -409889.11        805 tracks, 744 edges
r04    -249.63          -200.17          -10202.01         1978 tracks, 1793 edges
r05    0.00             -112.61          -3733.90          553 tracks, 504 edges
=====  ===============  ===============  ================  =======================

In r04, repair reached -41.026 ps, and legalization lost the rest by pulling
its buffers into the regions. In r05 the worst path of the trial route runs
from ``u_desc_unit.active_fs[6]`` to ``u_row_tracker.g_row[7].position[1]``
(-112.61 ps), 25 cells of logic inside the west band. The tightest area is
the west edge of the dispatch box, (37.6, 109.4) um, at 111%.

3. Open
-------

The west band holds 38,117 of the labelled cells over its full height of
220 um, and the input pins spread over the whole west edge, so the tracker's
paths are long. Gathering the west pins near the spine and giving the west
units the head of the spine were not tried. The baseline r00, without
regions, had -9.13 ps at the trial route, so r05 is behind it there; the
flow recovers this after the tree (f05).
