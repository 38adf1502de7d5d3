// ----------------------------------------------------------------------------
// desc_group.v : descriptor unit behind its group clock gate
// ----------------------------------------------------------------------------

module desc_group (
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

    output         rep_valid,
    input          rep_take,
    output         rep_discard,
    output         rep_final,
    output [1:0]   rep_qm,
    output [4:0]   rep_weight,
    output [16:0]  rep_beats,
    output [3:0]   rep_last_count,
    output [119:0] rep_row_start,

    output [15:0]  act_ncb,
    output [15:0]  act_np,
    output [15:0]  act_fs,
    output [15:0]  act_fe,
    output [15:0]  act_nfill,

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

    input          take_possible
);

    wire desc_clk;
    wire desc_request;

    // The core control leaves its block_start input unread, so the pulse
    // stays inside.
    wire block_start;

    group_clock_gate u_desc_gate (
        .clk         (clk),
        .reset       (reset),
        .request     (desc_request),
        .test_enable (test_enable),
        .gated_clk   (desc_clk)
    );

    desc_unit u_desc_unit (
        .clk             (desc_clk),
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
        .block_start     (block_start),
        .ev_bad_qm       (ev_bad_qm),
        .ev_bad_length   (ev_bad_length),
        .ev_no_first     (ev_no_first),
        .ev_no_config    (ev_no_config),
        .ev_abandoned    (ev_abandoned),
        .ev_rep_accepted (ev_rep_accepted),
        .take_possible   (take_possible),
        .clock_request   (desc_request)
    );

endmodule
