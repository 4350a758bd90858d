// Behavioural model of the fakeram7_256x34 single-port SRAM.

module fakeram7_256x34 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [33:0] wd_in,
    output reg  [33:0] rd_out
);

    reg [33:0] memory [0:255];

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
