// ----------------------------------------------------------------------------
// a25_count_limit.sv : stage A counts and jumps stay within eight
// ----------------------------------------------------------------------------

module a25_count_limit (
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
    input          abandon_done,
    input          ctrl_idle,
    input          beat_valid,
    input          beat_last,
    input          a_ready
);

    wire clk;

    proof_clock u_clock (
        .clk (clk)
    );

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) assume (reset);
        assume (!test_enable);
    end

    wire         a_valid;
    wire [3:0]   a_count;
    wire [31:0]  a_jump;

    front_group u_front_group (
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
        .act_ncb         (),
        .act_fs          (),
        .act_fe          (),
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
        .beat_valid      (beat_valid),
        .beat_last       (beat_last),
        .beat_pop        (),
        .weight_clk      (),
        .weight          (),
        .a_valid         (a_valid),
        .a_qm            (),
        .a_count         (a_count),
        .a_close         (),
        .a_off_pre       (),
        .a_jump          (a_jump),
        .a_off_post      (),
        .a_addr          (),
        .a_words         (),
        .a_final         (),
        .a_ready         (a_ready),
        .ev_tlast_early  (),
        .ev_tlast_missing(),
        .tracker_idle    ()
    );

    // Assumption of the crossbar proof of mutant 25
    always @* begin
        if (started && a_valid) begin
            assert (a_count <= 4'd8);
            assert (a_jump[7:4] <= 4'd8);
        end
    end

endmodule
