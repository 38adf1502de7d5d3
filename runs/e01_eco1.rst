e01: ECO 1 on the release 1.1 database
=======================================

1. Patch
--------

ECO 1 adds LATENCY, the LATE event and the ID revision (interface specification,
section 6.1) as patches in ``eco/`` to a copy of the release 1.1 sources. The copy is
synthesized with the frozen script and threads and its patched constraints (``make
eco1-synth``), and ``scripts/eco_patch.py`` compares the two syntheses endpoint by
endpoint: every flop input, clock-gate enable, SRAM input and output port. Registers and
gates are matched by name. Synthesis restructures the whole netlist when a few registers
change, so a structural comparison flagged 11,450 cones. Each cone whose structure
differs is therefore proved equal to its release counterpart (a SAT sweep, then an
equivalence check in ABC for each remaining cone), and only the endpoints whose function
changed take gates from the patched synthesis. The patch's figures are given in the
following table (``reports/eco1_patch.rpt`` of the ECO build).

.. list-table:: Table 1. Endpoints and cells of the patch
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Count
   * - endpoints, patched synthesis against release
     - 15,386 against 15,324
   * - new endpoints
     - 62 (56 flop inputs, 3 gate enables, 3 gate test enables)
   * - endpoints with another function
     - 41
   * - endpoints restructured, proved equal and kept
     - 11,481
   * - new registers and clock gates
     - 56 scan flops and 3 clock gates, under their register names
   * - gates in the changed cones
     - 799, of which 363 copied and 436 reached through 119 nets of the layout
   * - release gates swept, read by nothing after the patch
     - 123 (``reports/eco1_swept.txt``)

The changed functions are the event, accumulator, counter and snapshot gate enables, the
reader's configuration and word gate enables, ``irq_flag``, ``read_data`` bits 0 to 7 and
10, ``event_accumulator`` bits 0 to 7, ``snap_req_flag``, ``snapshot_dirty``,
``readout_flag``, ``final_pending`` and the reader's ``busy_flag``, ``running`` and
``word``. The read-out start, which now waits for a quiet reader, reaches the last five.
Each net of the layout that a copied cone reuses was proved equal to the patched
synthesis's net against the release's final netlist itself, because the layout's repair
had remapped logic; proved against the release synthesis instead, a first attempt failed
equivalence on 63 reader registers.

Copying each changed cone whole, as synthesized, gave -410 ps of setup at SS: the
unrepaired synthesis logic stood on the read-out start path through ``pipeline_empty``.
Reusing the layout's own nets for the parts of a cone that had not changed kept the
release's repaired logic on that path.

2. Placement, clock and scan
----------------------------

Every release cell was locked, each new cell was seeded at the mean of its drivers and
loads over eight rounds, and detailed placement legalized the new cells alone. They moved
1.6 um from their seeds on average and 11.6 um at most, and no release cell moved. The
following picture shows the new cells (red) and the release cells on their signal nets
(blue). The APB side, the core control and the skid ages lie in the north-west band, the
latency count beside the tracker's row 4, whose final-beat signal starts it, and the
hold buffers of the new shift paths along the chains.

.. image:: e01_eco1_cells.png
   :width: 400

The new registers hang on the trees of their gates: the snapshot's ten new bits on the
snapshot gate's leaf net, the two accumulator bits on the accumulator gate's net, EVENT
bit 10 and IRQ_ENABLE bit 10 on their gates' nets, ``reader_quiet`` on a raw-clock leaf.
The three new gates drive their registers themselves, at the drive of a tree buffer, and
hang on the raw clock's tree at the net whose arrival puts their registers among the
others. Three placements were tried before that one, measured by the own clock check at
SS with extracted parasitics, as given in the following table.

.. list-table:: Table 2. Hookup of the new gates and skew at SS
   :header-rows: 1
   :widths: 52 16 16 16

   * - Hookup
     - Insertion
     - Skew
     - Latest
   * - release 1.1 (run s10)
     - 323.7 ps
     - 75.5 ps
     - crossbar row 3
   * - on the counter gate's net, each with a leaf buffer
     - 330.6 ps
     - 84.3 ps
     - snapshot registers, 18 ps later
   * - on a leaf net of their unit, driving their registers
     - 453.8 ps
     - 205.6 ps
     - latency count, ICGx1
   * - the same, gate at the drive of a tree buffer
     - 375.3 ps
     - 127.1 ps
     - latency count
   * - on the tree net by arrival, gate at the drive of a tree buffer (kept)
     - 325.2 ps
     - 77.0 ps
     - latency result

On the counter gate's net the two gates and their wires loaded the net ahead of the whole
counter branch and made its 180 registers 15 to 18 ps later. The kept hookup puts both
core gates on a trunk net at 239 ps, so the age registers land at 312 to 314 ps and the
latency registers at 321 to 325 ps, against the SRAM clock pins at 248.2 ps. The core
control's raw registers behind that trunk moved 21.5 ps later, to 306 to 308 ps.

The new flops were spliced into the link of the nearest chain of their clock domain, never
after a synchronizer's first stage, as given in the following table. The scan shift
simulation of the ECO's netlist passed through all eight chains and 12,725 flops.

.. list-table:: Table 3. Scan chains after ECO 1
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Length
     - New flops
   * - 0, 3, 4, 5
     - 1,794, 1,791, 1,794, 1,779
     - 16, 13, 16, 1
   * - 1, 2, 6
     - 1,778, 1,778, 1,777
     - 0
   * - 7 (APB)
     - 234
     - 10

3. Routing and repair
---------------------

The nets whose pins changed were rerouted incrementally, with 0 router violations and 0
antenna violations after the final stage. After routing, setup at SS was -409.6 ps in
the flow. The failing paths ran through release cells that the threshold recovery had
made slow, which the repair may not move or buffer under the frozen placement. 619 of
them took the next faster flavour of the same footprint, so nothing moved and no wire
changed (the frozen check's ``cells_resized``), which brought setup to -169.1 ps, and the
repair on new cells closed the rest.

Hold was repaired at 0 ps rather than the frozen flow's 5 ps. The release's own endpoints,
signed off at +7.4 ps, read 0 to 5 ps in the flow, and for the 15 new shift endpoints that
missed (worst -21.2 ps, ``snapshot_events[8]`` SI) the repair put 1,649 hold buffers in at
5 ps, 441 at 2 ps and 177 at 0 ps. At 5 ps those buffers also lengthened a release path of
tracker row 4, and sign-off setup fell to +17.4 ps.

.. list-table:: Table 4. Timing before and after, ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database
     - Setup, SS
     - Hold, SS and FF
     - Source
   * - release 1.1
     - +26.5
     - +7.4
     - sign-off, run s10
   * - ECO routed, before repair
     - -409.6
     - -21.2
     - flow
   * - after the flavour swaps
     - -169.1
     - -21.2
     - flow
   * - ECO final, hold at 5 ps
     - +17.4
     - +8.1
     - sign-off ``--only slack``
   * - ECO final, hold at 0 ps (kept)
     - +19.5
     - +8.2
     - sign-off ``--only slack``

Setup fell by 7.0 ps against release 1.1. The worst path is now a path of the tracker's
row 4 (``to_wrap[1]`` to ``to_wrap[14]``), which the ECO's hold buffers and the rerouted
nets beside the latency count reach; in s10 the worst path was the reader's busy flag
into the descriptor unit's gate.

4. Frozen check and goals
-------------------------

``signoff run signoff/harq_combiner_eco1.toml --only frozen`` on the kept database:

::

    PASS  frozen       7 of 7 items passed, 162 s
            note: placement: frozen.except allows 123 changes
            note: clock_tree: frozen.except allows 53 changes

It counted 620 cells added, 123 removed, 501 resized, 0 moved and 1,331 nets rerouted.
The goals of the ECO configuration are derived from the patch's 422 synthesized cells
(363 copied gates, 56 flops and 3 gates): at most 844 cells added, so that the repair may
add as many again, at most 363 removed, none moved, and at most 3,376 nets rerouted, four
for each cell that may be added. Equivalence with the patched synthesis and structure
passed (``--only equiv,structure``), as did slack and electrical.

5. Not checked here
-------------------

The whole sign-off, power, IR drop and the own checks other than the scan shift and the
clock check ran on this database in run s11, which failed gate-level simulation from one
random start (design review, finding 37). The patch was revised for that finding, and the
release run s12 rebuilt the ECO from it; its record gives the revised figures and all
three corners of the clock check.
