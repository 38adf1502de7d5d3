============================
harq_combiner design review
============================

1 Findings
==========

Before any RTL was written, the design was worked through concrete failing cases, for
ordinary operation, for limits, errors and mode changes, and for the budgets. A second
pass followed the changes that this made. Findings 19 and 20 came later, from writing the
RTL and running it on the testbench. Findings 22 to 27 came from the review of the
clock-gating plan of the specification, section 6.1, held on the plan as written while its
first trial builds ran. Findings 28 and 29 came from the review of the power changes of
release 1.1 (the unit gates, the age matrix in blocks, the beat-data select and the
threshold recovery stage), worked on the changed specification, RTL and routed database
by a reviewer who had no part in them. Findings 30 to 35 came from the review of ECO 1 (the
LATENCY register and the LATE event), worked on its specification and RTL patch, with a
probe of t1 - t0 beside the testbench and directed cases, by a reviewer who had no part in
it. Findings 38 to 44 came from the review of ECO 2 (spare cells and the revision), worked
on its specification, patch and stage by a reviewer who had no part in it. Each case below
was shown on the design as it then stood. The design carries each fix except those of the
findings marked open, which still wait for theirs. The findings, their severity, the fix or
the reason for none, and the test or run that covers each are given in the following table.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At 256QAM with E 4,096 the row length is 512 positions, so all eight rows complete
       a word in the same beat on one engine, 16 cycles of work every eight beats. With
       one full-word slot per row the input stalls far below one beat a cycle.
     - serious
     - More full-word slots per row (now three, see 17), and each engine takes the oldest
       complete word (beat, then row).
     - ``test=workload``, ``llr_words_per_kcycle``
   * - 2
     - At FF, with the SRAM clock 40 ps later than the registers, the SRAM inputs need
       40 + 55 + 10 = 105 ps of hold against a launch of 30 to 42 ps, and all 1,104 inputs
       miss by 60 to 75 ps.
     - serious
     - SRAM clock pins early inside the skew window. As built, each SRAM clock gate is
       sized up to ICGx4 and lifted up the tree to the level nearest 40 ps before the
       register mean at SS, which gives 0.1 to 57.7 ps early at SS and 0.1 to 33.8 ps at
       FF (c01 to c05: SRAM clock gate and offset).
     - clock-tree runs c01 to c05, sign-off hold at SS and FF
   * - 3
     - One configuration shadow serves two blocks. While block A (BG1, Zc 384, Ncb
       25,344) is read out, block B (BG2, Zc 104, Ncb 5,200, fillers 792 to 831) is
       computed one descriptor ahead with the wrong set, so its row 1 starts at 1,000
       instead of 1,040. Copying B's set early cuts A's read-out to 5,200 positions with
       +127 at 792 to 831.
     - serious
     - A pending set loaded at the commit and made active at the next FIRST, with the
       active set kept through the read-out of its block.
     - ``test=config``, ``test=workload``
   * - 4
     - The configuration copy crosses clocks unqualified. Ncb rewritten from 0x6300 to
       0x2100 in the cycle of the copy can be captured as 0x2300. An APB reset alone
       after an odd number of toggled commits gives a spurious commit.
     - serious
     - Four-phase request and acknowledge, copy only on the synchronized rising request,
       configuration writes refused with ``apb_pslverr`` while COMMIT_BUSY.
     - sign-off crossings, ``test=config``, ``test=apb_reset``
   * - 5
     - A beat can touch two or three words of one row. With BG2, Zc 104, Ncb 5,200,
       fillers 792 to 831, QPSK, RV 0 and E 1,000, beat 36 of row 1 carries positions 788
       to 791 and 832 to 835, and one rotation puts four LLRs in the wrong bytes. With
       Zc 10, Ncb 500 and fillers 36 to 79 a beat touches three words.
     - serious
     - Byte index and word select for each LLR, several words of a row in a beat (up to
       four, see 19), the word before a jump applied first.
     - ``test=small_lift``, ``test=wrap``
   * - 6
     - The APB budgets of 5 ns in and 5 ns out fill the 10 ns period, so a decoded read
       path from ``apb_paddr`` to ``apb_prdata`` misses by about 0.2 ns at SS.
     - serious
     - Read data and ``apb_pslverr`` registered in the setup phase and driven from flops
       in the access phase, with no wait state.
     - sign-off setup of ``apb_pclk``
   * - 7
     - The kit's SRAM model ORs writes, so writing zero never clears a bit. The sweep
       leaves unknown data and the clear behind the reader leaves block A under block B.
     - serious
     - The project's plain-write model of the SRAM, used in all simulations and named
       as the model for sign-off.
     - ``test=workload``, ``test=config`` (back-to-back blocks)
   * - 8
     - Back-to-back repetitions of 60 beats at QM 8 with a sequential divider of about
       160 cycles run at about 375 beats per thousand cycles, while a figure counted
       inside each repetition reads 1,000. A clear sweep would be hidden the same way.
     - serious
     - The figure counts from the first beat of a block to its last. k0 computed at each
       capture, row length by shift or constant multiply, row starts by one modulo and
       seven modular additions, fast enough for repetitions of 16 beats.
     - ``test=workload``, ``llr_words_per_kcycle``
   * - 9
     - At five or six engines the bank map left engines 4 and 5 without banks. Fixing
       the count at 4 was also proposed.
     - minor
     - Bank w mod 8 and engine b mod ``NUM_ENGINES``, which gives each bank one engine at
       any count from 2 to 6. The count stays a parameter and was set after the first
       synthesis. It is 4, because two engines miss the throughput target and three would
       read SRAMs on both sides of the spine (Engine count after the first synthesis).
     - engine-count runs, ``test=workload``
   * - 10
     - A stack of 84 + 45 + 84 = 213 um in a 215 um outline leaves no halo, and 205 by
       215 um gives 41% utilization for about 6,700 um2 of cells.
     - minor
     - Height from the rows, spine and halos, width from the synthesized area at 46%,
       which gives 199.96 by 220.05 um.
     - floorplan check
   * - 11
     - The crossbar and dispatch, about 2,400 um2 of cells, do not fit in the 765 um2 of
       spine west of the first channel.
     - minor
     - The crossbar in the west band and the dispatch in a region 32 um wide at the head of
       the spine, with the spine starting at the dispatch registers.
     - placement runs r01 to r05, routed block f05
   * - 12
     - Block B's first descriptor arriving during block A's read-out was taken for a block
       not read out and started a clear sweep.
     - minor
     - A FIRST waits for a read-out in progress. A sweep runs only after a core reset or a
       block whose final repetition never came.
     - ``test=workload``, ``test=abandon``
   * - 13
     - With ``soft_tready`` registered, a low cycle while the output register cannot hold
       its word loses or repeats a word that is already cleared behind the reader.
     - minor
     - An output buffer with ``soft_tready`` steering only its pop (now four entries, see
       16).
     - ``test=stalls``
   * - 14
     - The read-out gap was not stated. Two repetitions of E 2,000 take 250 input cycles
       and then at least 336 cycles of read-out in which no LLR is accepted.
     - minor
     - The interface specification states a read-out of ceil(Ncb / 16) cycles that is not
       overlapped with the next block.
     - ``test=workload`` (the figure counts inside blocks only)
   * - 15
     - A second COMMIT overwrote a pending configuration that no block had used yet, so
       the block it was meant for ran with the later set.
     - serious
     - A COMMIT is refused while CONFIG_WAITING.
     - ``test=config``
   * - 16
     - Under back-pressure from the decoder a two-entry output buffer lost a word whose
       read was in flight, or, when it waited for space, halved the read-out rate.
     - serious
     - Four entries, and a read issued only into an entry reserved for it.
     - ``test=stalls``, ``test=workload``
   * - 17
     - Two full-word slots per row cannot keep one word a cycle across repetition
       boundaries. With BG1, Zc 104, RV 2, QM 8 and E 512 repeated, one engine gets the
       first and last word of each row, and each 32 beats take at least 37 cycles, about
       865 beats per thousand cycles.
     - serious
     - Three full-word slots besides the filling word in each row.
     - ``test=workload``, ``llr_words_per_kcycle``
   * - 18
     - After a core reset the core could capture configuration registers that were half
       written and never committed.
     - serious
     - The core captures only the COMMITTED copy in the APB domain, which only an accepted
       COMMIT loads.
     - ``test=core_reset``
   * - 19
     - The configuration limits were taken to allow at most three words of a row in one
       beat. With FS 17, FE 31, Ncb 64 and a QPSK row that starts the beat at m = 15, the
       beat writes positions 15, 16, 31 and 32 to 36. It closes word 0 at byte 15, word 1
       before the filler skip and word 1 again at byte 15, and opens word 2. Found while
       the crossbar was written.
     - serious
     - Four word registers per row, all usable by one beat, and a beat accepted only when
       each row has a free register for each new word.
     - ``test=small_lift``, ``test=wrap``
   * - 20
     - The dispatch grant register was not counted as busy, so a read-out could start one
       cycle before the last word of the final beat reached its engine. That word was then
       combined after its soft bits had been read. Found by the testbench.
     - serious
     - The word held in the grant register counts as engine busy, so the read-out waits
       until it has been combined.
     - ``test=small_lift``
   * - 21
     - The second level of clock gates ahead of the crossbar rows left the specification
       describing one level, and moved the 24 word-count flops of the tracker rows onto
       the raw clock, against the rule that groups of eight or more flops sharing an
       enable sit behind a gate. Found by the review of that change.
     - minor
     - The specification states both levels, their enables and the tree figures of the
       new build. The word counts and the other common stage fields share one gate.
     - own clock-tree and power checks, run s03
   * - 22
     - A gate ahead of the crossbar and the dispatch (the gather group) adds a third gate
       level on the crossbar's byte registers, the longest paths of the tree. With 19 ps
       of insertion and 11 ps of skew left in run s03, one more ICG stage at SS breaks
       one of the two limits.
     - serious
     - No group gate on the crossbar and the dispatch. The group gates are sized up to
       ICGx4 and the crossbar's row gates to ICGx2, both LVT, in the clock-tree step.
     - own clock-tree check, runs p03 and s08
   * - 23
     - With one QPSK beat in four cycles, the gather group is clocked at five of eight
       edges or more (stage A, the new full word, the grant, the select and the cycle
       after it), and the descriptor group at every edge while a descriptor waits in its
       queue behind a record that the tracker has not taken.
     - serious
     - Gather group dropped. The descriptor enable takes a queued descriptor only when the
       unit can take it, and a finished record only in a cycle in which the tracker can
       take it.
     - own power check, run p03
   * - 24
     - The tree builder puts a delay that all sinks of a gate need ahead of the gate, so the
       padding that balances the near groups and the ports and middle group runs in every
       cycle.
     - minor
     - Counted in the idle floor and shown by part in the power breakdown.
     - power breakdown, run p03
   * - 25
     - The enable budget of the group gates took the launch at 300 ps and the capture after
       the gate. Launched at the 350 ps limit and captured at the gate's clock pin, the
       budget is 480 ps, not 559 ps, and the reader's requests come from up to 300 um of
       wire.
     - minor
     - Budget restated in the specification, section 7.4. Each unit forms its request
       locally and sends one wire to its gate.
     - sign-off setup at SS (clock-gating checks), run s08
   * - 26
     - Paths between groups lose the common clock path they had in one tree (dispatch to
       the engines, SRAM read data to the reader, reader to the bank ports), so the 5% OCV
       applies to more of them.
     - minor
     - None in the design. Sign-off timing covers them with the derates.
     - sign-off setup and hold, run s08
   * - 27
     - The plan gave no order for ``scan_en`` and ``scan_mode`` between shift and capture,
       and with ``scan_mode`` at 1 the core reset, a term of every group enable, follows
       ``rst_n`` directly.
     - minor
     - The specification, section 6.1, fixes the order: both change only with the clocks
       stopped, ``scan_mode`` held through the test, and ``rst_n`` held high in capture
       unless the reset is under test.
     - scan shift simulation of the final netlist, run s08
   * - 28
     - An enable late at SS. A unit gate's clock pin stands a gate level earlier in the
       tree than the gates behind it (input buffer gate at 92.7 ps against 146.6 ps for
       its LLR entry gate at SS), so its enable has less time, not the same as the
       specification said. The dispatch gate's enable, from the crossbar's address flops
       through the arbitration, became the worst setup path of the flow, 24.2 ps before
       threshold recovery and 20.1 ps after it at a 20 ps margin.
     - minor
     - The specification, section 6.1, states that the unit gate's enable has less time.
       The threshold recovery keeps the flow's worst slack within 1 ps of what the repair
       left. A flop-only enable (any full word or grant) was not taken, because it would
       clock the dispatch while a word waits.
     - sign-off setup at SS (clock-gating checks), runs p08 and s10
   * - 29
     - The threshold recovery stage said that drivers of nets over a slew limit go back
       to their flavour, but it only printed the violators and wrote the database, so a
       violation would reach the final stage unseen. None occurred (worst slew slack
       27.8 ps, capacitance 14.6 ps).
     - minor
     - The stage stops with an error on any slew, capacitance or fanout violation. With
       a 5 ps slew limit set in a probe session, its test found the violations.
     - flow log of the stage, sign-off electrical, run s10
   * - 30
     - The new crossing was unconstrained. The snapshot's latency field into LATENCY, and
       the new-LAST bit into the LATENCY gate, matched none of the crossing lists and were
       timed as paths between the clocks, -156.6 ps at synthesis, with hold repair allowed
       on them.
     - serious
     - The ECO's constraint patch adds ``snapshot_latency``, ``latency`` and the LATENCY
       gate to the snapshot crossing in both modes.
     - ECO synthesis report, sign-off slack and crossings of the ECO
   * - 31
     - Two new register-group gates (skid ages, latency count) hang on the core clock
       beside the unit gates. A tree builder would give such a gate a delay chain of its
       own, and a gate hung on the root lands its flops about 84 ps before the latest pin.
     - minor
     - The ECO keeps the release's tree and hangs each new gate on the leaf net whose
       arrival puts its flops inside the skew window, so no delay chain is added.
     - clock check and sign-off clocks of the ECO
   * - 32
     - Back-pressure. A read-out that started while 4 words of the previous block were held
       at the port gave LAST = 11, where its first soft bit came 210 cycles after the final
       beat.
     - minor
     - The read-out starts only after the reader has been idle for a cycle. The same case
       then gives LAST = 210, equal to t1 - t0.
     - directed case of the review, ``test=registers`` (held read-out)
   * - 33
     - LAST is formed in the cycle after the read-out starts, so a snapshot sent in the
       start cycle does not carry it, where the specification said it did.
     - minor
     - The interface specification, table 10, says that a snapshot sent in the cycle after
       the start carries LAST.
     - directed case of the review
   * - 34
     - An APB reset whose pin falls as a snapshot carrying LATE is taken. The take lands in
       the two cycles before the reset acts, the reset then clears LATENCY and EVENT, and the
       core has seen the acknowledge, so LATE is lost. The specification said it was
       delivered.
     - minor
     - Not fixed in the RTL, since holding back the acknowledge changes the frozen
       handshake. The interface specification, table 13, states the window.
     - directed case of the review
   * - 35
     - A core reset in the few cycles after a snapshot request rises cuts the request
       before the APB side samples it, so that snapshot's events, counts and LAST are lost.
       This was so before ECO 1 too.
     - minor
     - Not fixed, because it changes the frozen handshake. The interface specification,
       table 13, states it.
     - directed case of the review
   * - 36
     - ``llr_tlast`` missing on beat B of a final repetition, with the beats that follow
       sent 100 cycles later: no read-out came, because the tracker stays in its drop mode
       until the next beat with ``llr_tlast`` and the read-out waits for an empty tracker.
       The specification said the repetition ended after beat B as normal. Found by the
       ECO 1 testbench; the frozen design does the same.
     - minor
     - The interface specification, table 12, states that the read-out waits for that
       beat and that LAST includes the wait. The case now sends the beats at once.
     - ``test=malformed``, ``test=stalls``
   * - 37
     - Power-up. The core pin rose before the APB reset had passed its two flops on the
       10 ns clock, and the APB side, still in its power-up state, raised a commit request
       one edge later. The core had armed its capture three cycles after its own reset,
       so it captured the request, CONFIG_WAITING stayed 1 and every COMMIT was refused.
       Gate-level simulation of the ECO's final netlist failed so from one of its random
       starts (run s11). The RTL of release 1.1 has the same race, which its runs did
       not draw.
     - serious
     - The core arms its capture three cycles after its sweep ends, about 23 APB cycles
       after its reset, and acknowledges any earlier request without a capture. A commit
       accepted during the sweep is taken by the recapture that follows it. The
       four-state reset check now releases the core pin first and reads STATUS and EVENT,
       and fails on the final netlist of release 1.1.
     - gatesim and the own four-state reset check, run s12
   * - 38
     - A register of two bits written over APB (the specification, table 18) on the spare
       flops of clusters c01 and c02. Three of the four APB spare flops
       (``eco2_spare_c01_flop1``, ``eco2_spare_c02_flop0``, ``eco2_spare_c02_flop1``) hang
       on leaves of ``u_apb_regs.u_committed_gate``, whose enable is ``commit_accept``
       alone. A write to the new address does not clock them, and an APB reset leaves them
       unknown even with a reset term added on D. The fourth hangs on the event gate. The
       plan takes the nearest gated leaf whatever its gate's enable, so only 11 of the 86
       spare flops sit behind a gate with the reset in its enable, and the committed leaves
       toggled in none of the idle, partial-load and workload runs of release 1.2.
     - minor
     - The APB spare flops hang on leaves of the ungated ``apb_pclk`` tree, where their
       clock costs little at 100 MHz, and a fix takes its load enable and reset on D from
       spare gates. The core spare flops stay on gated leaves, since a raw-clock sink costs
       about 4 uW of the 0.19 mW partial-load margin. The specification, section 9.4, states
       that a core fix takes its enable and reset on D where its gate serves, or moves CLK.
     - own spare check (clock nets as planned), run e02
   * - 39
     - Flip of revision bit 2 or bit 6. The router put V1 of each of these bit nets on an M2
       track that the twin's output pin does not reach, 45 nm above the row base for bit 2
       (y 218.205 um, twin pin 70 to 243 nm) and 225 nm for bit 6 (y 217.575 um, twin pin
       27 to 200 nm). The via cannot move 0.162 um along its wire as section 9.5 says, and
       the flip needs another M2 track and an M3 edit. For bit 6, four of the five tracks
       over the twin's pin hold other nets' M2 between the pin and the bit's M3
       (``eco2_revision_select_net`` at 217.395 and 217.431 um, ``eco1__000065_`` at
       217.503 um, bit 3 at 217.539 um), which leaves the track at 217.467 um, and bit 2
       keeps two of five. Bits 0, 1, 3, 4, 5 and 7 move along free M2.
     - minor
     - None in release 1.3: the flip of bit 2 or 6 changes V1, M2, V2 and M3 and stays on
       the metal layers, which is what a metal-only change needs. Drawing each bit's M2
       across both pins before the route would make every flip a V1 move alone, and is
       left for a later stage. The specification, section 9.5, says so, and run e02 works
       the flip of bit 6.
     - run e02; the own revision check reads each flip
   * - 40
     - The centres of clusters c22, c24, c33, c37 and c39 lie 0.04 to 0.84 um outside a
       channel mouth, and the legalizer's spread put 15 of their cells into it. Nine of them
       belong to c22, in the mouth at x 132 to 172 um that ends at y 105.66 um, where its
       cells stand from y 105.03 um. Section 9.3 says that no cluster stands in a channel
       mouth, and the own spare check tests the centres only.
     - minor
     - The generator keeps each centre 2 um from every halo, channel and mouth, the stage
       closes the channels and mouths to the spares while they are legalized, and the own
       spare check tests every spare cell against these boxes.
     - own spare check (keep-outs), with its bad case; run e02
   * - 41
     - The repair of the stage added 87 delay cells on the new shift links (``hold47855``
       to ``hold47942``) and 87 nets (``net47211`` to ``net47298``) under the tool's names.
       Section 9.6 says that every new cell and net has the prefix ``eco2_``, so a list of
       ECO 2's cells taken from the 1.3 netlist by that prefix misses them.
     - minor
     - After the repair, the stage gives every instance and net that the repair added the
       prefix ``eco2_`` (95 cells and 95 nets in run e02).
     - run e02
   * - 42
     - The integration notes, section 8, table 19, give the chains of release 1.2. ECO 2
       puts its 86 flops on them, so in release 1.3 the chains hold 1,806, 1,785, 1,788,
       1,796, 1,808, 1,791, 1,799 and 238 flops, and chains 1 and 3 change polarity
       (chains 1, 5 and 6 now invert). Section 12 says only that a spare flop keeps its
       chain. A tester set-up that checks the chains against the table fails on every
       length and on the polarity of chains 1 and 3.
     - minor
     - Table 19 gives the chains of release 1.3 (12,811 flops), as the own scan shift check
       reads them, with the polarity of each.
     - own scan shift check, run e02
   * - 43
     - The specification, table 18, gives 10 to 21 gates for a fix of the first kind, and
       section 9.1 says that one cluster of 12 gates holds such a fix within one domain. A
       decode of 13 to 21 gates takes a second cluster, which the dense units keep for a
       fix across both domains or a register of four bits.
     - minor
     - Section 9.1 says that a fix of more than 12 gates takes the neighbouring cluster too.
     - review of the specification
   * - 44
     - The specification, section 9.5, says that synthesis reads a tie cell as a constant.
       The synthesized netlist of the patched RTL, the reference of the sign-off's
       equivalence, keeps the eight bit cells in use, feeds their outputs into the read
       path (an AO32, an AO221 and inverters) without folding them and drops only the eight
       unloaded twins. The equivalence checker reads both cells as constants from the
       library, so the proof holds, but the reason given for the edit is not what synthesis
       does.
     - minor
     - Section 9.5 gives the reason that holds: the stage keeps every cell of the 1.2
       database, and the cone method of ECO 1 reads tie outputs as constants, so the bit
       cells and their read path go in by an edit of their own.
     - review of the specification

The same review worked the following cases through the changed design and found no fault.
A beat, descriptor, word or event in the first cycle after a unit gate closes is not lost,
because each gate's enable is contained in its unit gate's in the same cycle, reset terms
included; 2,000 random states on the final netlist found no child enabled under a closed
parent for 15 of the pairs. With the core reset high, every new gate whose flops have a
synchronous reset was found open in 3,000 random states. In scan shift all 680 test
enables are driven from ``scan_en`` through buffers alone, and the chains hold all 12,669
flops. The new gate levels are not on the longest path of the tree (a crossbar register at
323.8 ps at SS), though the dispatch age flops reach 294.8 ps against its 296.9 ps. A
pair of the age matrix is written whenever its later word becomes complete, so a bit is
always current while both words are full, and 200,000 random cycles against the former
dispatch gave the same grants. The beat-data select follows the read index whenever the
input buffer holds a beat. The threshold recovery swapped no clock-network cell, flop or
clock gate.

The review of ECO 1 worked the following cases and found no fault. A core reset 0 to 12
cycles after the final beat loaded no LAST, kept LATENCY, and the next block gave
LAST = t1 - t0. Two read-outs between two snapshots left the second LAST in LATENCY, with
LATE from the first. LATE and a clearing write in one access phase left LATE set. LATE
raised during an APB reset was delivered after it, and reads of LATENCY started 0 to 4
cycles after the pin rose were served. LAST was 16 without LATE and 17 with it, and 255
for a final beat 240 to 300 cycles ahead of its descriptor. An early ``llr_tlast`` counted
from its beat, a missing one from beat B, and a discarded final repetition or an abandoned
block left LATENCY unchanged. Every new gate opens under ``scan_en`` and every new flop
is reset on D or not at all, so nothing stops a shift. A four-state run of the ECO's
netlist read LATENCY as 0 after reset with no unknown control output. Over 271 read-outs
of the testbench's twelve runs the core's LAST equalled t1 - t0.

The review of ECO 2 worked the following cases and found no fault. Each of the 86 tie nets
drives 18 inputs. The longest is 16.2 um of routed wire (``eco2_spare_c27_tie0_net``),
with its longest piece 4.9 um on M5, and the antenna check of the final database found no
net or pin violation. All 688 spare cells and all 16 bit cells, the eight unloaded twins
among them, are in the final DEF, its netlist and the hand-off netlist, and no cell of
release 1.2 moved or changed size. The read path takes ``apb_paddr[11:2]`` from the
ports' input buffers, and its select is 1 only for word 0 with the former read data of bit
0 at 1, which is a read without reset or write. Every other address and every write keeps
the former data, and the read data gate opens only in the setup phase or in reset, so the
phase needs no term. The revision check read ID as 0x48510102 from the final netlist and
the right value with each of the eight bits moved. Of the fill of release 1.2, 641,729
fillers went back and 3,129 were covered by new cells, 220 new ones filled the rest, and
the 586 rows that hold new cells show no overlap and no gap that release 1.2 did not have.
DRC found no violation. With the hand-off parasitics, the own clock check at SS gives
324.1 ps of insertion and 74.5 ps of skew over 12,581 clock pins, against 323.7 and
75.5 ps for release 1.2, with the same latest pin. The spare flops hang on 80 leaf nets
and add 0.48 fF of pin to each and a median of 3.8 um of wire, at most 77.6 um on
``clknet_leaf_4__013786_`` for two flops of c10 and c28 that stand 58 to 65 um from its
sinks, 896 um in all. With the activity of release 1.2, partial-load standard-cell power is
3.750 mW against 3.737 mW and full load 9.668 mW against 9.631 mW, a share of 38.8% as
before, and idle power is unchanged because none of the 80 leaf nets is clocked in the idle
run. Every spare flop is on the chain of its clock's domain, 82 on chains 0 to 6 and 4 on
chain 7, between two flops of that domain, and every shift enable comes from ``scan_en``
through buffers and an even number of inverters, at most 32 loads a net. The own shift
check moved 96 bits through all eight chains of the final netlist, 12,811 flops, with none
wrong. The 75 spare flops behind gates without a reset term stay unknown after reset.
Their QN drives only the next shift input, and with ``scan_en`` at 0 the scan flop's next
state does not depend on that input, so the four-state reset check of the final netlist
found no unknown control output and read ID as 0x48510102. Sampled every 0.25 um along the
rows, every row point lies within 69.2 um of a planned cluster centre and every point
outside the channels within 28.8 um, and no spare stands more than 12.3 um from its
centre.

2 Release 1.4
=============

Release 1.4 is ECO 3, a metal-only change on the routed database of release 1.3. It refuses
writes to the read-only registers with five spares of cluster c02 and raises the revision
to 0x03 by moving revision bit 0 to its tie-high twin (specification, section 10). A
reviewer who had no part in the change worked it on its specification, plan, RTL patch,
stage scripts and timing tables, and on the databases of the stage. The equivalence of
the final netlist to the thrice-patched RTL with ``scan_en`` at 0 was already proved, so the
review ran its cases on the built databases. It used a directed testbench on the RTL and on
the final netlist, timing queries on the final databases of releases 1.3 and 1.4 with flow
extraction, a net-by-net comparison of the two final DEFs, the mask list of the two GDS
files, and runs of the edit and final steps of the stage on changed inputs. The findings
are given in the following table, numbered after those of section 1.

.. list-table:: Table 2. Findings of the review of ECO 3
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 45
     - The ECO's patches held no bench change, so the thrice-patched bench still expected ID
       0x4851_0102 and no PSLVERR on a write to a read-only register. On the ECO 3 RTL,
       ``test=registers`` failed 18 checks (the ID reads, the five read-only writes, EVENT
       after the out-of-range commit, which held REFUSED too, and the reset probes), so the
       bench step of CI and the bench group of the ECO's sign-off failed.
     - serious
     - The ECO's bench patch, added while the review ran, expects ID 0x4851_0103 and the
       refusal of the five writes, with REFUSED set and cleared, idle, while CONFIG_WAITING
       and back to back with a COMMIT.
     - ``test=registers`` on the ECO 3 RTL, 18 failed checks before the patch and none
       after it
   * - 46
     - A route that leaves M2 and M3 is caught by neither the stage nor the mask list. The
       route step limits the router to M2 and M3, but nothing reads back the layers of the
       spliced wiring, and the mask list counts every M and V layer as metal, so a change on
       M4 would be listed as one more mask and pass. Only the frozen check of the sign-off,
       which holds V3 to Pad, would stop it.
     - minor, fixed
     - The mask list takes the masks that the plan allows (M1, V1, M2, V2 and M3 for ECO 3)
       and fails on any other layer, with a bad case that adds an M4 shape in the window of
       c02. The splice stops on a routed wire or via outside M1 to M3, V1 and V2.
     - make test-mask-list fails the M4 copy; the splice with M3 and V2 left out of its
       layers stops on the first branch (run e03)
   * - 47
     - The stage does not stop on a DRC violation. The scratch route ends with 18
       violations, a Min Area and a Short on M1 for each of the nine branches where the
       branch and its held net share the pin it reaches, and the step goes on whatever the
       count. The final step writes its DRC report and wiring check and goes on too. With an
       M2 segment of ``_039576_`` copied into ``eco3_read_only_word`` in the spliced DEF, it
       wrote the database, DEF and netlist with 4 DRC violations and 1 wiring fault and
       returned 0.
     - minor, fixed
     - The route step accepts only a Short or Min Area fault on M1 between a tapped net and
       its own branch, and stops on any other or on a report line it cannot read. The final
       step stops on any DRC fault or wiring fault, as the threshold recovery stage does
       since finding 29. The final DEF is unchanged.
     - route step accepts its 18 faults, all of the branches; final step with an M2 segment
       of ``eco3_refused_next`` planted into ``eco3_refused_busy_next`` stops with 5 rule
       faults (run e03)
   * - 48
     - The edit stops on an input of a spare left without a net, and on no other. A plan
       that moves the D pin of ``u_apb_regs.refused$_SDFFE_PP0P_`` to no net and drops the
       output row of ``eco2_spare_c02_ao321`` passed the edit, which wrote its database.
       Only the spare check among the sign-off's own checks reported the pin floating.
     - minor, fixed
     - The edit stops on any input left without a net on a spare or on a cell that the plan
       touches. The final DEF is unchanged.
     - edit step and spare check of the review on the changed plan
   * - 49
     - The revision counts in binary, so one flip undone re-creates the ID of an earlier
       release. Bit 0 moved back reads 0x4851_0102 (release 1.3) and bit 1 moved reads
       0x4851_0101 (release 1.2). The next count, 0x04, takes three flips, one of them on
       bit 2, which is off its track (finding 39). Without that flip ID reads 0x4851_0100,
       the ID of release 1.1. The revision check holds the netlist to the expected value and
       the REVISION parameter only, so it cannot tell an expected value that repeats an
       earlier release.
     - minor, fixed
     - The specification gives each later revision as a value never issued that one flip of
       a bit on its own track reaches from the one before (0x0B by bit 3 from 0x03), and ECO
       4 took 0x0B. The revision check fails on an expected ID that an earlier release
       carries.
     - revision check of the review with each bit moved
   * - 50
     - The bench's check that PSLVERR is high only in an access phase ran from time 0. In
       the sign-off's gate-level runs from an all-ones start, ``refused`` starts at 1 and
       holds PSLVERR until the APB reset reaches it, so all 24 runs failed in the first APB
       cycle, although PSLVERR is free outside a transfer and the bench's own reset check
       already holds the outputs to zero in reset.
     - serious, fixed
     - The check starts once the APB reset has ended, as the bench's other output checks
       do.
     - gatesim group on the fixed bench, 24 of 24 (runs before s14), and gatesim of run s14
   * - 51
     - The final step of the stage wrote its database and DEF before its rule and wiring
       checks, so a failed run left a final DEF newer than its inputs, which a later make
       call would take as current.
     - minor, fixed
     - The checks run first, and the database is written only after they pass.
     - final step on the spliced DEF with the planted M2 short writes no final DEF (run e03)

The ten cases of the review, the run that worked each and its result are given in the
following table. The directed testbench checks every transfer at both phases and sweeps a
write over all 1,024 word addresses. It passed with no error on the ECO 3 RTL and on the
final netlist, and failed with 41 errors on the RTL and netlist of release 1.3.

.. list-table:: Table 3. Cases of the review of ECO 3
   :header-rows: 1
   :widths: 24 20 56

   * - Case
     - Run
     - Result
   * - Write to a read-only register during a commit and during the configuration
       handshake
     - directed testbench, RTL and final netlist
     - No fault. BLOCK_COUNT written straight after an accepted COMMIT, with COMMIT_BUSY
       still 1 at the next read, REPETITION_COUNT and ID in the accesses that followed and
       LATENCY while CONFIG_WAITING were each refused with REFUSED set. The set was
       captured as usual (STATUS 0x0E).
   * - Read-only write and COMMIT back to back, in both orders
     - directed testbench, RTL and final netlist
     - No fault. An ID write before a COMMIT and a STATUS write after one, with no idle
       cycle, were refused while the COMMIT was accepted, EVENT read 0x200 and the set was
       captured. A range refusal and a read-only refusal back to back set BAD_CONFIG and
       REFUSED, and a clear of REFUSED straight after a refusal left it 0.
   * - PSLVERR and EVENT.REFUSED against the access phase and the enable of
       ``u_apb_regs.u_event_gate``
     - directed testbench, RTL and final netlist
     - No fault. PSLVERR was 1 in the access phase of a refused write alone, checked at
       every falling edge of 1,108 transfers. The gate's enable was 0 in the setup phase
       and 1 in the access phase, and the edge that ends it set EVENT bit 9. The sweep
       refused the five read-only words and no other.
   * - Hold at FF on the new short paths from ``apb_paddr`` and ``apb_pwrite``
     - timing query at FF
     - No fault. Through the spares, the worst hold from an address bit is 73.01 ps
       (``apb_paddr[3]``, ``input33005``, ``eco2_spare_c02_ao330`` B1). From
       ``apb_pwrite`` it is 47.57 ps on the old D leg and 67.09 ps on the new A2 leg. The
       worst hold of every APB input stays within 1 ps of release 1.3 or grows
       (``apb_pwrite`` 28.05 to 38.73 ps).
   * - Spare of the smallest drive on the longest new net
     - timing query at SS, DEF lengths
     - No fault. The longest new net, ``eco3_refused_next`` (8.15 um), is driven by an
       AO32x1 with 46.1 ps of slew and 2.28 fF, against 200 ps and 46.08 fF. The largest
       slews are on nets of existing drivers, 153.5 ps on ``eco1__015408_`` (OR4x1) and
       142.6 ps with 5.64 fF on ``net33005`` (HB1xp67, against 23.04 fF). No net of either
       release breaks a slew, load or fanout limit. The fallback that section 10.4 names,
       the AO33x2, is used by ECO 3, so a slew fix in c02 would take the AND2x2 as a buffer.
   * - Spare input cut from its tie and left floating
     - edit step and spare check on changed plans
     - The edit stopped on ``eco2_spare_c02_ao330`` A1 moved to no net, as planned. A listed
       pin of another cell is not checked by the edit (finding 48).
   * - Move of revision bit 0 and the tie cell of its twin
     - DEF comparison, revision check, four-state reset check
     - No fault in release 1.4. ``eco2_revision_bit0`` runs from ``eco2_revision_mux0`` A2
       to ``eco2_revision_high0`` H on M2 and M3, with its M3 moved from x 27.657 to
       27.585 um rather than the via move of run e02, and ``eco2_revision_low0`` L has no
       net, as every unused twin. ID reads 0x4851_0103 in the revision check, the
       four-state reset check and the directed testbench. Flips combined with others,
       finding 49.
   * - Tapped nets, their 1.3 wiring and the APB input hold on their loads
     - DEF comparison, timing query at FF
     - No fault. The 1.3 wiring of each of the nine tapped nets stands unchanged at the head
       of its 1.4 wiring, followed by its branch on M2, M3, V1 and V2 (2.3 um on
       ``_014374_`` to 9.0 um on ``eco1__015408_``). APB input hold through the 61 load
       pins that the nets had grew by 3.2 to 29.1 ps, the worst 49.63 ps at
       ``eco1__060635_`` A, where the branch of ``_039380_`` lands. Six of the nine
       branches reach the nearest pin, not five as section 10.3 says.
   * - Rerouted neighbour on a core path with the 16.6 ps setup margin
     - DEF comparison, timing query at SS and FF
     - No fault. The two final DEFs differ in 19 nets (14 changed, 5 new), and every other
       net and every line outside the NETS section are the same. The 20 worst setup
       endpoints at SS and hold endpoints at FF of the core clock keep their slacks to
       0.01 ps. The sign-off extraction with coupling was not run by the review.
   * - Mask list against a router that touched a layer outside the plan
     - mask list of the two GDS files, DEF comparison
     - No fault in this build. The mask list gives M1, V1, M2, V2 and M3, and the new wiring
       in the DEF lies on M2, M3, V1 and V2. A change on M4 would pass the mask list
       (finding 46).

3 The 1,228.8 MHz grade
=======================

The plan of the second grade (specification, section 11) was reviewed twice. Before any
work, the plan and its drafted limits were worked against the project, and five faults
were fixed before the limits were locked. After the trial placement, a reviewer who had no
part in the plan was given only the requirements and section 11, and hunted faults in the
timing fixes, the forwarding window, the power-up order and the ID. The findings of both
are given in the following table, numbered after those of section 2.

.. list-table:: Table 4. Findings of the reviews of the 1,228.8 MHz grade
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 52
     - Grade parameters in the frozen RTL. The read-out start exists only in ECO 1's patch,
       so an edit there stops ECO 1's patch and the rebuild of releases 1.2 to 1.4, and the
       held testbench instantiates the top with default parameters.
     - serious
     - The grade's RTL is a folder of its own, first an exact copy of the thrice-patched RTL.
       The frozen RTL, constraints and patches are unchanged.
     - ``make grade-check-start``; releases 1.1 to 1.4 rebuilt to their hashes
   * - 53
     - The grade would read ID 0x4851_0103, the ID of release 1.4, and the next metal change
       of either part would raise both to the same value.
     - serious
     - ID 0x4851_0200, with a bench patch that changes the expected ID and nothing else.
     - ``make grade-check-bench`` and its bad patch; ``test=registers`` on the grade
   * - 54
     - Power-up race of finding 37 at 813.8 ps: the core arms at 211.6 ns, before the APB
       reset can have acted (230 ns), so a request from the APB side's power-up state is
       captured and every COMMIT is refused.
     - serious
     - The core waits 64 cycles before its first sweep and arms at 263.7 ns. The four-state
       check runs at the grade's half period of 0.4069 ns.
     - ``make grade-powerup``, and ``make grade-test-powerup`` with release 1.4's RTL
       failing at the 22nd APB cycle; ``make grade-checks``
   * - 55
     - A register added behind the reset synchronizer would move the fall of the readies
       from the third edge to the fourth, which the held bench checks.
     - serious
     - No stage is added in the reset cone. The trial placement had no failing path in it.
     - ``test=registers`` on the grade's RTL and netlists
   * - 56
     - Holding release 1.4's outline leaves 179 um2 at 46%, less than one register stage
       on the dispatch wires.
     - serious
     - The grade's outline is sized from its own netlist at 46%, with release 1.4's pins
       on the same edges in the same order.
     - ``make grade-check-lef`` and its bad abstract; the floorplan check on the grade
   * - 57
     - The forwarding window would need two words. With A in t, B in t + 1 and C in t + 2
       at A's address, C reads before A's write and loses A's update.
     - none
     - Not a fault of the design. The engine accepts no word while one is in its add stage,
       so C cannot come in t + 2, and after A and B the next word comes in t + 4, after
       both writes. Section 11.3 now states the accept rule and the distances.
     - ``make grade-engine-bench`` (one and two words between, alternating addresses),
       ``test=wrap`` on the grade
   * - 58
     - The power-up bench raised requests only up to the 20th APB cycle, where release
       1.4's capture is not yet armed, so it would pass without the fix.
     - minor, fixed
     - The bench commits at every APB cycle from 0 to 22 in 12 core-cycle phases. Release
       1.4's RTL fails at the 22nd.
     - ``make grade-test-powerup``
   * - 59
     - The weighting register held 10 bits a lane, and the tenth only repeats the ninth, so
       16 flops serve no function and a mutant on them cannot be caught.
     - minor, fixed
     - Nine bits a lane, 144 flops.
     - bench runs on the grade; mutants of the grade
   * - 60
     - The arming count did not add up: 260 and 64 cycles make 324, not 327.
     - minor, fixed
     - Section 11.4 gives 324 cycles, 263.7 ns, 33.7 ns after the latest APB reset. An
       assertion of the exact CORE_READY cycle was not added, because the interface does
       not fix that cycle.
     - ``make grade-powerup``
   * - 61
     - Two classes of the trial (-6.9 and -2.5 ps) had no fix and nothing showed that they
       would close after the tree and routing.
     - minor
     - Taken by the flow's repair: the grade's routed database met setup in flow
       extraction (run h03). The sign-off figure stands in the run records.
     - sign-off timing of the grade
   * - 62
     - The testbench's core clock for the grade was not stated, and power from activity at
       904 ps would read about 10% low.
     - minor, fixed
     - Every bench run and power run of the grade is at 813.8 ps, from the grade's
       design description and the power check's period.
     - ``make grade-checks`` (power at 0.8138 ns)
