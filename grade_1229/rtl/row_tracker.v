// ----------------------------------------------------------------------------
// row_tracker.v : repetition sequencing and stage A lane positions
// ----------------------------------------------------------------------------

module row_tracker (
    input            clk,
    input            free_clk,
    input            reset,
    input            test_enable,

    input            rep_valid,
    output           rep_take,
    input            rep_discard,
    input            rep_final,
    input  [1:0]     rep_qm,
    input  [4:0]     rep_weight,
    input  [16:0]    rep_beats,
    input  [3:0]     rep_last_count,
    input  [119:0]   rep_row_start,
    input  [15:0]    act_np,
    input  [15:0]    act_fs,
    input  [15:0]    act_nfill,

    input            beat_valid,
    input            beat_last,
    output           beat_pop,
    output           final_advance,
    output           advance,
    output [4:0]     weight,

    output reg       a_valid,
    output reg [1:0] a_qm,
    output reg [3:0] a_count,
    output [63:0]    a_close,
    output [31:0]    a_off_pre,
    output [31:0]    a_jump,
    output [31:0]    a_off_post,
    output [351:0]   a_addr,
    output [23:0]    a_words,
    output reg       a_final,
    input            a_ready,

    output reg       ev_tlast_early,
    output reg       ev_tlast_missing,
    output           idle,

    output           take_possible,
    output           clock_request
);

    // ========================================================================
    // Head repetition
    // ========================================================================

    reg         head_valid;
    reg         head_discard;
    reg         head_final;
    reg  [1:0]  head_qm;
    reg  [4:0]  head_weight;
    reg  [3:0]  head_last_count;
    reg  [16:0] beats_left;
    reg         head_last_beat;
    reg         drop_mode;

    // configuration copied at the take
    reg  [14:0] rep_fe;
    reg  [15:0] np_minus_step;
    reg  [15:0] fs_minus_step;
    reg  [15:0] minus_step;
    reg  [10:0] fill_word_next;
    reg         fill_present;

    wire [3:0] step =
        (head_qm == 2'd0) ? 4'd8 :
        (head_qm == 2'd1) ? 4'd4 :
                            4'd2;

    wire [3:0] take_step =
        (rep_qm == 2'd0) ? 4'd8 :
        (rep_qm == 2'd1) ? 4'd4 :
                           4'd2;

    wire [14:0] fill_start = act_fs[14:0] + act_nfill[14:0];
    wire        fill_carry = ({1'b0, act_fs[3:0]} + {1'b0, act_nfill[3:0]}) >= 5'd16;
    wire [10:0] fill_after = act_fs[14:4] + act_nfill[14:4] + {10'd0, fill_carry} + 11'd1;

    wire [3:0] beat_count = head_last_beat ? head_last_count : step;
    wire       beat_ends  = head_last_beat | beat_last;

    // ========================================================================
    // Beat handshake
    // ========================================================================

    wire stage_free   = !a_valid || a_ready;
    wire head_normal  = head_valid && !head_discard && !drop_mode;
    wire head_discard_pop = head_valid && head_discard && !drop_mode && beat_valid;
    wire drop_pop     = drop_mode && beat_valid;

    assign advance  = head_normal && beat_valid && stage_free;
    assign beat_pop = advance || head_discard_pop || drop_pop;
    assign weight   = head_weight;

    wire head_done = (advance && beat_ends) || (head_discard_pop && beat_last);

    // The beat that ends the final repetition of a code block
    assign final_advance = advance && head_final && beat_ends;

    // A record is taken two cycles after it is offered at the earliest: the
    // first copies the row starts and the configuration beside the rows, the
    // second converts each start into its position and distances. Done at
    // the take, this was the longest path of the design.
    reg record_copied;
    reg record_prepared;

    assign rep_take = rep_valid && record_prepared && (!head_valid || head_done);

    assign idle = !head_valid && !a_valid && !drop_mode;

    // A record can be taken in this cycle only under these conditions
    assign take_possible = record_prepared && (!head_valid || (beat_valid && (head_last_beat || beat_last)));

    // Every register and gate of the tracker and the weighting stage loads
    // only under one of these, so their group clock can stop otherwise.
    assign clock_request = (beat_valid && (head_valid || drop_mode)) ||
                           ev_tlast_early || ev_tlast_missing ||
                           (rep_valid && !(record_copied && record_prepared && head_valid)) ||
                           (!rep_valid && (record_copied || record_prepared));

    // Row state takes the record whenever it loads with this high. It is
    // formed from flops only, so the late rep_take stays out of the operand
    // selects ahead of the position adders.
    wire load_select = !head_valid || head_discard || head_last_beat || beat_last;

    // ========================================================================
    // Control flops
    // ========================================================================

    always @(posedge clk) begin
        if (reset) begin
            record_copied    <= 1'b0;
            record_prepared  <= 1'b0;
            head_valid       <= 1'b0;
            drop_mode        <= 1'b0;
            ev_tlast_early   <= 1'b0;
            ev_tlast_missing <= 1'b0;
        end else begin
            record_copied   <= rep_valid && !rep_take;
            record_prepared <= record_copied && rep_valid && !rep_take;

            if (rep_take) begin
                head_valid <= 1'b1;
            end else if (head_done) begin
                head_valid <= 1'b0;
            end

            if (advance && head_last_beat && !beat_last) begin
                drop_mode <= 1'b1;
            end else if (drop_pop && beat_last) begin
                drop_mode <= 1'b0;
            end

            ev_tlast_early   <= advance && !head_last_beat && beat_last;
            ev_tlast_missing <= advance && head_last_beat && !beat_last;
        end
    end

    // Stage A valid runs on the clock ahead of the group gate, so that the
    // cycle in which it only clears behind a beat leaves the group clock off.
    always @(posedge free_clk) begin
        if (reset) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= advance || (a_valid && !a_ready);
        end
    end

    // ========================================================================
    // Repetition record
    // ========================================================================

    wire record_clk;

    clock_gate u_gate_record (
        .clk         (clk),
        .enable      (rep_take),
        .test_enable (test_enable),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        head_discard    <= rep_discard;
        head_final      <= rep_final;
        head_qm         <= rep_qm;
        head_weight     <= rep_weight;
        head_last_count <= rep_last_count;
        rep_fe          <= fill_start;
        np_minus_step   <= act_np - {12'd0, take_step};
        fs_minus_step   <= act_fs - {12'd0, take_step};
        minus_step      <= 16'd0 - {12'd0, take_step};
        fill_word_next  <= fill_after;
        fill_present    <= act_nfill != 16'd0;
    end

    // beat counter
    wire counter_clk;

    clock_gate u_gate_counter (
        .clk         (clk),
        .enable      (rep_take || advance),
        .test_enable (test_enable),
        .gated_clk   (counter_clk)
    );

    always @(posedge counter_clk) begin
        if (rep_take) begin
            beats_left     <= rep_beats;
            head_last_beat <= rep_beats == 17'd1;
        end else begin
            beats_left     <= beats_left - 17'd1;
            head_last_beat <= beats_left == 17'd2;
        end
    end

    // ========================================================================
    // Stage A common fields
    // ========================================================================

    // These and every row's word count load with each beat
    wire common_clk;

    clock_gate u_gate_common (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (common_clk)
    );

    always @(posedge common_clk) begin
        a_qm    <= head_qm;
        a_count <= beat_count;
        a_final <= head_final && beat_ends;
    end

    // ========================================================================
    // Row positions
    // ========================================================================

    // Row starts are copied and converted while a record waits to be taken
    wire prepare_clk;

    clock_gate u_gate_prepare (
        .clk         (clk),
        .enable      (rep_valid && !rep_take && !record_prepared),
        .test_enable (test_enable),
        .gated_clk   (prepare_clk)
    );

    reg [119:0] copied_start;
    reg [15:0]  copied_np;
    reg [15:0]  copied_fs;
    reg [15:0]  copied_nfill;

    always @(posedge prepare_clk) begin
        copied_start <= rep_row_start;
        copied_np    <= act_np;
        copied_fs    <= act_fs;
        copied_nfill <= act_nfill;
    end

    wire [7:0] row_active =
        (head_qm == 2'd0) ? 8'b0000_0011 :
        (head_qm == 2'd1) ? 8'b0000_1111 :
        (head_qm == 2'd2) ? 8'b0011_1111 :
                            8'b1111_1111;

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_row

            // ----------------------------------------------------------------
            // Position state of the head beat
            // ----------------------------------------------------------------

            reg  [14:0] position;
            reg  [15:0] to_wrap;
            reg  [15:0] to_fill;
            reg         before_fill;

            // start of the row, converted ahead of the take
            wire [14:0] start     = copied_start[15*row +: 15];
            wire        start_low = {1'b0, start} < copied_fs;

            reg  [14:0] start_position;
            reg  [15:0] start_to_wrap;
            reg  [15:0] start_to_fill;
            reg         start_before_fill;

            always @(posedge prepare_clk) begin
                start_position    <= start_low ? start : start + copied_nfill[14:0];
                start_to_wrap     <= copied_np - {1'b0, start};
                start_to_fill     <= copied_fs - {1'b0, start};
                start_before_fill <= start_low && (copied_nfill != 16'd0);
            end

            // step by one beat
            wire        wrap_step = to_wrap <= {12'd0, step};
            wire        fill_step = before_fill && (to_fill <= {12'd0, step});
            wire [3:0]  wrap_rest = step - to_wrap[3:0];
            wire [3:0]  fill_rest = step - to_fill[3:0];

            wire [15:0] wrap_second     = wrap_step ? np_minus_step : minus_step;
            wire [15:0] fill_first      = wrap_step ? to_wrap : to_fill;
            wire [15:0] fill_second     = wrap_step ? fs_minus_step : minus_step;
            wire [14:0] position_first  = fill_step ? rep_fe :
                                          wrap_step ? 15'd0 :
                                                      position;
            wire [14:0] position_second = fill_step ? {11'd0, fill_rest} :
                                          wrap_step ? {11'd0, wrap_rest} :
                                                      {11'd0, step};

            wire [15:0] to_wrap_next  = load_select ? start_to_wrap  : to_wrap + wrap_second;
            wire [15:0] to_fill_next  = load_select ? start_to_fill  : fill_first + fill_second;
            wire [14:0] position_next = load_select ? start_position : position_first + position_second;

            wire before_fill_next =
                load_select ? start_before_fill :
                wrap_step   ? fill_present :
                fill_step   ? 1'b0 :
                              before_fill;

            wire state_clk;

            // a row that the modulation order leaves unused keeps still
            clock_gate u_gate_state (
                .clk         (clk),
                .enable      (rep_take || (advance && row_active[row])),
                .test_enable (test_enable),
                .gated_clk   (state_clk)
            );

            always @(posedge state_clk) begin
                position    <= position_next;
                to_wrap     <= to_wrap_next;
                to_fill     <= to_fill_next;
                before_fill <= before_fill_next;
            end

            // ----------------------------------------------------------------
            // Lane information of the head beat
            // ----------------------------------------------------------------

            // a jump lies within the next eight LLRs
            wire        wrap_near = (to_wrap[15:4] == 12'd0) && (to_wrap[3:0] <= 4'd8);
            wire        fill_near = before_fill && (to_fill[15:4] == 12'd0) && (to_fill[3:0] <= 4'd8);
            wire        near      = wrap_near || fill_near;
            wire [3:0]  distance  = fill_near ? to_fill[3:0] : to_wrap[3:0];
            wire        jump_end  = near && (distance <= beat_count);
            wire        jump_in   = near && (distance < beat_count);
            wire [3:0]  pre_count = jump_in ? distance : beat_count;

            // byte 15 before and after the jump
            wire [3:0]  pre_last   = ~position[3:0];
            wire        pre_cross  = pre_last < pre_count;
            wire        pre_split  = ({1'b0, pre_last} + 5'd1) < {1'b0, pre_count};
            wire [3:0]  post_low   = fill_near ? rep_fe[3:0] : 4'd0;
            wire [3:0]  post_off   = post_low - distance;
            wire [4:0]  post_last  = {1'b0, distance} + 5'd15 - {1'b0, post_low};
            wire        post_cross = jump_in && (post_last < {1'b0, beat_count});
            wire        post_split = jump_in && ((post_last + 5'd1) < {1'b0, beat_count});

            reg  [7:0]  close;
            integer     llr;

            always @(*) begin
                for (llr = 0; llr < 8; llr = llr + 1) begin
                    close[llr] =
                        (pre_cross  && (pre_last == llr[3:0])) ||
                        (jump_end   && (distance == llr[3:0] + 4'd1)) ||
                        (post_cross && (post_last == llr[4:0])) ||
                        (beat_ends  && (beat_count == llr[3:0] + 4'd1));
                end
            end

            // word addresses in completion order
            wire [10:0] pre_word       = position[14:4];
            wire [10:0] pre_word_next  = pre_word + 11'd1;
            wire [10:0] post_word      = fill_near ? rep_fe[14:4] : 11'd0;
            wire [10:0] post_word_next = fill_near ? fill_word_next : 11'd1;

            wire [10:0] word1 = pre_split ? pre_word_next : post_word;
            wire [10:0] word2 = pre_split ? post_word : post_word_next;

            wire [2:0]  words = row_active[row] ?
                                (3'd1 + {2'd0, pre_split} + {2'd0, jump_in} + {2'd0, post_split}) :
                                3'd0;

            // ----------------------------------------------------------------
            // Stage A row registers
            // ----------------------------------------------------------------

            reg  [7:0]  stage_close;
            reg  [3:0]  stage_off_pre;
            reg  [3:0]  stage_jump;
            reg  [3:0]  stage_off_post;
            reg  [43:0] stage_addr;
            reg  [2:0]  stage_words;

            // The word count follows every beat, so an unused row shows none.
            // The rest is loaded only for a row that takes part in the beat.
            always @(posedge common_clk) begin
                stage_words <= words;
            end

            wire stage_clk;

            clock_gate u_gate_stage (
                .clk         (clk),
                .enable      (advance && row_active[row]),
                .test_enable (test_enable),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                stage_close    <= close;
                stage_off_pre  <= position[3:0];
                stage_jump     <= jump_in ? distance : 4'd0;
                stage_off_post <= post_off;
                stage_addr     <= {post_word_next, word2, word1, pre_word};
            end

            assign a_close[8*row +: 8]     = stage_close;
            assign a_off_pre[4*row +: 4]   = stage_off_pre;
            assign a_jump[4*row +: 4]      = stage_jump;
            assign a_off_post[4*row +: 4]  = stage_off_post;
            assign a_addr[44*row +: 44]    = stage_addr;
            assign a_words[3*row +: 3]     = stage_words;

        end
    endgenerate

endmodule
