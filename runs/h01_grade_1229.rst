h01 to h06: the 1,228.8 MHz grade from trial placement to the handshake mends
=============================================================================

1. Trial placement (h01)
------------------------

The RTL of release 1.4, copied into ``grade_1229/rtl`` unchanged (commit 42dcd5d, checked by
``make grade-check-start``), was synthesized and placed at 813.8 ps with scan, clock gates,
5% OCV and 30 ps of setup uncertainty, in the outline of release 1.4 (``make grade-place``,
8 threads). Synthesis gave 57,476 cells (release 1.4: 57,388), and the placed database
holds 70,498 components with taps and port buffers. The placement report reads as follows.

.. code-block:: text

   wns max -52.19
   tns max -421.18
   worst slack min -12.52

The failing endpoints were grouped by unit and by start and end register with
``grade_1229/flow/endpoints.tcl`` and ``scripts/endpoint_classes.py``. Twenty endpoints
failed, in the classes of the following table.

=====================================  =====================================  =====  ========  =====
Start register                         End register                           Count  Worst ps  Depth
=====================================  =====================================  =====  ========  =====
``u_llr_input.llr_data_index``         ``u_llr_weight.weighted_register``     6      -52.2     20
``u_desc_unit.pending_ncb``            ``u_desc_unit.k_numerator``            5      -50.4     23
``u_row_tracker.head_weight``          ``u_llr_weight.weighted_register``     7      -42.4     20
``u_row_tracker.before_fill``          ``u_row_tracker.stage_words``          1      -6.9      18
``u_desc_unit.state``                  ``u_desc_unit.third_product``          1      -2.5      19
=====================================  =====================================  =====  ========  =====

The weighting paths multiply, round, compare and saturate in one cycle, and the offset
numerator multiplies Ncb by a constant and loads the divider in one cycle. The paths from
the weighting register into the crossbar had 170.3 ps to spare, and the engines' loop and
the reset cone did not fail. The fixes are those of specification section 11.1.

2. RTL fixes (h02)
------------------

The weighting register holds the rounded product and the saturation follows it, and the
scaled numerator is registered a cycle ahead of the divider's load. Neither adds a cycle
on the data path. Placed again in the same outline, the worst endpoint moved from -52.2 to
-21.6 ps, within the 5% of the period (40.7 ps) set for the RTL. The classes left below
the 41 ps mark were these.

=====================================  =====================================  =====  ========
Start register                         End register                           Count  Worst ps
=====================================  =====================================  =====  ========
``u_row_tracker.to_fill``              ``u_row_tracker.stage_words``          6      -21.6
``llr_tvalid`` (port)                  ``u_llr_input.llr_data_index``         1      -17.9
``u_desc_unit.k_state``                ``u_desc_unit.k_scaled_ncb``           9      -11.1
``u_desc_unit.pending_fs``             ``u_desc_unit.pending_np``             3      -3.4
``u_desc_unit.state``                  ``u_desc_unit.third_product``          4      -3.0
=====================================  =====================================  =====  ========

The review of section 11 then found that the tenth bit of each weighting lane only
repeated the ninth (design review, finding 59), and the register was cut to nine bits.

3. Outline and first route (h03)
--------------------------------

The grade's floorplan (``grade_1229/flow/floorplan.tcl``) sizes the core from its own
netlist at 46% and places every pin where release 1.4's abstract has it. The netlist of
h02 gave 3,805 sites, a core of 205.47 x 220.05 um and a die of 209.79 x 224.37 um, aspect
1.071, with the west band 65.6 um wide. The SRAM rows, channels, spine, clock entry and
the rule of the bump array are those of release 1.4, and the bump array gives the same
feed points, since the die grew by 1.89 um to the east. No cause in the congestion map or
the paths called for another change. The route ended with 0 violations, and the routed
repair reached +1.1 ps of setup in the flow's extraction. The threshold recovery stage
then stopped on two slews of 226 ps that its swaps had stretched, so the grade's copy of
the stage returns a swap that drives a slew or load violation.

4. First full pass without spares (h04)
---------------------------------------

With nine bits a lane and the slew guard, the flow reached GDS in 5.5 minutes at 8 threads
with 0 route violations, setup +6.98 ps and hold +7.03 ps in the flow's extraction, and a
final area of 22,315 um2. Synthesis gave 59,363 cells. Its sign-off run was started on
this database, but the spare stage's scripts had entered the grade's flow folder in the
meantime, and a rebuild of the views started a rebuild of every stage at 4 threads, which
rewrote the database from 12:43 to 12:48 while the sign-off read it. The checks that ran
after that read a database other than the one the run started on, so the run is not used
for any figure here. It ended with 26 passed and slack and mutants failed, in the same
classes as h05.

5. First full pass with spares (h05)
------------------------------------

The spare stage (``grade_1229/flow/spares.tcl``, stage ``4_1_spares``) runs between the
clock tree and the route. It plans the clusters from the clock tree database by the rules
of release 1.3, with release 1.3's mix, and added 704 cells in 44 clusters, 88 of them
flops, at most 5.3 um from their cluster centres, with no existing cell moved. It fixed the
eight revision pairs beside the read data registers of ID bits 0 to 7 (0.30 to 0.57 um
away), created the tie-high twins that synthesis had dropped, and put back on its bit net a
read path pin that placement's tie repair had given a tie cell of its own, so that every
bit flips by metal. The whole flow took 6.5 minutes at 8 threads: 0 route violations,
setup -0.12 ps and hold +10.03 ps in the flow's extraction, area 22,472 um2, DEF
``e813f52c944f9dc4...``, GDS ``60de59938235924a...``. The netlist of h05 set the outline at
RTL freeze: 3,826 sites, core 206.60 x 220.05 um, die 210.924 x 224.37 um (47,325.0 um2),
46.0% starting utilization, aspect 1.065.

``signoff run signoff/harq_combiner_1229.toml --record`` on h05 took 88 minutes at 8 jobs
and ended as follows. The pending rows of its three failed checks were added after the run
had started, so it read none of them.

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 2650 s
           fail setup/func/SS: -0.010466 ns (at least 0), u_buffer_reader.reserved[1]$_SDFF_PP0_/QN
                to g_channel[2].u_channel_gate.u_icg/ENA; 8 of 27379 endpoints miss, by 0.02555 ns in all
           fail setup/shift/SS: -0.078803 ns (at least 0), rst_n to u_buffer_reader.head_data[7]$_SDFF_PP0_/D;
                163 of 27386 endpoints miss, by 8.179 ns in all
   ERROR equiv        5 of 6 items passed, 467 s
           error registers: 48 of 12841 registers' next states are undecided: spare_c01_flop1,
                spare_c03_flop0, spare_c04_flop0, spare_c06_flop1, spare_c07_flop0 and 43 more
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL harq_combiner_1229 (not signed off): 25 passed; failed: mutants, equiv, slack

The failing checks fall in four classes, each now under its row in ``signoff/pending``.

- Functional setup, -10.5 ps on 8 endpoints. The flow's own extraction read -0.12 ps, so
  its repair stopped about 10 ps short of the sign-off's figure. The endpoints lie on the
  reader's reservation and the channel clock gates' enables.
- Scan shift setup, -78.8 ps on 163 endpoints. The bound of one core period from the raw
  reset pins covers, in shift mode, the path through the reset bypass and the core's reset
  tree to the flops' D pins. The layout times the functional mode only, where ``scan_mode``
  holds the bypass off, so no step repairs it. At 904 ps the same paths had the margin.
- Equivalence, 48 spare flops undecided, the class of release 1.3's 46 (a 'tool:' row).
- Mutants, 25 of 30, the five survivors of release 1.1, which the own proofs
  (``*_1229``) prove on the grade's RTL (a 'tool:' row).

Every other check passed, among them bench (16 of 16, throughput 993 words a thousand
cycles, latency 11 cycles, 23 with the bank conflict), coverage (99.6% of lines and
branches), gatesim (24 of 24), crossings, rtl, lvs, drc (102 of 506 windows), routing,
electrical, clocks, power (31.76 mW at TT) and ir (1.85% VDD, 0.91% VSS).

6. Own checks on h05
--------------------

``make grade-checks``, ``make grade-check-lef``, ``make grade-check-spares`` and ``make
grade-check-revision`` ran on the final database of h05 with the views of ``make
grade-views``. Their results are given in the following table.

====================================  ===========================================  ======
Check                                 Result                                       Verdict
====================================  ===========================================  ======
Scan shift                            8 chains, 12,856 flops, at 100 MHz           pass
Four-state reset, RTL and netlist     0 of 23 control bits unknown, ID 0x48510200  pass
                                      at a 0.4069 ns half period
Clock insertion and skew              332.7 ps and 87.5 ps at SS                   FAIL
SLVT share                            5.2% of 74,520 cells                         pass
Flops behind clock gates              99.4% of 12,856                              pass
Idle and partial load                 4.5% and 39.0% of 11.678 mW                  pass
Floorplan and scan targets            46.0%, aspect 1.065, pins, chains, layers    pass
Bump sources                          table matches the M9 straps                  pass
LEF ports                             448 pins on release 1.4's edges, in order    pass
Spares                                704 present, pins as planned, one row point  FAIL
                                      28.02 um from a cluster (28 allowed)
Revision                              reads 0x48510200, every bit flips by metal   pass
IR drop at every bump phase           worst 1.92% VDD, 1.54% VSS of 72 solves      pass
====================================  ===========================================  ======

The skew comes from the spare stage. Its flops hang on leaf nets of the finished tree, and
the latest pin, ``spare_c19_flop1/CLK``, is one of them, so the tree must take the spare
flops before it balances. The row point that misses the cluster reach lies on the east edge
between the planned centres of c26 and c44. Both are listed with their figures, and their
fixes are part of the grade's closure.

7. What was not run
-------------------

A second build at 8 threads, from the commit that fixed the outline at 3,826 sites, wrote
the same ``6_final.def`` (``e813f52c944f9dc4...``), so the grade's database repeats. The equivalence
group's 48 spare flops were not grouped one by one as release 1.3's were. DRC ran on the
default draw of windows only. The SRAM views are typical only, so every figure that rests
on them is an estimate.

8. The handshake mends (h06)
----------------------------

The grade's RTL takes the two mends of ECO 4: the four status synchronizers of the register
file take no APB reset, and an abandoning FIRST keeps the set it had when ABANDONED was
raised. Its bench is ECO 4's with the grade's ID, so it carries the handshake tests, which
fail on the grade's RTL before the mend and pass after it.

The first build of the mended RTL stopped in the spare stage:

.. code-block:: text

   spares: 1 pins of the read path put back on their revision bit nets
   Error: spares.tcl, 126 spares: neither tie cell of revision bit 1 drives a load

Synthesis now reads five revision bits (1, 3, 5, 6 and 7) through an inverter, and the
placement's repair folded each inverter and its tie-low cell into a tie-high cell, so the
bit no longer came from the cells that a metal change flips. The grade's floorplan stage
now marks each bit's net and the 17 cells on those nets as kept from repair, and the second
build ran to the end at 8 threads:

.. code-block:: text

   floorplan: 17 cells on the revision bit nets kept from repair
   spares: 0 pins of the read path put back on their revision bit nets
   spares: 8 bit cells created, revision 0x00 read from the tie cells
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report gives setup +4.88 ps and hold +8.75 ps. The sign-off's timing
groups alone ran on it (``signoff run signoff/harq_combiner_1229.toml --only
slack,clocks,electrical``), and both modes now meet setup:

.. list-table:: Table 5. Timing of h05 and h06 (sign-off, SS)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - h05
     - h06
   * - Setup, functional mode
     - -10.5 ps
     - +2.3 ps
   * - Setup, scan shift
     - -78.8 ps
     - +65.5 ps
   * - Hold, worst corner
     - +9.9 ps
     - +8.2 ps
   * - clocks and electrical groups
     - pass
     - pass

The worst shift path is still ``rst_n`` through the reset bypass, now to
``u_buffer_reader.head_data[47]``. The gain was not traced to one cause: the netlist and
the placement both changed with the RTL, and the layout still times the functional mode
only. The two slack rows of the pending list were removed, since nothing fails under them.
The final DEF of h06 has the hash ``08a7a04139aff49b...``.

The own checks then ran on h06 (``make grade-views``, ``make grade-checks``, ``make
grade-check-spares`` and ``make grade-check-revision``), as given in the following table.

====================================  ===========================================  ======
Check                                 Result (run h06)                             Verdict
====================================  ===========================================  ======
Scan shift                            8 chains, 12,855 flops, at 100 MHz           pass
Four-state reset, RTL and netlist     0 of 23 control bits unknown, ID 0x48510200  pass
Clock insertion and skew              337.0 ps and 82.2 ps at SS (78.2 ps without  FAIL
                                      derates)
SLVT share                            4.7% of 74,941 cells                         pass
Flops behind clock gates              99.4% of 12,855                              pass
Idle and partial load                 4.4% and 38.9% of full load                  pass
Floorplan and scan targets            chains, layers, outline                      pass
Bump sources                          table matches the M9 straps                  pass
Spares                                pins as planned; a row point outside the     FAIL
                                      channels 29.32 um from a cluster (29
                                      allowed)
Revision                              reads 0x48510200, every bit flips by metal   pass
====================================  ===========================================  ======

The latest clock pin is now a crossbar data flop and the earliest an SRAM clock pin, so the
skew no longer comes from a spare flop. Both misses stand under their rows in
``signoff/pending``. The whole sign-off (beyond its timing groups) and the IR phases were
not run on h06, so the grade's figures for them are those of h05, on the RTL before the
mends.
