diff --git a/rtl/apb_regs.v b/rtl/apb_regs.v
index fa7e1ad..0ac05e1 100644
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -30,9 +30,10 @@ module apb_regs (
 
     input         snap_req_async,
     output        snap_ack,
-    input  [7:0]  snap_events,
+    input  [9:0]  snap_events,
     input  [15:0] snap_blocks,
     input  [15:0] snap_reps,
+    input  [7:0]  snap_latency,
 
     input         status_core_ready_async,
     input         status_block_open_async,
@@ -109,6 +110,7 @@ module apb_regs (
     localparam [9:0] ADDR_IRQ_ENABLE  = 10'h009;
     localparam [9:0] ADDR_BLOCKS      = 10'h00a;
     localparam [9:0] ADDR_REPETITIONS = 10'h00b;
+    localparam [9:0] ADDR_LATENCY     = 10'h00c;
 
     wire [9:0] word_address = paddr[11:2];
 
@@ -142,10 +144,11 @@ module apb_regs (
     reg [15:0] ncb;
     reg [15:0] fill_start;
     reg [15:0] fill_end;
-    reg [9:0]  irq_enable;
-    reg [9:0]  event_flags;
+    reg [10:0] irq_enable;
+    reg [10:0] event_flags;
     reg [15:0] block_count;
     reg [15:0] repetition_count;
+    reg [7:0]  latency;
     reg        config_valid;
     reg        cfg_req_flag;
     reg        start_pending;
@@ -186,7 +189,7 @@ module apb_regs (
     always @(*) begin
         read_value = 32'd0;
         case (word_address)
-            ADDR_ID:          read_value = 32'h4851_0100;
+            ADDR_ID:          read_value = 32'h4851_0101;
             ADDR_STATUS:      read_value = {26'd0, readout_synced, block_open_synced, core_ready_synced,
                                             config_valid, pending_waiting_synced, commit_busy};
             ADDR_BASE_GRAPH:  read_value = {31'd0, base_graph};
@@ -194,10 +197,11 @@ module apb_regs (
             ADDR_NCB:         read_value = {16'd0, ncb};
             ADDR_FILL_START:  read_value = {16'd0, fill_start};
             ADDR_FILL_END:    read_value = {16'd0, fill_end};
-            ADDR_EVENT:       read_value = {22'd0, event_flags};
-            ADDR_IRQ_ENABLE:  read_value = {22'd0, irq_enable};
+            ADDR_EVENT:       read_value = {21'd0, event_flags};
+            ADDR_IRQ_ENABLE:  read_value = {21'd0, irq_enable};
             ADDR_BLOCKS:      read_value = {16'd0, block_count};
             ADDR_REPETITIONS: read_value = {16'd0, repetition_count};
+            ADDR_LATENCY:     read_value = {24'd0, latency};
             default:          read_value = 32'd0;
         endcase
     end
@@ -331,9 +335,9 @@ module apb_regs (
 
     always @(posedge irq_enable_clk) begin
         if (reset) begin
-            irq_enable <= 10'd0;
+            irq_enable <= 11'd0;
         end else begin
-            irq_enable <= pwdata[9:0];
+            irq_enable <= pwdata[10:0];
         end
     end
 
@@ -440,19 +444,38 @@ module apb_regs (
         end
     end
 
+    // LATENCY takes a snapshot only when it carries a new read-out
+    wire latency_clk;
+
+    clock_gate u_latency_gate (
+        .clk         (clk),
+        .enable      ((snapshot_take && snap_events[9]) || reset),
+        .test_enable (test_enable),
+        .gated_clk   (latency_clk)
+    );
+
+    always @(posedge latency_clk) begin
+        if (reset) begin
+            latency <= 8'd0;
+        end else begin
+            latency <= snap_latency;
+        end
+    end
+
     // ========================================================================
     // Event register
     // ========================================================================
 
-    wire [9:0] event_set   = {refused_busy && access_phase, refused_range && access_phase,
-                              snapshot_take ? snap_events : 8'd0};
-    wire [9:0] event_clear = (write_accept && (word_address == ADDR_EVENT)) ? pwdata[9:0] : 10'd0;
+    wire [10:0] event_set   = {snapshot_take && snap_events[8],
+                               refused_busy && access_phase, refused_range && access_phase,
+                               snapshot_take ? snap_events[7:0] : 8'd0};
+    wire [10:0] event_clear = (write_accept && (word_address == ADDR_EVENT)) ? pwdata[10:0] : 11'd0;
 
     wire event_clk;
 
     clock_gate u_event_gate (
         .clk         (clk),
-        .enable      ((event_set != 10'd0) || (event_clear != 10'd0) || reset),
+        .enable      ((event_set != 11'd0) || (event_clear != 11'd0) || reset),
         .test_enable (test_enable),
         .gated_clk   (event_clk)
     );
@@ -460,7 +483,7 @@ module apb_regs (
     // A new event wins over a clear in the same cycle.
     always @(posedge event_clk) begin
         if (reset) begin
-            event_flags <= 10'd0;
+            event_flags <= 11'd0;
         end else begin
             event_flags <= (event_flags & ~event_clear) | event_set;
         end
@@ -472,7 +495,7 @@ module apb_regs (
         if (reset) begin
             irq_flag <= 1'b0;
         end else begin
-            irq_flag <= ((event_flags & irq_enable) != 10'd0);
+            irq_flag <= ((event_flags & irq_enable) != 11'd0);
         end
     end
 
diff --git a/rtl/core_ctrl.v b/rtl/core_ctrl.v
index 35213c9..2b6ec74 100644
--- a/rtl/core_ctrl.v
+++ b/rtl/core_ctrl.v
@@ -39,6 +39,7 @@ module core_ctrl #(
     output                   readout_due,
     input                    reader_busy,
     input                    reader_done,
+    input                    reader_active,
 
     input                    ev_bad_qm,
     input                    ev_bad_length,
@@ -49,9 +50,13 @@ module core_ctrl #(
     input                    ev_tlast_missing,
     input                    ev_rep_accepted,
 
+    input                    final_advance,
+    input  [7:0]             final_age,
+
     output                   snap_req,
     input                    snap_ack_async,
-    output [7:0]             snap_events,
+    output [9:0]             snap_events,
+    output [7:0]             snap_latency,
     output [15:0]            snap_blocks,
     output [15:0]            snap_reps,
 
@@ -106,19 +111,22 @@ module core_ctrl #(
         end
     end
 
-    // A request that is already up when the core leaves reset may be stale
-    // (a commit cut by the reset, or power-up state before the APB reset
-    // acts). It is acknowledged without a capture, and the core takes the
-    // committed copy by the recapture that follows its sweep instead.
+    // A request seen before the sweep after a core reset has ended may be
+    // stale (a commit cut by the reset, or power-up state of the APB side,
+    // which runs until its reset has passed two flops on the slow clock). It
+    // is acknowledged without a capture, and the core takes the committed
+    // copy by the recapture that follows its sweep instead. The settle count
+    // starts when the sweep ends (ECO 1).
     reg [1:0] settle_count;
     reg       capture_armed;
+    reg       core_ready_flag;
 
     always @(posedge clk) begin
         if (reset) begin
             settle_count  <= 2'd0;
             capture_armed <= 1'b0;
         end else begin
-            if (settle_count != 2'd3) begin
+            if (core_ready_flag && (settle_count != 2'd3)) begin
                 settle_count <= settle_count + 2'd1;
             end
             if ((settle_count == 2'd3) && !cfg_req_synced) begin
@@ -145,7 +153,6 @@ module core_ctrl #(
     reg [2:0] state;
     reg [2:0] state_next;
     reg       sweep_for_abandon;
-    reg       core_ready_flag;
     reg       accept_flag;
     reg       final_pending;
     reg       readout_flag;
@@ -248,8 +255,21 @@ module core_ctrl #(
     // ========================================================================
 
     // The start is combinational so that the first read reaches the bank
-    // ports in the cycle after the engines report empty.
-    wire start_readout = (state == S_RUN) && final_pending && pipeline_empty && !readout_flag;
+    // ports in the cycle after the engines report empty. It also waits until
+    // the reader has been idle for a cycle, so that no word of the previous
+    // read-out is still held at the port and the first soft bit always
+    // follows the start by the same three cycles (ECO 1).
+    reg reader_quiet;
+
+    wire start_readout = (state == S_RUN) && final_pending && pipeline_empty && !readout_flag && reader_quiet;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            reader_quiet <= 1'b1;
+        end else begin
+            reader_quiet <= !reader_active;
+        end
+    end
 
     always @(posedge clk) begin
         if (reset) begin
@@ -276,23 +296,73 @@ module core_ctrl #(
                           !reader_busy && pipeline_empty;
     assign abandon_done = (state == S_RESUME);
 
+    // ========================================================================
+    // Read-out latency (ECO 1)
+    // ========================================================================
+
+    // The count starts at the beat that ends the final repetition, from the
+    // age that the beat gathered in the input skid register, and runs until
+    // the read-out has started. LATENCY_TAIL adds the cycles from there to
+    // the first soft_tvalid. Count and result stop at 255.
+    localparam [8:0] LATENCY_TAIL = 9'd3;
+    localparam [7:0] LATENCY_BUDGET = 8'd16;
+
+    reg       latency_running;
+    reg [7:0] latency_count;
+    reg [7:0] latency_last;
+
+    wire       latency_load  = latency_running && readout_flag;
+    wire [8:0] latency_sum   = {1'b0, latency_count} + LATENCY_TAIL;
+    wire [7:0] latency_value = latency_sum[8] ? 8'd255 : latency_sum[7:0];
+    wire       latency_late  = latency_load && (latency_value > LATENCY_BUDGET);
+    wire [7:0] latency_next  = latency_load ? latency_value : latency_last;
+
+    wire [8:0] age_next   = {1'b0, final_age} + 9'd1;
+    wire [8:0] count_next = {1'b0, latency_count} + 9'd1;
+
+    wire latency_clk;
+
+    clock_gate u_latency_gate (
+        .clk         (clk),
+        .enable      (final_advance || latency_running || reset),
+        .test_enable (test_enable),
+        .gated_clk   (latency_clk)
+    );
+
+    always @(posedge latency_clk) begin
+        if (reset) begin
+            latency_running <= 1'b0;
+            latency_count   <= 8'd0;
+            latency_last    <= 8'd0;
+        end else if (final_advance) begin
+            latency_running <= 1'b1;
+            latency_count   <= age_next[8] ? 8'd255 : age_next[7:0];
+        end else if (latency_load) begin
+            latency_running <= 1'b0;
+            latency_last    <= latency_value;
+        end else if (!count_next[8]) begin
+            latency_count   <= count_next[7:0];
+        end
+    end
+
     // ========================================================================
     // Event accumulation and counters
     // ========================================================================
 
-    wire [7:0] new_events = {reader_done, ev_abandoned, ev_tlast_missing, ev_tlast_early,
-                             ev_no_config, ev_no_first, ev_bad_length, ev_bad_qm};
+    // Bit 8 is LATE and bit 9 marks a new latency for the register side.
+    wire [9:0] new_events = {latency_load, latency_late, reader_done, ev_abandoned, ev_tlast_missing,
+                             ev_tlast_early, ev_no_config, ev_no_first, ev_bad_length, ev_bad_qm};
 
-    reg [7:0]  event_accumulator;
+    reg [9:0]  event_accumulator;
     reg [15:0] block_counter;
     reg [15:0] repetition_counter;
     reg        snapshot_dirty;
     reg        snap_req_flag;
 
-    wire [7:0]  events_next      = event_accumulator | new_events;
+    wire [9:0]  events_next      = event_accumulator | new_events;
     wire [15:0] blocks_next      = block_counter + {15'd0, reader_done};
     wire [15:0] repetitions_next = repetition_counter + {15'd0, ev_rep_accepted};
-    wire        activity         = (new_events != 8'd0) || ev_rep_accepted;
+    wire        activity         = (new_events != 10'd0) || ev_rep_accepted;
 
     // One snapshot at a time, sent only after the previous acknowledge fell
     wire send = !snap_req_flag && !snap_ack_synced && (snapshot_dirty || activity);
@@ -341,7 +411,7 @@ module core_ctrl #(
 
     always @(posedge accumulator_clk) begin
         if (reset || send) begin
-            event_accumulator <= 8'd0;
+            event_accumulator <= 10'd0;
         end else begin
             event_accumulator <= events_next;
         end
@@ -364,14 +434,16 @@ module core_ctrl #(
     end
 
     // Held for the register side until its acknowledge
-    reg [7:0]  snapshot_events;
+    reg [9:0]  snapshot_events;
     reg [15:0] snapshot_blocks;
     reg [15:0] snapshot_reps;
+    reg [7:0]  snapshot_latency;
 
     always @(posedge snapshot_clk) begin
-        snapshot_events <= events_next;
-        snapshot_blocks <= blocks_next;
-        snapshot_reps   <= repetitions_next;
+        snapshot_events  <= events_next;
+        snapshot_blocks  <= blocks_next;
+        snapshot_reps    <= repetitions_next;
+        snapshot_latency <= latency_next;
     end
 
     always @(posedge clk) begin
@@ -396,7 +468,8 @@ module core_ctrl #(
     assign snap_req    = snap_req_flag;
     assign snap_events = snapshot_events;
     assign snap_blocks = snapshot_blocks;
-    assign snap_reps   = snapshot_reps;
+    assign snap_reps    = snapshot_reps;
+    assign snap_latency = snapshot_latency;
 
     // ========================================================================
     // Status levels
diff --git a/rtl/harq_combiner.v b/rtl/harq_combiner.v
index c7043b3..c7ae2c6 100644
--- a/rtl/harq_combiner.v
+++ b/rtl/harq_combiner.v
@@ -77,6 +77,7 @@ module harq_combiner #(
     wire [127:0] beat_data;
     wire         beat_last;
     wire         beat_pop;
+    wire [7:0]   beat_age;
     wire         queued_desc_valid;
     wire [63:0]  queued_desc_data;
     wire         queued_desc_pop;
@@ -96,6 +97,7 @@ module harq_combiner #(
         .beat_valid     (beat_valid),
         .beat_data      (beat_data),
         .beat_last      (beat_last),
+        .beat_age       (beat_age),
         .beat_pop       (beat_pop),
         .desc_out_valid (queued_desc_valid),
         .desc_out_data  (queued_desc_data),
@@ -209,6 +211,7 @@ module harq_combiner #(
     wire         a_ready;
     wire         tracker_idle;
     wire         front_request;
+    wire         final_advance;
 
     row_tracker u_row_tracker (
         .clk              (front_clk),
@@ -230,6 +233,7 @@ module harq_combiner #(
         .beat_valid       (beat_valid),
         .beat_last        (beat_last),
         .beat_pop         (beat_pop),
+        .final_advance    (final_advance),
         .advance          (weight_advance),
         .weight           (beat_weight),
         .a_valid          (a_valid),
@@ -433,9 +437,10 @@ module harq_combiner #(
     wire        cfg_valid;
     wire        snap_req;
     wire        snap_ack;
-    wire [7:0]  snap_events;
+    wire [9:0]  snap_events;
     wire [15:0] snap_blocks;
     wire [15:0] snap_reps;
+    wire [7:0]  snap_latency;
     wire        status_core_ready;
     wire        status_block_open;
     wire        status_readout;
@@ -469,6 +474,7 @@ module harq_combiner #(
         .readout_due            (readout_due),
         .reader_busy            (reader_busy),
         .reader_done            (reader_done),
+        .reader_active          (reader_active),
         .ev_bad_qm              (ev_bad_qm),
         .ev_bad_length          (ev_bad_length),
         .ev_no_first            (ev_no_first),
@@ -477,11 +483,14 @@ module harq_combiner #(
         .ev_tlast_early         (ev_tlast_early),
         .ev_tlast_missing       (ev_tlast_missing),
         .ev_rep_accepted        (ev_rep_accepted),
+        .final_advance          (final_advance),
+        .final_age              (beat_age),
         .snap_req               (snap_req),
         .snap_ack_async         (snap_ack),
         .snap_events            (snap_events),
         .snap_blocks            (snap_blocks),
         .snap_reps              (snap_reps),
+        .snap_latency           (snap_latency),
         .status_core_ready      (status_core_ready),
         .status_block_open      (status_block_open),
         .status_readout         (status_readout),
@@ -579,6 +588,7 @@ module harq_combiner #(
         .snap_events                   (snap_events),
         .snap_blocks                   (snap_blocks),
         .snap_reps                     (snap_reps),
+        .snap_latency                  (snap_latency),
         .status_core_ready_async       (status_core_ready),
         .status_block_open_async       (status_block_open),
         .status_readout_async          (status_readout),
diff --git a/rtl/llr_input.v b/rtl/llr_input.v
index 3fa6cf6..eb29193 100644
--- a/rtl/llr_input.v
+++ b/rtl/llr_input.v
@@ -24,6 +24,7 @@ module llr_input (
     output         beat_valid,
     output [127:0] beat_data,
     output         beat_last,
+    output [7:0]   beat_age,
     input          beat_pop,
 
     output         desc_out_valid,
@@ -112,8 +113,47 @@ module llr_input (
     // weighting logic behind it then changes once a beat and not twice.
     wire [127:0] head_data = llr_data_index ? llr_entry1[127:0] : llr_entry0[127:0];
 
+    // ========================================================================
+    // Beat age (ECO 1)
+    // ========================================================================
+
+    // Each entry counts the cycles since its beat was accepted, up to 255.
+    // The age of the beat that ends a code block starts the count of the
+    // read-out latency in the core control.
+    wire entry0_held = (llr_count == 2'd2) || ((llr_count == 2'd1) && !llr_read_index);
+    wire entry1_held = (llr_count == 2'd2) || ((llr_count == 2'd1) && llr_read_index);
+
+    wire age_clk;
+
+    clock_gate u_age_gate (
+        .clk         (clk),
+        .enable      (llr_push || (llr_count != 2'd0)),
+        .test_enable (test_enable),
+        .gated_clk   (age_clk)
+    );
+
+    reg [7:0] llr_age0;
+    reg [7:0] llr_age1;
+
+    always @(posedge age_clk) begin
+        if (llr_push && !llr_write_index) begin
+            llr_age0 <= 8'd0;
+        end else if (entry0_held && (llr_age0 != 8'd255)) begin
+            llr_age0 <= llr_age0 + 8'd1;
+        end
+    end
+
+    always @(posedge age_clk) begin
+        if (llr_push && llr_write_index) begin
+            llr_age1 <= 8'd0;
+        end else if (entry1_held && (llr_age1 != 8'd255)) begin
+            llr_age1 <= llr_age1 + 8'd1;
+        end
+    end
+
     assign llr_tready = llr_ready;
     assign beat_valid = (llr_count != 2'd0);
+    assign beat_age   = llr_read_index ? llr_age1 : llr_age0;
     assign beat_data  = head_data;
     assign beat_last  = head_last;
 
diff --git a/rtl/row_tracker.v b/rtl/row_tracker.v
index 7590a66..f5058c1 100644
--- a/rtl/row_tracker.v
+++ b/rtl/row_tracker.v
@@ -24,6 +24,7 @@ module row_tracker (
     input            beat_valid,
     input            beat_last,
     output           beat_pop,
+    output           final_advance,
     output           advance,
     output [4:0]     weight,
 
@@ -101,6 +102,9 @@ module row_tracker (
 
     wire head_done = (advance && beat_ends) || (head_discard_pop && beat_last);
 
+    // The beat that ends the final repetition of a code block
+    assign final_advance = advance && head_final && beat_ends;
+
     // A record is taken two cycles after it is offered at the earliest: the
     // first copies the row starts and the configuration beside the rows, the
     // second converts each start into its position and distances. Done at
