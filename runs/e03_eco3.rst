e03: ECO 3, the refusal of writes to read-only registers, metal only on release 1.3
===================================================================================

1. Stage
--------

ECO 3 moves 29 pins on the final database of release 1.3, whose ``6_final.def`` the
release run rebuilds with its hash (274b50741fd7c001...). The plan is the connection list
``eco/eco3/connections.tsv`` and the list of pins that a branch must not reach,
``eco/eco3/shut_pins.tsv`` (specification, section 10). The stage runs in four steps of
``flow/metal_eco_*.tcl`` and ``scripts/splice_wiring.py``, each of which writes its database,
in about 90 s at 8 threads, most of it reading and writing the 139 MB DEF. Its log lines
are the following.

.. code-block:: text

   eco3: _014374_ gains eco2_spare_c02_ao330/A3, branch to _060531_/B at 2.14 um
   eco3: _015289_ gains eco2_spare_c02_ao330/A1, branch to _060528_/B at 2.16 um
   eco3: _015291_ gains eco2_spare_c02_ao330/B2, branch to _084289_/A at 3.20 um
   eco3: _015293_ gains eco2_spare_c02_ao330/B3, branch to _060530_/B at 2.70 um
   eco3: _015495_ gains eco2_spare_c02_ao330/A2, branch to _084461_/C at 3.62 um
   eco3: _039380_ gains eco2_spare_c02_ao320/A2,eco2_spare_c02_ao321/A2, branch to eco1__060635_/A at 2.54 um
   eco3: _039533_ gains eco2_spare_c02_ao320/A1,eco2_spare_c02_ao321/A1, branch to _084475_/B at 7.06 um
   eco3: eco1__015408_ gains eco2_spare_c02_inv4/A, branch to eco1__060583_/Y at 8.26 um
   eco3: net33005 gains eco2_spare_c02_ao330/B1, branch to eco2_revision_or_low/B at 4.16 um
   eco3: 29 pins moved, 5 nets added, 19 nets to route
   eco3: 72505 nets held with 1761555 shapes
   eco3: 19 nets to route, 9 of them branches
   eco3: 18 router faults, each a branch against its own net's via on the pin it reaches
   splice_wiring: 19 nets spliced into build/harq_combiner_eco3/9_3_splice.def
   [INFO DRT-9903] check_drc: 0 violations.
   [INFO DRT-9905] check_wiring: 0 faults.

In the scratch session a branch and its own net are two nets, so the held net's V1 pad on
the pin that the branch reaches reads as a short and as an M1 pad under its minimum area.
The route step accepts these 18 faults and no other, and the splice makes each pair one net.
The final database has no rule or wiring fault. With an M2 short planted into the spliced
DEF, the final step stopped with 5 rule faults.

2. Runs of the stage
--------------------

The branch pins and the routing layers were decided by the following runs on the same
database. Each took about a minute.

.. list-table:: Table 1. Runs of the route step
   :header-rows: 1
   :widths: 8 36 56

   * - Run
     - Setting
     - Result
   * - e03a
     - nearest pin of each tapped net, M2 to M4
     - DRT-0073: no access point on ``_084298_`` A2 (``_015291_``) and ``eco1__060612_`` B1
       (``eco1__015408_``), both shut in by the held net's own via and their neighbours
   * - e03b
     - those two pins shut
     - 9 M2 end-of-line faults at three places against held neighbours, from the branches of
       ``_039380_`` (at ``_084335_`` B2, against ``_015317_``) and ``eco1__015408_`` (at
       ``eco1__060609_`` B1, against ``_039390_`` and ``eco1__000030_``)
   * - e03c
     - those two pins shut as well
     - DRT-0073 on ``eco1__060615_`` B1, the next OA332 pin of ``eco1__015408_``
   * - e03d
     - that pin shut, the branch of ``eco1__015408_`` to its driver
     - 2 end-of-line faults, the branch of ``_039380_`` at ``_084329_`` B2 against
       ``_000132_``
   * - e03e
     - that pin shut, M2 to M4
     - clean; the added wiring used M4 and V3 on 18 of the 19 nets
   * - e03
     - M2 and M3 only
     - clean, the stage as committed: M4 and V3 keep their masks

3. Connections and wiring
-------------------------

The pins moved are those of the plan: 25 spare pins of ``eco2_spare_c02_ao330``, ``inv4``,
``ao210``, ``ao320`` and ``ao321``, the ``D`` pins of ``u_apb_regs.refused_busy`` and
``u_apb_regs.refused``, and revision bit 0 from ``eco2_revision_low0`` L to
``eco2_revision_high0`` H. 20 spare inputs leave the tie nets ``eco2_spare_c02_tie0_net``
(6) and ``eco2_spare_c02_tie1_net`` (14), 5 spare outputs drive the new nets, and the two old
``D`` nets now drive the B inputs of the two AO32 gates. No input is left open. The changed
wiring of the 19 nets, against release 1.3, is given in the following table. Lengths are
the centre lines of the DEF's wires, and the vias count those added and taken out.

.. list-table:: Table 2. Changed nets
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Net
     - Route
     - Added (um)
     - Taken out (um)
     - Vias added, taken out
   * - ``_014374_``, ``_015289_``, ``_015291_``, ``_015293_``, ``_015495_``
     - branch
     - 2.30, 2.99, 5.27, 2.70, 4.27
     - 0
     - 7, 9, 8, 4, 8 added
   * - ``_039380_``, ``_039533_``, ``eco1__015408_``, ``net33005``
     - branch
     - 5.06, 8.55, 9.02, 5.20
     - 0
     - 15, 14, 14, 8 added
   * - ``_039576_``, ``_055320_``
     - whole
     - 8.58, 9.72
     - 0.38, 0.47
     - 15 and 3, 14 and 2
   * - ``eco2_spare_c02_tie0_net``, ``eco2_spare_c02_tie1_net``
     - whole
     - 4.03, 5.00
     - 4.14, 5.83
     - 13 and 20, 11 and 28
   * - ``eco2_revision_bit0``
     - whole
     - 2.09
     - 2.25
     - 3 and 3
   * - ``eco3_read_only_pair``, ``_latency``, ``_word``
     - new
     - 1.37, 1.28, 3.93
     - 0
     - 7, 6, 16 added
   * - ``eco3_refused_busy_next``, ``eco3_refused_next``
     - new
     - 8.08, 8.15
     - 0
     - 15, 13 added

Every wire and via added or taken out lies on M2 and M3, with V1 (and its M1 pad) and V2,
in a window of 8.3 by 4.9 um between (23.09, 214.97) and (31.40, 219.86) um. The nine
tapped nets keep their wiring of release 1.3 line for line, the branch appended, and no net
outside the 19 differs between the two DEF files: their COMPONENTS, PINS, SPECIALNETS and
every other section are the same text. The picture shows the change over its cells:
taken-out wiring in blue, added wiring in red with its vias in black, and the kept wiring of
the changed nets in dark grey.

.. image:: e03_eco3_wiring.png

4. Frozen check and goals
-------------------------

The frozen check of the sign-off held ports, pins, pin order, outline, placement, clock tree
and base layers, and each layer from V3 to Pad, to the 1.3 DEF. All 21 items passed, with
the figures of the plan.

.. code-block:: text

   PASS  frozen       21 of 21 items passed
   ports, pins, pin_order, outline, placement, clock_tree, base_layers: 0 changes
   layer/V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes
   cells_added 1 (goal at most 1)    cells_removed 1 (1)    cells_moved 0 (0)
   cells_resized 0 (0)               nets_rerouted 19 (at most 19)

The cell added and the cell removed are the two revision twins of bit 0:
``eco2_revision_high0`` now drives a net and ``eco2_revision_low0`` drives none, and the
check counts only cells with a connected pin. Both stand in the base layers of release 1.3
in the same place, as the ``placement`` and ``base_layers`` items show. The five spares were
connected before, to their tie nets, and count as neither.

5. Mask list
------------

``make mask-list`` holds every cell definition of the 1.3 GDS and every placed instance of
the top (719,130, fill included) to the ECO 3 GDS through the GDS hierarchy, and then
compares the top's own shapes layer by layer. Its lines on the ECO 3 database are the
following.

.. code-block:: text

   cells       284 below harq_combiner, 18 of them routing  PASS
   placement   719130 instances  PASS
   note: fakeram_256x128 is an empty cell with 8 instances, so its own layers are not
         compared and rest on the frozen placement
   19/0    M1       drawing   metal          0.023760 um2     2 windows  mask
   20/0    M2       drawing   metal          0.967338 um2     2 windows  mask
   21/0    V1       drawing   metal          0.019440 um2     2 windows  mask
   25/0    V2       drawing   metal          0.058644 um2     2 windows  mask
   30/0    M3       drawing   metal          0.886500 um2     2 windows  mask
           2,21@20,210 3,21@30,210
   masks       M1 V1 M2 V2 M3
   MASKS PASS: 5 masks to make

Release 1.4 needs five new masks, M1, V1, M2, V2 and M3, each changed within the two 10 um
windows at (20, 210) and (30, 210) um. The change of M1 is the V1 landing pads that the
router drew in the top cell, which lie on the pins' M1 of the cells and leave the merged M1
of the cells unchanged in shape where they fall inside a pin. Every base layer and every
layer from V3 up keeps its mask. The SRAMs are streamed as empty cells, so their own layers
are in neither file and rest on the frozen placement of their instances. ``make
test-mask-list`` fails a copy of 1.3 with one scan flop moved four sites, a copy with an M4
wire beside c02, which the plan does not allow, and a copy with a gate stripe in the top,
and passes a metal-only copy with V1 and M2.

6. DRC on the changed windows
-----------------------------

The sign-off's DRC runs on 97 of the die's 483 windows, a grid of 21 columns by 23 rows of
9.90 by 9.755 um from the die's lower-left corner at (0, 0), and each seed draws its own
sample. The file that the deck reads for a window holds the shapes that reach into the
window and a margin of about 0.6 um around it, so the file of window (2, 22) spans x 19.19
to 30.29 um and y 214.02 to 222.22 um on V2.

The changed shapes were placed on that grid with ``scripts/mask_list.py --boxes``, which
gives the bounding box of each layer's XOR of the ECO 3 GDS against that of release 1.3,
with cells and placement held as in section 5. The boxes are given in the following table.
They bound the drawn shapes, so they reach slightly beyond the window of centre lines in
section 3.

.. list-table:: Table 3. Changed shapes by layer
   :header-rows: 1
   :widths: 12 26 26 36

   * - Layer
     - Lower left (um)
     - Upper right (um)
     - Windows
   * - M1
     - 23.076, 215.224
     - 31.410, 219.404
     - (2, 22), (3, 22)
   * - V1
     - 23.076, 215.226
     - 31.410, 219.402
     - (2, 22), (3, 22)
   * - M2
     - 23.071, 214.956
     - 31.415, 219.870
     - (2, 22), (3, 22)
   * - V2
     - 23.184, 214.956
     - 30.798, 219.870
     - (2, 22), (3, 22)
   * - M3
     - 23.184, 214.951
     - 30.798, 219.875
     - (2, 22), (3, 22)

The lowest changed shape, on M3, is at y = 214.951 um, 0.34 um above the lower edge of
row 22 at y = 214.61 um, and no shape lies left of x = 23.07 um or right of x = 31.42 um.
The change therefore lies in windows (2, 22) and (3, 22) alone. The mask list places it in
its 10 um squares at y = 210 um (row 21), a coarser grid whose squares reach below the
shapes. Window (3, 22) holds one V1 cut with its M1 pad at x 31.39 to 31.41 um, two V2 cuts
and one M3 wire at x 30.78 to 30.80 um, and two M2 shapes from x 29.70 to 31.42 um, all
between y 217.52 and 219.07 um. Every shape taken out lies in window (2, 22).

The following runs drew the two windows. Each ran on its own ``--out`` on the ECO 3 GDS of
this record (f773080134f335f4...).

.. code-block:: text

   signoff run signoff/harq_combiner_eco3.toml --only drc --seed 1 --out build/signoff/eco3_drc_seed1
   PASS  drc          3 of 3 items passed, 3306 s
           note: the deck ran on 97 of the die's 483 windows; --seed draws others
   signoff run signoff/harq_combiner_eco3.toml --only drc --seed 11 --out build/signoff/eco3_drc_seed11
   PASS  drc          3 of 3 items passed, 4376 s
           note: the deck ran on 97 of the die's 483 windows; --seed draws others

The draws and verdicts are given in the following table. Seeds 5, 6, 9 and 10 were stopped
once their windows had been read, and seeds 2, 3, 4, 7 and 8 drew neither window.

.. list-table:: Table 4. DRC windows of the change
   :header-rows: 1
   :widths: 10 26 30 34

   * - Window
     - x, y (um)
     - Drawn by
     - Runs to the end
   * - (2, 22)
     - 19.80 to 29.70, 214.61 to 224.37
     - seeds 1, 5, 6 and 10, default draw of run s14
     - PASS with 0 violations, seed 1 (``window73.gds``) and run s14
   * - (3, 22)
     - 29.70 to 39.60, 214.61 to 224.37
     - seeds 9 and 11
     - PASS with 0 violations, seed 11 (``window74.gds``)

Each added shape is held, layer by layer, in the file of window (2, 22) of seed 1 or of
window (3, 22) of seed 11, and the shapes across x = 29.70 um are in both. No seed that was
looked at draws both windows, so the whole change was checked in two runs, and neither found
a violation. Window (3, 22) was checked to the end by seed 11 alone. The stock markers that
the deck does not judge are in the same rules as in release 1.3.

7. Figures before and after
---------------------------

The sign-off groups that judge the layout's timing, power and drop were run on the ECO 3
database with ``--only routing,parasitics,slack,clocks,electrical,corners,sdc,constrained,
exceptions,power,ir`` (run e03), and each passed. Its figures against release 1.3 (run
s13) are given in the following table. The release run s14 gives the own checks' figures
of the same database (``6_final.def`` 8a7fd91a306e9158...).

.. list-table:: Table 5. Release 1.3 against ECO 3
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - s13
     - ECO 3 (e03)
   * - Setup slack, SS, ``func`` and ``shift``
     - +16.6 ps, +109.8 ps
     - +16.6 ps (16.648), +109.8 ps
   * - Hold slack, FF and SS
     - +8.3 ps, +27.3 ps
     - +8.3 ps (8.26), +27.3 ps
   * - Worst APB setup slack, SS (flow extraction)
     - 4,186.87 ps
     - 4,172.54 ps
   * - Clock slew, port skew of ``clk`` at SS
     - 54.4 ps, 22.4 ps
     - 54.4 ps, 22.4 ps
   * - IR drop, worst rail, bumps of the sign-off phase
     - 1.45% (10.1 mV)
     - 1.45% (10.1 mV)
   * - Total power, workload at TT
     - 27.953 mW
     - 27.953 mW
   * - Wire length, vias
     - 826,612 um, 867,736
     - 826,697 um, 867,883
   * - Router violations
     - 0
     - 0

No figure moved by more than 1 ps or 0.1 point. The change lies on APB paths with a period
of 10 ns, whose worst setup slack fell by 14.3 ps to 4,172.54 ps through the longer wire of
``_015289_``, and on no path of the core clock. The worst core setup and hold endpoints are
those of release 1.3, and the flow's timing of the 20 worst core setup endpoints at SS and
hold endpoints at FF gives their slacks to 0.01 ps (design review, case 9). The five spares
were powered before, and their inputs now toggle with the APB address, which adds
0.00002 mW to the workload's power. The wiring grew by 84.5 um and 147 vias, as table 2
gives.

8. Against the paper change of record e02
-----------------------------------------

The built change follows section 7 of record e02 in its logic, its spares and every one of
its 29 pin moves: the same five spares of c02, the same nets tapped, the same two ``D`` pins
moved, and the same spares left for later fixes. It differs in the following points.

.. list-table:: Table 6. Paper and built change
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Record e02, section 7
     - Built (run e03)
   * - Pin a branch reaches
     - the nearest pin of each tapped net (e02, section 7.3)
     - the nearest for six nets; ``_015291_`` reaches ``_084289_`` A for ``_084298_`` A2,
       ``_039380_`` ``eco1__060635_`` A for ``_084335_`` B2, and ``eco1__015408_`` its
       driver ``eco1__060583_`` Y for ``eco1__060612_`` B1, because those pins were shut in
       or left end-of-line faults with their nets held (runs e03a to e03d)
   * - Layers
     - M2 to M4 expected, so V1, M2, V2, M3, V3 and M4, and M1 only at a jog
     - M1 (the V1 pads), V1, M2, V2 and M3; the router was held to M2 and M3, which also
       kept V3 and M4
   * - Tie nets of c02
     - keep their trunks and lose the stubs of the 20 pins
     - routed whole, since each lost pins; 4.1 and 5.8 um taken out, 4.0 and 5.0 um added
   * - Old ``D`` nets
     - the VIA23 and M3 drop at each flop removed
     - routed whole from their drivers to the two B inputs, 8.6 and 9.7 um
   * - Revision bit 0
     - the VIA12 moved along its track to (28.323, 218.547) um, V1 and M2 only
     - routed whole: the VIA12 lands at that same point, and the M3 moved from
       x = 27.657 to 27.585 um with its two VIA23
   * - Wire length
     - about 72 um of Manhattan estimate over 5 new and 11 tapped nets
     - 97.6 um added and 13.1 um taken out over 19 nets
   * - Hold of the new ``apb_pwrite`` leg
     - estimated above the 9.63 ps of the tightest APB input hold path of 1.3
     - 67.09 ps at FF at the AO32 inputs (flow extraction); the tightest hold through a
       changed net is 47.57 ps, on the old ``D`` leg into ``refused_busy``, which was
       28.05 ps in release 1.3

The paper change held each net that it only tapped and cut the tie nets by hand. The stage
holds the nine tapped nets in the same way, but routes every net that loses a pin whole,
because the router cannot take out part of a held net. That moved the revision bit's M3,
which the paper kept, while both stay on M1 to M3.

9. The equivalence item of release 1.3
--------------------------------------

The sign-off's equivalence group left 46 of the 86 spare flops of release 1.3 undecided,
and its row gave as cause that the synthesized netlist has no register to pair them with.
That holds for all 86. Read against ``points.txt``, the group's counts and the final
netlist, the flops fall into the groups given in the following table, on the database of
release 1.3 (run s13) and, with the same 46 names, on that of ECO 3 (run s14).

.. list-table:: Table 7. Spare flops in the equivalence group
   :header-rows: 1
   :widths: 30 40 18 12

   * - QN drives the shift input of
     - Clock at the group's reset run
     - Verdict
     - Flops
   * - another spare flop
     - any
     - not compared
     - 29
   * - a functional register
     - ungated APB clock leaf
     - proved constant
     - 4
   * - a functional register
     - gates whose enables take the reset
     - proved constant
     - 4
   * - a functional register
     - gates opened by the random start state
     - proved constant
     - 3
   * - a functional register
     - a leaf gate with a functional enable only
     - undecided
     - 46

The counts agree with the group's report: 12,794 registers compared are the 12,725 register
pairs, the 12 clock-gate latches in front of the SRAM clock pins and the 57 spare flops that
shift into a functional register, and ``points.txt`` lists the 46. A spare flop whose output
shifts into another spare meets a flop whose D is tied, so its output reaches nothing that
the group compares. The 46 are flops whose only load is a shift input, which the next scan
flop ignores with ``scan_en`` at 0, and whose clock does not run at reset, so the group
finds no reset value for a register that it has no partner for. No spare flop is observable
in functional mode, and no design fault was found. The rows of both configurations in
``signoff/pending`` now give this cause. The three flops behind gates that the random start
state opened may fall into the undecided group on another database.

10. Open and unchecked
----------------------

The equivalence group of the sign-off leaves the 46 spare flops of release 1.3 that shift
into a functional register undecided on this database too; none of them is used by ECO 3
(``signoff/pending``). The equivalence checker proves the final netlist equal to the
thrice-patched RTL with ``scan_en`` at 0. The refusal was simulated at gate level by the
sign-off's gatesim group (24 of 24 runs from zeros and ones, run s14) and by the directed
bench of the design review, and its failure on the ECO 2 RTL was seen in the bench's own
runs (44 errors in ``test=registers``), which no make target repeats. The timing of the
changed nets in section 10.4 of the specification comes from the flow's extraction; the
sign-off times the same paths with its own. DRC ran on the two windows of the change and on
the sample of each draw, not on the whole die. The kit has no antenna rules. The stage's
route step accepts the 18 faults of the branches on their own pins by rule, and the final
database is checked by the router's rule check and wiring check, the sign-off's routing and
DRC groups, and the mask list.
