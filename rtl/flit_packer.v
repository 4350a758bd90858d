// Flit packer: packer slots, header and granule reads, releases and tracker allocations.
module flit_packer #(
    /* verilator lint_off UNUSEDPARAM */
    parameter FUNCTIONS = 8
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire         clk,
    input  wire         rst,

    // PICK
    input  wire         pick_valid,
    input  wire [4:0]   pick_queue,
    input  wire [1:0]   pick_slot,
    input  wire [9:0]   pick_tag,
    input  wire         pick_tagged,

    output wire [4:0]   lookup_queue,
    output wire [1:0]   lookup_slot,
    input  wire [27:0]  lookup_granules,
    input  wire [2:0]   lookup_count,

    // MEMORY READS
    output wire         header_read_enable,
    output wire [6:0]   header_read_address,
    input  wire [127:0] header_read_data,

    output wire         payload_read_enable,
    output wire         payload_read_half,
    output wire [5:0]   payload_read_address,
    input  wire [511:0] payload_read_data,

    // RELEASES
    output reg          slot_release_valid,
    output reg  [4:0]   slot_release_queue,
    output reg          granule_release_valid,
    output reg  [6:0]   granule_release,
    output reg  [1:0]   granule_release_channel,
    output reg  [1:0]   packer_credit_return,
    output wire         packer_busy,

    // TRACKER ALLOCATION
    output reg          alloc_valid,
    output reg  [9:0]   alloc_tag,
    output reg  [2:0]   alloc_function,
    output reg  [12:0]  alloc_remaining,
    output reg  [6:0]   alloc_lower_address,
    output reg  [9:0]   alloc_fabric_tag,

    // LINK
    output wire         lnk_flit_valid,
    input  wire         lnk_flit_ready,
    output wire         lnk_flit_second,
    output wire [943:0] lnk_flit_data,

    output wire         wake
);

    localparam HEADER_ENTRIES = 8;

    // SLOT TABLE
    reg  [7:0]   slot_valid;
    reg  [7:0]   slot_header_read;
    reg  [31:0]  slot_granule_read;
    reg  [39:0]  slot_queue;
    reg  [15:0]  slot_entry;
    reg  [79:0]  slot_tag;
    reg  [7:0]   slot_tagged;
    reg  [223:0] slot_granules;
    reg  [23:0]  slot_count;
    reg  [47:0]  slot_base;                 // sequence number of the first granule
    reg  [31:0]  slot_order;                // pick order number

    reg  [3:0]   pick_order;                // order number of the pick register
    reg  [3:0]   header_order;              // order number of the next header to read
    reg  [5:0]   granule_tail;              // sequence number of the pick's first granule

    // READS IN FLIGHT
    reg          header_pending;
    reg  [9:0]   header_pending_tag;
    reg          header_pending_tagged;
    reg  [2:0]   header_pending_function;
    reg          granule_pending;
    reg  [1:0]   granule_pending_entry;

    wire [3:0]   header_count;
    wire [5:0]   consumed;
    wire         aligner_idle;
    wire         chunk_valid;
    wire [4:0]   chunk_length;
    wire [639:0] chunk_data;
    wire         chunk_taken;
    wire         accumulator_busy;

    assign lookup_queue = pick_queue;
    assign lookup_slot  = pick_slot;

    // SLOT FOR THE PICK
    wire [7:0] slot_free_first = ~slot_valid & (slot_valid + 8'd1);
    wire [7:0] slot_load       = {8{pick_valid}} & slot_free_first;

    // HEADER READ
    // A read is issued only when the entry it fills is free even if nothing
    // is aligned meanwhile, so the decision never waits for lnk_flit_ready.
    // The buffer has one entry per slot. With fewer, headers fall behind the
    // picks whenever a granule comes a cycle late, and every picked TLP
    // whose header is still unread keeps its queue entry allocated, which
    // empties the busiest queue under link backpressure.
    wire [7:0] header_match;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_header_match
            assign header_match[s] = slot_valid[s] && !slot_header_read[s] &&
                                     (slot_order[4*s +: 4] == header_order);
        end
    endgenerate

    wire header_from_pick = pick_valid && (pick_order == header_order) && (header_match == 8'd0);
    wire header_room      = (header_count + {3'd0, header_pending}) < HEADER_ENTRIES;

    assign header_read_enable = header_room && (header_from_pick || (header_match != 8'd0));

    reg  [4:0] header_queue;
    reg  [1:0] header_entry;
    reg  [9:0] header_tag;
    reg        header_tagged;
    integer    h;

    always @* begin
        header_queue  = {5{header_from_pick}} & pick_queue;
        header_entry  = {2{header_from_pick}} & pick_slot;
        header_tag    = {10{header_from_pick}} & pick_tag;
        header_tagged = header_from_pick & pick_tagged;
        for (h = 0; h < 8; h = h + 1) begin
            header_queue  = header_queue | ({5{header_match[h]}} & slot_queue[5*h +: 5]);
            header_entry  = header_entry | ({2{header_match[h]}} & slot_entry[2*h +: 2]);
            header_tag    = header_tag | ({10{header_match[h]}} & slot_tag[10*h +: 10]);
            header_tagged = header_tagged | (header_match[h] & slot_tagged[h]);
        end
    end

    assign header_read_address = {header_queue, header_entry};

    // GRANULE WINDOW
    // Granule sequence numbers run in pick order. The reorder buffer entry of
    // granule n is n mod 4, so only the four granules from the next one to
    // align have a free entry. Each of these four distances belongs to one
    // slot granule or one granule of the pick, and that part is decoded from
    // registers. Only the pick's own list arrives late, through the lookup.
    wire [127:0] slot_at;                   // bit 4*(4*s+i)+d: slot s granule i is at distance d

    genvar i;
    genvar d;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot_window
            wire [5:0] offset = slot_base[6*s +: 6] - consumed;
            for (i = 0; i < 4; i = i + 1) begin : g_granule
                localparam [2:0] POSITION = i;
                wire [5:0] distance = offset + {3'b000, POSITION};
                wire       listed   = slot_valid[s] && (POSITION < slot_count[3*s +: 3]);
                for (d = 0; d < 4; d = d + 1) begin : g_distance
                    assign slot_at[4*(4*s + i) + d] = listed && (distance == d);
                end
            end
        end
    endgenerate

    reg  [27:0] near_granule;               // 7 bits per distance
    reg  [7:0]  near_channel;
    reg  [3:0]  near_listed;
    reg  [3:0]  near_read;
    integer     n;
    integer     m;

    always @* begin
        near_granule = 28'd0;
        near_channel = 8'd0;
        near_listed  = 4'd0;
        near_read    = 4'd0;
        for (m = 0; m < 4; m = m + 1) begin
            for (n = 0; n < 32; n = n + 1) begin
                near_granule[7*m +: 7] = near_granule[7*m +: 7] |
                                         ({7{slot_at[4*n + m]}} & slot_granules[7*n +: 7]);
                near_channel[2*m +: 2] = near_channel[2*m +: 2] |
                                         ({2{slot_at[4*n + m]}} & slot_queue[5*(n/4) +: 2]);
                near_listed[m]         = near_listed[m] | slot_at[4*n + m];
                near_read[m]           = near_read[m] | (slot_at[4*n + m] & slot_granule_read[n]);
            end
        end
    end

    wire [3:0]  candidate;
    wire [27:0] distance_granule;
    wire [7:0]  distance_channel;
    wire [15:0] pick_at;                    // bit 4*d+i: pick granule i is at distance d

    generate
        for (d = 0; d < 4; d = d + 1) begin : g_candidate
            localparam [5:0] DISTANCE = d;
            wire [5:0] pick_offset  = consumed + DISTANCE - granule_tail;
            wire       pick_near    = pick_valid && (pick_offset[5:2] == 4'd0);
            wire [6:0] pick_granule = lookup_granules[7*pick_offset[1:0] +: 7];
            wire       pick_listed  = pick_near && ({1'b0, pick_offset[1:0]} < lookup_count);

            assign pick_at[4*d +: 4] = {4{pick_near}} & (4'b0001 << pick_offset[1:0]);
            assign distance_granule[7*d +: 7] = near_listed[d] ? near_granule[7*d +: 7] : pick_granule;
            assign distance_channel[2*d +: 2] = near_listed[d] ? near_channel[2*d +: 2] : pick_queue[1:0];
            assign candidate[d] = (near_listed[d] && !near_read[d]) || pick_listed;
        end
    endgenerate

    // OLDEST CANDIDATE
    wire [3:0] chosen;
    assign chosen[0] = candidate[0];
    assign chosen[1] = candidate[1] && !candidate[0];
    assign chosen[2] = candidate[2] && !candidate[1] && !candidate[0];
    assign chosen[3] = candidate[3] && !candidate[2] && !candidate[1] && !candidate[0];

    wire [1:0] distance_chosen = {chosen[3] | chosen[2], chosen[3] | chosen[1]};

    reg  [6:0] chosen_granule;
    reg  [1:0] chosen_channel;
    reg  [31:0] slot_granule_chosen;
    reg  [3:0]  pick_granule_chosen;

    always @* begin
        chosen_granule      = 7'd0;
        chosen_channel      = 2'd0;
        pick_granule_chosen = 4'd0;
        for (m = 0; m < 4; m = m + 1) begin
            chosen_granule      = chosen_granule | ({7{chosen[m]}} & distance_granule[7*m +: 7]);
            chosen_channel      = chosen_channel | ({2{chosen[m]}} & distance_channel[2*m +: 2]);
            pick_granule_chosen = pick_granule_chosen | ({4{chosen[m]}} & pick_at[4*m +: 4]);
        end
        for (n = 0; n < 32; n = n + 1)
            slot_granule_chosen[n] = (slot_at[4*n +: 4] & chosen) != 4'd0;
    end

    assign payload_read_enable  = candidate != 4'd0;
    assign payload_read_half    = chosen_granule[6];
    assign payload_read_address = chosen_granule[5:0];

    // SLOT UPDATE
    // A slot is freed on the edge that takes its last read, header or
    // granule, and the credit goes back to the scheduler a cycle later.
    reg  [7:0]   slot_done;
    reg  [7:0]   next_header_read;
    reg  [31:0]  next_granule_read;
    reg  [3:0]   granule_exists;
    reg  [2:0]   count_now;
    reg  [1:0]   freed;
    integer      t;

    always @* begin
        freed = 2'd0;
        for (t = 0; t < 8; t = t + 1) begin
            if (slot_load[t]) begin
                next_header_read[t]        = header_read_enable && header_from_pick;
                next_granule_read[4*t +: 4] = pick_granule_chosen;
                count_now                  = lookup_count;
            end else begin
                next_header_read[t]        = slot_header_read[t] || (header_read_enable && header_match[t]);
                next_granule_read[4*t +: 4] = slot_granule_read[4*t +: 4] | slot_granule_chosen[4*t +: 4];
                count_now                  = slot_count[3*t +: 3];
            end
            granule_exists[0] = count_now > 3'd0;
            granule_exists[1] = count_now > 3'd1;
            granule_exists[2] = count_now > 3'd2;
            granule_exists[3] = count_now > 3'd3;
            slot_done[t] = (slot_valid[t] || slot_load[t]) && next_header_read[t] &&
                           ((next_granule_read[4*t +: 4] | ~granule_exists) == 4'b1111);
            freed = freed + {1'b0, slot_done[t]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            slot_valid       <= 8'd0;
            slot_header_read <= 8'd0;
        end else begin
            slot_valid       <= (slot_valid | slot_load) & ~slot_done;
            slot_header_read <= next_header_read;
        end
    end

    always @(posedge clk) begin
        slot_granule_read <= next_granule_read;
        for (t = 0; t < 8; t = t + 1) begin
            if (slot_load[t]) begin
                slot_queue[5*t +: 5]     <= pick_queue;
                slot_entry[2*t +: 2]     <= pick_slot;
                slot_tag[10*t +: 10]     <= pick_tag;
                slot_tagged[t]           <= pick_tagged;
                slot_granules[28*t +: 28] <= lookup_granules;
                slot_count[3*t +: 3]     <= lookup_count;
                slot_base[6*t +: 6]      <= granule_tail;
                slot_order[4*t +: 4]     <= pick_order;
            end
        end
    end

    // ORDER COUNTERS
    always @(posedge clk) begin
        if (rst) begin
            pick_order   <= 4'd0;
            header_order <= 4'd0;
            granule_tail <= 6'd0;
        end else begin
            if (pick_valid) begin
                pick_order   <= pick_order + 4'd1;
                granule_tail <= granule_tail + {3'b000, lookup_count};
            end
            if (header_read_enable)
                header_order <= header_order + 4'd1;
        end
    end

    // READS IN FLIGHT
    always @(posedge clk) begin
        if (rst) begin
            header_pending  <= 1'b0;
            granule_pending <= 1'b0;
        end else begin
            header_pending  <= header_read_enable;
            granule_pending <= payload_read_enable;
        end
    end

    always @(posedge clk) begin
        if (header_read_enable) begin
            header_pending_tag      <= header_tag;
            header_pending_tagged   <= header_tagged;
            header_pending_function <= header_queue[4:2];
        end
        if (payload_read_enable)
            granule_pending_entry <= consumed[1:0] + distance_chosen;
    end

    // RELEASE PULSES
    always @(posedge clk) begin
        if (rst) begin
            slot_release_valid    <= 1'b0;
            granule_release_valid <= 1'b0;
            packer_credit_return  <= 2'd0;
        end else begin
            slot_release_valid    <= header_read_enable;
            granule_release_valid <= payload_read_enable;
            packer_credit_return  <= freed;
        end
    end

    always @(posedge clk) begin
        if (header_read_enable)
            slot_release_queue <= header_queue;
        if (payload_read_enable) begin
            granule_release         <= chosen_granule;
            granule_release_channel <= chosen_channel;
        end
    end

    // TRACKER ALLOCATION
    wire [9:0] request_length = header_read_data[9:0];
    wire [4:0] address_bits   = header_read_data[29] ? header_read_data[102:98] : header_read_data[70:66];
    wire       allocate       = header_pending && header_pending_tagged;

    always @(posedge clk) begin
        if (rst)
            alloc_valid <= 1'b0;
        else
            alloc_valid <= allocate;
    end

    always @(posedge clk) begin
        if (allocate) begin
            alloc_tag           <= header_pending_tag;
            alloc_function      <= header_pending_function;
            alloc_remaining     <= {request_length == 10'd0, request_length, 2'b00};
            alloc_lower_address <= {address_bits, 2'b00};
            alloc_fabric_tag    <= header_read_data[41:32];
        end
    end

    // ALIGNMENT STAGES
    flit_aligner #(
        .HEADER_ENTRIES (HEADER_ENTRIES)
    ) u_aligner (
        .clk                   (clk),
        .rst                   (rst),
        .header_capture        (header_pending),
        .header_capture_tag    (header_pending_tag),
        .header_capture_tagged (header_pending_tagged),
        .header_read_data      (header_read_data),
        .granule_capture       (granule_pending),
        .granule_capture_entry (granule_pending_entry),
        .payload_read_data     (payload_read_data),
        .header_count          (header_count),
        .consumed              (consumed),
        .idle                  (aligner_idle),
        .chunk_valid           (chunk_valid),
        .chunk_length          (chunk_length),
        .chunk_data            (chunk_data),
        .chunk_taken           (chunk_taken)
    );

    // NOP fill needs every other TLP out of the packer: no slot, no read in
    // flight, nothing buffered ahead of the chunk register.
    wire fill_allowed = (slot_valid == 8'd0) && !header_pending && !granule_pending && aligner_idle;

    flit_accumulator u_accumulator (
        .clk             (clk),
        .rst             (rst),
        .chunk_valid     (chunk_valid),
        .chunk_length    (chunk_length),
        .chunk_data      (chunk_data),
        .fill_allowed    (fill_allowed),
        .chunk_taken     (chunk_taken),
        .busy            (accumulator_busy),
        .lnk_flit_valid  (lnk_flit_valid),
        .lnk_flit_ready  (lnk_flit_ready),
        .lnk_flit_second (lnk_flit_second),
        .lnk_flit_data   (lnk_flit_data)
    );

    // ACTIVITY
    assign packer_busy = (slot_valid != 8'd0) || header_pending || granule_pending ||
                         !aligner_idle || chunk_valid || accumulator_busy;

    assign wake = packer_busy || pick_valid || slot_release_valid || granule_release_valid ||
                  alloc_valid || (packer_credit_return != 2'd0);

endmodule
