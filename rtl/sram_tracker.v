// One tracker bank of 256 words of 34 bits on a fakeram7_256x34 macro.

module sram_tracker (
    input  wire        clk,
    input  wire        scan_mode,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [33:0] write_data,
    output wire [33:0] read_data
);

    // SCAN BLOCKING
    wire macro_enable = enable & ~scan_mode;
    wire macro_write  = enable & write & ~scan_mode;

    // MACRO
    fakeram7_256x34 bank (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
