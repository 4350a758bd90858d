// Two-stage synchronizer without reset.
module sync_cell (
    input  wire clk,
    input  wire d,
    output wire q
);

    wire first_stage_n;

    // Both stages invert, so q is d after two edges.
    DFFHQNx1_ASAP7_75t_L first_stage (
        .CLK (clk),
        .D   (d),
        .QN  (first_stage_n)
    );

    DFFHQNx1_ASAP7_75t_L second_stage (
        .CLK (clk),
        .D   (first_stage_n),
        .QN  (q)
    );

endmodule
