s13: release sign-off and hand-off of harq_combiner 1.3 (ECO 2)
================================================================

1. Run
------

Run s13 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=s13`` on a clean clone of
commit ed30080, with an empty build folder and 8 threads. It rebuilt release 1.1 from
synthesis to GDS, applied ECO 1 to its final database and ECO 2 to ECO 1's, held releases
1.1 and 1.2 to their hashes and the spare plan to its generator, wrote ECO 2's views, ran the
whole sign-off on ECO 2's configuration, the own checks on its final database with their
bad inputs, the equivalence check against the twice-patched RTL, ``make handoff``, and the
rebuilt-view checks of releases 1.1 and 1.2. It took 115 minutes in one piece and exited 0,
with a CI run on the same machine for 21 of them and the release verdict run of section 5
for its last 8. ``signoff run signoff/harq_combiner_eco2.toml --release`` ran on the same
database (section 5).

The frozen layout and ECO 1's layout rebuilt with their release hashes, and the plan is
what its generator writes from the rebuilt 1.2 database:

.. code-block:: text

   build/harq_combiner/6_final.def: OK
   build/harq_combiner_eco1/6_final.def: OK
   eco/eco2/spare_plan.tsv is what the generator writes from the 1.2 database

ECO 2's layout has the ``6_final.def`` of run e02 (SHA-256 274b50741fd7c001...) and its
``6_final.gds`` has SHA-256 370914636fde4b1b.... The views it wrote equal the committed ones
in ``views/eco2/``, and the views of releases 1.1 and 1.2, rebuilt in the same run, equal
those in ``views/`` and ``views/eco1/``.

2. Sign-off
-----------

The sign-off on ``signoff/harq_combiner_eco2.toml`` ended SIGNOFF OPEN: 27 checks passed,
and two are open under their rows in ``signoff/pending``. ``lock`` has nothing to compare
in a clone outside the project's parent folder; it passed in the working tree. An excerpt
of its log::

    PASS  rebuilt      5 of 5 items passed, 2 s
    OPEN  equiv        5 of 6 items passed, 490 s
            error registers: 46 of 12794 registers' next states are undecided: eco2_spare_c02_flop1, ...
    PASS  frozen       7 of 7 items passed, 516 s
            note: clock_tree: frozen.except allows 86 changes
    PASS  rtl          7 of 7 items passed, 1442 s
    PASS  bench        16 of 16 items passed, 1708 s
    PASS  slack        36 of 36 items passed, 1708 s
    PASS  gatesim      24 of 24 items passed, 2444 s
    OPEN  mutants      1 of 2 items passed, 3194 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF OPEN harq_combiner_eco2 (not signed off): 27 passed; open: mutants, equiv; not applicable: lock, antenna, levels, faults, record

The figures of the run against release 1.2 are given in the following table.

.. list-table:: Table 1. Sign-off figures
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - s13
     - s12
   * - Setup slack, SS, ``func`` and ``shift``
     - +16.6 ps, +109.8 ps
     - +16.8 ps, +109.6 ps
   * - Hold slack, FF and SS
     - +8.3 ps, +27.3 ps
     - +8.2 ps, +28.0 ps
   * - IR drop, worst rail, bumps of the sign-off phase
     - 1.45% (10.1 mV)
     - 1.44% (10.1 mV)
   * - Die area, utilization
     - 46,646.5 um2, 49.5%
     - 46,646.5 um2, 49.3%
   * - Cells synthesized, placed
     - 57,480, 70,337
     - 57,337, 69,525
   * - Cells added, removed, resized, moved; nets rerouted
     - 804, 0, 0, 0; 699
     - 637, 126, 519, 0; 1,393
   * - Total power, workload at TT
     - 27.953 mW
     - 27.919 mW
   * - Router violations, DRC on 97 of 483 windows
     - 0, 0
     - 0, 0
   * - Exceptions, endpoints they cover
     - 24, 1,998 of 54,967
     - 24, 1,984 of 54,788
   * - Bench throughput, latency
     - 993 words per kcycle, 11 cycles (23 in one bank)
     - 993, 11 (23)

The synthesized count holds the patched RTL's tie cells of the revision; the frozen check's
figures and goals are worked in record e02, section 5.

3. Own checks
-------------

Every own check and its bad-input test passed on ECO 2's final database, as given in the
following table.

.. list-table:: Table 2. Own checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result (run s13)
   * - Clock tree
     - insertion 323.7 ps, skew 74.1 ps at SS with derates, over 12,581 clock pins
   * - Power
     - idle 4.0%, partial load 38.8% (3.750 of 9.668 mW) of full load
   * - Cells
     - SLVT 3.5% of 70,337, 99.4% of 12,811 flops behind clock gates
   * - Scan shift
     - 8 chains, 12,811 flops, 96 bits through each with none wrong
   * - Four-state reset
     - no unknown control output, ID read 0x48510102, RTL and netlist
   * - Spares
     - 717 of 717 cells as planned, 2,570 pins, revision 0x02 from the tie cells, every row
       within 65.46 um (29 um outside the channels: 28.77 um), none in a keep-out, none SLVT
   * - Revision
     - ID 0x48510102 as built, and each of the eight bits read flipped when its net moves to
       its twin
   * - Equivalence
     - the final netlist EQUIVALENT to the twice-patched RTL, with ``scan_en`` at 0
   * - Floorplan, bump sources
     - pass

The mutant survivors of the draw are the five of release 1.2. ``make mutant-proofs``
proved all five on ECO 2's copy (the ``_eco2`` descriptions, 378 s with four jobs), and
``make test-mutant-proofs`` failed each of its five bad cases; both passed again in the
CI run on commit ed30080.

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
     - ``370914636fde4b1b17aef566d95aa04ae56b953f598903131b86a5e8f942dbe0``
   * - ``harq_combiner.lef``
     - ``c5f00985901e6127e3a58e263115f92f7dbdd6ca0b06835a4c7535202a312549``
   * - ``harq_combiner_ss.lib``
     - ``91986bda760de3526723fccefc5f25efd5efbcff05e82a313b44ba0e13424478``
   * - ``harq_combiner_ff.lib``
     - ``a18e54d402a1a23e18e8ef4e7050ba7d4eac5072dd2ff88aa584379aacd4c0be``
   * - ``harq_combiner.v``
     - ``0a1db2932b0b117eff71ad0a5b39232b49c3b383ad261792c6e64eabc6d952be``
   * - ``harq_combiner_SS.spef``, ``harq_combiner_FF.spef``
     - ``d266261e63a7af41cbbf76ccb379b6641e0d4072454a448bb68b09eb694533ac``
   * - ``harq_combiner_func.sdc``
     - ``7b2119b12b213604266f2a0414c3885a771803794076664b0b795b44b1a31055``
   * - ``harq_combiner_shift.sdc``
     - ``a6454df4fe36670c58ffe6f5216de5a9a542c467ecc4d1615245c583b801b051``

The two SDC files equal those of release 1.2, since ECO 2 changed no constraint.

5. Release verdict
------------------

``signoff run signoff/harq_combiner_eco2.toml --release -j 8 --out
build/signoff/harq_combiner_eco2.release`` ran on the database of run s13 in the same clone
and took 61 minutes, its first 8 beside the end of the release run and part of it beside
``make ir-phases``. Under the release bars an item may not stay open, so both open items
fail the run. An excerpt of its log::

    PASS  rebuilt      5 of 5 items passed, 2 s
    ERROR equiv        5 of 6 items passed, 425 s
    PASS  frozen       7 of 7 items passed, 569 s
    PASS  drc          3 of 3 items passed, 3190 s
    FAIL  mutants      1 of 2 items passed, 3423 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL harq_combiner_eco2 (not signed off): 28 passed; failed: mutants, equiv; not applicable: lock, antenna, levels, faults

The release verdict of harq_combiner 1.3 is therefore SIGNOFF FAIL, with the two open
items as its only failed checks: mutants, as for releases 1.0 to 1.2, and the spare flops
in equivalence, new with ECO 2. The ``record`` check found the 22 main figures of the run
within 2% of ``runs/signoff.csv``, which ``--record`` had written in the same clone. Every
own check passed, the equivalence checker proved the final netlist equal to the
twice-patched RTL, and the five mutant survivors change no output by the project's own
proofs. The block is released for integration as it stands and is not signed off.

6. Open and unchecked
---------------------

- Mutants: 25 of 30 of the draw caught against 26, the survivors of release 1.2, proved
  by the project's own proofs on ECO 2's copy. The row starts with 'tool:'.
- Equivalence: 46 of the 86 spare flops undecided in the sign-off's equivalence group,
  which has no register to pair them with. The row starts with 'tool:', and the equivalence
  checker, the rtl group and the spare check stand in.
- The equivalence checker leaves registers free, so the start from reset rests on gatesim
  and the four-state reset check.
- DRC ran on 97 of 483 windows, LVS traced metal only, and the SRAM views are typical only,
  so every figure that rests on them is an estimate.
- IR drop is fed from one phase of the bump array. ``make ir-phases`` on the database and
  power of this run, in the same clone, solved all 72 phases: worst 1.52% (10.6 mV) on VDD
  and 1.20% (8.4 mV) on VSS, at the same cells as in run s12, with no phase over the
  limit.
