s05: sign-off with the new M9 straps, IR drop from the bumps
============================================================

1. Run
------

``make signoff SIGNOFF_ARGS=--record`` ran in the working tree at commit 6bf78e3, with an
empty build folder and 8 threads: synthesis to GDS, views and pictures, the whole
sign-off, the own checks on the final database and the bad-input test of each own check.
It is the layout of run i02 (2 um M9 straps every 20 um on each net) and the first
sign-off that feeds IR drop from the bump array rather than from the whole M9 straps
(i01 to i02: IR drop from the bump array). Its closing lines::

    SIGNOFF PASS harq_combiner: 28 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults, record
    make[1]: *** [scripts/checks.mk:60: checks] Error 1
    bump_sources failed the bad input, as expected
    make: *** [flow/flow.mk:131: signoff] Error 1

``make signoff`` exits 1 because one own check fails, partial-load power (section 3), as
in s04. It took 60 minutes: synthesis to GDS 4, views and pictures 1, the sign-off 40,
the own checks and their bad-input tests 15. A CI dry run on a clean clone shared the
machine for 12 of the sign-off's minutes.

The RTL and the flow up to the grid are those of s04 (RTL freeze at 6077aa1): the
synthesized netlist and the placement are the same (the COMPONENTS section of
``3_place.def`` is unchanged). The routing changed with the grid (``6_final.def``
753bad3baeb8...), so every figure that rests on it was measured again. ``--record`` wrote
the new figures into ``runs/signoff.csv``: setup slack 17.4 to 36.3 ps, hold slack 8.7 to
7.8 ps, power 28.71 to 28.81 mW, wire length 810,163 to 820,594 um, cell area 10,762.3
to 10,775.2 um2.

2. Sign-off groups
------------------

An excerpt of ``build/harq_combiner/signoff.log``, with the seconds into the run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  crossings    7 of 7 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  equiv        6 of 6 items passed, 336 s
    PASS  lvs          7 of 7 items passed, 652 s
    PASS  grid         7 of 7 items passed, 685 s
    PASS  slack        36 of 36 items passed, 1116 s
    PASS  corners      11 of 11 items passed, 1116 s
    PASS  power        4 of 4 items passed, 1356 s
    PASS  routing      6 of 6 items passed, 1674 s
    PASS  gatesim      24 of 24 items passed, 1756 s
    PASS  ir           2 of 2 items passed, 1952 s
            note: static, with ideal supplies: VDD at the 50 points of power.sources;
            VSS at the 90 points of power.sources
    PASS  drc          3 of 3 items passed, 2170 s
            note: the deck ran on 97 of the die's 483 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2304 s
    PASS  clocks       16 of 16 items passed, 2415 s

Items from ``build/signoff/harq_combiner/report.json``::

    setup/func/SS   0.036309 ns, u_desc_unit.remainder[0]$_DFFE_PP_/QN to
                    u_desc_unit.chain[14]$_DFF_P_/D
    hold/func/FF    0.007812 ns, u_row_tracker.g_row[3].stage_addr[22]$_DFF_P_/QN to
                    u_row_tracker.g_row[2].stage_addr[21]$_DFF_P_/SI
    drop/VDD        1.4983 % (at most 2), 10.5 mV at rebuffer46096 (4.428, 10.53)
    drop/VSS        0.72457 % (at most 2), 5.07 mV at clkbuf_leaf_0_clk (44.766, 76.68)
    lines           99.196 % (at least 90), 864 of 871 covered
    branches        99.296 % (at least 90), 423 of 426 covered
    mutants/all     86.667 % (at least 85), 26 of 30 caught
    mutants/control 90 % (at least 70), 18 of 20 caught

The worst hold path is a scan shift path between two flops of the row tracker, and it
is the same in the functional mode, where ``scan_en`` is free in the timing. The IR
figures equal those of run i02 on the same DEF.

3. Own checks
-------------

From ``build/harq_combiner/checks.log``::

    scan_shift pass: 8 chains, 12667 flops, shift at 100 MHz on 6_final.v
    reset_x_rtl pass: 0 of 23 control output bits unknown after reset
    reset_x_netlist pass: 0 of 23 control output bits unknown after reset
    clock_tree pass: insertion 338 ps against at most 350 ps, skew 75 ps against at
        most 80 ps, worst over corners ss, tt, ff (late arrivals with the SDC's derates)
    slvt_share pass: 8.7% of 70061 standard cells (taps, fillers and macros left out)
        against at most 28%
    gated_flop_share pass: 98.8% of 12667 flops behind clock gates against at least 90%
    idle_power_share pass: 11.5% of full load against at most 15%
    partial_power_share FAIL: 44.4% of full load against at most 40%
    bump sources: PASS: the [power] table of signoff/harq_combiner.toml matches the
        straps of build/harq_combiner/6_final.def

The floorplan figures passed (aspect ratio 1.081, starting utilization 0.460, placed
0.473). Standard-cell power at TT was 10.689 mW at full load, 1.232 mW idle and
4.748 mW at partial load. ``make power-breakdown CHECK_STAGE=6_final`` gives the same
picture as run p02: an idle floor of 1.232 mW, 0.790 mW of it the ungated part of the
clock tree, and a = 0.372, so that the share meets 40% only with a floor of 0.445 mW.
``build/harq_combiner/test_checks.log`` shows each of the six own checks failing its bad
input, as expected.

4. What changed against s04
---------------------------

The grid is the only input that changed, and placement is the same, yet the clock-tree
stage already gave a different result: in ``4_cts.def`` cells stand in other places
(the first, ``_058743_``, one row lower), and 84 more cells than in s04. With s04 rebuilt
at 6077aa1 (``6_final.def`` efd22583af09..., as in s04), the SLVT cells after routing
were 4,209 there against 6,088 here. The cause in the clock-tree stage was not traced.

The new layout moved the clock figures: insertion 331 to 338 ps and skew 69 to 75 ps,
inside their limits with 12 and 5 ps to spare; the SLVT share rose from 6.0% to 8.7%,
far under its 28%. Setup gained 19 ps and hold lost 1 ps. The partial-load share rose
from 44.2% to 44.4%. The picture of the routed block was ``runs/final.png``, which now shows the block of the
latest release.
