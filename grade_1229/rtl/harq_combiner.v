// ----------------------------------------------------------------------------
// harq_combiner.v : multi-TRP PDSCH repetition soft combiner, top level
// ----------------------------------------------------------------------------

module harq_combiner #(
    parameter NUM_ENGINES = 4
) (
    input          clk,
    input          rst_n,

    input  [127:0] llr_tdata,
    input          llr_tvalid,
    output         llr_tready,
    input          llr_tlast,

    input  [63:0]  desc_data,
    input          desc_valid,
    output         desc_ready,

    output [127:0] soft_tdata,
    output [15:0]  soft_tkeep,
    output         soft_tlast,
    output         soft_tvalid,
    input          soft_tready,

    input          apb_pclk,
    input          apb_presetn,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,
    output         apb_irq,

    input          scan_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // Resets

    wire core_reset;
    wire apb_reset;

    reset_sync u_core_reset_sync (
        .clk         (clk),
        .raw_reset_n (rst_n),
        .scan_mode   (scan_mode),
        .reset       (core_reset)
    );

    reset_sync u_apb_reset_sync (
        .clk         (apb_pclk),
        .raw_reset_n (apb_presetn),
        .scan_mode   (scan_mode),
        .reset       (apb_reset)
    );

    // Clock groups, gated beside the clock entry (section at the end)

    wire                   desc_clk;
    wire                   front_clk;
    wire [NUM_ENGINES-1:0] channel_clk;
    wire                   reader_clk;

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

    // Input ports

    wire         accept_enable;
    wire         beat_valid;
    wire [127:0] beat_data;
    wire         beat_last;
    wire         beat_pop;
    wire [7:0]   beat_age;
    wire         queued_desc_valid;
    wire [63:0]  queued_desc_data;
    wire         queued_desc_pop;

    llr_input u_llr_input (
        .clk            (clk),
        .reset          (core_reset),
        .test_enable    (scan_en),
        .llr_tdata      (llr_tdata),
        .llr_tvalid     (llr_tvalid),
        .llr_tlast      (llr_tlast),
        .llr_tready     (llr_tready),
        .desc_data      (desc_data),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .accept_enable  (accept_enable),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_last      (beat_last),
        .beat_age       (beat_age),
        .beat_pop       (beat_pop),
        .desc_out_valid (queued_desc_valid),
        .desc_out_data  (queued_desc_data),
        .desc_pop       (queued_desc_pop)
    );

    // Descriptors and configuration sets

    wire         cfg_capture;
    wire         cfg_bg;
    wire [8:0]   cfg_zc;
    wire [15:0]  cfg_ncb;
    wire [15:0]  cfg_fs;
    wire [15:0]  cfg_fe;
    wire         pending_waiting;
    wire         config_captured;

    wire         rep_valid;
    wire         rep_take;
    wire         rep_discard;
    wire         rep_final;
    wire [1:0]   rep_qm;
    wire [4:0]   rep_weight;
    wire [16:0]  rep_beats;
    wire [3:0]   rep_last_count;
    wire [119:0] rep_row_start;

    wire [15:0]  act_ncb;
    wire [15:0]  act_np;
    wire [15:0]  act_fs;
    wire [15:0]  act_fe;
    wire [15:0]  act_nfill;

    wire         block_open;
    wire         abandon_request;
    wire         abandon_done;
    wire         ctrl_idle;
    wire         block_start;

    wire         ev_bad_qm;
    wire         ev_bad_length;
    wire         ev_no_first;
    wire         ev_no_config;
    wire         ev_abandoned;
    wire         ev_rep_accepted;
    wire         desc_request;
    wire         take_possible;
    wire         ev_tlast_early;
    wire         ev_tlast_missing;

    desc_unit u_desc_unit (
        .clk              (desc_clk),
        .reset            (core_reset),
        .test_enable      (scan_en),
        .cfg_capture      (cfg_capture),
        .cfg_bg           (cfg_bg),
        .cfg_zc           (cfg_zc),
        .cfg_ncb          (cfg_ncb),
        .cfg_fs           (cfg_fs),
        .cfg_fe           (cfg_fe),
        .pending_waiting  (pending_waiting),
        .config_captured  (config_captured),
        .desc_valid       (queued_desc_valid),
        .desc_data        (queued_desc_data),
        .desc_pop         (queued_desc_pop),
        .rep_valid        (rep_valid),
        .rep_take         (rep_take),
        .rep_discard      (rep_discard),
        .rep_final        (rep_final),
        .rep_qm           (rep_qm),
        .rep_weight       (rep_weight),
        .rep_beats        (rep_beats),
        .rep_last_count   (rep_last_count),
        .rep_row_start    (rep_row_start),
        .act_ncb          (act_ncb),
        .act_np           (act_np),
        .act_fs           (act_fs),
        .act_fe           (act_fe),
        .act_nfill        (act_nfill),
        .block_open       (block_open),
        .abandon_request  (abandon_request),
        .abandon_done     (abandon_done),
        .ctrl_idle        (ctrl_idle),
        .block_start      (block_start),
        .ev_bad_qm        (ev_bad_qm),
        .ev_bad_length    (ev_bad_length),
        .ev_no_first      (ev_no_first),
        .ev_no_config     (ev_no_config),
        .ev_abandoned     (ev_abandoned),
        .ev_rep_accepted  (ev_rep_accepted),
        .take_possible    (take_possible),
        .clock_request    (desc_request)
    );

    // Stage A: weighting and lane positions

    wire         weight_advance;
    wire [4:0]   beat_weight;
    wire [127:0] weighted;

    wire         a_valid;
    wire [1:0]   a_qm;
    wire [3:0]   a_count;
    wire [63:0]  a_close;
    wire [31:0]  a_off_pre;
    wire [31:0]  a_jump;
    wire [31:0]  a_off_post;
    wire [351:0] a_addr;
    wire [23:0]  a_words;
    wire         a_final;
    wire         a_ready;
    wire         tracker_idle;
    wire         front_request;
    wire         final_advance;

    row_tracker u_row_tracker (
        .clk              (front_clk),
        .free_clk         (clk),
        .reset            (core_reset),
        .test_enable      (scan_en),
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
        .advance          (weight_advance),
        .weight           (beat_weight),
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

    llr_weight u_llr_weight (
        .clk         (front_clk),
        .test_enable (scan_en),
        .advance     (weight_advance),
        .beat_data   (beat_data),
        .weight      (beat_weight),
        .weighted    (weighted)
    );

    // Stage B: row words

    wire [31:0]   entry_full;
    wire [31:0]   entry_new_full;
    wire [63:0]   entry_new_order;
    wire [351:0]  entry_addr;
    wire [4095:0] entry_data;
    wire [511:0]  entry_mask;
    wire [31:0]   entry_taken;
    wire          crossbar_empty;


    drm_crossbar u_drm_crossbar (
        .clk         (clk),
        .reset       (core_reset),
        .test_enable (scan_en),
        .weighted    (weighted),
        .a_valid     (a_valid),
        .a_qm        (a_qm),
        .a_count     (a_count),
        .a_close     (a_close),
        .a_off_pre   (a_off_pre),
        .a_jump      (a_jump),
        .a_off_post  (a_off_post),
        .a_addr      (a_addr),
        .a_words     (a_words),
        .a_ready     (a_ready),
        .full        (entry_full),
        .new_full    (entry_new_full),
        .new_order   (entry_new_order),
        .entry_addr  (entry_addr),
        .entry_data  (entry_data),
        .entry_mask  (entry_mask),
        .taken       (entry_taken),
        .empty       (crossbar_empty)
    );

    // Dispatch to the engines

    wire [NUM_ENGINES-1:0]     disp_valid;
    wire [NUM_ENGINES*11-1:0]  disp_addr;
    wire [NUM_ENGINES*128-1:0] disp_data;
    wire [NUM_ENGINES*16-1:0]  disp_mask;

    engine_dispatch #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_engine_dispatch (
        .clk          (clk),
        .reset        (core_reset),
        .test_enable  (scan_en),
        .full         (entry_full),
        .new_full     (entry_new_full),
        .new_order    (entry_new_order),
        .entry_addr   (entry_addr),
        .entry_data   (entry_data),
        .entry_mask   (entry_mask),
        .taken        (entry_taken),
        .disp_valid   (disp_valid),
        .disp_addr    (disp_addr),
        .disp_data    (disp_data),
        .disp_mask    (disp_mask)
    );

    // Combine engines

    wire [1023:0]              bank_rdata;
    wire [NUM_ENGINES-1:0]     engine_op_valid;
    wire [NUM_ENGINES-1:0]     engine_op_write;
    wire [NUM_ENGINES*3-1:0]   engine_op_bank;
    wire [NUM_ENGINES*8-1:0]   engine_op_row;
    wire [NUM_ENGINES*128-1:0] engine_op_wdata;
    wire [NUM_ENGINES-1:0]     engine_busy;

    genvar engine;
    generate
        for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin : g_engine
            combine_engine #(
                .INDEX       (engine),
                .NUM_ENGINES (NUM_ENGINES)
            ) u_combine_engine (
                .clk         (channel_clk[engine]),
                .reset       (core_reset),
                .test_enable (scan_en),
                .ready       (),
                .disp_valid  (disp_valid[engine]),
                .disp_addr   (disp_addr[11*engine +: 11]),
                .disp_data   (disp_data[128*engine +: 128]),
                .disp_mask   (disp_mask[16*engine +: 16]),
                .bank_rdata  (bank_rdata),
                .op_valid    (engine_op_valid[engine]),
                .op_write    (engine_op_write[engine]),
                .op_bank     (engine_op_bank[3*engine +: 3]),
                .op_row      (engine_op_row[8*engine +: 8]),
                .op_wdata    (engine_op_wdata[128*engine +: 128]),
                .busy        (engine_busy[engine])
            );
        end
    endgenerate

    // Buffer reader

    wire         reader_start;
    wire         reader_busy;
    wire         reader_done;
    wire         reader_active;
    wire         readout_due;
    wire         reader_op_valid;
    wire         reader_op_write;
    wire [2:0]   reader_op_bank;
    wire [7:0]   reader_op_row;

    buffer_reader u_buffer_reader (
        .clk         (reader_clk),
        .reset       (core_reset),
        .test_enable (scan_en),
        .start       (reader_start),
        .ncb         (act_ncb),
        .fs          (act_fs),
        .fe          (act_fe),
        .op_valid    (reader_op_valid),
        .op_write    (reader_op_write),
        .op_bank     (reader_op_bank),
        .op_row      (reader_op_row),
        .bank_rdata  (bank_rdata),
        .soft_tdata  (soft_tdata),
        .soft_tkeep  (soft_tkeep),
        .soft_tlast  (soft_tlast),
        .soft_tvalid (soft_tvalid),
        .soft_tready (soft_tready),
        .busy        (reader_busy),
        .done        (reader_done),
        .active      (reader_active)
    );

    // Bank ports and SRAMs

    wire       sweep_valid;
    wire [7:0] sweep_row;
    wire [7:0] bank_active;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            bank_port #(
                .INDEX       (bank),
                .NUM_ENGINES (NUM_ENGINES)
            ) u_bank_port (
                .clk          (channel_clk[bank % NUM_ENGINES]),
                .reset        (core_reset),
                .test_enable  (scan_en),
                .sweep_valid  (sweep_valid),
                .sweep_row    (sweep_row),
                .reader_valid (reader_op_valid),
                .reader_write (reader_op_write),
                .reader_bank  (reader_op_bank),
                .reader_row   (reader_op_row),
                .engine_valid (engine_op_valid[bank % NUM_ENGINES]),
                .engine_write (engine_op_write[bank % NUM_ENGINES]),
                .engine_bank  (engine_op_bank[3*(bank % NUM_ENGINES) +: 3]),
                .engine_row   (engine_op_row[8*(bank % NUM_ENGINES) +: 8]),
                .engine_wdata (engine_op_wdata[128*(bank % NUM_ENGINES) +: 128]),
                .rdata        (bank_rdata[128*bank +: 128]),
                .active       (bank_active[bank])
            );
        end
    endgenerate

    // Core control

    wire        cfg_req;
    wire        cfg_ack;
    wire        cfg_valid;
    wire        snap_req;
    wire        snap_ack;
    wire [9:0]  snap_events;
    wire [15:0] snap_blocks;
    wire [15:0] snap_reps;
    wire [7:0]  snap_latency;
    wire        status_core_ready;
    wire        status_block_open;
    wire        status_readout;
    wire        status_pending_waiting;

    core_ctrl #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_core_ctrl (
        .clk                    (clk),
        .reset                  (core_reset),
        .test_enable            (scan_en),
        .cfg_req_async          (cfg_req),
        .cfg_ack                (cfg_ack),
        .cfg_valid_async        (cfg_valid),
        .cfg_capture            (cfg_capture),
        .config_captured        (config_captured),
        .pending_waiting        (pending_waiting),
        .accept_enable          (accept_enable),
        .sweep_valid            (sweep_valid),
        .sweep_row              (sweep_row),
        .block_open             (block_open),
        .abandon_request        (abandon_request),
        .abandon_done           (abandon_done),
        .ctrl_idle              (ctrl_idle),
        .block_start            (block_start),
        .tracker_idle           (tracker_idle),
        .a_final_done           (a_valid & a_final & a_ready),
        .crossbar_empty         (crossbar_empty),
        .engine_busy            (engine_busy | disp_valid),
        .reader_start           (reader_start),
        .readout_due            (readout_due),
        .reader_busy            (reader_busy),
        .reader_done            (reader_done),
        .reader_active          (reader_active),
        .ev_bad_qm              (ev_bad_qm),
        .ev_bad_length          (ev_bad_length),
        .ev_no_first            (ev_no_first),
        .ev_no_config           (ev_no_config),
        .ev_abandoned           (ev_abandoned),
        .ev_tlast_early         (ev_tlast_early),
        .ev_tlast_missing       (ev_tlast_missing),
        .ev_rep_accepted        (ev_rep_accepted),
        .final_advance          (final_advance),
        .final_age              (beat_age),
        .snap_req               (snap_req),
        .snap_ack_async         (snap_ack),
        .snap_events            (snap_events),
        .snap_blocks            (snap_blocks),
        .snap_reps              (snap_reps),
        .snap_latency           (snap_latency),
        .status_core_ready      (status_core_ready),
        .status_block_open      (status_block_open),
        .status_readout         (status_readout),
        .status_pending_waiting (status_pending_waiting)
    );

    // Clock groups

    // Each group of units gets a gate of its own ahead of its register
    // gates, so its branch of the tree stands still in every cycle in which
    // the group has no work. A group's enable is the OR of every condition on
    // which a register or clock gate inside it can load, formed from flops.
    // The input ports, the core control, the crossbar and the dispatch stay
    // on the clock itself.
    group_clock_gate u_desc_gate (
        .clk         (clk),
        .reset       (core_reset),
        .request     (desc_request),
        .test_enable (scan_en),
        .gated_clk   (desc_clk)
    );

    group_clock_gate u_front_gate (
        .clk         (clk),
        .reset       (core_reset),
        .request     (front_request),
        .test_enable (scan_en),
        .gated_clk   (front_clk)
    );

    genvar group;
    generate
        for (group = 0; group < NUM_ENGINES; group = group + 1) begin : g_channel
            reg own_bank_active;
            reg own_reader_hit;
            integer channel_bank;

            always @(*) begin
                own_bank_active = 1'b0;
                own_reader_hit  = 1'b0;
                for (channel_bank = 0; channel_bank < 8; channel_bank = channel_bank + 1) begin
                    if (channel_bank % NUM_ENGINES == group) begin
                        own_bank_active = own_bank_active | bank_active[channel_bank];
                        own_reader_hit  = own_reader_hit | ({29'd0, reader_op_bank} == channel_bank);
                    end
                end
            end

            wire wake = sweep_valid || disp_valid[group] || engine_busy[group] || own_bank_active ||
                        (reader_op_valid && own_reader_hit);

            group_clock_gate u_channel_gate (
                .clk         (clk),
                .reset       (core_reset),
                .request     (wake),
                .test_enable (scan_en),
                .gated_clk   (channel_clk[group])
            );
        end
    endgenerate

    group_clock_gate u_reader_gate (
        .clk         (clk),
        .reset       (core_reset),
        .request     (readout_due || reader_active),
        .test_enable (scan_en),
        .gated_clk   (reader_clk)
    );

    // APB register file

    apb_regs u_apb_regs (
        .clk                           (apb_pclk),
        .reset                         (apb_reset),
        .test_enable                   (scan_en),
        .psel                          (apb_psel),
        .penable                       (apb_penable),
        .pwrite                        (apb_pwrite),
        .paddr                         (apb_paddr),
        .pwdata                        (apb_pwdata),
        .prdata                        (apb_prdata),
        .pready                        (apb_pready),
        .pslverr                       (apb_pslverr),
        .irq                           (apb_irq),
        .cfg_req                       (cfg_req),
        .cfg_ack_async                 (cfg_ack),
        .cfg_valid                     (cfg_valid),
        .cfg_bg                        (cfg_bg),
        .cfg_zc                        (cfg_zc),
        .cfg_ncb                       (cfg_ncb),
        .cfg_fs                        (cfg_fs),
        .cfg_fe                        (cfg_fe),
        .snap_req_async                (snap_req),
        .snap_ack                      (snap_ack),
        .snap_events                   (snap_events),
        .snap_blocks                   (snap_blocks),
        .snap_reps                     (snap_reps),
        .snap_latency                  (snap_latency),
        .status_core_ready_async       (status_core_ready),
        .status_block_open_async       (status_block_open),
        .status_readout_async          (status_readout),
        .status_pending_waiting_async  (status_pending_waiting)
    );

endmodule
