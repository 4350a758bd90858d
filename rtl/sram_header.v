// Header store of 128 words of 128 bits, built from two fakeregfile_128x64 macros.

module sram_header (
    input  wire         write_clk,
    input  wire         read_clk,
    input  wire         scan_mode,
    input  wire         write_enable,
    input  wire [6:0]   write_address,
    input  wire [127:0] write_data,
    input  wire         read_enable,
    input  wire [6:0]   read_address,
    output wire [127:0] read_data
);

    // SCAN BLOCKING
    wire macro_write = write_enable & ~scan_mode;
    wire macro_read  = read_enable & ~scan_mode;

    // MACROS
    fakeregfile_128x64 low_half (
        .wclk      (write_clk),
        .rclk      (read_clk),
        .waddr_in  (write_address),
        .raddr_in  (read_address),
        .wen_in    (macro_write),
        .ren_in    (macro_read),
        .wdata_in  (write_data[63:0]),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data[63:0])
    );

    fakeregfile_128x64 high_half (
        .wclk      (write_clk),
        .rclk      (read_clk),
        .waddr_in  (write_address),
        .raddr_in  (read_address),
        .wen_in    (macro_write),
        .ren_in    (macro_read),
        .wdata_in  (write_data[127:64]),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data[127:64])
    );

endmodule
