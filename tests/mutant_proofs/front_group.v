// ----------------------------------------------------------------------------
// front_group.v : descriptor and row groups, wired as in the top
// ----------------------------------------------------------------------------

module front_group (
    input          clk,
    input          reset,
    input          test_enable,

    input          cfg_capture,
    input          cfg_bg,
    input  [8:0]   cfg_zc,
    input  [15:0]  cfg_ncb,
    input  [15:0]  cfg_fs,
    input  [15:0]  cfg_fe,
    output         pending_waiting,
    output         config_captured,

    input          desc_valid,
    input  [63:0]  desc_data,
    output         desc_pop,

    output [15:0]  act_ncb,
    output [15:0]  act_fs,
    output [15:0]  act_fe,

    output         block_open,
    output         abandon_request,
    input          abandon_done,
    input          ctrl_idle,

    output         ev_bad_qm,
    output         ev_bad_length,
    output         ev_no_first,
    output         ev_no_config,
    output         ev_abandoned,
    output         ev_rep_accepted,

    input          beat_valid,
    input          beat_last,
    output         beat_pop,
    output         weight_clk,
    output [4:0]   weight,

    output         a_valid,
    output [1:0]   a_qm,
    output [3:0]   a_count,
    output [63:0]  a_close,
    output [31:0]  a_off_pre,
    output [31:0]  a_jump,
    output [31:0]  a_off_post,
    output [351:0] a_addr,
    output [23:0]  a_words,
    output         a_final,
    input          a_ready,

    output         ev_tlast_early,
    output         ev_tlast_missing,
    output         tracker_idle
);

    // Records and sizes between the two units
    wire         rep_valid;
    wire         rep_take;
    wire         rep_discard;
    wire         rep_final;
    wire [1:0]   rep_qm;
    wire [4:0]   rep_weight;
    wire [16:0]  rep_beats;
    wire [3:0]   rep_last_count;
    wire [119:0] rep_row_start;
    wire [15:0]  act_np;
    wire [15:0]  act_nfill;
    wire         take_possible;


    desc_group u_desc_group (
        .clk             (clk),
        .reset           (reset),
        .test_enable     (test_enable),
        .cfg_capture     (cfg_capture),
        .cfg_bg          (cfg_bg),
        .cfg_zc          (cfg_zc),
        .cfg_ncb         (cfg_ncb),
        .cfg_fs          (cfg_fs),
        .cfg_fe          (cfg_fe),
        .pending_waiting (pending_waiting),
        .config_captured (config_captured),
        .desc_valid      (desc_valid),
        .desc_data       (desc_data),
        .desc_pop        (desc_pop),
        .rep_valid       (rep_valid),
        .rep_take        (rep_take),
        .rep_discard     (rep_discard),
        .rep_final       (rep_final),
        .rep_qm          (rep_qm),
        .rep_weight      (rep_weight),
        .rep_beats       (rep_beats),
        .rep_last_count  (rep_last_count),
        .rep_row_start   (rep_row_start),
        .act_ncb         (act_ncb),
        .act_np          (act_np),
        .act_fs          (act_fs),
        .act_fe          (act_fe),
        .act_nfill       (act_nfill),
        .block_open      (block_open),
        .abandon_request (abandon_request),
        .abandon_done    (abandon_done),
        .ctrl_idle       (ctrl_idle),
        .ev_bad_qm       (ev_bad_qm),
        .ev_bad_length   (ev_bad_length),
        .ev_no_first     (ev_no_first),
        .ev_no_config    (ev_no_config),
        .ev_abandoned    (ev_abandoned),
        .ev_rep_accepted (ev_rep_accepted),
        .take_possible   (take_possible)
    );

    row_group u_row_group (
        .clk              (clk),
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
        .weight_clk       (weight_clk),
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
        .tracker_idle     (tracker_idle),
        .take_possible    (take_possible)
    );

endmodule
