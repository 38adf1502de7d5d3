diff -ruN a/tb/harq_combiner_tb.sv b/tb/harq_combiner_tb.sv
--- a/tb/harq_combiner_tb.sv
+++ b/tb/harq_combiner_tb.sv
@@ -42,7 +42,7 @@
   localparam logic [11:0] ADDRESS_REPETITION_COUNT = 12'h02C;
   localparam logic [11:0] ADDRESS_LATENCY          = 12'h030;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4851_0102;
+  localparam logic [31:0] ID_VALUE         = 32'h4851_0103;
   localparam logic [31:0] LIFT_SIZE_RESET  = 32'd384;
   localparam logic [31:0] NCB_RESET        = 32'd25344;
 
@@ -637,6 +637,14 @@
       report_error("apb_irq high while IRQ_ENABLE is zero");
   end
 
+  // Once the APB reset has ended, PSLVERR belongs to the access phase alone.
+  // It is sampled at the falling edge, because at the rising edge simulators
+  // differ on whether the bus driven at that edge has already changed.
+  always @(negedge apb_pclk) begin
+    if (apb_presetn && apb_cycle > apb_reset_rise + RESET_EXIT_CYCLES && apb_pslverr && !(apb_psel && apb_penable))
+      report_error($sformatf("apb_pslverr high outside an access phase (psel %b penable %b)", apb_psel, apb_penable));
+  end
+
   // APB reset pin in core cycles
   always @(apb_presetn) begin
     if (!apb_presetn) apb_fall_cycle = core_cycle;
@@ -816,6 +824,46 @@
       report_error($sformatf("%s: read of %h gave %h, expected %h", what, address, value, expected));
   endtask
 
+  // Bus held for transfers back to back, PSLVERR sampled in every cycle
+  task automatic bus_acquire();
+    while (apb_lock) @(posedge apb_pclk);
+    apb_lock = 1'b1;
+    @(posedge apb_pclk);
+  endtask
+
+  task automatic bus_release(input string what);
+    apb_psel    <= 1'b0;
+    apb_penable <= 1'b0;
+    @(negedge apb_pclk);
+    if (apb_pslverr !== 1'b0)
+      report_error($sformatf("%s: apb_pslverr %b in the cycle after the access phase", what, apb_pslverr));
+    apb_lock = 1'b0;
+  endtask
+
+  // Starts at a rising edge with the bus held and returns at the edge that
+  // ends the access phase, psel still high
+  task automatic timed_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                input bit expect_error, input string what, output logic [31:0] read_data);
+    apb_psel    <= 1'b1;
+    apb_penable <= 1'b0;
+    apb_pwrite  <= write;
+    apb_paddr   <= address;
+    apb_pwdata  <= data;
+    @(negedge apb_pclk);
+    if (apb_pslverr !== 1'b0)
+      report_error($sformatf("%s: apb_pslverr %b in the setup phase of the access to %h", what, apb_pslverr, address));
+    @(posedge apb_pclk);
+    apb_penable <= 1'b1;
+    @(negedge apb_pclk);
+    if (apb_pready !== 1'b1)
+      report_error($sformatf("%s: apb_pready %b in the access phase of the access to %h", what, apb_pready, address));
+    if (apb_pslverr !== expect_error)
+      report_error($sformatf("%s: %s of %h to %h gave PSLVERR %b in its access phase, expected %b",
+                             what, write ? "write" : "read", data, address, apb_pslverr, expect_error));
+    read_data = apb_prdata;
+    @(posedge apb_pclk);
+  endtask
+
   task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                              output logic [31:0] status);
     longint deadline;
@@ -1022,6 +1070,96 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Read-only writes
+  // --------------------------------------------------------------------------
+
+  function automatic logic [11:0] read_only_address(input int index);
+    case (index)
+      0:       return ADDRESS_ID;
+      1:       return ADDRESS_STATUS;
+      2:       return ADDRESS_BLOCK_COUNT;
+      3:       return ADDRESS_REPETITION_COUNT;
+      default: return ADDRESS_LATENCY;
+    endcase
+  endfunction
+
+  // REFUSED must be the only change to EVENT since events was read, and W1C
+  // must clear it
+  task automatic expect_refused(input logic [31:0] events, input string what);
+    logic [31:0] value;
+    apb_read(ADDRESS_EVENT, value);
+    if (value[9:0] !== (events[9:0] | EVENT_REFUSED))
+      report_error($sformatf("%s: EVENT %h after the refused write, expected REFUSED added to %h", what, value, events));
+    apb_write(ADDRESS_EVENT, EVENT_REFUSED, 1'b0, {what, " W1C of REFUSED"});
+    apb_read(ADDRESS_EVENT, value);
+    if (value[9])
+      report_error($sformatf("%s: EVENT.REFUSED not cleared by W1C (EVENT %h)", what, value));
+  endtask
+
+  // The complement of the register's value is written, so that any bit the
+  // write reached would show. Callers pick a moment with no traffic, because
+  // every other EVENT bit must hold.
+  task automatic probe_read_only(input logic [11:0] address, input string what);
+    logic [31:0] value_before;
+    logic [31:0] value_after;
+    logic [31:0] events;
+    logic [31:0] unused;
+
+    // state before the write
+    apb_read(ADDRESS_EVENT, events);
+    if (events[9])
+      report_error($sformatf("%s: EVENT.REFUSED set before the write (EVENT %h)", what, events));
+    apb_read(address, value_before);
+
+    // refused write
+    bus_acquire();
+    timed_transfer(1'b1, address, ~value_before, 1'b1, what, unused);
+    bus_release(what);
+
+    // register kept, REFUSED raised
+    apb_read(address, value_after);
+    if (value_after !== value_before)
+      report_error($sformatf("%s: read of %h gave %h after the refused write, %h before it", what, address, value_after, value_before));
+    expect_refused(events, what);
+  endtask
+
+  // A COMMIT and a read-only write back to back, in the order given, then a
+  // read of STATUS in the next cycles. Only the read-only write is refused,
+  // and the COMMIT is taken.
+  task automatic probe_commit_pair(input logic [11:0] first, input logic [11:0] second, input string what);
+    logic [11:0] read_only;
+    logic [31:0] value_before;
+    logic [31:0] value_after;
+    logic [31:0] events;
+    logic [31:0] status;
+    logic [31:0] unused;
+
+    // idle handshake, state before the pair
+    read_only = (first[11:2] == ADDRESS_CONTROL[11:2]) ? second : first;
+    wait_status(STATUS_COMMIT_BUSY | STATUS_CONFIG_WAITING, 32'd0, {what, " idle handshake"}, status);
+    apb_read(ADDRESS_EVENT, events);
+    if (events[9])
+      report_error($sformatf("%s: EVENT.REFUSED set before the writes (EVENT %h)", what, events));
+    apb_read(read_only, value_before);
+
+    // the pair and STATUS
+    bus_acquire();
+    timed_transfer(1'b1, first, (first == read_only) ? ~value_before : 32'd1, first == read_only, what, unused);
+    timed_transfer(1'b1, second, (second == read_only) ? ~value_before : 32'd1, second == read_only, what, unused);
+    timed_transfer(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, what, status);
+    bus_release(what);
+    if (!(status & STATUS_COMMIT_BUSY))
+      report_error($sformatf("%s: COMMIT not in flight right after the writes (STATUS %h)", what, status));
+
+    // register kept, REFUSED alone, the set captured
+    apb_read(read_only, value_after);
+    if (value_after !== value_before)
+      report_error($sformatf("%s: read of %h gave %h after the refused write, %h before it", what, read_only, value_after, value_before));
+    expect_refused(events, what);
+    wait_status(STATUS_COMMIT_BUSY | STATUS_CONFIG_WAITING, STATUS_CONFIG_WAITING, {what, " capture"}, status);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Configuration
   // --------------------------------------------------------------------------
 
@@ -1052,6 +1190,8 @@
 
   task automatic probe_waiting_refusal(input string what);
     logic [31:0] value;
+    apb_write(ADDRESS_ID, ~ID_VALUE, 1'b1, {what, " ID write while CONFIG_WAITING"});
+    apb_expect(ADDRESS_ID, ID_VALUE, {what, " ID after the refused write"});
     apb_write(ADDRESS_CONTROL, 32'd1, 1'b1, {what, " COMMIT while CONFIG_WAITING"});
     apb_read(ADDRESS_EVENT, value);
     if (!value[9])
@@ -1632,6 +1772,8 @@
   localparam int STEP_COUNTER  = 8;
   localparam int STEP_SINK     = 9;
   localparam int STEP_WAIT     = 10;
+  localparam int STEP_RO_WRITE = 11;
+  localparam int STEP_PAIR     = 12;
 
   int    step_kind [$];
   int    step_first [$];
@@ -1709,13 +1851,28 @@
     step(STEP_WRITE, ADDRESS_NCB,              32'h0,         0, "NCB zero");
     step(STEP_READ,  ADDRESS_BASE_GRAPH,       32'h0,         0, "BASE_GRAPH zero");
     step(STEP_READ,  ADDRESS_NCB,              32'h0,         0, "NCB zero");
-    step(STEP_WRITE, ADDRESS_ID,               32'hffff_ffff, 0, "ID write");
-    step(STEP_WRITE, ADDRESS_STATUS,           32'hffff_ffff, 0, "STATUS write");
-    step(STEP_WRITE, ADDRESS_BLOCK_COUNT,      32'hffff_ffff, 0, "BLOCK_COUNT write");
-    step(STEP_WRITE, ADDRESS_REPETITION_COUNT, 32'hffff_ffff, 0, "REPETITION_COUNT write");
-    step(STEP_WRITE, ADDRESS_LATENCY,          32'hffff_ffff, 0, "LATENCY write");
+
+    // read-only writes refused while idle
+    step(STEP_RO_WRITE, ADDRESS_ID,               0, 0, "ID write");
+    step(STEP_RO_WRITE, ADDRESS_STATUS,           0, 0, "STATUS write");
+    step(STEP_RO_WRITE, ADDRESS_BLOCK_COUNT,      0, 0, "BLOCK_COUNT write");
+    step(STEP_RO_WRITE, ADDRESS_REPETITION_COUNT, 0, 0, "REPETITION_COUNT write");
+    step(STEP_RO_WRITE, ADDRESS_LATENCY,          0, 0, "LATENCY write");
+    step(STEP_RO_WRITE, 12'h003,                  0, 0, "ID write through byte offset 3");
+    step(STEP_RO_WRITE, 12'h031,                  0, 0, "LATENCY write through byte offset 1");
+
+    // Unmapped writes are taken without an error. Each read-only word with
+    // one of address bits 11 to 6 set is unmapped.
     step(STEP_WRITE, 12'h034,                  32'hffff_ffff, 0, "unmapped write");
     step(STEP_WRITE, 12'hffc,                  32'hffff_ffff, 0, "unmapped write");
+    step(STEP_WRITE, 12'h800,                  32'hffff_ffff, 0, "unmapped write, ID word with bit 11");
+    step(STEP_WRITE, 12'h408,                  32'hffff_ffff, 0, "unmapped write, STATUS word with bit 10");
+    step(STEP_WRITE, 12'h228,                  32'hffff_ffff, 0, "unmapped write, BLOCK_COUNT word with bit 9");
+    step(STEP_WRITE, 12'h12c,                  32'hffff_ffff, 0, "unmapped write, REPETITION_COUNT word with bit 8");
+    step(STEP_WRITE, 12'h0b0,                  32'hffff_ffff, 0, "unmapped write, LATENCY word with bit 7");
+    step(STEP_WRITE, 12'h040,                  32'hffff_ffff, 0, "unmapped write, ID word with bit 6");
+    step(STEP_WRITE, ADDRESS_CONTROL,          32'hffff_fffe, 0, "CONTROL write without COMMIT");
+    step(STEP_READ,  ADDRESS_EVENT,            0,             0, "EVENT after unmapped and CONTROL writes");
     step(STEP_READ,  ADDRESS_ID,               ID_VALUE,      0, "ID after writes");
     step(STEP_READ,  ADDRESS_BLOCK_COUNT,      0,             0, "BLOCK_COUNT after a write");
     step(STEP_READ,  ADDRESS_REPETITION_COUNT, 0,             0, "REPETITION_COUNT after a write");
@@ -1760,6 +1917,13 @@
     step(STEP_WRITE, ADDRESS_EVENT,      EVENT_REFUSED, 0, "EVENT W1C");
     step(STEP_IRQ,   0, 0, 0, "interrupt cleared");
 
+    // read-only writes while the captured set waits
+    step(STEP_STATUS, STATUS_COMMIT_BUSY | STATUS_CONFIG_WAITING, STATUS_CONFIG_WAITING, 0, "set waiting");
+    step(STEP_RO_WRITE, ADDRESS_STATUS,  0, 0, "STATUS write while CONFIG_WAITING");
+    step(STEP_RO_WRITE, ADDRESS_LATENCY, 0, 0, "LATENCY write while CONFIG_WAITING");
+    step(STEP_WRITE, ADDRESS_FILL_END,   140, 0, "FILL_END write while CONFIG_WAITING");
+    step(STEP_READ,  ADDRESS_EVENT,      0,   0, "EVENT after FILL_END write while CONFIG_WAITING");
+
     // discarded descriptors, each with its event
     step_descriptor(30, 0, 3, 16, 1'b1, 1'b1);
     step(STEP_BEATS, 2, 2, 0, "beats");
@@ -1794,6 +1958,7 @@
     step(STEP_BEATS, 3, 3, 3, "beats");
     step(STEP_READOUT, 1, 1, 0, "llr_tlast early");
     step(STEP_EVENTS, EVENT_TLAST_EARLY | EVENT_BLOCK_DONE, 0, 0, "llr_tlast early");
+    step(STEP_PAIR, ADDRESS_LATENCY, ADDRESS_CONTROL, 0, "LATENCY write, then COMMIT");
     step_descriptor(32, 2, 8, 1, 1'b1, 1'b1);
     step(STEP_BEATS, 2, 0, 2, "beats");
     step(STEP_BEATS, 2, 2, 0, "beats");
@@ -1807,6 +1972,7 @@
     step(STEP_BEATS, 2, 2, 2, "beats");
     step(STEP_READOUT, 1, 2, 0, "abandoned block");
     step(STEP_EVENTS, EVENT_ABANDONED | EVENT_BLOCK_DONE, 0, 0, "abandoned block");
+    step(STEP_PAIR, ADDRESS_CONTROL, ADDRESS_REPETITION_COUNT, 0, "COMMIT, then REPETITION_COUNT write");
 
     // a discarded final descriptor leaves the block open
     step_descriptor(64, 0, 2, 1, 1'b1, 1'b0);
@@ -1904,6 +2070,12 @@
         STEP_WAIT: begin
           repeat (step_first[i]) @(posedge clk);
         end
+        STEP_RO_WRITE: begin
+          probe_read_only(step_first[i][11:0], step_what[i]);
+        end
+        STEP_PAIR: begin
+          probe_commit_pair(step_first[i][11:0], step_second[i][11:0], step_what[i]);
+        end
         default: ;
       endcase
       if (finished) break;
@@ -2207,6 +2379,13 @@
     repeat (RESET_EXIT_CYCLES + 1) @(posedge apb_pclk);
     wait_status(STATUS_CORE_READY, 32'd0, "commit in core reset: CORE_READY low", status);
     apb_write(ADDRESS_CONTROL, 32'd1, 1'b0, "COMMIT during a core reset");
+
+    // read-only writes while the COMMIT is held
+    for (int index = 0; index < 5; index++)
+      probe_read_only(read_only_address(index),
+                      $sformatf("write to %h while the COMMIT waits for the core", read_only_address(index)));
+
+    // COMMIT still held
     for (int check = 0; check < 8; check++) begin
       apb_read(ADDRESS_STATUS, status);
       if ((status & (STATUS_COMMIT_BUSY | STATUS_CONFIG_WAITING | STATUS_CORE_READY | STATUS_CONFIG_VALID))
