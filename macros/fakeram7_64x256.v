// Behavioural model of the fakeram7_64x256 single-port SRAM.

module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] memory [0:63];

    // ACCESS
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
