// ----------------------------------------------------------------------------
// row_close_group.v : ECO 1 row tracker with close bits as read
// ----------------------------------------------------------------------------

module row_close_group (
    input          clk,
    input          reset,
    input          test_enable,

    input          rep_valid,
    output         rep_take,
    input          rep_discard,
    input          rep_final,
    input  [1:0]   rep_qm,
    input  [4:0]   rep_weight,
    input  [16:0]  rep_beats,
    input  [3:0]   rep_last_count,
    input  [119:0] rep_row_start,
    input  [15:0]  act_np,
    input  [15:0]  act_fs,
    input  [15:0]  act_nfill,

    input          beat_valid,
    input          beat_last,
    output         beat_pop,
    output         final_advance,
    output         weight_clk,
    output [4:0]   weight,

    output         a_valid,
    output [1:0]   a_qm,
    output [3:0]   a_count,
    output [63:0]  close_read,
    output [31:0]  a_off_pre,
    output [31:0]  a_jump,
    output [31:0]  a_off_post,
    output [351:0] a_addr,
    output [23:0]  a_words,
    output         a_final,
    input          a_ready,

    output         ev_tlast_early,
    output         ev_tlast_missing,
    output         tracker_idle,
    output         take_possible
);

    wire        advance;
    wire        front_clk;
    wire        front_request;
    wire [63:0] a_close;

    group_clock_gate u_front_gate (
        .clk         (clk),
        .reset       (reset),
        .request     (front_request),
        .test_enable (test_enable),
        .gated_clk   (front_clk)
    );

    row_tracker u_row_tracker (
        .clk              (front_clk),
        .free_clk         (clk),
        .reset            (reset),
        .test_enable      (test_enable),
        .rep_valid        (rep_valid),
        .rep_take         (rep_take),
        .rep_discard      (rep_discard),
        .rep_final        (rep_final),
        .rep_qm           (rep_qm),
        .rep_weight       (rep_weight),
        .rep_beats        (rep_beats),
        .rep_last_count   (rep_last_count),
        .rep_row_start    (rep_row_start),
        .act_np           (act_np),
        .act_fs           (act_fs),
        .act_nfill        (act_nfill),
        .beat_valid       (beat_valid),
        .beat_last        (beat_last),
        .beat_pop         (beat_pop),
        .final_advance    (final_advance),
        .advance          (advance),
        .weight           (weight),
        .a_valid          (a_valid),
        .a_qm             (a_qm),
        .a_count          (a_count),
        .a_close          (a_close),
        .a_off_pre        (a_off_pre),
        .a_jump           (a_jump),
        .a_off_post       (a_off_post),
        .a_addr           (a_addr),
        .a_words          (a_words),
        .a_final          (a_final),
        .a_ready          (a_ready),
        .ev_tlast_early   (ev_tlast_early),
        .ev_tlast_missing (ev_tlast_missing),
        .idle             (tracker_idle),
        .take_possible    (take_possible),
        .clock_request    (front_request)
    );

    // The crossbar is the only reader of a_close, and the premise P24
    // proves that it reads no more of it than this view.
    close_view u_close_view (
        .a_valid    (a_valid),
        .a_count    (a_count),
        .a_words    (a_words),
        .a_close    (a_close),
        .close_read (close_read)
    );

    // weighting stage, as in row_group
    clock_gate u_weight_gate (
        .clk         (front_clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (weight_clk)
    );

endmodule
