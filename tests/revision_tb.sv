// ----------------------------------------------------------------------------
// revision_tb.sv : ID register read after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module revision_tb;

  localparam real CORE_HALF_NS    = 0.452;
  localparam real APB_HALF_NS     = 5.0;
  localparam real CORE_RELEASE_NS = 6.0;
  localparam real RESET_NS        = 200.0;
  localparam real AFTER_RESET_NS  = 200.0;
  localparam real TIMEOUT_NS      = 5000.0;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  // Data inputs stay unknown, as in the reset check, so the read shows only
  // what the ID path itself drives.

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

  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #3.217;
    forever #(APB_HALF_NS) apb_pclk = ~apb_pclk;
  end

  // --------------------------------------------------------------------------
  // APB read
  // --------------------------------------------------------------------------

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
    logic [31:0] value;
    bit done;

    // both domains in reset, core released first
    #(CORE_RELEASE_NS);
    rst_n = 1'b1;
    #(RESET_NS - CORE_RELEASE_NS);
    apb_presetn = 1'b1;
    #(AFTER_RESET_NS);

    apb_read(12'h000, value, done);
    $display("REVISION read ID %h ready %0d", value, done);
    $finish;
  end

  initial begin : watchdog
    #(TIMEOUT_NS);
    $display("REVISION timeout at %0.1f ns", $realtime);
    $finish;
  end

endmodule
