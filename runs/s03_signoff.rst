s03: sign-off of the block as it stands
=======================================

1. Run
------

The whole sign-off ran with ``--record`` on the routed block built from commit
0d5a5ac (run f09: the row gates of p01, the SRAM clock pins 25 ps early and the tree's
skew bounded at 40 ps), with 8 threads, in 34 minutes::

    SIGNOFF PASS harq_combiner: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Its figures are in ``runs/signoff.csv``. It judges LVS by tracing the GDS's metal and
vias to the cells' pins (the kit has no LVS deck), runs the DRC deck on a sample of the
die's windows, and takes the SRAM's timing and power from its typical-only views, so
figures that rest on them are estimates. IR drop is fed from the block's M9 pin
shapes.

2. Figures
----------

The main figures of the run are given in the following table.

======================================  ==========================
Figure                                  Value
======================================  ==========================
Setup slack, func, SS                   +17.4 ps
Hold slack, func, FF / SS               +8.7 ps / +29.6 ps
Clock latency (mean, SS) / skew         283 ps / 42 ps
Port skew                               16.6 ps
Synthesized cells / placed cells        56,412 / 69,861
Registers                               12,667
Core                                    203.58 x 220.05 um
Utilization after routing               49.6%
Power, workload, TT                     28.71 mW (SRAMs 18.85 mW)
Static IR drop                          0.72% (5.0 mV)
Router violations / DRC violations      0 / 0
Lines / branches covered                99.2% / 99.3%
Mutants caught, all / control           86.7% / 90.0%
Workload, latency                       993 words per 1,000 cycles, 11 cycles
======================================  ==========================

3. Own checks
-------------

``make checks CHECK_STAGE=6_final`` on the same layout gave::

    clock_tree pass: insertion 331 ps against at most 350 ps, skew 69 ps against at
        most 80 ps, worst over corners ss, tt, ff (late arrivals with the SDC's derates)
    slvt_share pass: 6.0% of 69861 standard cells ... against at most 28%
    gated_flop_share pass: 98.8% of 12667 flops behind clock gates against at least 90%
    idle_power_share pass: 11.3% of full load against at most 15%
    partial_power_share FAIL: 44.2% of full load against at most 40%
    reset_x_rtl pass: 0 of 23 control output bits unknown after reset
    reset_x_netlist pass: 0 of 23 control output bits unknown after reset
    scan_shift pass: 8 chains, 12667 flops, shift at 100 MHz on 6_final.v
    FLOORPLAN CHECK PASSED

The partial-load miss stands in ``signoff/pending``; run p01 gives its cause and what is
not tried yet. The block is therefore not signed off at every target.

4. Not run
----------

``make signoff`` was not run from a clean build folder in one piece; its stages, this
sign-off and ``make checks`` were each run with the same commands.
