s04: make signoff from a clean clone, and RTL freeze
=====================================================

1. Run
------

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 6077aa1, with an
empty build folder and 8 threads, in 52 minutes: synthesis, floorplan, grid, scan,
placement, clock tree, routing, ECO, fill, GDS, views and pictures, then the whole
sign-off, the own checks on the final database and the bad-input test of each own
check. Its closing lines::

    SIGNOFF PASS harq_combiner: 27 passed; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults, record
    make[1]: *** [scripts/checks.mk:59: checks] Error 1
    power failed the bad input, as expected
    layout:       build/harq_combiner/6_final.def, build/harq_combiner/6_final.odb, ...
    make: *** [flow/flow.mk:131: signoff] Error 1

``make signoff`` exits 1 because one own check fails (section 3). The lock check was not
applicable in the clone, which lies outside the project's working tree; ``signoff
lock`` in the working tree gave LOCK PASS on the same files, and run s03 passed it.

The stages rebuilt the layout of s03 bit for bit: the synthesized netlist, the placed,
clock-tree and final DEFs have the same SHA-256 as those of s03's build (for example
``6_final.def`` efd22583af09...). The figures written with ``--record`` equal those of
s03, so ``runs/signoff.csv`` did not change.

2. Sign-off groups
------------------

An excerpt of ``build/harq_combiner/signoff.log``, with the seconds into the run::

    PASS  bench        16 of 16 items passed, 91 s
    PASS  crossings    7 of 7 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  lvs          7 of 7 items passed, 540 s
    PASS  slack        36 of 36 items passed, 940 s
    PASS  corners      11 of 11 items passed, 940 s
    PASS  power        4 of 4 items passed, 1525 s
    PASS  routing      6 of 6 items passed, 1652 s
    PASS  gatesim      24 of 24 items passed, 1661 s
    PASS  ir           2 of 2 items passed, 1789 s
    PASS  drc          3 of 3 items passed, 2011 s
    PASS  clocks       16 of 16 items passed, 2087 s
    PASS  mutants      2 of 2 items passed, 2112 s
    figures: ... setup_slack_ns=0.017448 hold_slack_ns=0.008708 power_mw=28.712 ...

3. Own checks
-------------

From ``build/harq_combiner/checks.log``::

    scan_shift pass: 8 chains, 12667 flops, shift at 100 MHz on 6_final.v
    reset_x_rtl pass: 0 of 23 control output bits unknown after reset
    reset_x_netlist pass: 0 of 23 control output bits unknown after reset
    clock_tree pass: insertion 331 ps against at most 350 ps, skew 69 ps against at
        most 80 ps, worst over corners ss, tt, ff
    slvt_share pass: 6.0% of 69861 standard cells against at most 28%
    gated_flop_share pass: 98.8% of 12667 flops behind clock gates against at least 90%
    idle_power_share pass: 11.3% of full load against at most 15%
    partial_power_share FAIL: 44.2% of full load against at most 40%
    checks failed: check-power

The floorplan figures (aspect ratio 1.081, starting utilization 0.460) passed as well.
``build/harq_combiner/test_checks.log`` shows each of the five own checks failing its
bad input, as expected.

4. RTL freeze
-------------

The RTL is frozen as it stands at commit 6077aa1, the commit that this run built; its
last change is commit 0ca3d08 (p01). The core outline, 203.58 x 220.05 um in a die of
207.90 x 224.37 um, is fixed with it. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

The partial-load miss is open at freeze. Run p02 shows that it follows from the idle
floor, two thirds of which is the ungated clock tree, and that meeting 40% needs a new
clock-gating plan across the units; that would be an RTL change with p02 as its reason.
