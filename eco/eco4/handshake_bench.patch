diff -ruN a/tb/harq_combiner_tb.sv b/tb/harq_combiner_tb.sv
--- a/tb/harq_combiner_tb.sv
+++ b/tb/harq_combiner_tb.sv
@@ -42,7 +42,7 @@
   localparam logic [11:0] ADDRESS_REPETITION_COUNT = 12'h02C;
   localparam logic [11:0] ADDRESS_LATENCY          = 12'h030;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4851_0103;
+  localparam logic [31:0] ID_VALUE         = 32'h4851_010B;
   localparam logic [31:0] LIFT_SIZE_RESET  = 32'd384;
   localparam logic [31:0] NCB_RESET        = 32'd25344;
 
@@ -622,8 +622,10 @@
       else              apb_reset_rise = apb_cycle - 1;
     end
 
-    outputs_closed = (!apb_presetn && apb_cycle >= apb_reset_fall + RESET_ENTRY_CYCLES)
-                  || (apb_presetn && apb_cycle <= apb_reset_rise + RESET_EXIT_CYCLES);
+    // A pulse of two cycles ends before the reset reaches the outputs, so the
+    // window opens at the entry edge whichever way the pin stands then.
+    outputs_closed = apb_cycle >= apb_reset_fall + RESET_ENTRY_CYCLES
+                  && (!apb_presetn || apb_cycle <= apb_reset_rise + RESET_EXIT_CYCLES);
 
     if (outputs_closed && (apb_prdata != 32'd0 || apb_pslverr || apb_irq))
       report_error($sformatf("APB outputs not zero in reset: prdata %h pslverr %b irq %b", apb_prdata, apb_pslverr, apb_irq));
@@ -2751,6 +2753,393 @@
     scan_mode = 1'b0;
   endtask
 
+  // --------------------------------------------------------------------------
+  // Blocks of constant rows under a given set
+  // --------------------------------------------------------------------------
+
+  function automatic logic [127:0] config_payload(input int bg, input int zc, input int ncb,
+                                                  input int fill_start, input int fill_end);
+    logic [127:0] payload;
+    payload        = '0;
+    payload[0]     = bg[0];
+    payload[24:16] = zc[8:0];
+    payload[47:32] = ncb[15:0];
+    payload[63:48] = fill_start[15:0];
+    payload[79:64] = fill_end[15:0];
+    return payload;
+  endfunction
+
+  // Start of a redundancy version among the positions that are not fillers,
+  // from k0 of 38.212 table 5.4.2.1-2
+  function automatic int start_index(input logic [127:0] payload, input int rv);
+    int numerator [4];
+    int columns;
+    int zc;
+    int ncb;
+    int fill_start;
+    int fill_end;
+    int k0;
+    if (payload[0]) begin
+      numerator = '{0, 13, 25, 43};
+      columns   = 50;
+    end else begin
+      numerator = '{0, 17, 33, 56};
+      columns   = 66;
+    end
+    zc         = payload[24:16];
+    ncb        = payload[47:32];
+    fill_start = payload[63:48];
+    fill_end   = payload[79:64];
+    k0 = (numerator[rv] * ncb / (columns * zc)) * zc;
+    if (k0 < fill_start) return k0;
+    if (k0 < fill_end) return fill_start;
+    return k0 - (fill_end - fill_start);
+  endfunction
+
+  // Read-out of one repetition of constant rows at weight 1 into a cleared
+  // buffer, as the set of payload serves it
+  task automatic expect_constant_block(input logic [127:0] payload, input int e, input int qm, input int rv,
+                                       input int row_value [8]);
+    logic [159:0] word;
+    int           sums [];
+    int           ncb;
+    int           fill_start;
+    int           fill_end;
+    int           words;
+    ncb        = payload[47:32];
+    fill_start = payload[63:48];
+    fill_end   = payload[79:64];
+    words      = (ncb + 15) / 16;
+    sums = new[ncb];
+    foreach (sums[q]) sums[q] = 0;
+    add_constant_repetition(sums, e, qm, start_index(payload, rv), ncb - (fill_end - fill_start),
+                            fill_start, fill_end - fill_start, row_value);
+    for (int w = 0; w < words; w++) begin
+      word = '0;
+      word[159:152] = RECORD_OUT;
+      word[144]     = (w == words - 1);
+      for (int i = 0; i < 16; i++) begin
+        int q;
+        q = 16 * w + i;
+        if (q < ncb) begin
+          word[128 + i]    = 1'b1;
+          word[8 * i +: 8] = (q >= fill_start && q < fill_end) ? 8'h7f : sums[q][7:0];
+        end
+      end
+      expected_words.push_back(word);
+      expected_record.push_back(w);
+      expected_case.push_back(case_name);
+      outputs_passed++;
+    end
+  endtask
+
+  task automatic write_config_registers(input logic [127:0] payload, input string what);
+    apb_write(ADDRESS_BASE_GRAPH, {31'd0, payload[0]},     1'b0, what);
+    apb_write(ADDRESS_LIFT_SIZE,  {23'd0, payload[24:16]}, 1'b0, what);
+    apb_write(ADDRESS_NCB,        {16'd0, payload[47:32]}, 1'b0, what);
+    apb_write(ADDRESS_FILL_START, {16'd0, payload[63:48]}, 1'b0, what);
+    apb_write(ADDRESS_FILL_END,   {16'd0, payload[79:64]}, 1'b0, what);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // First access after an APB reset
+  // --------------------------------------------------------------------------
+
+  // An APB reset of the given cycles with one access. The pin moves between
+  // edges, and E1 to E3 are the edges after it rises. With during_reset the
+  // setup phase starts at the last edge that sees the pin low, so the access
+  // phase waits with apb_pready 0 and ends at E4. Otherwise the setup phase
+  // is the cycle from E3 to E4, the first after the reset ends.
+  task automatic access_after_apb_reset(input int cycles, input bit during_reset, input bit write,
+                                        input logic [11:0] address, input logic [31:0] data, input string what,
+                                        output logic [31:0] read_data, output bit error);
+    int edge_index;
+    while (apb_lock) @(posedge apb_pclk);
+    apb_lock = 1'b1;
+
+    // pin low
+    @(negedge apb_pclk);
+    apb_presetn = 1'b0;
+    repeat (cycles) @(posedge apb_pclk);
+    if (during_reset) begin
+      apb_psel    <= 1'b1;
+      apb_penable <= 1'b0;
+      apb_pwrite  <= write;
+      apb_paddr   <= address;
+      apb_pwdata  <= data;
+    end
+    @(negedge apb_pclk);
+    apb_presetn = 1'b1;
+
+    if (during_reset) begin
+      // access phase from E1, waiting for apb_pready
+      @(posedge apb_pclk);
+      apb_penable <= 1'b1;
+      edge_index = 1;
+      forever begin
+        @(negedge apb_pclk);
+        if (apb_pready === 1'b1) break;
+        if (edge_index > RESET_EDGE + 8) begin
+          report_error($sformatf("%s: apb_pready stayed low after the APB reset", what));
+          break;
+        end
+        @(posedge apb_pclk);
+        edge_index++;
+      end
+      if (edge_index != RESET_EDGE)
+        report_error($sformatf("%s: apb_pready rose at edge E%0d after apb_presetn rose, expected E%0d",
+                               what, edge_index, RESET_EDGE));
+    end else begin
+      // setup phase from E3
+      repeat (RESET_EDGE - 1) @(posedge apb_pclk);
+      @(negedge apb_pclk);
+      if (apb_pready !== 1'b0)
+        report_error($sformatf("%s: apb_pready %b between E2 and E3, expected 0", what, apb_pready));
+      @(posedge apb_pclk);
+      apb_psel    <= 1'b1;
+      apb_penable <= 1'b0;
+      apb_pwrite  <= write;
+      apb_paddr   <= address;
+      apb_pwdata  <= data;
+      @(negedge apb_pclk);
+      if (apb_pready !== 1'b1)
+        report_error($sformatf("%s: apb_pready %b in the setup phase from E3, expected 1", what, apb_pready));
+      @(posedge apb_pclk);
+      apb_penable <= 1'b1;
+      @(negedge apb_pclk);
+      if (apb_pready !== 1'b1)
+        report_error($sformatf("%s: apb_pready %b in the access phase from E4, expected 1", what, apb_pready));
+    end
+    read_data = apb_prdata;
+    error     = apb_pslverr;
+    @(posedge apb_pclk);
+
+    // bus idle, registers at their reset values
+    apb_psel    <= 1'b0;
+    apb_penable <= 1'b0;
+    @(negedge apb_pclk);
+    if (apb_pslverr !== 1'b0)
+      report_error($sformatf("%s: apb_pslverr %b in the cycle after the access phase", what, apb_pslverr));
+    shadow_base_graph = 32'd0;
+    shadow_lift_size  = LIFT_SIZE_RESET;
+    shadow_ncb        = NCB_RESET;
+    shadow_fill_start = 32'd0;
+    shadow_fill_end   = 32'd0;
+    shadow_irq_enable = 11'd0;
+    readouts_since_apb_reset = 0;
+    apb_lock = 1'b0;
+  endtask
+
+  // The core holds set A pending through four APB resets, each with one
+  // access: a read of STATUS, then a COMMIT, each in the first cycle after
+  // the reset and started inside it. STATUS must show the core's levels,
+  // every COMMIT is refused, and set A serves the next block.
+  task automatic run_apb_reset_first_access();
+    localparam logic [31:0] STATUS_PENDING = STATUS_CORE_READY | STATUS_CONFIG_WAITING;
+    logic [127:0] set_a;
+    logic [31:0]  status;
+    logic [31:0]  value;
+    bit           error;
+    bit           commit;
+    bit           during_reset;
+    int           cycles;
+    int           row_value [8];
+    string        kind;
+    string        place;
+    string        what;
+
+    case_name = "apb_reset_first_access";
+    row_value = '{9, 10, 11, 12, 0, 0, 0, 0};
+
+    // set A pending (base graph 2, Zc 15, Ncb 750, fillers 90 to 119)
+    set_a = config_payload(1, 15, 750, 90, 120);
+    wait_status(STATUS_COMMIT_BUSY | STATUS_CONFIG_WAITING, 32'd0, "set A idle handshake", status);
+    write_config(set_a, 1'b0, "set A");
+    wait_status(32'h3f, STATUS_PENDING | STATUS_CONFIG_VALID, "set A pending", status);
+
+    // accesses across the resets
+    for (int access = 0; access < 4 && !finished; access++) begin
+      commit       = (access >= 2);
+      during_reset = access[0];
+      cycles       = (access == 1 || access == 2) ? 3 : 2;
+      kind         = "STATUS read";
+      place        = "in the first cycle after";
+      if (commit) kind = "COMMIT";
+      if (during_reset) place = "started during";
+      what = $sformatf("%s %s an APB reset of %0d cycles, set A pending", kind, place, cycles);
+      access_after_apb_reset(cycles, during_reset, commit, commit ? ADDRESS_CONTROL : ADDRESS_STATUS,
+                             {31'd0, commit}, what, value, error);
+      if (commit) begin
+        if (error !== 1'b1)
+          report_error($sformatf("%s: PSLVERR %b, expected 1, since a COMMIT is refused while CONFIG_WAITING is 1",
+                                 what, error));
+        expect_refused(32'd0, what);
+        wait_status(STATUS_COMMIT_BUSY, 32'd0, {what, ", handshake idle"}, status);
+        if (status !== STATUS_PENDING)
+          report_error($sformatf("%s: STATUS %h after it, expected %h with nothing committed and set A still pending",
+                                 what, status, STATUS_PENDING));
+      end else begin
+        if (error) report_error($sformatf("%s: answered with PSLVERR", what));
+        if (value !== STATUS_PENDING)
+          report_error($sformatf("%s: STATUS %h, expected %h, since the APB reset leaves CORE_READY and CONFIG_WAITING as the core holds them",
+                                 what, value, STATUS_PENDING));
+        apb_expect(ADDRESS_STATUS, STATUS_PENDING, {what, ", STATUS read next"});
+      end
+    end
+
+    // set A serves the next block, RV 2
+    desc_queue.push_back(descriptor_word(64, 2, 4, 16, 1'b1, 1'b1));
+    desc_pushed++;
+    push_beats(4, constant_row_beat(4, row_value), 1'b1);
+    expect_constant_block(set_a, 64, 4, 2, row_value);
+    check_events(EVENT_BLOCK_DONE, "block after the APB resets, on set A");
+    wait_status(32'h3f, STATUS_CORE_READY, "set A taken by the block after the APB resets", status);
+    repeat (QUIET_CYCLES) @(posedge clk);
+    if (outputs_seen != expected_words.size())
+      report_error($sformatf("apb_reset_first_access: %0d soft-bit words seen, %0d expected",
+                             outputs_seen, expected_words.size()));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // COMMIT during an abandon sweep
+  // --------------------------------------------------------------------------
+
+  // Core cycle of the edge after which both input readies first show level
+  task automatic wait_readies(input bit level, input int limit, input string what, output longint cycle);
+    int edges;
+    edges = 0;
+    forever begin
+      @(posedge clk);
+      @(negedge clk);
+      edges++;
+      if (llr_tready === level && desc_ready === level) break;
+      if (edges >= limit) begin
+        report_error($sformatf("%s: llr_tready %b and desc_ready %b, not both %b within %0d cycles",
+                               what, llr_tready, desc_ready, level, limit));
+        break;
+      end
+    end
+    cycle = core_cycle;
+  endtask
+
+  // Set A is active on an open block and set B is written. A FIRST and LAST
+  // descriptor abandons the block, and B is committed at a point of the
+  // sweep. The FIRST was processed before the capture, so its block keeps A
+  // and B stays pending for the following FIRST. The beats of the
+  // abandoning block are held until STATUS has been read after the sweep.
+  task automatic run_abandon_commit();
+    localparam int POINTS = 8;
+    localparam logic [31:0] STATUS_HANDSHAKE = STATUS_COMMIT_BUSY | STATUS_CONFIG_WAITING | STATUS_CONFIG_VALID
+                                               | STATUS_CORE_READY;
+    int           point [POINTS];
+    logic [127:0] set_a;
+    logic [127:0] set_b;
+    int           open_row [8];
+    int           abandon_row [8];
+    int           next_row [8];
+    logic [31:0]  status;
+    logic [31:0]  value;
+    logic [31:0]  unused;
+    longint       fall;
+    longint       rise;
+    longint       commit_at;
+    longint       abandoned_at;
+    int           after_abandoned;
+    string        what;
+
+    case_name   = "abandon_commit";
+    point       = '{12, 35, 59, 99, 126, 152, 172, 198};
+    open_row    = '{1, 2, 0, 0, 0, 0, 0, 0};
+    abandon_row = '{3, 5, 7, 9, 0, 0, 0, 0};
+    next_row    = '{4, 6, 8, 10, 0, 0, 0, 0};
+
+    // A: base graph 2, Zc 15, Ncb 750, fillers 90 to 119. B: base graph 2,
+    // Zc 16, Ncb 800, fillers 100 to 139.
+    set_a = config_payload(1, 15, 750, 90, 120);
+    set_b = config_payload(1, 16, 800, 100, 140);
+    after_abandoned = 0;
+
+    for (int p = 0; p < POINTS && !finished; p++) begin
+      what = $sformatf("COMMIT %0d cycles into the abandon sweep", point[p]);
+
+      // set A pending
+      wait_status(STATUS_COMMIT_BUSY | STATUS_CONFIG_WAITING, 32'd0, {what, ": idle handshake"}, status);
+      write_config(set_a, 1'b0, {what, ": set A"});
+      wait_status(STATUS_COMMIT_BUSY | STATUS_CONFIG_WAITING, STATUS_CONFIG_WAITING, {what, ": set A captured"}, status);
+
+      // block opened on set A
+      desc_queue.push_back(descriptor_word(32, 0, 2, 16, 1'b1, 1'b0));
+      desc_pushed++;
+      push_beats(2, constant_row_beat(2, open_row), 1'b0);
+      wait_traffic();
+      wait_status(STATUS_COMMIT_BUSY | STATUS_CONFIG_WAITING | STATUS_BLOCK_OPEN, STATUS_BLOCK_OPEN,
+                  {what, ": block open on set A"}, status);
+
+      // set B written
+      write_config_registers(set_b, {what, ": set B"});
+
+      // abandoning FIRST, RV 2
+      bus_acquire();
+      desc_queue.push_back(descriptor_word(64, 2, 4, 16, 1'b1, 1'b1));
+      desc_pushed++;
+      wait_readies(1'b0, 400, {what, ": sweep start"}, fall);
+
+      // EVENT while the point is more than one read away, then the COMMIT
+      abandoned_at = -1;
+      @(posedge apb_pclk);
+      while (core_cycle < fall + point[p]) begin
+        if (abandoned_at < 0 && core_cycle + apb_in_core(2) < fall + point[p]) begin
+          timed_transfer(1'b0, ADDRESS_EVENT, 32'd0, 1'b0, {what, ": EVENT"}, value);
+          if (value[6]) abandoned_at = core_cycle - fall;
+        end else begin
+          apb_psel    <= 1'b0;
+          apb_penable <= 1'b0;
+          @(posedge apb_pclk);
+        end
+      end
+      commit_at = core_cycle - fall;
+      timed_transfer(1'b1, ADDRESS_CONTROL, 32'd1, 1'b0, {what, ": COMMIT of set B"}, unused);
+      bus_release(what);
+      if (abandoned_at >= 0) after_abandoned++;
+
+      // B pending once the sweep is over
+      wait_readies(1'b1, SWEEP_CYCLES + RECAPTURE_CYCLES, {what, ": sweep end"}, rise);
+      note($sformatf("%s: readies low for %0d cycles, COMMIT setup phase at cycle %0d, ABANDONED %s",
+                     what, rise - fall, commit_at,
+                     (abandoned_at < 0) ? "not read before it" : $sformatf("read at cycle %0d", abandoned_at)));
+      repeat (EVENT_SETTLE_CYCLES) @(posedge clk);
+      wait_status(STATUS_COMMIT_BUSY, 32'd0, {what, ": capture"}, status);
+      if ((status & STATUS_HANDSHAKE) !== (STATUS_CONFIG_WAITING | STATUS_CONFIG_VALID | STATUS_CORE_READY))
+        report_error($sformatf("%s: STATUS %h after the sweep, expected CONFIG_WAITING with set B pending, since the abandoning FIRST was processed before the capture",
+                               what, status));
+
+      // abandoning block read out on set A
+      push_beats(4, constant_row_beat(4, abandon_row), 1'b1);
+      expect_constant_block(set_a, 64, 4, 2, abandon_row);
+      check_events(EVENT_ABANDONED | EVENT_BLOCK_DONE, {what, ": abandoning block on set A"});
+      wait_status(STATUS_COMMIT_BUSY, 32'd0, {what, ": after the read-out"}, status);
+      if (!(status & STATUS_CONFIG_WAITING))
+        report_error($sformatf("%s: STATUS %h after the abandoning block, expected CONFIG_WAITING with set B pending",
+                               what, status));
+
+      // following FIRST on set B, RV 3
+      desc_queue.push_back(descriptor_word(64, 3, 4, 16, 1'b1, 1'b1));
+      desc_pushed++;
+      push_beats(4, constant_row_beat(4, next_row), 1'b1);
+      expect_constant_block(set_b, 64, 4, 3, next_row);
+      check_events(EVENT_BLOCK_DONE, {what, ": following block on set B"});
+      wait_status(STATUS_COMMIT_BUSY | STATUS_CONFIG_WAITING, 32'd0, {what, ": set B taken by the following FIRST"}, status);
+    end
+
+    // reach
+    note($sformatf("abandon_commit: %0d of %0d COMMITs came after ABANDONED was read", after_abandoned, POINTS));
+    if (!finished && after_abandoned == 0)
+      report_error("abandon_commit: no COMMIT came after ABANDONED could be read in EVENT");
+    repeat (QUIET_CYCLES) @(posedge clk);
+    if (outputs_seen != expected_words.size())
+      report_error($sformatf("abandon_commit: %0d soft-bit words seen, %0d expected", outputs_seen, expected_words.size()));
+  endtask
+
 
   // --------------------------------------------------------------------------
   // Main sequence
@@ -2794,6 +3183,8 @@
       "idle":      run_idle();
       "event_clear": run_event_clear();
       "length_check": run_length_check();
+      "apb_reset_first_access": run_apb_reset_first_access();
+      "abandon_commit": run_abandon_commit();
       "registers": begin
         run_registers();
 
@@ -2815,6 +3206,17 @@
           run_case(case_list[i]);
           if (finished) break;
         end
+
+        // The sign-off allows twelve bench runs, so the apb_reset and abandon
+        // runs carry the handshake tests of their own reset and sweep.
+        if (!finished && test_name == "apb_reset") begin
+          reset_both();
+          run_apb_reset_first_access();
+        end
+        if (!finished && test_name == "abandon") begin
+          reset_both();
+          run_abandon_commit();
+        end
       end
       default:
         report_error($sformatf("unknown run +test=%s", test_name));
