// ----------------------------------------------------------------------------
// desc_unit.v : descriptor checks, configuration sets, row starts
// ----------------------------------------------------------------------------

module desc_unit (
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
    // The TRP bit and the reserved bits have no effect here
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0]  desc_data,
    /* verilator lint_on UNUSEDSIGNAL */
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
    output         block_start,

    output         ev_bad_qm,
    output         ev_bad_length,
    output         ev_no_first,
    output         ev_no_config,
    output         ev_abandoned,
    output         ev_rep_accepted,

    input          take_possible,
    output         clock_request
);

    // ========================================================================
    // Pending configuration
    // ========================================================================

    wire pending_clk;

    clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (cfg_capture),
        .test_enable (test_enable),
        .gated_clk   (pending_clk)
    );

    // Loaded only on the capture pulse, while the register side holds the
    // committed values stable for the handshake.
    reg        pending_bg;
    reg [8:0]  pending_zc;
    reg [15:0] pending_ncb;
    reg [15:0] pending_fs;
    reg [15:0] pending_fe;

    always @(posedge pending_clk) begin
        pending_bg  <= cfg_bg;
        pending_zc  <= cfg_zc;
        pending_ncb <= cfg_ncb;
        pending_fs  <= cfg_fs;
        pending_fe  <= cfg_fe;
    end

    // ========================================================================
    // Starting offsets of the four redundancy versions
    // ========================================================================

    localparam [2:0] K_IDLE   = 3'd0;
    localparam [2:0] K_PREP   = 3'd1;
    localparam [2:0] K_SETUP  = 3'd2;
    localparam [2:0] K_DIVIDE = 3'd3;
    localparam [2:0] K_OFFSET = 3'd4;

    reg [2:0] k_state;
    reg [1:0] k_rv;
    reg [2:0] k_step;

    always @(posedge clk) begin
        if (reset) begin
            k_state <= K_IDLE;
            k_rv    <= 2'd0;
            k_step  <= 3'd0;
        end else if (cfg_capture) begin
            k_state <= K_PREP;
        end else begin
            case (k_state)
                K_PREP: begin
                    k_state <= K_SETUP;
                    k_rv    <= 2'd0;
                end
                K_SETUP: begin
                    k_state <= K_DIVIDE;
                    k_step  <= 3'd5;
                end
                K_DIVIDE: begin
                    if (k_step == 3'd0) begin
                        k_state <= K_OFFSET;
                    end else begin
                        k_step <= k_step - 3'd1;
                    end
                end
                K_OFFSET: begin
                    if (k_rv == 2'd3) begin
                        k_state <= K_IDLE;
                    end else begin
                        k_state <= K_SETUP;
                        k_rv    <= k_rv + 2'd1;
                    end
                end
                default: begin
                    k_state <= K_IDLE;
                end
            endcase
        end
    end

    wire k_ready = (k_state == K_IDLE);

    // Derived sizes
    wire prep_clk;

    clock_gate u_prep_gate (
        .clk         (clk),
        .enable      (k_state == K_PREP),
        .test_enable (test_enable),
        .gated_clk   (prep_clk)
    );

    reg [15:0] pending_nfill;
    reg [15:0] pending_np;
    reg [15:0] k_period;

    wire [15:0] zc_wide = {7'd0, pending_zc};

    always @(posedge prep_clk) begin
        pending_nfill <= pending_fe - pending_fs;
        pending_np    <= pending_ncb - (pending_fe - pending_fs);
        k_period      <= pending_bg ? (zc_wide << 5) + (zc_wide << 4) + (zc_wide << 1) :
                                      (zc_wide << 6) + (zc_wide << 1);
    end

    // Numerator by constant multiply
    // The product is registered a cycle ahead of K_SETUP, in K_PREP for
    // version 0 and in K_OFFSET for the next one, because the multiply and
    // the divider's load do not fit one cycle at 1,228.8 MHz.
    wire [20:0] ncb_wide = {5'd0, pending_ncb};
    wire [1:0]  scale_rv = (k_state == K_PREP) ? 2'd0 : k_rv + 2'd1;
    reg  [20:0] k_scaled_next;

    always @(*) begin
        case ({pending_bg, scale_rv})
            3'b001:  k_scaled_next = (ncb_wide << 4) + ncb_wide;
            3'b010:  k_scaled_next = (ncb_wide << 5) + ncb_wide;
            3'b011:  k_scaled_next = (ncb_wide << 6) - (ncb_wide << 3);
            3'b101:  k_scaled_next = (ncb_wide << 3) + (ncb_wide << 2) + ncb_wide;
            3'b110:  k_scaled_next = (ncb_wide << 4) + (ncb_wide << 3) + ncb_wide;
            3'b111:  k_scaled_next = (ncb_wide << 5) + (ncb_wide << 3) + (ncb_wide << 1) + ncb_wide;
            default: k_scaled_next = 21'd0;
        endcase
    end

    wire scale_clk;

    clock_gate u_scale_gate (
        .clk         (clk),
        .enable      ((k_state == K_PREP) || (k_state == K_OFFSET)),
        .test_enable (test_enable),
        .gated_clk   (scale_clk)
    );

    reg [20:0] k_scaled_ncb;

    always @(posedge scale_clk) begin
        k_scaled_ncb <= k_scaled_next;
    end

    // Restoring division
    // Ncb never exceeds N, so the quotient is at most 56 and six quotient
    // bits suffice. Each quotient bit adds its multiple of Zc to k0 directly.
    wire divide_clk;

    clock_gate u_divide_gate (
        .clk         (clk),
        .enable      ((k_state == K_SETUP) || (k_state == K_DIVIDE)),
        .test_enable (test_enable),
        .gated_clk   (divide_clk)
    );

    reg [20:0] k_numerator;
    reg [20:0] k_divisor;
    reg [13:0] k_lift;
    reg [14:0] k_value;

    wire k_fits = (k_numerator >= k_divisor);

    always @(posedge divide_clk) begin
        if (k_state == K_SETUP) begin
            k_numerator <= k_scaled_ncb;
            k_divisor   <= {k_period, 5'd0};
            k_lift      <= {pending_zc, 5'd0};
            k_value     <= 15'd0;
        end else begin
            k_numerator <= k_fits ? k_numerator - k_divisor : k_numerator;
            k_divisor   <= k_divisor >> 1;
            k_lift      <= k_lift >> 1;
            k_value     <= k_fits ? k_value + {1'b0, k_lift} : k_value;
        end
    end

    // Offset in non-filler positions
    wire [15:0] k_value_wide = {1'b0, k_value};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] k_beyond     = k_value_wide - pending_nfill;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [14:0] k_m0         = (k_value_wide < pending_fs) ? k_value :
                               (k_value_wide < pending_fe) ? pending_fs[14:0] :
                                                             k_beyond[14:0];

    wire [3:0]  offset_clk;
    wire [59:0] pending_m0;

    genvar version;
    generate
        for (version = 0; version < 4; version = version + 1) begin : g_pending_m0
            localparam [1:0] SLOT = version;

            clock_gate u_offset_gate (
                .clk         (clk),
                .enable      ((k_state == K_OFFSET) && (k_rv == SLOT)),
                .test_enable (test_enable),
                .gated_clk   (offset_clk[version])
            );

            reg [14:0] offset;

            always @(posedge offset_clk[version]) begin
                offset <= k_m0;
            end

            assign pending_m0[15*version +: 15] = offset;
        end
    endgenerate

    // ========================================================================
    // Descriptor sequencer
    // ========================================================================

    localparam [3:0] D_IDLE    = 4'd0;
    localparam [3:0] D_CHECK   = 4'd1;
    localparam [3:0] D_THIRD1  = 4'd2;
    localparam [3:0] D_THIRD2  = 4'd3;
    localparam [3:0] D_THIRD3  = 4'd4;
    localparam [3:0] D_THIRD4  = 4'd5;
    localparam [3:0] D_BLOCK   = 4'd6;
    localparam [3:0] D_DRAIN   = 4'd7;
    localparam [3:0] D_ABANDON = 4'd8;
    localparam [3:0] D_WAIT    = 4'd9;
    localparam [3:0] D_SETUP   = 4'd10;
    localparam [3:0] D_MODULO  = 4'd11;
    localparam [3:0] D_ROWS    = 4'd12;
    localparam [3:0] D_OUT     = 4'd13;

    reg [3:0] state;
    reg       record_valid;
    reg       open_flag;
    reg       waiting_flag;
    reg       captured_flag;
    reg       discard;
    reg [3:0] modulo_count;
    reg [1:0] rows_left;

    // A pop in D_OUT needs an empty record register, so rep_take stays off
    // the pop path.
    wire record_load = (state == D_OUT) && (!record_valid || rep_take);
    wire take_next   = (state == D_IDLE) || ((state == D_OUT) && !record_valid);
    wire pop         = take_next && desc_valid;

    // Descriptor fields
    wire field_clk;

    clock_gate u_field_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (test_enable),
        .gated_clk   (field_clk)
    );

    reg [19:0] field_e;
    reg [1:0]  field_rv;
    reg [3:0]  field_qm;
    reg [4:0]  field_weight;
    reg        field_first;
    reg        field_last;

    always @(posedge field_clk) begin
        field_e      <= desc_data[19:0];
        field_rv     <= desc_data[21:20];
        field_qm     <= desc_data[25:22];
        field_weight <= desc_data[30:26];
        field_first  <= desc_data[32];
        field_last   <= desc_data[33];
    end

    // Field checks
    wire qm_legal = (field_qm == 4'd2) || (field_qm == 4'd4) ||
                    (field_qm == 4'd6) || (field_qm == 4'd8);

    wire [1:0] qm_code = field_qm[2:1] - 2'd1;

    reg length_bad;

    always @(*) begin
        case (field_qm)
            4'd2:    length_bad = field_e[0];
            4'd4:    length_bad = (field_e[1:0] != 2'd0);
            4'd6:    length_bad = field_e[0];
            default: length_bad = (field_e[2:0] != 3'd0);
        endcase
        if (field_e == 20'd0) begin
            length_bad = 1'b1;
        end
    end

    // Row length divided by three
    // E/6 is (E/2)*174763 >> 19 for every 20-bit E. The factor is built by
    // doubling the pattern of ones, one adder per cycle. The low 19 bits of
    // the product equal the quotient exactly when the division has no
    // remainder, which is the length check for 64QAM.
    wire [18:0] half_e = field_e[19:1];

    wire third_clk;

    clock_gate u_third_gate (
        .clk         (clk),
        .enable      ((state == D_CHECK) || (state == D_THIRD1) ||
                      (state == D_THIRD2) || (state == D_THIRD3)),
        .test_enable (test_enable),
        .gated_clk   (third_clk)
    );

    reg [37:0] third_product;

    always @(posedge third_clk) begin
        case (state)
            D_CHECK:  third_product <= {19'd0, half_e} + {17'd0, half_e, 2'd0};
            D_THIRD1: third_product <= third_product + {third_product[33:0], 4'd0};
            D_THIRD2: third_product <= third_product + {third_product[29:0], 8'd0};
            default:  third_product <= {19'd0, half_e} + {third_product[36:0], 1'b0} +
                                       {2'd0, half_e, 17'd0};
        endcase
    end

    wire third_exact = (third_product[18:0] == third_product[37:19]);

    // Row length
    wire length_clk;

    clock_gate u_length_gate (
        .clk         (clk),
        .enable      ((state == D_CHECK) || (state == D_THIRD4)),
        .test_enable (test_enable),
        .gated_clk   (length_clk)
    );

    reg [18:0] row_length;

    always @(posedge length_clk) begin
        if (state == D_THIRD4) begin
            row_length <= third_product[37:19];
        end else begin
            case (field_qm)
                4'd2:    row_length <= field_e[19:1];
                4'd4:    row_length <= {1'b0, field_e[19:2]};
                default: row_length <= {2'd0, field_e[19:3]};
            endcase
        end
    end

    // Sequencer state
    // An abandoning FIRST chooses its set when ABANDONED is raised, so a set
    // captured during the sweep waits for the next FIRST.
    reg  abandon_keep;
    wire take_pending = waiting_flag && !abandon_keep;

    wire activate = (state == D_WAIT) && ctrl_idle && !cfg_capture &&
                    (!take_pending || k_ready);

    always @(posedge clk) begin
        if (reset) begin
            state   <= D_IDLE;
            discard <= 1'b0;
        end else begin
            case (state)
                D_IDLE: begin
                    if (pop) begin
                        state   <= D_CHECK;
                        discard <= 1'b0;
                    end
                end
                D_CHECK: begin
                    if (!qm_legal || length_bad) begin
                        state   <= D_OUT;
                        discard <= 1'b1;
                    end else if (field_qm == 4'd6) begin
                        state <= D_THIRD1;
                    end else begin
                        state <= D_BLOCK;
                    end
                end
                D_THIRD1: begin
                    state <= D_THIRD2;
                end
                D_THIRD2: begin
                    state <= D_THIRD3;
                end
                D_THIRD3: begin
                    state <= D_THIRD4;
                end
                D_THIRD4: begin
                    if (third_exact) begin
                        state <= D_BLOCK;
                    end else begin
                        state   <= D_OUT;
                        discard <= 1'b1;
                    end
                end
                D_BLOCK: begin
                    if (!field_first && !open_flag) begin
                        state   <= D_OUT;
                        discard <= 1'b1;
                    end else if (field_first && !captured_flag) begin
                        state   <= D_OUT;
                        discard <= 1'b1;
                    end else if (field_first) begin
                        state <= D_DRAIN;
                    end else begin
                        state <= D_SETUP;
                    end
                end
                D_DRAIN: begin
                    if (!record_valid) begin
                        state <= open_flag ? D_ABANDON : D_WAIT;
                    end
                end
                D_ABANDON: begin
                    if (abandon_done) begin
                        state <= D_WAIT;
                    end
                end
                D_WAIT: begin
                    if (activate) begin
                        state <= D_SETUP;
                    end
                end
                D_SETUP: begin
                    state <= D_MODULO;
                end
                D_MODULO: begin
                    if (modulo_count == 4'd0) begin
                        state <= D_ROWS;
                    end
                end
                D_ROWS: begin
                    if (rows_left == 2'd0) begin
                        state <= D_OUT;
                    end
                end
                D_OUT: begin
                    if (pop) begin
                        state   <= D_CHECK;
                        discard <= 1'b0;
                    end else if (record_load) begin
                        state <= D_IDLE;
                    end
                end
                default: begin
                    state <= D_IDLE;
                end
            endcase
        end
    end

    // ========================================================================
    // Block and configuration flags
    // ========================================================================

    always @(posedge clk) begin
        if (reset) begin
            open_flag     <= 1'b0;
            waiting_flag  <= 1'b0;
            captured_flag <= 1'b0;
            abandon_keep  <= 1'b0;
        end else begin
            if (activate) begin
                open_flag <= 1'b1;
            end else if ((state == D_ABANDON) && abandon_done) begin
                open_flag <= 1'b0;
            end else if (record_load && !discard && field_last) begin
                open_flag <= 1'b0;
            end

            if (cfg_capture) begin
                waiting_flag <= 1'b1;
            end else if (activate && !abandon_keep) begin
                waiting_flag <= 1'b0;
            end

            if ((state == D_DRAIN) && !record_valid && open_flag && !waiting_flag) begin
                abandon_keep <= 1'b1;
            end else if (activate) begin
                abandon_keep <= 1'b0;
            end

            if (cfg_capture) begin
                captured_flag <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Active configuration
    // ========================================================================

    // Leading-one position, for aligning the divisor
    function [4:0] bit_length;
        input [18:0] value;
        integer      index;
        begin
            bit_length = 5'd0;
            for (index = 0; index < 19; index = index + 1) begin
                if (value[index]) begin
                    bit_length = index[4:0] + 5'd1;
                end
            end
        end
    endfunction

    wire active_clk;

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (activate && take_pending),
        .test_enable (test_enable),
        .gated_clk   (active_clk)
    );

    reg [15:0] active_ncb;
    reg [15:0] active_np;
    reg [15:0] active_fs;
    reg [15:0] active_fe;
    reg [15:0] active_nfill;
    reg [59:0] active_m0;
    reg [4:0]  active_np_bits;

    always @(posedge active_clk) begin
        active_ncb     <= pending_ncb;
        active_np      <= pending_np;
        active_fs      <= pending_fs;
        active_fe      <= pending_fe;
        active_nfill   <= pending_nfill;
        active_m0      <= pending_m0;
        active_np_bits <= bit_length({3'd0, pending_np});
    end

    // ========================================================================
    // Row length modulo NP
    // ========================================================================


    // The divisor is aligned to the leading one of the row length, so the
    // loop runs one step per quotient bit that can be nonzero.
    wire [4:0]  length_bits = bit_length(row_length);
    wire [4:0]  align_shift = (length_bits > active_np_bits) ? length_bits - active_np_bits : 5'd0;
    wire [18:0] aligned_np  = {3'd0, active_np} << align_shift;

    wire modulo_clk;

    clock_gate u_modulo_gate (
        .clk         (clk),
        .enable      ((state == D_SETUP) || (state == D_MODULO)),
        .test_enable (test_enable),
        .gated_clk   (modulo_clk)
    );

    reg [18:0] remainder;
    reg [18:0] modulo_divisor;

    wire remainder_fits = (remainder >= modulo_divisor);

    always @(posedge modulo_clk) begin
        if (state == D_SETUP) begin
            remainder      <= row_length;
            modulo_divisor <= aligned_np;
        end else begin
            remainder      <= remainder_fits ? remainder - modulo_divisor : remainder;
            modulo_divisor <= modulo_divisor >> 1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            modulo_count <= 4'd0;
            rows_left    <= 2'd0;
        end else if (state == D_SETUP) begin
            modulo_count <= align_shift[3:0];
            rows_left    <= qm_code;
        end else begin
            if ((state == D_MODULO) && (modulo_count != 4'd0)) begin
                modulo_count <= modulo_count - 4'd1;
            end
            if ((state == D_ROWS) && (rows_left != 2'd0)) begin
                rows_left <= rows_left - 2'd1;
            end
        end
    end

    // ========================================================================
    // Beat count and row starts
    // ========================================================================

    wire setup_clk;

    clock_gate u_setup_gate (
        .clk         (clk),
        .enable      (state == D_SETUP),
        .test_enable (test_enable),
        .gated_clk   (setup_clk)
    );

    reg [16:0] beats;
    reg [3:0]  last_count;
    reg [14:0] first_start;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] length_wide = {1'b0, row_length};
    wire [19:0] beats_qm2   = (length_wide + 20'd7) >> 3;
    wire [19:0] beats_qm4   = (length_wide + 20'd3) >> 2;
    wire [19:0] beats_pairs = (length_wide + 20'd1) >> 1;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge setup_clk) begin
        case (qm_code)
            2'd0: begin
                beats      <= beats_qm2[16:0];
                last_count <= (row_length[2:0] == 3'd0) ? 4'd8 : {1'b0, row_length[2:0]};
            end
            2'd1: begin
                beats      <= beats_qm4[16:0];
                last_count <= (row_length[1:0] == 2'd0) ? 4'd4 : {2'd0, row_length[1:0]};
            end
            default: begin
                beats      <= beats_pairs[16:0];
                last_count <= row_length[0] ? 4'd1 : 4'd2;
            end
        endcase
        first_start <= active_m0[15*field_rv +: 15];
    end

    // Two modular additions per cycle, both from the same chain value
    wire [14:0] step = remainder[14:0];
    reg  [14:0] chain;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] once_sum   = {3'd0, chain} + {3'd0, step};
    wire [17:0] once_less  = once_sum - {2'd0, active_np};
    wire [17:0] twice_sum  = {3'd0, chain} + {2'd0, step, 1'b0};
    wire [17:0] twice_less = twice_sum - {2'd0, active_np};
    wire [17:0] twice_two  = twice_sum - {1'b0, active_np, 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */

    wire [14:0] start_once  = once_less[17] ? once_sum[14:0] : once_less[14:0];
    wire [14:0] start_twice = !twice_two[17]  ? twice_two[14:0]  :
                              !twice_less[17] ? twice_less[14:0] :
                                                twice_sum[14:0];

    wire rows_clk;

    clock_gate u_rows_gate (
        .clk         (clk),
        .enable      ((state == D_SETUP) || (state == D_ROWS)),
        .test_enable (test_enable),
        .gated_clk   (rows_clk)
    );

    // New pairs enter at the top, so after k cycles rows 1 to 2k sit in
    // entries 8-2k upwards. The record load realigns them by Qm.
    reg [119:0] row_shift;

    // The pair shifted in during D_SETUP is never used.
    always @(posedge rows_clk) begin
        chain     <= (state == D_SETUP) ? active_m0[15*field_rv +: 15] : start_twice;
        row_shift <= {start_twice, start_once, row_shift[119:30]};
    end

    reg [119:0] aligned_starts;

    always @(*) begin
        case (qm_code)
            2'd0:    aligned_starts = {75'd0, row_shift[119:90], first_start};
            2'd1:    aligned_starts = {45'd0, row_shift[119:60], first_start};
            2'd2:    aligned_starts = {15'd0, row_shift[119:30], first_start};
            default: aligned_starts = {row_shift[104:0], first_start};
        endcase
    end

    // ========================================================================
    // Repetition record
    // ========================================================================

    wire record_clk;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_load),
        .test_enable (test_enable),
        .gated_clk   (record_clk)
    );

    reg         record_discard;
    reg         record_final;
    reg [1:0]   record_qm;
    reg [4:0]   record_weight;
    reg [16:0]  record_beats;
    reg [3:0]   record_last_count;
    reg [119:0] record_row_start;

    always @(posedge record_clk) begin
        record_discard    <= discard;
        record_final      <= field_last;
        record_qm         <= qm_code;
        record_weight     <= field_weight;
        record_beats      <= beats;
        record_last_count <= last_count;
        record_row_start  <= aligned_starts;
    end

    always @(posedge clk) begin
        if (reset) begin
            record_valid <= 1'b0;
        end else if (record_load) begin
            record_valid <= 1'b1;
        end else if (rep_take) begin
            record_valid <= 1'b0;
        end
    end

    // ========================================================================
    // Event pulses
    // ========================================================================

    reg bad_qm_pulse;
    reg bad_length_pulse;
    reg no_first_pulse;
    reg no_config_pulse;
    reg abandoned_pulse;
    reg accepted_pulse;
    reg block_start_pulse;

    always @(posedge clk) begin
        if (reset) begin
            bad_qm_pulse      <= 1'b0;
            bad_length_pulse  <= 1'b0;
            no_first_pulse    <= 1'b0;
            no_config_pulse   <= 1'b0;
            abandoned_pulse   <= 1'b0;
            accepted_pulse    <= 1'b0;
            block_start_pulse <= 1'b0;
        end else begin
            bad_qm_pulse      <= (state == D_CHECK) && !qm_legal;
            bad_length_pulse  <= ((state == D_CHECK) && qm_legal && length_bad) ||
                                 ((state == D_THIRD4) && !third_exact);
            no_first_pulse    <= (state == D_BLOCK) && !field_first && !open_flag;
            no_config_pulse   <= (state == D_BLOCK) && field_first && !captured_flag;
            abandoned_pulse   <= (state == D_DRAIN) && !record_valid && open_flag;
            accepted_pulse    <= record_load && !discard;
            block_start_pulse <= activate;
        end
    end

    // ========================================================================
    // Outputs
    // ========================================================================

    assign pending_waiting = waiting_flag;
    assign config_captured = captured_flag;
    assign desc_pop        = pop;

    assign rep_valid       = record_valid;
    assign rep_discard     = record_discard;
    assign rep_final       = record_final;
    assign rep_qm          = record_qm;
    assign rep_weight      = record_weight;
    assign rep_beats       = record_beats;
    assign rep_last_count  = record_last_count;
    assign rep_row_start   = record_row_start;

    assign act_ncb         = active_ncb;
    assign act_np          = active_np;
    assign act_fs          = active_fs;
    assign act_fe          = active_fe;
    assign act_nfill       = active_nfill;

    assign block_open      = open_flag;
    assign abandon_request = (state == D_ABANDON);
    assign block_start     = block_start_pulse;

    assign ev_bad_qm       = bad_qm_pulse;
    assign ev_bad_length   = bad_length_pulse;
    assign ev_no_first     = no_first_pulse;
    assign ev_no_config    = no_config_pulse;
    assign ev_abandoned    = abandoned_pulse;
    assign ev_rep_accepted = accepted_pulse;

    // Every register and gate of the unit loads only under one of these
    wire pulse_pending = bad_qm_pulse || bad_length_pulse || no_first_pulse || no_config_pulse ||
                         abandoned_pulse || accepted_pulse || block_start_pulse;

    // Waiting states change nothing until the event that they wait for: the
    // core going idle (D_WAIT), the record being taken (D_DRAIN, D_OUT) or the
    // sweep of an abandoned block ending (D_ABANDON)
    wire state_waiting = (state == D_IDLE) || (state == D_WAIT) || (state == D_DRAIN) || (state == D_ABANDON) ||
                         ((state == D_OUT) && record_valid);
    wire state_busy    = !state_waiting || ((state == D_WAIT) && ctrl_idle) ||
                         ((state == D_DRAIN) && !record_valid) || ((state == D_ABANDON) && abandon_done);

    assign clock_request = cfg_capture || (k_state != K_IDLE) || state_busy || (desc_valid && take_next) ||
                           pulse_pending || (record_valid && take_possible);

endmodule
