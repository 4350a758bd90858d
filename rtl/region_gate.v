// Clock gate of one region, forced open by scan_en.
module region_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clock
);

    ICGx1_ASAP7_75t_L clock_gate (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clock)
    );

endmodule
