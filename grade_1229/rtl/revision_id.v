// ----------------------------------------------------------------------------
// revision_id.v : metal-programmable revision bits
// ----------------------------------------------------------------------------

module revision_id #(
    parameter [7:0] REVISION = 8'h00
) (
    output [7:0] revision
);

    // Each bit has a tie-high and a tie-low cell side by side in the base
    // layers. The bit's net is wired to one of them and the other output is
    // left open, so a new revision needs only a change of metal.
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            wire high;
            wire low;

            TIEHIx1_ASAP7_75t_R u_high (
                .H (high)
            );

            TIELOx1_ASAP7_75t_R u_low (
                .L (low)
            );

            assign revision[bit_index] = REVISION[bit_index] ? high : low;
        end
    endgenerate

endmodule
