p06: where the partial-load share goes, and data that changes between beats
===========================================================================

1. The share by part
--------------------

Release 1.0 (run s09) ended at a partial-load share of 41.2% against the limit of 40%.
The power breakdown of its final database (``make power-breakdown CHECK_STAGE=6_final``)
gives each part's standard-cell power in the three runs, its own ratio a of partial-load
to workload power above the idle floor, and the points of the share that it holds (its
partial-load power over the workload's total of 9.897 mW). The parts are given in the
following table, in mW at TT.

.. list-table:: Table 1. The partial-load share of run s09 by part
   :header-rows: 1
   :widths: 40 10 10 10 10 10

   * - Part
     - Idle
     - Partial
     - Workload
     - a
     - Points
   * - logic and repair buffers
     - 0.083
     - 1.858
     - 4.321
     - 0.42
     - 18.8
   * - clock tree behind gates
     - 0.019
     - 0.528
     - 1.728
     - 0.30
     - 5.3
   * - crossbar flops
     - 0.002
     - 0.384
     - 1.028
     - 0.37
     - 3.9
   * - clock tree, raw-clock branch
     - 0.331
     - 0.331
     - 0.331
     - --
     - 3.3
   * - combine engine flops
     - 0.001
     - 0.234
     - 0.575
     - 0.41
     - 2.4
   * - bank port flops
     - 0.000
     - 0.136
     - 0.315
     - 0.43
     - 1.4
   * - dispatch flops
     - 0.006
     - 0.128
     - 0.150
     - 0.85
     - 1.3
   * - reader flops
     - 0.000
     - 0.094
     - 0.203
     - 0.46
     - 0.9
   * - input flops
     - 0.023
     - 0.093
     - 0.205
     - 0.39
     - 0.9
   * - tracker flops
     - 0.003
     - 0.093
     - 0.580
     - 0.16
     - 0.9
   * - clock gates
     - 0.015
     - 0.085
     - 0.238
     - 0.31
     - 0.9
   * - weighting flops
     - 0.000
     - 0.073
     - 0.174
     - 0.42
     - 0.7
   * - control, register file, reset synchronizer, descriptor
     - 0.040
     - 0.038
     - 0.046
     - --
     - 0.4
   * - total
     - 0.521
     - 4.078
     - 9.897
     - 0.38
     - 41.2

The work of the two runs fixes a lower bound on a. In their power windows the partial-load
run takes 0.208 beats a cycle and reads out in 16.5% of its cycles, and the workload takes
0.559 beats a cycle and reads out in 43.3% (the activity files' ``llr_tvalid`` and
``soft_tvalid``). Both ratios are 0.37 to 0.38, so a part whose power follows its work
has a of about 0.37, and the floor then has to stay under 0.44 mW for 40%. Parts above
0.37 do work between the beats that a full stream does not.

The flat logic has no unit names, so ``make logic-power`` (new with this run) gives each
logic cell the units of the first registers that its output reaches. On the s09 database
it names the logic into the weighting register (0.201 mW, a = 0.57), into the engines
(0.402 mW, a = 0.51), into the bank ports (0.112 mW, a = 0.70) and into the reader
(0.114 mW, a = 0.52). On the clock-tree database of the same layout (g16, section 3),
summed per cell, the power above a = 0.372 came to 0.215 mW, and the largest items were the LLR entries into the weighting register (88 uW), the crossbar
entries into the engines' E1 registers through the dispatch multiplexers (75 uW), and
stage A valid into the crossbar's address, mask and byte data (39 uW).

2. Cause
--------

The input keeps two LLR entries and reads the one at its read index. Once the last beat
has been taken the read index points at the entry written next, which holds the beat
before the last. Between the beats of a partly loaded stream the 16 lanes of weighting
logic therefore changed twice for every beat, to that stale beat and back to the new one,
where a full stream changes them once. The dispatch clears each engine's grant register
in the cycle after a grant, so its 155-bit multiplexer output returns to zero between
grants, and the crossbar writes its word registers through logic that ANDs every term
with the beat's accept, so its write data returns to zero between beats.

3. Builds
---------

Each build ran from synthesis to the clock-tree stage and was judged there with the power
check on that database, as in p03 (``make check-power power-breakdown CHECK_STAGE=4_cts
POWER_IDEAL_CLOCK_PS=``). g16 is release 1.0's layout (run s09) judged the same way.
Every RTL change passed the 16 bench runs (``--only lock,design,bench``) before its build.

- g17: the beat data selected by a flop that stays on the entry read last while the
  buffer is empty, and each engine's grant register held after the grant, with a valid
  flop of its own.
- g18: the beat-data select of g17 alone.
- g20: g18 with the crossbar's write address, mask and byte select formed without the
  accept, which then enables only the writes and the clock gates.

4. Figures
----------

Power is in mW at TT and the share is of the workload's standard-cell power. Setup and
hold are the clock-tree stage's worst slacks in ps at SS and over both corners. Insertion
and skew are the own clock check on the clock-tree database with placement estimates,
which read 51 ps and 30 ps above the routed figures on g16; the routed figures of the
build that went on are in p07.

.. list-table:: Table 2. Builds of p06 against release 1.0
   :header-rows: 1
   :widths: 8 9 9 9 9 18 10 10

   * - Build
     - Idle
     - Partial
     - Workload
     - Share
     - Insertion, skew (estimated)
     - Setup
     - Hold
   * - g16
     - 0.549
     - 4.126
     - 9.938
     - 41.5%
     - 390, 106
     - 14.5
     - 6.5
   * - g17
     - 0.548
     - 4.165
     - 9.851
     - 42.3%
     - --
     - --
     - --
   * - g18
     - 0.608
     - 4.047
     - 9.984
     - 40.5%
     - 411, 121
     - 14.0
     - 7.5
   * - g20
     - 0.607
     - 4.153
     - 10.030
     - 41.4%
     - 386, 112
     - 8.8
     - 6.6

In g18 the logic into the weighting register fell from 0.210 to 0.117 mW in the
partial-load run and its a from 0.57 to 0.30, and the input logic from 0.080 to 0.059 mW.
The logic as a whole fell from 1.880 to 1.701 mW. The idle floor rose by 0.059 mW only
because the tree builder gave the raw-clock branch 42 buffers at 0.404 mW against 45 at
0.339 mW in g16, with no change there in the RTL.

Holding the grant (g17) made it worse: the logic into the engines rose from 0.395 to
0.566 mW in the partial-load run. A held grant points at a crossbar entry that is free
again and is refilled byte by byte while the engine waits, and every refill now passes
the multiplexer. Forming the crossbar's write data without the accept (g20) did the same
in the crossbar: its logic rose from 0.563 to 0.664 mW, because the free-slot allocation
behind the write select changes whenever a word leaves, between beats as well.

5. Reading
----------

g18 is kept (RTL, specification section 6.1): 1.0 point of the share for one flop. g17's
grant hold and g20 are not kept; in both the value that returned to zero was the quieter
one. The raw-clock branch moves by 0.07 mW from build to build without a change of the
RTL, more than most single causes here, so it is taken up next (p07).

6. Not checked
--------------

The builds were not routed or signed off, and their insertion and skew are placement
estimates, which fail the limits on every build including g16. The beat and read-out
rates come from the activity files of release 1.0's power check. g17's and g20's RTL is
not kept.
