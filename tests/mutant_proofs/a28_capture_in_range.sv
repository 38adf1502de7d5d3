// ----------------------------------------------------------------------------
// a28_capture_in_range.sv : captured FE bit 15 is always clear
// ----------------------------------------------------------------------------

module a28_capture_in_range (
    input         apb_clk,
    input         apb_reset,
    input         core_reset,
    input         test_enable,

    input         psel,
    input         penable,
    input         pwrite,
    input  [11:0] paddr,
    input  [31:0] pwdata,

    input         pending_waiting,
    input         config_captured,
    input         block_open,
    input         abandon_request,
    input         block_start,
    input         tracker_idle,
    input         a_final_done,
    input         crossbar_empty,
    input  [3:0]  engine_busy,
    input         reader_busy,
    input         reader_done,
    input  [7:0]  core_events,
    input         ev_rep_accepted
);

    // Core clock, with the register clock free beside it
    wire clk;

    proof_clock u_clock (
        .clk (clk)
    );

    reg core_started = 1'b0;
    reg apb_started  = 1'b0;

    always @(posedge clk) begin
        core_started <= 1'b1;
    end

    always @(posedge apb_clk) begin
        apb_started <= 1'b1;
    end

    always @* begin
        if (!core_started) assume (core_reset);
        if (!apb_started) assume (apb_reset);
        assume (!test_enable);
    end

    // APB3 transfers
    reg        previous_open;
    reg        previous_pwrite;
    reg [11:0] previous_paddr;
    reg [31:0] previous_pwdata;

    wire pready;

    // A transfer stays open into the next cycle unless its access completes
    always @(posedge apb_clk) begin
        previous_open   <= psel && !(penable && pready);
        previous_pwrite <= pwrite;
        previous_paddr  <= paddr;
        previous_pwdata <= pwdata;
    end

    // Assumption: an access or wait cycle follows a cycle of the same open
    // transfer, with the address, direction and data unchanged
    always @* begin
        if (apb_started && psel && penable) begin
            assume (previous_open);
            assume (paddr == previous_paddr);
            assume (pwrite == previous_pwrite);
            assume (pwdata == previous_pwdata);
        end
    end

    // Register side and core control, joined as in the top
    wire        cfg_req;
    wire        cfg_ack;
    wire        cfg_valid;
    wire        cfg_capture;
    wire [15:0] cfg_fe;
    wire        snap_req;
    wire        snap_ack;
    wire [7:0]  snap_events;
    wire [15:0] snap_blocks;
    wire [15:0] snap_reps;
    wire        status_core_ready;
    wire        status_block_open;
    wire        status_readout;
    wire        status_pending_waiting;

    apb_regs u_apb_regs (
        .clk                          (apb_clk),
        .reset                        (apb_reset),
        .test_enable                  (test_enable),
        .psel                         (psel),
        .penable                      (penable),
        .pwrite                       (pwrite),
        .paddr                        (paddr),
        .pwdata                       (pwdata),
        .prdata                       (),
        .pready                       (pready),
        .pslverr                      (),
        .irq                          (),
        .cfg_req                      (cfg_req),
        .cfg_ack_async                (cfg_ack),
        .cfg_valid                    (cfg_valid),
        .cfg_bg                       (),
        .cfg_zc                       (),
        .cfg_ncb                      (),
        .cfg_fs                       (),
        .cfg_fe                       (cfg_fe),
        .snap_req_async               (snap_req),
        .snap_ack                     (snap_ack),
        .snap_events                  (snap_events),
        .snap_blocks                  (snap_blocks),
        .snap_reps                    (snap_reps),
        .status_core_ready_async      (status_core_ready),
        .status_block_open_async      (status_block_open),
        .status_readout_async         (status_readout),
        .status_pending_waiting_async (status_pending_waiting)
    );

    core_ctrl u_core_ctrl (
        .clk                    (clk),
        .reset                  (core_reset),
        .test_enable            (test_enable),
        .cfg_req_async          (cfg_req),
        .cfg_ack                (cfg_ack),
        .cfg_valid_async        (cfg_valid),
        .cfg_capture            (cfg_capture),
        .config_captured        (config_captured),
        .pending_waiting        (pending_waiting),
        .accept_enable          (),
        .sweep_valid            (),
        .sweep_row              (),
        .block_open             (block_open),
        .abandon_request        (abandon_request),
        .abandon_done           (),
        .ctrl_idle              (),
        .block_start            (block_start),
        .tracker_idle           (tracker_idle),
        .a_final_done           (a_final_done),
        .crossbar_empty         (crossbar_empty),
        .engine_busy            (engine_busy),
        .reader_start           (),
        .readout_due            (),
        .reader_busy            (reader_busy),
        .reader_done            (reader_done),
        .ev_bad_qm              (core_events[0]),
        .ev_bad_length          (core_events[1]),
        .ev_no_first            (core_events[2]),
        .ev_no_config           (core_events[3]),
        .ev_abandoned           (core_events[4]),
        .ev_tlast_early         (core_events[5]),
        .ev_tlast_missing       (core_events[6]),
        .ev_rep_accepted        (ev_rep_accepted),
        .snap_req               (snap_req),
        .snap_ack_async         (snap_ack),
        .snap_events            (snap_events),
        .snap_blocks            (snap_blocks),
        .snap_reps              (snap_reps),
        .status_core_ready      (status_core_ready),
        .status_block_open      (status_block_open),
        .status_readout         (status_readout),
        .status_pending_waiting (status_pending_waiting)
    );

    // Assumption of the descriptor unit proof of mutant 28
    always @* begin
        if (core_started && cfg_capture) assert (!cfg_fe[15]);
    end

endmodule
