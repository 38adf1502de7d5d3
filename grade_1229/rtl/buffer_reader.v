// ----------------------------------------------------------------------------
// buffer_reader.v : soft-bit read-out with filler substitution
// ----------------------------------------------------------------------------

module buffer_reader (
    input           clk,
    input           reset,
    input           test_enable,

    input           start,
    input  [15:0]   ncb,
    input  [15:0]   fs,
    input  [15:0]   fe,

    output          op_valid,
    output          op_write,
    output [2:0]    op_bank,
    output [7:0]    op_row,

    input  [1023:0] bank_rdata,

    output [127:0]  soft_tdata,
    output [15:0]   soft_tkeep,
    output          soft_tlast,
    output          soft_tvalid,
    input           soft_tready,

    output          busy,
    output          done,
    output          active
);

    // ========================================================================
    // Configuration capture
    // ========================================================================

    wire config_clk;

    clock_gate u_config_clock_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    reg [15:0] config_ncb;
    reg [15:0] config_fs;
    reg [15:0] config_fe;

    // The configuration arrives from the far side of the block, so it is
    // captured as it is and the last word is formed from the local copy.
    always @(posedge config_clk) begin
        config_ncb <= ncb;
        config_fs  <= fs;
        config_fe  <= fe;
    end

    wire [11:0] last_word = config_ncb[15:4] - {11'd0, (config_ncb[3:0] == 4'd0)};

    // ========================================================================
    // Read issue
    // ========================================================================

    reg        running;
    reg [10:0] word;
    reg [2:0]  reserved;
    reg        pop_registered;
    reg        clear_stage;
    reg        done_pulse;
    reg        busy_flag;

    // A read is issued only with an output entry reserved for it. The pop
    // frees its entry one cycle late because soft_tready is registered here
    // before it reaches the issue logic.
    wire credit     = (reserved != 3'd4) || pop_registered;
    wire issue      = running && credit;
    wire issue_last = issue && ({1'b0, word} == last_word);

    wire pop;

    always @(posedge clk) begin
        if (reset) begin
            running        <= 1'b0;
            reserved       <= 3'd0;
            pop_registered <= 1'b0;
            clear_stage    <= 1'b0;
            done_pulse     <= 1'b0;
            busy_flag      <= 1'b0;
        end else begin
            if (start) begin
                running <= 1'b1;
            end else if (issue_last) begin
                running <= 1'b0;
            end

            reserved       <= reserved + {2'b00, issue} - {2'b00, pop_registered};
            pop_registered <= pop;
            clear_stage    <= issue_last;
            done_pulse     <= clear_stage;
            busy_flag      <= start || (busy_flag && !done_pulse);
        end
    end

    wire word_clk;

    clock_gate u_word_clock_gate (
        .clk         (clk),
        .enable      (start || issue),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word <= start ? 11'd0 : word + 11'd1;
    end

    // The bank port clears the word in the cycle after this read
    assign op_valid = issue;
    assign op_write = 1'b0;
    assign op_bank  = word[2:0];
    assign op_row   = word[10:3];

    // done follows the clear of the last word by one cycle
    assign busy = busy_flag;
    assign done = done_pulse;

    // ========================================================================
    // Stage 1: word in the SRAM read
    // ========================================================================

    reg        s1_valid;
    reg [10:0] s1_word;
    reg        s1_last;

    wire s1_clk;

    clock_gate u_s1_clock_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (test_enable),
        .gated_clk   (s1_clk)
    );

    always @(posedge s1_clk) begin
        s1_word <= word;
        s1_last <= issue_last;
    end

    // Byte masks of the word
    wire [11:0] word_extended = {1'b0, s1_word};

    wire below_ncb_word = word_extended <  config_ncb[15:4];
    wire at_ncb_word    = word_extended == config_ncb[15:4];
    wire above_fs_word  = word_extended >  config_fs[15:4];
    wire at_fs_word     = word_extended == config_fs[15:4];
    wire below_fe_word  = word_extended <  config_fe[15:4];
    wire at_fe_word     = word_extended == config_fe[15:4];

    wire [15:0] below_ncb_byte = ~(16'hffff << config_ncb[3:0]);
    wire [15:0] from_fs_byte   =   16'hffff << config_fs[3:0];
    wire [15:0] below_fe_byte  = ~(16'hffff << config_fe[3:0]);

    wire [15:0] below_ncb = {16{below_ncb_word}} | ({16{at_ncb_word}} & below_ncb_byte);
    wire [15:0] from_fs   = {16{above_fs_word}}  | ({16{at_fs_word}}  & from_fs_byte);
    wire [15:0] below_fe  = {16{below_fe_word}}  | ({16{at_fe_word}}  & below_fe_byte);

    wire [15:0] fill_mask = from_fs & below_fe;
    wire [15:0] pass_mask = below_ncb & ~fill_mask;

    // ========================================================================
    // Stage 2: read data arrives
    // ========================================================================

    reg         s2_valid;
    reg  [15:0] s2_pass;
    reg  [15:0] s2_fill;
    reg         s2_last;
    reg  [7:0]  s2_bank_select;

    always @(posedge clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            s1_valid <= issue;
            s2_valid <= s1_valid;
        end
    end

    wire s2_clk;

    clock_gate u_s2_clock_gate (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (test_enable),
        .gated_clk   (s2_clk)
    );

    always @(posedge s2_clk) begin
        s2_pass        <= pass_mask;
        s2_fill        <= fill_mask;
        s2_last        <= s1_last;
        s2_bank_select <= 8'd1 << s1_word[2:0];
    end

    // Bank select
    reg [127:0] read_word;
    integer     bank;

    always @(*) begin
        read_word = 128'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            read_word = read_word | ({128{s2_bank_select[bank]}} & bank_rdata[128*bank +: 128]);
        end
    end

    // Filler substitution and keep
    genvar lane;

    wire [127:0] land_data;
    wire [15:0]  land_keep = s2_pass | s2_fill;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_substitute
            assign land_data[8*lane +: 8] = (read_word[8*lane +: 8] & {8{s2_pass[lane]}}) |
                                            {1'b0, {7{s2_fill[lane]}}};
        end
    endgenerate

    // ========================================================================
    // Output buffer: head register and three queue entries
    // ========================================================================

    reg         head_valid;
    reg [127:0] head_data;
    reg [15:0]  head_keep;
    reg         head_last;

    reg [1:0]   queue_count;
    reg [1:0]   queue_read;
    reg [1:0]   queue_write;

    assign pop = head_valid && soft_tready;

    wire head_open        = !head_valid || pop;
    wire queue_empty      = (queue_count == 2'd0);
    wire head_from_queue  = head_open && !queue_empty;
    wire head_from_land   = head_open && queue_empty && s2_valid;
    wire head_load        = head_from_queue || head_from_land;
    wire land_to_queue    = s2_valid && !head_from_land;

    wire [1:0] queue_read_next  = (queue_read  == 2'd2) ? 2'd0 : queue_read  + 2'd1;
    wire [1:0] queue_write_next = (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;

    always @(posedge clk) begin
        if (reset) begin
            head_valid  <= 1'b0;
            queue_count <= 2'd0;
            queue_read  <= 2'd0;
            queue_write <= 2'd0;
        end else begin
            head_valid  <= head_load || !head_open;
            queue_count <= queue_count + {1'b0, land_to_queue} - {1'b0, head_from_queue};
            if (head_from_queue) begin
                queue_read <= queue_read_next;
            end
            if (land_to_queue) begin
                queue_write <= queue_write_next;
            end
        end
    end

    // Queue entries
    wire [3*128-1:0] queue_data;
    wire [3*16-1:0]  queue_keep;
    wire [2:0]       queue_last;

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_queue
            wire entry_clk;

            clock_gate u_entry_clock_gate (
                .clk         (clk),
                .enable      (land_to_queue && (queue_write == entry)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            reg [127:0] entry_data;
            reg [15:0]  entry_keep;
            reg         entry_last;

            always @(posedge entry_clk) begin
                entry_data <= land_data;
                entry_keep <= land_keep;
                entry_last <= s2_last;
            end

            assign queue_data[128*entry +: 128] = entry_data;
            assign queue_keep[16*entry +: 16]   = entry_keep;
            assign queue_last[entry]            = entry_last;
        end
    endgenerate

    // Oldest queue entry; the read pointer only takes the values 0 to 2
    wire [127:0] queue_head_data = (queue_read == 2'd0) ? queue_data[127:0]   :
                                   (queue_read == 2'd1) ? queue_data[255:128] :
                                                          queue_data[383:256];
    wire [15:0]  queue_head_keep = (queue_read == 2'd0) ? queue_keep[15:0]    :
                                   (queue_read == 2'd1) ? queue_keep[31:16]   :
                                                          queue_keep[47:32];
    wire         queue_head_last = (queue_read == 2'd0) ? queue_last[0]       :
                                   (queue_read == 2'd1) ? queue_last[1]       :
                                                          queue_last[2];

    // Head register
    wire head_clk;

    clock_gate u_head_clock_gate (
        .clk         (clk),
        .enable      (head_load || reset),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        // the port's keep and last are known from reset on
        if (reset) begin
            head_data <= 128'd0;
            head_keep <= 16'd0;
            head_last <= 1'b0;
        end else if (head_from_queue) begin
            head_data <= queue_head_data;
            head_keep <= queue_head_keep;
            head_last <= queue_head_last;
        end else begin
            head_data <= land_data;
            head_keep <= land_keep;
            head_last <= s2_last;
        end
    end

    // ========================================================================
    // Clock request
    // ========================================================================

    // Every control register above is idle when these are all clear, so the
    // reader's clock can stop until the next start.
    assign active = running || busy_flag || s1_valid || s2_valid || head_valid ||
                    (queue_count != 2'd0) || (reserved != 3'd0) || pop_registered ||
                    clear_stage || done_pulse;

    assign soft_tdata  = head_data;
    assign soft_tkeep  = head_keep;
    assign soft_tlast  = head_last;
    assign soft_tvalid = head_valid;

endmodule
