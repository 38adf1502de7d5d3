// ----------------------------------------------------------------------------
// llr_input.v : LLR and descriptor input buffers
// ----------------------------------------------------------------------------

module llr_input (
    input          clk,
    input          reset,
    input          test_enable,

    input  [127:0] llr_tdata,
    input          llr_tvalid,
    input          llr_tlast,
    output         llr_tready,

    // Reserved descriptor bits are not stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0]  desc_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input          desc_valid,
    output         desc_ready,

    input          accept_enable,

    output         beat_valid,
    output [127:0] beat_data,
    output         beat_last,
    output [7:0]   beat_age,
    input          beat_pop,

    output         desc_out_valid,
    output [63:0]  desc_out_data,
    input          desc_pop
);

    // ========================================================================
    // LLR skid buffer
    // ========================================================================

    // Both entries load straight from the pins, so every input bit meets a
    // register before any logic. The ready flop looks one transfer ahead.
    reg        llr_ready;
    reg [1:0]  llr_count;
    reg        llr_write_index;
    reg        llr_read_index;
    reg        llr_data_index;

    wire llr_push = llr_tvalid && llr_ready;
    wire llr_pop  = beat_pop && (llr_count != 2'd0);

    wire [1:0] llr_count_next = llr_count + {1'b0, llr_push} - {1'b0, llr_pop};

    always @(posedge clk) begin
        if (reset) begin
            llr_ready       <= 1'b0;
            llr_count       <= 2'd0;
            llr_write_index <= 1'b0;
            llr_read_index  <= 1'b0;
            llr_data_index  <= 1'b1;
        end else begin
            llr_ready       <= accept_enable && (llr_count_next != 2'd2);
            llr_count       <= llr_count_next;
            llr_write_index <= llr_write_index ^ llr_push;
            llr_read_index  <= llr_read_index ^ llr_pop;
            llr_data_index  <= llr_read_index ^ llr_pop ^ (llr_count_next == 2'd0);
        end
    end

    // Buffer clock, ahead of the entry gates. It runs only in a cycle in
    // which an entry loads, so the entry gates stand still between beats.
    wire skid_push;
    wire queue_push;
    wire buffer_clk;

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (llr_push || skid_push || queue_push),
        .test_enable (test_enable),
        .gated_clk   (buffer_clk)
    );

    wire llr_entry0_clk;
    wire llr_entry1_clk;

    clock_gate u_llr_entry0_gate (
        .clk         (buffer_clk),
        .enable      (llr_push && !llr_write_index),
        .test_enable (test_enable),
        .gated_clk   (llr_entry0_clk)
    );

    clock_gate u_llr_entry1_gate (
        .clk         (buffer_clk),
        .enable      (llr_push && llr_write_index),
        .test_enable (test_enable),
        .gated_clk   (llr_entry1_clk)
    );

    reg [128:0] llr_entry0;
    reg [128:0] llr_entry1;

    always @(posedge llr_entry0_clk) begin
        llr_entry0 <= {llr_tlast, llr_tdata};
    end

    always @(posedge llr_entry1_clk) begin
        llr_entry1 <= {llr_tlast, llr_tdata};
    end

    wire head_last = llr_read_index ? llr_entry1[128] : llr_entry0[128];

    // The beat data selects by a flop of its own, which follows the read
    // index but stays on the entry read last while the buffer is empty. The
    // weighting logic behind it then changes once a beat and not twice.
    wire [127:0] head_data = llr_data_index ? llr_entry1[127:0] : llr_entry0[127:0];

    // ========================================================================
    // Beat age (ECO 1)
    // ========================================================================

    // Each entry counts the cycles since its beat was accepted, up to 255.
    // The age of the beat that ends a code block starts the count of the
    // read-out latency in the core control.
    wire entry0_held = (llr_count == 2'd2) || ((llr_count == 2'd1) && !llr_read_index);
    wire entry1_held = (llr_count == 2'd2) || ((llr_count == 2'd1) && llr_read_index);

    wire age_clk;

    clock_gate u_age_gate (
        .clk         (clk),
        .enable      (llr_push || (llr_count != 2'd0)),
        .test_enable (test_enable),
        .gated_clk   (age_clk)
    );

    reg [7:0] llr_age0;
    reg [7:0] llr_age1;

    always @(posedge age_clk) begin
        if (llr_push && !llr_write_index) begin
            llr_age0 <= 8'd0;
        end else if (entry0_held && (llr_age0 != 8'd255)) begin
            llr_age0 <= llr_age0 + 8'd1;
        end
    end

    always @(posedge age_clk) begin
        if (llr_push && llr_write_index) begin
            llr_age1 <= 8'd0;
        end else if (entry1_held && (llr_age1 != 8'd255)) begin
            llr_age1 <= llr_age1 + 8'd1;
        end
    end

    assign llr_tready = llr_ready;
    assign beat_valid = (llr_count != 2'd0);
    assign beat_age   = llr_read_index ? llr_age1 : llr_age0;
    assign beat_data  = head_data;
    assign beat_last  = head_last;

    // ========================================================================
    // Descriptor skid buffer
    // ========================================================================

    reg        skid_ready;
    reg [1:0]  skid_count;
    reg        skid_write_index;
    reg        skid_read_index;

    assign skid_push = desc_valid && skid_ready;
    wire skid_pop;

    wire [1:0] skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

    always @(posedge clk) begin
        if (reset) begin
            skid_ready       <= 1'b0;
            skid_count       <= 2'd0;
            skid_write_index <= 1'b0;
            skid_read_index  <= 1'b0;
        end else begin
            skid_ready       <= accept_enable && (skid_count_next != 2'd2);
            skid_count       <= skid_count_next;
            skid_write_index <= skid_write_index ^ skid_push;
            skid_read_index  <= skid_read_index ^ skid_pop;
        end
    end

    wire skid_entry0_clk;
    wire skid_entry1_clk;

    clock_gate u_skid_entry0_gate (
        .clk         (buffer_clk),
        .enable      (skid_push && !skid_write_index),
        .test_enable (test_enable),
        .gated_clk   (skid_entry0_clk)
    );

    clock_gate u_skid_entry1_gate (
        .clk         (buffer_clk),
        .enable      (skid_push && skid_write_index),
        .test_enable (test_enable),
        .gated_clk   (skid_entry1_clk)
    );

    reg [33:0] skid_entry0;
    reg [33:0] skid_entry1;

    always @(posedge skid_entry0_clk) begin
        skid_entry0 <= desc_data[33:0];
    end

    always @(posedge skid_entry1_clk) begin
        skid_entry1 <= desc_data[33:0];
    end

    wire [33:0] skid_head = skid_read_index ? skid_entry1 : skid_entry0;

    assign desc_ready = skid_ready;

    // ========================================================================
    // Descriptor queue
    // ========================================================================

    reg [2:0] queue_count;
    reg [1:0] queue_write_index;
    reg [1:0] queue_read_index;

    wire queue_pop  = desc_pop && (queue_count != 3'd0);
    assign queue_push = (skid_count != 2'd0) && (queue_count != 3'd4);

    assign skid_pop = queue_push;

    always @(posedge clk) begin
        if (reset) begin
            queue_count       <= 3'd0;
            queue_write_index <= 2'd0;
            queue_read_index  <= 2'd0;
        end else begin
            queue_count       <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
            queue_write_index <= queue_write_index + {1'b0, queue_push};
            queue_read_index  <= queue_read_index + {1'b0, queue_pop};
        end
    end

    wire [3:0]   queue_entry_clk;
    wire [135:0] queue_entry;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue_entry
            localparam [1:0] SLOT = entry;

            clock_gate u_queue_entry_gate (
                .clk         (buffer_clk),
                .enable      (queue_push && (queue_write_index == SLOT)),
                .test_enable (test_enable),
                .gated_clk   (queue_entry_clk[entry])
            );

            reg [33:0] slot;

            always @(posedge queue_entry_clk[entry]) begin
                slot <= skid_head;
            end

            assign queue_entry[34*entry +: 34] = slot;
        end
    endgenerate

    assign desc_out_valid = (queue_count != 3'd0);
    assign desc_out_data  = {30'd0, queue_entry[34*queue_read_index +: 34]};

endmodule
