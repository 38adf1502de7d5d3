===========================
harq_combiner specification
===========================

1 Design
========

``harq_combiner`` is the HARQ soft combiner for the multi-TRP PDSCH repetitions of a
5G NR handset modem. It combines the repetitions of one LDPC code block into a circular
buffer of 32,768 soft bits of 8 bits each, and then streams the combined buffer to the
LDPC decoder with the filler positions restored at full confidence. The repetitions come
from two TRPs in alternation. Each carries its own redundancy version and a weight taken
from the SINR estimate of its TRP.

The block is hardened flat in ASAP7 at 1,105.92 MHz (0.904 ns, nine times the 122.88 MHz
sample rate). It contains eight ``fakeram_256x128`` single-port SRAMs and about 50,000
standard cells. It accepts one 128-bit LLR word a cycle, sustained, which is 16 LLRs, or
12 at 64QAM. The first soft bit of a code block leaves at most 16 cycles after its final
LLR when the final words meet no bank conflict.

Each repetition is announced by a 64-bit descriptor and carried on a 128-bit AXI4-Stream
port. Its LLRs are weighted, de-interleaved by modulation order, mapped to circular-buffer
positions from the starting offset of its redundancy version, and added with saturation
into the stored soft bits. Eight row registers gather the LLRs of the eight interleaver
rows into 16-byte words, and four combine engines apply the finished words to the SRAMs by
read, add and write. After the final repetition the buffer is read out in position order on
a second AXI4-Stream port and cleared behind the reader. An APB3 register file on its own
clock holds the code-block configuration. The ports, the descriptor and the registers are
specified in the interface specification.

2 Function
==========

2.1 Weighting
-------------

Each LLR x (int8, positive for bit 0) is scaled by the weight w of its repetition, an
unsigned Q1.4 number from 0 to 31 (0 to 1.9375):

.. code-block:: text

   y = sat127((x * w + 8) >>> 4)

The shift is arithmetic and rounds toward minus infinity, and the added 8 makes the result
round half up.
``sat127`` clamps to the range -127 to +127, which keeps the soft bits symmetric.

2.2 Configuration and starting offset
-------------------------------------

The configuration of a code block is the base graph BG (0 for base graph 1, 1 for base
graph 2), the lifting size Zc, the circular-buffer length Ncb and the filler range from FS
up to FE (FE exclusive), given in circular-buffer positions. From these follow
NFILL = FE - FS and NP = Ncb - NFILL, the number of positions that are not fillers. The
limits that a configuration must meet are checked at its commit and are given in the
interface specification, section 7.

The block inverts the bit selection and bit interleaving of 3GPP TS 38.212 (NR,
Multiplexing and channel coding), section 5.4.2 (Rate matching for LDPC code). The
starting position k0 of each redundancy version follows its table 5.4.2.1-2:

.. code-block:: text

   k0 = floor(num * Ncb / N) * Zc

Here N = 66 Zc and num = 0, 17, 33, 56 for RV 0 to 3 in base graph 1, and N = 50 Zc and
num = 0, 13, 25, 43 in base graph 2. The division is made on the whole product num * Ncb.
The four values of k0 are computed once after each configuration is captured.

2.3 Position mapping
--------------------

The positions that are not fillers are counted by the index m from 0 to NP - 1, and m maps
to the position p(m) = m for m < FS and p(m) = m + NFILL otherwise. The start m0 is k0 when
k0 < FS, FS when k0 lies in the filler range, and k0 - NFILL when k0 >= FE.

A repetition of E LLRs at modulation order QM has L = E / QM LLRs in each interleaver row.
Row r (0 to QM - 1) holds the LLRs j = 0 to L - 1 with e-index r L + j, and LLR j of row r
lands at position p((m0 + r L + j) mod NP). On the LLR port, lane l of beat b carries row
r = l mod QM and index j = b C + l div QM, where C is the number of LLRs that a row receives
in one beat. The values by modulation order are given in the following table.

.. list-table:: Table 1. Lanes and LLRs per row by modulation order
   :header-rows: 1
   :widths: 12 18 14 14

   * - QM
     - Modulation
     - Lanes
     - C
   * - 2
     - QPSK
     - 16
     - 8
   * - 4
     - 16QAM
     - 16
     - 4
   * - 6
     - 64QAM
     - 12
     - 2
   * - 8
     - 256QAM
     - 16
     - 2

2.4 Row words and the order of accumulation
-------------------------------------------

Each row gathers its LLRs into 16-byte words. The word address is the position divided by
16 and the byte is the position modulo 16. An LLR closes its word when any of the
following holds:

- its byte is 15
- m + 1 = NP (the next position wraps to the start of the buffer)
- NFILL > 0 and m + 1 = FS (the next position skips the fillers)
- it is the last LLR of its row in the repetition (j = L - 1), or ``llr_tlast`` ended its
  beat early and it is the last LLR of its row in that beat.

A word holds the consecutive LLRs of one row from the first LLR after a close up to and
including the next close. Bytes that the row did not write have a mask bit of 0. A word
is complete when it closes. The configuration limits allow at most one jump (a wrap or a
filler skip) among eight consecutive LLRs of a row. One beat therefore touches at most
three words of one row.

Saturating accumulation depends on order. Complete words are applied to the buffer in
completion order, and for each byte with mask bit 1 the stored soft bit s becomes sat127(s
+ y). Words complete beat by beat, row 0 first within a beat, and in LLR order within a
row. The word before a jump is therefore applied before the word after it. This is the
only legal order for two updates of one soft bit. Updates of different soft bits can be
applied in any order. The reference model applies the same order, and the RTL is bit-exact
with it.

2.5 Read-out
------------

When all words of the final repetition have been applied, the buffer is read out as words
w = 0 to ceil(Ncb / 16) - 1 in order, one a cycle. Byte i of word w stands for position
q = 16 w + i. A position in the filler range is sent as +127, a position at or beyond Ncb
is sent as 0 with its keep bit clear, and all other positions send their stored soft bits.
Each word is written to zero in the cycle after it is read, and the buffer is clear for the
next code block when the read-out ends. The beat format and the gap that the read-out
leaves in the input are given in the interface specification, section 5.

3 Units and pipeline
====================

The RTL has one module per file, with the SRAMs, clock gates and synchronizers behind
wrappers. The units are listed in data-flow order in the following table, with first
size estimates for four engines.

.. list-table:: Table 2. Units
   :header-rows: 1
   :widths: 14 18 52 10

   * - Unit
     - Module
     - Contents
     - Cells
   * - Input
     - ``llr_input``
     - LLR and descriptor skid registers, descriptor queue of four
     - 1,500
   * - Descriptor
     - ``desc_unit``
     - field checks, pending and active configuration sets, k0 of the four versions at
       each capture, row length and row starts one descriptor ahead
     - 2,500
   * - Row tracker
     - ``row_tracker``
     - repetition sequencing, byte index, word address and close of each LLR of the
       next beat for eight rows
     - 3,500
   * - Weighting
     - ``llr_weight``
     - 16 lanes of int8 times Q1.4, rounding, saturation
     - 3,000
   * - Crossbar
     - ``drm_crossbar``
     - lane selection by QM, byte placement before and after a jump, 32 word registers
       (a filling word and three full words for each row)
     - 18,000
   * - Dispatch
     - ``engine_dispatch``
     - age matrix over 32 entries, one arbiter for each engine, selection of one entry of
       155 bits for each engine
     - 9,000
   * - Combine engines
     - ``combine_engine`` (x4)
     - read, saturating add, write, forwarding of the previous result
     - 10,000
   * - Bank ports
     - ``bank_port`` (x8)
     - registered enables, address and write data at each SRAM, source select among
       sweep, reader and engine
     - 4,000
   * - Buffer reader
     - ``buffer_reader``
     - sequential read, filler substitution, clear behind, output buffer of four entries
     - 3,500
   * - Control
     - ``core_ctrl``
     - clear sweep, read-out start, core side of the handshakes, events and counters
     - 1,500
   * - Register file
     - ``apb_regs``
     - APB3 slave, registers, COMMITTED copy, APB side of the handshakes
     - 2,000
   * - Wrappers
     - ``sram_bank``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - SRAM with its clock gate, ASAP7 ICG, synchronizers
     - 500

The sum is about 59,000 cells before clock-tree and hold repair. This is above the 50,000
that were planned, mainly because the crossbar holds four words for each row and each
engine selects among all 32 of them. The engine count (``NUM_ENGINES``, 2 to 6) moves the
size most, at about 4,800 cells for an engine with its share of the selection. It is set
after the first synthesis to come nearest 50,000 placed cells, among the counts at which
the workload still meets the throughput target.

The data path is a pipeline of two front stages and the engines. Stage A holds the
weighted beat and, for each row, the byte index, jump and word addresses of its LLRs,
which the tracker can compute ahead of the data because positions do not depend on it.
Stage B writes the row words and contains only multiplexers. The
stages from the final LLR beat to the first soft-bit beat are given in the following
table, for final words that meet no bank conflict.

.. list-table:: Table 3. Latency from the final LLR beat to the first soft bit
   :header-rows: 1
   :widths: 8 20 60

   * - Cycle
     - Unit
     - Work
   * - 1
     - ``llr_input``
     - the final beat is in the input skid register
   * - 2
     - ``llr_weight``, ``row_tracker``
     - weighting register and lane information (stage A)
   * - 3
     - ``drm_crossbar``
     - row words written, final words complete at the end of the cycle (stage B)
   * - 4
     - ``engine_dispatch``
     - arbitration, engine register and bank-port read register loaded
   * - 5
     - ``bank_port``
     - read held at the SRAM, read at the end of the cycle
   * - 6
     - ``combine_engine``
     - read data, forwarding, saturating add, bank-port write register loaded
   * - 7
     - ``bank_port``
     - write held at the SRAM
   * - 8
     - ``core_ctrl``
     - engines empty, read-out started
   * - 9
     - ``bank_port``
     - first read of the reader held at the SRAM
   * - 10
     - ``buffer_reader``
     - read data, filler substitution
   * - 11
     - ``buffer_reader``
     - output register, ``soft_tvalid`` high

Cycle 1 follows the edge at which the final beat is transferred, and ``soft_tvalid`` is
first sampled high at the end of cycle 11. This leaves five cycles of margin against the
budget of 16 for any stage that timing closure adds. The testbench reports the figure as
``output_latency_cycles``.

4 Memories and ordering
=======================

4.1 Bank and engine map
-----------------------

The buffer is 2,048 words of 16 soft bits. Word w is stored in bank w mod 8 at SRAM row
w div 8, and bank b is served by engine b mod ``NUM_ENGINES``. Consecutive words therefore
fall on consecutive banks, and for any engine count from 2 to 6 each bank has one engine.
The banks of each engine are given in the following table.

.. list-table:: Table 4. Banks served by each engine
   :header-rows: 1
   :widths: 12 12 12 12 12 12 12

   * - Engines
     - Engine 0
     - Engine 1
     - Engine 2
     - Engine 3
     - Engine 4
     - Engine 5
   * - 2
     - 0, 2, 4, 6
     - 1, 3, 5, 7
     -
     -
     -
     -
   * - 3
     - 0, 3, 6
     - 1, 4, 7
     - 2, 5
     -
     -
     -
   * - 4
     - 0, 4
     - 1, 5
     - 2, 6
     - 3, 7
     -
     -
   * - 5
     - 0, 5
     - 1, 6
     - 2, 7
     - 3
     - 4
     -
   * - 6
     - 0, 6
     - 1, 7
     - 2
     - 3
     - 4
     - 5

Each bank port takes at most one operation a cycle, from one of three sources: the clear
sweep, the buffer reader or its engine. The sources do not meet at a port. The sweep runs
only after a core reset and after an abandoned block, when the pipeline and the reader
are idle, and the reader starts only when the engines are empty.

4.2 Row words and age order
---------------------------

The crossbar holds 32 word registers, four for each row (entry 4 r + k). At most one of
the four is filling, and the others hold complete words that wait for an engine. A row
thus has three full-word slots besides its filling word. A beat enters the crossbar only
when each row has enough free registers for the new words it touches in that beat, and
otherwise the input stalls.

The dispatch keeps an age order over the 32 entries. A word that becomes complete is
younger than all words completed before it, and words completed at the same edge are
ordered by row and then by their order within the row. Each engine takes the oldest
complete word among those in its banks. Two words for one address therefore reach the
same engine in completion order.

4.3 Engines and forwarding
--------------------------

An engine issues one SRAM operation a cycle. A word accepted in cycle t is read at the
SRAM in cycle t + 1, its read data is added in t + 2, and its write reaches the SRAM in t
+ 3. An engine is ready only when it did not accept a word two cycles earlier, and a
combine costs it two cycles on average. When the previous word was accepted exactly one
cycle earlier with the same address, its write has not yet reached the SRAM, and the
engine adds to that word's result instead of the read data. The forwarding multiplexer and
the saturating add close in one cycle, which makes this the tightest loop of the design.

4.4 SRAM model
--------------

The kit's simulation model of the macro ORs each write into the stored word and returns
unknown read data after a cycle without chip enable. The project therefore uses its own
plain-write model of ``fakeram_256x128`` in all simulations and names it as the macro's
model for sign-off. On a clock edge with chip enable it writes the addressed word when the
write enable is set and updates the read output, and without chip enable the read output
holds. The model has no reset. The design uses read data only in the cycle after a read,
and never the value read in a write cycle. Because the SRAMs are not reset, the clear
sweep after a core reset is what makes the buffer defined.

The macro's timing view is typical only. Sign-off derates it by 10%, and the figures that
rest on it are estimates.

5 Throughput
============

The capacity of the engines is derived first. A combine needs a read and a write, and an
engine issues one SRAM operation a cycle. One engine therefore applies a word in two
cycles, and four engines apply two words a cycle.

The demand is one complete word for each beat of 16 LLRs when the rows run across whole
words. Partial words add to it. The first and last word of each row in a repetition and
each word before a jump can be partial. A repetition of B beats therefore completes at most
Lanes / 16 + QM (1 + J) / B words a beat, where J is the number of jumps in one row. Long
slot repetitions stay close to one word a beat, and short repetitions raise the demand.
The following table gives the demand of some cases, counted by the rules of section 2.4.

.. list-table:: Table 5. Combine demand
   :header-rows: 1
   :widths: 52 12 12 14

   * - Case
     - Beats
     - Words
     - Words a beat
   * - BG1, Zc 384, Ncb 25,344, QM 8, E 4,096, RV 0 to 3
     - 1,024
     - 1,024
     - 1.00
   * - BG2, Zc 104, Ncb 5,200, fillers 792 to 831, QM 8, E 1,000, RV 0 to 3
     - 252
     - 280
     - 1.11
   * - BG1, Zc 104, Ncb 6,864, QM 8, E 256, RV 0 to 3
     - 64
     - 80
     - 1.25
   * - BG1, Zc 384, Ncb 25,344, QM 8, E 400, RV 0 to 3
     - 100
     - 128
     - 1.28
   * - BG1, Zc 104, Ncb 6,864, QM 8, E 256, RV 2
     - 16
     - 24
     - 1.50

One input word a cycle thus needs at most about 1.3 words a cycle of combine demand over
a mix of short repetitions, and a single repetition of 16 beats at 256QAM with a start in
the middle of a word reaches 1.5. Both stay below the capacity of two words a cycle at four
engines. With two engines the capacity is one word a cycle, and the partial words of short
repetitions lower the input to about 12 LLRs a cycle.

The demand comes in bursts. When the row length L is a multiple of 64 positions, the rows
start a multiple of four words apart, so at four engines the words of all eight rows fall
on one engine. At 256QAM they also complete in the same beat. QM 8 with E 4,096 (L = 512)
is such a case. Once in eight beats one engine receives eight words, 16 cycles of its work,
while each row fills its next word in eight beats. A complete word of a row can therefore
still wait when the next one completes, and each row needs at least two full-word slots.

Short aligned repetitions need a third slot. In base graph 1 with Zc 104 and Ncb 6,864, RV
2 gives k0 = 3,432, which is 8 bytes into a word. At 256QAM with E 512 repeated, L = 64,
and each row completes five words in each repetition of 32 beats (8, 16, 16, 16 and 8
bytes), at beats 4, 12, 20, 28 and 32. Because the rows stand four words apart, the first
and the last word of each row go to one engine. That engine receives 16 words, 32 cycles
of work, in each 32 beats, and runs at its full rate. The last words of one repetition and
the first words of the next arrive four beats apart, and the last row's next word
completes eight beats later, before either of its waiting words has been taken. With two
full-word slots that row stalls the input, and each 32 beats take at least 37 cycles,
about 865 beats per thousand cycles against the target of 990. With three full-word slots
besides the filling word the waiting words fit and the input keeps its rate.

The descriptor unit works one descriptor ahead of the tracker. It forms the row length by a
shift (a constant multiply for QM 6), reduces L modulo NP sequentially with early
termination, and derives the eight row starts from m0 by modular additions. It keeps up
with back-to-back repetitions of 16 beats or more. The throughput figure
``llr_words_per_kcycle`` counts accepted beats per thousand cycles from the first beat of
a code block's first repetition to the last beat of its final repetition, and any gap
between repetitions counts against it. The read-out between code blocks is not counted.
Its length is stated in the interface specification, section 5.

6 Clocks, resets and modes
==========================

The core clock ``clk`` has a period of 0.904 ns. The APB clock ``apb_pclk`` runs at 100 MHz
and is asynchronous to it. Setup is met at SS (0.63 V, 100 C) with 5% OCV and 30 ps of
uncertainty, and hold at SS and FF with 10 ps of uncertainty.

Each domain has its own reset pin (``rst_n``, ``apb_presetn``), active low and asynchronous
at the pin. The pin drives a two-flop synchronizer whose output is the synchronous
active-high reset of the domain (``core_reset``, ``apb_reset``). The design has no
asynchronous reset flop because the ASAP7 scan flop has none. Control flops are reset, and
wide data registers have no reset where their valid bits are reset.

The domains exchange three kinds of information. A commit crosses from the APB domain to
the core by a four-phase request and acknowledge, and the core copies the held COMMITTED
copy only on the synchronized rising request. Core events and counters cross the other way
by a snapshot handshake of the same kind. Four status levels cross through two-flop
synchronizers. Data that crosses with a handshake is held stable from before the request
until the acknowledge, which makes the request synchronizer its qualifier.

A reset of one domain alone leaves the other running. A core reset aborts the code block
and any read-out, loses the words in flight, and clears the buffer by a sweep of 256 cycles
that writes zero to all eight banks in parallel. The APB registers are kept. After the
sweep the core raises ``core_ready``. If a commit has been accepted since the last APB
reset, the APB side sends the COMMITTED copy again through the handshake, and the core
accepts no descriptor until it has captured it. An APB reset alone returns the registers,
the COMMITTED copy and the event register to their reset values and drops an open request
without a capture. The core keeps its configuration sets and its code block, which
completes and is read out. The view at the ports of each reset is given in the interface
specification, section 10.

Register groups of eight or more flops with a common load enable sit behind a
``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``, and each SRAM clock has its own gate,
enabled by the registered chip enable of its bank port. At least 90% of the flops are
behind clock gates. Unused lanes and rows are held by their gates, and no operand isolation
is placed in the paths of the crossbar.

The block has two modes. In ``func`` both clocks run at their own rates. In ``shift`` both
clocks run at 10 ns, ``scan_en`` is 1 and opens all clock gates through their test enable,
and ``scan_mode`` is 1. ``scan_mode`` is held at 1 during any scan test and makes each
reset synchronizer pass the inverted raw reset pin, which puts the resets under the control
of the pins. All flops are scan flops. Chains 0 to 6 hold the core flops and chain 7 the
APB flops, and no chain crosses a domain. The chains invert because the ASAP7 scan flop
(``SDFHx1_ASAP7_75t_R``) has only an inverted output.

7 Floorplan
===========

7.1 Outline
-----------

The core height is set by two rows of macros and the spine between them. A macro is 16.72
by 84 um, with all 267 signal pins on one long edge in M4 and the address and control pins
at one end of that edge. Two macro rows of 84 um, the spine of 45 um and a halo of 3.5 um at
the south and north edges give a core height of 220 um (815 rows of 0.27 um).

The width is chosen so that standard cells and macros fill 46% of the core. It is derived
from the cell area in the following table. The figures are estimates until the first
synthesis, and the last column is kept for the synthesized values.

.. list-table:: Table 6. Outline derivation
   :header-rows: 1
   :widths: 30 46 24

   * - Quantity
     - Estimate
     - First synthesis
   * - Standard-cell area
     - 6,700 um2 at 50,000 cells, 7,900 um2 at the 59,000 cells of table 2
       (0.134 um2 a cell)
     - not yet synthesized
   * - Macro area
     - 8 x 16.72 x 84 = 11,236 um2
     - 11,236 um2
   * - Core width at 46%
     - (cell area + 11,236) / (0.46 x 220) = 177 to 189 um
     - not yet synthesized
   * - Width that the bands need
     - 45 + 4 x 16.72 + 2 x 24 + 25 = 185 um
     - not yet synthesized
   * - Aspect ratio
     - 220 / 185 = 1.19 (at most 1.3, so at least 169 um wide)
     - not yet synthesized

At the planned 50,000 cells the 46% width is 8 um short of what the bands need, and at the
unit sum of table 2 it is 4 um wider. The synthesized area sets the width, and the west
band, the widest, takes up the difference. The outline is fixed at RTL freeze.

7.2 Placement
-------------

The SRAMs stand in two rows of four, one along the south edge and one along the north edge.
In each row they form two pairs whose pin edges face a 24 um channel, and the two pairs
stand back to back. Each macro is oriented so that its address and control pins lie nearest
the spine, which is R0 or MY in the south row and MX or R180 in the north row. Each channel
holds one engine and the bank ports of its two banks, which at four engines are banks b
and b + 4 (table 4). At other engine counts the banks are paired in the channels by the same
map. The bands are given from west to east in the following table.

.. list-table:: Table 7. Bands
   :header-rows: 1
   :widths: 20 12 58

   * - Band
     - Width
     - Contents
   * - West band
     - 45 um
     - input registers, weighting and descriptor unit near the west pins, tracker,
       crossbar and dispatch in the middle, register file in the north corner
   * - Macro rows
     - 115 um
     - eight SRAMs in two rows, four channels with an engine and two bank ports each,
       spine of 45 um between the rows
   * - East band
     - 25 um
     - buffer reader and its output buffer beside the soft-bit pins

The spine starts at the dispatch registers, and the channel mouths open along it. It
carries about 620 dispatch wires from the west band to the channels (four engines of 155
bits) and 512 read-data wires from the channels to the reader (one word of 128 bits from
each channel). These run east and west on M4 and M6, which offer about 940 and 700 tracks
across 45 um, and the two groups take about 70% of them. The floorplan is therefore judged
at the first global route, and the channels or the spine are widened where the congestion
map shows overflow.

The pins are placed by interface, as given in the following table.

.. list-table:: Table 8. Pin edges
   :header-rows: 1
   :widths: 24 46 10 20

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - LLR stream, descriptor, ``clk`` and ``rst_n`` at mid-height
     - 199
     - M4, M6
   * - East
     - soft-bit stream
     - 147
     - M4, M6
   * - North
     - APB
     - 85
     - M5, M7
   * - South, west of the macros
     - scan
     - 18
     - M5, M7

7.3 Power grid
--------------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails
along the cell rows, M5 and M6 straps over the whole core, macro grids that join the M4
supply pins of each SRAM to the M5 straps, and M8 and M9 straps under the bumps. The block
is fed from a bump array above it, with VDD and VSS alternating at 40 um and each bump
landing on the M9 straps over 16 um. About 25 bump sites fall over the outline.

Static IR drop at the typical corner, with each SRAM taken at 1.5 mW (its full access
rate), is at most 2% on each rail, which is 14 mV of the 0.7 V nominal supply. Because the
drops of the grid levels add, the budget is shared between them as given in the following
table.
The split is a design budget, and sign-off judges the total from the bumps to the cell
rails.

.. list-table:: Table 9. IR-drop budget on each rail
   :header-rows: 1
   :widths: 60 20

   * - Level
     - Budget
   * - Bumps, M9 and M8 straps, vias down to M6
     - 0.5% (3.5 mV)
   * - M5 and M6 straps, macro grids
     - 0.75% (5.25 mV)
   * - M1 and M2 rails and their vias
     - 0.75% (5.25 mV)
   * - Total
     - 2% (14 mV)

7.4 Clock tree
--------------

The clock enters at the middle of the west edge and runs as a trunk east along the spine on
M6 and M7 at double width and spacing, with branches into the bands and the channels. One
level of clock gates drives the register groups, and each SRAM clock pin has its own gate in
its bank port. Insertion delay is at most 350 ps and skew at most 80 ps over all register
and SRAM clock pins of ``clk``, at all corners, with 300 ps as the design target for
insertion. The target is shared along the tree as given in the following table, at SS.

.. list-table:: Table 10. Insertion-delay budget at SS
   :header-rows: 1
   :widths: 60 20

   * - Segment
     - Budget
   * - Root buffer and trunk along the spine
     - 120 ps
   * - Branch into a band or channel
     - 60 ps
   * - Clock gate
     - 50 ps
   * - Leaf drivers
     - 70 ps
   * - Design target
     - 300 ps
   * - Limit
     - 350 ps

The SRAM inputs need 50 ps of hold, 55 ps after the 10% derate of the typical-only view,
and the hold uncertainty adds 10 ps. A bank-port flop launches in about 30 to 42 ps at FF.
If the SRAM clock arrived 40 ps after the registers, hold would need 40 + 55 + 10 = 105 ps,
and all 1,104 SRAM inputs would miss by 60 to 75 ps. The SRAM clock pins are therefore
clocked early by one tree stage, which is about 15 ps at FF and 40 ps at SS, inside the skew
window. At FF hold then needs 55 + 10 - 15 = 50 ps against a launch of 30 to 42 ps, and one
or two hold buffers on each input cover the rest. They are budgeted at about 2,000 cells in
the channels. At SS the launch is slower and the 40 ps offset leaves hold met. The early
clock takes up to 40 ps from the short path from the bank-port register to the SRAM pins,
which has slack, and gives it to the long path from the SRAM read data through the
saturating add. With the SRAM pins 40 ps early at SS, the register sinks are held within
40 ps of their mean arrival, so the skew over all sinks stays within 80 ps.

LVT is the base threshold flavour. RVT is used where slack allows, and SLVT only on paths
that need it, for at most 28% of the cells.

8 Targets
=========

The targets of the block, their bounds and how each is measured are given in the following
table.

.. list-table:: Table 11. Targets
   :header-rows: 1
   :widths: 34 30 36

   * - Target
     - Bound
     - How measured
   * - Core clock, setup at SS 0.63 V 100 C, hold at SS and FF, 5% OCV
     - 0.904 ns, uncertainty 30 ps setup and 10 ps hold
     - sign-off timing
   * - APB clock, scan shift
     - 10 ns
     - sign-off timing
   * - Port budgets
     - interface specification, section 11
     - sign-off port budgets
   * - Sustained throughput
     - one input word a cycle
     - ``llr_words_per_kcycle`` of ``test=workload``, at least 990
   * - Final LLR to first soft bit, no bank conflict
     - 16 cycles (11 designed)
     - ``output_latency_cycles`` of the testbench
   * - Cells
     - about 50,000 placed
     - sign-off size
   * - Insertion delay and skew of ``clk``
     - 350 ps and 80 ps at all corners
     - clock-tree check of the project
   * - SLVT cells
     - at most 28%
     - threshold-flavour check of the project
   * - Flops behind clock gates
     - at least 90%
     - clock-gating check of the project
   * - Idle standard-cell power (clock running, no repetition)
     - at most 15% of full load
     - power check of the project, activity of ``test=idle``
   * - Partial-load standard-cell power (one TRP, QPSK, input valid one cycle in four)
     - at most 40% of full load
     - power check of the project, activity of ``test=partial``
   * - Static IR drop on each rail
     - 2%
     - sign-off IR drop
   * - Starting utilization, aspect ratio
     - 46%, at most 1.3
     - floorplan check
   * - Routing layers
     - signals on M1 to M7, M8 and M9 for power
     - floorplan check

The run ``test=workload`` streams code blocks of back-to-back repetitions from both TRPs in
alternation at all modulation orders, with row lengths that are multiples of 64 positions
among them and minislot repetitions of 16 beats or more, with the source always valid and
the sink always ready. The bound of 990 allows a stall for the rare beat that touches three
words of a row. The run also gives the full-load activity for sign-off power, against which
the idle and partial-load runs are compared.
