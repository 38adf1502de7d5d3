// ----------------------------------------------------------------------------
// fakeram_256x128.v : plain-write simulation model of the SRAM macro
// ----------------------------------------------------------------------------

// The kit's model ORs every write into the stored word and returns unknown
// read data after a cycle without chip enable, so a write of zero never
// clears a word. This model replaces the word on a write instead, and rd_out
// holds its value while ce_in is low. On a write cycle rd_out takes the old
// word, which the design never uses.

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS       = 128;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0]       rd_out;
    input      [ADDR_WIDTH-1:0] addr_in;
    input                       we_in;
    input      [BITS-1:0]       wd_in;
    input                       clk;
    input                       ce_in;

    reg [BITS-1:0] memory [0:WORD_DEPTH-1];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule
