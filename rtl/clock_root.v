// Scan multiplexers at the core and APB clock roots.
module clock_root (
    input  wire clk_core,
    input  wire clk_apb,
    input  wire scan_clk,
    input  wire scan_mode,
    output wire core_clock,
    output wire apb_clock
);

    wire functional_mode;

    // MODE INVERTER
    INVx1_ASAP7_75t_L mode_inverter (
        .A (scan_mode),
        .Y (functional_mode)
    );

    // The kit has no two-input mux, so each root is an AO22 with one-hot selects.
    AO22x2_ASAP7_75t_L core_root_mux (
        .A1 (clk_core),
        .A2 (functional_mode),
        .B1 (scan_clk),
        .B2 (scan_mode),
        .Y  (core_clock)
    );

    AO22x2_ASAP7_75t_L apb_root_mux (
        .A1 (clk_apb),
        .A2 (functional_mode),
        .B1 (scan_clk),
        .B2 (scan_mode),
        .Y  (apb_clock)
    );

endmodule
