// Behavioural models of the kit cells that the RTL instantiates, for lint and the project's own simulations.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */
/* verilator lint_off LATCH */
/* verilator lint_off COMBDLY */
module INVx1_ASAP7_75t_L (
    input  wire A,
    output wire Y
);
    assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_L (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule

// The latch is open while the clock is low, as in the cell.
module ICGx1_ASAP7_75t_L (
    input  wire ENA,
    input  wire SE,
    input  wire CLK,
    output wire GCLK
);
    reg enable_latched;

    always @(*) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;
endmodule

module DFFHQNx1_ASAP7_75t_L (
    input  wire D,
    input  wire CLK,
    output reg  QN
);
    always @(posedge CLK) begin
        QN <= ~D;
    end
endmodule
