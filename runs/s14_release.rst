s14: release sign-off and hand-off of harq_combiner 1.4 (ECO 3)
================================================================

1. Run
------

Run s14 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=s14`` on a clean clone of
commit db10c01, with an empty build folder and 8 threads. It rebuilt release 1.1 from
synthesis to GDS, applied ECO 1 to its final database, held releases 1.1 and 1.2 to their
hashes and the spare plan to its generator, applied ECO 2 and held release 1.3 to its hash,
applied ECO 3 to the 1.3 database, wrote ECO 3's views, ran the whole sign-off on ECO 3's
configuration, the own checks on its final database with their bad inputs and the mask
list, the equivalence check against the thrice-patched RTL, ``make handoff``, and the
rebuilt-view checks of releases 1.1, 1.2 and 1.3. It took 117 minutes in one piece and exited
0, with a CI run on the same machine for 22 of them and the release verdict run of
section 5 for its last 29. The three earlier layouts rebuilt with their release
hashes, each checked once its own build had run:

.. code-block:: text

   build/harq_combiner/6_final.def: OK
   build/harq_combiner_eco1/6_final.def: OK
   eco/eco2/spare_plan.tsv is what the generator writes from the 1.2 database
   build/harq_combiner_eco2/6_final.def: OK

ECO 3's layout has the ``6_final.def`` of run e03 (SHA-256 8a7fd91a306e9158...), and its
``6_final.gds`` is given in section 4. The views it wrote equal the committed ones in
``views/eco3/``, and the views of releases 1.1, 1.2 and 1.3, rebuilt in the same run,
equal those in ``views/``, ``views/eco1/`` and ``views/eco2/``.

2. Sign-off
-----------

The sign-off on ``signoff/harq_combiner_eco3.toml`` ended SIGNOFF OPEN: 27 checks passed,
and two are open under their rows in ``signoff/pending``. ``lock`` has nothing to compare in
a clone outside the project's parent folder; it passed in the working tree. An excerpt of
its log::

    PASS  rebuilt      5 of 5 items passed, 2 s
    OPEN  equiv        5 of 6 items passed, 376 s
            error registers: 46 of 12794 registers' next states are undecided: eco2_spare_c02_flop1, ...
    PASS  frozen       21 of 21 items passed, 467 s
    PASS  bench        16 of 16 items passed, 494 s
    PASS  slack        36 of 36 items passed, 1696 s
    PASS  gatesim      24 of 24 items passed, 2368 s
    PASS  drc          3 of 3 items passed, 3152 s
    OPEN  mutants      1 of 2 items passed, 3366 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF OPEN harq_combiner_eco3 (not signed off): 27 passed; open: mutants, equiv; not applicable: lock, antenna, levels, faults, record

The figures of the run against release 1.3 are given in the following table.

.. list-table:: Table 1. Sign-off figures
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - s14
     - s13
   * - Setup slack, SS, ``func`` and ``shift``
     - +16.6 ps, +109.8 ps
     - +16.6 ps, +109.8 ps
   * - Hold slack, FF and SS
     - +8.3 ps, +27.3 ps
     - +8.3 ps, +27.3 ps
   * - IR drop, worst rail, bumps of the sign-off phase
     - 1.45% (10.1 mV)
     - 1.45% (10.1 mV)
   * - Die area, cell area
     - 46,646.5 um2, 10,726.5 um2
     - 46,646.5 um2, 10,726.5 um2
   * - Cells synthesized, placed
     - 57,388, 70,337
     - 57,480, 70,337
   * - Cells added, removed, resized, moved; nets rerouted
     - 1, 1, 0, 0; 19
     - 804, 0, 0, 0; 699
   * - Total power, workload at TT
     - 27.953 mW
     - 27.953 mW
   * - Router violations, DRC on 97 of 483 windows
     - 0, 0
     - 0, 0
   * - Exceptions, endpoints they cover
     - 24, 1,996 of 54,966
     - 24, 1,998 of 54,967
   * - Bench throughput, latency
     - 993 words per kcycle, 11 cycles (23 in one bank)
     - 993, 11 (23)

The synthesized count is that of the thrice-patched RTL, which the sign-off's equivalence
group compares with the final netlist; the layout keeps the cells of release 1.3. The
frozen check's figures and goals are worked in record e03, section 4. The DRC sample of
this run holds window (2, 22) of the change, and the runs of record e03, section 6, with
seeds 1 and 11 checked both of its windows.

3. Own checks
-------------

Every own check and its bad-input test passed on ECO 3's final database, as given in the
following table.

.. list-table:: Table 2. Own checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result (run s14)
   * - Clock tree
     - insertion 323.7 ps, skew 74.1 ps at SS with derates, over 12,581 clock pins
   * - Power
     - idle 4.0%, partial load 38.8% (3.750 of 9.668 mW) of full load
   * - Cells
     - SLVT 3.5% of 70,337, 99.4% of 12,811 flops behind clock gates
   * - Scan shift
     - 8 chains, 12,811 flops, on the ECO 3 netlist
   * - Four-state reset
     - no unknown control output, ID read 0x48510103, RTL and netlist
   * - Spares
     - 717 of 717 cells of the spare plan present, the 29 moves of ECO 3 as listed, every
       other cell, pin and net as in release 1.3, no input without a driver, revision 0x03
       from the tie cells, every row within 65.46 um (28.77 um outside the channels), none
       SLVT; cluster c02 keeps 9 of its 14 spares
   * - Revision
     - ID 0x48510103 as built, and each of the eight bits read flipped when its net moves
       to its twin
   * - Mask list
     - M1, V1, M2, V2 and M3 in two 10 um windows; every cell and placed instance of 1.3
       held through the GDS hierarchy; the moved-flop, M4 and base-layer copies failed and
       the metal-only copy passed
   * - Equivalence
     - the final netlist EQUIVALENT to the thrice-patched RTL, with ``scan_en`` at 0
   * - Floorplan, bump sources
     - pass

The mutant survivors of the draw are the five of release 1.3. ``make mutant-proofs``
proved all five on ECO 3's copy (the ``_eco3`` descriptions), and ``make
test-mutant-proofs`` failed each of its bad cases; both passed in the CI run on commit
c1a2610.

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
     - ``f773080134f335f4ec93ea25878fab01b6a22be8b22691ab1ab882027cc15da0``
   * - ``harq_combiner.lef``
     - ``0a05adf3cae248217d74ba7c745db59eac951680a9f8f7de45c3b826237499ab``
   * - ``harq_combiner_ss.lib``
     - ``df1abf716d3182175e2ce5e8b4a4de515f9e753aca661da8013472810bb9544b``
   * - ``harq_combiner_ff.lib``
     - ``d5719ffe378305821d9020b4344fd3cda98ced62e4b265fa1e9a216f11b22563``
   * - ``harq_combiner.v``
     - ``d15b046816ef1512aac66e6abaefe9bed02a623a3c4cd4ddbe9a50cf8fb013c4``
   * - ``harq_combiner_SS.spef``, ``harq_combiner_FF.spef``
     - ``2f2614f0174eb12567e3b00e883ae22dfcbd63d15b9a28ac5d0410deca3fd903``
   * - ``harq_combiner_func.sdc``
     - ``7b2119b12b213604266f2a0414c3885a771803794076664b0b795b44b1a31055``
   * - ``harq_combiner_shift.sdc``
     - ``a6454df4fe36670c58ffe6f5216de5a9a542c467ecc4d1615245c583b801b051``

The two SDC files equal those of releases 1.2 and 1.3, since no ECO after ECO 1 changed a
constraint. The LEF holds the same pins and shapes as that of release 1.3, with the supply
pins listed first, because the final database of ECO 3 is read from its DEF. The masks that
release 1.4 needs against release 1.3 are M1, V1, M2, V2 and M3 (record e03, section 5).

5. Release verdict
------------------

``signoff run signoff/harq_combiner_eco3.toml --release -j 8 --out
build/signoff/harq_combiner_eco3.release`` ran on the database of run s14 in the same clone
and took 60 minutes, its first 29 beside the end of the release run and part of it beside
``make ir-phases``. Under the release bars an item may not stay open, so both open items
fail the run. An excerpt of its log::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  frozen       21 of 21 items passed, 394 s
    ERROR equiv        5 of 6 items passed, 403 s
    PASS  drc          3 of 3 items passed, 3175 s
    FAIL  mutants      1 of 2 items passed, 3382 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL harq_combiner_eco3 (not signed off): 28 passed; failed: mutants, equiv; not applicable: lock, antenna, levels, faults

The release verdict of harq_combiner 1.4 is therefore SIGNOFF FAIL, with the two open
items as its only failed checks: mutants, as for releases 1.0 to 1.3, and the spare flops
of release 1.3 in equivalence. The ``record`` check found the 22 main figures of the run
within 2% of ``runs/signoff.csv``, which ``--record`` had written in the same clone. Every
own check passed, the mask list gave the five masks of the plan, the equivalence checker
proved the final netlist equal to the thrice-patched RTL, and the five mutant survivors
change no output by the project's own proofs. The block is released for integration as it
stands and is not signed off.

6. Open and unchecked
---------------------

- Mutants: 25 of 30 of the draw caught against 26, the survivors of release 1.3, proved by
  the project's own proofs on ECO 3's copy. The row starts with 'tool:'.
- Equivalence: 46 of the 86 spare flops undecided in the sign-off's equivalence group,
  exactly those that shift into a functional register behind a clock gate that does not
  open at reset (record e03 and ``signoff/pending``). The row starts with 'tool:', and the
  equivalence checker, the rtl group and the spare check stand in.
- The equivalence checker leaves registers free, so the start from reset rests on gatesim
  and the four-state reset check.
- DRC ran on 97 of 483 windows, with the two windows of ECO 3 checked by the runs of record
  e03; LVS traced metal only, and the SRAM views are typical only, so every figure that
  rests on them is an estimate.
- IR drop is fed from one phase of the bump array. ``make ir-phases`` on the database and
  power of this run, in the same clone, solved all 72 phases: worst 1.52% (10.6 mV) on VDD
  and 1.20% (8.4 mV) on VSS, at the same cells as in run s13, with no phase over the limit.
