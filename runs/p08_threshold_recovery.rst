p08: leakage of the logic, threshold recovery on the routed database
=====================================================================

1. Cause
--------

Leakage runs in every cycle of the idle, partial-load and workload runs alike, so a cut
of it lowers the partial-load share as the floor does, by about 0.6 points for each 0.1
mW. On release 1.0's final database (run s09) the standard cells leaked 0.100 mW at TT in
the idle run, 0.081 mW of it in the logic. At TT an SLVT cell of the kit leaks about 11 nW
averaged over its input states, an LVT cell 1.1 nW and an RVT cell 0.12 nW (the Liberty
views' ``leakage_power`` groups). The 4,133 SLVT cells (6.0% of the cells) held about
half of the leakage. Timing repair puts SLVT and LVT cells where a path needed them at the
time of the repair, and many of those paths end with slack to spare once the block is
routed.

2. Change
---------

A threshold recovery stage runs on the routed and repaired database (``flow/vt_recovery.tcl``,
between the ECO stage and the final stage; specification, section 7.4). It takes the
logic cells in LVT or SLVT, leaving out flops, clock gates, the cells that drive a clock
pin and the cells that the layout keeps as they are. In six passes, from large slack to
small, it swaps each cell whose worst path through it has the pass's setup slack: SLVT to
LVT from 250 ps down to 35 ps, and LVT to RVT from 400 ps down to 80 ps. After each pass
the cells of that pass on paths below a floor go back, in rounds whose window widens by
5 ps a round, because a swap also changes the input load on its neighbours' paths. The
stage stops with an error if setup ends below the floor or hold below 5 ps, or on any
slew, capacitance or fanout violation, and otherwise writes the database that the final
stage fills. The flavours share one footprint and pin layout, so no wire moves.

The floor was first a fixed margin of 10 or 20 ps. In the stage as kept it is 35 ps or
1 ps below the worst slack that the routed repair left, whichever is lower, so that the
stage does not spend the setup margin that the repair left.

3. Figures
----------

v01 and v02 ran on the routed database of s09 with fixed margins of 10 and 20 ps. f10 is
the routed build of g21 (p07) with the 20 ps margin, and v03 the same layout with the
floor as kept, which is the layout of release 1.1. The power of v01 and v02 is taken with
s09's activity files and extracted parasitics, and that of v03 with f10's, which stay
valid because the logic and the wires are unchanged; with the same files the unchanged
database gives the figures of s09's power breakdown to 1 uW. Power is in mW at TT. Setup
is the flow's worst slack at SS and the sign-off's (``--only slack``) where it ran, hold
the flow's worst over both corners, in ps.

.. list-table:: Table 1. Threshold recovery
   :header-rows: 1
   :widths: 14 8 8 8 8 10 20 12 8

   * - Database
     - Idle
     - Partial
     - Workload
     - Share
     - Leakage (idle run)
     - Cells swapped
     - Setup, flow and sign-off
     - Hold
   * - s09
     - 0.521
     - 4.078
     - 9.897
     - 41.20%
     - 0.100
     - --
     - 23.1, 28.3
     - 7.4
   * - v01, margin 10 ps
     - 0.470
     - 4.004
     - 9.795
     - 40.87%
     - 0.048
     - 3,464 SLVT, 4,098 LVT
     - 10.1, --
     - 7.4
   * - v02, margin 20 ps
     - 0.474
     - 4.008
     - 9.801
     - 40.90%
     - 0.052
     - 3,163 SLVT, 3,967 LVT
     - 20.5, --
     - 7.4
   * - g21 routed, no stage
     - --
     - --
     - --
     - --
     - --
     - --
     - 24.2, 35.9
     - 7.1
   * - f10, margin 20 ps
     - 0.355
     - 3.671
     - 9.551
     - 38.44%
     - --
     - 5,384 SLVT, 3,375 LVT
     - 20.0, 13.2
     - 7.1
   * - v03, floor 23.2 ps
     - 0.365
     - 3.685
     - 9.573
     - 38.49%
     - 0.073
     - 4,729 SLVT, 1,771 LVT
     - 23.3, 26.5
     - 7.1

The stage halves the leakage of the standard cells on s09 and takes 0.07 to 0.10 mW off
the partial-load and workload runs, 0.3 points of the share. The dynamic power of the
swapped cells falls a little too. The SLVT share fell from 6.0% of the cells in s09 to
2.2% in f10. Hold does not move, since a slower cell only adds to it, and the clock tree's
cells keep their flavour, so insertion and skew are unchanged by the stage. No slew,
capacitance or fanout violator was reported.

The flow's timing and the sign-off's disagree by several picoseconds on single paths. On
f10 the flow held every path at 20.0 ps, but the sign-off found a path from the
descriptor unit's active configuration to the tracker's ``fs_minus_step`` at 13.2 ps,
against 35.9 ps on the same layout before the stage. The floor that keeps the flow's worst
slack within 1 ps of what the repair left costs 0.05 points of the share against f10 and
gives 26.5 ps at sign-off.

4. Reading
----------

The stage is kept with the floor (v03). It still spends 9.4 ps of the sign-off's setup
slack on release 1.1's layout, because its timing is the flow's and not the sign-off's;
the setup slack of release 1.1 is 26.5 ps against 28.3 ps on release 1.0's own layout.

5. Not checked
--------------

The LVT cells of the clock tree were not swapped, nor were flops, whose clock-to-output
and clock pin load the tree was balanced on. Cells on paths with 20 to 35 ps of slack
keep SLVT. The leakage figures are at TT; the SS leakage, about seven times higher, is not
a target.
