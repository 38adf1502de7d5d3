// ----------------------------------------------------------------------------
// engine_forward_tb.sv : combine engine forwarding against a reference model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module engine_forward_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int ENGINES   = 4;
  localparam int ENGINE    = 1;
  localparam int BANK_LOW  = ENGINE;
  localparam int BANK_HIGH = ENGINE + ENGINES;
  localparam int ROWS      = 256;

  localparam int RESET_CYCLES   = 4;
  localparam int DRAIN_CYCLES   = 8;
  localparam int BUSY_LIMIT     = 64;
  localparam int RANDOM_WORDS   = 6000;
  localparam int MISMATCH_LINES = 8;
  localparam int WATCHDOG_CYCLES = 200000;

  // --------------------------------------------------------------------------
  // Engine and its two banks
  // --------------------------------------------------------------------------

  logic           clk         = 1'b0;
  logic           reset       = 1'b1;
  logic           disp_valid  = 1'b0;
  logic [10:0]    disp_addr   = '0;
  logic [127:0]   disp_data   = '0;
  logic [15:0]    disp_mask   = '0;
  wire            ready;
  wire            op_valid;
  wire            op_write;
  wire  [2:0]     op_bank;
  wire  [7:0]     op_row;
  wire  [127:0]   op_wdata;
  wire            busy;
  wire  [1023:0]  bank_rdata;
  wire  [127:0]   rdata_low;
  wire  [127:0]   rdata_high;
  wire            active_low;
  wire            active_high;

  // The engine's other banks are never read, so their data stays unknown.
  genvar bank;
  generate
    for (bank = 0; bank < 8; bank++) begin : rdata_select
      if (bank == BANK_LOW)       assign bank_rdata[128*bank +: 128] = rdata_low;
      else if (bank == BANK_HIGH) assign bank_rdata[128*bank +: 128] = rdata_high;
      else                        assign bank_rdata[128*bank +: 128] = 'x;
    end
  endgenerate

  combine_engine #(
    .INDEX       (ENGINE),
    .NUM_ENGINES (ENGINES)
  ) dut (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .ready       (ready),
    .disp_valid  (disp_valid),
    .disp_addr   (disp_addr),
    .disp_data   (disp_data),
    .disp_mask   (disp_mask),
    .bank_rdata  (bank_rdata),
    .op_valid    (op_valid),
    .op_write    (op_write),
    .op_bank     (op_bank),
    .op_row      (op_row),
    .op_wdata    (op_wdata),
    .busy        (busy)
  );

  bank_port #(
    .INDEX       (BANK_LOW),
    .NUM_ENGINES (ENGINES)
  ) port_low (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .sweep_valid  (1'b0),
    .sweep_row    (8'd0),
    .reader_valid (1'b0),
    .reader_write (1'b0),
    .reader_bank  (3'd0),
    .reader_row   (8'd0),
    .engine_valid (op_valid),
    .engine_write (op_write),
    .engine_bank  (op_bank),
    .engine_row   (op_row),
    .engine_wdata (op_wdata),
    .rdata        (rdata_low),
    .active       (active_low)
  );

  bank_port #(
    .INDEX       (BANK_HIGH),
    .NUM_ENGINES (ENGINES)
  ) port_high (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .sweep_valid  (1'b0),
    .sweep_row    (8'd0),
    .reader_valid (1'b0),
    .reader_write (1'b0),
    .reader_bank  (3'd0),
    .reader_row   (8'd0),
    .engine_valid (op_valid),
    .engine_write (op_write),
    .engine_bank  (op_bank),
    .engine_row   (op_row),
    .engine_wdata (op_wdata),
    .rdata        (rdata_high),
    .active       (active_high)
  );

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  real period_ns = 0.8138;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  string scenario    = "reset";
  int    error_count = 0;
  int    error_limit = 50;
  bit    finished    = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("engine_forward_tb: %0d check(s) failed", error_count);
      $finish;
    end
  endtask

  task automatic report_error(input string message);
    if (finished) return;
    error_count++;
    $display("ERROR [%s, cycle %0d] %s", scenario, cycle, message);
    if (error_count >= error_limit) begin
      $display("error limit reached");
      finish_run();
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  logic [127:0] model [0:2047];

  function automatic bit own_word(input int address);
    return (address % 8 == BANK_LOW) || (address % 8 == BANK_HIGH);
  endfunction

  function automatic logic [7:0] add_saturated(input logic [7:0] stored, input logic [7:0] value);
    int sum;
    sum = $signed(stored) + $signed(value);
    if (sum > 127) sum = 127;
    if (sum < -127) sum = -127;
    return sum[7:0];
  endfunction

  function automatic logic [127:0] combine(input logic [127:0] stored, input logic [127:0] data,
                                           input logic [15:0] mask);
    logic [127:0] result;
    result = stored;
    for (int lane = 0; lane < 16; lane++)
      if (mask[lane]) result[8*lane +: 8] = add_saturated(stored[8*lane +: 8], data[8*lane +: 8]);
    return result;
  endfunction

  function automatic logic [7:0] random_soft_bit();
    int value;
    value = $urandom_range(254);
    return value - 127;
  endfunction

  // The SRAMs have no reset, so both banks start from the same random soft
  // bits as the model. Both are loaded and read through the SRAM model's
  // array, under the instance names of the bank port and its wrapper.
  task automatic preload();
    logic [127:0] word;
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 0; lane < 16; lane++) word[8*lane +: 8] = random_soft_bit();
      port_low.u_sram_bank.u_sram.memory[row] = word;
      model[8 * row + BANK_LOW] = word;
      for (int lane = 0; lane < 16; lane++) word[8*lane +: 8] = random_soft_bit();
      port_high.u_sram_bank.u_sram.memory[row] = word;
      model[8 * row + BANK_HIGH] = word;
    end
  endtask

  task automatic compare_banks();
    logic [127:0] stored;
    int mismatches;
    int address;
    mismatches = 0;
    for (int row = 0; row < ROWS; row++) begin
      for (int side = 0; side < 2; side++) begin
        address = 8 * row + (side ? BANK_HIGH : BANK_LOW);
        stored  = side ? port_high.u_sram_bank.u_sram.memory[row] : port_low.u_sram_bank.u_sram.memory[row];
        for (int lane = 0; lane < 16; lane++) begin
          if (stored[8*lane +: 8] !== model[address][8*lane +: 8]) begin
            mismatches++;
            if (mismatches <= MISMATCH_LINES)
              report_error($sformatf("word %0d byte %0d holds %0d, expected %0d", address, lane,
                                     $signed(stored[8*lane +: 8]), $signed(model[address][8*lane +: 8])));
          end
        end
      end
    end
    if (mismatches > MISMATCH_LINES)
      $display("%0d more soft bits differ", mismatches - MISMATCH_LINES);
  endtask

  // --------------------------------------------------------------------------
  // Word driver
  // --------------------------------------------------------------------------
  // A word waits at least gap cycles after the previous acceptance and is
  // offered only while ready is 1, as the dispatch grants it.

  typedef struct {
    int           address;
    logic [127:0] data;
    logic [15:0]  mask;
    int           gap;
  } word_t;

  word_t  words [$];
  int     last_accept_address [$];
  longint last_accept_cycle [$];
  int     distance_count [int];
  int     scenario_forwards = 0;

  task automatic push(input int address, input logic [127:0] data, input logic [15:0] mask, input int gap = 0);
    word_t word;
    if (!own_word(address)) begin
      report_error($sformatf("word %0d is not in the banks of engine %0d", address, ENGINE));
      return;
    end
    word.address = address;
    word.data    = data;
    word.mask    = mask;
    word.gap     = gap;
    words.push_back(word);
  endtask

  // Same-address distance in cycles to the latest earlier acceptance
  task automatic note_accept(input int address);
    for (int index = last_accept_address.size() - 1; index >= 0; index--) begin
      if (last_accept_address[index] == address) begin
        distance_count[int'(cycle - last_accept_cycle[index])]++;
        if (cycle - last_accept_cycle[index] == 1) scenario_forwards++;
        break;
      end
    end
    last_accept_address.push_back(address);
    last_accept_cycle.push_back(cycle);
    if (last_accept_address.size() > 8) begin
      void'(last_accept_address.pop_front());
      void'(last_accept_cycle.pop_front());
    end
  endtask

  task automatic run_words(input int forwards_needed = 0);
    word_t  word;
    int     wait_cycles;
    int     idle;
    scenario_forwards = 0;
    idle = 0;
    while (words.size() > 0 && !finished) begin
      word = words[0];
      @(negedge clk);
      if (idle >= word.gap && ready === 1'b1) begin
        disp_valid <= 1'b1;
        disp_addr  <= word.address;
        disp_data  <= word.data;
        disp_mask  <= word.mask;
      end else begin
        disp_valid <= 1'b0;
        disp_addr  <= 'x;
        disp_data  <= 'x;
        disp_mask  <= 'x;
      end
      @(posedge clk);
      if (disp_valid === 1'b1 && ready === 1'b1) begin
        model[word.address] = combine(model[word.address], word.data, word.mask);
        note_accept(word.address);
        void'(words.pop_front());
        idle = 0;
      end else begin
        idle++;
      end
    end
    @(negedge clk);
    disp_valid <= 1'b0;
    disp_addr  <= 'x;
    disp_data  <= 'x;
    disp_mask  <= 'x;

    // Drain, then compare
    wait_cycles = 0;
    while (busy !== 1'b0 && wait_cycles < BUSY_LIMIT) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (busy !== 1'b0) report_error($sformatf("busy still %b %0d cycles after the last word", busy, BUSY_LIMIT));
    repeat (DRAIN_CYCLES) @(posedge clk);
    compare_banks();
    if (scenario_forwards < forwards_needed)
      report_error($sformatf("only %0d same-address words came on consecutive cycles, %0d needed",
                             scenario_forwards, forwards_needed));
    $display("scenario %s: %0d same-address words on consecutive cycles", scenario, scenario_forwards);
  endtask

  // --------------------------------------------------------------------------
  // Port checks
  // --------------------------------------------------------------------------

  // An engine is ready exactly when it did not accept a word two cycles
  // earlier.
  logic [1:0] accept_history = 2'b00;

  always @(posedge clk) begin
    if (reset) begin
      accept_history <= 2'b00;
    end else begin
      if (ready !== !accept_history[1])
        report_error($sformatf("ready %b with acceptances %b in the two cycles before", ready, accept_history));
      accept_history <= {accept_history[0], disp_valid === 1'b1 && ready === 1'b1};
      if ($isunknown(ready) || $isunknown(busy) || $isunknown(op_valid))
        report_error($sformatf("ready %b, busy %b or op_valid %b unknown", ready, busy, op_valid));
      else if (op_valid) begin
        if ($isunknown({op_write, op_bank, op_row}))
          report_error($sformatf("operation with unknown write %b, bank %b or row %b", op_write, op_bank, op_row));
        else if (op_bank != BANK_LOW && op_bank != BANK_HIGH)
          report_error($sformatf("operation on bank %0d, which engine %0d does not serve", op_bank, ENGINE));
        else if (op_write && $isunknown(op_wdata))
          report_error($sformatf("write to bank %0d row %0d with unknown data %h", op_bank, op_row, op_wdata));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word patterns
  // --------------------------------------------------------------------------

  function automatic logic [127:0] fill(input int value);
    logic [127:0] data;
    for (int lane = 0; lane < 16; lane++) data[8*lane +: 8] = value;
    return data;
  endfunction

  function automatic logic [127:0] negate(input logic [127:0] data);
    for (int lane = 0; lane < 16; lane++) data[8*lane +: 8] = -$signed(data[8*lane +: 8]);
    return data;
  endfunction

  function automatic logic [127:0] random_data();
    logic [127:0] data;
    int           kind;
    for (int lane = 0; lane < 16; lane++) begin
      kind = $urandom_range(3);
      if (kind == 0) data[8*lane +: 8] = 127 - $urandom_range(27);
      else if (kind == 1) data[8*lane +: 8] = -127 + $urandom_range(27);
      else data[8*lane +: 8] = random_soft_bit();
    end
    return data;
  endfunction

  // Masked-off bytes carry values the engine must not add, -128 among them.
  function automatic logic [127:0] garbage_outside(input logic [127:0] data, input logic [15:0] mask);
    for (int lane = 0; lane < 16; lane++)
      if (!mask[lane]) data[8*lane +: 8] = (lane % 3 == 0) ? 8'h80 : $urandom_range(255);
    return data;
  endfunction

  function automatic logic [15:0] random_mask();
    logic [15:0] mask;
    do mask = $urandom_range(16'hffff); while (mask == 16'h0000);
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------
  // Words of this engine: bank 1 or 5 of row r is word 8 r + 1 or 8 r + 5.
  // Word A + 4 shares A's row in the other bank, and A + 8 shares its bank.

  localparam int A = 8 * 3 + BANK_LOW;
  localparam int B = 8 * 3 + BANK_HIGH;
  localparam int C = 8 * 4 + BANK_LOW;
  localparam int D = 8 * 200 + BANK_HIGH;

  task automatic same_address();
    scenario = "same address on consecutive words";
    for (int round = 0; round < 4; round++) begin
      int address;
      address = (round == 0) ? A : (round == 1) ? B : (round == 2) ? C : D;
      push(address, random_data(), 16'hffff, 3);
      push(address, random_data(), 16'hffff);
      push(address, random_data(), 16'hffff, 3);
      push(address, random_data(), 16'hffff);
      push(address, random_data(), 16'hffff);
      push(address, random_data(), 16'hffff);
    end
    run_words(12);
  endtask

  task automatic one_between();
    scenario = "same address with one word between";
    push(A, random_data(), 16'hffff, 3);
    push(B, random_data(), 16'hffff);
    push(A, random_data(), 16'hffff);
    push(A, random_data(), 16'hffff, 3);
    push(C, random_data(), 16'hffff, 2);
    push(A, random_data(), 16'hffff);
    push(B, random_data(), 16'hffff, 3);
    push(D, random_data(), 16'hffff);
    push(B, random_data(), 16'hffff);
    push(C, random_data(), 16'hffff, 3);
    push(A + 8 * 8, random_data(), 16'hffff, 2);
    push(C, random_data(), 16'hffff);
    run_words();
  endtask

  task automatic two_between();
    scenario = "same address with two words between";
    push(A, random_data(), 16'hffff, 3);
    push(B, random_data(), 16'hffff);
    push(C, random_data(), 16'hffff);
    push(A, random_data(), 16'hffff);
    push(B, random_data(), 16'hffff, 3);
    push(C, random_data(), 16'hffff, 2);
    push(D, random_data(), 16'hffff);
    push(B, random_data(), 16'hffff, 2);
    push(A, random_data(), 16'hffff, 3);
    push(C, random_data(), 16'hffff, 2);
    push(B, random_data(), 16'hffff);
    push(A, random_data(), 16'hffff);
    run_words();
  endtask

  task automatic alternating();
    scenario = "two addresses alternating";
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int pair = 0; pair < 3; pair++) begin
        int other;
        other = (pair == 0) ? B : (pair == 1) ? C : D;
        push(A, random_data(), 16'hffff, 3);
        for (int step = 0; step < 6; step++) begin
          push(other, random_data(), 16'hffff, (pattern == 0) ? 0 : (pattern == 1) ? 2 : 1);
          push(A, random_data(), 16'hffff, (pattern == 2) ? 1 : 0);
        end
      end
    end
    run_words();
  endtask

  // Each pair reaches the bound and then moves off it by forwarding, so the
  // forwarded value must be the saturated one.
  task automatic saturation();
    logic [127:0] mixed;
    scenario = "saturation through forwarding";
    for (int lane = 0; lane < 16; lane++) mixed[8*lane +: 8] = lane[0] ? 8'sd127 : -8'sd127;
    push(A, fill(127), 16'hffff, 3);
    push(A, fill(127), 16'hffff);
    push(A, fill(-1), 16'hffff, 3);
    push(A, fill(1), 16'hffff);
    push(A, fill(127), 16'hffff, 3);
    push(A, fill(-1), 16'hffff);
    push(A, fill(-127), 16'hffff, 3);
    push(A, fill(-127), 16'hffff);
    push(A, fill(-127), 16'hffff, 3);
    push(A, fill(1), 16'hffff);
    push(A, fill(-127), 16'hffff, 3);
    push(A, fill(-127), 16'hffff);
    push(A, fill(127), 16'hffff, 3);
    push(A, fill(127), 16'hffff);
    push(A, fill(127), 16'hffff, 3);
    push(A, fill(-127), 16'hffff);
    push(B, mixed, 16'hffff, 3);
    push(B, mixed, 16'hffff);
    push(B, negate(mixed), 16'hffff, 3);
    push(B, negate(mixed), 16'hffff);
    push(B, negate(mixed), 16'hffff, 3);
    push(B, mixed, 16'hffff);
    push(C, fill(100), 16'hffff, 3);
    push(C, fill(100), 16'hffff);
    push(C, fill(100), 16'hffff);
    push(C, fill(-100), 16'hffff);
    push(C, fill(-100), 16'hffff, 3);
    push(C, fill(-100), 16'hffff);
    push(C, fill(-100), 16'hffff);
    push(C, fill(100), 16'hffff);
    run_words(14);
  endtask

  task automatic masks();
    logic [15:0] first_mask;
    logic [15:0] second_mask;
    logic [127:0] data;
    scenario = "byte masks on consecutive same-address words";
    for (int step = 0; step < 24; step++) begin
      case (step)
        0: begin first_mask = 16'h00ff; second_mask = 16'hff00; end
        1: begin first_mask = 16'hff00; second_mask = 16'h00ff; end
        2: begin first_mask = 16'h5555; second_mask = 16'haaaa; end
        3: begin first_mask = 16'h0001; second_mask = 16'h8000; end
        4: begin first_mask = 16'hffff; second_mask = 16'h0001; end
        5: begin first_mask = 16'h8000; second_mask = 16'hffff; end
        6: begin first_mask = 16'h0f0f; second_mask = 16'h0ff0; end
        7: begin first_mask = 16'h0010; second_mask = 16'h0010; end
        default: begin first_mask = random_mask(); second_mask = random_mask(); end
      endcase
      data = (step % 2) ? fill(127) : random_data();
      push(step % 3 == 2 ? B : A, garbage_outside(data, first_mask), first_mask, 3);
      data = (step % 4 == 1) ? fill(-127) : random_data();
      push(step % 3 == 2 ? B : A, garbage_outside(data, second_mask), second_mask);
    end
    run_words(24);
  endtask

  task automatic random_words(input int count);
    int addresses [6];
    int address;
    int gap;
    logic [15:0] mask;
    scenario = "random words over six addresses";
    addresses = '{A, B, C, D, A + 8, 8 * 255 + BANK_HIGH};
    for (int index = 0; index < count; index++) begin
      address = addresses[$urandom_range(5)];
      if ($urandom_range(2) == 0 && index > 0) address = words[$].address;
      gap = $urandom_range(9);
      gap = (gap < 6) ? 0 : gap - 5;
      mask = ($urandom_range(3) == 0) ? 16'hffff : random_mask();
      push(address, garbage_outside(random_data(), mask), mask, gap);
    end
    run_words(count / 20);
    foreach (distance_count[distance])
      $display("same-address words %0d cycles apart: %0d", distance, distance_count[distance]);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    process::self().srandom(seed);
    $display("engine %0d of %0d, banks %0d and %0d, clk period %0.4f ns, seed %0d",
             ENGINE, ENGINES, BANK_LOW, BANK_HIGH, period_ns, seed);

    repeat (RESET_CYCLES) @(posedge clk);
    preload();
    @(negedge clk);
    reset = 1'b0;
    repeat (4) @(posedge clk);

    same_address();
    one_between();
    two_between();
    alternating();
    saturation();
    masks();
    random_words(RANDOM_WORDS);
    finish_run();
  end

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    report_error($sformatf("watchdog: run exceeded %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
