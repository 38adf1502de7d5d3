// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shifts a pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b1;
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
  logic         soft_tready = 1'b0;
  logic         apb_pclk    = 1'b0;
  logic         apb_presetn = 1'b1;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  logic         scan_mode   = 1'b1;
  logic         scan_en     = 1'b1;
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
  // Pattern
  // --------------------------------------------------------------------------

  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] state;
    state = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b) ^ (index * 32'hc2b2_ae35);
    state = state ^ (state >> 15);
    state = state * 32'h2c1b_3c6d;
    state = state ^ (state >> 12);
    state = state * 32'h297a_2d39;
    state = state ^ (state >> 15);
    return state[7];
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int  length [CHAINS];
  int  invert [CHAINS];
  int  errors [CHAINS];
  int  first_error [CHAINS];
  int  pattern_bits = 96;
  real period_ns = 10.0;

  initial begin : shift
    int cycles;
    int index;
    bit missing;
    logic expected;

    missing = 1'b0;
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) missing = 1'b1;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) missing = 1'b1;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    if (missing) begin
      $display("SCAN FAIL: +lengthN and +invertN are needed for every chain");
      $finish;
    end

    cycles = pattern_bits;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] + pattern_bits > cycles) cycles = length[chain] + pattern_bits;

    // Both clocks rise together, as the tester drives them in shift. The
    // last flop of a chain of length L shows bit k after edge k + L - 1.
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edge_count < pattern_bits ? pattern_bit(chain, edge_count) : 1'b0;
      #(period_ns / 2.0);
      clk      = 1'b1;
      apb_pclk = 1'b1;
      #(period_ns / 2.0);
      clk      = 1'b0;
      apb_pclk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = edge_count - length[chain] + 1;
        if (index >= 0 && index < pattern_bits) begin
          expected = pattern_bit(chain, index) ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = index;
          end
        end
      end
    end

    // result
    missing = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d errors %0d first_error %0d",
               chain, length[chain], errors[chain], first_error[chain]);
      if (errors[chain] != 0) missing = 1'b1;
    end
    if (missing) $display("SCAN FAIL");
    else         $display("SCAN PASS");
    $finish;
  end

endmodule
