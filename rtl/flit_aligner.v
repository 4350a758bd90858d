// Packer stage 1: header buffer, granule reorder buffer and the chunk register.
module flit_aligner #(
    parameter HEADER_ENTRIES = 8
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         header_capture,       // a header read was taken on the last edge
    input  wire [9:0]   header_capture_tag,
    input  wire         header_capture_tagged,
    input  wire [127:0] header_read_data,

    input  wire         granule_capture,      // a granule read was taken on the last edge
    input  wire [1:0]   granule_capture_entry,
    input  wire [511:0] payload_read_data,

    output wire [3:0]   header_count,
    output wire [5:0]   consumed,             // sequence number of the next granule to align
    output wire         idle,

    output reg          chunk_valid,
    output reg  [4:0]   chunk_length,
    output reg  [639:0] chunk_data,
    input  wire         chunk_taken
);

    // HEADER BUFFER
    reg  [128*HEADER_ENTRIES-1:0] header_store;
    reg  [HEADER_ENTRIES-1:0]     header_four;          // 4-DW header
    reg  [7*HEADER_ENTRIES-1:0]   header_payload;       // payload DWs, 0 to 64
    reg  [HEADER_ENTRIES-1:0]     header_head;          // one-hot read pointer
    reg  [HEADER_ENTRIES-1:0]     header_tail;          // one-hot write pointer
    reg  [3:0]                    header_used;

    wire [127:0] captured_header;
    wire [9:0]   captured_length = header_read_data[9:0];
    wire         captured_in_range = (captured_length != 10'd0) && (captured_length <= 10'd64);
    wire [6:0]   captured_payload = !header_read_data[30] ? 7'd0 :
                                    captured_in_range ? captured_length[6:0] : 7'd64;

    assign captured_header[127:42] = header_read_data[127:42];
    assign captured_header[41:32]  = header_capture_tagged ? header_capture_tag : header_read_data[41:32];
    assign captured_header[31:0]   = header_read_data[31:0];

    // REORDER BUFFER
    reg  [2047:0] granule_store;
    reg  [3:0]    granule_full;

    // ALIGNMENT STATE
    reg        active;                     // later granules of a TLP are still to come
    reg  [6:0] payload_left;
    reg  [5:0] consumed_count;

    // HEAD SELECTION
    reg  [127:0] head_header;
    reg          head_four;
    reg  [6:0]   head_payload;
    reg  [511:0] head_granule;
    reg          granule_ready;
    integer e;

    wire [3:0] granule_head;
    assign granule_head[0] = consumed_count[1:0] == 2'd0;
    assign granule_head[1] = consumed_count[1:0] == 2'd1;
    assign granule_head[2] = consumed_count[1:0] == 2'd2;
    assign granule_head[3] = consumed_count[1:0] == 2'd3;

    always @* begin
        head_header  = 128'd0;
        head_four    = 1'b0;
        head_payload = 7'd0;
        for (e = 0; e < HEADER_ENTRIES; e = e + 1) begin
            head_header  = head_header | ({128{header_head[e]}} & header_store[128*e +: 128]);
            head_four    = head_four | (header_head[e] & header_four[e]);
            head_payload = head_payload | ({7{header_head[e]}} & header_payload[7*e +: 7]);
        end
        head_granule  = 512'd0;
        granule_ready = 1'b0;
        for (e = 0; e < 4; e = e + 1) begin
            head_granule  = head_granule | ({512{granule_head[e]}} & granule_store[512*e +: 512]);
            granule_ready = granule_ready | (granule_head[e] & granule_full[e]);
        end
    end

    // NEXT CHUNK
    wire       first        = !active;
    wire [6:0] payload_dw   = first ? head_payload : payload_left;
    wire       need_granule = payload_dw != 7'd0;
    wire       available    = !rst && (active || (header_used != 4'd0)) &&
                              (!need_granule || granule_ready);
    wire [4:0] granule_dw   = (payload_dw > 7'd16) ? 5'd16 : payload_dw[4:0];
    wire [6:0] left_after   = payload_dw - {2'b00, granule_dw};
    wire [2:0] header_dw    = !first ? 3'd0 : head_four ? 3'd4 : 3'd3;
    wire [4:0] length       = {2'b00, header_dw} + granule_dw;

    wire advance         = !chunk_valid || chunk_taken;
    wire consume_header  = advance && available && first;
    wire consume_granule = advance && available && need_granule;

    // CHUNK FORMING
    // Every select is off without an available chunk, so an empty chunk
    // register holds zeros, which stage 2 writes as NOP fill.
    wire [639:0] next_chunk;

    genvar j;
    generate
        for (j = 0; j < 20; j = j + 1) begin : g_chunk
            localparam [4:0] INDEX = j;
            wire [31:0] from_header;
            wire [31:0] after_four;
            wire [31:0] after_three;
            wire [31:0] alone;

            if (j < 4) begin : g_header
                wire use_header = available && first && ((j < 3) || head_four);
                assign from_header = {32{use_header}} & head_header[32*j +: 32];
            end else begin : g_no_header
                assign from_header = 32'd0;
            end

            if (j >= 4) begin : g_four
                localparam [4:0] OFFSET = j - 4;
                wire use_four = available && first && head_four && (OFFSET < granule_dw);
                assign after_four = {32{use_four}} & head_granule[32*(j-4) +: 32];
            end else begin : g_no_four
                assign after_four = 32'd0;
            end

            if (j >= 3 && j < 19) begin : g_three
                localparam [4:0] OFFSET = j - 3;
                wire use_three = available && first && !head_four && (OFFSET < granule_dw);
                assign after_three = {32{use_three}} & head_granule[32*(j-3) +: 32];
            end else begin : g_no_three
                assign after_three = 32'd0;
            end

            if (j < 16) begin : g_alone
                wire use_alone = available && !first && (INDEX < granule_dw);
                assign alone = {32{use_alone}} & head_granule[32*j +: 32];
            end else begin : g_no_alone
                assign alone = 32'd0;
            end

            assign next_chunk[32*j +: 32] = from_header | after_four | after_three | alone;
        end
    endgenerate

    // CHUNK REGISTER
    always @(posedge clk) begin
        if (rst) begin
            chunk_valid  <= 1'b0;
            chunk_length <= 5'd0;
        end else if (advance) begin
            chunk_valid  <= available;
            chunk_length <= available ? length : 5'd0;
        end
    end

    always @(posedge clk) begin
        if (advance || rst)
            chunk_data <= next_chunk;
    end

    // HEADER BUFFER UPDATE
    always @(posedge clk) begin
        if (rst) begin
            header_head <= {{(HEADER_ENTRIES-1){1'b0}}, 1'b1};
            header_tail <= {{(HEADER_ENTRIES-1){1'b0}}, 1'b1};
            header_used <= 4'd0;
        end else begin
            if (header_capture)
                header_tail <= {header_tail[HEADER_ENTRIES-2:0], header_tail[HEADER_ENTRIES-1]};
            if (consume_header)
                header_head <= {header_head[HEADER_ENTRIES-2:0], header_head[HEADER_ENTRIES-1]};
            header_used <= header_used + {3'd0, header_capture} - {3'd0, consume_header};
        end
    end

    always @(posedge clk) begin
        for (e = 0; e < HEADER_ENTRIES; e = e + 1) begin
            if (header_capture && header_tail[e]) begin
                header_store[128*e +: 128] <= captured_header;
                header_four[e]             <= header_read_data[29];
                header_payload[7*e +: 7]   <= captured_payload;
            end
        end
    end

    // REORDER BUFFER UPDATE
    // The entry being filled is never the one being consumed, because a
    // granule is aligned only after its data have arrived.
    always @(posedge clk) begin
        for (e = 0; e < 4; e = e + 1) begin
            if (rst)
                granule_full[e] <= 1'b0;
            else if (granule_capture && granule_capture_entry == e[1:0])
                granule_full[e] <= 1'b1;
            else if (consume_granule && granule_head[e])
                granule_full[e] <= 1'b0;
        end
    end

    always @(posedge clk) begin
        for (e = 0; e < 4; e = e + 1) begin
            if (granule_capture && granule_capture_entry == e[1:0])
                granule_store[512*e +: 512] <= payload_read_data;
        end
    end

    // ALIGNMENT STATE UPDATE
    always @(posedge clk) begin
        if (rst) begin
            active         <= 1'b0;
            payload_left   <= 7'd0;
            consumed_count <= 6'd0;
        end else if (advance && available) begin
            active       <= left_after != 7'd0;
            payload_left <= left_after;
            if (need_granule)
                consumed_count <= consumed_count + 6'd1;
        end
    end

    assign header_count = header_used;
    assign consumed     = consumed_count;
    assign idle         = (header_used == 4'd0) && (granule_full == 4'd0) && !active;

endmodule
