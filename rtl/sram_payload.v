// One payload half of 64 granules of 512 bits, built from two fakeram7_64x256 macros.

module sram_payload (
    input  wire         clk,
    input  wire         scan_mode,
    input  wire         write_phase,
    input  wire         write_enable,
    input  wire [5:0]   write_address,
    input  wire [511:0] write_data,
    input  wire         read_enable,
    input  wire [5:0]   read_address,
    output wire [511:0] read_data
);

    // PORT SELECT
    // A half in its write phase never reads, even with read_enable set, so
    // one read enable can be fanned out to both halves.
    wire macro_enable = ~scan_mode & (write_phase ? write_enable : read_enable);
    wire macro_write  = ~scan_mode & write_phase & write_enable;
    wire [5:0] macro_address = write_phase ? write_address : read_address;

    // MACROS
    fakeram7_64x256 low_half (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (write_data[255:0]),
        .rd_out  (read_data[255:0])
    );

    fakeram7_64x256 high_half (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (write_data[511:256]),
        .rd_out  (read_data[511:256])
    );

endmodule
