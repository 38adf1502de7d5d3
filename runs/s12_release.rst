s12: release sign-off and hand-off of harq_combiner 1.2 (ECO 1)
================================================================

1. Run
------

Run s12 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=s12`` on a clean clone of
commit ffe84f9, with an empty build folder and 8 threads. It rebuilt release 1.1 from
synthesis to GDS, applied ECO 1 to its final database, wrote the ECO's views, ran the whole
sign-off on the ECO's configuration, the own checks on the ECO's final database and the
bad-input test of each, the equivalence check of the ECO's netlist against the patched RTL,
and then ``make handoff``. It took 107.5 minutes in one piece and exited 0, with a CI
run on the same machine for its first 36 minutes and the release verdict run of section 6
for its last 14. ``signoff run signoff/harq_combiner_eco1.toml --release`` ran on the same
database (section 6).

The frozen layout rebuilt bit-identically to release 1.1 (``6_final.def`` SHA-256
96883cb9fae2e142...). The ECO's layout has the same ``6_final.def`` (SHA-256
cdf02a5a88e53037...) and ``6_final.gds`` (bc060ad5bfb43aa1...) in the clone and in the
working tree built before the run, and the views it wrote equal the committed ones in
``views/eco1/``. After the run, ``make final`` on a clean clone of 6786b1d rebuilt release
1.0 with the ``6_final.def`` of run s09 (SHA-256 7b42145ae8cf34c7...), in 4.3 minutes.

2. Cause and fix of the gate-level miss
---------------------------------------

Runs s11 (clean clone of a35e3c7) and its repeat on 7fc946b failed gatesim on the ECO's
final netlist from the random start seed2 in all 12 bench runs: STATUS read 0000000a
after reset, and every COMMIT was refused. A probe build of that netlist printed the
handshake flops at each core edge. The testbench raises ``rst_n`` at 15 ns, before the APB
reset has passed its two flops on the 10 ns clock. The APB side, still in its power-up
state, raised ``cfg_req_flag`` at 18.5 ns, the edge at which its reset took effect. The
core had armed its capture three cycles after its own reset and captured the request at
21.2 ns::

    T 18.532 rst_n=1 presetn=0 apbstable=0 corestable=1 req=1 meta=0 stable=0 armed=0 ack=0 captured=0
    T 20.340 rst_n=1 presetn=0 apbstable=0 corestable=1 req=1 meta=1 stable=1 armed=1 ack=0 captured=0
    T 21.244 rst_n=1 presetn=0 apbstable=0 corestable=1 req=1 meta=1 stable=1 armed=1 ack=1 captured=1

CONFIG_WAITING then stayed 1 with no descriptor to take the set. The RTL of release 1.1
has the same race. Its netlists passed because the start values drawn for them left the
request low, and the RTL's four-state run could not see it, since an unknown
if-condition takes the else branch.

The patch now starts the core's settle count when the sweep ends, so the capture is armed
about 23 APB cycles after the core reset, and an earlier request is acknowledged without a
capture (design review, finding 37). The four-state reset check now raises the core pin
first and reads STATUS and EVENT. It failed on the final netlist of release 1.1 with
STATUS bit 1 unknown and passes on the ECO's RTL and netlist. The patched synthesis has
366 copied gates and 59 new registers and gates, against 363 and 59 in e01, and three
more gates of release 1.1 were swept.

The following picture shows the ECO's new cells (red) and the release cells on their
signal nets (blue).

.. image:: s12_eco1_cells.png
   :width: 400

3. Sign-off
-----------

The command ended SIGNOFF OPEN: 28 groups passed, mutants is open under its row in
``signoff/pending``, and lock, antenna, levels, faults and record had nothing to judge.
An excerpt of ``build/harq_combiner_eco1/signoff.log``, with the seconds into the run::

    PASS  frozen       7 of 7 items passed, 572 s
            note: placement: frozen.except allows 126 changes
    PASS  bench        16 of 16 items passed, 1292 s
    PASS  slack        36 of 36 items passed, 1712 s
    PASS  gatesim      24 of 24 items passed, 2512 s
    PASS  ir           2 of 2 items passed, 2918 s
    PASS  drc          3 of 3 items passed, 3193 s
    OPEN  mutants      1 of 2 items passed, 3401 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  goals        8 of 8 items passed, 0 s
            note: cells_resized = 519, with no bound
    SIGNOFF OPEN harq_combiner_eco1 (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, levels, faults, record

The main figures of the run are given in the following table, beside those of release
1.1 (run s10).

.. list-table:: Table 1. Sign-off figures (run s12, against s10)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - s12
     - s10
   * - Setup slack, SS, ``func`` and ``shift``
     - +16.8 ps, +109.6 ps
     - +26.5 ps, +30.6 ps
   * - Hold slack, FF and SS
     - +8.2 ps, +28.0 ps
     - +7.4 ps, +14.2 ps
   * - Clock latency and skew of ``clk`` at SS (sign-off's own measure)
     - 277.3 ps mean, 52.6 ps
     - 277.1 ps mean, 51.1 ps
   * - IR drop, worst rail, bumps of the sign-off phase
     - 1.44% (10.1 mV)
     - 1.44% (10.1 mV)
   * - Die area, utilization
     - 46,646.5 um2, 49.3%
     - 46,646.5 um2, 49.2%
   * - Cells synthesized, placed
     - 57,337, 69,525
     - 57,307, 69,014
   * - Cells added, removed, resized, moved; nets rerouted
     - 637, 126, 519, 0; 1,393
     - --
   * - Total power, workload at TT
     - 27.919 mW
     - 27.876 mW
   * - Router violations, DRC on 97 of 483 windows
     - 0, 0
     - 0, 0
   * - Exceptions, endpoints they cover
     - 24, 1,984 of 54,788
     - 24, 1,880 of 54,558
   * - Line and branch coverage
     - 99.6%, 99.6%
     - 99.5%, 99.5%
   * - Mutants caught, all and control
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20

Setup fell by 9.7 ps against release 1.1 and by 2.7 ps against e01. The worst path now
runs from a select flop of dispatch engine 0 through ``pipeline_empty`` and the ECO's
copied read-out start, which waits for ``reader_quiet``, to the enable of the reader's
word gate (arrival 988.4 ps, required 1,005.1 ps). That cone is new logic that the repair
sized under the frozen placement. The ``shift`` figure rose from +30.6 to +109.6 ps.
The worst path of s10, the reset pin's path to ``readout_flag`` bound at one core period,
now ends in the ECO's copied cone of that flag, and the worst is the reset pin's path to
``accept_flag``, which the ECO did not touch. The exceptions cover 104 more endpoints with
the ECO's 56 new flops; this run did not break that figure down by exception. The goals of the ECO
configuration hold: at most 850 cells added, 366 removed, none moved and 3,400 nets
rerouted.

4. Own checks
-------------

The own checks ran on the ECO's final database with its hand-off SPEF. Their results are
given in the following table.

.. list-table:: Table 2. Own checks (run s12, against s10)
   :header-rows: 1
   :widths: 30 26 22 22

   * - Check
     - Bound
     - s12
     - s10
   * - Clock insertion, SS with derates
     - at most 350 ps
     - 323.7 ps
     - 323.7 ps
   * - Clock skew, SS with derates
     - at most 80 ps
     - 75.5 ps
     - 75.5 ps
   * - Full-load standard-cell power
     - none
     - 9.631 mW
     - 9.573 mW
   * - Idle share
     - at most 15%
     - 4.0% (0.382 mW)
     - 3.8% (0.365 mW)
   * - Partial-load share
     - at most 40%
     - 38.8% (3.737 mW)
     - 38.5% (3.685 mW)
   * - SLVT share
     - at most 28%
     - 3.5%
     - 3.1%
   * - Flops behind clock gates
     - at least 90%
     - 99.4% of 12,725
     - 99.4% of 12,669
   * - Scan shift, 8 chains
     - every bit
     - pass, 12,725 flops
     - pass, 12,669 flops
   * - Reset from an unknown state, core pin first, RTL and netlist
     - 0 unknown
     - pass
     - the revised check fails on the netlist (STATUS bit 1)
   * - Starting utilization, aspect ratio
     - 46%, at most 1.3
     - 46.1%, 1.081
     - 46.1%, 1.081

The latest clock pin at SS is a crossbar register of row 3, as in s10, and the clock check
passes at all three corners (TT 243.9 ps and 60.0 ps, FF 201.2 ps and 53.6 ps). The SLVT share rose with the 519 release cells that the ECO's repair moved
to a faster flavour of the same footprint. Idle and partial power rose by 0.017 and
0.052 mW. ``make power-breakdown`` after the run split them by part, on this database and
on the rebuilt database of release 1.1, as given in the following table.

.. list-table:: Table 3. Standard-cell power by part that moved, TT, mW (1.2 against 1.1)
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Idle
     - Partial load
   * - clock tree, ungated part (21 clock gates and 49 flops on it, against 19 and 48)
     - 0.215 against 0.204
     - 0.215 against 0.204
   * - logic and repair buffers without a unit name
     - 0.058 against 0.054
     - 1.718 against 1.698
   * - flops of ``llr_input`` (490 against 474, the skid ages)
     - 0.025 against 0.025
     - 0.110 against 0.097
   * - clock gates (683 against 680)
     - 0.011 against 0.011
     - 0.090 against 0.085
   * - flops of ``core_ctrl`` (141 against 111)
     - 0.032 against 0.031
     - 0.032 against 0.031

The two new clock gates of the core clock and ``reader_quiet`` hang on the raw clock's tree, which
runs in every cycle, and account for most of the idle rise. The skid ages, the copied
logic and the new gates add the rest under load. Every own check passed,
and each failed its bad input (``build/harq_combiner_eco1/test_checks.log``). The
equivalence checker found the ECO's final netlist EQUIVALENT to the patched RTL with
``scan_en`` at 0 and registers left free.

``make ir-phases`` with the ECO's database and power solved the static IR drop at the 72
phases of the bump array in 16.9 minutes at four processes. The worst phases are those of
release 1.1, 0.01 mV apart::

    worst VDD: 1.516% (10.61 mV) at shift 75.0 um, odd straps, rows at y = 67.2, 147.2, 227.2 um, _060468_ (4.67, 7.29); solver's worst node 1.52%
    worst VSS: 1.202% (8.41 mV) at shift 25.0 um, odd straps, rows at y = 57.2, 137.2, 217.2 um, clkbuf_leaf_5__014353_ (11.58, 26.46); solver's worst node 1.20%
    phases over the limit: none

5. Hand-off
-----------

The two hand-off checks on run s12's hand-off are excerpted below, from
``build/handoff/checks/``::

    mode   kind     hand-off ns  sign-off ns   diff ps  verdict
    func   setup       0.016798     0.016798    +0.000  pass
    func   hold        0.028040     0.028040    +0.000  pass
    shift  setup       0.109643     0.109643    +0.000  pass
    shift  hold        0.028040     0.028040    +0.000  pass
    handoff_sdc pass

    liberty pass: 72 of 72 arcs agree within 2 ps or 2% of the timer, worst difference 3.0 ps

The hand-off SDC check compares hold at SS, where the sign-off's worst hold over corners is
the FF figure of +8.2 ps. The committed views in ``views/eco1/`` equal the rebuilt ones
(``rebuilt``, 5 of 5). The manifest lists 41 files, each once and each with the run s12.
Its commit column reads ffe84f9 with the mark ``-modified``, because ``--record`` had
rewritten ``runs/signoff.csv`` in the clone before the hand-off ran; that file is
committed after the release commit with the figures of this run, and no input of the build
changed. The main files of ``build/handoff/MANIFEST.tsv`` are given in the following table.

.. list-table:: Table 4. Hand-off manifest, main files (run s12)
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``harq_combiner.gds``
     - 155,031,018
     - bc060ad5bfb43aa11e5dfc069db41320e22bce183acdef84edc3dfd55e8fe0d3
   * - ``harq_combiner.lef``
     - 2,585,588
     - 31e5683137e9e243c800c0f0aaa2c9940effbb24914eb2448f0fd6dad3c8e42c
   * - ``harq_combiner_ss.lib``
     - 1,062,961
     - 9bd2cdf84c17bf09948b010b8d2806a0e61e330a6a12efec3a5cbd67aa89e8a1
   * - ``harq_combiner_ff.lib``
     - 1,036,790
     - b05e8ac45a9d91f75f8d63cfdbbca64c16a4c2ad80d445f9733bf9461ac9c276
   * - ``harq_combiner.v``
     - 35,459,191
     - f24a62afa5ae0d3e150ed790b2bdb4d9caad1f2c54c8fd814d69e0f8c6a27c89
   * - ``harq_combiner_SS.spef``, ``_FF.spef``
     - 164,862,331
     - 216d6e45414dce09312477af41bb856a84a3e28ab7f5d1e9ffc7e41a70aab661
   * - ``harq_combiner_func.sdc``
     - 221,824
     - 7b2119b12b213604266f2a0414c3885a771803794076664b0b795b44b1a31055
   * - ``harq_combiner_shift.sdc``
     - 221,865
     - a6454df4fe36670c58ffe6f5216de5a9a542c467ecc4d1615245c583b801b051

6. Release verdict
------------------

``signoff run signoff/harq_combiner_eco1.toml --release -j 6 --out
build/signoff/harq_combiner_eco1.release`` ran on the database of run s12 in the same
clone and took about 66 minutes, part of it beside the hand-off and ``make ir-phases``.
Under the release bars an item may not stay open, so the open mutant item fails the run.
An excerpt of its log::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 601 s
    PASS  drc          3 of 3 items passed, 3699 s
    FAIL  mutants      1 of 2 items passed, 3985 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL harq_combiner_eco1 (not signed off): 29 passed; failed: mutants; not applicable: lock, antenna, levels, faults

The release verdict of harq_combiner 1.2 is therefore SIGNOFF FAIL, with mutants as its
only failed check, as for releases 1.0 and 1.1. The ``record`` check found the 22 main
figures of the run within 2% of ``runs/signoff.csv``, which ``--record`` had written in the
same clone. Every own check passed, and the five mutant survivors change no output by the
project's own proofs on the patched RTL. The block is released
for integration as it stands and is not signed off.

7. Open and unchecked
---------------------

- Mutants: 25 of 30 of the draw caught against 26. Survivors 20, 25, 27 and 28 are those
  of release 1.1, which the command's proof leaves undecided at its 20 s limit, and
  survivor 24 is new. ``make mutant-proofs`` proves all five to change no output from
  reset on the patched copy, the four older ones by their ``_eco1`` descriptions, added
  after this run (m20 2.4 s, m25 8.5 s, m27 29.2 s, m28 28.1 s, A25 13.5 s, U27 0.3 s, A28
  220.8 s alone). The row in ``signoff/pending`` stays open and starts with 'tool:'.
- The equivalence checker leaves registers free and lets the reference start in any state,
  so it does not cover the start from reset. The race of section 2 was found by gatesim
  from a random start, and the four-state reset check now covers it.
- DRC ran on 97 of 483 windows, LVS traced metal only, and the SRAM views are typical
  only, so every figure that rests on them is an estimate.
- The ECO's repair runs under the frozen placement, so the copied read-out start cone keeps
  the sizes that the repair gave it in place; it holds the worst setup path.
