===============================
harq_combiner integration notes
===============================

1 Block
=======

``harq_combiner`` is a hard macro in ASAP7 that combines the multi-TRP PDSCH repetitions of
an LDPC code block and streams the combined soft bits to the LDPC decoder. It runs on one
core clock of 0.904 ns and contains eight ``fakeram_256x128`` SRAMs. The demapper lies on
its west edge and the decoder on its east edge. The control fabric reaches it over APB on
its north edge, and the scan pins lie on its south edge. The ports and their behaviour are
given in the interface specification, and the function in the specification.

The outline was fixed at RTL freeze (run s04). The figures of the block as it stands are
those of run s15, the release run of release 1.5, which is ``make signoff`` on a clean clone
of commit 595ccb9. Release 1.5 is ECO 4 applied to the routed database of release 1.4,
which is ECO 3 on that of release 1.3. ECO 3 and ECO 4 change wires and vias on M1 to M5
only, so every cell of release 1.3, fill included, keeps its place and size, and no port
changes. The figures are given in the following table.

.. list-table:: Table 1. Outline and size
   :header-rows: 1
   :widths: 34 50 16

   * - Item
     - Value
     - Run
   * - Die
     - 207.90 x 224.37 um, 46,646 um2
     - s15
   * - Core
     - 203.58 x 220.05 um (3,770 sites by 815 rows), 2.16 um inside the die on each side
     - s15
   * - Aspect ratio, starting utilization
     - 1.081, 46.1%
     - s15
   * - Placed utilization
     - 47.4% after placement, 49.5% in the final database
     - s15
   * - Standard cells
     - 57,262 synthesized from the RTL of release 1.5, 70,337 placed with the clock tree,
       buffers, hold, port and spare cells
     - s15
   * - Flops
     - 12,811, all of them scan flops, 86 of them spare flops, one of which ECO 4 uses
     - s15
   * - Signal layers
     - M2 to M7 used, M1 to M7 allowed
     - s15
   * - Power layers
     - M8 and M9, which carry nothing else
     - s15

The SRAMs stand in two rows of four along the south and north edges of the core. The
standard cells of the input side lie in a band between the west edge and the first SRAM
column (the specification, section 7.2).

2 Pins
======

The block has 448 signal pins and two supply pins. Each interface keeps to one edge and one
layer, as given in the following table. The supply pins are described in section 5.

.. list-table:: Table 2. Interfaces by edge
   :header-rows: 1
   :widths: 12 44 18 10 16

   * - Edge
     - Ports
     - Peer
     - Pins
     - Layer
   * - West
     - LLR stream, descriptor, ``clk``, ``rst_n``
     - demapper
     - 199
     - M4
   * - East
     - soft-bit stream
     - LDPC decoder
     - 147
     - M4
   * - North
     - APB, ``apb_pclk``, ``apb_presetn``
     - control fabric
     - 84
     - M5
   * - South
     - scan
     - tester
     - 18
     - M5

Every signal pin is a rectangle 0.024 um wide along the edge and 0.084 um deep into the
block. Pins stand at least 0.096 um apart, centre to centre. In the tables below a position
is the centre of a pin, measured from the die's south-west corner, as y on the west and
east edges and as x on the north and south edges.

The floorplan step places the pins of each interface within its region in the order that
the pin placer chooses. The bits of a bus therefore do not follow their index along the
edge, and the chip's wiring must take each position from the LEF. The inputs that the block
never reads (``desc_data[31]``, ``desc_data[63:34]``, ``apb_pwdata[31:16]`` and
``apb_paddr[1:0]``) lie at the ends of their regions. The positions are those of the
abstract of run s15. No ECO changed a pin, so they equal those of release 1.1. Most of
them moved from those of release 1.0 with the netlist of release 1.1, and a new netlist can
reorder the pins within their regions again, so the LEF of the release is the reference.

The pins of the west edge are given in the following table, from south to north.

.. list-table:: Table 3. West edge, M4
   :header-rows: 1
   :widths: 36 8 14 14 28

   * - Ports
     - Pins
     - First y (um)
     - Last y (um)
     - Order
   * - ``desc_data[63:45]``, unread
     - 19
     - 4.044
     - 5.772
     - index falls northward
   * - ``llr_tdata[127:0]``
     - 128
     - 66.444
     - 89.196
     - not by index
   * - ``clk``, ``rst_n``
     - 2
     - 116.076
     - 116.172
     - as listed
   * - ``llr_tlast``
     - 1
     - 165.612
     -
     -
   * - ``llr_tready``, ``llr_tvalid``
     - 2
     - 169.260
     - 169.452
     - as listed
   * - ``desc_ready``, ``desc_valid``
     - 2
     - 175.308
     - 175.500
     - as listed
   * - ``desc_data[33:32]``, ``desc_data[30:0]``
     - 33
     - 177.036
     - 187.788
     - not by index
   * - ``desc_data[44:34]``, ``desc_data[31]``, unread
     - 12
     - 217.836
     - 220.236
     - as listed

The pins of the east edge are given in the following table, from south to north.

.. list-table:: Table 4. East edge, M4
   :header-rows: 1
   :widths: 36 8 14 14 28

   * - Ports
     - Pins
     - First y (um)
     - Last y (um)
     - Order
   * - ``soft_tdata[127:0]`` and ``soft_tkeep[15:0]``, interleaved
     - 144
     - 127.692
     - 143.532
     - not by index
   * - ``soft_tlast``
     - 1
     - 148.332
     -
     -
   * - ``soft_tready``
     - 1
     - 154.764
     -
     -
   * - ``soft_tvalid``
     - 1
     - 154.860
     -
     -

The pins of the north edge are given in the following table, from west to east.

.. list-table:: Table 5. North edge, M5
   :header-rows: 1
   :widths: 36 8 14 14 28

   * - Ports
     - Pins
     - First x (um)
     - Last x (um)
     - Order
   * - ``apb_pwdata[31:16]``, unread
     - 16
     - 4.044
     - 5.484
     - index falls eastward
   * - ``apb_presetn``
     - 1
     - 38.892
     -
     -
   * - ``apb_pwdata[15:0]``, ``apb_prdata[31:0]``, ``apb_paddr[11:2]``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``apb_irq`` and
       ``apb_pclk``, interleaved
     - 65
     - 40.140
     - 46.668
     - not by index, ``apb_pclk`` at 41.100
   * - ``apb_paddr[1]``, ``apb_paddr[0]``, unread
     - 2
     - 60.876
     - 60.972
     - as listed

The pins of the south edge are given in the following table, from west to east.

.. list-table:: Table 6. South edge, M5
   :header-rows: 1
   :widths: 36 8 14 14 28

   * - Ports
     - Pins
     - First x (um)
     - Last x (um)
     - Order
   * - ``scan_in[7:0]``
     - 8
     - 4.044
     - 4.812
     - index rises eastward, 0.096 um pitch except 0.192 um between ``scan_in[2]`` and
       ``scan_in[3]``
   * - ``scan_mode``
     - 1
     - 38.892
     -
     -
   * - ``scan_out[7:0]``
     - 8
     - 42.156
     - 43.212
     - not by index, from west to east 4, 0, 1, 2, 5, 3, 6, 7
   * - ``scan_en``
     - 1
     - 63.852
     -
     -

The LEF obstructs the block's own shapes on M1 to M9, not whole layers. Its supply pins are
the M9 straps of section 5.

3 Clocks
========

The block has two clocks with no phase relation, and every crossing between them lies
inside the block. ``clk`` enters on the west edge at y = 116.076 um, 3.9 um north of the
die's middle, with ``rst_n`` beside it. ``apb_pclk`` enters on the north edge at
x = 41.100 um. The clocks of both modes are given in the following table.

.. list-table:: Table 7. Clocks
   :header-rows: 1
   :widths: 16 24 20 40

   * - Pin
     - ``func``
     - ``shift``
     - Uncertainty
   * - ``clk``
     - 904 ps (1,105.92 MHz)
     - 10 ns
     - 30 ps setup, 10 ps hold
   * - ``apb_pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - 30 ps setup, 10 ps hold

The tree of ``clk`` starts at one SLVT BUFx24 at the pin and runs through the group gates
that stand beside it (the specification, section 7.4). The SRAM clock pins are clocked
ahead of the registers so that the SRAM inputs meet hold, by 16 to 50 ps against the
register mean at SS in run s15, as in releases 1.3 and 1.4. The insertion delay is at most
350 ps and the skew at most 80 ps at every corner, over every register and SRAM clock pin
of ``clk``, with 320 ps as the design target for insertion.

The project's clock check measures both on the final database with extracted parasitics,
over the 12,581 clock pins of ``clk``, 8 of them SRAM pins, on the hand-off SPEF. ECO 3
did not touch the tree, and ECO 4 only moved the clock pin of one spare flop between two
leaves of the descriptor unit, so the figures of run s15 equal those of runs s13 and s14 to
0.1 ps. They are given in the following table, with the late arrivals under the derates of
the constraints and without them.

.. list-table:: Table 8. Insertion delay and skew of ``clk`` (run s15)
   :header-rows: 1
   :widths: 12 18 18 14 38

   * - Corner
     - Latest pin (ps)
     - Earliest pin (ps)
     - Skew (ps)
     - Without derates, latest and skew (ps)
   * - SS
     - 323.7
     - 249.6
     - 74.1
     - 308.3, 70.6
   * - TT
     - 243.9
     - 183.5
     - 60.4
     - 232.3, 57.5
   * - FF
     - 201.2
     - 147.3
     - 53.8
     - 191.6, 51.3

The latest pins are crossbar registers behind a row gate and an entry gate. The earliest
pin is the SRAM clock pin of bank 5 at SS and that of bank 2 at TT and FF.

The port budgets of section 4 are counted from the mean arrival at the block's registers.
The demapper and the decoder share ``clk`` with the block, and the budgets hold only if
their registers that face the block are clocked at that mean. The chip clock tree must
therefore drive the block's ``clk`` pin earlier than those registers by the block's mean
register arrival, which lies between the earliest and latest pins of table 8. The mean
arrival of each corner is given in the clock reports of the hand-off (section 11).

Each Liberty view carries, for ``clk`` and ``apb_pclk``, the minimum period, the minimum
pulse width and the minimum and maximum clock-tree path from the pin, as tables over the
input transition. Each input that reaches a register carries its setup and hold against its
clock, and each output its delay from the clock edge. The views are nominal at their
corner: they are written without the design-wide on-chip variation derates of the
constraints, and the chip applies its own. In the views of run s15 the rising clock-tree
path of ``clk`` at an input transition of 20 ps is 214.3 to 294.3 ps at SS and 129.8 to
186.8 ps at FF. The shortest path ends at an SRAM clock pin, which the block clocks early
on purpose, and the longest at a crossbar register, as in table 8. The views written up
to run s08 were timed with no wires and gave paths about 70 ps shorter at SS; they must
not be used.

4 Port budgets
==============

Every input except the clocks, resets and scan pins feeds a register before any logic, and
every output is driven by a flop. The budgets are delays outside the block, counted from
the mean clock arrival at the block's registers, and all minimum delays are 0. The
registers on port paths are clocked within 30 ps of that mean at all corners (the interface
specification, section 11). The budgets of both modes are given in the following table.

.. list-table:: Table 9. Port budgets
   :header-rows: 1
   :widths: 30 10 10 20 15 15

   * - Ports
     - Edge
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``llr_*``, ``desc_*``
     - west
     - ``func``
     - ``clk``
     - 360 ps
     - 400 ps
   * - ``soft_*``
     - east
     - ``func``
     - ``clk``
     - 360 ps
     - 400 ps
   * - ``apb_*``
     - north
     - ``func``
     - ``apb_pclk``
     - 5 ns
     - 5 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - south
     - ``func``
     - ``clk``
     - 360 ps, nominal
     - 400 ps, nominal
   * - ``scan_in[7]``, ``scan_out[7]``
     - south
     - ``func``
     - ``apb_pclk``
     - 360 ps, nominal
     - 400 ps, nominal
   * - ``llr_*``, ``desc_*``, ``soft_*``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - west, east, south
     - ``shift``
     - ``clk``, 10 ns
     - 3 ns
     - 3 ns
   * - ``apb_*``, ``scan_in[7]``, ``scan_out[7]``
     - north, south
     - ``shift``
     - ``apb_pclk``, 10 ns
     - 3 ns
     - 3 ns

The scan budgets of ``func`` are nominal because ``scan_en`` at 0 holds those paths off.
Every input is driven by ``BUFx2_ASAP7_75t_R``. The output loads are given in the
following table.

.. list-table:: Table 10. Output loads
   :header-rows: 1
   :widths: 52 24 24

   * - Outputs
     - ``func``
     - ``shift``
   * - ``llr_tready``, ``desc_ready``, ``soft_*``
     - 4 fF
     - 4 fF
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - 10 fF
     - 4 fF
   * - ``scan_out[*]``
     - 10 fF
     - 10 fF

The maximum transition is 200 ps and the maximum fanout 32. An APB access takes two
``apb_pclk`` cycles with no wait state, and read data and ``apb_pslverr`` are driven from
flops. The master must keep ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` unchanged
from the setup phase through the access phase, as APB3 requires, and the register file
asserts this rule in simulation (the interface specification, section 6). The reset pins
have no input delay. Their paths to the first synchronizer flop are bounded to one core
period (904 ps), and in ``shift`` the paths from the reset pins are bounded the same way
(the timing constraints, section 5). In the hand-off SDC each budget names the clock pin
of one register of the block as its reference. Sign-off timing of run s15, which covers
these paths, passed with a worst setup slack of +16.6 ps at SS and a worst hold slack
of +8.3 ps at FF, as in releases 1.3 and 1.4.

5 Power
=======

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Setup is met at SS
(0.63 V, 100 C), and hold at SS and at FF (0.77 V, 0 C). The supply pins are the M9 straps
of the following table, which run north to south from y = 2.151 to 222.219 um.

.. list-table:: Table 11. Supply pins on M9
   :header-rows: 1
   :widths: 12 12 16 60

   * - Net
     - Straps
     - Width
     - Centres (um)
   * - VDD
     - 10
     - 2 um
     - x = 15.16 + 20i, from 15.16 to 195.16
   * - VSS
     - 11
     - 2 um
     - x = 5.16 + 20i, from 5.16 to 205.16

VDD and VSS alternate every 10 um, so each net has a strap every 20 um. Below them M8
straps 1.6 um wide run east to west with the same alternation, and the LEF shows them as
obstructions. The block expects a bump array above it, with VDD and VSS bumps alternating
at a pitch of 40 um, each landing on the M9 straps of its net over 16 um. A bump lands on a
strap of its net wherever its centre lies within 7 um of one.

Static IR drop is at most 2% of the supply on each rail, at the typical corner, with each
SRAM taken at 1.5 mW. Sign-off measures it from the bumps, taken as ideal sources, to the
cell rails. Because the drops of the levels of a power grid add, the 2% is shared between
them. Inside the block 0.5% is given to the M8 and M9 straps and the vias below them,
0.75% to the M5 and M6 straps and the macro grids, and 0.75% to the rails. A chip that
feeds the block through a grid of its own instead of bumps directly above must take the
drop of that grid from the same 2%, and the budget of the block shrinks by as much.

The specification does not fix the array's phase over the block, so sign-off takes one.
Its rows of bumps stand 40 um apart, centred on the die and alternating VSS and VDD from
the south. In each row the bumps stand 40 um apart from the westmost strap of the row's
net. The bumps of this phase are given in the following table.

.. list-table:: Table 12. Bumps of the sign-off phase
   :header-rows: 1
   :widths: 10 34 40 16

   * - Net
     - Row centres y (um)
     - Bump centres x (um)
     - Bumps
   * - VSS
     - 32.185, 112.185, 192.185
     - 5.16 + 40i, from 5.16 to 205.16
     - 18
   * - VDD
     - 72.185, 152.185
     - 15.16 + 40i, from 15.16 to 175.16
     - 10

Runs i03 (on the block of s05) and i04 (on the block of s08) measured the drop at every
phase of the array, and runs s10, s12, s13 and s14 measured it again on the blocks of
releases 1.1 to 1.4. The rows were moved north over the 80 um period of a net's rows, and
the bumps of each net were put on either strap of each pair of its straps, which are the
only two distinct x phases. On the block of release 1.4 every phase gives the drop of
release 1.3 at the same cells, since ECO 3 moved no cell and changed no supply wiring.
ECO 4 moved no cell and changed no supply wiring either, and at the sign-off phase the block
of release 1.5 gives the drop of release 1.4 at the same cells (run s15), so the phases are
given for release 1.4 (run s14). The results are given in the following table.

.. list-table:: Table 13. Static IR drop
   :header-rows: 1
   :widths: 26 20 20 24 10

   * - Case
     - VDD
     - VSS
     - Worst cells (um)
     - Run
   * - Sign-off phase
     - 1.45% (10.1 mV)
     - 0.68% (4.7 mV)
     - VDD (4.67, 7.29), VSS (144.56, 141.48)
     - s14, s15
   * - Worst of 72 phases
     - 1.52% (10.6 mV)
     - 1.20% (8.4 mV)
     - VDD (4.67, 7.29), VSS (11.58, 26.46)
     - s14
   * - Limit
     - 2% (14 mV)
     - 2% (14 mV)
     -
     -

At the sign-off phase the worst VDD cells lie in the south-west corner, about 65 um from
the nearest VDD row. The worst phase of VDD moves the rows 75 um north and feeds the other
strap of each pair, and that of VSS moves them 25 um north on the other straps, as in
release 1.1 (run s10). At every phase at least 0.48% of VDD's 2% is left for a chip grid.
A chip whose
bumps stand elsewhere can measure the drop with its own positions. They are the
``[power]`` table of the sign-off configuration (``signoff/harq_combiner_eco4.toml`` for
release 1.5, the same as for releases 1.3 and 1.4), written by
``signoff/bump_sources.py``, whose ``--shift`` and ``--odd`` options give the phases of run
i03, and nothing else changes.
``make ir-phases`` solves every phase.

The power of the three activity runs, at the typical corner with extracted parasitics, is
given in the following table. The figures of run s15 equal those of releases 1.3 and 1.4
to the microwatt. The SRAM figures rest on the kit's typical-only power view (section 9).

.. list-table:: Table 14. Power (run s15)
   :header-rows: 1
   :widths: 40 18 18 24

   * - Run
     - Standard cells
     - SRAMs
     - Share of full load
   * - Full load (``test=workload``)
     - 9.668 mW
     - 7.107 mW
     - 100%
   * - Idle, clock running, no repetition (``test=idle``)
     - 0.383 mW
     - 1.031 mW
     - 4.0% (at most 15%)
   * - One TRP, QPSK, input valid one cycle in four (``test=partial``)
     - 3.750 mW
     - 3.374 mW
     - 38.8% (at most 40%)

The shares count standard cells only.

6 Resets
========

Each clock domain has its own reset pin, as given in the following table.

.. list-table:: Table 15. Reset pins
   :header-rows: 1
   :widths: 16 10 16 58

   * - Pin
     - Edge
     - Domain
     - Behaviour
   * - ``rst_n``
     - west
     - ``clk``
     - active low, asynchronous at the pin, at least two ``clk`` cycles low
   * - ``apb_presetn``
     - north
     - ``apb_pclk``
     - active low, asynchronous at the pin, at least two ``apb_pclk`` cycles low

Each pin drives a two-flop synchronizer whose output is the synchronous reset of its
domain, so the domain's clock must run while the pin is low. Each synchronizer holds its
reset for two cycles after the pin rises. At power-up ``rst_n`` must be low, and ``apb_presetn``
must be low or fall no later than 20 ``apb_pclk`` cycles after ``rst_n`` rises, because the core
ignores configuration requests only until its first sweep has ended (about 235 ns after
``rst_n`` rises). The 1,228.8 MHz grade waits 64 cycles before that sweep and ignores them
for about 264 ns, with the same rule for ``apb_presetn``. The domains are reset independently. A reset of
one domain alone leaves the other running, with the outcome given in the interface
specification, section 10.

A core reset aborts the code block and any read-out and clears the buffer by a sweep of 256
cycles. The APB registers are kept. After the sweep STATUS.CORE_READY rises, and if a
commit has been accepted since the last APB reset, the core captures the committed
configuration again before ``llr_tready`` and ``desc_ready`` rise. ``llr_tready``,
``desc_ready`` and ``soft_tvalid`` are 0 from the third ``clk`` edge after ``rst_n``
falls.

An APB reset returns the registers, CONFIG_VALID and EVENT to their reset values. The core
keeps its configuration and its code block. ``apb_prdata``, ``apb_pslverr``, ``apb_irq``
and ``apb_pready`` are 0 from the third ``apb_pclk`` edge after ``apb_presetn`` falls
until the third edge after it rises, so an access started then waits. After an APB reset
the configuration must be written and committed again before the next core reset, or the
core will have none and will discard FIRST descriptors with NO_CONFIG.

With ``scan_mode`` at 1 each synchronizer passes the inverted raw pin, which puts the
resets under direct control of ``rst_n`` and ``apb_presetn``.

7 Configuration over APB
========================

The configuration of a code block is loaded into the core by a commit over APB, with a
four-phase handshake between the domains (the interface specification, section 7). The
registers used are given in the following table. The read-only registers are ID, STATUS,
BLOCK_COUNT, REPETITION_COUNT (0x02C, not used by the sequence) and LATENCY, and software
must not write them.

.. list-table:: Table 16. Registers of the configuration sequence
   :header-rows: 1
   :widths: 12 22 12 54

   * - Address
     - Name
     - Access
     - Bits used
   * - 0x000
     - ID
     - RO
     - reads 0x4851_010B with ECO 4, 0x4851_0103 with ECO 3, 0x4851_0102 with ECO 2,
       0x4851_0101 with ECO 1, 0x4851_0100 before
   * - 0x004
     - CONTROL
     - WO
     - bit 0 COMMIT
   * - 0x008
     - STATUS
     - RO
     - bit 0 COMMIT_BUSY, bit 1 CONFIG_WAITING, bit 2 CONFIG_VALID, bit 3 CORE_READY,
       bit 4 BLOCK_OPEN, bit 5 READOUT
   * - 0x00C
     - BASE_GRAPH
     - RW
     - bit 0, 0 for base graph 1, 1 for base graph 2
   * - 0x010
     - LIFT_SIZE
     - RW
     - [8:0] Zc
   * - 0x014
     - NCB
     - RW
     - [15:0] Ncb
   * - 0x018
     - FILL_START
     - RW
     - [15:0] FS
   * - 0x01C
     - FILL_END
     - RW
     - [15:0] FE
   * - 0x020
     - EVENT
     - RW1C
     - bit 7 BLOCK_DONE, bit 8 BAD_CONFIG, bit 9 REFUSED, bit 10 LATE, write 1 to clear
   * - 0x024
     - IRQ_ENABLE
     - RW
     - [10:0] enable of each event onto ``apb_irq``
   * - 0x028
     - BLOCK_COUNT
     - RO
     - [15:0] code blocks read out
   * - 0x030
     - LATENCY
     - RO
     - [7:0] cycles from the final LLR beat to the first soft bit of the latest read-out,
       255 for 255 or more

The sequence from reset to the first code block is the following.

1. Hold ``rst_n`` and ``apb_presetn`` low for at least two cycles of their clocks, with
   both clocks running, and release them in either order.
2. Read STATUS until CORE_READY (bit 3) is 1, if software must know that the core is up.
   The configuration need not wait for it, because a COMMIT accepted during a core reset
   stays in flight until the core leaves it.
3. Clear EVENT by writing 1 to its bits, and set IRQ_ENABLE.
4. Read STATUS until COMMIT_BUSY (bit 0) is 0. Then write BASE_GRAPH, LIFT_SIZE, NCB,
   FILL_START and FILL_END within the limits of the interface specification, table 7.
5. Read STATUS until COMMIT_BUSY and CONFIG_WAITING (bit 1) are both 0.
6. Write 1 to CONTROL.COMMIT. If ``apb_pslverr`` is 1, read EVENT. REFUSED means that
   COMMIT_BUSY or CONFIG_WAITING was 1 at the COMMIT (a recapture after a core reset also
   sets COMMIT_BUSY), and the COMMIT is repeated from step 5. BAD_CONFIG means that the
   configuration is out of range, and it is corrected from step 4.
7. Read STATUS until CONFIG_WAITING is 1, which shows that the core has captured the set.
   CONFIG_VALID (bit 2) is then 1.
8. Send the FIRST descriptor of the code block. The captured set becomes active there, and
   CONFIG_WAITING returns to 0.
9. Repeat steps 4 to 8 for each new configuration. The registers can be written while
   CONFIG_WAITING is 1 and COMMIT_BUSY is 0, and such writes take effect only at the next
   COMMIT.

EVENT.BLOCK_DONE (bit 7) is raised when a read-out has read and cleared its last word, and
BLOCK_COUNT counts the code blocks read out. With ECO 1, LATENCY gives the latency of the
latest read-out against the HARQ-ACK budget of 16 cycles, and EVENT.LATE (bit 10) is raised
when a read-out starts over it. Software that binds a result to a code block reads LATENCY
on BLOCK_DONE, since a later read-out replaces it. After a core reset alone the core captures the
committed set again by itself. After an APB reset alone steps 3 to 8 must be repeated, and
a COMMIT is refused until a FIRST descriptor has taken any set that the core still holds.

From ECO 3 on, a write to a read-only register is refused at all times. It returns
``apb_pslverr`` = 1 in its access phase, sets EVENT.REFUSED and writes nothing. Up to
release 1.3 such a write was ignored without an error, so a driver that wrote a read-only
register, for example to clear it, now sees the error and a REFUSED event that the
configuration sequence did not cause. The accesses that the block refuses or fails are
given in the following table. A COMMIT is checked in the order of the first two rows, and
the first check that fails decides the outcome, so a refused COMMIT never sets BAD_CONFIG.
CONFIG_WAITING is taken as STATUS shows it, through its synchronizer.

.. list-table:: Table 17. Refused and failed accesses
   :header-rows: 1
   :widths: 26 26 12 14 22

   * - Access
     - Condition
     - ``apb_pslverr``
     - EVENT
     - Effect
   * - COMMIT
     - COMMIT_BUSY = 1 or CONFIG_WAITING = 1
     - 1
     - REFUSED
     - nothing committed, COMMITTED copy and pending set unchanged
   * - COMMIT
     - configuration out of range
     - 1
     - BAD_CONFIG
     - nothing committed
   * - Write to BASE_GRAPH, LIFT_SIZE, NCB, FILL_START or FILL_END
     - COMMIT_BUSY = 1
     - 1
     - REFUSED
     - nothing written
   * - Write to ID, STATUS, BLOCK_COUNT, REPETITION_COUNT or LATENCY
     - any, from ECO 3 on
     - 1
     - REFUSED
     - nothing written
   * - Write to an unmapped address
     - any
     - 0
     - none
     - ignored
   * - Read
     - any
     - 0
     - none
     - unmapped addresses read 0
   * - Any access
     - APB domain in reset
     - 0
     - none
     - ``apb_pready`` stays 0 until the reset ends, then the access is served

8 Scan
======

All flops of the block are scan flops on eight chains, which shift at 100 MHz. The scan
pins are given in the following table.

.. list-table:: Table 18. Scan pins
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Use
   * - ``scan_mode``
     - 1 during any scan test, shift and capture. Each reset synchronizer then passes the
       inverted raw reset pin.
   * - ``scan_en``
     - 1 to shift. It is also the test enable of every clock gate, so all gates are open
       during shift.
   * - ``scan_in[i]``
     - input of chain i
   * - ``scan_out[i]``
     - output of chain i

In functional use ``scan_mode`` and ``scan_en`` are held at 0. ``scan_mode`` and
``scan_en`` change only while both clocks are stopped. ``scan_mode`` is set first and held
through the whole test, then ``scan_en`` rises for each shift and falls for each capture.
In a capture cycle every clock gate follows its enable, and ``rst_n`` is held high unless
the reset itself is under test, because with ``scan_mode`` at 1 the core reset opens every
group gate. In ``shift`` both ``clk`` and ``apb_pclk`` run at 10 ns.

Chains 0 to 6 hold the core flops and chain 7 the APB flops, and no chain crosses a clock
domain. The chains are stitched by location after the first placement. ECO 1 added its 56
new flops to chains 0, 3, 4, 5 and 7, and ECO 2 its 86 spare flops to every chain, 82 to
the core chains and 4 to chain 7, so the core chains hold 1,784 to 1,808 flops.
``scan_out`` is tied low in the RTL, so only the netlist of the hand-off has working
chains. The SRAMs are not on the chains. ECO 3 used no spare flop and changed no shift
link. ECO 4 uses one spare flop, which keeps its place and its shift link, so the chains of
releases 1.4 and 1.5 are those of release 1.3. They are given in the following table.

.. list-table:: Table 19. Scan chains (releases 1.3 to 1.5)
   :header-rows: 1
   :widths: 10 14 12 24 20 20

   * - Chain
     - Clock
     - Flops
     - Inverters between flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk``
     - 1,808
     - 108
     - 4.044
     - 42.348
   * - 1
     - ``clk``
     - 1,784
     - 36
     - 4.140
     - 42.636
   * - 2
     - ``clk``
     - 1,789
     - 84
     - 4.236
     - 42.732
   * - 3
     - ``clk``
     - 1,796
     - 68
     - 4.428
     - 43.020
   * - 4
     - ``clk``
     - 1,806
     - 240
     - 4.524
     - 42.156
   * - 5
     - ``clk``
     - 1,793
     - 14
     - 4.620
     - 42.924
   * - 6
     - ``clk``
     - 1,797
     - 14
     - 4.716
     - 43.116
   * - 7
     - ``apb_pclk``
     - 238
     - 8
     - 4.812
     - 43.212

The ASAP7 scan flop (``SDFHx1_ASAP7_75t_R``) has only an inverted output, which feeds the
shift input of the next flop. Each flop therefore inverts the bit that it passes on, and
the inverters between flops add their own inversions. In releases 1.3 to 1.5 chains 0, 1,
3, 4 and 7 are non-inverting from ``scan_in`` to ``scan_out``, and chains 2, 5 and 6, each
with an odd number of flops and an even number of inverters, are inverting. Chains 2 and 3
changed polarity from release 1.2, since ECO 2 added an odd number of flops to each. The
shift check of the own checks moved 96 bits through each chain of the final netlist of run
s15 with none wrong. The pattern generator must take the order and the polarity of every
flop from the scan-inserted netlist.

9 SRAM views
============

The kit's timing and power views of ``fakeram_256x128`` are typical only. The constraints
of both modes therefore derate the SRAM's arcs by 10% either way and grow its setup and
hold checks by 10%, so that 50 ps of hold is checked as 55 ps. The Liberty views of the
block are timed under the same constraints. Every figure that rests on these views is an
estimate. Among them are the timing of paths that start or end at an SRAM, the early SRAM
clock of section 3 and the SRAM power of table 14. The IR drop takes each SRAM at 1.5 mW,
a figure of the specification, not of the power view.

The kit's simulation model of the macro ORs each write into the stored word. The project
simulates with its own plain-write model (``tb/fakeram_256x128.v``, the specification,
section 4.4), and a chip simulation of the netlist must use a model with the same
behaviour. The kit has no layout of the macro, so the GDS holds each SRAM as an empty cell
named ``fakeram_256x128``.

10 Checks judged in part
========================

The block is not signed off. The release run s15 (``make signoff`` on a clean clone of the
release commit 595ccb9) ended SIGNOFF OPEN: 27 groups passed, and mutants and equiv stand
open under their rows in ``signoff/pending``. ``signoff run --release`` was not run on
release 1.5. Every own check of the project met its target, partial-load power among them;
the equivalence checker of the flow gives no answer on ECO 4. The checks that sign-off judges only in part are given in
the following table.

.. list-table:: Table 20. Checks judged in part
   :header-rows: 1
   :widths: 16 38 36 10

   * - Check
     - Judged
     - Not judged
     - Run
   * - DRC
     - the deck on 97 of the die's 483 windows with 0 violations, among them windows
       (2, 21), (2, 22), (3, 19) and (4, 22), four of the 16 that the box of ECO 4's change
       reaches; the router's check on the whole die with 0 violations
     - the deck on the other windows, the other 12 of ECO 4's box among them; the two
       windows of ECO 3 were checked whole on the GDS of release 1.4 (record e03)
     - e04, s15
   * - LVS
     - the metal and vias of the GDS traced to the cells' pins
     - a device comparison, because the kit has no LVS deck
     - s15
   * - Antenna
     - not applicable in the sign-off
     - every antenna rule
     - s15
   * - SRAM
     - typical views under a 10% derate
     - the SRAM at SS and FF, and its layout
     - s15
   * - IR drop
     - static drop at TT at the sign-off phase, and at all 72 phases of the bump array on
       release 1.4, whose cells and supply wiring ECO 4 kept
     - other corners, current density, a checkerboard array, the 1 um shift steps of run
       i03 on the blocks of releases 1.1 to 1.5
     - s14, s15
   * - Crossings
     - the structure of every crossing in ``func``
     - a search showing that the chains keep out of the crossing registers in ``shift``
     - s15
   * - Clock gating
     - the gated design against the model by the testbench
     - an equivalence proof against the RTL without group and unit gates, which gave no
       answer for the group gates
     - s15, p03
   * - Equivalence
     - the outputs, macro inputs, register clocks and resets and the other next states of
       the final netlist against the synthesized one, every functional register among them,
       ``abandon_keep`` (``eco2_spare_c05_flop0``) and the four status synchronizers
       included; the final netlist against the RTL of release 1.5 with ``scan_en`` at 0 by
       the sign-off's RTL comparison, with the spare flops' points on 20,000 random cycles
     - the next states of 45 of the 86 spare flops, none of which ECO 4 uses. They are of
       the class of release 1.4's 46, the spare flops whose ``QN`` drives the shift input of
       a functional register and whose leaf clock gate has no reset term in its enable,
       though not grouped one by one. No spare flop is observable with ``scan_en`` at 0.
       The project's equivalence check ends without an answer on the netlist of release
       1.5 (``make eco4-equivalence``).
     - e04, s15
   * - Mutants
     - 25 of 30 caught against 26, and 17 of 20 of the control draw against 14
     - the five survivors 20, 25, 27, 28 and 31. The project's own proofs show each of
       them to change no output from reset on the RTL of release 1.5, and the sign-off's
       proof shows mutant 24 equivalent.
     - e04, s15, m01
   * - Repeatability
     - the same DEF files from two builds at the same thread count, and the same final DEF
       and GDS from two builds of each of the layouts of releases 1.1 to 1.4. Run s14 also
       rebuilt the final DEFs of releases 1.1, 1.2 and 1.3 bit for bit, and ECO 3 rebuilds
       to its release hash through the stage scripts that it shares with ECO 4.
     - builds at different thread counts
     - r06, s10, s12, s13, s14, e04

The following weak points remain.

- The threshold recovery stage times setup in the flow, whose figure differs from the
  sign-off's by several picoseconds on single paths, and it spends 9.4 ps of the sign-off's
  setup slack on the layout of release 1.1 (run p08).
- The repair of ECO 1 runs under the frozen placement, so the cone of the copied read-out
  start keeps the sizes that the repair gave it in place. That cone holds the worst setup
  path of ``func`` at SS, with +16.6 ps (run s15).
- The test that clears an event while records wait and the QM 6 length check run inside
  ``test=registers``, because the sign-off allows twelve bench runs.
- On the tree of release 1.0 the clock check gave 339 ps of insertion at SS (run s09),
  while build g15 of run p05, judged with parasitics extracted by a script of its own, gave
  315 ps on nearly the same tree. The 24 ps between them were not traced, and the
  comparison was not repeated on the trees of releases 1.1 to 1.5.
- The Liberty views leave out the timing exceptions that end on a pin, as the model writer
  does. They therefore give ``rst_n`` and ``apb_presetn`` plain setup and hold checks,
  where the block bounds each raw reset by one ``clk`` period with its hold cut, so the
  views are tighter than the block on the resets. The unread inputs have no arcs.
- The Liberty views are checked against the timer at one point of each table (no input
  transition and the constraint's load), on nine ports (section 11).

11 Hand-off views
=================

``make handoff``, the last step of ``make signoff``, writes the hand-off folder ``build/handoff/``
from the sign-off's final database and the own checks on it. Its contents are given in the
following table.

.. list-table:: Table 21. Hand-off folder
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Notes
   * - Layout
     - ``harq_combiner.gds``
     - merged with the standard cells, SRAMs as empty cells (section 9)
   * - Abstract
     - ``harq_combiner.lef``
     - outline, signal pins on M4 and M5, supply pins on M9, obstructions on M1 to M9
   * - Timing model, slow
     - ``harq_combiner_ss.lib``
     - SS, 0.63 V, 100 C
   * - Timing model, fast
     - ``harq_combiner_ff.lib``
     - FF, 0.77 V, 0 C
   * - Netlist
     - ``harq_combiner.v``
     - routed and scan-inserted, with the chains stitched
   * - Parasitics
     - ``harq_combiner_SS.spef``, ``harq_combiner_FF.spef``
     - extracted from the routed DEF by OpenROAD with the kit's rules, as the sign-off
       extracts; the kit has one RC set, so both files hold the same extraction
   * - Constraints
     - ``harq_combiner_func.sdc``, ``harq_combiner_shift.sdc``
     - one file for each mode, standalone
   * - Timing reports
     - ``timing/``
     - the worst paths of every path group, the port budgets and the clock insertion and
       skew, for each mode at SS and FF, and the clock check at SS, TT and FF
   * - Power reports
     - ``power/``
     - the workload, idle and partial runs, each with its activity (SAIF) file
   * - Manifest
     - ``MANIFEST.tsv``
     - each file once, with its size, SHA-256, the commit and the run

Each Liberty view is written in a timing session that holds its corner alone, from the
functional constraints without their ``set_driving_cell`` lines and design-wide derates,
on the extraction that the SPEF hands off. Each SDC file is written
in a timing session of its own mode's constraints, names no install path and sources no
file. Committed copies of the LEF, both Liberty files and both SDC files of release 1.5
stand in ``views/eco4/``, and the sign-off of run s15 held them equal to the rebuilt ones.
Those of release 1.4 stay in ``views/eco3/``, those of release 1.3 in ``views/eco2/``, those
of release 1.2 in ``views/eco1/`` and those of release 1.1 in ``views/``. The SDC files of
release 1.5 equal those of releases 1.3 and 1.4. Its LEF has the pins of release 1.4 and
differs from it only in obstructions on M3, M4 and M5 beside the change. Its Liberty views
differ from those of release 1.4 by about 1 ps on arcs of the ``apb_pclk`` domain and by
less than 0.1 ps on those of ``clk``, and the minimum period of ``apb_pclk`` is 1,485.2 ps
at SS and 721.3 ps at FF. The views of release 1.4 differ from those of release 1.3 on arcs
of the ``apb_pclk`` domain, which ECO 3 rewired, most in the setup of ``apb_pwdata[0]``,
300.2 ps at SS and 132.2 ps at FF against 217.4 and 91.2 ps, and in the minimum period of
``apb_pclk``, 1,484.8 ps at SS and 721.1 ps at FF against 1,403.3 and 680.6 ps. These stay
far inside the APB period of 10 ns and its budget of 5 ns.

Two own checks stand beside the hand-off. The first reads the hand-off SDC into a fresh
timing session with only the hand-off netlist, SPEF and the kit, and must give the
sign-off's worst setup and hold slack at SS within 1 ps in each mode. It also fails an SDC
that names an absolute path or reads another file. The second compares the Liberty views
with the timer on the final database over named port paths at SS and FF, and must agree
within 2% or 2 ps. The sign-off's worst slacks at SS on release 1.5 are +16.6 ps of setup
in ``func``, +103.1 ps in ``shift`` and +27.3 ps of hold in each mode, and its worst hold
over all corners is the FF figure of +8.3 ps (run s15). The ``shift`` figure is 6.7 ps below
that of release 1.4, on the reset path that ECO 4 loaded (the specification, section 12.4).
On release 1.4 (run s14) the first check gave exactly the sign-off's worst slacks at SS, and
the second found all 72 arcs of its nine ports in agreement, the largest difference being
3.0 ps on an output arc of about 400 ps.

The GDS is written without timestamps, so two builds of one layout give the same bytes. Two
builds of the layout of release 1.1 gave the same SHA-256, b751d4d48f4f9b16..., which the
manifest of run s10 lists. Two builds of the layout of release 1.2 gave the same SHA-256,
bc060ad5bfb43aa1..., which the manifest of run s12 lists. Two builds of the layout of
release 1.3 gave the same SHA-256, 370914636fde4b1b..., which the manifest of run s13
lists. Two builds of the layout of release 1.4 gave the same SHA-256, f773080134f335f4...,
which the manifest of run s14 lists. The GDS of release 1.5 has SHA-256
d0e9682e6850d3e4..., and its final DEF 5cf098b339ac5d42..., which the release hashes
hold.

The kit's clock gates pass the falling clock edge under a condition of their enables, and
OpenSTA drops every other arc from ``CLK`` to ``GCLK``, the rising one too, once case
analysis makes that condition true. The ``shift`` SDC holds ``scan_en`` at 1, so with the
kit's views as they stand the rising clock stops at every clock gate and shift mode is
almost untimed. The chip must time shift mode with that condition taken off the gates'
arc, as the sign-off and the first check do in run-time copies of the kit's sequential
views. On the database of release 1.0 (run s08) the layout tool's own extraction gave 7.7%
more wire capacitance than the hand-off SPEF, and timing the block on it missed the
sign-off's setup slack by 5 ps. This comparison was not repeated on the layouts of
releases 1.1 to 1.5.

12 Spare cells and metal-only changes
=====================================

This section was added by ECO 2 and extended by ECO 3 and ECO 4. Release 1.3 placed 43
clusters of spare cells and a metal-programmable revision in its base layers, so that a fix
after tapeout needs new metal masks only. Release 1.4 is the first such fix and release 1.5
the second. The plan, the
cluster mix and the pin connections are given in the specification, section 9, and every
spare cell is named in ``eco/eco2/spare_plan.tsv``. The spares are given in the following
table.

.. list-table:: Table 22. Spares of release 1.5
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Value
     - Source
   * - Clusters
     - 43 of 16 cells, 688 cells, RVT, of which 5 of cluster c02 are used by ECO 3 and 7 of
       cluster c05 by ECO 4
     - spare plan, spare checks of runs s14 and s15
   * - Gates of a cluster
     - 5 INVx1, 2 AO32x1, AO221x1, AO33x2, AO21x1, AND2x2, OA21x2
     - spare plan
   * - Flops of a cluster
     - 2 SDFHx1 on gated core leaf nets or APB clock leaves, in the scan chains
     - spare plan
   * - Ties of a cluster
     - 2 TIELOx1, each on at most 19 pins as placed; ECO 4 adds the reset inputs of eight
       NOR2 gates, six on the ``tie0`` net of c05 (21 pins) and two on that of c02 (14 pins)
     - spare plan, connection plan of ECO 4
   * - Reach
     - every row within 66 um of a cluster, 29 um outside the SRAM channels
     - spare plan
   * - Revision
     - ID bits [7:0], 0x0B (0x03 in release 1.4, 0x02 in release 1.3), eight abutting
       tie-high and tie-low pairs at about (28, 218) um
     - specification, sections 9.5, 10.2 and 12.2

A metal-only change takes its cells from the nearest clusters. Each input that it uses is
cut from its tie net and joined to the new net, and each output that it uses gets a net. A
spare flop keeps its shift enable and chain, and keeps its clock unless the fix needs
another leaf of the same domain, as ECO 4 did. Such a change reroutes on M1 to M7 and
adds vias from V1 upward, and changes no base layer. It is timed, extracted and checked as
a layout change, and the frozen check of the sign-off with ``base_layers`` kept shows that
the base layers are unchanged. A flip of one revision bit changes V1 and M2 over 0.162 um
beside its pair.

The spares add 688 cells and the revision 29, with 95 delay cells from the hold repair of
the new shift links. They leave every pin, the outline and the place of every cell of
release 1.2 unchanged, and their clock and power figures are those of the README.

After ECO 3 cluster c02, at (24.22, 218.02) um in the APB corner, keeps nine spare cells
and its two tie cells, as given in the following table. The spare check lists the unused
spares of every cluster with the clock root of each flop, and on release 1.5 it gives nine
of the fourteen spares of c02 as unused.

.. list-table:: Table 23. Spares left in cluster c02
   :header-rows: 1
   :widths: 40 20 40

   * - Cells (``eco2_spare_c02_``)
     - Type
     - Use
   * - ``inv0``, ``inv1``, ``inv2``, ``inv3``
     - INVx1
     - free
   * - ``ao2210``, ``and20``, ``oa210``
     - AO221x1, AND2x2, OA21x2
     - free
   * - ``flop0``
     - SDFHx1
     - on ``clknet_leaf_8_apb_pclk``, the APB clock leaf of the refusal flops, for a fix in
       the APB domain
   * - ``flop1``
     - SDFHx1
     - on a gated core leaf (``clknet_leaf_2__013702_``, behind the snapshot and counter
       gates of ``u_core_ctrl``), for a fix in the core domain
   * - ``tie0``, ``tie1``
     - TIELOx1
     - tie the inputs of the unused spares, and ``tie0`` the reset inputs of two NOR2 gates
       of the status synchronizers (ECO 4)

After ECO 4 cluster c05, at (30.23, 196.69) um beside the descriptor unit, keeps seven
spare cells and its two tie cells, as given in the following table. The other 41 clusters
keep all their spares.

.. list-table:: Table 24. Spares left in cluster c05
   :header-rows: 1
   :widths: 40 20 40

   * - Cells (``eco2_spare_c05_``)
     - Type
     - Use
   * - ``inv3``, ``inv4``
     - INVx1
     - free
   * - ``ao2210``, ``ao330``, ``and20``, ``oa210``
     - AO221x1, AO33x2, AND2x2, OA21x2
     - free
   * - ``flop1``
     - SDFHx1
     - on ``clknet_leaf_9_apb_pclk``, an APB clock leaf, for a fix in the APB domain
   * - ``tie0``, ``tie1``
     - TIELOx1
     - tie the inputs of the unused spares, and ``tie0`` the reset inputs of six NOR2 gates
       of the status synchronizers

ECO 4 took revision 0x0B by one flip of bit 3 on its own track. The next revision must
take a value never issued that one flip on the bit's own track reaches from 0x0B, such as
0x1B by bit 4 (the specification, section 12.2).

12.1 How ECO 3 was made
-----------------------

ECO 3 was made on the routed database of release 1.3 by the connection plan of the
specification, section 10. It moved 29 pins: 25 pins of five spares of c02 (AO33x2, INVx1,
AO21x1 and two AO32x1), the ``D`` pins of the refusal flops ``refused_busy`` and
``refused``, and revision bit 0 from ``eco2_revision_low0`` to its tie-high twin
``eco2_revision_high0``. The route ran in a scratch session in which every other net was
held as special wiring, copied shape for shape, so that no neighbour and no clock trunk
moved. Each of the nine tapped nets kept its wiring of release 1.3 and took a branch from
its new pins to a pin that it already had. The five nets that lost a pin and the five new
nets were routed whole. The router was held to M2 and M3. The figures of the change are
given in the following table.

.. list-table:: Table 25. ECO 3 on the database of release 1.3
   :header-rows: 1
   :widths: 34 56 10

   * - Figure
     - Value
     - Run
   * - Pins moved, nets added
     - 29, 5
     - s14
   * - Nets rerouted
     - 19: 9 branches of tapped nets and 10 nets routed whole
     - s14
   * - Layers changed
     - M1 (the landing pads of V1), V1, M2, V2 and M3
     - s14
   * - Router's check of the final database
     - 0 rule violations, 0 wiring faults
     - s14
   * - Frozen check
     - 21 of 21 items: ports, pins, outline, placement, clock tree, base layers and every
       layer from V3 to Pad unchanged
     - s14
   * - Cells added, removed, moved, resized
     - 1, 1, 0, 0
     - s14
   * - Masks to make (``make mask-list``)
     - M1, V1, M2, V2 and M3, each changed within the 10 um windows at (20, 210) and
       (30, 210) um
     - s14

The frozen check counts only cells with a connected pin, so it counts
``eco2_revision_high0`` as added and ``eco2_revision_low0`` as removed. Both stand in
place in the base layers of release 1.3. The five spares were connected to their tie nets
before, and count as neither. The mask list holds every cell definition and every placed
instance of the 1.3 GDS, fill included, to the 1.4 GDS, and then compares the top's own
shapes layer by layer. Every base layer and every layer from V3 up therefore keeps its
mask of release 1.3. The SRAMs are streamed as empty cells, so their own layers rest on the
frozen placement of their instances.

12.2 How ECO 4 was made
-----------------------

ECO 4 was made on the routed database of release 1.4 by the connection plan of the
specification, section 12, with the stage scripts of ECO 3, which take the ECO's name and
start database from the environment. It moved 37 pins: the reset inputs of the eight NOR2
gates in front of the status synchronizer flops to the ``tie0`` nets of c05 (six) and c02
(two), 24 pins of seven spares of c05 (the spare flop's ``D`` and ``CLK``, three INVx1, two
AO32x1 and an AO21x1), the two pins of ``waiting_flag``'s output that formed ``activate``
and the active set's clock enable, the ``D`` of ``waiting_flag``, and revision bit 3 from
its tie-low to its tie-high cell. The route ran in a scratch session in which every other
net was held as special wiring. Each of the six tapped nets kept its wiring of release 1.4
and took a branch from its new pins to a pin that it already had, and four pins that the
held nets shut in were passed over for the next. The 9 nets that lost a pin and the 6 new
nets were routed whole. The router was held to M2 and M3. The figures of
the change are given in the following table.

.. list-table:: Table 26. ECO 4 on the database of release 1.4
   :header-rows: 1
   :widths: 34 56 10

   * - Figure
     - Value
     - Run
   * - Pins moved, nets added
     - 37, 6
     - s15
   * - Nets rerouted
     - 21: 6 branches of tapped nets and 15 nets routed whole
     - s15
   * - Layers changed
     - M1 (the landing pads of V1), V1, M2, V2 and M3 by the new wiring, and V3, M4, V4 and
       M5 where three nets routed whole lost their old wiring
     - s15
   * - Router's check of the final database
     - 0 rule violations, 0 wiring faults
     - s15
   * - Frozen check
     - 18 of 18 items: ports, pins, pin order, outline, placement, base layers and every
       layer from V5 to Pad unchanged, and the clock tree with the one listed move of
       ``eco2_spare_c05_flop0``'s clock pin
     - s15
   * - Cells added, removed, moved, resized
     - 1, 1, 0, 0
     - s15
   * - Masks to make (``make mask-list``)
     - M1, V1, M2, V2, M3, V3, M4, V4 and M5, each changed within the 10 um windows of
       columns 1 to 3 and rows 19 to 22
     - s15

The three nets that lost wiring on M4 or M5 are the reset nets ``_039370_`` and
``_039374_`` and the clock leaf ``clknet_leaf_0__014337_``. A net that loses a pin is
routed whole, so those pieces went with the old route, and the new route lies on M2 and M3.
The frozen check counts only cells with a connected pin, so it counts
``eco2_revision_high3`` as added and ``eco2_revision_low3`` as removed. Both stand in place
in the base layers of release 1.3.
The seven spares were connected before, to their tie nets and, for the flop, to a clock
leaf, and count as neither. Every base layer keeps its mask of release 1.3, and every layer
from V5 up its mask of release 1.4.
