// ----------------------------------------------------------------------------
// asap7_sequential_cells.v : sequential ASAP7 cells for netlist simulation
// ----------------------------------------------------------------------------

// The kit's sequential models are UDP tables, which Verilator evaluates as
// combinational logic, so a flop takes its neighbour's new value on the same
// edge. These modules replace the kit's sequential file with plain processes;
// the combinational cells still come from the kit.

module DFFHQNx1_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      CLK
);

    always @(posedge CLK) begin
        QN <= ~D;
    end

endmodule

module DFFHQNx2_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      CLK
);

    always @(posedge CLK) begin
        QN <= ~D;
    end

endmodule

module DFFHQNx3_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      CLK
);

    always @(posedge CLK) begin
        QN <= ~D;
    end

endmodule

module SDFHx1_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      SE,
    input      SI,
    input      CLK
);

    always @(posedge CLK) begin
        QN <= SE ? ~SI : ~D;
    end

endmodule

module SDFHx2_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      SE,
    input      SI,
    input      CLK
);

    always @(posedge CLK) begin
        QN <= SE ? ~SI : ~D;
    end

endmodule

module SDFHx3_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      SE,
    input      SI,
    input      CLK
);

    always @(posedge CLK) begin
        QN <= SE ? ~SI : ~D;
    end

endmodule

module SDFHx4_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      SE,
    input      SI,
    input      CLK
);

    always @(posedge CLK) begin
        QN <= SE ? ~SI : ~D;
    end

endmodule

module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx2_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx2p67DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx3_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx4DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx4_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx5_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx5p33DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx6p67DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx8DC_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule
