// ----------------------------------------------------------------------------
// bank_port.v : SRAM bank source select and pin registers
// ----------------------------------------------------------------------------

// NUM_ENGINES is not used here; the parameter list matches the engine's
/* verilator lint_off UNUSEDPARAM */
module bank_port #(
    parameter INDEX       = 0,
    parameter NUM_ENGINES = 4
) (
    input          clk,
    input          reset,
    input          test_enable,

    input          sweep_valid,
    input  [7:0]   sweep_row,

    input          reader_valid,
    input          reader_write,
    input  [2:0]   reader_bank,
    input  [7:0]   reader_row,

    input          engine_valid,
    input          engine_write,
    input  [2:0]   engine_bank,
    input  [7:0]   engine_row,
    input  [127:0] engine_wdata,

    output [127:0] rdata,
    output         active
);
/* verilator lint_on UNUSEDPARAM */

    // ========================================================================
    // Source select
    // ========================================================================

    localparam [2:0] BANK = INDEX[2:0];

    reg          port_ce;
    reg          port_we;
    reg  [7:0]   port_addr;
    reg  [127:0] port_wdata;
    reg          clear_pending;

    wire reader_hit = reader_valid && (reader_bank == BANK);
    wire engine_hit = engine_valid && (engine_bank == BANK);

    // Priority: sweep, clear behind the reader, reader, engine
    wire take_sweep  = sweep_valid;
    wire take_clear  = !take_sweep && clear_pending;
    wire take_reader = !take_sweep && !clear_pending && reader_hit;
    wire take_engine = !take_sweep && !clear_pending && !reader_hit && engine_hit;

    wire next_ce = take_sweep || take_clear || take_reader || take_engine;
    wire next_we = take_sweep || take_clear || (take_reader && reader_write) || (take_engine && engine_write);

    // Every reader read is followed by a write of zero to the same row in the
    // next cycle, because the reader's single op bus carries the read of the
    // next word (in another bank) in that cycle.
    always @(posedge clk) begin
        if (reset) begin
            port_ce       <= 1'b0;
            clear_pending <= 1'b0;
        end else begin
            port_ce       <= next_ce;
            clear_pending <= take_reader && !reader_write;
        end
    end

    // An operation in flight or a clear still owed keeps the channel clock on
    assign active = port_ce || clear_pending;

    // ========================================================================
    // Address and write data registers
    // ========================================================================

    wire address_clk;
    wire data_clk;

    clock_gate u_address_clock_gate (
        .clk         (clk),
        .enable      (next_ce),
        .test_enable (test_enable),
        .gated_clk   (address_clk)
    );

    clock_gate u_data_clock_gate (
        .clk         (clk),
        .enable      (next_we),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    // The clear keeps the address of the read before it
    always @(posedge address_clk) begin
        port_we <= next_we;
        if (take_sweep) begin
            port_addr <= sweep_row;
        end else if (take_reader) begin
            port_addr <= reader_row;
        end else if (take_engine) begin
            port_addr <= engine_row;
        end
    end

    always @(posedge data_clk) begin
        port_wdata <= engine_wdata & {128{take_engine}};
    end

    // ========================================================================
    // SRAM
    // ========================================================================

    sram_bank u_sram_bank (
        .clk         (clk),
        .test_enable (test_enable),
        .ce          (port_ce),
        .we          (port_we),
        .addr        (port_addr),
        .wdata       (port_wdata),
        .rdata       (rdata)
    );

endmodule
