// ----------------------------------------------------------------------------
// a31_no_record_after_reset.sv : no record offered right after a reset
// ----------------------------------------------------------------------------

module a31_no_record_after_reset (
    input          reset,
    input          test_enable,
    input          cfg_capture,
    input          cfg_bg,
    input  [8:0]   cfg_zc,
    input  [15:0]  cfg_ncb,
    input  [15:0]  cfg_fs,
    input  [15:0]  cfg_fe,
    input          desc_valid,
    input  [63:0]  desc_data,
    input          rep_take,
    input          abandon_done,
    input          ctrl_idle,
    input          take_possible
);

    wire clk;

    proof_clock u_clock (
        .clk (clk)
    );

    reg started      = 1'b0;
    reg reset_before = 1'b1;

    always @(posedge clk) begin
        started      <= 1'b1;
        reset_before <= reset;
    end

    always @* begin
        if (!started) assume (reset);
        assume (!test_enable);
    end

    wire rep_valid;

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
        .pending_waiting (),
        .config_captured (),
        .desc_valid      (desc_valid),
        .desc_data       (desc_data),
        .desc_pop        (),
        .rep_valid       (rep_valid),
        .rep_take        (rep_take),
        .rep_discard     (),
        .rep_final       (),
        .rep_qm          (),
        .rep_weight      (),
        .rep_beats       (),
        .rep_last_count  (),
        .rep_row_start   (),
        .act_ncb         (),
        .act_np          (),
        .act_fs          (),
        .act_fe          (),
        .act_nfill       (),
        .block_open      (),
        .abandon_request (),
        .abandon_done    (abandon_done),
        .ctrl_idle       (ctrl_idle),
        .ev_bad_qm       (),
        .ev_bad_length   (),
        .ev_no_first     (),
        .ev_no_config    (),
        .ev_abandoned    (),
        .ev_rep_accepted (),
        .take_possible   (take_possible)
    );

    // Assumption of the row tracker proof of mutant 31
    always @* begin
        if (started && reset_before) assert (!rep_valid);
    end

endmodule
