Runs
====

The layout runs of ``harq_combiner`` are listed below. Figures are copied
from the reports of each run: setup at the slow corner and hold over both
corners in ps, overflow in tracks of the global route, DRC as markers of the
router's check, area as the design area of the stage's report. A run that
decided something has a record of its own.

===================  ===========  ==================  ========  ==========  ========  =================  =====  ============
Run                  Commit       Stage reached       WNS       TNS         Hold      Overflow           DRC    Area (um2)
===================  ===========  ==================  ========  ==========  ========  =================  =====  ============
r00 baseline         6cf4c3a      trial global route  -9.13     -22.00      -5.76     134 on 130 edges   --     21043
r01 regions          uncommitted  placement (failed)  --        --          --        --                 --     --
r02 module labels    uncommitted  global route        --        --          --        GRT-0116           --     --
r03 register seeds   uncommitted  trial global route  -1103.83  -409889.11  -12.47    805 on 744 edges   --     --
r04 repair in place  uncommitted  trial global route  -200.17   -10202.01   -12.46    1978 on 1793       --     --
r05 regions dropped  uncommitted  trial global route  -112.61   -3733.90    -12.47    553 on 504 edges   --     --
c01 SRAM gate x1     uncommitted  clock tree          0.00      0.00        6.26      --                 --     --
c05 SRAM lift        uncommitted  clock tree          0.00      0.00        5.22      --                 --     21708
f05 routed           uncommitted  final               0.00      0.00        8.91      466 on 463 edges   0      21850
s01 first sign-off   e58fa4b      sign-off (FAIL)     -224.99   --          3.38      --                 0      --
f07 SLVT tree        d0da6d6      final               0.00      0.00        7.21      --                 0      --
s02 sign-off         d0da6d6      sign-off (PASS)     +25.37    --          7.03      --                 0      --
f08 row gates        0ca3d08      final               0.00      0.00        8.63      --                 0      --
f09 SRAM 25 ps       0d5a5ac      final               0.00      0.00        9.17      553 on 504 edges   0      22198
s03 sign-off         0d5a5ac      sign-off (PASS)     +17.45    --          8.71      --                 0      --
s04 clean sign-off   6077aa1      sign-off (PASS)     +17.45    --          8.71      --                 0      --
i01 IR from bumps    uncommitted  sign-off ir (PASS)  --        --          --        --                 --     --
i01b M9 2 um         uncommitted  sign-off ir (PASS)  --        --          --        --                 --     --
i02 M9 every 20 um   uncommitted  sign-off ir (PASS)  --        --          --        --                 --     --
s05 sign-off         6bf78e3      sign-off (PASS)     +36.31    --          7.81      --                 0      --
x01 exceptions       ff8ee7c      timing (PASS)       +36.31    --          7.81      --                 --     --
i03 IR phases        c626afa      analysis            --        --          --        --                 --     --
r06 repeatable tree  a9e395f+fix  final               0.00      0.00        7.76      --                 0      --
g00 s05 at the tree  6bf78e3      clock tree          0.00      0.00        7.47      --                 --     --
g01 channel gates    uncommitted  clock tree          0.00      0.00        6.33      --                 --     --
g02 five groups      uncommitted  clock tree          0.00      0.00        6.43      --                 --     --
g03 gates at pin     uncommitted  final               0.00      0.00        6.62      --                 --     --
g04 review fixes     uncommitted  final               0.00      0.00        6.08      --                 --     --
g05 placer gates     uncommitted  final               0.00      0.00        6.95      --                 --     --
g06 enables          uncommitted  final               0.00      0.00        7.02      --                 --     --
g07 age blocks       uncommitted  final               0.00      0.00        7.08      --                 --     --
g08 LVT tree         uncommitted  final               0.00      0.00        7.29      --                 --     --
g09 LVT leaves       uncommitted  final               0.00      0.00        7.33      --                 --     --
g10 control at pin   uncommitted  final               0.00      0.00        6.77      --                 --     --
g11 BUFx8 roots      uncommitted  final               0.00      0.00        7.46      --                 --     --
g12 BUFx4 roots      uncommitted  final               0.00      0.00        7.52      --                 --     --
g13 BUFx12 roots     a207718      final               0.00      0.00        7.19      --                 --     --
g14 skew bound 30    uncommitted  final               --        --          --        --                 --     --
g15 trunk rule       02c2baf      final               0.00      0.00        7.19      --                 --     --
s06 sign-off         02c2baf      sign-off (FAIL)     +28.84    --          4.43      --                 0      --
s07 sign-off         2c8141f      sign-off (FAIL)     +24.62    --          6.30      --                 0      --
s08 sign-off         4200bcf      sign-off (FAIL)     +28.34    --          7.08      --                 0      --
i04 IR phases        4200bcf      analysis            --        --          --        --                 --     --
s09 release          6786b1d      sign-off (OPEN)     +28.34    --          7.08      --                 0      --
g16 s09 at the tree  e743115      clock tree          0.00      0.00        6.48      --                 --     --
g17 held grant       uncommitted  clock tree          --        --          --        --                 --     --
g18 beat data flop   cb0025c      clock tree          0.00      0.00        7.52      --                 --     --
g19 age blocks       uncommitted  clock tree          0.00      0.00        6.31      --                 --     --
g20 write data       uncommitted  clock tree          0.00      0.00        6.56      --                 --     --
g21 unit gates       427f2d4      clock tree          0.00      0.00        7.09      --                 --     --
v01 threshold 10 ps  uncommitted  threshold recovery  0.00      0.00        7.41      --                 --     --
v02 threshold 20 ps  uncommitted  threshold recovery  0.00      0.00        7.41      --                 --     --
f10 g21 routed       7811fdb      final               0.00      0.00        7.06      --                 --     --
v03 threshold floor  uncommitted  sign-off slack      +26.5     --          7.4       --                 --     --
s10 release          70d745c      sign-off (OPEN)     +26.51    --          7.44      --                 0      --
e01a counter gates   uncommitted  ECO final           +17.43    --          8.15      --                 0      --
e01b leaf gates      uncommitted  ECO final           --        --          --        --                 0      --
e01 ECO 1            a35e3c7      ECO final           +19.49    --          8.25      --                 0      --
s11 ECO 1 release    a35e3c7      sign-off (FAIL)     +19.49    --          8.25      --                 0      --
s12 release 1.2      ffe84f9      sign-off (OPEN)     +16.80    --          8.25      --                 0      --
e02a first stage     7d54e90      ECO final           --        --          --        --                 0      --
e02 ECO 2            b0a57ba      sign-off (FAIL)     +16.65    --          8.26      --                 0      --
s13 release 1.3      ed30080      sign-off (OPEN)     +16.65    --          8.26      --                 0      --
e03a nearest pins    uncommitted  ECO route (failed)  --        --          --        --                 --     --
e03b two pins shut   uncommitted  ECO route           --        --          --        --                 9      --
e03c four pins shut  uncommitted  ECO route (failed)  --        --          --        --                 --     --
e03d to driver       uncommitted  ECO route           --        --          --        --                 2      --
e03e six pins, M4    uncommitted  ECO final           --        --          --        --                 0      --
e03 ECO 3            4c7328c      sign-off part       +16.65    --          8.26      --                 0      --
s14 release 1.4      db10c01      sign-off (OPEN)     +16.65    --          8.26      --                 0      --
e04a nearest pins    uncommitted  ECO route (failed)  --        --          --        --                 --     --
e04b one pin shut    uncommitted  ECO route (failed)  --        --          --        --                 8      --
e04 ECO 4 at 0x04    c31049c      sign-off (FAIL)     +16.65    --          8.26      --                 0      --
e04c ECO 4 at 0x0B   595ccb9      ECO final           --        --          --        --                 0      --
s15 release 1.5      595ccb9      sign-off (OPEN)     +16.65    --          8.26      --                 0      --
h01 grade trial      a118767      placement           -52.19    -421.18     -12.52    --                 --     21555
h02 grade RTL fixes  1b2a155      placement           -21.58    -67.45      -12.15    --                 --     --
h03 grade outline    e3874a9      threshold (failed)  +1.1      0.00        --        --                 0      --
h04 grade full pass  2ae9380      final               0.00      0.00        7.03      --                 0      22315
h05 grade spares     8e749b8      final               -0.12     -0.27       10.03     --                 0      22472
h06a grade mends     uncommitted  spares (failed)     --        --          --        --                 --     --
h06 grade mends      e135453      final               +4.88     0.00        8.75      --                 0      --
===================  ===========  ==================  ========  ==========  ========  =================  =====  ============

The h runs are those of the 1,228.8 MHz grade, at 813.8 ps. Their setup and hold come from
the flow's report of the last stage reached, and that of h03 from its routed repair. Hold
before the clock tree is with ideal clocks. The g runs give the figures
of the clock-tree stage, at which each was judged (records p03 to p05); their
routed clock and power figures are in those records. The overflow of f05 is that
of its global route after repair, in which every edge over its adjusted
capacity still had free tracks, and detailed routing ended with 0
violations.

Records:

- ``engine_count.rst``: the engine count after the first synthesis.
- ``r01_placer_buffers.rst``: buffers of timing-driven placement belong to
  no region.
- ``r02_dispatch_mux.rst``: the dispatch multiplexers went to the channels.
- ``r04_repair_order.rst``: when the regions are dropped (r03 to r05).
- ``c01_sram_clock.rst``: the SRAM clock gate and its offset (c01 to c05).
- ``f05_routed.rst``: the routed block and its sign-off.
- ``s01_first_signoff.rst``: the first whole sign-off and the fixes it called for.
- ``s02_signoff.rst``: the first whole sign-off that passed, and the own checks on it.
- ``p01_power.rst``: idle and partial-load power, from one gate level to the row gates.
- ``s03_signoff.rst``: the sign-off of the block as it stands, with the clock tree of f09.
- ``p02_power_floor.rst``: the partial-load share as idle floor plus activity ratio, and
  why p01's untried gates cannot meet 40%.
- ``s04_signoff_clean.rst``: ``make signoff`` from a clean clone (the layout of s03 bit
  for bit), and RTL freeze.
- ``i01_ir_bumps.rst``: IR drop fed from the bump array, and the M9 straps sized for it
  (i01 to i02).
- ``s05_signoff_bumps.rst``: the sign-off of the block as it stands, with the grid of i02
  and IR drop from the bumps.
- ``x01_exceptions.rst``: each crossing exception narrowed to its own registers, and the
  count of endpoints that each covers.
- ``i03_ir_phases.rst``: IR drop at every phase of the bump array.
- ``r06_repeatable_cts.rst``: why the clock-tree stage moved with the M9 grid, and the
  fix that makes it repeat.
- ``p03_group_gates.rst``: group gates ahead of the register-group gates (g00 to g05).
- ``p04_work_following.rst``: enables that follow the work, and the age matrix in
  blocks (g06, g07).
- ``p05_tree_cells.rst``: leakage and the cells of the tree, and what limits the
  partial-load share (g08 to g15).
- ``s06_signoff_groups.rst``: the sign-offs of the block with the group gates (s06 to s08),
  and the violations by class.
- ``i04_ir_phases_s08.rst``: IR drop at every phase of the bump array on the block of s08.
- ``s09_release.rst``: the release sign-off from a clean clone, the hand-off views and
  their checks, the manifest and the release verdict.
- ``p06_work_ratio.rst``: the partial-load share of release 1.0 by part, and data that
  changes between beats (g16 to g18, g20).
- ``p07_raw_clock_branch.rst``: the sinks of the raw-clock branch, and unit gates ahead of
  the input, control and dispatch gates (g19, g21, f10).
- ``p08_threshold_recovery.rst``: leakage of the logic and the threshold recovery stage
  (v01 to v03, f10).
- ``m01_mutant_proofs.rst``: the sign-off's mutant proof at a patience of 30, and the
  project's own proofs of the five survivors.
- ``s10_release.rst``: the release sign-off of 1.1 from a clean clone, the IR drop at
  every phase of the bump array, the hand-off checks, the manifest and the release verdict.
- ``e01_eco1.rst``: ECO 1 on the release 1.1 database, its patch, the placement of the new
  cells (``e01_eco1_cells.png``), the hookup of the new clock gates, repair and the frozen
  check (e01a, e01b, e01).
- ``s12_release.rst``: the gate-level miss of s11 from a random start, its cause and fix,
  and the release sign-off of 1.2 from a clean clone with its hand-off, the new cells of the
  ECO (``s12_eco1_cells.png``) and the release verdict.
- ``e02_eco2.rst``: ECO 2 on the release 1.2 database, its spares by region, the reach of
  the clusters (``e02_eco2_cells.png``), the review and the second run, the figures before
  and after, the frozen check, and two metal-only changes worked on paper (e02a, e02).
- ``s13_release.rst``: the release sign-off of 1.3 from a clean clone, with releases 1.1
  and 1.2 rebuilt to their hashes, the own checks, the hand-off and the release verdict.
- ``e03_eco3.rst``: ECO 3, the metal-only refusal of writes to read-only registers on the
  release 1.3 database, the runs of its route step, the changed wiring
  (``e03_eco3_wiring.png``), the frozen check, the mask list, DRC on the changed windows,
  the figures before and after and the built change against the paper change of e02
  (e03a to e03e, e03).
- ``s14_release.rst``: the release sign-off of 1.4 from a clean clone, with releases 1.1 to
  1.3 rebuilt to their hashes, the own checks with the mask list, the hand-off and the
  release verdict.
- ``e04_eco4.rst``: ECO 4, the metal-only mends of the configuration handshake on the
  release 1.4 database, the runs of its route step, the changed wiring
  (``e04_eco4_wiring.png``), the frozen check and masks, the timing of the changed nets and
  the sign-off and own checks on its database, and the move of its revision to 0x0B (e04a,
  e04b, e04, e04c).
- ``s15_release.rst``: the release sign-off of 1.5 from a clean clone, with releases 1.1 to
  1.4 rebuilt to their hashes, the own checks with the mask list, the hand-off and what
  failed in the run.
- ``h01_grade_1229.rst``: the 1,228.8 MHz grade from its trial placement with release
  1.4's RTL, through the RTL fixes by failing class, its own outline and the first full
  passes to the sign-off of h05 (``h05_final.png``), its RTL freeze, and the layout of
  the handshake mends with the sign-off's timing groups (h01 to h06).

The placed block of r00 and r05 and the routed blocks of f05 and s15 are shown in
``r00_place.png``, ``r05_place.png``, ``f05_final.png`` and ``final.png``. Sign-off
runs give setup at SS and hold as the worst over corners; their area is in their
records.
