p01: idle and partial-load power
================================

1. Failure
----------

On the routed block of s02 (commit d0da6d6), the own power check (TT, extracted
parasitics, activity of the bench's runs on the final netlist, standard cells only)
gave::

    idle_power_share FAIL: 23.0% of full load against at most 15%
    partial_power_share FAIL: 57.3% of full load against at most 40%

The idle run spent 2.899 mW, of which the clock network took 2.26 mW: the clock pins of
the 544 entry and byte gates of the crossbar and their branches of the tree, and 354
flops on the raw clock (the dispatch's 128 select flops and the crossbar's 96 state
flops among them). In the partial-load run the tracker's rows 2 to 7, which QPSK leaves
unused, still took 0.38 mW, because their position state and stage fields loaded with
every beat.

2. Fixes
--------

Each crossbar row got a row gate ahead of its entry and byte gates, the crossbar state
and the dispatch select registers moved behind gates enabled when they can change, and
a tracker row that the modulation order leaves unused keeps its fields still (commit
0ca3d08). The review of that change found the tracker's word counts on the raw clock,
which now share one gate with the other common stage fields. The SRAM clock offset was
then set to 25 ps (commit 0d5a5ac) for the clock tree, see s03.

3. Figures
----------

The own check's figures on each routed build are given in the following table
(standard-cell power at TT, in mW).

=========================================  ========  ========  ========  ========  =========
Build                                      Workload  Idle      Partial   Idle      Partial
                                                                         share     share
=========================================  ========  ========  ========  ========  =========
f07, one gate level (s02)                  12.589    2.899     7.218     23.0%     57.3%
trial, row gates, state and select gates   11.661    1.218     5.710     10.4%     49.0%
trial, and unused tracker rows still       10.841    1.451     4.931     13.4%     45.5%
f08, and common stage gate                 10.717    1.265     4.773     11.8%     44.5%
=========================================  ========  ========  ========  ========  =========

Full-load power fell too, so each share improved less than its own figure. The idle
share now meets its limit; the partial-load share does not.

4. Open
-------

Partial load (one TRP, QPSK, input valid one cycle in four) is 44.5% against 40%. Its
window also holds the read-outs of its three code blocks at one word a cycle, about 16%
of its cycles, while the workload's window holds about 43% read-out. In the partial run
the clock network takes about 1.6 mW, sequential cells 1.4 mW and combinational cells
1.9 mW. Not tried yet: a gate ahead of each channel's engine and bank ports while they
are idle, a gate ahead of the input stages between beats, gating the dispatch age matrix
by row of the matrix, and a gate ahead of the reader outside read-outs.
