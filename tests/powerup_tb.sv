// ----------------------------------------------------------------------------
// powerup_tb.sv : commit after a late APB reset at power-up
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module powerup_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_CONTROL     = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h008;
  localparam logic [11:0] ADDRESS_BASE_GRAPH  = 12'h00C;
  localparam logic [11:0] ADDRESS_LIFT_SIZE   = 12'h010;
  localparam logic [11:0] ADDRESS_NCB         = 12'h014;
  localparam logic [11:0] ADDRESS_FILL_START  = 12'h018;
  localparam logic [11:0] ADDRESS_FILL_END    = 12'h01C;
  localparam logic [11:0] ADDRESS_EVENT       = 12'h020;
  localparam logic [11:0] ADDRESS_BLOCK_COUNT = 12'h028;

  localparam logic [5:0] STATUS_COMMIT_BUSY    = 6'h01;
  localparam logic [5:0] STATUS_CONFIG_WAITING = 6'h02;
  localparam logic [5:0] STATUS_CONFIG_VALID   = 6'h04;
  localparam logic [5:0] STATUS_CORE_READY     = 6'h08;
  localparam logic [5:0] STATUS_BLOCK_OPEN     = 6'h10;
  localparam logic [5:0] STATUS_READOUT        = 6'h20;

  localparam logic [10:0] EVENT_BLOCK_DONE = 11'h080;
  localparam logic [10:0] EVENT_LATE       = 11'h400;

  localparam real APB_PERIOD_NS = 10.0;

  // Power-up order: apb_presetn falls 20 APB cycles after rst_n rises, the
  // latest the interface allows, and is held low for the minimum of two.
  localparam int  APB_FALL_CYCLES  = 20;
  localparam int  APB_LOW_CYCLES   = 2;
  localparam int  LEAD_CYCLES      = 24;
  localparam int  SETUP_WRITES     = 6;

  // The APB side still serves accesses in the two edges after its pin falls,
  // so a commit can raise its request up to 22 cycles after rst_n rises.
  localparam int  LAST_OFFSET      = 22;

  // Configuration left in the COMMITTED copy by the early commit, and the
  // one committed after power-up. Their buffer lengths differ, so a block
  // served by the early set reads out twice as many words.
  localparam int  EARLY_LIFT_SIZE  = 4;
  localparam int  EARLY_NCB        = 128;
  localparam int  LATE_LIFT_SIZE   = 2;
  localparam int  LATE_NCB         = 64;

  // One repetition: FIRST and LAST, E = 32 at QPSK, weight 1.0, RV 0
  localparam int          BLOCK_E      = 32;
  localparam logic [63:0] BLOCK_DESC   = (64'd1 << 33) | (64'd1 << 32) | (64'd16 << 26) | (64'd2 << 22) | 64'd32;
  localparam int          BLOCK_BEATS  = 2;
  localparam int          BLOCK_WORDS  = LATE_NCB / 16;

  // Waits
  localparam int  APB_WAIT_LIMIT     = 16;
  localparam int  STATUS_POLL_LIMIT  = 60;
  localparam int  CORE_WAIT_LIMIT    = 4000;
  localparam real WATCHDOG_TRIAL_NS  = 6000.0;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic [127:0] llr_tdata   = '0;
  logic         llr_tvalid  = 1'b0;
  wire          llr_tready;
  logic         llr_tlast   = 1'b0;
  logic [63:0]  desc_data   = '0;
  logic         desc_valid  = 1'b0;
  wire          desc_ready;
  wire  [127:0] soft_tdata;
  wire  [15:0]  soft_tkeep;
  wire          soft_tlast;
  wire          soft_tvalid;
  logic         soft_tready = 1'b1;
  logic         apb_pclk    = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  logic         scan_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = '0;
  wire  [7:0]   scan_out;

  harq_combiner dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .llr_tdata   (llr_tdata),
    .llr_tvalid  (llr_tvalid),
    .llr_tready  (llr_tready),
    .llr_tlast   (llr_tlast),
    .desc_data   (desc_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .soft_tdata  (soft_tdata),
    .soft_tkeep  (soft_tkeep),
    .soft_tlast  (soft_tlast),
    .soft_tvalid (soft_tvalid),
    .soft_tready (soft_tready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real period_ns = 0.8138;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.217;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  // --------------------------------------------------------------------------
  // Run state and reporting
  // --------------------------------------------------------------------------

  int    first_offset = 0;
  int    last_offset  = LAST_OFFSET;
  int    phase_steps  = 0;
  int    error_count  = 0;
  int    error_limit  = 1000;
  int    trial_lines  = 4;
  int    trial_errors = 0;
  int    trials_run   = 0;
  int    trials_failed = 0;
  int    trial_offset = 0;
  int    trial_phase  = 0;
  bit    finished     = 1'b0;
  string failed_list  = "";

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("%0d of %0d trials failed%s", trials_failed, trials_run,
             (trials_failed > 0) ? {" (offset/phase):", failed_list} : "");
    if (error_count == 0 && trials_run > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("powerup_tb: %0d check(s) failed", error_count);
      $finish;
    end
  endtask

  task automatic report_error(input string message);
    if (finished) return;
    error_count++;
    trial_errors++;
    if (trial_errors <= trial_lines)
      $display("ERROR [offset %0d, phase %0d, %0.3f ns] %s", trial_offset, trial_phase, $realtime, message);
    if (error_count >= error_limit) begin
      $display("error limit reached");
      finish_run();
    end
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  // Called just after a rising apb_pclk edge. With no wait state the access
  // completes at the second edge after the call.

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input int wait_limit, output logic [31:0] read_data, output bit error,
                            output bit served);
    int waits;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waits  = 0;
    served = 1'b1;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > wait_limit) begin
        served = 1'b0;
        break;
      end
      @(posedge apb_pclk);
    end
    read_data = apb_prdata;
    error     = (apb_pslverr !== 1'b0);
    @(posedge apb_pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit served;
    apb_access(1'b0, address, 32'd0, APB_WAIT_LIMIT, value, error, served);
    if (!served) report_error($sformatf("read of %h: apb_pready stayed low", address));
    else if (error) report_error($sformatf("read of %h answered with PSLVERR", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] unused;
    bit error;
    bit served;
    apb_access(1'b1, address, value, APB_WAIT_LIMIT, unused, error, served);
    if (!served) report_error($sformatf("%s: write of %h to %h: apb_pready stayed low", what, value, address));
    else if (error) report_error($sformatf("%s: write of %h to %h refused with PSLVERR", what, value, address));
  endtask

  task automatic write_config(input int lift_size, input int ncb, input string what);
    apb_write(ADDRESS_BASE_GRAPH, 32'd1, what);
    apb_write(ADDRESS_LIFT_SIZE, lift_size, what);
    apb_write(ADDRESS_NCB, ncb, what);
    apb_write(ADDRESS_FILL_START, 32'd0, what);
    apb_write(ADDRESS_FILL_END, 32'd0, what);
  endtask

  // Polls STATUS until the bits under the mask match; false on a time-out
  task automatic poll_status(input logic [5:0] mask, input logic [5:0] value, input string what,
                             output logic [31:0] status);
    for (int poll = 0; poll < STATUS_POLL_LIMIT; poll++) begin
      apb_read(ADDRESS_STATUS, status);
      if ((status[5:0] & mask) === value) return;
    end
    report_error($sformatf("%s: STATUS %h never matched %h under mask %h", what, status, value, mask));
  endtask

  task automatic poll_event(input logic [10:0] bits, input string what, output logic [31:0] events);
    for (int poll = 0; poll < STATUS_POLL_LIMIT; poll++) begin
      apb_read(ADDRESS_EVENT, events);
      if ((events[10:0] & bits) === bits) return;
    end
    report_error($sformatf("%s: EVENT %h never showed %h", what, events, bits));
  endtask

  // --------------------------------------------------------------------------
  // Power-up with an early commit
  // --------------------------------------------------------------------------
  // The APB domain leaves reset early and commits, and the access phase of
  // COMMIT ends one APB edge before the offset, so its request rises about
  // offset APB cycles after rst_n. rst_n rises half a core period plus the
  // phase in core periods after an APB edge, which moves the request
  // against the core's sweep in steps of one core cycle.

  task automatic power_up(input int offset, input real phase_ns);
    logic [31:0] unused;
    bit error;
    bit served;

    @(posedge apb_pclk);
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    desc_valid  <= 1'b0;
    llr_tvalid  <= 1'b0;

    fork
      begin : pins
        repeat (LEAD_CYCLES) @(posedge apb_pclk);
        #(phase_ns);
        rst_n = 1'b1;
        #(APB_FALL_CYCLES * APB_PERIOD_NS);
        apb_presetn = 1'b0;
        #(APB_LOW_CYCLES * APB_PERIOD_NS);
        apb_presetn = 1'b1;
      end
      begin : early_commit
        repeat (LEAD_CYCLES + offset - 2 * SETUP_WRITES - 6) @(posedge apb_pclk);
        apb_presetn <= 1'b1;
        repeat (5) @(posedge apb_pclk);
        for (int step = 0; step < SETUP_WRITES; step++) begin
          case (step)
            0: apb_access(1'b1, ADDRESS_BASE_GRAPH, 32'd1, 0, unused, error, served);
            1: apb_access(1'b1, ADDRESS_LIFT_SIZE, EARLY_LIFT_SIZE, 0, unused, error, served);
            2: apb_access(1'b1, ADDRESS_NCB, EARLY_NCB, 0, unused, error, served);
            3: apb_access(1'b1, ADDRESS_FILL_START, 32'd0, 0, unused, error, served);
            4: apb_access(1'b1, ADDRESS_FILL_END, 32'd0, 0, unused, error, served);
            default: apb_access(1'b1, ADDRESS_CONTROL, 32'd1, 0, unused, error, served);
          endcase
          if (!served || error)
            report_error($sformatf("early write %0d was not served without wait and error (served %b, PSLVERR %b)",
                                   step, served, error));
        end
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Core ports
  // --------------------------------------------------------------------------

  int          soft_words   = 0;
  int          soft_lasts   = 0;
  int          soft_unknown = 0;
  int          soft_histogram [int];
  logic [15:0] soft_keep_seen = 16'hffff;

  always @(posedge clk) begin
    if (soft_tvalid === 1'b1 && soft_tready === 1'b1) begin
      soft_words++;
      if (soft_tlast === 1'b1) soft_lasts++;
      soft_keep_seen &= soft_tkeep;
      for (int lane = 0; lane < 16; lane++) begin
        if ($isunknown(soft_tdata[8*lane +: 8])) soft_unknown++;
        else soft_histogram[$signed(soft_tdata[8*lane +: 8])]++;
      end
    end
  end

  task automatic send_descriptor(output bit taken);
    taken = 1'b0;
    @(posedge clk);
    desc_data  <= BLOCK_DESC;
    desc_valid <= 1'b1;
    for (int cycle = 0; cycle < CORE_WAIT_LIMIT; cycle++) begin
      @(posedge clk);
      if (desc_ready === 1'b1) begin
        taken = 1'b1;
        break;
      end
    end
    desc_valid <= 1'b0;
  endtask

  task automatic send_beats(output int beats);
    beats = 0;
    @(posedge clk);
    for (int cycle = 0; cycle < CORE_WAIT_LIMIT && beats < BLOCK_BEATS; cycle++) begin
      for (int lane = 0; lane < 16; lane++) llr_tdata[8*lane +: 8] <= 16 * beats + lane + 1;
      llr_tvalid <= 1'b1;
      llr_tlast  <= (beats == BLOCK_BEATS - 1);
      @(posedge clk);
      if (llr_tready === 1'b1) beats++;
    end
    llr_tvalid <= 1'b0;
    llr_tlast  <= 1'b0;
  endtask

  // The block writes positions 0 to E - 1 once each with weight 1.0, so the
  // read-out holds LLRs 1 to E once each and zero elsewhere, in any order.
  task automatic check_readout();
    int expected;
    for (int cycle = 0; cycle < CORE_WAIT_LIMIT && soft_lasts == 0; cycle++) @(posedge clk);
    repeat (8) @(posedge clk);
    if (soft_words != BLOCK_WORDS || soft_lasts != 1)
      report_error($sformatf("read-out gave %0d words and %0d with soft_tlast, expected %0d and 1",
                             soft_words, soft_lasts, BLOCK_WORDS));
    if (soft_unknown != 0)
      report_error($sformatf("read-out holds %0d unknown soft bits", soft_unknown));
    if (soft_keep_seen !== 16'hffff)
      report_error($sformatf("read-out cleared soft_tkeep bits %h", ~soft_keep_seen));
    foreach (soft_histogram[value]) begin
      if (value == 0) expected = 16 * BLOCK_WORDS - BLOCK_E;
      else if (value >= 1 && value <= BLOCK_E) expected = 1;
      else expected = 0;
      if (soft_histogram[value] != expected)
        report_error($sformatf("read-out holds soft bit %0d %0d times, expected %0d",
                               value, soft_histogram[value], expected));
    end
    for (int value = 1; value <= BLOCK_E; value++)
      if (!soft_histogram.exists(value))
        report_error($sformatf("read-out lacks soft bit %0d", value));
  endtask

  // --------------------------------------------------------------------------
  // One trial
  // --------------------------------------------------------------------------

  task automatic run_trial(input int offset, input int phase);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] count;
    bit          taken;
    int          beats;

    trial_offset = offset;
    trial_phase  = phase;
    trial_errors = 0;
    soft_words   = 0;
    soft_lasts   = 0;
    soft_unknown = 0;
    soft_keep_seen = 16'hffff;
    soft_histogram.delete();

    power_up(offset, (phase + 0.5) * period_ns);

    // State after power-up
    repeat (3) @(posedge apb_pclk);
    poll_status(STATUS_CORE_READY, STATUS_CORE_READY, "CORE_READY after power-up", status);
    if (status[5:0] !== STATUS_CORE_READY)
      report_error($sformatf("STATUS after power-up is %h, expected %h (CONFIG_WAITING %b, COMMIT_BUSY %b, CONFIG_VALID %b)",
                             status, STATUS_CORE_READY, status[1], status[0], status[2]));
    apb_read(ADDRESS_EVENT, events);
    if (events[10:0] !== 11'h000)
      report_error($sformatf("EVENT after power-up is %h, expected 0", events));

    // Commit after power-up
    write_config(LATE_LIFT_SIZE, LATE_NCB, "configuration after power-up");
    apb_write(ADDRESS_CONTROL, 32'd1, "COMMIT after power-up");
    poll_status(STATUS_COMMIT_BUSY | STATUS_CONFIG_WAITING | STATUS_CONFIG_VALID,
                STATUS_CONFIG_WAITING | STATUS_CONFIG_VALID, "capture of the commit", status);

    // One code block
    fork
      send_descriptor(taken);
      send_beats(beats);
    join
    if (!taken) report_error("descriptor was not taken");
    if (beats != BLOCK_BEATS) report_error($sformatf("%0d of %0d beats taken", beats, BLOCK_BEATS));
    check_readout();

    poll_status(STATUS_CONFIG_WAITING | STATUS_BLOCK_OPEN | STATUS_READOUT | STATUS_COMMIT_BUSY, 6'h00,
                "CONFIG_WAITING cleared by the block", status);
    poll_event(EVENT_BLOCK_DONE, "block done", events);
    if ((events[10:0] & ~(EVENT_BLOCK_DONE | EVENT_LATE)) !== 11'h000)
      report_error($sformatf("EVENT after the block is %h, expected BLOCK_DONE alone", events));
    apb_read(ADDRESS_BLOCK_COUNT, count);
    if (count[15:0] !== 16'd1)
      report_error($sformatf("BLOCK_COUNT after the block is %0d, expected 1", count[15:0]));

    // A later commit
    apb_write(ADDRESS_CONTROL, 32'd1, "second COMMIT");
    poll_status(STATUS_COMMIT_BUSY | STATUS_CONFIG_WAITING, STATUS_CONFIG_WAITING, "capture of the second commit", status);

    trials_run++;
    if (trial_errors > 0) begin
      trials_failed++;
      failed_list = {failed_list, $sformatf(" %0d/%0d", offset, phase)};
    end
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  initial begin : main
    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("trial_lines=%d", trial_lines));
    #0;
    phase_steps = $rtoi(APB_PERIOD_NS / period_ns + 0.5);
    void'($value$plusargs("phase_steps=%d", phase_steps));
    if (phase_steps < 1) phase_steps = 1;
    $display("power-up sweep: clk period %0.4f ns, offsets %0d to %0d APB cycles, %0d phases of one clk period each",
             period_ns, first_offset, last_offset, phase_steps);
    for (int offset = first_offset; offset <= last_offset; offset++)
      for (int phase = 0; phase < phase_steps; phase++)
        run_trial(offset, phase);
    finish_run();
  end

  initial begin : watchdog
    #1;
    #((last_offset - first_offset + 1) * (phase_steps + 1) * WATCHDOG_TRIAL_NS);
    report_error("watchdog: the sweep did not end in time");
    finish_run();
  end

endmodule
