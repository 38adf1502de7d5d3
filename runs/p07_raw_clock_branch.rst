p07: the raw-clock branch
=========================

1. Cause
--------

The branch of the tree that runs from the clock pin through buffers alone took 0.331 mW
in every cycle of all three runs of release 1.0 (run s09), 45 buffers for 81 sinks, a
third of the floor that p05 left. ``make logic-power`` lists its sinks by unit. Each is
given in the following table with the reason it was there and what this run did with it.

.. list-table:: Table 1. Sinks of the raw-clock branch
   :header-rows: 1
   :widths: 16 18 44 22

   * - Unit
     - Sinks in s09
     - Why it saw every cycle
     - After g21
   * - group gates
     - 7 gates (four channels, descriptor, front, reader)
     - each is the first gate of its group (specification, section 6.1)
     - 7 gates, unchanged
   * - crossbar
     - 9 gates (eight row gates, state gate)
     - enabled by the accept of stage A; a gate ahead of them opened at five of eight
       edges in the partial-load run and added a level to the longest path of the tree
       (p03)
     - 9 gates, unchanged
   * - dispatch
     - 5 gates (age, four grant registers), 4 flops
     - the gates hung on the clock with the dispatch; the flops hold whether each engine
       took a word in the cycle before, which decides every grant
     - 1 unit gate, 4 flops
   * - input
     - 8 gates (LLR, descriptor and queue entries), 17 flops
     - the ready, count and index flops see the port handshakes, which come in any cycle
       without notice; the entry gates followed them
     - 1 unit gate, 18 flops
   * - control
     - 5 gates (sweep, events, two counters, snapshot), 23 flops
     - three two-flop synchronizers (6 flops), the state machine, the handshake flags and
       the status levels, each of which reacts to a synchronized input or the pipeline in
       any cycle
     - 1 unit gate, 23 flops
   * - core reset synchronizer
     - 2 flops
     - sees the reset pin
     - 2 flops
   * - tracker
     - 1 flop (stage A valid)
     - clears in the cycle after a beat (specification, section 6.1)
     - 1 flop

The tree builder puts the delay that the sinks of a gate need ahead of the gate. Every
register-group gate on this branch therefore had a chain of its own, mostly single-fanout
BUFx4 cells, to sit in the skew window with the far groups: three chains for the input
gates, five for the control gates and four for the dispatch gates, about 4 uW for each
cell. The gates themselves open rarely (the control gates in under 0.5% of the cycles of
every run).

No enable for the ports, the synchronizers or the control flops comes early and
registered: the interface gives no valid a cycle ahead of a beat, and a synchronizer must
sample every cycle. No point of the tree with their latency lies outside a group gate
either, since the far groups' trees are all gated. These stay on the clock.

2. Change
---------

- g19: g18 (p06) with the dispatch's age matrix in ten blocks of two rows by two rows,
  each block behind a gate of its own on the raw clock, opened only when one of its row
  pairs gains a full word while the other holds or gains one.
- g21: g18 with a unit gate ahead of the register-group gates of the input, the control
  and the dispatch (specification, section 6.1, table 9), and the ten age blocks of g19
  behind the age gate, which stands behind the dispatch gate.

The unit gate's enable is the OR of the enables behind it, so it changes no load; the
testbench passes on both builds. p04 had tried age blocks on the raw clock (g07) and
found that they would pay only behind a gate of their own; g21 gives them one.

3. Figures
----------

Judged as in p06 at the clock-tree stage; f10 is g21 routed, with the threshold recovery
of p08, and judged on its final database with extracted parasitics, as the release is.

.. list-table:: Table 2. Builds of p07
   :header-rows: 1
   :widths: 8 8 8 8 8 10 18 8 8

   * - Build
     - Idle
     - Partial
     - Workload
     - Share
     - Raw-clock buffers
     - Insertion, skew
     - Setup
     - Hold
   * - g16
     - 0.549
     - 4.126
     - 9.938
     - 41.5%
     - 45, 0.339 mW
     - 390, 106 (estimated)
     - 14.5
     - 6.5
   * - g18
     - 0.608
     - 4.047
     - 9.984
     - 40.5%
     - 42, 0.404 mW
     - 411, 121 (estimated)
     - 14.0
     - 7.5
   * - g19
     - 0.836
     - 4.202
     - 10.254
     - 41.0%
     - 77, 0.540 mW
     - 412, 144 (estimated)
     - 13.4
     - 6.3
   * - g21
     - 0.421
     - 3.747
     - 9.631
     - 38.9%
     - 17, 0.209 mW
     - 371, 98 (estimated)
     - 22.2
     - 7.1
   * - s09 (routed)
     - 0.521
     - 4.078
     - 9.897
     - 41.2%
     - 45, 0.331 mW
     - 339.0, 76.2
     - 23.1
     - 7.4
   * - f10 (routed)
     - 0.355
     - 3.671
     - 9.551
     - 38.4%
     - 17, 0.204 mW
     - 323.7, 75.5
     - 20.0
     - 7.1

Setup and hold of the two routed rows are the flow's final report (s09's sign-off read
+28.3 and +7.1 ps). In g19 the dispatch flops fell from 0.130 to 0.038 mW in the partial-load run
(a from 0.84 to 0.38), but the ten block gates each got a delay chain on the raw clock,
which rose to 77 buffers and 0.540 mW. In g21 the branch holds 17 buffers for 67 sinks
(19 gates and 48 flops), and the dispatch flops keep g19's saving. The unit gates open in
the following share of the cycles of the partial-load and workload runs: the dispatch gate
0.307 and 0.438, the input buffer gate 0.209 and 0.557, the control gate 0.001 and 0.005.

4. Reading
----------

g21 is kept (RTL, specification sections 4.2 and 6.1): 2.6 points at the clock-tree stage
against g16, and the branch that moved by 0.07 mW from build to build is now 17 buffers. On
the routed block with threshold recovery (f10) the share is 38.4%, and insertion and skew
at SS fell to 323.7 and 75.5 ps. The crossbar's nine gates stay, for p03's reason. The
release layout keeps the threshold recovery with the floor of p08 (v03), at 38.49%.

5. Not checked
--------------

g19 was not routed, and its RTL is not kept. The estimated insertion and skew of the
clock-tree stage fail the limits on every build including g16, so only the routed rows
judge them. f10 was built at four and six threads; the release build runs at eight, and
its own figures are in its record.
