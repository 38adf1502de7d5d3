// ----------------------------------------------------------------------------
// drm_crossbar.v : lane gather, byte rotation and row word registers
// ----------------------------------------------------------------------------

module drm_crossbar (
    input             clk,
    input             reset,
    input             test_enable,

    input  [127:0]    weighted,

    input             a_valid,
    input  [1:0]      a_qm,
    input  [3:0]      a_count,
    input  [63:0]     a_close,
    input  [31:0]     a_off_pre,
    input  [31:0]     a_jump,
    input  [31:0]     a_off_post,
    input  [351:0]    a_addr,
    input  [23:0]     a_words,
    output            a_ready,

    output [31:0]     full,
    output reg [31:0] new_full,
    output [63:0]     new_order,
    output [351:0]    entry_addr,
    output [4095:0]   entry_data,
    output [511:0]    entry_mask,
    input  [31:0]     taken,

    output            empty
);

    // ========================================================================
    // Register state
    // ========================================================================

    reg  [31:0] fill_state;
    reg  [31:0] full_state;

    wire [31:0] entry_write;
    wire [31:0] entry_close;
    wire [7:0]  row_ready;

    wire accept = a_valid && a_ready;

    assign a_ready = &row_ready;
    assign full    = full_state;
    assign empty   = !(|(fill_state | full_state));

    // The states change only when a beat is taken, a word leaves or a word
    // has just become full, so their clock stops in idle.
    wire state_clk;

    clock_gate u_gate_state (
        .clk         (clk),
        .enable      (accept || (|taken) || (|new_full) || reset),
        .test_enable (test_enable),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk) begin
        if (reset) begin
            fill_state <= 32'd0;
            full_state <= 32'd0;
            new_full   <= 32'd0;
        end else begin
            fill_state <= (fill_state & ~entry_write) | (entry_write & ~entry_close);
            full_state <= (full_state & ~taken) | (entry_write & entry_close);
            new_full   <= entry_write & entry_close;
        end
    end

    // one-hot position of the n-th free register
    function [3:0] nth_free;
        input [3:0] free_vector;
        input [1:0] rank;
        integer     index;
        reg   [2:0] seen;
        begin
            nth_free = 4'd0;
            seen     = 3'd0;
            for (index = 0; index < 4; index = index + 1) begin
                if (free_vector[index] && (seen == {1'b0, rank})) begin
                    nth_free[index] = 1'b1;
                end
                if (free_vector[index]) begin
                    seen = seen + 3'd1;
                end
            end
        end
    endfunction

    // ========================================================================
    // Rows
    // ========================================================================

    genvar row;
    genvar llr;
    genvar stage;
    genvar byte_index;
    genvar slot;

    generate
        for (row = 0; row < 8; row = row + 1) begin : g_row

            // LLRs a row can receive in one beat
            localparam integer CAPACITY = (row < 2) ? 8 : (row < 4) ? 4 : 2;
            localparam integer LEVELS   = (row < 2) ? 3 : (row < 4) ? 2 : 1;

            // ----------------------------------------------------------------
            // Lane gather
            // ----------------------------------------------------------------

            wire [8*CAPACITY-1:0] row_llr;

            for (llr = 0; llr < CAPACITY; llr = llr + 1) begin : g_llr
                localparam VALID2 = (row < 2);
                localparam VALID4 = (row < 4) && (llr < 4);
                localparam VALID6 = (row < 6) && (llr < 2);
                localparam VALID8 = (llr < 2);
                localparam integer SPARE =
                    VALID8 ? row + 8 * llr :
                    VALID6 ? row + 6 * llr :
                    VALID4 ? row + 4 * llr :
                             row + 2 * llr;
                localparam integer LANE2 = VALID2 ? row + 2 * llr : SPARE;
                localparam integer LANE4 = VALID4 ? row + 4 * llr : SPARE;
                localparam integer LANE6 = VALID6 ? row + 6 * llr : SPARE;
                localparam integer LANE8 = VALID8 ? row + 8 * llr : SPARE;

                assign row_llr[8*llr +: 8] =
                    (a_qm == 2'd0) ? weighted[8*LANE2 +: 8] :
                    (a_qm == 2'd1) ? weighted[8*LANE4 +: 8] :
                    (a_qm == 2'd2) ? weighted[8*LANE6 +: 8] :
                                     weighted[8*LANE8 +: 8];
            end

            // ----------------------------------------------------------------
            // Byte rotation before and after the jump
            // ----------------------------------------------------------------

            wire [3:0] off_pre  = a_off_pre[4*row +: 4];
            wire [3:0] off_post = a_off_post[4*row +: 4];

            wire [8*CAPACITY-1:0] pre_rotate  [0:LEVELS];
            wire [8*CAPACITY-1:0] post_rotate [0:LEVELS];

            assign pre_rotate[0]  = row_llr;
            assign post_rotate[0] = row_llr;

            for (stage = 0; stage < LEVELS; stage = stage + 1) begin : g_rotate
                localparam integer SHIFT = 8 << stage;
                assign pre_rotate[stage+1] = off_pre[stage] ?
                    {pre_rotate[stage][8*CAPACITY-SHIFT-1:0], pre_rotate[stage][8*CAPACITY-1 -: SHIFT]} :
                    pre_rotate[stage];
                assign post_rotate[stage+1] = off_post[stage] ?
                    {post_rotate[stage][8*CAPACITY-SHIFT-1:0], post_rotate[stage][8*CAPACITY-1 -: SHIFT]} :
                    post_rotate[stage];
            end

            // the rotated LLRs repeat across the word
            wire [127:0] pre_bytes  = {(16 / CAPACITY){pre_rotate[LEVELS]}};
            wire [127:0] post_bytes = {(16 / CAPACITY){post_rotate[LEVELS]}};

            // ----------------------------------------------------------------
            // Byte masks of the words touched
            // ----------------------------------------------------------------

            wire [3:0] jump        = a_jump[4*row +: 4];
            wire       jump_in     = jump != 4'd0;
            wire [3:0] pre_count   = jump_in ? jump : a_count;
            wire [3:0] post_count  = a_count - jump;
            wire [3:0] post_start  = off_post + jump;
            wire       pre_split   = ({1'b0, off_pre} + {1'b0, pre_count}) > 5'd16;
            wire [2:0] words       = a_words[3*row +: 3];
            wire [7:0] close_bits  = a_close[8*row +: 8];
            wire [2:0] last_index  = a_count[2:0] - 3'd1;
            wire       last_closes = close_bits[last_index];

            wire [15:0] pre_low_mask;
            wire [15:0] pre_high_mask;
            wire [15:0] post_low_mask;
            wire [15:0] post_high_mask;

            for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : g_mask
                // a borrow marks a byte below the segment start
                wire [4:0] pre_distance  = {1'b0, byte_index[3:0]} - {1'b0, off_pre};
                wire [4:0] post_distance = {1'b0, byte_index[3:0]} - {1'b0, post_start};
                wire       in_pre        = pre_distance[3:0] < pre_count;
                wire       in_post       = jump_in && (post_distance[3:0] < post_count);
                assign pre_low_mask[byte_index]   = in_pre && !pre_distance[4];
                assign pre_high_mask[byte_index]  = in_pre && pre_distance[4];
                assign post_low_mask[byte_index]  = in_post && !post_distance[4];
                assign post_high_mask[byte_index] = in_post && post_distance[4];
            end

            // word k in completion order
            wire [63:0] word_mask = {
                post_high_mask,
                pre_split ? post_low_mask : post_high_mask,
                pre_split ? pre_high_mask : post_low_mask,
                pre_low_mask
            };
            wire [3:0] word_post  = {1'b1, 1'b1, !pre_split, 1'b0};
            wire [3:0] word_valid = {words > 3'd3, words > 3'd2, words > 3'd1, words > 3'd0};
            wire [3:0] word_final = {1'b1, words == 3'd3, words == 3'd2, words == 3'd1};
            wire [3:0] word_close = ~word_final | {4{last_closes}};

            // ----------------------------------------------------------------
            // Register allocation
            // ----------------------------------------------------------------

            wire [3:0] row_fill   = fill_state[4*row +: 4];
            wire [3:0] row_free   = ~(fill_state[4*row +: 4] | full_state[4*row +: 4]);
            wire       has_fill   = |row_fill;
            wire [2:0] free_count = {2'd0, row_free[0]} + {2'd0, row_free[1]} +
                                    {2'd0, row_free[2]} + {2'd0, row_free[3]};

            assign row_ready[row] = (free_count + {2'd0, has_fill}) >= words;

            wire [3:0] free_first  = nth_free(row_free, 2'd0);
            wire [3:0] free_second = nth_free(row_free, 2'd1);
            wire [3:0] free_third  = nth_free(row_free, 2'd2);
            wire [3:0] free_fourth = nth_free(row_free, 2'd3);

            // register of word k, one-hot
            wire [15:0] word_slot = has_fill ?
                {free_third,  free_second, free_first,  row_fill} :
                {free_fourth, free_third,  free_second, free_first};

            wire [3:0] word_write = word_valid & {4{accept}};

            // Row clock, ahead of the row's entry and byte gates. A row is
            // written only in a beat that it takes part in, so the sixty-eight
            // gates below stand still in idle and while the row is unused.
            wire row_clk;

            clock_gate u_gate_row (
                .clk         (clk),
                .enable      (accept && (words != 3'd0)),
                .test_enable (test_enable),
                .gated_clk   (row_clk)
            );

            // ----------------------------------------------------------------
            // Word registers
            // ----------------------------------------------------------------

            for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry

                localparam integer ENTRY = 4 * row + slot;

                wire [3:0] hit = word_write &
                                 {word_slot[12+slot], word_slot[8+slot], word_slot[4+slot], word_slot[slot]};

                wire        write_post = |(hit & word_post);
                wire [15:0] write_mask =
                    ({16{hit[0]}} & word_mask[15:0])  |
                    ({16{hit[1]}} & word_mask[31:16]) |
                    ({16{hit[2]}} & word_mask[47:32]) |
                    ({16{hit[3]}} & word_mask[63:48]);
                wire [10:0] write_addr =
                    ({11{hit[0]}} & a_addr[(4*row+0)*11 +: 11]) |
                    ({11{hit[1]}} & a_addr[(4*row+1)*11 +: 11]) |
                    ({11{hit[2]}} & a_addr[(4*row+2)*11 +: 11]) |
                    ({11{hit[3]}} & a_addr[(4*row+3)*11 +: 11]);
                wire [1:0]  write_order = {hit[3] | hit[2], hit[3] | hit[1]};

                assign entry_write[ENTRY] = |hit;
                assign entry_close[ENTRY] = |(hit & word_close);

                // address, mask and order
                reg  [10:0] addr;
                reg  [15:0] mask;
                reg  [1:0]  order;
                wire        entry_clk;

                clock_gate u_gate_entry (
                    .clk         (row_clk),
                    .enable      (entry_write[ENTRY]),
                    .test_enable (test_enable),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    addr  <= write_addr;
                    mask  <= (fill_state[ENTRY] ? mask : 16'd0) | write_mask;
                    order <= write_order;
                end

                assign entry_addr[11*ENTRY +: 11] = addr;
                assign entry_mask[16*ENTRY +: 16] = mask;
                assign new_order[2*ENTRY +: 2]    = order;

                // soft bits, one clock gate per byte
                for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : g_byte
                    reg  [7:0] data;
                    wire       byte_clk;

                    clock_gate u_gate_byte (
                        .clk         (row_clk),
                        .enable      (write_mask[byte_index]),
                        .test_enable (test_enable),
                        .gated_clk   (byte_clk)
                    );

                    always @(posedge byte_clk) begin
                        data <= write_post ? post_bytes[8*byte_index +: 8] : pre_bytes[8*byte_index +: 8];
                    end

                    assign entry_data[128*ENTRY + 8*byte_index +: 8] = data;
                end
            end
        end
    endgenerate

endmodule
