r01: placer buffers outside every region
========================================

1. Run
------

The floorplan was kept and regions were added before global placement, one
for each channel (its engine and the bank ports of its two banks), the east
band (reader), the west band (input, weighting, tracker, crossbar,
descriptor unit, control), a dispatch box at the head of the spine and the
APB corner. Cells were found by the module names that synthesis gives them.

2. Failure
----------

Detailed placement stopped::

    [INFO GPL-0019] Utilization:                    85.442 %      (dispatch)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 1785.234 um^2 (+612220.00%)
    [ERROR DPL-0036] Detailed placement failed, 3288 sites short: fixed cells, blockages and regions leave too few where these cells may stand.

Global placement stalled at an overflow of 0.2841. The 1,785 um2 of buffers
that timing-driven placement added belong to no region, and the placer kept
them out of every region, so they were packed into the free middle of the
spine. The dispatch box of 16 um was 85% full.

3. Fix
------

Global placement runs without its own buffering (``-keep_resize_below_overflow
0``), the dispatch box is 32 um wide (24 um of the west band and 8 um of the
spine head), and each channel has a mouth of 16 um that reaches 8 um over
the ends of its two SRAMs. r02 followed.
