// Rotating find-first over a request vector, starting after the pointer.
module rotating_priority #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] request,
    input  wire [WIDTH-1:0] after_pointer,  // bit i set when i lies after the pointer
    output wire [WIDTH-1:0] grant
);

// PARALLEL PREFIX
// Kogge-Stone OR: bit i of the result covers request bits [i:0].
function [WIDTH-1:0] prefix_or;
    input [WIDTH-1:0] value;
    integer span;
    begin
        prefix_or = value;
        for (span = 1; span < WIDTH; span = span * 2)
            prefix_or = prefix_or | (prefix_or << span);
    end
endfunction

// FIRST REQUEST IN EACH HALF
wire [WIDTH-1:0] upper_request = request & after_pointer;
wire [WIDTH-1:0] upper_first   = upper_request & ~(prefix_or(upper_request) << 1);
wire [WIDTH-1:0] lower_first   = request & ~(prefix_or(request) << 1);
wire             upper_any     = |upper_request;

// SELECT
assign grant = upper_any ? upper_first : lower_first;

endmodule
