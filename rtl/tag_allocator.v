// Free-tag map with a four-tag prefetch taken in rotating bank order.
module tag_allocator (
    input  wire        clk,
    input  wire        rst,

    input  wire        consume,
    input  wire        release_valid,
    input  wire [9:0]  release_tag,

    output wire [2:0]  tag_count,
    output wire [9:0]  tag_head,
    output wire [9:0]  tag_second,
    output reg  [10:0] tags_in_use,
    output reg         busy
);

// Tag {index, bank} is bit 256*bank + index of the map.
reg  [1023:0] free_map;
reg  [10:0]   free_count;
reg  [1:0]    bank_pointer;
reg           stage_valid;   // tag found, on its way into the prefetch
reg  [15:0]   stage_group;
reg  [15:0]   stage_in_group;
reg  [1:0]    stage_bank;
reg  [39:0]   prefetch;      // head in [9:0]
reg  [2:0]    prefetch_count;

genvar g;
genvar n;

// Parallel prefix OR, bit i covers bits [i:0]
function [15:0] prefix_or16;
    input [15:0] value;
    integer span;
    begin
        prefix_or16 = value;
        for (span = 1; span < 16; span = span * 2)
            prefix_or16 = prefix_or16 | (prefix_or16 << span);
    end
endfunction

function [3:0] encode16;
    input [15:0] onehot;
    begin
        encode16 = {|(onehot & 16'hff00), |(onehot & 16'hf0f0), |(onehot & 16'hcccc), |(onehot & 16'haaaa)};
    end
endfunction

// BANK SEARCH
// Two-level find-first: first group of 16 with a free tag, then the first
// tag inside every group, so the map clear needs no encode and decode. The
// group summaries are formed for every bank, so the bank select stays off
// the path into the map.
wire [63:0] bank_group_any;
wire [63:0] bank_first_group;

generate
for (g = 0; g < 64; g = g + 1) begin : summary
    assign bank_group_any[g] = |free_map[16*g +: 16];
end
for (g = 0; g < 4; g = g + 1) begin : bank_first
    wire [15:0] groups = bank_group_any[16*g +: 16];
    assign bank_first_group[16*g +: 16] = groups & ~(prefix_or16(groups) << 1);
end
endgenerate

wire [3:0]   bank_selected = {bank_pointer == 2'd3, bank_pointer == 2'd2, bank_pointer == 2'd1, bank_pointer == 2'd0};
wire [255:0] bank_free     = ({256{bank_selected[0]}} & free_map[255:0])
                           | ({256{bank_selected[1]}} & free_map[511:256])
                           | ({256{bank_selected[2]}} & free_map[767:512])
                           | ({256{bank_selected[3]}} & free_map[1023:768]);
wire [15:0]  group_any     = ({16{bank_selected[0]}} & bank_group_any[15:0])
                           | ({16{bank_selected[1]}} & bank_group_any[31:16])
                           | ({16{bank_selected[2]}} & bank_group_any[47:32])
                           | ({16{bank_selected[3]}} & bank_group_any[63:48]);
wire [15:0]  first_group   = ({16{bank_selected[0]}} & bank_first_group[15:0])
                           | ({16{bank_selected[1]}} & bank_first_group[31:16])
                           | ({16{bank_selected[2]}} & bank_first_group[47:32])
                           | ({16{bank_selected[3]}} & bank_first_group[63:48]);

wire [255:0] group_first;

generate
for (g = 0; g < 16; g = g + 1) begin : group
    wire [15:0] bits = bank_free[16*g +: 16];
    assign group_first[16*g +: 16] = bits & ~(prefix_or16(bits) << 1);
end
endgenerate

wire         found = |group_any;
wire         take  = busy & found;
wire [255:0] take_onehot;
wire [15:0]  first_in_group;

generate
for (g = 0; g < 16; g = g + 1) begin : take_group
    assign take_onehot[16*g +: 16] = first_group[g] ? group_first[16*g +: 16] : 16'd0;
end
for (g = 0; g < 16; g = g + 1) begin : take_column
    wire [15:0] column;
    for (n = 0; n < 16; n = n + 1) begin : member
        assign column[n] = take_onehot[16*n + g];
    end
    assign first_in_group[g] = |column;
end
endgenerate

// The stage keeps the one-hots and encodes them on the way into the prefetch
wire [9:0] stage_tag = {encode16(stage_group), encode16(stage_in_group), stage_bank};

// FREE MAP
// The clear is gated by the registered bank select only. The one-hot is
// already zero when the bank has no free tag, and the found term would put
// the 256-bit OR in front of every map bit.
wire [255:0] release_onehot = {255'd0, 1'b1} << release_tag[9:2];

generate
for (g = 0; g < 4; g = g + 1) begin : bank
    wire searched = busy & bank_selected[g];
    wire returned = release_valid & (release_tag[1:0] == g);

    always @(posedge clk) begin
        if (rst)
            free_map[256*g +: 256] <= {256{1'b1}};
        else
            free_map[256*g +: 256] <= (free_map[256*g +: 256] & ~({256{searched}} & take_onehot))
                                    | ({256{returned}} & release_onehot);
    end
end
endgenerate

// PREFETCH QUEUE
wire        pop         = consume & (prefetch_count != 3'd0);
wire [2:0]  count_kept  = prefetch_count - {2'd0, pop};
wire [2:0]  count_next  = count_kept + {2'd0, stage_valid};
wire [39:0] shifted     = pop ? {10'd0, prefetch[39:10]} : prefetch;
reg  [39:0] prefetch_next;
integer     s;

always @* begin
    prefetch_next = shifted;
    for (s = 0; s < 4; s = s + 1)
        if (stage_valid & (count_kept == s[2:0]))
            prefetch_next[10*s +: 10] = stage_tag;
end

// COUNTS AND SEARCH ENABLE
// The find-first result arrives late, so the counts are prepared from the
// registers and the search outcome only selects among them. The select is
// an AND-OR so that synthesis does not fold it back into one adder.
wire [10:0] free_plus     = free_count + 11'd1;
wire [10:0] free_minus    = free_count - 11'd1;
wire        free_is_zero  = (free_count == 11'd0);
wire        free_is_one   = (free_count == 11'd1);
wire [10:0] free_next     = ({11{take == release_valid}} & free_count)
                          | ({11{take & ~release_valid}} & free_minus)
                          | ({11{~take & release_valid}} & free_plus);
wire        free_left     = release_valid | ~(free_is_zero | (free_is_one & take));
wire        room_left     = take ? (count_next <= 3'd2) : (count_next <= 3'd3);
wire [10:0] in_use_plus   = tags_in_use + 11'd1;
wire [10:0] in_use_minus  = tags_in_use - 11'd1;
wire [10:0] in_use_next   = (pop == release_valid) ? tags_in_use
                          : pop ? in_use_plus
                          : in_use_minus;

always @(posedge clk) begin
    if (rst) begin
        free_count     <= 11'd1024;
        bank_pointer   <= 2'd0;
        stage_valid    <= 1'b0;
        stage_group    <= 16'd0;
        stage_in_group <= 16'd0;
        stage_bank     <= 2'd0;
        prefetch       <= 40'd0;
        prefetch_count <= 3'd0;
        tags_in_use    <= 11'd0;
        busy           <= 1'b0;
    end else begin
        free_count     <= free_next;
        bank_pointer   <= bank_pointer + {1'b0, busy};
        stage_valid    <= take;
        prefetch       <= prefetch_next;
        prefetch_count <= count_next;
        tags_in_use    <= in_use_next;
        busy           <= room_left & free_left;
        if (take) begin
            stage_group    <= first_group;
            stage_in_group <= first_in_group;
            stage_bank     <= bank_pointer;
        end
    end
end

assign tag_count  = prefetch_count;
assign tag_head   = prefetch[9:0];
assign tag_second = prefetch[19:10];

endmodule
