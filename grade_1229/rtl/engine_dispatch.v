// ----------------------------------------------------------------------------
// engine_dispatch.v : age-ordered dispatch of full row words
// ----------------------------------------------------------------------------

module engine_dispatch #(
    parameter NUM_ENGINES = 4
) (
    input                          clk,
    input                          reset,
    input                          test_enable,

    input  [31:0]                  full,
    input  [31:0]                  new_full,
    input  [63:0]                  new_order,
    input  [351:0]                 entry_addr,
    input  [4095:0]                entry_data,
    input  [511:0]                 entry_mask,

    output [31:0]                  taken,

    output [NUM_ENGINES-1:0]       disp_valid,
    output [NUM_ENGINES*11-1:0]    disp_addr,
    output [NUM_ENGINES*128-1:0]   disp_data,
    output [NUM_ENGINES*16-1:0]    disp_mask
);

    // ========================================================================
    // Engine of each entry
    // ========================================================================

    function [2:0] engine_of;
        input [2:0] bank;
        begin
            engine_of = bank % NUM_ENGINES[2:0];
        end
    endfunction

    wire [95:0]                   entry_engine;
    wire [32*NUM_ENGINES-1:0]     engine_own;

    genvar entry;
    genvar other;
    genvar engine;

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_engine_of
            assign entry_engine[3*entry +: 3] = engine_of(entry_addr[11*entry +: 3]);
        end

        for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin : g_own
            for (entry = 0; entry < 32; entry = entry + 1) begin : g_entry
                assign engine_own[32*engine + entry] = entry_engine[3*entry +: 3] == engine;
            end
        end
    endgenerate

    // ========================================================================
    // Dispatch clock
    // ========================================================================

    // Ahead of the age and select gates, in the cycles in which a word
    // arrives or a grant is given or cleared
    wire dispatch_clk;
    wire grant_change;

    clock_gate u_gate_dispatch (
        .clk         (clk),
        .enable      ((|new_full) || grant_change || reset),
        .test_enable (test_enable),
        .gated_clk   (dispatch_clk)
    );

    // ========================================================================
    // Age matrix
    // ========================================================================

    // Only pairs i < j are stored, older(j, i) is the complement. A word that
    // became full at this edge is not in the matrix yet, so its order is
    // formed here and written back at the same edge.

    // The pairs are clocked in blocks of two rows by two rows. A pair only
    // counts while both of its words are full, and the later of the two
    // writes it in the cycle in which it becomes full, so a block loads only
    // when one of its rows gains a word while the other holds or gains one.
    wire [495:0] older_now;
    wire [1023:0] blocked_by;
    wire [3:0]   group_new;
    wire [3:0]   group_held;
    wire [9:0]   block_clk;
    wire         age_clk;

    // Age clock, ahead of the block gates, in the cycles that bring a word
    clock_gate u_gate_age (
        .clk         (dispatch_clk),
        .enable      (|new_full),
        .test_enable (test_enable),
        .gated_clk   (age_clk)
    );

    genvar group;
    genvar partner;

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            assign group_new[group]  = |new_full[8*group +: 8];
            assign group_held[group] = |full[8*group +: 8] || group_new[group];
        end

        for (group = 0; group < 4; group = group + 1) begin : g_block_row
            for (partner = group; partner < 4; partner = partner + 1) begin : g_block
                localparam integer BLOCK = group * 4 - (group * (group - 1)) / 2 + (partner - group);

                clock_gate u_gate_block (
                    .clk         (age_clk),
                    .enable      ((group_new[group] && group_held[partner]) ||
                                  (group_new[partner] && group_held[group])),
                    .test_enable (test_enable),
                    .gated_clk   (block_clk[BLOCK])
                );
            end
        end

        for (entry = 0; entry < 32; entry = entry + 1) begin : g_first
            assign blocked_by[33*entry] = 1'b0;

            for (other = entry + 1; other < 32; other = other + 1) begin : g_second
                localparam integer PAIR  = entry * 32 - (entry * (entry + 1)) / 2 + (other - entry - 1);
                localparam integer LOW   = entry / 8;
                localparam integer HIGH  = other / 8;
                localparam integer BLOCK = LOW * 4 - (LOW * (LOW - 1)) / 2 + (HIGH - LOW);

                wire first_new  = new_full[entry];
                wire second_new = new_full[other];

                reg age;

                always @(posedge block_clk[BLOCK]) begin
                    age <= older_now[PAIR];
                end

                // same edge: lower row first, then word order
                wire same_edge_older = (entry / 4 < other / 4) ||
                                       (new_order[2*entry +: 2] < new_order[2*other +: 2]);

                assign older_now[PAIR] =
                    (first_new && second_new) ? same_edge_older :
                    second_new                ? 1'b1 :
                    first_new                 ? 1'b0 :
                                                age;

                wire same_engine = entry_engine[3*entry +: 3] == entry_engine[3*other +: 3];

                assign blocked_by[32*other + entry] = full[entry] && same_engine && older_now[PAIR];
                assign blocked_by[32*entry + other] = full[other] && same_engine && !older_now[PAIR];
            end
        end
    endgenerate

    // ========================================================================
    // Grant
    // ========================================================================

    // The grant is registered and the data is selected in the next cycle, so
    // arbitration and the wide multiplexers sit in separate cycles. An engine
    // takes a word in the cycle after its grant, and can take one unless it
    // took one two cycles before that, so a grant is given only when the
    // engine took nothing in the previous cycle.
    reg  [NUM_ENGINES-1:0] issued_previous;
    wire [NUM_ENGINES-1:0] issued;
    wire [NUM_ENGINES-1:0] select_busy;
    wire [31:0]            grant;
    reg  [31:0]            entry_free_next;
    integer                free_engine;

    always @(*) begin
        entry_free_next = 32'd0;
        for (free_engine = 0; free_engine < NUM_ENGINES; free_engine = free_engine + 1) begin
            entry_free_next = entry_free_next |
                              (engine_own[32*free_engine +: 32] & {32{!issued_previous[free_engine]}});
        end
    end

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_grant
            assign grant[entry] = full[entry] && !(|blocked_by[32*entry +: 32]);
        end
    endgenerate

    assign taken        = grant & entry_free_next;
    assign grant_change = |select_busy;

    always @(posedge clk) begin
        if (reset) begin
            issued_previous <= {NUM_ENGINES{1'b0}};
        end else begin
            issued_previous <= issued;
        end
    end

    // ========================================================================
    // Engine multiplexers
    // ========================================================================

    generate
        for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin : g_engine
            reg  [31:0] select;
            wire [31:0] select_next = taken & engine_own[32*engine +: 32];

            // loads a grant, and clears once after it
            wire select_clk;

            clock_gate u_gate_select (
                .clk         (dispatch_clk),
                .enable      ((|select_next) || (|select) || reset),
                .test_enable (test_enable),
                .gated_clk   (select_clk)
            );

            always @(posedge select_clk) begin
                if (reset) begin
                    select <= 32'd0;
                end else begin
                    select <= select_next;
                end
            end

            reg  [10:0]  addr;
            reg  [127:0] data;
            reg  [15:0]  mask;
            integer      index;

            always @(*) begin
                addr = 11'd0;
                data = 128'd0;
                mask = 16'd0;
                for (index = 0; index < 32; index = index + 1) begin
                    addr = addr | ({11{select[index]}}  & entry_addr[11*index +: 11]);
                    data = data | ({128{select[index]}} & entry_data[128*index +: 128]);
                    mask = mask | ({16{select[index]}}  & entry_mask[16*index +: 16]);
                end
            end

            assign issued[engine]               = |select;
            assign select_busy[engine]          = (|select_next) || (|select);
            assign disp_valid[engine]           = issued[engine];
            assign disp_addr[11*engine +: 11]   = addr;
            assign disp_data[128*engine +: 128] = data;
            assign disp_mask[16*engine +: 16]   = mask;
        end
    endgenerate

endmodule
