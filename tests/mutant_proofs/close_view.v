// ----------------------------------------------------------------------------
// close_view.v : stage A close bits as the crossbar reads them
// ----------------------------------------------------------------------------

module close_view (
    input         a_valid,
    input  [3:0]  a_count,
    input  [23:0] a_words,
    input  [63:0] a_close,
    output [63:0] close_read
);

    // last LLR of the beat
    wire [7:0] last_llr = 8'd1 << (a_count[2:0] - 3'd1);

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_row
            wire row_written = a_valid && (a_words[3*row +: 3] != 3'd0);

            assign close_read[8*row +: 8] = row_written ? (a_close[8*row +: 8] & last_llr) : 8'd0;
        end
    endgenerate

endmodule
