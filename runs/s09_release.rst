s09: release sign-off and hand-off of harq_combiner 1.0
========================================================

1. Run
------

Run s09 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=s09`` on a clean clone of the
release commit 6786b1d, with an empty build folder and 8 threads. It rebuilt every stage
from synthesis to GDS, wrote the views, ran the whole sign-off, the own checks on the final
database and the bad-input test of each, and then ``make handoff``. It took 47.5 minutes
in one piece. ``signoff run signoff/harq_combiner.toml --release`` then ran on the same
database (section 5).

Since s08 the RTL, constraints and layout scripts are unchanged in effect. The flow now
reaches the layout tool's own commands through procedures of the tool layer, the
hand-off views are extracted and written anew (section 4), and ``make signoff`` ends with
the hand-off folder. The layout is that of s08 bit for bit: ``6_final.def`` has the same
SHA-256 (7b42145ae8cf34c7...) in both, and a build of the working tree at 8 threads before
the run gave the same ``3_place``, ``4_cts``, ``5_1_route`` and ``6_final`` DEF. The
sign-off's figures equal those of s08, so ``runs/signoff.csv`` did not change.

2. Sign-off
-----------

The command ended SIGNOFF OPEN: 27 groups passed, mutants is open under its row in
``signoff/pending``, and lock, frozen, antenna, levels, faults and record had nothing to
judge (the clone stands alone, and ``--record`` writes the record). An excerpt of
``build/harq_combiner/signoff.log``, with the seconds into the run::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  bench        16 of 16 items passed, 88 s
    PASS  lvs          7 of 7 items passed, 335 s
    PASS  gatesim      24 of 24 items passed, 1117 s
    PASS  ir           2 of 2 items passed, 1179 s
    PASS  drc          3 of 3 items passed, 1302 s
    OPEN  mutants      1 of 2 items passed, 1443 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  clocks       16 of 16 items passed, 1865 s
    PASS  sdc          23 of 23 items passed, 1866 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN harq_combiner (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

The main figures of the run are given in the following table.

.. list-table:: Table 1. Sign-off figures (run s09)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, SS, ``func`` and ``shift``
     - +28.3 ps, +108.4 ps
   * - Hold slack, FF and SS
     - +7.1 ps, +29.3 ps
   * - Clock latency and skew of ``clk`` at SS (sign-off's own measure)
     - 289.7 ps mean, 59.9 ps
   * - IR drop, worst rail, bumps of the sign-off phase
     - 1.51% (10.5 mV)
   * - Die area, utilization
     - 46,646.5 um2, 49.1%
   * - Cells synthesized, placed
     - 57,217, 68,789
   * - Router violations, DRC on 97 of 483 windows
     - 0, 0
   * - Exceptions, endpoints they cover
     - 24, 1,874 of 54,528
   * - Line and branch coverage
     - 99.5%, 99.5%
   * - Mutants caught, all and control
     - 25 of 30, 17 of 20

3. Own checks
-------------

The own checks ran on the final database with the hand-off SPEF. The clock check and the
power runs read that SPEF, which is now the sign-off's own extraction (section 4), so
their figures moved a little from s08. Their results are given in the following table.

.. list-table:: Table 2. Own checks (run s09, against s08)
   :header-rows: 1
   :widths: 30 26 22 22

   * - Check
     - Bound
     - s09
     - s08
   * - Clock insertion, SS with derates
     - at most 350 ps
     - 339.0 ps
     - 338.2 ps
   * - Clock skew, SS with derates
     - at most 80 ps
     - 76.2 ps
     - 74.2 ps
   * - Full-load standard-cell power
     - none
     - 9.897 mW
     - 10.042 mW
   * - Idle share
     - at most 15%
     - 5.3%
     - 5.2%
   * - Partial-load share
     - at most 40%
     - **41.2% (FAIL)**
     - 41.2% (FAIL)
   * - SLVT share
     - at most 28%
     - 6.0%
     - 6.0%
   * - Flops behind clock gates
     - at least 90%
     - 99.4%
     - 99.4%
   * - Scan shift, 8 chains
     - every bit
     - pass
     - pass
   * - Reset from an unknown state, RTL and netlist
     - 0 unknown
     - pass
     - pass

The partial-load miss stands in ``signoff/pending`` with its cause (run p05, section 5),
so ``make signoff`` exits 1. Each own check and each hand-off check failed its bad input
(``build/harq_combiner/test_checks.log`` and ``build/harq_combiner/handoff.log``).

4. Hand-off views
-----------------

Three faults were found in the hand-off views of s08 when the two hand-off checks were
first run on them.

- The timing models were written with no wires annotated. The extraction of the view
  session went to the SPEF but not to the timer, so every arc was timed on bare pins. The
  clock tree paths of ``clk`` at 20 ps were 159.7 to 229.7 ps at SS, against 226.9 to
  306.5 ps on the extracted database, and none of the 72 compared port arcs agreed.
- With wires, the model writer applied the design-wide derates of the constraints to its
  setup and hold arcs but not to its clock-to-output arcs, and 32 of 72 arcs missed by 7 to
  27 ps. The models are now written without those derates and are nominal at their
  corner, and the check times the database the same way.
- The SPEF came from the layout tool's own extraction, with 7.7% more wire capacitance
  than the sign-off's. The hand-off SDC timed on it missed the sign-off's setup slack by
  5.0 ps in ``func`` and 18.1 ps in ``shift``. The hand-off SPEF is now extracted by
  OpenROAD from the routed DEF with the kit's rules and via resistances, as the sign-off
  extracts, and equals the sign-off's own SPEF but for its date line.

One more effect is the kit's, not the views'. The clock gates pass the falling clock edge
under a condition of their enables, and OpenSTA drops the rising arc once case analysis
makes that condition true, which ``scan_en`` at 1 does in ``shift``. In a session with the
kit's views as they stand, 12,604 of 12,676 register clock pins got no rising edge in
``shift``. The SDC check reads run-time copies of the kit's sequential views with the
condition taken off that arc, and the integration notes, section 11, tell the chip team to
do the same.

The two checks on run s09's hand-off are excerpted below, from
``build/handoff/checks/``::

    mode   kind     hand-off ns  sign-off ns   diff ps  verdict
    func   setup       0.028341     0.028341    +0.000  pass
    func   hold        0.029329     0.029329    +0.000  pass
    shift  setup       0.108430     0.108430    +0.000  pass
    shift  hold        0.029329     0.029329    +0.000  pass
    handoff_sdc pass

    liberty pass: 72 of 72 arcs agree within 2 ps or 2% of the timer, worst difference 2.5 ps

The committed views in ``views/`` equal the rebuilt ones (``rebuilt``, 5 of 5). The main
files of ``build/handoff/MANIFEST.tsv`` are given in the following table. The manifest
lists 39 files, each with the commit 6786b1d and the run s09. The GDS carries the date of
its writing, so its hash differs from one build to the next. The other files of the table
were the same in a build of the working tree before the run.

.. list-table:: Table 3. Hand-off manifest, main files (run s09)
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``harq_combiner.gds``
     - 156,383,238
     - 74844d6a603f3c4855df420de4820b9517ca6d8d0db2c2bc241987fcf3b5ce56
   * - ``harq_combiner.lef``
     - 2,739,023
     - 75a7e140571acc68abd92e327ed23b79eaa88549b5639a8bd7a0bae6324ccb73
   * - ``harq_combiner_ss.lib``
     - 1,039,520
     - 173eecf450100fbf6fe11d050a5507135de5a174d086253988854a443b12fe2a
   * - ``harq_combiner_ff.lib``
     - 1,048,119
     - d6f58eb7c91c32cdf3b1d99abc4808407f4c823ed44f054ea0ab4e5be8a712c0
   * - ``harq_combiner.v``
     - 35,520,968
     - a76144bb8e4b8adf9860c7db97699792b65a17120318e6a9af928562cce06932
   * - ``harq_combiner_SS.spef``, ``_FF.spef``
     - 167,412,451
     - b66e896c4510ed5a719c58a869f65ef7224b8e9732f4236a966aa0b832cbb953
   * - ``harq_combiner_func.sdc``
     - 225,172
     - 0b47f1cdf125500414f80893363f14feed8bf1f609c1a4459240c70c67229151
   * - ``harq_combiner_shift.sdc``
     - 225,213
     - 6fde426d26bfe5ef5493081e48837a9f8afdae8edd0318eb449864a213204955

5. Release verdict
------------------

``signoff run signoff/harq_combiner.toml --release -j 8 --out
build/signoff/harq_combiner.release`` ran on the database of run s09 in the same clone and
took 24.9 minutes. Under the release bars an item may not stay open, so the open mutant
item fails the run. An excerpt of its log::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1341 s
    FAIL  mutants      1 of 2 items passed, 1453 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL harq_combiner (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, levels, faults

The release verdict of harq_combiner 1.0 is therefore SIGNOFF FAIL, with mutants as its
only failed check. The ``record`` check found the 22 main figures of the run within 2% of
``runs/signoff.csv``, so the clean-clone build gives the figures of the README. The
partial-load power miss is an own check and is not judged by the command, and it stays
open beside it. The block is released for integration as it stands and is not signed off.

6. Open and unchecked
---------------------

- Mutants: 25 of 30 of the draw caught against 26. The five survivors change no output,
  each argued in ``tb/mutants.rst``, and the command's proof leaves them undecided. The
  row in ``signoff/pending`` starts with 'tool:'. It was tried again with the sign-off at
  1.6d, and the same five survived.
- Partial-load power: 41.2% of full load against at most 40%, after three recorded
  attempts (p03 to p05). It stands in ``signoff/pending`` with its cause.
- DRC ran on 97 of 483 windows, LVS traced metal only, and the SRAM views are typical
  only, so every figure that rests on them is an estimate.
- The Liberty views give the raw resets plain setup and hold checks, because the model
  writer leaves out exceptions that end on a pin, and the views were compared with the
  timer on nine ports at one point of each table.
- The GDS of this release carries its date, so its hash changes from build to build.
  Release 1.1 writes it without timestamps, and two builds gave one hash (run s10).
