s15: release sign-off and hand-off of harq_combiner 1.5 (ECO 4)
================================================================

1. Run
------

Run s15 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=s15`` on a clean clone of
commit 595ccb9, with an empty build folder and 8 threads. It rebuilt release 1.1 from
synthesis to GDS, applied ECO 1, ECO 2 and ECO 3 and held releases 1.1 to 1.4 to their
hashes and the spare plan to its generator, applied ECO 4 to the 1.4 database, wrote ECO
4's views, ran the whole sign-off on ECO 4's configuration, the own checks on its final
database with their bad inputs and the mask list, the equivalence check against the four
times patched RTL, ``make handoff``, and the rebuilt-view checks of releases 1.1 to 1.4.
It took 75 minutes in one piece, with a CI run on the same machine for 17 of them, and
exited 1: the equivalence checker gave no answer, and two bad-input tests failed on faults
of their make rules (section 3). The views of releases 1.1 to 1.4, rebuilt in the same
run, equal the committed ones, and the four earlier layouts rebuilt with their release
hashes, each checked once its own build had run:

.. code-block:: text

   build/harq_combiner/6_final.def: OK
   build/harq_combiner_eco1/6_final.def: OK
   build/harq_combiner_eco2/6_final.def: OK
   build/harq_combiner_eco3/6_final.def: OK

ECO 4's layout has the ``6_final.def`` of record e04 in its committed form (SHA-256
5cf098b339ac5d42...), so the working build and the clean clone wrote the same database.

2. Sign-off
-----------

The sign-off on ``signoff/harq_combiner_eco4.toml`` ended SIGNOFF OPEN: 27 checks passed,
and two are open under their rows in ``signoff/pending``. ``lock`` has nothing to compare
in a clone outside the project's parent folder. An excerpt of its log::

    PASS  frozen       18 of 18 items passed, 225 s
            note: clock_tree: frozen.except allows 1 changes
    OPEN  equiv        5 of 6 items passed, 629 s
            error registers: 45 of 12794 registers' next states are undecided: eco2_spare_c02_flop1, ...
    PASS  rtl          7 of 7 items passed, 859 s
    PASS  slack        36 of 36 items passed, 879 s
    PASS  gatesim      24 of 24 items passed, 1971 s
    PASS  drc          3 of 3 items passed, 2121 s
    OPEN  mutants      1 of 2 items passed, 2257 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN harq_combiner_eco4 (not signed off): 27 passed; open: mutants, equiv; not applicable: lock, antenna, levels, faults, record

The figures of the run against release 1.4 are given in the following table.

.. list-table:: Table 1. Sign-off figures
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - s15
     - s14
   * - Setup slack, SS, ``func`` and ``shift``
     - +16.6 ps, +103.1 ps
     - +16.6 ps, +109.8 ps
   * - Hold slack, FF and SS
     - +8.3 ps, +27.3 ps
     - +8.3 ps, +27.3 ps
   * - IR drop, worst rail, bumps of the sign-off phase
     - 1.45% (10.1 mV)
     - 1.45% (10.1 mV)
   * - Die area, cell area
     - 46,646.5 um2, 10,726 um2
     - 46,646.5 um2, 10,726.5 um2
   * - Cells synthesized, placed
     - 57,262, 70,337
     - 57,388, 70,337
   * - Cells added, removed, resized, moved; nets rerouted
     - 1, 1, 0, 0; 21
     - 1, 1, 0, 0; 19
   * - Total power, workload at TT
     - 27.953 mW
     - 27.953 mW
   * - Router violations, DRC on 97 of 483 windows
     - 0, 0
     - 0, 0
   * - Exceptions, endpoints they cover
     - 24, 1,980 of 54,967
     - 24, 1,996 of 54,966
   * - Bench throughput, latency
     - 993 words per kcycle, 11 cycles
     - 993, 11

The shift-mode setup fell by 6.7 ps: its worst path runs from ``rst_n`` through
``net35256``, the descriptor unit's reset net, to which ECO 4 added a pin and a branch.
The synthesized count is that of the four times patched RTL, which the sign-off's
equivalence group compares with the final netlist; the layout keeps the cells of release
1.4. The equivalence group decides every functional register, the spare flop that ECO 4
uses among them, and leaves 45 unused spare flops undecided, against 46 on release 1.4.
The mutant draw's survivors are 20, 25, 27, 28 and 31, the draw of record e04, and the
control draw passes (17 of 20). The DRC sample of this run is the default one, which holds
4 of the 16 10 um windows that the change reaches.

3. Own checks
-------------

The own checks on ECO 4's final database gave the following results. Two of the
bad-input tests failed in this run on faults of their own make rules, which later
commits mended; each then ran on the database of this run, rebuilt to the same DEF and GDS
hashes in the working build, and passed.

.. list-table:: Table 2. Own checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result (run s15)
   * - Clock tree
     - insertion 324 ps, skew 74 ps at SS with derates
   * - Power
     - idle 4.0%, partial load 38.8% of full load
   * - Cells
     - SLVT 3.5% of 70,337, 99.4% of 12,811 flops behind clock gates
   * - Scan shift
     - 8 chains, 12,811 flops, on the ECO 4 netlist
   * - Four-state reset
     - no unknown control output, ID read 0x4851010b, RTL and netlist
   * - Spares
     - pass: 717 cells of the plan, ECO 3's and ECO 4's moves as listed, every other pin as
       in release 1.4, revision 0x0b from the tie cells, every row within 65.46 um (28.77 um
       outside the channels); c02 keeps 9 spares and c05 7. The bad-input test failed at its
       last step, which handed both connection lists to the damage script; with the list of
       ECO 4 damaged and ECO 3's given as it is (commit a2b8593) it fails the damaged list,
       as expected
   * - Revision
     - ID 0x4851010b as built, and each of the eight bits read flipped when its net moves to
       its twin; the bad input failed, as expected
   * - Mask list
     - M1 to M5 and V1 to V4, nine masks; every cell and placed instance of 1.4 held. Its
       bad-input test passed the copy with an M4 wire, which ECO 4's plan allows, and so
       failed; with the upper-metal copy on M6 (commit be3ec30) the moved-flop,
       M6 and base-layer copies fail and the metal-only copy passes
   * - Equivalence
     - **no answer** (exit 2) from the equivalence checker against the four times patched
       RTL, so ``make signoff`` exits 1 (record e04, section 6)
   * - Floorplan, bump sources
     - pass

The mutant survivors of the draw are proved by ``make mutant-proofs`` on ECO 4's copy (the
``_eco4`` descriptions), and ``make test-mutant-proofs`` fails each of its bad cases; both
passed in the CI run on commit b071c82.

4. Hand-off
-----------

``make handoff`` passed: the hand-off SDC alone gives the sign-off's worst setup and hold
slack at SS in both modes to 0.000 ps, and the Liberty views agree with the timer on 72 of
72 port arcs (worst 3.0 ps). The manifest marks the commit as modified, because
``--record`` had written ``runs/signoff.csv`` in the clone before it. The main files are
given in the following table.

.. list-table:: Table 3. Hand-off files
   :header-rows: 1
   :widths: 32 68

   * - File
     - SHA-256
   * - ``harq_combiner.gds``
     - ``d0e9682e6850d3e467ed86e51603f35e89794878fd1fc5a95cd148f0faeb860a``
   * - ``harq_combiner.lef``
     - ``072f7c119ccd8329f99681223b40938a9f9ff220f40f91c21568a5355ce8ca0f``
   * - ``harq_combiner_ss.lib``
     - ``b5939cca56684bde4f1401c6709b5314ced1260c4657131589851cec73cba11a``
   * - ``harq_combiner_ff.lib``
     - ``50ba36b3323d30ee694e2048c0af73d59a980fff31d26084bb54b2b7360d1043``
   * - ``harq_combiner.v``
     - ``f3ad8f7eabd67651e1b769b2ed1aa6a76ecc4f27b65e534e5fcf14635b67e835``
   * - ``harq_combiner_SS.spef``, ``harq_combiner_FF.spef``
     - ``02205a4f2501fb1dcf08f0b5af3af17d2754463cb41c899abc8905d7c761bc1f``
   * - ``harq_combiner_func.sdc``
     - ``7b2119b12b213604266f2a0414c3885a771803794076664b0b795b44b1a31055``
   * - ``harq_combiner_shift.sdc``
     - ``a6454df4fe36670c58ffe6f5216de5a9a542c467ecc4d1615245c583b801b051``

The two SDC files equal those of releases 1.2 to 1.4, since no ECO after ECO 1 changed a
constraint. The masks that release 1.5 needs against release 1.4 are M1 to M5 and V1 to V4
(record e04, section 3).

5. Open and unchecked
---------------------

- Mutants: 25 of 30 of the draw caught against 26, the survivors proved by the project's
  own proofs on ECO 4's copy. The row starts with 'tool:'.
- Equivalence: 45 of the 86 spare flops undecided in the sign-off's equivalence group. The
  row starts with 'tool:', and the rtl group, gatesim and the spare check stand in.
- The equivalence checker of the flow gives no answer on ECO 4 (``make
  eco4-equivalence``), so ``make signoff`` exits 1. Record e04, section 6, gives what was
  tried.
- ``--release`` was not run on release 1.5. It fails on the two open items, as it did on
  release 1.4.
- DRC ran on 97 of 483 windows, 4 of them in the change; no extra draws were run for ECO 4.
  LVS traced metal only, and the SRAM views are typical only, so every figure that rests on
  them is an estimate.
- IR drop at every phase of the bump array was not solved again; ECO 4 keeps every cell and
  the supply wiring of release 1.4, whose 72 phases run s14 solved.
