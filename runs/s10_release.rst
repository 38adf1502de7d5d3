s10: release sign-off and hand-off of harq_combiner 1.1
========================================================

1. Run
------

Run s10 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=s10`` on a clean clone of the
release commit 70d745c, with an empty build folder and 8 threads. It rebuilt every stage
from synthesis to GDS, wrote the views, ran the whole sign-off, the own checks on the final
database and the bad-input test of each, and then ``make handoff``. It took 46.2 minutes in
one piece and exited 0. ``signoff run signoff/harq_combiner.toml --release`` then ran on
the same database (section 5).

Since release 1.0 (run s09) the RTL has the beat-data select of p06, the unit gates and the
age matrix in blocks of p07 and the APB3 assertion of m01, and the flow has the threshold
recovery stage of p08. The layout is that of the working tree built at 8 threads before
the run: ``6_final.def`` has the same SHA-256 (96883cb9fae2e142...) in both, and it equals
the layout of the floor trial v03 of p08. ``--record`` wrote the run's figures into
``runs/signoff.csv``.

2. Sign-off
-----------

The command ended SIGNOFF OPEN: 27 groups passed, mutants is open under its row in
``signoff/pending``, and lock, frozen, antenna, levels, faults and record had nothing to
judge (the clone stands alone, and ``--record`` writes the record). An excerpt of
``build/harq_combiner/signoff.log``, with the seconds into the run::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  slack        36 of 36 items passed, 789 s
    PASS  ir           2 of 2 items passed, 981 s
    PASS  gatesim      24 of 24 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 1339 s
            note: the deck ran on 97 of the die's 483 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 1494 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
    PASS  clocks       16 of 16 items passed, 1598 s
    PASS  sdc          23 of 23 items passed, 1599 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN harq_combiner (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

The main figures of the run are given in the following table, beside those of s09.

.. list-table:: Table 1. Sign-off figures (run s10, against s09)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - s10
     - s09
   * - Setup slack, SS, ``func`` and ``shift``
     - +26.5 ps, +30.6 ps
     - +28.3 ps, +108.4 ps
   * - Hold slack, FF and SS
     - +7.4 ps, +14.2 ps
     - +7.1 ps, +29.3 ps
   * - Clock latency and skew of ``clk`` at SS (sign-off's own measure)
     - 277.1 ps mean, 51.1 ps
     - 289.7 ps mean, 59.9 ps
   * - IR drop, worst rail, bumps of the sign-off phase
     - 1.44% (10.1 mV)
     - 1.51% (10.5 mV)
   * - Die area, utilization
     - 46,646.5 um2, 49.2%
     - 46,646.5 um2, 49.1%
   * - Cells synthesized, placed
     - 57,307, 69,014
     - 57,217, 68,789
   * - Router violations, DRC on 97 of 483 windows
     - 0, 0
     - 0, 0
   * - Exceptions, endpoints they cover
     - 24, 1,880 of 54,558
     - 24, 1,874 of 54,528
   * - Line and branch coverage
     - 99.5%, 99.5%
     - 99.5%, 99.5%
   * - Mutants caught, all and control
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20

The worst setup path of ``shift`` is the reset pin's path to the control's read-out flag,
which the constraints bound at one core period as an asynchronous input (``set_max_delay``);
its slack fell from +108.4 to +30.6 ps with the new synthesis of that logic, and the
clocked paths of ``shift`` keep over 6 ns.

3. Own checks
-------------

The own checks ran on the final database with the hand-off SPEF. Their results are given in
the following table.

.. list-table:: Table 2. Own checks (run s10, against s09)
   :header-rows: 1
   :widths: 30 26 22 22

   * - Check
     - Bound
     - s10
     - s09
   * - Clock insertion, SS with derates
     - at most 350 ps
     - 323.7 ps
     - 339.0 ps
   * - Clock skew, SS with derates
     - at most 80 ps
     - 75.5 ps
     - 76.2 ps
   * - Full-load standard-cell power
     - none
     - 9.573 mW
     - 9.897 mW
   * - Idle share
     - at most 15%
     - 3.8% (0.365 mW)
     - 5.3%
   * - Partial-load share
     - at most 40%
     - 38.5% (3.685 mW)
     - **41.2% (FAIL)**
   * - SLVT share
     - at most 28%
     - 3.1%
     - 6.0%
   * - Flops behind clock gates
     - at least 90%
     - 99.4%
     - 99.4%
   * - Scan shift, 8 chains
     - every bit
     - pass, 12,669 flops
     - pass
   * - Reset from an unknown state, RTL and netlist
     - 0 unknown
     - pass
     - pass
   * - Starting utilization, aspect ratio
     - 46%, at most 1.3
     - 46.1%, 1.081
     - 46.1%, 1.081

Every own check passed, and each failed its bad input (``build/harq_combiner/test_checks.log``),
so ``make signoff`` exited 0. ``make ir-phases`` solved the static IR drop of this database at
the 72 phases of the bump array in 15.8 minutes at three processes. At the sign-off's phase
it gives 1.442% on VDD and 0.677% on VSS, the sign-off's figure on VDD. The worst phases
are the same as in i04::

    worst VDD: 1.515% (10.61 mV) at shift 75.0 um, odd straps, _060468_ (4.67, 7.29)
    worst VSS: 1.201% (8.41 mV) at shift 25.0 um, odd straps, clkbuf_leaf_5__014353_ (11.58, 26.46)
    phases over the limit: none

4. Hand-off
-----------

The two hand-off checks on run s10's hand-off are excerpted below, from
``build/handoff/checks/``::

    mode   kind     hand-off ns  sign-off ns   diff ps  verdict
    func   setup       0.026513     0.026513    +0.000  pass
    func   hold        0.014183     0.014183    +0.000  pass
    shift  setup       0.030625     0.030625    +0.000  pass
    shift  hold        0.014183     0.014183    +0.000  pass
    handoff_sdc pass

    liberty pass: 72 of 72 arcs agree within 2 ps or 2% of the timer, worst difference 3.0 ps

The committed views in ``views/`` equal the rebuilt ones (``rebuilt``, 5 of 5). The
manifest lists 41 files, each once and each with the run s10. Its commit column reads
70d745c with the mark ``-modified``, because ``--record`` had rewritten ``runs/signoff.csv``
in the clone before the hand-off ran; that file is committed after the release commit
with the figures of this run, and no input of the build changed. The
GDS is now written without timestamps: the build of the working tree before the run and
the clean-clone build of s10 wrote the same ``6_final.gds``, SHA-256
b751d4d48f4f9b16cf2d7b4adff691899c6cf20eba90414a24f75f4dc788274f, and the same file
stands in the hand-off folder. The main files of ``build/handoff/MANIFEST.tsv`` are given
in the following table.

.. list-table:: Table 3. Hand-off manifest, main files (run s10)
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``harq_combiner.gds``
     - 154,168,406
     - b751d4d48f4f9b16cf2d7b4adff691899c6cf20eba90414a24f75f4dc788274f
   * - ``harq_combiner.lef``
     - 2,538,736
     - 4cdd195998fa1702c0f0871a574edf442a737ee28b0a58d3dfd7873c8fa0939f
   * - ``harq_combiner_ss.lib``
     - 1,062,257
     - 14dd6f86c1f49566c15e066e357366041904e3f0ca6a902b8c01bb31ce4df4b8
   * - ``harq_combiner_ff.lib``
     - 1,036,649
     - b66271efb894a2d5062d09fc70f15c79db2b3330eeee7954515f4a608699144a
   * - ``harq_combiner.v``
     - 35,466,641
     - 2524193e1b91ff7d495518efd204e5d4053bab15ea188a6bed91f32672656e9c
   * - ``harq_combiner_SS.spef``, ``_FF.spef``
     - 163,357,766
     - a851e7c75c5ec8271c6fb47907b47dc75fa6e66d4fd5eeaba5eb5b4ddbcbd059
   * - ``harq_combiner_func.sdc``
     - 219,992
     - f1247258d1803ae46353a1a46a258117d67f610396d7132e04554fe1b4af3b90
   * - ``harq_combiner_shift.sdc``
     - 220,033
     - a76bc3d184064931fba1cfaf8e2a3a6d07ab1180522b4007bc88a354543b0095

5. Release verdict
------------------

``signoff run signoff/harq_combiner.toml --release -j 8 --out
build/signoff/harq_combiner.release`` ran on the database of run s10 in the same clone and
took 31.0 minutes. Under the release bars an item may not stay open, so the open mutant
item fails the run. An excerpt of its log::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1661 s
    FAIL  mutants      1 of 2 items passed, 1849 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL harq_combiner (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, levels, faults

The release verdict of harq_combiner 1.1 is therefore SIGNOFF FAIL, with mutants as its
only failed check. The ``record`` check found the 22 main figures of the run within 2% of
``runs/signoff.csv``, which ``--record`` had written in the same clone. Every own check
passed, partial-load power among them, and the five mutant survivors are covered by the
project's own proofs (run m01). The block is released for integration as it stands and is
not signed off.

6. Open and unchecked
---------------------

- Mutants: 25 of 30 of the draw caught against 26. The command's proof leaves survivors
  20, 25, 27 and 28 undecided at its 20 s limit, which ``patience = 30`` did not raise, and
  for 31 reports a difference from a start with no reset. The row in ``signoff/pending``
  starts with 'tool:', and the own proofs of run m01 stand in.
- DRC ran on 97 of 483 windows, LVS traced metal only, and the SRAM views are typical
  only, so every figure that rests on them is an estimate.
- The threshold recovery times setup in the flow, and the sign-off found 9.4 ps less
  setup slack after it than before it on this layout (run p08).
- The Liberty views give the raw resets plain setup and hold checks, because the model
  writer leaves out exceptions that end on a pin, and the views were compared with the
  timer on nine ports at one point of each table.
- The hand-off port report gives 32.8 ps of setup slack on ``scan_out[6]`` in ``func`` at
  SS. It was not compared path by path with the sign-off's port checks, which passed.
