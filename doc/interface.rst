=======================
harq_combiner interface
=======================

1 Design
========

``harq_combiner`` takes the LLRs of each repetition on a 128-bit AXI4-Stream port, each
repetition announced in advance by a 64-bit descriptor on a valid/ready port. When the
final repetition of a code block has been combined, it returns the combined soft bits on a
128-bit AXI4-Stream port. An APB3 slave on its own clock holds the configuration of the code
block, the events and the counters. The function that relates the output to the input is
given in the specification, section 2.

A transfer on a stream or the descriptor port takes place at a rising edge of ``clk`` at
which both valid and ready are 1. Each input except the clocks, resets and scan pins feeds
a register before any logic, and each output is driven by a flop. ``llr_tready``,
``desc_ready`` and ``soft_tvalid`` are therefore registered.

2 Ports
=======

The ports are given in the following table.

.. list-table:: Table 1. Ports
   :header-rows: 1
   :widths: 26 7 8 12 9 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 0.904 ns
   * - ``rst_n``
     - in
     - 1
     -
     - west
     - core reset, active low, asynchronous at the pin
   * - ``llr_tdata``
     - in
     - 128
     - ``clk``
     - west
     - 16 LLR lanes (section 3)
   * - ``llr_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - beat valid
   * - ``llr_tready``
     - out
     - 1
     - ``clk``
     - west
     - beat ready
   * - ``llr_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a repetition
   * - ``desc_data``
     - in
     - 64
     - ``clk``
     - west
     - descriptor (section 4)
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - west
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - west
     - descriptor ready
   * - ``soft_tdata``
     - out
     - 128
     - ``clk``
     - east
     - 16 soft bits (section 5)
   * - ``soft_tkeep``
     - out
     - 16
     - ``clk``
     - east
     - byte i holds a position below Ncb
   * - ``soft_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last word of the read-out
   * - ``soft_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - word valid
   * - ``soft_tready``
     - in
     - 1
     - ``clk``
     - east
     - word ready
   * - ``apb_pclk``
     - in
     - 1
     -
     - north
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     -
     - north
     - APB reset, active low, asynchronous at the pin
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - north
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - north
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - north
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - north
     - from a flop, 0 while the APB domain is in reset and 1 otherwise
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - north
     - refused access (section 7)
   * - ``apb_irq``
     - out
     - 1
     - ``apb_pclk``
     - north
     - interrupt, level, active high
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - 1 during any scan test, resets taken from the pins
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - shift enable and test enable of all clock gates
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - chains 0 to 6 core flops, chain 7 APB flops
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - chain outputs, tied low in the RTL until the chains are stitched

In functional use ``scan_mode`` and ``scan_en`` are held at 0.

3 LLR stream
============

A beat carries 16 LLR lanes. Lane i is ``llr_tdata[8i+7:8i]``, an int8 in two's complement
that is positive for bit 0. At QM 6 a beat carries 12 LLRs in lanes 0 to 11, and lanes 12
to 15 are ignored. A repetition of E LLRs occupies B = ceil(E / Lanes) beats, with 16 lanes
or 12 at QM 6. Only beat B can be partial. It holds the last E - (B - 1) Lanes LLRs in lanes
0 upwards, and its other lanes are ignored. ``llr_tlast`` is 1 on beat B and 0 on the
other beats. The row and index of each lane are given in the specification, section 2.3.

The repetitions follow one another on the port in the order of their descriptors, with no
marker other than ``llr_tlast``. The LLR port and the descriptor port are independent. The
beats of a repetition can be sent before or after its descriptor, and the block holds
whichever comes first until the other is there.

4 Descriptor
============

Each accepted descriptor announces the next repetition on the LLR port. Its fields are
given in the following table.

.. list-table:: Table 2. Descriptor fields (``desc_data``)
   :header-rows: 1
   :widths: 12 14 64

   * - Bits
     - Field
     - Meaning
   * - [19:0]
     - E
     - number of LLRs in the repetition
   * - [21:20]
     - RV
     - redundancy version, 0 to 3
   * - [25:22]
     - QM
     - modulation order, legal values 2, 4, 6 and 8
   * - [30:26]
     - WEIGHT
     - unsigned Q1.4 weight, 0 to 31 (0 to 1.9375)
   * - [31]
     - TRP
     - TRP index, no effect on the data
   * - [32]
     - FIRST
     - first repetition of a code block
   * - [33]
     - LAST
     - final repetition of a code block
   * - [63:34]
     -
     - reserved, ignored and not stored

A descriptor is processed when the block takes it from its queue, in order. At most three
repetitions are in the block at once: the one whose LLRs the LLR port is taking, one
checked and waiting for it, and one being checked. A descriptor's checks and events
therefore can come before the beats of the two repetitions ahead of it. A code block is open from the processing of its FIRST
descriptor until the processing of its LAST descriptor. A descriptor with both FIRST and
LAST forms a code block of one repetition. The descriptor port buffers six descriptors, two
in its skid register and four in the queue behind it, and descriptors can be sent ahead of
their repetitions. The LLR port buffers two beats in its skid register.

5 Soft-bit stream
=================

After the final repetition of a code block has been combined, the block reads the buffer
out as words w = 0 to ceil(Ncb / 16) - 1 in order, with ``soft_tlast`` on the last word.
Byte i of a word (``soft_tdata[8i+7:8i]``) stands for position q = 16 w + i, with the
content given in the following table.

.. list-table:: Table 3. Soft-bit bytes
   :header-rows: 1
   :widths: 34 30 16

   * - Position q
     - Byte
     - ``soft_tkeep[i]``
   * - q >= Ncb
     - 0x00
     - 0
   * - FS <= q < FE (filler)
     - 0x7F (+127)
     - 1
   * - any other
     - combined soft bit, int8
     - 1

With ``soft_tready`` held at 1 the read-out takes ceil(Ncb / 16) cycles, one word a cycle,
which is 1,584 cycles at Ncb = 25,344 and at most 2,048. When ``soft_tready`` is 0 the word
on the port is held, and no word is lost or repeated. The read-out starts only when all
words of the final repetition have been applied and, since ECO 1, when no word of the
previous read-out is left at the port.

The read-out is not overlapped with the next code block. A FIRST descriptor of the next
block is processed only after the read-out has read and cleared its last word. No LLR of
the next block is therefore combined during the gap of ceil(Ncb / 16) cycles. The LLR and
descriptor ports can accept a few beats and descriptors into their input buffers during
the gap, and the source must follow ``llr_tready`` and ``desc_ready``.

6 Registers
===========

The registers are 32 bits wide at byte addresses, and ``apb_paddr[1:0]`` is ignored. The
register map is given in the following table. Reads of unmapped addresses return 0, and
writes to unmapped addresses are ignored without an error. A write to a read-only register
is refused (section 7), from ECO 3 on.

.. list-table:: Table 4. Register map
   :header-rows: 1
   :widths: 9 20 9 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x4851_010B, 0x4851_0200 on the 1,228.8 MHz grade
     - identification, [15:8] grade, [7:0] revision
   * - 0x004
     - CONTROL
     - WO
     - reads 0
     - bit 0 COMMIT, write 1 to commit the configuration (section 7)
   * - 0x008
     - STATUS
     - RO
     - 0 in bits 0 and 2
     - table 5
   * - 0x00C
     - BASE_GRAPH
     - RW
     - 0
     - bit 0, 0 for base graph 1, 1 for base graph 2
   * - 0x010
     - LIFT_SIZE
     - RW
     - 384
     - [8:0] Zc
   * - 0x014
     - NCB
     - RW
     - 25,344
     - [15:0] Ncb
   * - 0x018
     - FILL_START
     - RW
     - 0
     - [15:0] FS, first filler position
   * - 0x01C
     - FILL_END
     - RW
     - 0
     - [15:0] FE, first position after the fillers
   * - 0x020
     - EVENT
     - RW1C
     - 0
     - [10:0] events, table 6, write 1 to clear
   * - 0x024
     - IRQ_ENABLE
     - RW
     - 0
     - [10:0] enable of each event
   * - 0x028
     - BLOCK_COUNT
     - RO
     - 0
     - [15:0] code blocks read out, wrapping
   * - 0x02C
     - REPETITION_COUNT
     - RO
     - 0
     - [15:0] repetitions kept, not counting discarded ones, wrapping
   * - 0x030
     - LATENCY
     - RO
     - 0
     - [7:0] LAST, latency of the latest read-out, saturating at 255 (section 6.1)

Bits outside the fields are not stored and read 0. A COMMIT checks the stored fields.

LATENCY, EVENT bit 10 and IRQ_ENABLE bit 10 were added by ECO 1, which also raised the
revision in ID bits [7:0] from 0x00 to 0x01. ECO 2 raised it to 0x02 and made each of the
eight bits metal-programmable (specification, section 9.5), so a later metal-only change
can raise it again without a change of the base layers. ECO 3, a metal-only change,
raised it to 0x03 (specification, section 10), and ECO 4, the next one, raised it to 0x0B
(specification, section 12). ID bits [31:16] are 0x4851 on every part, and bits [15:8]
give the speed grade, 0x01 for 1,105.92 MHz and 0x02 for 1,228.8 MHz (specification,
section 11). The 1,228.8 MHz grade starts at revision 0x00, so it reads 0x4851_0200, a
value that no earlier part has read. Software tells the grades apart by ID
bits [15:8] alone. ID reads known from the first access after an APB reset.

The bits of STATUS are given in the following table. Bits 1, 3, 4 and 5 come from the core
through two-flop synchronizers and follow it within three ``apb_pclk`` cycles. The APB
reset does not clear them.

.. list-table:: Table 5. STATUS bits
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - COMMIT_BUSY
     - a commit or recapture handshake is in flight (request high, synchronized acknowledge
       high, or the request about to rise)
   * - 1
     - CONFIG_WAITING
     - the core holds a captured configuration that has not yet been made active
   * - 2
     - CONFIG_VALID
     - a commit has been accepted since the last APB reset
   * - 3
     - CORE_READY
     - the core is out of reset and its clear sweep is done
   * - 4
     - BLOCK_OPEN
     - a code block is open
   * - 5
     - READOUT
     - a read-out is running

The bits of EVENT are given in the following table. Bits 0 to 7 and 10 are raised in the
core and reach EVENT by a snapshot handshake that loses no event. Bits 8 and 9 are raised by
the APB side. An event that arrives in the same cycle as a write that clears its bit stays set.
``apb_irq`` is the OR of EVENT AND IRQ_ENABLE, registered, and follows a change one APB
cycle later.

.. list-table:: Table 6. EVENT bits
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Raised when
   * - 0
     - BAD_QM
     - a descriptor has a QM other than 2, 4, 6 or 8
   * - 1
     - BAD_LENGTH
     - a descriptor has E = 0 or E not a multiple of QM
   * - 2
     - NO_FIRST
     - a descriptor without FIRST arrives while no code block is open
   * - 3
     - NO_CONFIG
     - a FIRST descriptor arrives before the core has captured any configuration
   * - 4
     - TLAST_EARLY
     - ``llr_tlast`` comes on a beat before beat B
   * - 5
     - TLAST_MISSING
     - ``llr_tlast`` is missing on beat B
   * - 6
     - ABANDONED
     - a FIRST descriptor arrives while a code block is open
   * - 7
     - BLOCK_DONE
     - a read-out has read and cleared its last word
   * - 8
     - BAD_CONFIG
     - a COMMIT found the configuration out of range
   * - 9
     - REFUSED
     - a write was refused (section 7)
   * - 10
     - LATE
     - a read-out started with LAST over 16 (section 6.1, added by ECO 1)

BLOCK_COUNT and REPETITION_COUNT show the counts of the core as of its last snapshot. A
repetition counts when the core has checked its descriptor and kept it, ahead of its
beats, and a code block counts when its read-out ends. The core sends a snapshot when the
handshake is idle and an event, a count or LAST has changed since the previous one. A core
event, BLOCK_COUNT, REPETITION_COUNT or LAST reaches its register within four ``apb_pclk``
cycles of its change when no snapshot is in flight, and within nine otherwise.

An access takes two cycles with no wait state. ``apb_pready`` comes from a flop that is 0
while the APB domain is in reset and 1 otherwise, so no transfer completes while the
registers are in reset. Read data and the refusal of a write are decided in the setup phase
(``apb_psel`` 1, ``apb_penable`` 0) and again in any cycle of the access phase with
``apb_pready`` 0, and are driven from flops when ``apb_pready`` is 1. ``apb_prdata`` reads 0
after a write and holds its value between transfers. A write takes effect in its access
phase. Reads never report an error. The master must keep ``apb_paddr``, ``apb_pwrite``
and ``apb_pwdata`` unchanged from the setup phase through the access phase, as APB3
requires, because the decisions of the setup phase, the range check of a COMMIT among
them, are taken on the setup phase's values. The register file asserts this rule at its
port in simulation.

6.1 Read-out latency
--------------------

This section was added by ECO 1. LAST is the latency of a code block's read-out in ``clk``
cycles. With the final beat transferred at edge t0 and ``soft_tvalid`` first 1 after edge
t1, LAST = t1 - t0, capped at 255. The final beat is the beat that ends the final
repetition of the block, which is beat B, or the beat with ``llr_tlast`` where that comes
early (section 9). In the pipeline of the specification, table 4, t1 = t0 + 10, so LAST is
10 when the final words meet no bank conflict, the final beat is taken at once and each
engine takes at most one final word. It is 11 when one engine takes two final words (banks e
and e + 4). The testbench's ``output_latency_cycles`` is the same count.

The core counts LAST from the transfer of the final beat. A beat that waits in the input
skid register keeps counting there, because the core takes its age in cycles when the
repetition takes it. The count ends when the read-out starts, and the three cycles to the
first soft bit are added then. LAST has no bound when the final beat waits, for its
descriptor or behind the read-out of the previous block, so the count stops at 255, and
LAST = 255 stands for 255 cycles or more.

When a read-out starts, the core replaces its LAST, raises LATE when the new LAST is over
16, and sends both to the APB side by the next snapshot. LATENCY changes only by a snapshot
that carries a new LAST. When two read-outs start between two snapshots, LATENCY shows the
LAST of the second, and LATE is set when either was over 16. The count is not carried
over a core reset, and a block without a read-out leaves LATENCY unchanged.

7 Configuration and commit
==========================

The configuration registers BASE_GRAPH, LIFT_SIZE, NCB, FILL_START and FILL_END are loaded
into the core by a commit. An accepted COMMIT copies the five registers into a COMMITTED
copy held in the APB domain, sets CONFIG_VALID and starts a four-phase handshake. The
request rises, and the core, on the synchronized rising request, copies the COMMITTED copy
into its pending set and raises the acknowledge. The APB side then drops the request, and
the core drops the acknowledge. COMMIT_BUSY is 1 from the cycle after the accepted COMMIT
until the synchronized acknowledge has dropped. The request rises at least one cycle after
the COMMITTED copy was loaded. The core copies only the COMMITTED copy, which changes only
at an accepted COMMIT and has no reset.

The pending set becomes the active set at the next FIRST descriptor that is processed and
kept. A discarded FIRST leaves the set waiting. If no set was captured since the last FIRST, the active set stays. CONFIG_WAITING is 1 from the
capture until that FIRST. After each capture the core computes the starting offsets of the
four redundancy versions in 35 cycles, counted from the capture, and a FIRST descriptor
waits for them. The
active set serves the code block from its FIRST descriptor to the end of its read-out.

A COMMIT checks the configuration against the limits given in the following table. An
out-of-range configuration is not committed, the access returns ``apb_pslverr`` = 1, and
EVENT.BAD_CONFIG is set at the edge that ends its access phase. With NFILL = FE - FS and
NP = Ncb - NFILL, the limits allow at most one jump among eight consecutive LLRs of a row.

.. list-table:: Table 7. Configuration limits checked at COMMIT
   :header-rows: 1
   :widths: 30 70

   * - Value
     - Limit
   * - BG
     - 0 or 1
   * - Zc
     - 2 to 384
   * - Ncb
     - 16 to N and at most 32,768, with N = 66 Zc for BG 0 and 50 Zc for BG 1
   * - FS, FE
     - FS <= FE <= Ncb
   * - NP
     - at least 16
   * - fillers
     - when NFILL > 0, FS >= 8 and Ncb - FE >= 8

A write to a read-only register is refused at all times, and some other accesses are
refused while a commit is in progress. A refused access returns ``apb_pslverr`` = 1 in its
access phase, sets EVENT.REFUSED at the edge that ends its access phase and writes
nothing. The cases are given in the following table, whose first row was added by ECO 3.
CONFIG_WAITING is taken as STATUS shows it, through its synchronizer.

.. list-table:: Table 8. Refused accesses
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Refused while
   * - write to ID, STATUS, BLOCK_COUNT, REPETITION_COUNT or LATENCY
     - always
   * - write to BASE_GRAPH, LIFT_SIZE, NCB, FILL_START or FILL_END
     - COMMIT_BUSY = 1
   * - COMMIT
     - COMMIT_BUSY = 1 or CONFIG_WAITING = 1

A COMMIT is checked in the order given in the following table, and the first check that
fails decides the outcome. A refused COMMIT therefore never sets BAD_CONFIG.

.. list-table:: Table 9. Checks of a COMMIT
   :header-rows: 1
   :widths: 8 46 46

   * - Order
     - Condition
     - Outcome
   * - 1
     - COMMIT_BUSY = 1 or CONFIG_WAITING = 1
     - ``apb_pslverr`` = 1, EVENT.REFUSED set, nothing committed
   * - 2
     - configuration out of range (table 7)
     - ``apb_pslverr`` = 1, EVENT.BAD_CONFIG set, nothing committed
   * - 3
     - none of the above
     - committed, CONFIG_VALID set, handshake started

Software therefore writes the five registers, commits, and commits again only after
CONFIG_WAITING has returned to 0, that is after a FIRST descriptor has taken the set.
Writes to the configuration registers while CONFIG_WAITING = 1 and COMMIT_BUSY = 0 are
accepted and affect only the next COMMIT.

When the core leaves a reset and finishes its clear sweep, it raises ``core_ready``. On the
synchronized rising ``core_ready`` with CONFIG_VALID = 1, the APB side starts the same
handshake once it is idle, so the core captures the COMMITTED copy again. The core accepts
no descriptor after its sweep until it has captured a set or the synchronized CONFIG_VALID
is 0.

8 Requests that meet
====================

Requests can meet on one SRAM word, on the buffer, on the configuration or on the ports.
The outcome of each case, or the freedom of its order, is given in the following table.

.. list-table:: Table 10. Outcome where requests meet
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two row words on one SRAM word (adjacent rows share a word, or a short buffer
       wraps within a repetition)
     - Applied in completion order (specification, section 2.4) by one engine, the second
       on the result of the first. The read-out shows the saturating sums in that order.
   * - Updates of different soft bits
     - Order free, not visible at the ports.
   * - Buffer reader and combine engines
     - Never overlap. The read-out starts only when the tracker, the crossbar and the
       engines are empty after the final repetition and no word granted by the dispatch is
       still on its way to an engine.
   * - FIRST descriptor during a read-out
     - Waits until the read-out has read and cleared its last word, then is processed.
       No event.
   * - Other descriptor during a read-out
     - Processed in order behind any waiting FIRST. Without FIRST and with no block open
       it is discarded with NO_FIRST.
   * - Descriptor and its beats
     - Order of arrival free (section 3).
   * - COMMIT during a code block or its read-out
     - Captured into the pending set, active at the next FIRST. The open block and its
       read-out keep the active set.
   * - COMMIT while CONFIG_WAITING or COMMIT_BUSY
     - Refused (section 7). The COMMITTED copy and the pending set are unchanged.
   * - Configuration write while COMMIT_BUSY
     - Refused (section 7).
   * - Configuration write while CONFIG_WAITING and not COMMIT_BUSY
     - Accepted. It changes only what the next COMMIT copies.
   * - COMMIT and a FIRST descriptor close together
     - The FIRST takes the new set if the capture came before it was processed, and
       otherwise the set waits for the following FIRST. To bind a set to a block, software
       waits for CONFIG_WAITING = 1 before the FIRST descriptor is sent.
   * - Event and a clearing write to its bit in one cycle
     - The event stays set. This holds for LATE too.
   * - Read-out start and a snapshot (ECO 1)
     - LAST and LATE are formed in the cycle after the read-out starts. A snapshot sent in
       that cycle carries them, and one in flight then leaves them for the next. Neither is
       lost.
   * - Read-out and the previous read-out's words held at the port (ECO 1)
     - The read-out starts only after the last word of the previous read-out has been taken
       and the reader has been idle for a cycle, so its first soft bit still comes three
       cycles after its start, and LAST counts the wait.
   * - Two read-outs between two snapshots (ECO 1)
     - LATENCY takes the LAST of the second, LATE is set when either LAST was over 16,
       BLOCK_DONE is set and BLOCK_COUNT rises by 2.
   * - APB access during a core reset
     - Served normally. The registers are kept and readable, CORE_READY reads 0, and a
       COMMIT accepted then stays in flight until the core leaves reset and captures the
       COMMITTED copy.
   * - APB reset during a commit handshake
     - The request drops. A request that has risen is held for at least one APB cycle, so
       the core captures the COMMITTED copy, and that capture stands. A commit whose
       request has not yet risen is lost. No recapture follows, because CONFIG_VALID is 0.
   * - Descriptor or beat while the core is in reset, sweeping or waiting to recapture
     - Not accepted (``desc_ready`` and ``llr_tready`` are 0).

9 Malformed input
=================

A descriptor is checked when it is processed, in the order of the following table. The
first check that fails decides the outcome.

.. list-table:: Table 11. Descriptor checks
   :header-rows: 1
   :widths: 8 44 16 32

   * - Order
     - Condition
     - Event
     - Outcome
   * - 1
     - QM not 2, 4, 6 or 8
     - BAD_QM
     - repetition discarded
   * - 2
     - E = 0, or E not a multiple of QM
     - BAD_LENGTH
     - repetition discarded
   * - 3
     - FIRST = 0 and no code block open
     - NO_FIRST
     - repetition discarded
   * - 4
     - FIRST = 1 and the core has captured no configuration since its reset
     - NO_CONFIG
     - repetition discarded

A discarded repetition consumes LLR beats up to and including the next beat with
``llr_tlast``, and nothing is combined. A discarded descriptor does not change the state of
the code block. A discarded LAST leaves the block open, and a discarded FIRST neither
opens a block nor abandons one. A discarded LAST starts no count of LAST, so LATENCY and
LATE are unchanged (ECO 1).

The other malformed cases and their outcomes are given in the following table.

.. list-table:: Table 12. Other malformed input
   :header-rows: 1
   :widths: 34 16 50

   * - Case
     - Event
     - Outcome
   * - FIRST = 1 while a code block is open (its final repetition never came)
     - ABANDONED
     - The words already accepted for the open block are applied. Repetitions of the open
       block kept before the FIRST take all their beats and are applied before the sweep. A
       clear sweep of 256 cycles runs, and the new block starts. Nothing is read out for the abandoned
       block, and LATENCY is unchanged. ``llr_tready`` and ``desc_ready`` are 0 during the
       sweep, and CORE_READY stays 1.
   * - ``llr_tlast`` on a beat before beat B
     - TLAST_EARLY
     - The repetition ends with that beat, with all its lanes used. Each row closes its
       word at its last LLR in that beat. In a final repetition LAST counts from that
       beat.
   * - ``llr_tlast`` missing on beat B
     - TLAST_MISSING
     - The repetition ends after beat B as normal. The beats that follow are discarded up
       to and including the next beat with ``llr_tlast``. The tracker is not empty until
       that beat, so in a final repetition the read-out waits for it, and LAST, counted
       from beat B, includes the wait.

10 Resets
=========

Each reset pin must be held low for at least two cycles of its own clock. At power-up
``rst_n`` must be low, and ``apb_presetn`` must be low or fall no later than 20 ``apb_pclk``
cycles after ``rst_n`` rises. The core captures no configuration until three cycles after
the sweep that follows its reset, and acknowledges an earlier request without a capture, so a request that
the APB side raises from its power-up state before its reset acts is not taken. A COMMIT
accepted during that sweep is acknowledged the same way, and its set is captured by the
recapture after the sweep (section 7). On the 1,228.8 MHz grade the core waits 64 cycles
after its reset before the sweep, so CORE_READY rises 64 cycles later than on the first
grade after every core reset (specification, section 11.4). A reset of one domain alone
leaves the other running, with the outcome given in the following table.

.. list-table:: Table 13. Reset of one domain alone
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Core reset (``rst_n``)
     - APB reset (``apb_presetn``)
   * - Code block in progress
     - aborted, nothing read out
     - continues and is read out
   * - Read-out in progress
     - aborted, ``soft_tvalid`` drops, the words in flight are lost
     - continues
   * - Beats and descriptors accepted but not combined
     - dropped
     - kept
   * - Buffer
     - cleared by a sweep of 256 cycles
     - kept
   * - Configuration sets of the core
     - lost, the COMMITTED copy is captured again after the sweep when CONFIG_VALID = 1
     - kept
   * - Configuration registers, CONFIG_VALID, IRQ_ENABLE
     - kept and accessible
     - reset values
   * - COMMITTED copy
     - kept
     - kept, but not captured again because CONFIG_VALID is 0
   * - EVENT
     - kept, core events not yet sent by a snapshot are lost, and so is a snapshot whose
       request the reset cuts before the APB side has taken it
     - cleared, core events raised afterwards are delivered when the reset ends
   * - BLOCK_COUNT, REPETITION_COUNT
     - the core counts restart from 0 and replace the registers at the next snapshot
     - read 0 until the next snapshot of the core
   * - LATENCY (ECO 1)
     - kept until the next read-out's snapshot; a count in progress is lost with its block
     - reads 0 until a snapshot carries a new LAST; one still in flight when the reset acts,
       or raised during it, is delivered when it ends, with its LATE, and one taken in the
       two ``apb_pclk`` cycles before the reset acts is cleared with EVENT
   * - Commit handshake in flight
     - completes after the core leaves reset
     - request dropped, a capture already made stands (section 8)
   * - ``llr_tready``, ``desc_ready``
     - 0 from the third ``clk`` edge after ``rst_n`` falls until the sweep and the
       recapture are done
     - unchanged
   * - ``soft_tvalid``
     - 0 from the third ``clk`` edge after ``rst_n`` falls until the next read-out
     - unchanged
   * - ``apb_prdata``, ``apb_pslverr``, ``apb_irq``, ``apb_pready``
     - unchanged
     - 0 from the third ``apb_pclk`` edge after ``apb_presetn`` falls until the third
       edge after it rises

Each synchronizer holds its reset for two cycles after the pin rises. No port accepts a
transfer while the logic behind it is in reset. ``llr_tready`` and ``desc_ready`` rise only
when the core can accept, and an APB access that starts while the APB reset is still held
sees ``apb_pready`` = 0 until the reset ends and is then served normally. A transfer in the
first cycle after a reset ends is therefore accepted or served like any other. After an
APB reset alone CONFIG_VALID is 0, so a later core reset finds no configuration to capture,
and FIRST descriptors are discarded with NO_CONFIG until the next commit. The COMMITTED copy
keeps its last value but is not sent again. After an APB
reset alone the core may still hold a pending set, and a COMMIT is then refused until a
FIRST descriptor takes it.

11 Port timing
==============

The port budgets are the delays outside the block, counted from the mean clock arrival at
the registers of the block. They are given in the following table. The registers on port
paths are clocked within 30 ps of that mean at all corners. All minimum delays are 0.

.. list-table:: Table 14. Port budgets
   :header-rows: 1
   :widths: 36 12 14 19 19

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``llr_*``, ``desc_*``, ``soft_*``
     - ``func``
     - ``clk``
     - 360 ps
     - 400 ps
   * - ``apb_*``
     - ``func``
     - ``apb_pclk``
     - 5 ns
     - 5 ns
   * - ``scan_*`` and all other ports
     - ``shift``
     - 10 ns clocks
     - 3 ns
     - 3 ns

The reset pins are asynchronous, and their paths to the first synchronizer flop are held
within one core period. ``scan_mode`` is static in each mode.
