f05: routed block
=================

1. Run
------

The placement of r05 and the clock tree of c05 were routed: global route
with repair at both corners, detailed route, the ECO step on extracted
wires, fill and the final database. Signals use M2 to M7, and the 7 trunk
nets of the clock tree carry a rule of double width and spacing on M6 and
M7.

2. Figures
----------

The figures of each step are given in the following table (setup at SS,
hold over SS and FF, in ps).

==========================  =========  =========  ==========================
Step                        WNS        Hold       Other
==========================  =========  =========  ==========================
Clock tree (placement)      0.00       5.22       2,210 hold buffers
Global route, repaired      -26.21     9.31       466 tracks on 463 edges
Detailed route, extracted   0.00       8.91       0 violations
ECO                         0.00       8.91       nothing left to repair
Final, after fill           0.00       8.91       check_drc: 0 violations
==========================  =========  =========  ==========================

The clock group's setup slack at SS is 8.36 ps and its hold slack at FF 8.91
ps. Global-route repair added 2,238 hold buffers, mostly on scan shift paths.
The design area is 21,850 um2 (49%).

3. Sign-off
-----------

The whole sign-off ran on this layout. At the time of writing, structure
failed on 49 unread inputs (``apb_paddr[1:0]`` and upper bits of
``apb_pwdata``) that the configuration does not list, and crossings failed
on seven entries whose names match no crossing of the layout. lock, size,
design, bench, coverage, equiv, placement, lvs, rtl and grid passed. The
remaining groups are read from ``build/signoff/harq_combiner/report.json``.
