// ----------------------------------------------------------------------------
// reset_x_tb.sv : control outputs known after reset from an unknown start
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real APB_HALF_NS      = 5.0;
  localparam real CORE_RELEASE_NS  = 6.0;
  localparam real RESET_NS         = 200.0;
  localparam real SETTLE_NS        = 100.0;
  localparam real AFTER_RESET_NS   = 600.0;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  // Every data input stays unknown, and only valids, selects and modes are
  // driven, so no control output may depend on data that no transfer took.

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic [127:0] llr_tdata   = 'x;
  logic         llr_tvalid  = 1'b0;
  wire          llr_tready;
  logic         llr_tlast   = 1'bx;
  logic [63:0]  desc_data   = 'x;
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
  logic         apb_pwrite  = 1'bx;
  logic [11:0]  apb_paddr   = 'x;
  logic [31:0]  apb_pwdata  = 'x;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  logic         scan_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = 'x;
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

  // Half the core period, 0.452 ns unless +core_half_ns gives another grade's
  real core_half_ns = 0.452;

  initial begin
    void'($value$plusargs("core_half_ns=%f", core_half_ns));
    $display("RESET_X core half period %0.4f ns", core_half_ns);
  end

  always #(core_half_ns) clk = ~clk;

  initial begin
    #3.217;
    forever #(APB_HALF_NS) apb_pclk = ~apb_pclk;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // scan_out is left out: in functional mode it shows whichever register ends
  // its chain, which is data, and it carries meaning only while shifting.
  wire [22:0] control = {llr_tready, desc_ready, soft_tvalid, soft_tlast, soft_tkeep,
                         apb_pready, apb_pslverr, apb_irq};

  string names [23] = '{"llr_tready", "desc_ready", "soft_tvalid", "soft_tlast",
                        "soft_tkeep[15]", "soft_tkeep[14]", "soft_tkeep[13]", "soft_tkeep[12]",
                        "soft_tkeep[11]", "soft_tkeep[10]", "soft_tkeep[9]", "soft_tkeep[8]",
                        "soft_tkeep[7]", "soft_tkeep[6]", "soft_tkeep[5]", "soft_tkeep[4]",
                        "soft_tkeep[3]", "soft_tkeep[2]", "soft_tkeep[1]", "soft_tkeep[0]",
                        "apb_pready", "apb_pslverr", "apb_irq"};

  bit        checking = 1'b0;
  int        samples  = 0;
  int        unknown_samples [23];
  realtime   first_unknown [23];

  // sampled at each falling core edge
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < 23; i++) begin
        if ($isunknown(control[22 - i])) begin
          if (unknown_samples[i] == 0) first_unknown[i] = $realtime;
          unknown_samples[i]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  localparam int REGISTERS = 3;

  logic [11:0] register_address [REGISTERS] = '{12'h000, 12'h008, 12'h020};
  string       register_names   [REGISTERS] = '{"ID", "STATUS", "EVENT"};

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    done = 1'b0;
    data = 'x;
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    apb_pwdata  <= 32'd0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        data = apb_prdata;
        done = 1'b1;
        break;
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'bx;
    apb_paddr   <= 'x;
    apb_pwdata  <= 'x;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin : sequence_main
    int failures;
    int register_failures;
    logic [31:0] value;
    bit done;
    for (int i = 0; i < 23; i++) unknown_samples[i] = 0;

    // Both resets from the start, with the clocks running. The core pin
    // rises before the first APB edge, so the core leaves its reset while
    // the APB side still holds its unknown start.
    #(CORE_RELEASE_NS);
    rst_n = 1'b1;
    #(RESET_NS - SETTLE_NS - CORE_RELEASE_NS);
    checking = 1'b1;
    #(SETTLE_NS);
    apb_presetn = 1'b1;
    #(AFTER_RESET_NS);
    checking = 1'b0;

    failures = 0;
    for (int i = 0; i < 23; i++) begin
      if (unknown_samples[i] != 0) begin
        failures++;
        $display("RESET_X unknown %s in %0d of %0d samples, first at %0.3f ns",
                 names[i], unknown_samples[i], samples, first_unknown[i]);
      end
    end
    $display("RESET_X outputs 23 samples %0d unknown %0d", samples, failures);

    // identity, status and events as software reads them first
    register_failures = 0;
    for (int i = 0; i < REGISTERS; i++) begin
      apb_read(register_address[i], value, done);
      $display("RESET_X read %s %h", register_names[i], value);
      if (!done || $isunknown(value)) begin
        register_failures++;
        $display("RESET_X unknown %s read %b%s", register_names[i], value, done ? "" : " with no ready");
      end
    end
    $display("RESET_X registers %0d unknown %0d", REGISTERS, register_failures);

    if (failures == 0 && register_failures == 0) $display("RESET_X PASS");
    else                                          $display("RESET_X FAIL");
    $finish;
  end

endmodule
