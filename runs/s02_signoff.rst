s02: whole sign-off passes
==========================

1. Run
------

The whole sign-off ran with ``--record`` on the routed block built from commit
d0da6d6 (run f07: the fixes of s01, the reset of the soft-bit output register
and the SLVT clock tree), with 8 threads, in 31 minutes::

    SIGNOFF PASS harq_combiner: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Its figures are in ``runs/signoff.csv``. The notes that limit what was judged::

    PASS  lvs   note: asap7 has no LVS deck: the GDS's metal and vias were traced
                to the cells' pins, and no device was extracted
    PASS  slack note: paths that touch fakeram_256x128 are estimates: the timing
                views are typical only
    PASS  ir    note: static, with ideal supplies: VDD over its 5 pin shapes on M9;
                VSS over its 5 pin shapes on M9
    PASS  drc   note: the deck ran on 97 of the die's 483 windows; --seed draws others
    PASS  power note: the power of fakeram_256x128 is only what Liberty and
                power.macro_mw state, if anything, so power and IR drop are estimates

2. Figures
----------

The main figures of the run are given in the following table.

======================================  ==========================
Figure                                  Value
======================================  ==========================
Setup slack, func, SS                   +25.4 ps
Hold slack, func, FF                    +7.0 ps
Clock latency (mean, SS) / skew         249 ps / 49 ps
Port skew                               25.5 ps
Synthesized cells / placed cells        56,716 / 68,918
Registers                               12,667
Core                                    203.69 x 220.05 um
Utilization after routing               49.4%
Power, workload, TT                     30.69 mW (SRAMs 18.85 mW)
Static IR drop                          0.75% (5.3 mV)
Router violations / DRC violations      0 / 0
Lines / branches covered                99.2% / 99.3%
Mutants caught, all / control           86.7% / 90.0%
======================================  ==========================

3. What is not judged here
--------------------------

The project's own checks measure the targets that sign-off does not. On this
layout (``make checks CHECK_STAGE=6_final``) the scan shift, four-state reset,
clock tree (SS: 306.3 ps insertion, 78.2 ps skew with the SDC's derates), SLVT
share (7.9%), gated-flop share (97.0%) and floorplan checks passed, and both
power shares missed: idle 23.0% and partial load 57.3% of the workload's
standard-cell power. Record p01 follows those two. IR drop was judged with the
block's M9 pin shapes as sources, not with a source point under each bump of
the planned 40 um array.
