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
sample rate). It contains eight ``fakeram_256x128`` single-port SRAMs and 57,262
standard cells after synthesis, with 688 spare cells placed beside them (release 1.5, run
s15). It accepts one 128-bit LLR word a cycle, sustained, which is 16 LLRs, or 12 at
64QAM. The first soft bit of a code block leaves at most 16 cycles after its final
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
filler skip) among eight consecutive LLRs of a row. One beat can still touch four words of
one row, because a close at byte 15 can fall just before the jump and another just after
it. With FS = 17, FE = 31 and Ncb = 64, a QPSK row that starts the beat at m = 15 writes
positions 15, 16, 31 and 32 to 36. Position 15 closes word 0 at byte 15, position 16
closes word 1 before the filler skip, position 31 closes word 1 again at byte 15, and the
rest opens word 2. The same row then completes one word address twice in succession.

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
Each word is written to zero by its bank port in the cycle after it is read, and the buffer
is clear for the next code block when the read-out ends. The beat format and the gap that the read-out
leaves in the input are given in the interface specification, section 5.

3 Units and pipeline
====================

The RTL has one module per file, with the SRAMs, clock gates and synchronizers behind
wrappers. The units are listed in data-flow order in the following table, with the size
estimates made for four engines before synthesis.

.. list-table:: Table 2. Units
   :header-rows: 1
   :widths: 14 18 52 10

   * - Unit
     - Module
     - Contents
     - Cells
   * - Input
     - ``llr_input``
     - LLR skid register of two beats, descriptor skid register of two and queue of four,
       reserved descriptor bits not stored
     - 1,500
   * - Descriptor
     - ``desc_unit``
     - field checks, pending and active configuration sets, m0 of the four versions at
       each capture, row length and row starts one descriptor ahead
     - 2,500
   * - Row tracker
     - ``row_tracker``
     - repetition sequencing, byte index, close of each LLR and up to four word addresses
       of each row for the next beat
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
     - age matrix over 32 entries, one arbiter and grant register for each engine,
       selection of one entry of 155 bits for each engine in the next cycle
     - 9,000
   * - Combine engines
     - ``combine_engine`` (x4)
     - read, saturating add, write, forwarding of the previous result
     - 10,000
   * - Bank ports
     - ``bank_port`` (x8)
     - registered enables, address and write data at each SRAM, source select among
       sweep, clear behind the reader, reader and engine
     - 4,000
   * - Buffer reader
     - ``buffer_reader``
     - sequential read, filler substitution, output buffer of four entries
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
     - ``sram_bank``, ``clock_gate``, ``group_clock_gate``, ``sync_2ff``, ``reset_sync``
     - SRAM with its clock gate, ASAP7 ICG, synchronizers
     - 500

The estimates sum to about 59,000 cells. Synthesis optimizes across the module borders and
reports the flat netlist only, so the size is known for the whole block. At four engines
it is 54,784 cells, 12,122 of them registers, and 19,201 um2 with the SRAMs (Engine count
after the first synthesis, table 1). This is 10% above the 50,000 that were planned,
mainly because the crossbar holds four words for each row and each engine selects among
all 32 of them.

The engine count (``NUM_ENGINES``, 2 to 6) moves the size most. Three engines synthesize
to 50,896 cells, so an engine with its share of the selection costs about 3,900 cells.
The count was set after the first synthesis, with the results given in the following
table (Engine count after the first synthesis, table 1).

.. list-table:: Table 3. Size and throughput by engine count
   :header-rows: 1
   :widths: 14 22 16 20 28

   * - Engines
     - Synthesized cells
     - Registers
     - Area with SRAMs (um2)
     - ``llr_words_per_kcycle``
   * - 2
     - not synthesized
     -
     -
     - 968 (misses 990)
   * - 3
     - 50,896
     - 11,664
     - 18,634
     - 995
   * - 4
     - 54,784
     - 12,122
     - 19,201
     - 995

Two engines miss the throughput target. Three engines come nearer 50,000 cells but do not
fit the floorplan. Bank b is served by engine b mod 3, so engine 0 serves banks 0, 3 and
6 and engine 1 serves banks 1, 4 and 7, and each of these engines would read SRAMs on both
sides of the spine. The read data, the forwarding multiplexer, the saturating add and the
write-data register of an engine must close in one cycle, and a path across the spine adds
about 200 um of wire to that loop. The count is therefore 4, at which engine e serves
banks e and e + 4 in one channel (section 7.2).

The data path is a pipeline of two front stages and the engines. Stage A holds the
weighted beat and, for each row, the byte index, jump and word addresses of its LLRs,
which the tracker can compute ahead of the data because positions do not depend on it.
Stage B writes the row words and contains only multiplexers. The dispatch grant is
registered, so arbitration and the wide word multiplexers in front of the engines fall in
separate cycles. The stages from the final LLR beat to the first soft-bit beat are given in
the following table, for final words that meet no bank conflict. The final words meet no
bank conflict when no two of the words that are complete but not yet applied when the final
beat is taken, those completed at that edge and the final beat's own words among them, fall
in one bank.

.. list-table:: Table 4. Latency from the final LLR beat to the first soft bit
   :header-rows: 1
   :widths: 8 20 60

   * - Cycle
     - Unit
     - Work
   * - 1
     - ``llr_input``
     - the final beat is in the input skid register
   * - 2
     - ``llr_weight``, ``row_tracker``, ``drm_crossbar``
     - weighting register and lane information (stage A), row words written, final words
       complete at the end of the cycle (stage B)
   * - 3
     - ``engine_dispatch``
     - arbitration, grant register loaded
   * - 4
     - ``engine_dispatch``, ``combine_engine``
     - word selected, engine register and bank-port read register loaded
   * - 5
     - ``bank_port``
     - read held at the SRAM, read at the end of the cycle
   * - 6
     - ``combine_engine``
     - read data, forwarding, saturating add, bank-port write register loaded
   * - 7
     - ``bank_port``, ``core_ctrl``
     - write held at the SRAM, engines empty, read-out started
   * - 8
     - ``buffer_reader``
     - first read issued, bank-port read register loaded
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
budget of 16. The word held in the grant register counts as engine busy, so the read-out
cannot start while a granted word is still on its way to an engine.

The testbench reports the figure as ``output_latency_cycles``, taken over the code blocks
whose final words meet no bank conflict, and prints the worst case over all blocks beside
it. The case generator marks every LAST descriptor whose final beat puts two words in one
bank. The figure measures 9 to 14 cycles. With a bank conflict LAST has no bound below its
saturation at 255.

ECO 1 makes the latency of each read-out visible as LATENCY.LAST, with the event LATE when
it is over 16 (interface specification, section 6.1). The field is sized from the longest
latency that the design can reach. Without waiting at the input, the latency is the
pipeline of table 4 and the bank-conflict delay. The final beat can also wait in the input
skid register: for its descriptor, which may come any time later, or, in a block of one
beat, behind the read-out of the block before, which takes ceil(Ncb / 16) cycles and any
number more while ``soft_tready`` is 0. No bound exists, so LAST saturates, in 8 bits at
255. Each entry of the LLR skid register counts the age of its beat up to 255
(``llr_age0``, ``llr_age1``), and ``core_ctrl`` starts its count at that age plus 1 when
the tracker takes the beat that ends the final repetition. The count runs until the
read-out has started and adds the three cycles of the reader's pipeline, so LAST = 10 in
the case of table 4, with at most one final word on each engine, and 11 when one engine
takes two final words (banks e and e + 4). Those three cycles hold only with an empty
output buffer, so the read-out also waits until the reader has been idle for a cycle, which
costs nothing unless ``soft_tready`` has held words of the previous block at the port.

4 Memories and ordering
=======================

4.1 Bank and engine map
-----------------------

The buffer is 2,048 words of 16 soft bits. Word w is stored in bank w mod 8 at SRAM row
w div 8, and bank b is served by engine b mod ``NUM_ENGINES``. Consecutive words therefore
fall on consecutive banks, and for any engine count from 2 to 6 each bank has one engine.
The banks of each engine are given in the following table.

.. list-table:: Table 5. Banks served by each engine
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

Each bank port takes at most one operation a cycle. Its sources, in order of priority, are
the clear sweep, its own clear behind the reader, the buffer reader and its engine. After
each read of the reader the port writes zero to the same row in the next cycle, while the
reader's next read goes to the next bank. The sources do not meet at a port in normal
operation. The sweep runs only after a core reset and after an abandoned block, when the
pipeline and the reader are idle, and the reader starts only when the engines are empty.

4.2 Row words and age order
---------------------------

The crossbar holds 32 word registers, four for each row (entry 4 r + k). At most one of
the four is filling, and the others hold complete words that wait for an engine. A row
thus has three full-word slots besides its filling word. One beat can write up to four
words of a row (section 2.4). The first merges into the row's filling register when it has
one, and each further word takes a free register, lowest index first. A beat enters the
crossbar only when each row has a free register for each new word it touches in that
beat, and otherwise the input stalls. A register granted to an engine is free again in
the next cycle.

The dispatch keeps an age order over the 32 entries. A word that becomes complete is
younger than all words completed before it, and words completed at the same edge are
ordered by row and then by their order within the row. The order of a word that became
complete at the last edge is formed in the same cycle, so it can be granted at once. Each
engine is granted the oldest complete word among those in its banks, and the grant is
registered. The engine takes the word in the next cycle, selected from the 32 entries by
the grant register. Two words for one address therefore reach the same engine in
completion order.

The order is kept as one bit for each pair of entries, 496 bits in all. A pair's bit is
read only while both of its words are complete, and it is written in the cycle in which
the later of the two becomes complete. The bits are therefore stored in ten blocks of two
rows by two rows (rows 0 and 1, 2 and 3, 4 and 5, 6 and 7, and the pairs of these), and
a block loads only in a cycle in which one of its two row pairs gains a complete word
while the other holds a complete word or gains one. At QPSK only the block of rows 0 and
1 loads. A bit whose words are not both complete may hold any value, including an unknown
one after reset, because the grant masks it with the full flags of both words.

4.3 Engines and forwarding
--------------------------

An engine issues one SRAM operation a cycle. A word accepted in cycle t is read at the
SRAM in cycle t + 1, its read data is added in t + 2, and its write reaches the SRAM in
t + 3. An engine is ready only when no word is in its add stage, that is when it did not
accept a word two cycles earlier, and a combine costs it two cycles on average. The
dispatch therefore grants an engine a word only when the engine took nothing in the cycle
before the grant. When the previous word was accepted exactly one cycle earlier with the same
address, its write has not yet reached the SRAM, and the engine adds to that word's
result instead of the read data.

The bytes with mask bit 0 are set to zero as the word enters the add stage, so that the
add leaves their stored soft bits unchanged. This holds because a stored soft bit never
reaches -128. Only the engine's own banks have a select flop on the read data. The
forwarding multiplexer and the saturating add close in one cycle, which makes this the
tightest loop of the design.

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

.. list-table:: Table 6. Combine demand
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

The descriptor unit works one descriptor ahead of the tracker. It holds m0 of the four
redundancy versions for each configuration set, computed in 35 cycles from the capture. It
forms the row length by a shift, and for QM 6 as (E / 2) x 174,763 >> 19 over four cycles.
It reduces L modulo NP sequentially with early termination and derives the row starts from
m0 by modular additions, two rows a cycle. A record is ready at most 14 cycles after its
descriptor is taken from the queue, so the unit keeps up with back-to-back repetitions of
16 beats or more.

The throughput figure ``llr_words_per_kcycle`` counts accepted beats per thousand cycles
from the first beat of a code block's first repetition to the last beat of its final
repetition, and any gap between repetitions counts against it. The read-out between code
blocks is not counted, and its length is stated in the interface specification, section 5.
When that first beat enters the input buffers during the previous read-out, the window
starts when that read-out ends. The run ``test=workload`` gives 995 at four engines,
against the target of 990 (Engine count after the first synthesis, table 1).

The cycle model of the row registers and engines (``model/throughput_model.py``) checks the
slot count apart from the RTL. It feeds one beat a cycle, stalls a beat when a row lacks
free registers, and grants each engine its oldest word unless it took one two cycles
before. Its results with four registers for each row are given in the following table, as
cycles until every word is taken, with the stalled cycles in parentheses.

.. list-table:: Table 7. Cycle model, four registers for each row
   :header-rows: 1
   :widths: 46 10 15 15 14

   * - Case
     - Beats
     - 2 engines
     - 3 engines
     - 4 engines
   * - BG1, Zc 104, Ncb 6,864, RV 2, QM 8, E 512, eight times
     - 256
     - 386 (88)
     - 266 (0)
     - 270 (0)
   * - BG1, Zc 384, Ncb 25,344, QM 8, E 4,096, RV 0, 2, 3, 1
     - 1,024
     - 1,038 (0)
     - 1,038 (0)
     - 1,038 (0)
   * - BG1, Zc 384, Ncb 25,344, QM 6, E 3,072, RV 0, 2, 3, 1
     - 1,024
     - 1,034 (0)
     - 1,034 (0)
     - 1,034 (0)
   * - BG1, Zc 384, Ncb 25,344, QM 4, E 4,096, RV 0, 2, 3, 1
     - 1,024
     - 1,030 (0)
     - 1,030 (0)
     - 1,030 (0)
   * - BG1, Zc 384, Ncb 25,344, QM 2, E 4,096, RV 0, 2, 3, 1
     - 1,024
     - 1,026 (0)
     - 1,026 (0)
     - 1,026 (0)
   * - BG2, Zc 104, Ncb 5,200, fillers 792 to 831, QM 8, E 1,000, RV 0, 2, 3, 1, three times
     - 756
     - 866 (72)
     - 766 (0)
     - 766 (0)
   * - BG1, Zc 384, Ncb 25,344, fillers 7,000 to 7,099, QM 8, E 25,344, RV 0 and 2
     - 3,168
     - 3,188 (3)
     - 3,174 (0)
     - 3,174 (0)
   * - BG1, Zc 384, Ncb 25,344, QM 8, E 256, RV 0, 2, 3, 1, six times
     - 384
     - 398 (0)
     - 390 (0)
     - 390 (0)

Two engines stall on the aligned and the filler cases. With three registers for each row,
four engines stall too, for 70 cycles of 340 in the first case and 5 of 771 in the filler
case, which confirms the third full-word slot derived above.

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
synchronizers, which have no reset because the levels belong to the core. Data that
crosses with a handshake is held stable from before the request until the acknowledge,
which makes the request synchronizer its qualifier.

A reset of one domain alone leaves the other running. A core reset aborts the code block
and any read-out, loses the words in flight, and clears the buffer by a sweep of 256 cycles
that writes zero to all eight banks in parallel. The APB registers are kept. After the
sweep the core raises ``core_ready``. If a commit has been accepted since the last APB
reset, the APB side sends the COMMITTED copy again through the handshake, and the core
accepts no descriptor until it has captured it. The core captures no request until three cycles
after its sweep and acknowledges an earlier one without a capture. Until the APB reset has
passed its synchronizer, the APB side may raise a request from its power-up state, and a
commit cut by a core reset may leave a stale one. A commit accepted during the sweep is
taken by the recapture (ECO 1). For an abandoned block the core waits
until the pipeline is empty and then sweeps the same way. It drops the enable of the input
ports one cycle ahead of that sweep, because the ready flops of the ports add a cycle, and
CORE_READY stays 1 throughout.

An APB reset alone returns the registers, CONFIG_VALID and the event register to their
reset values and drops an open request. The COMMITTED copy has no reset. It changes only at
an accepted COMMIT and is read by the core only on a request. After an APB reset
CONFIG_VALID is 0, so the core does not capture the copy again before the next commit. The
core keeps its configuration sets and its code block, which completes and is read out. The
view at the ports of each reset is given in the interface specification, section 10.

6.1 Clock gating
----------------

The core clock is gated at two levels. A group gate drives the tree of each group of units
that has one, and the register-group gates inside the units hang on that tree; in the
crossbar, which has no group gate, the row gates are the first level. Register groups of eight or more flops with a common load enable sit behind a
``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``, and each SRAM clock has its own gate,
enabled by the registered chip enable of its bank port. At least 90% of the flops are
behind clock gates. Unused lanes and rows are held by their gates, and no operand isolation
is placed in the paths of the crossbar.

The crossbar has two levels of register-group gates. Each of its rows has a row gate ahead
of the row's four entry gates and sixty-four byte gates, enabled when a beat is accepted and
the row takes part in it, which is the only time that any of those registers loads. With
one level, the clock pins of the 544 crossbar gates and their branches of the tree ran in
every cycle, and idle standard-cell power was 23.0% of full load (run s02), of which the
clock network took 2.26 mW. A tracker row that the modulation order leaves unused also
keeps its position and stage fields still, while every row's word count follows each
beat, so an unused row always shows no words.

A group gate opens in a cycle only when a register or a gate below it can load at the end
of that cycle. In an idle cycle the clock therefore reaches only the units that stay on the
clock itself, and between the beats of a partly loaded stream it reaches only the groups
that the beats are passing through. The groups are given in the following table.

.. list-table:: Table 8. Clock groups
   :header-rows: 1
   :widths: 12 20 26 42

   * - Group
     - Gate
     - Units
     - Enable, any of
   * - ports and middle
     - none
     - ``llr_input``, ``core_ctrl`` with its synchronizers, core reset synchronizer,
       ``drm_crossbar``, ``engine_dispatch``
     - (the clock itself)
   * - descriptor
     - ``u_desc_gate``
     - ``desc_unit``
     - a configuration capture; the k0 sequencer away from idle; the descriptor sequencer
       away from idle, except while its finished record waits; a queued descriptor that
       the unit can take now; an event pulse; a waiting record that the tracker can take
       in this cycle
   * - front
     - ``u_front_gate``
     - ``row_tracker``, ``llr_weight``
     - a beat with a record at the head or in drop mode; a tlast event; a record offered
       that is not yet copied, prepared and behind a busy head; a copy to clear
   * - channel e
     - ``g_channel[e].u_channel_gate``
     - ``combine_engine`` e, ``bank_port`` b for b mod NUM_ENGINES = e
     - the clear sweep; a reader operation on an own bank; a dispatch to engine e; E1 or
       E2 valid; a bank operation in flight or a clear owed
   * - reader
     - ``u_reader_gate``
     - ``buffer_reader``
     - a final repetition done and its read-out not yet started; a read-out running; any
       reader stage, output entry, credit or pulse in use

Stage A valid is a flop of the tracker on the clock itself. In the cycle after a beat it
only clears, and on the group clock it would open the front gate for that cycle alone,
which is half of the front group's clocked cycles with one beat in four. A descriptor
sequencer state that waits for an event (D_WAIT for the core to go idle, D_DRAIN and
D_OUT for the tracker to take the record, D_ABANDON for the sweep to end) counts only
together with its event, because it changes nothing before it.

The core reset is in every enable, so every group is clocked while the reset is asserted
and every synchronous reset takes effect with a group gate closed before it. Each group gate
is a ``group_clock_gate`` wrapper, in which the reset is ORed in by a cell of its own ahead
of the ICG and layout keeps that cell as it is. Timing repair had otherwise folded the
reset into the request terms, where it opened the gate only in the states that follow a
reset, and a gate-level run from a random start kept a unit out of reset (run s07). Every term is
a flop output or a decode of flops (the core's idle state, which the descriptor enable
reads in D_WAIT, among them), never a handshake that depends on this cycle's port inputs,
so each enable settles early in the cycle. The
input ports, the core control and the synchronizers stay on the clock itself because they
must see a port, a synchronizer or a reset in any cycle. The crossbar and the dispatch
stay on it too. A beat passes them in four consecutive cycles (stage A, the new full word,
the grant and the select), so with one beat in four cycles a gate of theirs would be open
at five of eight edges or more, and on the crossbar it would add a third gate level to the
longest path of the tree. Their register-group gates already stop every register of theirs
between beats.

Three units that stay on the clock itself have a unit gate ahead of their register-group
gates, given in the following table. Each opens only in a cycle in which one of the gates
behind it is enabled, and its enable is the OR of theirs. The tree builder puts the
delay that the sinks of a gate need ahead of the gate, so a register-group gate on the
clock itself cost a delay chain of its own that ran in every cycle (run p02, and 81 sinks
on that branch in run s09). Behind a unit gate that chain stands once, ahead of the unit
gate, and the gates behind it stand still in idle and between beats (run p07).

.. list-table:: Table 9. Unit gates
   :header-rows: 1
   :widths: 26 26 48

   * - Unit gate
     - Gates behind it
     - Enable, any of
   * - ``u_llr_input.u_buffer_gate``
     - the two LLR entries, the two descriptor entries and the four queue entries
     - an LLR transfer, a descriptor transfer, a descriptor moved into the queue
   * - ``u_core_ctrl.u_counter_gate``
     - clear sweep, event accumulator, block and repetition counters, snapshot
     - the sweep state, a new event or accepted repetition, a snapshot sent, the core
       reset
   * - ``u_engine_dispatch.u_gate_dispatch``
     - the four grant registers, and the age gate with the ten age blocks behind it
       (section 4.2)
     - a word that became complete at the last edge, a grant given or held, the core reset

The unit gates are register-group gates, not group gates. Each stands a gate level
earlier in the tree than the gates behind it, so its enable has less time than theirs.
The dispatch gate's enable runs from the crossbar's address flops through the arbitration
and is the tightest of the three. The input buffer gate takes the port handshake
(``llr_tvalid`` with the ready flop, ``desc_valid`` with its ready flop) as the entry gates
do, because an LLR beat can arrive in any cycle without notice. The flops that count and
index the buffers, the handshake flops and the synchronizers stay on the clock itself,
since each must see its inputs in every cycle.

The beat data reaches the weighting through a multiplexer whose select is a flop of its
own. It follows the read index, but while the LLR buffer is empty it stays on the entry
read last, because the read index then points at the entry written next, which holds the
beat of two transfers earlier. With the read index as the select, the weighting logic
changed twice for each beat of a partly loaded stream, once to that stale beat and once
to the new one (run p06). The flag of the last beat still follows the read index.

Each enable covers every load of its group, so a group gate never changes what a register
holds. It only removes edges at which no register below it changes. The testbench runs
every test on the gated design and compares every soft bit and event with the model. An
equivalence check of the gated netlist against the RTL without group gates, with the
clock gates read as load enables, was tried and gave no answer within its budget (run
p03), so it is not claimed. The following cases were worked through the plan.

- A beat accepted at the input port at edge t is held in the input skid register from t,
  and the front enable sees it in the cycle after t, so the front group is clocked at edge
  t + 1, which is the edge at which the tracker takes the beat. The group gate adds no
  cycle, because the flop that announces the work to a group is in that group's enable in
  the same cycle in which the register-group gate of the work is enabled.
- A beat in the first cycle after a gate closes finds the same: the gate closed because no
  term was set, and the beat's own valid flop opens it for the next edge.
- A core reset with a gate closed opens every group gate in its first cycle, because the
  synchronized reset is a term of every enable.
- In ``shift`` mode ``scan_en`` opens every group gate and every register-group gate
  through the test enable, so the chains shift through every level. ``scan_en`` and
  ``scan_mode`` change only while both clocks are stopped: ``scan_mode`` is set first and
  held through the whole test, then ``scan_en`` rises for each shift and falls for each
  capture. In a capture cycle every gate follows its enable, as in ``func``, and
  ``rst_n`` is held high unless the reset itself is under test, because with
  ``scan_mode`` at 1 the core reset is the inverted pin and opens every group gate.
- An enable launched at a group's registers must reach its group gate before the next
  clock edge there. The budget and the placement of the group gates are given in section
  7.4.
- Paths between groups lose the common clock path that they had in one tree, so the 5%
  OCV applies to more of their clock paths. These are the paths from the dispatch to the
  engines' E1 registers, from the SRAM read data to the reader and from the reader to the
  bank-port registers. Sign-off timing covers them with the derates.

6.2 Modes
---------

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
at one end of that edge. Two macro rows of 84 um, the spine of 45 um and a halo of 3.5 um on
the spine side of each row give 220 um, which rounds up to 815 rows of 0.27 um, a core
height of 220.05 um. The macros stand at the south and north edges of the core.

The width is chosen so that standard cells and macros fill 46% of the core at the start of
placement. The floorplan step (``flow/floorplan.tcl``) takes the cell area from the
synthesized netlist, counts each flop at the area of the scan flop that replaces it, and
rounds the width up to whole sites of 0.054 um. The outline was fixed at RTL freeze with
a core of 3,770 sites (203.58 um, a die of 207.90 by 224.37 um), and the floorplan step
keeps that width for every later netlist and reports the utilization it gives: 46.1% for
the netlist with the group gates of section 6.1 (run s08). The derivation is given in the
following table, with the estimates made before synthesis beside the values of the first
build.

.. list-table:: Table 10. Outline derivation
   :header-rows: 1
   :widths: 26 44 30

   * - Quantity
     - Estimate
     - As built
   * - Standard cells
     - 6,700 um2 at 50,000 cells, 7,900 um2 at the 59,000 cells of table 2
       (0.134 um2 a cell)
     - 54,784 cells, 19,201 um2 with the SRAMs at the first synthesis; 57,337 cells in
       release 1.2 (run s12)
   * - Macro area
     - 8 x 16.72 x 84 = 11,236 um2
     - 11,236 um2
   * - Core width at 46%
     - (cell area + 11,236) / (0.46 x 220) = 177 to 189 um
     - 199.96 um (3,703 sites), with scan flops counted
   * - Core height
     - 220 um
     - 220.05 um (815 rows)
   * - Bands
     - 45 + 4 x 16.72 + 2 x 24 + 25 = 185 um
     - 60.08 + 114.88 + 25 = 199.96 um
   * - Aspect ratio
     - 220 / 185 = 1.19 (at most 1.3)
     - 220.05 / 199.96 = 1.10

The macro rows and the east band have fixed widths, so the west band takes what the cell
area leaves, 60.08 um. The floorplan step stops with an error when the aspect ratio exceeds
1.3 or the west band is narrower than 10 um.

7.2 Placement
-------------

The SRAMs stand in two rows of four, one along the south edge and one along the north edge.
In each row they form two pairs whose pin edges face a 24 um channel, and the two pairs
stand back to back. Each macro is oriented so that its address and control pins lie nearest
the spine. The positions, from west to east in each row, are given in the following table.

.. list-table:: Table 11. SRAM positions
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Row
     - Column 0
     - Column 1
     - Column 2
     - Column 3
   * - North
     - bank 2, R180
     - bank 6, MX
     - bank 3, R180
     - bank 7, MX
   * - South
     - bank 0, MY
     - bank 4, R0
     - bank 1, MY
     - bank 5, R0

The macro rows start at the east edge of the west band, and columns 1 and 3 stand 16.72 +
24 um east of columns 0 and 2. Engine e serves banks e and e + 4, which face each other
across channel e, so channels 0 and 1 lie in the south row and channels 2 and 3 in the
north row. Each channel holds its engine and the bank ports of its two banks. A hard
placement blockage of 3.5 um surrounds every SRAM, and the tap cells keep the same halo.

Global placement is guided by regions (``flow/regions.tcl``), which are given in the
following table.

.. list-table:: Table 12. Placement regions
   :header-rows: 1
   :widths: 14 46 40

   * - Region
     - Area
     - Units
   * - Channel e
     - the 24 um between banks e and e + 4 over the macro height, and a mouth 16 um deep
       into the spine that reaches 8 um over the ends of both SRAMs
     - ``combine_engine`` e, ``bank_port`` e and e + 4
   * - Dispatch
     - 32 um wide over the height of the spine, 24 um in the west band and 8 um into the
       head of the spine
     - ``engine_dispatch``
   * - APB
     - 30 by 30 um in the north-west corner
     - ``apb_regs``, APB reset synchronizer
   * - West
     - the rest of the west band
     - ``llr_input``, ``llr_weight``, ``row_tracker``, ``drm_crossbar``, ``desc_unit``,
       ``core_ctrl``, core reset synchronizer
   * - East
     - the east band, 25 um
     - ``buffer_reader``

Synthesis optimizes across module borders, so only registers, clock gates and SRAMs are
assigned by their instance names. Every other cell takes the region that most of its
neighbours on nets of up to 32 pins belong to, over up to 40 rounds. The multiplexers in
front of each engine's input register thus stay with the crossbar and the dispatch, and
155 wires run to each engine (r02: dispatch multiplexers in the channels). Global placement
runs without its own buffering, and the regions are dropped right after it, so that repair
and clock buffers can stand beside the cells they serve (r03 to r05: repair and the
regions). In those runs the west band held 38,117 of the labelled cells.

The spine starts at the dispatch registers, and the channel mouths open along it. It
carries about 620 dispatch wires from the west band to the channels (four engines of 155
bits) and 512 read-data wires from the channels to the reader (one word of 128 bits from
each channel). These run east and west on M4 and M6, which offer about 940 and 700 tracks
across 45 um, and the two groups take about 70% of them. The routed block (f05: routed
block) uses M2 to M7 for signals. Its global route after repair left 466 tracks of overflow
on 463 edges, each of which still had free tracks, and detailed routing ended with no
violations.

The pins are placed by interface, as given in the following table. ``clk`` and ``rst_n``
lie within 4 um of the middle of the west edge. The APB and scan pins lie over the west
band, between 2 um from the west edge and 2 um short of the first SRAM column.

.. list-table:: Table 13. Pin edges
   :header-rows: 1
   :widths: 24 46 10 20

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - LLR stream, descriptor, ``clk`` and ``rst_n``
     - 199
     - M4
   * - East
     - soft-bit stream
     - 147
     - M4
   * - North, over the west band
     - APB
     - 84
     - M5
   * - South, over the west band
     - scan
     - 18
     - M5

7.3 Power grid
--------------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails
along the cell rows, M5 and M6 straps over the whole core, macro grids that join the M4
supply pins of each SRAM to the M5 straps, and M8 and M9 straps under the bumps. The block
is fed from a bump array above it, with VDD and VSS alternating at 40 um and each bump
landing on the M9 straps over 16 um. About 25 bump sites fall over the outline.
The M9 straps, the block's supply pins, are 2 um wide, VDD and VSS alternating every
10 um, so that each net has a strap every 20 um; with one 1.6 um strap a net every 40 um,
VDD dropped 1.96% from the bumps, and with these 1.50% (i01 to i02: IR drop from the
bump array).

Static IR drop at the typical corner, with each SRAM taken at 1.5 mW (its full access
rate), is at most 2% on each rail, which is 14 mV of the 0.7 V nominal supply. Because the
drops of the grid levels add, the budget is shared between them as given in the following
table.
The split is a design budget, and sign-off judges the total from the bumps to the cell
rails.

.. list-table:: Table 14. IR-drop budget on each rail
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

The clock enters at the middle of the west edge. The seven group gates of section 6.1 are
fixed in four rows beside the pin, so the clock runs ungated only to them and to the ports
and middle group, all in the west band. From each group gate a tree of its own runs to
the group: the channel and reader trees as trunks east along the spine with branches into
the channels and the east band, the others into the west band. The trunk nets, those of
the tree that drive only tree cells, with the group gates counted as tree cells, are routed
on M6 and M7 at double width and spacing.
The register-group gates hang on the group trees, the crossbar's entry and byte gates on
its row gates, and each SRAM clock pin has its own gate in its bank port. Insertion delay
is at most 350 ps and skew at most 80 ps over all register and SRAM clock pins of
``clk``, at all corners, with 320 ps as the design target for insertion. The target is
shared along the tree as given in the following table, at SS. The path to the crossbar's
byte registers passes the most gates, the group gate excepted, and sets the insertion.

.. list-table:: Table 15. Insertion-delay budget at SS
   :header-rows: 1
   :widths: 60 20

   * - Segment, on the path to a crossbar byte register
     - Budget
   * - Root buffer and group gate beside the pin (or the padding of the west band)
     - 50 ps
   * - Trunk along the spine, or branch into the west band
     - 100 ps
   * - Branch into a band or channel
     - 50 ps
   * - Row gate, crossbar only
     - 30 ps
   * - Register-group gate
     - 40 ps
   * - Leaf drivers
     - 50 ps
   * - Design target
     - 320 ps
   * - Limit
     - 350 ps

The group gate costs a level that the tree without it did not have. It is paid for in the
tree, never by the SRAM offset or the skew bound: each group gate is sized up to a
low-threshold ICGx4 in the clock-tree step, so that it drives the first net of its tree as
the trunk buffer that it replaces did, and the crossbar's row gates, which head the
longest paths of the tree, are sized up to low-threshold ICGx2. The tree is built from
SLVT buffers above the register clusters and LVT cells that drive the clusters. The tree
builder heads every gated net, about six hundred of them, with its root cell, which is an
LVT BUFx12; only the root at the pin is an SLVT BUFx24. With an SLVT BUFx24 at the head of
every gated net, those cells leaked 0.11 mW and took 0.9 mW at full load (run p05). A group near the pin has a
shorter tree than the channels and the reader, and the tree builder balances it by delay
cells. The builder puts a delay that all sinks of a gate need ahead of the gate, where it
runs in every cycle, so these cells count in the idle floor, and the ports and middle
group needs them too, to sit in the skew window with the far groups.

The enable of a group gate is launched at the latest registers of its group, at most
350 ps after the clock edge at the pin (SS, the insertion limit), and is captured at the
gate's clock pin about 35 ps after the pin (33 ps with the early derate). With 47 ps of
clock to output (derated), 30 ps of setup uncertainty and 30 ps of gate setup, it has
904 + 33 - 350 - 47 - 30 - 30 = 480 ps for its decode, the OR and the wire to the pin.
The reader's flops lie up to about 300 um of wire from the pin, which takes about 160 ps
with repeaters at SS, so each unit forms its request locally and sends one wire west. Hold
at a group gate is met by the same geometry: the earliest launch is over 130 ps after the
pin at FF against about 20 ps at the gate.

The SRAM inputs need 50 ps of hold, 55 ps after the 10% derate of the typical-only view,
and the hold uncertainty adds 10 ps. A bank-port flop launches in about 30 to 42 ps at FF.
If the SRAM clock arrived 40 ps after the registers, hold would need 40 + 55 + 10 = 105 ps,
and all 1,104 SRAM inputs would miss by 60 to 75 ps. The SRAM clock pins are therefore
clocked early at SS, inside the skew window, by whole buffer levels (16 to 49 ps in the
release layout of run s10). The early clock takes time from
the short path from the bank-port register to the SRAM pins, which has slack, and gives it
to the long path from the SRAM read data through the saturating add.

The tree is built with each SRAM clock pin taken off its gate, so that the SRAMs are not
balanced on a tree of their own, and the pins are put back afterwards. The RTL's ICGx1
gate drove the 25 fF SRAM pin with a 394 ps edge and was balanced like a register, which
put the SRAM pins 237 ps after the registers. The SRAM
gates are therefore sized up to ICGx4 (LVT) in the clock-tree step, and each gate is
lifted up the tree, one buffer level at a time, onto the level at which its SRAM pin
arrives nearest 25 ps before the register mean at SS. The runs that led to this are
given in the following table (c01 to c05: SRAM clock gate and offset, section 3; f09 is
the routed block of commit 0d5a5ac), with the SRAM pins against the register mean at SS
and the hold buffers of the clock-tree step. The tree is built from SLVT buffers, and
its skew is bounded at 40 ps.

.. list-table:: Table 16. SRAM clock gate and offset
   :header-rows: 1
   :widths: 10 40 26 24

   * - Run
     - Gate and lift
     - SRAM offset at SS
     - Hold buffers
   * - c01
     - ICGx1, none
     - +237 ps (bank 3)
     - 11,490
   * - c02
     - ICGx4, one level
     - +17.7 to +35.7 ps
     - 6,477 + 32
   * - c03
     - ICGx4, two levels
     - -12.4 to +14.3 ps
     - 5,013 + 33
   * - c04
     - until 35 ps before the mean
     - -61.7 to -114.5 ps
     - 1,624
   * - c05
     - level nearest 40 ps before the mean
     - -0.1 to -57.7 ps
     - 2,207 + 3
   * - f09
     - level nearest 25 ps before the mean
     - -26.1 to -39.7 ps
     - see run f09
   * - s07, as built
     - the same, behind the channel gates
     - -16.2 to -38.6 ps
     - see run s07
   * - s10, as built
     - the same, with the unit gates of release 1.1
     - -15.8 to -49.2 ps
     - see run s10

With the offset of 40 ps and the crossbar's second gate level, the earliest SRAM pin set
the skew over all clock pins to 103.1 ps at SS against the limit of 80 ps. In f09 the
register mean arrives at 283.1 ps at SS and 176.4 ps at FF, and the SRAM pins arrive
-5.6 to -20.7 ps from it at FF. The offset moves by whole buffer levels, so it differs
from SRAM to SRAM. With the group gates, the own clock check gives 338.2 ps of insertion
and 74.2 ps of skew at SS with the constraints' derates, 252.6 and 55.2 ps at TT and 206.6
and 45.4 ps at FF; the latest pins are crossbar registers behind a row gate and an entry
gate. The routed block meets setup at SS and hold at SS and FF (run s08). In the release
layout of 1.1 the register mean arrives at 277.8 ps at SS and the own check gives 323.7 ps
of insertion and 75.5 ps of skew there, with the SRAM pins 5.1 to 31.9 ps early at FF
(run s10).

LVT is the base threshold flavour. RVT is used where slack allows, and SLVT only on paths
that need it, for at most 28% of the cells. At TT an SLVT cell leaks about ten times an
LVT one and an LVT cell about ten times an RVT one, and leakage runs in every cycle of the
idle, partial-load and workload runs alike. After the routed repair, a threshold
recovery stage therefore swaps logic cells to the next higher threshold where their worst
path has slack to spare: SLVT to LVT and LVT to RVT, in passes from large slack to small,
down to 35 ps and 80 ps respectively. The flavours share one footprint and pin layout,
so a swap needs no new routing. No path may end below 35 ps of setup slack at SS, nor
more than 1 ps below the worst slack that the routed repair left, whichever is lower,
in the flow's own timing, and a cell of a pass on a path below that is swapped back. The
sign-off's extraction differs, and on the layout of release 1.1 its setup slack at SS
fell from 35.9 to 26.5 ps through the stage (run p08). The stage stops on any slew,
capacitance or fanout violation. Flops, clock gates and the cells that drive clock pins keep their flavour,
because the tree and its skew were built on them (run p08).

8 Targets
=========

The targets of the block, their bounds and how each is measured are given in the following
table.

.. list-table:: Table 17. Targets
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
or four words of a row. The run also gives the full-load activity for sign-off power, against which
the idle and partial-load runs are compared.

9 Spare cells and revision
==========================

This section was added by ECO 2, which places spare cells and a metal-programmable
revision in the base layers of release 1.3, so that a fix after tapeout needs new metal
masks only. ECO 2 changes no port and no function other than the revision. Its stage runs
on the final database of release 1.2 and is described in section 9.6.

9.1 Fixes the spares serve
--------------------------

The spares are sized for three kinds of metal-only fix, given in the following table with
the cells that each takes. The first is the event bit LATE of ECO 1 without its latency
count: the decode of its condition, the core's event bit, the event register bit, its read
data bit and the interrupt term.

.. list-table:: Table 18. Fixes and their cells
   :header-rows: 1
   :widths: 46 18 18 18

   * - Fix
     - Gates
     - Flops
     - Domains
   * - Decode or event bit of the size of LATE, without a count
     - 10 to 21
     - 1 or 2
     - one or both
   * - Mask or polarity change in a control unit
     - 1 or 2
     - none
     - one
   * - Register of a few bits
     - 2 to 4
     - 2 to 4
     - either

A cluster of 12 gates and 2 flops holds a fix of up to 12 gates within one domain. A larger
decode, a fix that spans both domains, or a register of four bits takes two neighbouring
clusters, which is why the register file, core control, descriptor and read-out areas have
two clusters each.

9.2 Cluster mix and count
-------------------------

The gate mix follows the functions of the control logic, counted over the fan-in cones of
the registers of ``apb_regs``, ``core_ctrl``, ``desc_unit``, ``buffer_reader``,
``engine_dispatch`` and ``llr_input`` in the 1.2 netlist. Buffers, delay cells and adders
are left out, since no fix of table 18 needs a count or a buffer. The eight most used
functions share the 12 gate slots of a cluster by their counts, as given in the following
table.

.. list-table:: Table 19. Spare cluster
   :header-rows: 1
   :widths: 28 30 20 22

   * - Function
     - Count in the control logic
     - Cell
     - In a cluster
   * - Inverter
     - 3,056
     - INVx1
     - 5
   * - AND-OR 3-2
     - 1,083
     - AO32x1
     - 2
   * - AND-OR 2-2-1
     - 620
     - AO221x1
     - 1
   * - AND-OR 3-3
     - 515
     - AO33x2
     - 1
   * - AND-OR 2-1
     - 486
     - AO21x1
     - 1
   * - AND 2
     - 464
     - AND2x2
     - 1
   * - OR-AND 2-1
     - 464
     - OA21x2
     - 1
   * - AND 3
     - 306
     - AND3x1
     - 0
   * - Scan flop, as every register
     -
     - SDFHx1
     - 2
   * - Tie-low
     -
     - TIELOx1
     - 2

Every spare is of the RVT flavour (``_75t_R``), none SLVT. About 1% of the 69,533 placed
cells of release 1.2 gives 695 cells, which is 43 clusters of 16 cells, 688 spare cells.

9.3 Places
----------

Two clusters stand at the register centres of each of ``apb_regs``, ``core_ctrl``,
``desc_unit`` and ``buffer_reader``, one for each half of the unit along its longer side.
The other 35 stand one by one at the free place nearest the row point that lies farthest
from every cluster so far, counted over the rows outside the channels. No spare stands in
an SRAM halo, in a channel or in a channel mouth, since the channels' congestion set the
floorplan (section 7.2). A cluster centre keeps 2 um from them, and they are closed to the
spares while these are legalized. Distances are Manhattan, between a row point and the
cluster centre.

Every point of every standard-cell row lies within 66 um of a cluster, and every point
outside the channels within 29 um, measured on steps of 1 um along the rows. The channel rows are reached from the bands and the spine,
across the SRAMs on M5 to M7, which the SRAMs leave free. The plan is generated from the 1.2
database by ``scripts/spare_plan.py`` into ``eco/eco2/spare_plan.tsv``, which names every
cell, its cluster centre and each pin's net. A spare stands within 15 um of its cluster
centre.

9.4 Pins of the spares
----------------------

Each pin of a spare is connected as given in the following table.

.. list-table:: Table 20. Spare pins
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Connection
   * - Gate inputs
     - one of the cluster's two tie-low nets, which share the inputs so that each ties at
       most 19 pins, within the fanout bound of 32
   * - Gate outputs
     - free
   * - Flop ``CLK``
     - in the ``clk`` domain, the leaf net of a gated branch nearest the cluster that stays
       within 32 loads; in the ``apb_pclk`` domain, the nearest leaf of the ungated APB
       clock; the two flops of a cluster take two different nets
   * - Flop ``D``
     - a tie-low net of the cluster
   * - Flop ``SE``
     - the scan-enable net nearest the cluster that stays within 32 loads
   * - Flop ``SI``, ``QN``
     - stitched into the chain of the flop's clock domain, at the link whose detour through
       the flop is shortest

A flop whose clock pin is tied or gated off is an unclocked register to the timer, so every
spare flop hangs on a live clock net. The 82 spare flops of the ``clk`` domain hang on leaf
nets of gated branches. A flop there draws clock power only while its gate is open, which
keeps the partial-load share within its margin of about 0.19 mW, where a sink on the raw
core clock costs about 4 uW. The 4 spare flops of the ``apb_pclk`` domain hang on leaves of
the ungated APB clock, whose sinks cost little at 100 MHz, so that a register written over
APB is clocked at every write and at reset. The 86 flops add 86 loads to the tree against
the skew margin of 4.5 ps of release 1.2. Section 9.7 gives the figures of the stage.

The spare flops are in the scan chains, so the shift test reaches their clock pins and a
metal-only change that uses one keeps its scan. Such a change moves the flop's ``D`` from
its tie net to the new logic and may load ``QN``, which already drives the next shift input.
A core spare flop is clocked only while its gate is open, and most of the gates do not
open at reset. A fix therefore takes its load enable and reset on ``D`` from spare gates
where its branch's gate serves, or moves ``CLK`` to another leaf net of the same domain,
which is a metal change too and is timed again. A spare flop has no reset,
so it is unknown after reset until its branch clocks the tie-low value in. Its output feeds
only a shift input, which the multiplexer of the next scan flop ignores while ``scan_en`` is
0.

9.5 Revision
------------

ID bits [7:0] come from eight metal-programmable bit cells in ``revision_id``. Each bit has
a TIEHIx1 and a TIELOx1 cell that abut in one row. The bit's net is wired to one of them,
and the other's output is free. Release 1.3 reads revision 0x02, so bit 1 is on its tie-high
cell and the others on their tie-low cells. Release 1.4 reads 0x03, with bit 0 moved to its
tie-high cell as well (section 10.2). Release 1.5 reads 0x0B, with bit 3 moved to its
tie-high cell too (section 12.2). The pairs stand beside the read data registers of bits 0
to 7, at about (28, 218) um in the APB corner.

A flip moves the bit's via from the output pin of one cell to the pin of its twin, 0.162 um
away, and the short M2 wire to it. It changes V1 and M2 and no base layer. Where the router
put the bit's V1 on an M2 track that the twin's pin does not reach, the flip also takes
another M2 track and an M3 edit, still on the metal layers. The run record of ECO 2 works
the flips through.

The stage keeps every cell of the 1.2 database, and the cone method of ECO 1 reads a tie
output as a constant, so that bits whose value did not change and every unused twin would
fall in no changed cone. The bit cells and their read path therefore go in by an edit of
their own rather than from the synthesized netlist. The read path decodes ID from
``apb_paddr[11:2]`` by two OR5 gates and a NOR2, qualifies it with the read data of bit 0 of
the old read path, which is 1 for an ID read in the setup phase with no reset and no write,
and selects each bit with an AO22 gate in front of its read data register.

9.6 The stage
-------------

ECO 2 runs on the final database of release 1.2 in five steps, each of which saves its
database: the revision bit cells and their read path, the spares, an incremental route of
the nets that changed, a timing repair of the new cells, and the fill. Every start cell is
held in place and size. The fill of release 1.2 is taken out at the first step and put back
at the last under its own names, except where a new cell covers it, and the sites left
beside the new cells are filled again. Every new cell and net has the prefix ``eco2_``,
the delay cells and nets of the repair included, and the stage stops on a name that the 1.2
database holds. Spares and bit cells are held through
the repair, which would otherwise size them or remove them as unloaded.

9.7 Results
-----------

The figures of the stage and of release 1.3 are given in the run record of ECO 2 and in the
README.

10 Metal-only change of release 1.4
===================================

This section was added by ECO 3, the first change made on the spares of release 1.3. ECO 3
refuses a write to a read-only register and raises the revision to 0x03. It changes wires
and vias on M1 to M3 only: every cell of release 1.3, fill included, keeps its place, size
and orientation, and no cell is added or removed. The interface specification gives the
new behaviour (sections 6 and 7).

10.1 Function
-------------

A write to ID, STATUS, BLOCK_COUNT, REPETITION_COUNT or LATENCY (word addresses 0x000,
0x002, 0x00A, 0x00B and 0x00C) is refused as a write during a commit is. It returns
``apb_pslverr`` = 1 in its access phase, sets EVENT.REFUSED and writes nothing. Writes to
CONTROL, to the other writable registers and to unmapped addresses keep their behaviour,
and no port changes. In the RTL the refusal is decided in the setup phase with the others
and goes into the flops ``refused_busy`` and ``refused``:

.. code-block:: verilog

   wire read_only_address = (word_address == ADDR_ID) || (word_address == ADDR_STATUS) ||
                            (word_address == ADDR_BLOCKS) || (word_address == ADDR_REPETITIONS) ||
                            (word_address == ADDR_LATENCY);
   wire refuse_read_only  = pwrite && read_only_address;

``refused_busy`` sets EVENT.REFUSED through the event gate, and ``refused`` drives
``apb_pslverr`` and clears ``write_accept``. Both flops keep their cells, so only their
``D`` logic changes: each new ``D`` is the old ``D`` or T, where T is the setup phase with no
reset, a write and a read-only word address. The flops keep their clock, which is a leaf of
the free-running APB tree, and their place in the scan chain.

10.2 Gates
----------

T is built from nets that the 1.3 netlist already holds, on five spares of cluster c02
(24.22, 218.02 um), the cluster nearest the eleven nets that are tapped. The read-only word
address is the OR of words 0 and 2, words 10 and 11, and word 12. Each of the first two is a
product of three existing address decode nets on an AO33 gate. Word 12 has no such product,
so the LATENCY read decode ``eco1__015408_``, which is 0 only at word 12, is inverted. The
write with no reset is ``_039380_`` (reset or ``apb_pwrite``) with ``_039533_`` (the setup
phase with no reset), one gate after the input buffer of ``apb_pwrite``. The spares and their
new connections are given in the following table.

.. list-table:: Table 21. Spares of ECO 3
   :header-rows: 1
   :widths: 24 14 62

   * - Spare
     - Cell
     - Function
   * - ``eco2_spare_c02_ao330``
     - AO33x2
     - words 0 and 2 (``_015289_``, ``_015495_``, ``_014374_``) or words 10 and 11
       (``net33005``, ``_015291_``, ``_015293_``), net ``eco3_read_only_pair``
   * - ``eco2_spare_c02_inv4``
     - INVx1
     - word 12 from ``eco1__015408_``, net ``eco3_read_only_latency``
   * - ``eco2_spare_c02_ao210``
     - AO21x1
     - both inputs of A on ``eco3_read_only_pair``, B on ``eco3_read_only_latency``, net
       ``eco3_read_only_word``
   * - ``eco2_spare_c02_ao320``
     - AO32x1
     - ``_039533_``, ``_039380_`` and ``eco3_read_only_word``, or both B inputs on the old
       ``D`` net ``_039576_``, net ``eco3_refused_busy_next`` to ``refused_busy`` D
   * - ``eco2_spare_c02_ao321``
     - AO32x1
     - the same with the old ``D`` net ``_055320_``, net ``eco3_refused_next`` to
       ``refused`` D

Each input pin of these spares leaves its tie net for a signal, so no spare input floats.
The 29 pin moves, each with the net that it leaves and the net that it joins, stand in the
connection plan of the ECO, which the stage reads. Revision bit 0 moves from
``eco2_revision_low0`` to ``eco2_revision_high0``, so ID reads 0x4851_0103, and the tie-low
cell keeps its output open as every unused twin does. The revision counts in binary, so
undoing this flip would read the ID of release 1.3 again. A later revision must therefore
take a value never issued that one flip on the bit's own track reaches, such as 0x0B by
bit 3 (design review, finding 49). Release 1.5 takes 0x0B (section 12.2).

After the change cluster c02 keeps 11 spares: four inverters, AO221, AND2, OA21, two
tie cells and the two spare flops. ``eco2_spare_c02_flop0`` on the APB clock leaf of the
refusal flops stays free for an APB-domain fix, and ``eco2_spare_c02_flop1`` on a gated
core leaf for a core-domain fix. ECO 3 leaves the other 42 clusters untouched, and ECO 4
uses cluster c05 and the tie net of c02 (section 12.2).

10.3 Wiring
-----------

A net that loses a pin (the two old ``D`` nets, the two tie nets of c02 and revision bit 0)
and each of the five new nets is routed whole. A net that only gains pins keeps its wiring
of release 1.3 and takes a branch from its new pins to one pin that it already has, the
nearest that the router can reach with the net held. For six of the nine tapped nets that
is the nearest pin. For the other three the nearest pins are either shut in by the net's
own via and its neighbours, or leave an M2 end-of-line fault against a held neighbour, and
the branch goes to the next; these six pins are listed with the plan. The change reroutes 19 nets.

The router is held to M2 and M3, so the change takes the masks of M1 (the landing pads of
V1), V1, M2, V2 and M3. V3 and every layer above it, and every base layer, keep their masks.
The frozen check of the sign-off holds the base layers and each layer from V3 to Pad to
release 1.3, and the mask list compares the two GDS files layer by layer.

10.4 Timing
-----------

Timing in a metal-only change is fixed only by the wiring, the choice of spare and spare
inverter pairs. The stage therefore runs no timing or antenna repair. The kit has no antenna
rules. The slack of every pin of the 19 nets at SS and FF, with its slew and the net's load,
is tabled by ``make eco3-timing`` for release 1.3 and for ECO 3, and the tables are kept with
the plan. The figures that bound the change are given in the following table. The APB paths
have a period of 10 ns, so setup keeps over 4 ns on every pin; hold is the margin that counts.

.. list-table:: Table 22. Timing of the changed nets (flow extraction)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - ECO 3
   * - worst setup slack through a changed net, SS
     - 4,186.87 ps
     - 4,172.54 ps
   * - worst hold slack through a changed net, FF
     - 28.05 ps (``_039576_``)
     - 47.57 ps (``refused_busy`` D)
   * - hold slack from ``apb_pwrite`` through ``_039380_`` to the new AO32 inputs, FF
     - none
     - 67.09 ps
   * - largest slew on a changed net
     - 132.4 ps
     - 153.5 ps (``eco1__015408_``, which gains the longest branch)
   * - largest load of a changed net, SS
     - 13.8 fF (``_039380_``)
     - 15.7 fF (``_039380_``)

If hold had fallen short on a new path, the spare inverters ``eco2_spare_c02_inv0`` and
``inv1`` in series would have delayed its leg. If a slew or load had broken its limit, the
branch would have gone to a nearer pin of its net, or a pair of the spare inverters would
have repeated it. The stage stops on any fault that the router leaves outside the branches'
own pins, and on any rule or wiring fault of the final database.

10.5 The stage
--------------

ECO 3 runs on the final database of release 1.3 in four steps, each of which saves its
database. The edit moves the pins of the plan and stops on a pin whose net differs from the
plan or on a new net name that the 1.3 database holds. The route runs in a scratch session
read from the edit's DEF, in which every net outside the plan is made special with its
wiring copied shape for shape, so that the router moves no neighbour and no clock trunk.
Each branch is routed as a net of its own between the new pins and the pin it reaches. The
routed wiring is then spliced into the edit's DEF, a branch appended to its net's wiring,
and the final step reads the result, checks it with the router's rule check and writes the
database, DEF, netlist and GDS. The run record of ECO 3 gives the figures.

11 The 1,228.8 MHz grade
========================

The second grade runs the core at 1,228.8 MHz (813.8 ps), ten times the sample rate, for a
modem whose demapper and LDPC decoder run at that clock. It has the function, ports and
register map of release 1.5, with its own netlist, layout and outline. Its RTL is a folder
of its own that started as the RTL of release 1.4 (the frozen RTL with ECO 1 to 3 applied)
and carries the two mends of ECO 4 (section 12.1), and it reads ID 0x4851_0200. Every
target of section 8 holds for it, with the period, the crossing bound of one core period
and 1.67 mW for each SRAM scaled to its clock.

11.1 Timing classes and fixes
-----------------------------

The budget at SS is 783.8 ps after the setup uncertainty. The RTL of release 1.4 was placed
at 813.8 ps with scan, clock gates, 5% OCV and the uncertainty (run h01). Twenty endpoints
failed, worst -52.2 ps, in the classes of the following table. Every other path had slack,
among them the engines' read-modify-write loop, the dispatch and the reader.

.. list-table:: Table 23. Failing classes of the first placement at 813.8 ps
   :header-rows: 1
   :widths: 26 26 8 10 8 22

   * - Start
     - End
     - Count
     - Worst
     - Depth
     - Fix
   * - ``llr_input.llr_data_index``
     - ``llr_weight.weighted_register``
     - 6
     - -52.2 ps
     - 20
     - saturation behind the register
   * - ``row_tracker.head_weight``
     - ``llr_weight.weighted_register``
     - 7
     - -42.4 ps
     - 20
     - saturation behind the register
   * - ``desc_unit.pending_ncb``
     - ``desc_unit.k_numerator``
     - 5
     - -50.4 ps
     - 23
     - numerator registered a cycle ahead
   * - ``row_tracker.before_fill``
     - ``row_tracker.stage_words``
     - 1
     - -6.9 ps
     - 18
     - none, within the placement margin
   * - ``desc_unit.state``
     - ``desc_unit.third_product``
     - 1
     - -2.5 ps
     - 19
     - none, within the placement margin

The weighting register now holds each lane's rounded product (9 bits, 144 flops in place
of 128, since the product shifted by four lies in -248 to 246), and the saturation to ±127
sits behind it, in front of the crossbar's lane
selection, whose paths had 170 ps to spare. The multiply by the Q1.4 weight then has the
cycle alone. The constant multiply of Ncb for the starting offset is registered in the
cycle ahead of the divider's load, which is K_PREP for version 0 and K_OFFSET of the
previous version for the others, so the computation of the four offsets takes the same
cycles as before. Neither fix adds a cycle to any path of the data.

11.2 Latency and throughput
---------------------------

No register stage is added on the path from the final beat to the first soft bit, so the
latency stays that of section 3 and the bench figure ``output_latency_cycles`` is
unchanged. The engines, dispatch and reader keep their stages, one word is accepted a
cycle, and throughput in words per thousand cycles is that of the first grade. In time,
the latency is 813.8 ps a cycle, 9.0 ns for 11 cycles.

11.3 Forwarding window
----------------------

The engine keeps the depth and the accept rule of section 4.3. A word accepted in cycle t
is read at the SRAM in t + 1, added in t + 2 and written at the SRAM in t + 3, and the
engine accepts no word while one is in its add stage. After a word accepted in t the next
can come in t + 1, and the one after that no earlier than t + 4. Otherwise the next comes
in t + 3 or later. A word accepted in t + 3 is read in t + 4, after the write of t + 3, so
only a word accepted in the cycle after the previous one can meet that word's result
before it is written. The forwarding window therefore stays one word deep, and the
forwarding multiplexer and saturating add still close in one cycle. The hazard cases are
given in the following table, and the engine's own testbench runs each of them against a
reference.

.. list-table:: Table 24. Hazard cases of the engine
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - the same address on two words in a row
     - the second adds to the first's result
   * - the same address with one or two other words between
     - the later word reads the SRAM, which holds the earlier result
   * - two addresses alternating
     - each word reads its own address from the SRAM
   * - saturation at +127 or -127 through the forwarding path
     - the forwarded value is the saturated one
   * - the same address with different byte masks
     - bytes outside each mask keep their stored or forwarded value

11.4 Reset and power-up order
-----------------------------

The reset cone is unchanged: each domain's synchronizer output is its synchronous reset,
and no stage is added behind it, so the readies fall at the edges of the interface
specification, table 13. The arming of the configuration capture (section 6) is counted in
core cycles. The interface lets ``apb_presetn`` fall as late as 20 APB cycles after
``rst_n`` rises, and the APB side takes two more of its edges to act on it, so it can raise
a request from its power-up state until about 230 ns after ``rst_n`` rises. At 813.8 ps the
sweep alone arms the capture about 260 cycles, 211.6 ns, after ``rst_n`` rises, inside that
window. The grade's core therefore waits 64 cycles after its reset before it sweeps, and
arms about 324 cycles, 263.7 ns, after ``rst_n`` rises, 33.7 ns after the latest APB reset
has acted. The wait delays CORE_READY by the same 64 cycles after every core reset. A
testbench of its own commits over APB at each APB cycle from 0 to 22 after ``rst_n`` rises,
in 12 phases of one core cycle, with ``apb_presetn`` falling 200 ns after ``rst_n``. It then
checks STATUS, a COMMIT, its capture and one code block. The RTL of release 1.4 fails it at
the 22nd APB cycle, where its capture takes the request raised before the APB reset acted.

11.5 Identification
-------------------

The grade reads ID 0x4851_0200. ID bits [15:8] give the grade, 0x01 for 1,105.92 MHz and
0x02 for 1,228.8 MHz, and bits [7:0] are the metal-programmable revision of section 9.5,
which starts at 0x00 on this grade. No earlier part has read this value. The testbench of
release 1.5 runs on the grade with one patch, which changes its expected ID and nothing
else. Its core clock is 813.8 ps in every run (``+period_ns=0.8138``), and so is the clock of
the power runs whose activity gives the grade's power and IR drop.

12 Metal-only change of release 1.5
===================================

This section was added by ECO 4, the second change made on the spares, on the routed
database of release 1.4. ECO 4 makes STATUS and the refusal of a COMMIT valid in the first
APB access after an APB reset, makes an abandoning FIRST keep the set that it had when
ABANDONED was raised, and raises the revision to 0x0B. Every cell of release 1.4, fill
included, keeps its place, size and orientation, and no cell is added or removed. The new
wiring lies on M2 and M3, and nine masks change, M1 to M5 and V1 to V4 (section 12.3). The
interface specification gives the behaviour (sections 6, 7, 8 and 10).

12.1 Function
-------------

The four two-flop synchronizers that carry the core's levels into the APB domain
(``u_core_ready_sync``, ``u_block_open_sync``, ``u_readout_sync`` and
``u_pending_waiting_sync``) have no reset. The levels belong to the core, which an APB reset
does not change, so the synchronizers hold them through the reset. STATUS bits 1, 3, 4 and
5 and the decisions of the setup phase that read them, the refusal of a COMMIT while
CONFIG_WAITING = 1 among them, are therefore valid in an access whose setup phase falls in
the first cycle after an APB reset, and in one that starts during the reset. The recapture
still starts only on a rising edge of the synchronized CORE_READY (``core_ready_previous``).
Such an edge can follow the end of an APB reset, but CONFIG_VALID is then 0, so no
recapture follows.

An abandoning FIRST chooses its set when it is processed, at the edge at which D_DRAIN
raises ABANDONED. If no set is waiting then, the register ``abandon_keep`` is set, and the
FIRST opens its block on the active set. A set captured later, during the clear sweep or
while the FIRST waits in D_WAIT, stays pending with CONFIG_WAITING = 1 and becomes active
at the next FIRST. ``abandon_keep`` is cleared when a FIRST is taken (``activate``) and by
the core reset. In the RTL it forms the condition for taking the pending set:

.. code-block:: verilog

   reg  abandon_keep;
   wire take_pending = waiting_flag && !abandon_keep;

   if ((state == D_DRAIN) && !record_valid && open_flag && !waiting_flag)
       abandon_keep <= 1'b1;
   else if (activate)
       abandon_keep <= 1'b0;

``take_pending`` stands in place of ``waiting_flag`` in ``activate``, where a FIRST that
takes a set waits for its offsets, and in the enable of the active set's clock gate.
``waiting_flag`` is cleared at ``activate`` only while ``abandon_keep`` is 0. A FIRST that
finds no block open, the one that waits for a read-out among them, leaves
``abandon_keep`` at 0 and takes a set captured before it is taken, as before.

12.2 Gates
----------

In the 1.4 netlist each synchronizer flop has a NOR2 gate in front of its ``D`` that
applies the APB reset (``_039370_``, ``_039374_`` or its buffered copy ``net34403``). The
reset input of each of the eight gates moves to a tie-low net, which turns the gate into an
inverter of the data. Six take the tie net ``eco2_spare_c05_tie0_net`` and two (``_085411_``
and ``_084432_``) ``eco2_spare_c02_tie0_net``, the nearest tie nets.

``abandon_keep`` is built on seven spares of cluster c05 (30.23, 196.69 um), the cluster of
the descriptor unit about 5 um from ``waiting_flag``. Its nets are those of the 1.4
netlist, with the following meanings: ``_012609_`` is ``waiting_flag``'s ``QN``, so
!waiting, ``_050974_`` is the ``D`` of ``block_start_pulse``, start and no reset, where
start is ``activate``, ``_047063_`` is the ``D`` of ``abandoned_pulse``, raise and no reset,
``net35256`` is !reset, and ``_050972_`` is the old ``D`` of ``waiting_flag``. The spares
form the following functions, in which a semicolon separates the terms of an AND-OR gate:

.. code-block:: text

   keep_next = AO32(keep, !reset, !(start & !reset); raise & !reset, !waiting)
   take_n    = AO21(!waiting, !waiting; keep)
   waiting D = AO32(waiting, keep, start & !reset; old D, old D)

``take_n`` is !``take_pending``. The new ``D`` of ``waiting_flag`` holds the flag when a
FIRST is taken with ``abandon_keep`` set and is the old ``D`` otherwise, which already sets
the flag at a capture, clears it at ``activate`` and applies the reset. The spares and their
new connections are given in the following table.

.. list-table:: Table 25. Spares of ECO 4
   :header-rows: 1
   :widths: 24 14 62

   * - Spare
     - Cell
     - Function
   * - ``eco2_spare_c05_flop0``
     - SDFHx1
     - ``abandon_keep``, ``D`` on ``eco4_keep_next``, ``CLK`` moved from
       ``clknet_leaf_0__014337_`` to ``clknet_leaf_13__014345_``, ``QN`` (!keep) on its
       shift link ``eco2_spare_c05_flop0_shift``
   * - ``eco2_spare_c05_inv0``
     - INVx1
     - keep from ``eco2_spare_c05_flop0_shift``, net ``eco4_keep``
   * - ``eco2_spare_c05_inv1``
     - INVx1
     - waiting from ``_012609_``, net ``eco4_waiting``
   * - ``eco2_spare_c05_inv2``
     - INVx1
     - !(start & !reset) from ``_050974_``, net ``eco4_start_n``
   * - ``eco2_spare_c05_ao320``
     - AO32x1
     - ``eco4_keep``, ``net35256`` and ``eco4_start_n``, or ``_047063_`` and ``_012609_``,
       net ``eco4_keep_next`` to ``abandon_keep`` ``D``
   * - ``eco2_spare_c05_ao210``
     - AO21x1
     - both inputs of A on ``_012609_``, B on ``eco4_keep``, net ``eco4_take_n`` in place of
       ``_012609_`` at the two gates that form ``activate`` and the active set's clock
       enable (``_060901_`` B2, ``_095150_`` A)
   * - ``eco2_spare_c05_ao321``
     - AO32x1
     - ``eco4_waiting``, ``eco4_keep`` and ``_050974_``, or both B inputs on the old ``D``
       net ``_050972_``, net ``eco4_waiting_next`` to ``waiting_flag`` ``D``

The spare flop's own leaf, ``clknet_leaf_0__014337_``, belongs to the gated clock of the
modulo register, which opens only when that register loads. Its clock pin therefore moves to
``clknet_leaf_13__014345_``, the leaf of the descriptor group's clock that clocks
``waiting_flag`` beside it, as section 9.4 allows. The flop keeps its shift enable
and its place in the scan chain, and its ``QN`` drives ``inv0`` beside the next shift
input. Each input pin of the spares leaves its tie net for a signal, so no spare input
floats. The 37 pin moves stand in the connection plan of the ECO, which the stage reads.

Revision bit 3 moves from ``eco2_revision_low3`` to its tie-high twin
``eco2_revision_high3``, so ID reads 0x4851_010B. This is one flip on the bit's own track
to a value never issued, as section 10.2 requires. The values issued are 0x00, 0x01, 0x02,
0x03 and 0x0B. The next revision must take a value never issued that one flip on the bit's
own track reaches from 0x0B, such as 0x1B by bit 4. Bits 2 and 6 are off their tracks
(design review, finding 39), and moving bit 3 back would read 0x03, the revision of
release 1.4.

After the change cluster c05 keeps seven spares (``inv3``, ``inv4``, AO221, AO33, AND2,
OA21 and ``flop1``) and its two tie cells. Its ``tie0`` net ties 21 inputs and the
``tie0`` net of c02 ties 14, within the fanout bound of 32. ``eco2_spare_c05_flop1`` is on
the APB clock leaf ``clknet_leaf_9_apb_pclk``, so c05 has no free spare flop on the core
clock. Cluster c02 keeps the spares of section 10.2, and the
other 41 clusters are untouched.

12.3 Wiring and masks
---------------------

Nets are routed as in section 10.3. A net that loses a pin is routed whole, and a net that
only gains pins keeps its wiring of release 1.4 and takes a branch from its new pins to a
pin that it already has. The change reroutes 21 nets: the 6 new nets, 9 that lose a pin
and 6 that gain a branch. Four of the nearest pins of the tapped nets are shut in by the
held net, with no access point or an M2 fault, and their branches go to the next pin. These
four pins are listed with the plan.

The router is held to M2 and M3, and its vias to V1 and V2. Three nets that lose a pin had
wiring on M4 or M5 in release 1.4 (``_039370_``, ``_039374_`` and
``clknet_leaf_0__014337_``), which goes with their old route. The change therefore takes the
masks of M1 (the landing pads of V1), V1, M2, V2, M3, V3, M4, V4 and M5, nine in all.
V5 and every layer above it, and every base layer, keep their masks. The frozen check of
the sign-off holds the base layers and each layer from V5 to Pad to release 1.4, with the
clock-pin move of the spare flop as its one listed change, and the mask list compares the
two GDS files layer by layer. The change lies within x 15.7 to 39.9 um and y 187.2 to
224.4 um.

12.4 Timing
-----------

The stage runs no timing or antenna repair, as in section 10.4. ECO 4 changes nets of the
core clock, so setup counts as well as hold. The slack of every pin of the 21 nets at SS
and FF, with its slew and the net's load, is tabled by ``make eco4-timing`` for release 1.4
(270 rows) and for ECO 4 (276 rows), and the tables are kept with the plan. The figures
that bound the change are given in the following table.

.. list-table:: Table 26. Timing of the changed nets (flow extraction)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4
     - ECO 4
   * - worst setup slack through a changed net, SS
     - 42.56 ps (``clknet_leaf_13__014345_``, at ``accepted_pulse``)
     - 38.26 ps (the same)
   * - worst hold slack through a changed net, FF
     - 19.15 ps (``_012609_``)
     - 19.56 ps (``clknet_leaf_0__014337_``, at ``modulo_divisor[18]``)
   * - setup slack at ``D`` of ``abandon_keep`` and ``waiting_flag``, SS
     - none, 175.37 ps
     - 95.70 ps, 101.69 ps
   * - hold slack at ``D`` of ``abandon_keep`` and ``waiting_flag``, FF
     - none, 60.43 ps
     - 55.01 ps, 60.00 ps
   * - largest slew on a changed net
     - 94.1 ps (``_039374_``)
     - 89.6 ps (``_012609_``)
   * - largest load of a changed net, SS
     - 13.2 fF (``net34403``)
     - 13.0 fF (``net35256``)

The worst setup and hold of the sign-off, +16.6 ps at SS and +8.3 ps at FF, lie outside the
change and are those of release 1.4. The worst setup of ``shift`` at SS, on the reset path
from ``rst_n`` to ``u_core_ctrl.accept_flag`` that is bounded by one core period, fell from
+109.8 to +103.1 ps, because that path passes ``net35256``, which gained a pin and a branch.

12.5 The stage
--------------

ECO 4 runs the four steps of section 10.5 on the final database of release 1.4: the edit,
the route in a scratch session, the splice and the final step. The stage scripts are those
of ECO 3, which take the ECO's name and start database from the environment, and ECO 3
rebuilds through them to its release hash. The route reads the shut pins with the plan. The
run record of ECO 4 gives the figures.
