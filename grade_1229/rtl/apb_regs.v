// ----------------------------------------------------------------------------
// apb_regs.v : APB3 register file and configuration handshake
// ----------------------------------------------------------------------------

module apb_regs (
    input         clk,
    input         reset,
    input         test_enable,

    input         psel,
    input         penable,
    input         pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [11:0] paddr,
    input  [31:0] pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output [31:0] prdata,
    output        pready,
    output        pslverr,
    output        irq,

    output        cfg_req,
    input         cfg_ack_async,
    output        cfg_valid,
    output        cfg_bg,
    output [8:0]  cfg_zc,
    output [15:0] cfg_ncb,
    output [15:0] cfg_fs,
    output [15:0] cfg_fe,

    input         snap_req_async,
    output        snap_ack,
    input  [9:0]  snap_events,
    input  [15:0] snap_blocks,
    input  [15:0] snap_reps,
    input  [7:0]  snap_latency,

    input         status_core_ready_async,
    input         status_block_open_async,
    input         status_readout_async,
    input         status_pending_waiting_async
);

    // ========================================================================
    // Synchronizers
    // ========================================================================

    wire cfg_ack_synced;
    wire snap_req_synced;
    wire core_ready_synced;
    wire block_open_synced;
    wire readout_synced;
    wire pending_waiting_synced;

    sync_2ff u_cfg_ack_sync (
        .clk   (clk),
        .reset (reset),
        .d     (cfg_ack_async),
        .q     (cfg_ack_synced)
    );

    sync_2ff u_snap_req_sync (
        .clk   (clk),
        .reset (reset),
        .d     (snap_req_async),
        .q     (snap_req_synced)
    );

    // The core's levels do not change with the APB reset, so their
    // synchronizers keep them through it and are valid in the first access.
    sync_2ff u_core_ready_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (status_core_ready_async),
        .q     (core_ready_synced)
    );

    sync_2ff u_block_open_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (status_block_open_async),
        .q     (block_open_synced)
    );

    sync_2ff u_readout_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (status_readout_async),
        .q     (readout_synced)
    );

    sync_2ff u_pending_waiting_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (status_pending_waiting_async),
        .q     (pending_waiting_synced)
    );

    // ========================================================================
    // Address decode
    // ========================================================================

    localparam [9:0] ADDR_ID          = 10'h000;
    localparam [9:0] ADDR_CONTROL     = 10'h001;
    localparam [9:0] ADDR_STATUS      = 10'h002;
    localparam [9:0] ADDR_BASE_GRAPH  = 10'h003;
    localparam [9:0] ADDR_LIFT_SIZE   = 10'h004;
    localparam [9:0] ADDR_NCB         = 10'h005;
    localparam [9:0] ADDR_FILL_START  = 10'h006;
    localparam [9:0] ADDR_FILL_END    = 10'h007;
    localparam [9:0] ADDR_EVENT       = 10'h008;
    localparam [9:0] ADDR_IRQ_ENABLE  = 10'h009;
    localparam [9:0] ADDR_BLOCKS      = 10'h00a;
    localparam [9:0] ADDR_REPETITIONS = 10'h00b;
    localparam [9:0] ADDR_LATENCY     = 10'h00c;

    wire [9:0] word_address = paddr[11:2];

    // No transfer completes while the register file is in reset
    reg ready_flag;

    always @(posedge clk) begin
        if (reset) begin
            ready_flag <= 1'b0;
        end else begin
            ready_flag <= 1'b1;
        end
    end

    // Decisions are taken in the setup phase and in any wait cycle
    wire setup_phase  = psel && (!penable || !ready_flag);
    wire access_phase = psel && penable && ready_flag;

    wire config_address = (word_address == ADDR_BASE_GRAPH) || (word_address == ADDR_LIFT_SIZE) ||
                          (word_address == ADDR_NCB) || (word_address == ADDR_FILL_START) ||
                          (word_address == ADDR_FILL_END);

    wire commit_request = pwrite && (word_address == ADDR_CONTROL) && pwdata[0];

    // ========================================================================
    // Registers
    // ========================================================================

    reg        base_graph;
    reg [8:0]  lift_size;
    reg [15:0] ncb;
    reg [15:0] fill_start;
    reg [15:0] fill_end;
    reg [10:0] irq_enable;
    reg [10:0] event_flags;
    reg [15:0] block_count;
    reg [15:0] repetition_count;
    reg [7:0]  latency;
    reg        config_valid;
    reg        cfg_req_flag;
    reg        start_pending;

    wire commit_busy = cfg_req_flag || cfg_ack_synced || start_pending;

    // ========================================================================
    // Configuration range check
    // ========================================================================

    wire [15:0] lift_wide   = {7'd0, lift_size};
    wire [15:0] column_span = base_graph ? (lift_wide << 5) + (lift_wide << 4) + (lift_wide << 1) :
                                           (lift_wide << 6) + (lift_wide << 1);
    wire [15:0] fill_count  = fill_end - fill_start;
    wire [15:0] kept_count  = ncb - fill_count;

    wire lift_ok  = (lift_size >= 9'd2) && (lift_size <= 9'd384);
    wire ncb_ok   = (ncb >= 16'd16) && (ncb <= column_span) && (ncb <= 16'd32768);
    wire fill_ok  = (fill_start <= fill_end) && (fill_end <= ncb);
    wire kept_ok  = (kept_count >= 16'd16);
    wire guard_ok = (fill_count == 16'd0) ||
                    ((fill_start >= 16'd8) && ((ncb - fill_end) >= 16'd8));

    wire config_in_range = lift_ok && ncb_ok && fill_ok && kept_ok && guard_ok;

    // ========================================================================
    // Setup phase decisions
    // ========================================================================

    // Read data and the refusal are both decided here and held in flops for
    // the access phase, because the pin budgets leave no time for decode.
    wire refuse_busy  = pwrite && ((config_address && commit_busy) ||
                                   (commit_request && (commit_busy || pending_waiting_synced)));
    wire refuse_range = commit_request && !refuse_busy && !config_in_range;

    // A write to a read-only register is refused at all times, as a write
    // during a commit is (ECO 3). It is counted as a busy refusal, so that
    // it sets EVENT.REFUSED and returns PSLVERR through the same flops.
    wire read_only_address = (word_address == ADDR_ID) || (word_address == ADDR_STATUS) ||
                             (word_address == ADDR_BLOCKS) || (word_address == ADDR_REPETITIONS) ||
                             (word_address == ADDR_LATENCY);
    wire refuse_read_only  = pwrite && read_only_address;

    // Revision bits from their metal-programmable cells
    wire [7:0] revision;

    revision_id u_revision (
        .revision (revision)
    );

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (word_address)
            ADDR_ID:          read_value = {24'h4851_02, revision};
            ADDR_STATUS:      read_value = {26'd0, readout_synced, block_open_synced, core_ready_synced,
                                            config_valid, pending_waiting_synced, commit_busy};
            ADDR_BASE_GRAPH:  read_value = {31'd0, base_graph};
            ADDR_LIFT_SIZE:   read_value = {23'd0, lift_size};
            ADDR_NCB:         read_value = {16'd0, ncb};
            ADDR_FILL_START:  read_value = {16'd0, fill_start};
            ADDR_FILL_END:    read_value = {16'd0, fill_end};
            ADDR_EVENT:       read_value = {21'd0, event_flags};
            ADDR_IRQ_ENABLE:  read_value = {21'd0, irq_enable};
            ADDR_BLOCKS:      read_value = {16'd0, block_count};
            ADDR_REPETITIONS: read_value = {16'd0, repetition_count};
            ADDR_LATENCY:     read_value = {24'd0, latency};
            default:          read_value = 32'd0;
        endcase
    end

    wire read_data_clk;

    clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (setup_phase || reset),
        .test_enable (test_enable),
        .gated_clk   (read_data_clk)
    );

    reg [31:0] read_data;

    always @(posedge read_data_clk) begin
        if (reset || pwrite) begin
            read_data <= 32'd0;
        end else begin
            read_data <= read_value;
        end
    end

    reg refused_busy;
    reg refused_range;
    reg refused;

    always @(posedge clk) begin
        if (reset) begin
            refused_busy  <= 1'b0;
            refused_range <= 1'b0;
            refused       <= 1'b0;
        end else if (setup_phase) begin
            refused_busy  <= refuse_busy || refuse_read_only;
            refused_range <= refuse_range;
            refused       <= refuse_busy || refuse_range || refuse_read_only;
        end else if (access_phase) begin
            refused_busy  <= 1'b0;
            refused_range <= 1'b0;
            refused       <= 1'b0;
        end
    end

    // ========================================================================
    // Access phase writes
    // ========================================================================

    wire write_accept  = access_phase && pwrite && !refused;
    wire commit_accept = write_accept && (word_address == ADDR_CONTROL) && pwdata[0];

    wire lift_size_clk;
    wire ncb_clk;
    wire fill_start_clk;
    wire fill_end_clk;
    wire irq_enable_clk;

    clock_gate u_lift_size_gate (
        .clk         (clk),
        .enable      ((write_accept && (word_address == ADDR_LIFT_SIZE)) || reset),
        .test_enable (test_enable),
        .gated_clk   (lift_size_clk)
    );

    clock_gate u_ncb_gate (
        .clk         (clk),
        .enable      ((write_accept && (word_address == ADDR_NCB)) || reset),
        .test_enable (test_enable),
        .gated_clk   (ncb_clk)
    );

    clock_gate u_fill_start_gate (
        .clk         (clk),
        .enable      ((write_accept && (word_address == ADDR_FILL_START)) || reset),
        .test_enable (test_enable),
        .gated_clk   (fill_start_clk)
    );

    clock_gate u_fill_end_gate (
        .clk         (clk),
        .enable      ((write_accept && (word_address == ADDR_FILL_END)) || reset),
        .test_enable (test_enable),
        .gated_clk   (fill_end_clk)
    );

    clock_gate u_irq_enable_gate (
        .clk         (clk),
        .enable      ((write_accept && (word_address == ADDR_IRQ_ENABLE)) || reset),
        .test_enable (test_enable),
        .gated_clk   (irq_enable_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            base_graph <= 1'b0;
        end else if (write_accept && (word_address == ADDR_BASE_GRAPH)) begin
            base_graph <= pwdata[0];
        end
    end

    always @(posedge lift_size_clk) begin
        if (reset) begin
            lift_size <= 9'd384;
        end else begin
            lift_size <= pwdata[8:0];
        end
    end

    always @(posedge ncb_clk) begin
        if (reset) begin
            ncb <= 16'd25344;
        end else begin
            ncb <= pwdata[15:0];
        end
    end

    always @(posedge fill_start_clk) begin
        if (reset) begin
            fill_start <= 16'd0;
        end else begin
            fill_start <= pwdata[15:0];
        end
    end

    always @(posedge fill_end_clk) begin
        if (reset) begin
            fill_end <= 16'd0;
        end else begin
            fill_end <= pwdata[15:0];
        end
    end

    always @(posedge irq_enable_clk) begin
        if (reset) begin
            irq_enable <= 11'd0;
        end else begin
            irq_enable <= pwdata[10:0];
        end
    end

    // ========================================================================
    // Committed copy
    // ========================================================================

    // Not reset: the core samples it only on a handshake request, and it
    // changes only while no request is in flight.
    wire committed_clk;

    clock_gate u_committed_gate (
        .clk         (clk),
        .enable      (commit_accept),
        .test_enable (test_enable),
        .gated_clk   (committed_clk)
    );

    reg        committed_bg;
    reg [8:0]  committed_zc;
    reg [15:0] committed_ncb;
    reg [15:0] committed_fs;
    reg [15:0] committed_fe;

    always @(posedge committed_clk) begin
        committed_bg  <= base_graph;
        committed_zc  <= lift_size;
        committed_ncb <= ncb;
        committed_fs  <= fill_start;
        committed_fe  <= fill_end;
    end

    // ========================================================================
    // Configuration handshake
    // ========================================================================

    reg core_ready_previous;

    wire recapture = core_ready_synced && !core_ready_previous && config_valid;

    // The request rises at least one cycle after the committed copy was
    // written, so the copy is settled before the core can see the request.
    wire request_start = start_pending && !cfg_req_flag && !cfg_ack_synced && !commit_accept;

    always @(posedge clk) begin
        if (reset) begin
            core_ready_previous <= 1'b0;
            config_valid        <= 1'b0;
            start_pending       <= 1'b0;
            cfg_req_flag        <= 1'b0;
        end else begin
            core_ready_previous <= core_ready_synced;

            if (commit_accept) begin
                config_valid <= 1'b1;
            end

            if (commit_accept || recapture) begin
                start_pending <= 1'b1;
            end else if (request_start) begin
                start_pending <= 1'b0;
            end

            if (request_start) begin
                cfg_req_flag <= 1'b1;
            end else if (cfg_ack_synced) begin
                cfg_req_flag <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Event snapshot
    // ========================================================================

    reg snap_ack_flag;

    wire snapshot_take = snap_req_synced && !snap_ack_flag;

    always @(posedge clk) begin
        if (reset) begin
            snap_ack_flag <= 1'b0;
        end else begin
            snap_ack_flag <= snap_req_synced;
        end
    end

    wire counters_clk;

    clock_gate u_counters_gate (
        .clk         (clk),
        .enable      (snapshot_take || reset),
        .test_enable (test_enable),
        .gated_clk   (counters_clk)
    );

    always @(posedge counters_clk) begin
        if (reset) begin
            block_count      <= 16'd0;
            repetition_count <= 16'd0;
        end else begin
            block_count      <= snap_blocks;
            repetition_count <= snap_reps;
        end
    end

    // LATENCY takes a snapshot only when it carries a new read-out
    wire latency_clk;

    clock_gate u_latency_gate (
        .clk         (clk),
        .enable      ((snapshot_take && snap_events[9]) || reset),
        .test_enable (test_enable),
        .gated_clk   (latency_clk)
    );

    always @(posedge latency_clk) begin
        if (reset) begin
            latency <= 8'd0;
        end else begin
            latency <= snap_latency;
        end
    end

    // ========================================================================
    // Event register
    // ========================================================================

    wire [10:0] event_set   = {snapshot_take && snap_events[8],
                               refused_busy && access_phase, refused_range && access_phase,
                               snapshot_take ? snap_events[7:0] : 8'd0};
    wire [10:0] event_clear = (write_accept && (word_address == ADDR_EVENT)) ? pwdata[10:0] : 11'd0;

    wire event_clk;

    clock_gate u_event_gate (
        .clk         (clk),
        .enable      ((event_set != 11'd0) || (event_clear != 11'd0) || reset),
        .test_enable (test_enable),
        .gated_clk   (event_clk)
    );

    // A new event wins over a clear in the same cycle.
    always @(posedge event_clk) begin
        if (reset) begin
            event_flags <= 11'd0;
        end else begin
            event_flags <= (event_flags & ~event_clear) | event_set;
        end
    end

    reg irq_flag;

    always @(posedge clk) begin
        if (reset) begin
            irq_flag <= 1'b0;
        end else begin
            irq_flag <= ((event_flags & irq_enable) != 11'd0);
        end
    end

    // ========================================================================
    // Outputs
    // ========================================================================

    assign prdata    = read_data;
    assign pready    = ready_flag;
    assign pslverr   = refused;
    assign irq       = irq_flag;

    assign cfg_req   = cfg_req_flag;
    assign cfg_valid = config_valid;
    assign cfg_bg    = committed_bg;
    assign cfg_zc    = committed_zc;
    assign cfg_ncb   = committed_ncb;
    assign cfg_fs    = committed_fs;
    assign cfg_fe    = committed_fe;
    assign snap_ack  = snap_ack_flag;

    // ========================================================================
    // APB3 transfer rule
    // ========================================================================

    // An access or wait cycle continues the transfer of the cycle before,
    // with the address, direction and write data unchanged. The setup-phase
    // decisions, the commit's range check among them, rest on it.
    assert property (@(posedge clk) disable iff (reset)
        !(psel && penable) || ($past(psel) && !($past(penable) && $past(ready_flag)) &&
                               ($past(paddr) == paddr) && ($past(pwrite) == pwrite) &&
                               ($past(pwdata) == pwdata)));

endmodule
