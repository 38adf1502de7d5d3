// ----------------------------------------------------------------------------
// combine_engine.v : read-modify-write saturating combine engine
// ----------------------------------------------------------------------------

module combine_engine #(
    parameter INDEX       = 0,
    parameter NUM_ENGINES = 4
) (
    input           clk,
    input           reset,
    input           test_enable,

    output          ready,
    input           disp_valid,
    input  [10:0]   disp_addr,
    input  [127:0]  disp_data,
    input  [15:0]   disp_mask,

    input  [1023:0] bank_rdata,

    output          op_valid,
    output          op_write,
    output [2:0]    op_bank,
    output [7:0]    op_row,
    output [127:0]  op_wdata,

    output          busy
);

    // ========================================================================
    // Stage control
    // ========================================================================

    reg e1_valid;
    reg e2_valid;

    // E2 holds the word accepted two cycles ago, whose write owns this cycle
    assign ready = !e2_valid;

    wire accept = disp_valid && ready;

    always @(posedge clk) begin
        if (reset) begin
            e1_valid <= 1'b0;
            e2_valid <= 1'b0;
        end else begin
            e1_valid <= accept;
            e2_valid <= e1_valid;
        end
    end

    assign busy = e1_valid || e2_valid;

    // ========================================================================
    // E1 registers
    // ========================================================================

    wire e1_clk;

    clock_gate u_e1_clock_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_enable),
        .gated_clk   (e1_clk)
    );

    reg [10:0]  e1_addr;
    reg [127:0] e1_data;
    reg [15:0]  e1_mask;

    always @(posedge e1_clk) begin
        e1_addr <= disp_addr;
        e1_data <= disp_data;
        e1_mask <= disp_mask;
    end

    // ========================================================================
    // E2 registers
    // ========================================================================

    reg [10:0]  e2_addr;
    reg [127:0] e2_data;

    // Forward the previous result when the same word was accepted one cycle
    // earlier, because its write reaches the SRAM after this word's read.
    wire forward = e2_valid && (e1_addr == e2_addr);

    // Unmasked bytes add zero, so the mask costs nothing after the read. The
    // stored soft bits never hold -128, so adding zero returns them unchanged.
    wire [127:0] masked_data;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : g_mask
            assign masked_data[8*byte_index +: 8] = e1_data[8*byte_index +: 8] & {8{e1_mask[byte_index]}};
        end
    endgenerate

    wire e2_clk;

    clock_gate u_e2_clock_gate (
        .clk         (clk),
        .enable      (e1_valid),
        .test_enable (test_enable),
        .gated_clk   (e2_clk)
    );

    reg e2_forward;

    always @(posedge e2_clk) begin
        e2_addr    <= e1_addr;
        e2_data    <= masked_data;
        e2_forward <= forward;
    end

    // Bank select one-hot, with a flop only for the engine's own banks
    wire [7:0] e2_bank_select;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_select
            if (bank % NUM_ENGINES == INDEX) begin : g_own
                reg selected;

                always @(posedge e2_clk) begin
                    selected <= !forward && (e1_addr[2:0] == bank);
                end

                assign e2_bank_select[bank] = selected;
            end else begin : g_other
                assign e2_bank_select[bank] = 1'b0;
            end
        end
    endgenerate

    // ========================================================================
    // Read data, forward mux and saturating add
    // ========================================================================

    reg [127:0] result;

    reg [127:0] base;
    integer     source;

    always @(*) begin
        base = {128{e2_forward}} & result;
        for (source = 0; source < 8; source = source + 1) begin
            base = base | ({128{e2_bank_select[source]}} & bank_rdata[128*source +: 128]);
        end
    end

    wire [127:0] sum;

    generate
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : g_add
            wire [7:0] augend = base[8*byte_index +: 8];
            wire [7:0] addend = e2_data[8*byte_index +: 8];
            wire [8:0] total  = {augend[7], augend} + {addend[7], addend};

            wire above = !total[8] && total[7];
            wire below = total[8] && (!total[7] || (total[6:0] == 7'd0));

            assign sum[8*byte_index +: 8] = above ? 8'h7f :
                                            below ? 8'h81 :
                                                    total[7:0];
        end
    endgenerate

    // Result kept for forwarding
    wire result_clk;

    clock_gate u_result_clock_gate (
        .clk         (clk),
        .enable      (e2_valid),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        result <= sum;
    end

    // ========================================================================
    // Op bus
    // ========================================================================

    // The read of a new word and the write of E2 never share a cycle
    assign op_valid = accept || e2_valid;
    assign op_write = e2_valid;
    assign op_bank  = e2_valid ? e2_addr[2:0]  : disp_addr[2:0];
    assign op_row   = e2_valid ? e2_addr[10:3] : disp_addr[10:3];
    assign op_wdata = sum;

endmodule
