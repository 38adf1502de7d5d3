// ----------------------------------------------------------------------------
// core_ctrl.v : core sequencing, sweep, handshakes and events
// ----------------------------------------------------------------------------

module core_ctrl #(
    parameter NUM_ENGINES = 4
) (
    input                    clk,
    input                    reset,
    input                    test_enable,

    input                    cfg_req_async,
    output                   cfg_ack,
    input                    cfg_valid_async,
    output                   cfg_capture,
    input                    config_captured,
    input                    pending_waiting,

    output                   accept_enable,
    output                   sweep_valid,
    output [7:0]             sweep_row,

    input                    block_open,
    input                    abandon_request,
    output                   abandon_done,
    output                   ctrl_idle,
    // A block can only start while ctrl_idle is high, so no state here
    // depends on the start pulse.
    /* verilator lint_off UNUSEDSIGNAL */
    input                    block_start,
    /* verilator lint_on UNUSEDSIGNAL */

    input                    tracker_idle,
    input                    a_final_done,
    input                    crossbar_empty,
    input  [NUM_ENGINES-1:0] engine_busy,

    output                   reader_start,
    output                   readout_due,
    input                    reader_busy,
    input                    reader_done,
    input                    reader_active,

    input                    ev_bad_qm,
    input                    ev_bad_length,
    input                    ev_no_first,
    input                    ev_no_config,
    input                    ev_abandoned,
    input                    ev_tlast_early,
    input                    ev_tlast_missing,
    input                    ev_rep_accepted,

    input                    final_advance,
    input  [7:0]             final_age,

    output                   snap_req,
    input                    snap_ack_async,
    output [9:0]             snap_events,
    output [7:0]             snap_latency,
    output [15:0]            snap_blocks,
    output [15:0]            snap_reps,

    output                   status_core_ready,
    output                   status_block_open,
    output                   status_readout,
    output                   status_pending_waiting
);

    // ========================================================================
    // Synchronizers
    // ========================================================================

    wire cfg_req_synced;
    wire cfg_valid_synced;
    wire snap_ack_synced;

    sync_2ff u_cfg_req_sync (
        .clk   (clk),
        .reset (reset),
        .d     (cfg_req_async),
        .q     (cfg_req_synced)
    );

    sync_2ff u_cfg_valid_sync (
        .clk   (clk),
        .reset (reset),
        .d     (cfg_valid_async),
        .q     (cfg_valid_synced)
    );

    sync_2ff u_snap_ack_sync (
        .clk   (clk),
        .reset (reset),
        .d     (snap_ack_async),
        .q     (snap_ack_synced)
    );

    // ========================================================================
    // Configuration handshake
    // ========================================================================

    // The acknowledge follows the synchronized request, so the capture pulse
    // marks its rising edge and the acknowledge rises in the same cycle.
    reg ack_flag;

    always @(posedge clk) begin
        if (reset) begin
            ack_flag <= 1'b0;
        end else begin
            ack_flag <= cfg_req_synced;
        end
    end

    // A request seen before the sweep after a core reset has ended may be
    // stale (a commit cut by the reset, or power-up state of the APB side,
    // which runs until its reset has passed two flops on the slow clock). It
    // is acknowledged without a capture, and the core takes the committed
    // copy by the recapture that follows its sweep instead. The settle count
    // starts when the sweep ends (ECO 1).
    reg [1:0] settle_count;
    reg       capture_armed;
    reg       core_ready_flag;

    always @(posedge clk) begin
        if (reset) begin
            settle_count  <= 2'd0;
            capture_armed <= 1'b0;
        end else begin
            if (core_ready_flag && (settle_count != 2'd3)) begin
                settle_count <= settle_count + 2'd1;
            end
            if ((settle_count == 2'd3) && !cfg_req_synced) begin
                capture_armed <= 1'b1;
            end
        end
    end

    assign cfg_ack     = ack_flag;
    assign cfg_capture = capture_armed && cfg_req_synced && !ack_flag;

    // ========================================================================
    // Sequencer
    // ========================================================================

    localparam [2:0] S_RESET     = 3'd0;
    localparam [2:0] S_SWEEP     = 3'd1;
    localparam [2:0] S_RECAPTURE = 3'd2;
    localparam [2:0] S_RUN       = 3'd3;
    localparam [2:0] S_DRAIN     = 3'd4;
    localparam [2:0] S_HOLD      = 3'd5;
    localparam [2:0] S_RESUME    = 3'd6;

    reg [2:0] state;
    reg [2:0] state_next;
    reg       sweep_for_abandon;
    reg       accept_flag;
    reg       final_pending;
    reg       readout_flag;

    wire engines_idle   = (engine_busy == {NUM_ENGINES{1'b0}});
    wire pipeline_empty = tracker_idle && crossbar_empty && engines_idle;
    wire sweep_last;
    wire wait_last;

    always @(*) begin
        state_next = state;
        case (state)
            S_RESET: begin
                if (wait_last) begin
                    state_next = S_SWEEP;
                end
            end
            S_SWEEP: begin
                if (sweep_last) begin
                    state_next = sweep_for_abandon ? S_RESUME : S_RECAPTURE;
                end
            end
            S_RECAPTURE: begin
                if (config_captured || !cfg_valid_synced) begin
                    state_next = S_RUN;
                end
            end
            S_RUN: begin
                if (abandon_request) begin
                    state_next = S_DRAIN;
                end
            end
            S_DRAIN: begin
                if (pipeline_empty) begin
                    state_next = S_HOLD;
                end
            end
            S_HOLD: begin
                state_next = S_SWEEP;
            end
            S_RESUME: begin
                state_next = S_RUN;
            end
            default: begin
                state_next = S_RESET;
            end
        endcase
    end

    // Input readiness drops one cycle ahead of the sweep (S_HOLD), because
    // the input ports register it once more before the ready pins.
    always @(posedge clk) begin
        if (reset) begin
            state             <= S_RESET;
            sweep_for_abandon <= 1'b0;
            core_ready_flag   <= 1'b0;
            accept_flag       <= 1'b0;
        end else begin
            state       <= state_next;
            accept_flag <= (state_next == S_RUN) || (state_next == S_DRAIN);
            if (state == S_HOLD) begin
                sweep_for_abandon <= 1'b1;
            end else if (state == S_RESUME) begin
                sweep_for_abandon <= 1'b0;
            end
            if ((state == S_SWEEP) && sweep_last && !sweep_for_abandon) begin
                core_ready_flag <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Wait ahead of the sweep
    // ========================================================================

    // The core waits 64 cycles after its reset before it sweeps, so that it
    // arms its capture about 327 cycles (266 ns) after rst_n rises. That is
    // later than the APB reset can act (230 ns, the pin falling 20 APB cycles
    // after rst_n rises), which the sweep alone no longer covers at this
    // clock (212 ns).
    wire wait_clk;

    clock_gate u_wait_gate (
        .clk         (clk),
        .enable      ((state == S_RESET) || reset),
        .test_enable (test_enable),
        .gated_clk   (wait_clk)
    );

    reg [5:0] wait_counter;

    always @(posedge wait_clk) begin
        if (reset) begin
            wait_counter <= 6'd0;
        end else begin
            wait_counter <= wait_counter + 6'd1;
        end
    end

    assign wait_last = (wait_counter == 6'd63);

    // ========================================================================
    // Clear sweep
    // ========================================================================

    wire counter_clk;

    wire sweep_clk;

    clock_gate u_sweep_gate (
        .clk         (counter_clk),
        .enable      ((state == S_SWEEP) || reset),
        .test_enable (test_enable),
        .gated_clk   (sweep_clk)
    );

    reg [7:0] sweep_counter;

    always @(posedge sweep_clk) begin
        if (reset) begin
            sweep_counter <= 8'd0;
        end else begin
            sweep_counter <= sweep_counter + 8'd1;
        end
    end

    assign sweep_last  = (sweep_counter == 8'd255);
    assign sweep_valid = (state == S_SWEEP);
    assign sweep_row   = sweep_counter;

    // ========================================================================
    // Read-out sequencing
    // ========================================================================

    // The start is combinational so that the first read reaches the bank
    // ports in the cycle after the engines report empty. It also waits until
    // the reader has been idle for a cycle, so that no word of the previous
    // read-out is still held at the port and the first soft bit always
    // follows the start by the same three cycles (ECO 1).
    reg reader_quiet;

    wire start_readout = (state == S_RUN) && final_pending && pipeline_empty && !readout_flag && reader_quiet;

    always @(posedge clk) begin
        if (reset) begin
            reader_quiet <= 1'b1;
        end else begin
            reader_quiet <= !reader_active;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            final_pending <= 1'b0;
            readout_flag  <= 1'b0;
        end else begin
            if (a_final_done) begin
                final_pending <= 1'b1;
            end else if (start_readout) begin
                final_pending <= 1'b0;
            end

            if (start_readout) begin
                readout_flag <= 1'b1;
            end else if (reader_done) begin
                readout_flag <= 1'b0;
            end
        end
    end

    assign reader_start = start_readout;
    assign readout_due  = (state == S_RUN) && final_pending && !readout_flag;
    assign ctrl_idle    = (state == S_RUN) && !final_pending && !readout_flag &&
                          !reader_busy && pipeline_empty;
    assign abandon_done = (state == S_RESUME);

    // ========================================================================
    // Read-out latency (ECO 1)
    // ========================================================================

    // The count starts at the beat that ends the final repetition, from the
    // age that the beat gathered in the input skid register, and runs until
    // the read-out has started. LATENCY_TAIL adds the cycles from there to
    // the first soft_tvalid. Count and result stop at 255.
    localparam [8:0] LATENCY_TAIL = 9'd3;
    localparam [7:0] LATENCY_BUDGET = 8'd16;

    reg       latency_running;
    reg [7:0] latency_count;
    reg [7:0] latency_last;

    wire       latency_load  = latency_running && readout_flag;
    wire [8:0] latency_sum   = {1'b0, latency_count} + LATENCY_TAIL;
    wire [7:0] latency_value = latency_sum[8] ? 8'd255 : latency_sum[7:0];
    wire       latency_late  = latency_load && (latency_value > LATENCY_BUDGET);
    wire [7:0] latency_next  = latency_load ? latency_value : latency_last;

    wire [8:0] age_next   = {1'b0, final_age} + 9'd1;
    wire [8:0] count_next = {1'b0, latency_count} + 9'd1;

    wire latency_clk;

    clock_gate u_latency_gate (
        .clk         (clk),
        .enable      (final_advance || latency_running || reset),
        .test_enable (test_enable),
        .gated_clk   (latency_clk)
    );

    always @(posedge latency_clk) begin
        if (reset) begin
            latency_running <= 1'b0;
            latency_count   <= 8'd0;
            latency_last    <= 8'd0;
        end else if (final_advance) begin
            latency_running <= 1'b1;
            latency_count   <= age_next[8] ? 8'd255 : age_next[7:0];
        end else if (latency_load) begin
            latency_running <= 1'b0;
            latency_last    <= latency_value;
        end else if (!count_next[8]) begin
            latency_count   <= count_next[7:0];
        end
    end

    // ========================================================================
    // Event accumulation and counters
    // ========================================================================

    // Bit 8 is LATE and bit 9 marks a new latency for the register side.
    wire [9:0] new_events = {latency_load, latency_late, reader_done, ev_abandoned, ev_tlast_missing,
                             ev_tlast_early, ev_no_config, ev_no_first, ev_bad_length, ev_bad_qm};

    reg [9:0]  event_accumulator;
    reg [15:0] block_counter;
    reg [15:0] repetition_counter;
    reg        snapshot_dirty;
    reg        snap_req_flag;

    wire [9:0]  events_next      = event_accumulator | new_events;
    wire [15:0] blocks_next      = block_counter + {15'd0, reader_done};
    wire [15:0] repetitions_next = repetition_counter + {15'd0, ev_rep_accepted};
    wire        activity         = (new_events != 10'd0) || ev_rep_accepted;

    // One snapshot at a time, sent only after the previous acknowledge fell
    wire send = !snap_req_flag && !snap_ack_synced && (snapshot_dirty || activity);

    // Counter clock, ahead of the sweep, event and counter gates. It runs
    // only in a cycle in which one of them loads.
    clock_gate u_counter_gate (
        .clk         (clk),
        .enable      ((state == S_SWEEP) || activity || send || reset),
        .test_enable (test_enable),
        .gated_clk   (counter_clk)
    );

    wire accumulator_clk;
    wire block_counter_clk;
    wire repetition_counter_clk;
    wire snapshot_clk;

    clock_gate u_accumulator_gate (
        .clk         (counter_clk),
        .enable      (activity || send || reset),
        .test_enable (test_enable),
        .gated_clk   (accumulator_clk)
    );

    clock_gate u_block_counter_gate (
        .clk         (counter_clk),
        .enable      (reader_done || reset),
        .test_enable (test_enable),
        .gated_clk   (block_counter_clk)
    );

    clock_gate u_repetition_counter_gate (
        .clk         (counter_clk),
        .enable      (ev_rep_accepted || reset),
        .test_enable (test_enable),
        .gated_clk   (repetition_counter_clk)
    );

    clock_gate u_snapshot_gate (
        .clk         (counter_clk),
        .enable      (send),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge accumulator_clk) begin
        if (reset || send) begin
            event_accumulator <= 10'd0;
        end else begin
            event_accumulator <= events_next;
        end
    end

    always @(posedge block_counter_clk) begin
        if (reset) begin
            block_counter <= 16'd0;
        end else begin
            block_counter <= blocks_next;
        end
    end

    always @(posedge repetition_counter_clk) begin
        if (reset) begin
            repetition_counter <= 16'd0;
        end else begin
            repetition_counter <= repetitions_next;
        end
    end

    // Held for the register side until its acknowledge
    reg [9:0]  snapshot_events;
    reg [15:0] snapshot_blocks;
    reg [15:0] snapshot_reps;
    reg [7:0]  snapshot_latency;

    always @(posedge snapshot_clk) begin
        snapshot_events  <= events_next;
        snapshot_blocks  <= blocks_next;
        snapshot_reps    <= repetitions_next;
        snapshot_latency <= latency_next;
    end

    always @(posedge clk) begin
        if (reset) begin
            snapshot_dirty <= 1'b0;
            snap_req_flag  <= 1'b0;
        end else begin
            if (send) begin
                snapshot_dirty <= 1'b0;
            end else if (activity) begin
                snapshot_dirty <= 1'b1;
            end

            if (send) begin
                snap_req_flag <= 1'b1;
            end else if (snap_ack_synced) begin
                snap_req_flag <= 1'b0;
            end
        end
    end

    assign snap_req    = snap_req_flag;
    assign snap_events = snapshot_events;
    assign snap_blocks = snapshot_blocks;
    assign snap_reps    = snapshot_reps;
    assign snap_latency = snapshot_latency;

    // ========================================================================
    // Status levels
    // ========================================================================

    reg block_open_level;
    reg readout_level;
    reg pending_level;

    always @(posedge clk) begin
        if (reset) begin
            block_open_level <= 1'b0;
            readout_level    <= 1'b0;
            pending_level    <= 1'b0;
        end else begin
            block_open_level <= block_open;
            readout_level    <= readout_flag;
            pending_level    <= pending_waiting;
        end
    end

    assign accept_enable          = accept_flag;
    assign status_core_ready      = core_ready_flag;
    assign status_block_open      = block_open_level;
    assign status_readout         = readout_level;
    assign status_pending_waiting = pending_level;

endmodule
