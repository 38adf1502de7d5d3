e04: ECO 4, the configuration handshake mends, metal only on release 1.4
=========================================================================

1. Cause and fix
----------------

Two defects of release 1.4 lost a configuration that software had been promised. The four
status synchronizers of the register file took the APB domain's reset, so in the first
APB cycle after a reset ended STATUS read 0 and a COMMIT was accepted over a pending set.
An abandoning FIRST read ``waiting_flag`` only after its 256-cycle clear sweep, so a set
captured during the sweep served the abandoned FIRST's block. The bench patch of ECO 4
(``eco/eco4/handshake_bench.patch``) adds both cases to the runs ``test=apb_reset`` and
``test=abandon``, and each fails on release 1.4's RTL:

.. code-block:: text

   STATUS read in the first cycle after an APB reset of 2 cycles, set A pending:
       STATUS 00000000, expected 0000000a
   COMMIT 12 cycles into the abandon sweep: STATUS 0000000c after the sweep, expected
       CONFIG_WAITING with set B pending

The RTL patch (``eco/eco4/handshake_rtl.patch``) ties the reset of the four synchronizers
to 0, and latches the abandoning FIRST's choice of set in a new register,
``abandon_keep``, set when ABANDONED is raised with no set waiting and cleared when the
FIRST is taken. It replaces ``waiting_flag`` in ``activate``, in the enable of the active
set's clock gate and in the clear of ``waiting_flag``. The revision goes to 0x0B. Both
tests pass on the patched RTL in both simulators, and so does every other run of the bench.
A first form of the latch, which loaded ``!waiting_flag`` at each ABANDONED, differed from
the gates in states that no run reaches, so the register is set and cleared instead.

2. Stage
--------

The connection list ``eco/eco4/connections.tsv`` moves 37 pins on the final database of
release 1.4, which ``make releases-rebuilt`` rebuilds to its hash (8a7fd91a...). The stage
runs the scripts of ECO 3, now ``flow/metal_eco_*.tcl`` with the ECO's name from the
environment, and ECO 3 rebuilds through them to the same hash. The eight NOR2 gates that
formed the synchronizers' reset take a tie-low net on their reset input, six from cluster
c05 and two from c02. Seven spares of cluster c05, about 5 um from ``waiting_flag``, form
the latch: ``flop0`` holds it, with its clock pin moved from a leaf of the modulo register's
gated clock to the leaf of the descriptor unit's clock that also clocks ``waiting_flag``,
and ``inv0``, ``inv1``, ``inv2``, ``ao320``, ``ao321`` and ``ao210`` form its next state,
the inverted take condition and the new next state of ``waiting_flag``. Revision bit 3
goes from its tie-low to its tie-high cell, so ID reads 0x4851_010B. That is one flip on
the bit's own track to a value never issued, the specification's rule for a new revision.
The first form of the stage took 0x04 by flipping bits 0 to 2, which broke that rule
(undoing bit 2 alone would read release 1.1's ID), and it moved 41 pins and rerouted 23
nets; the sign-off of section 5 ran on that form.

.. code-block:: text

   eco4: _047063_ gains eco2_spare_c05_ao320/B1, branch to _091589_/Y at 10.39 um
   eco4: _050974_ gains eco2_spare_c05_inv2/A,eco2_spare_c05_ao321/A3, branch to _099433_/B at 12.73 um
   eco4: clknet_leaf_13__014345_ gains eco2_spare_c05_flop0/CLK, branch to u_desc_unit.waiting_flag$_SDFFE_PP0P_/CLK at 8.53 um
   eco4: eco2_spare_c02_tie0_net gains _085411_/A,_084432_/B, branch to eco2_spare_c02_inv3/A at 8.79 um
   eco4: eco2_spare_c05_flop0_shift gains eco2_spare_c05_inv0/A, branch to eco2_spare_c05_flop0/QN at 0.09 um
   eco4: net35256 gains eco2_spare_c05_ao320/A2, branch to _095162_/A at 14.42 um
   eco4: 37 pins moved, 6 nets added, 21 nets to route
   eco4: 21 nets to route, 6 of them branches
   eco4: 12 router faults, each a branch against its own net's via on the pin it reaches
   splice_wiring: 21 nets spliced into build/harq_combiner_eco4/9_3_splice.def
   [INFO DRT-9903] check_drc: 0 violations.
   [INFO DRT-9905] check_wiring: 0 faults.

The branch pins were decided by the following runs of the route step, each about a minute.

.. list-table:: Table 1. Runs of the route step
   :header-rows: 1
   :widths: 8 36 56

   * - Run
     - Setting
     - Result
   * - e04a
     - nearest pin of each tapped net
     - DRT-0073: no access point on ``_095160_`` B (``net35256``)
   * - e04b
     - that pin shut
     - 8 M2 faults between three held nets and their branches, at the D pins of
       ``block_start_pulse`` and ``abandoned_pulse`` and at ``eco2_spare_c02_flop0`` D
   * - e04
     - those three pins shut as well
     - clean, the stage as committed (``eco/eco4/shut_pins.tsv``)

The changed wiring is shown over its cells in the following picture: taken-out wiring in
blue, added wiring in red, and the kept wiring of the changed nets in grey.

.. image:: e04_eco4_wiring.png

3. Frozen check and masks
-------------------------

Three nets that lose a pin had wiring on M4 or M5 in release 1.4: the two reset nets
``_039370_`` and ``_039374_`` and the clock leaf ``clknet_leaf_0__014337_``. A net that loses
a pin is routed whole, so those pieces went with the old route and the new route lies on M2
and M3. The sign-off's frozen check therefore holds V5 and up, and the mask list gives nine
masks, against five for ECO 3. The lines below are those of the stage as committed.

.. code-block:: text

   PASS  frozen       18 of 18 items passed
           note: clock_tree: frozen.except allows 1 changes
   goals (frozen, --only): cells_added 1, cells_removed 1, cells_moved 0, cells_resized 0,
   nets_rerouted 21, each within its bound
   masks       M1 V1 M2 V2 M3 V3 M4 V4 M5
   MASKS PASS: 9 masks to make

The clock-tree change is the spare flop's move from one leaf to another. The picture's
window, x 15.7 to 39.9 um and y 187.2 to 224.4 um, holds every change, and the mask list
places it in the 10 um windows of columns 1 to 3 and rows 19 to 22. A
partial rip-up that kept the old M4 and M5 pieces of those three nets would have held V3 to
M5; the stage scripts do not have one.

4. Timing of the changed nets
-----------------------------

``make eco4-timing`` gives the slack, slew and load of every pin of the 21 nets on release
1.4 and on ECO 4 (``eco/eco4/nets_timing_1.4.tsv`` and ``_1.5.tsv``, flow extraction).

.. list-table:: Table 2. Changed nets, worst over their pins
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - ECO 4
   * - Setup slack at SS
     - 42.6 ps
     - 38.3 ps
   * - Hold slack at FF
     - 19.2 ps
     - 19.6 ps
   * - Slew at SS
     - 94.1 ps
     - 89.6 ps

The worst setup is the clock leaf that gained the spare flop, ending at
``u_desc_unit.accepted_pulse``.

5. Sign-off and own checks
--------------------------

The whole sign-off ran on the first form of the stage (revision 0x04, 41 pins), in the
working build at commit c31049c, with 8 jobs: SIGNOFF FAIL, 28 passed, failed mutants,
equiv and record. The committed form differs from it in revision bits 0 to 3 alone, and
the release run s15 signed it off whole.

.. code-block:: text

   PASS  bench        (the handshake tests in test=apb_reset and test=abandon)
   PASS  gatesim      (the bench on the synthesized and the final netlist)
   PASS  rtl
   ERROR equiv        5 of 6 items passed
           error registers: 45 of 12794 registers' next states are undecided:
           eco2_spare_c02_flop1, eco2_spare_c04_flop0, eco2_spare_c04_flop1, ...
   FAIL  mutants      25 of 30 caught (1 others proved equivalent, 1 set aside)
   ERROR record       runs/signoff.csv has no row for harq_combiner_eco4
   figures: setup_slack_ns=0.016648 hold_slack_ns=0.00826 power_mw=27.953
            bench_llr_words_per_kcycle=993 bench_output_latency_cycles=11 synth_cells=57311

The 45 undecided registers are unused spare flops, against 46 on release 1.4. The flop that
ECO 4 uses is decided, as is every functional register, so the four synchronizers without
reset and the latch match the resynthesized RTL. The survivors of the mutant draw are 20,
25, 27, 28 and 31, and the sign-off's proof shows 24 equivalent. The own proofs of the five
on ECO 4's copy pass (``make mutant-proofs``, ``*_eco4``). Both failures stand under
pending rows. The record check passes once the release run has written its row.

The own checks on the same database passed: spares, revision (0x04, every bit flips), scan
shift (8 chains), four-state reset on the RTL and the netlist (ID 0x48510104), clock tree
(insertion 324 ps, skew 74 ps), SLVT 3.5%, gated flops 99.4%, idle and partial load 4.0%
and 38.8%. On the committed form the spare check (37 listed pins, every unlisted pin as in
release 1.4), the revision check (0x4851010b, every bit flips), the mask list and the
frozen check passed.

6. Not done or not met
----------------------

- The equivalence checker of the flow ends INCONCLUSIVE on ECO 4 (``make
  eco4-equivalence``): it finds no relation between the registers, while it proves ECO 3
  equal in two minutes. Runs on ECO 4 with one of the two mends each, each with its own
  synthesis hints, ended the same way, and the revision change alone passed. Naming the
  resets or searching moved registers only did not help. The sign-off's equiv and rtl groups
  and gatesim stand in.
- DRC on the changed windows was not drawn by extra seeds, as it was for ECO 3. The
  router's check of the final database found no fault, and the sign-off's sample passed.
- The masks are nine, not the five that a change held to M3 would need.
