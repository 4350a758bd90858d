// Kogge-Stone adder, for sums that must stay shallow whatever adder synthesis would pick.
module prefix_adder #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] left,
    input  wire [WIDTH-1:0] right,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

wire [WIDTH-1:0] propagate_bits = left ^ right;
wire [WIDTH-2:0] generate_bits  = left[WIDTH-2:0] & right[WIDTH-2:0];

// CARRY PREFIX
// The carry-in is folded into bit 0, so a group that reaches bit 0 is final
// and its propagate term may be dropped. The carry out is not needed.
reg     [WIDTH-2:0] group_generate;
reg     [WIDTH-2:0] group_propagate;
integer             span;

always @* begin
    group_generate  = generate_bits | {{(WIDTH-2){1'b0}}, propagate_bits[0] & carry_in};
    group_propagate = propagate_bits[WIDTH-2:0];
    for (span = 1; span < WIDTH - 1; span = span * 2) begin
        group_generate  = group_generate | (group_propagate & (group_generate << span));
        group_propagate = group_propagate & (group_propagate << span);
    end
end

assign sum = propagate_bits ^ {group_generate, carry_in};

endmodule
