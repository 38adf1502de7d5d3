s01: first whole sign-off
=========================

1. Run
------

The whole sign-off ran once on the routed block built from the RTL of commit
e58fa4b (the flow of f05 with the reset synchronizer's bypass gate) and the
configuration of commit f545065, with 8 threads. It took
31 minutes and ended::

    SIGNOFF FAIL harq_combiner (not signed off): 23 passed; failed: gatesim, rtl,
    crossings, slack, electrical, record; not applicable: frozen, antenna, rebuilt,
    levels, faults

lock, size, design, structure, bench, coverage, mutants, equiv, placement, lvs,
grid, macros, parasitics, corners, power, ir, routing, drc, exceptions,
constrained, clocks, sdc and goals passed.

2. Failures and fixes
---------------------

Each failing item, its cause and the fix that followed are given below.

crossings::

    fail synchroniser/u_apb_regs.cfg_req_flag: u_core_ctrl.readout_level to
    u_apb_regs.u_readout_sync.sync_meta: stage 1 of 2 (...sync_meta) must feed one
    flip-flop of its own clock and nothing else, and feeds scan_out[7], ...sync_stable

Scan chain 7 ended on the first stage of a status synchronizer. Stitching now
follows each first stage by its second stage by name as well as by trace, and
moves a chain's cut past a first stage (commit 35cb3ed). An earlier failure of
the reset scheme on 147 endpoints had come from synthesis folding the scan
bypass of the reset synchronizer into an OA222 with a consensus term; the raw
pin now enters one AND cell of its own (commit e58fa4b).

electrical::

    fail port_buffers: 25 ports meet logic with no buffer or pad between:
    apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 20 more

Every switching port now gets a buffer beside its pin after scan stitching
(commit 5672da9).

slack::

    fail setup/func/SS: -0.22499 ns (at least 0), u_desc_unit.record_row_start[5]$_DFF_P_/QN
    to u_row_tracker.g_row[0].position[11]$_DFF_P_/D; 143 of 25961 endpoints miss,
    by 8.612 ns in all

The row start went through a compare and the position adder in the cycle of the
take. The tracker now copies the row starts beside its rows while a record waits
and converts them in the next cycle; the reader's last word, the next worst path
(-150 ps at the trial route), is formed from its own copy of Ncb (commit
60b1df0).

gatesim::

    fail synth/test=workload: fails from seed2, seed3: BENCH FAIL, after: ERROR [core
    cycle 319, apb cycle 28] STATUS after reset is 0000000a, expected only CORE_READY

From a random start the core left reset while the APB request flop still held
its power-up value, and captured it. The core now arms its capture only after it
has seen the request low (commit 6ff585d).

rtl and record failed because the RTL changed while the run went on, and
because ``runs/signoff.csv`` did not exist yet.

3. Figures
----------

The run's figures::

    bench_llr_words_per_kcycle=994 bench_output_latency_cycles=11
    bench_output_latency_bank_conflict_cycles=23 synth_cells=54779 die_area_um2=45992
    core_area_um2=44156 cell_area_um2=10418 wire_length_um=8.8333e+05 power_mw=30.197
    period_ns=0.904 setup_slack_ns=-0.22499 hold_slack_ns=0.003375
