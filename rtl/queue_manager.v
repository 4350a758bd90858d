// Queue manager: fab_tx ingress, ready bits, header and granule writes, granule pool.

module queue_manager #(
    parameter FUNCTIONS = 8
) (
    input  wire                    clk,
    input  wire                    rst,

    // FABRIC TRANSMIT PORT
    input  wire                    fab_tx_valid,
    output reg  [4*FUNCTIONS-1:0]  fab_tx_ready,
    input  wire [2:0]              fab_tx_function,
    input  wire [1:0]              fab_tx_channel,
    input  wire                    fab_tx_first,
    input  wire                    fab_tx_last,
    input  wire [127:0]            fab_tx_header,
    input  wire [1023:0]           fab_tx_data,

    // CONFIGURATION
    input  wire                    running,
    input  wire [16*FUNCTIONS-1:0] weights,
    input  wire                    image_load_soon,

    // HEADER STORE AND PAYLOAD WRITES
    output wire                    header_write_enable,
    output wire [6:0]              header_write_address,
    output wire [127:0]            header_write_data,
    output wire [1:0]              payload_write_enable,
    output wire [11:0]             payload_write_address,
    output wire [511:0]            payload_write_data,

    // SCHEDULER
    output wire                    enqueue_valid,
    output wire [4:0]              enqueue_queue,
    output wire [1:0]              enqueue_slot,
    output wire [4:0]              enqueue_credits,
    output wire                    enqueue_ro,
    output wire                    enqueue_ido,
    output reg  [16*FUNCTIONS-1:0] entry_complete,

    // PACKER
    input  wire [4:0]              lookup_queue,
    input  wire [1:0]              lookup_slot,
    output wire [27:0]             lookup_granules,
    output wire [2:0]              lookup_count,
    input  wire                    slot_release_valid,
    input  wire [4:0]              slot_release_queue,
    input  wire                    granule_release_valid,
    input  wire [6:0]              granule_release,
    input  wire [1:0]              granule_release_channel,
    input  wire                    payload_read_enable,
    input  wire                    payload_read_half,
    output wire                    granule_waiting,

    output reg                     fabric_protocol_event,
    output wire                    wake
);

    localparam Q       = 4 * FUNCTIONS;
    localparam ENTRIES = 4 * Q;
    localparam ENTRY_BITS = (FUNCTIONS > 4) ? 7 : 6;
    localparam [8:0] SHARED  = 9'd16;
    localparam [3:0] RESERVE = 4'd12;

    // HELPER FUNCTIONS

    function [2:0] granules_of;
        input       payload;
        input [9:0] length;
        begin
            if (!payload)
                granules_of = 3'd0;
            else if (length == 10'd0 || length > 10'd48)
                granules_of = 3'd4;
            else if (length > 10'd32)
                granules_of = 3'd3;
            else if (length > 10'd16)
                granules_of = 3'd2;
            else
                granules_of = 3'd1;
        end
    endfunction

    function length_bad;
        input       payload;
        input [9:0] length;
        begin
            length_bad = payload & ((length == 10'd0) | (length > 10'd64));
        end
    endfunction

    function [2:0] lowest_of_8;
        input [7:0] bits;
        integer i;
        begin
            lowest_of_8 = 3'd0;
            for (i = 7; i >= 0; i = i - 1) begin
                if (bits[i])
                    lowest_of_8 = i[2:0];
            end
        end
    endfunction

    // Two-level search, eight groups of eight, to keep the priority shallow.
    function [5:0] lowest_of_64;
        input [63:0] bits;
        reg   [7:0]  group_any;
        reg   [23:0] group_lowest;
        reg   [2:0]  group;
        integer g;
        begin
            for (g = 0; g < 8; g = g + 1) begin
                group_any[g] = |bits[8*g +: 8];
                group_lowest[3*g +: 3] = lowest_of_8(bits[8*g +: 8]);
            end
            group = lowest_of_8(group_any);
            lowest_of_64 = {group, group_lowest[3*group +: 3]};
        end
    endfunction

    // STATE

    reg          pending;               // between the beats of a TLP
    reg  [4:0]   pending_queue;
    reg  [2:0]   pending_granules;      // granules the second beat will carry

    reg  [2:0]   ingress_remaining;     // granules of this beat still to write
    reg  [2:0]   ingress_left;          // granules of the TLP still to write
    reg  [1:0]   ingress_position;      // granule number within the TLP
    reg  [2:0]   ingress_granules;
    reg          ingress_header_due;
    reg  [4:0]   ingress_queue;
    reg  [1:0]   ingress_slot;
    reg  [127:0] ingress_header;
    reg  [1023:0] ingress_data;

    reg  [2*Q-1:0] queue_tail;
    reg  [3*Q-1:0] queue_count;

    reg  [31:0]  channel_used;          // granules claimed, 8 bits per channel

    // Granule pool, without the write of the last edge
    reg  [127:0] free_map;              // 64 bits per half, 1 = free
    reg  [11:0]  free_index_kept;       // lowest free granule of each half
    reg  [11:0]  free_index_taken;      // the same with that granule taken
    reg  [7:0]   half_balance;          // free granules of half 1 minus half 0

    // Write of the last edge
    reg                  last_write;
    reg  [6:0]           last_granule;
    reg  [ENTRY_BITS+1:0] last_list_address;

    reg  [6:0]   granule_list [0:4*ENTRIES-1];
    reg  [2:0]   entry_granules [0:ENTRIES-1];

    // INCOMING BEAT

    wire [4:0] incoming_queue    = {fab_tx_function, fab_tx_channel};
    wire [2:0] incoming_granules = granules_of(fab_tx_header[30], fab_tx_header[9:0]);
    wire       incoming_bad      = length_bad(fab_tx_header[30], fab_tx_header[9:0]);
    wire       incoming_two_beat = fab_tx_header[30] & (incoming_bad | (fab_tx_header[9:0] > 10'd32));

    wire [Q-1:0] incoming_select;
    wire [Q-1:0] slot_release_select;

    genvar q;
    generate
        for (q = 0; q < Q; q = q + 1) begin : g_select
            localparam [4:0] QUEUE = q;
            assign incoming_select[q]     = incoming_queue == QUEUE;
            assign slot_release_select[q] = slot_release_valid & (slot_release_queue == QUEUE);
        end
    endgenerate

    wire transfer    = fab_tx_valid & |(fab_tx_ready & incoming_select);
    wire new_tlp     = transfer & ~pending & fab_tx_first;
    wire second_beat = transfer & pending;
    wire orphan      = transfer & ~pending & ~fab_tx_first;

    wire [1:0] incoming_tail = queue_tail[2*incoming_queue +: 2];

    // GRANULE WRITE
    // The write takes the half that the packer does not read in this cycle.
    // Claims never exceed the 64 granules of one half, so while a granule
    // waits here each half has a free one and the write never waits.
    wire [1:0]  written = {2{last_write}} & {last_granule[6], ~last_granule[6]};
    wire [11:0] next_free_index = {written[1] ? free_index_taken[11:6] : free_index_kept[11:6],
                                   written[0] ? free_index_taken[5:0] : free_index_kept[5:0]};
    wire [7:0]  balance_now     = half_balance + {7'd0, written[0]} - {7'd0, written[1]};

    wire       idle_half     = ~balance_now[7] & (balance_now != 8'd0);   // half 1 has more free granules
    wire       write_half    = payload_read_enable ? ~payload_read_half : idle_half;
    wire       granule_write = ingress_remaining != 3'd0;
    wire [1:0] write_here    = {2{granule_write}} & {write_half, ~write_half};
    wire [2:0] remaining_after = ingress_remaining - {2'd0, granule_write};
    wire       ingress_free    = remaining_after == 3'd0;
    wire [6:0] ingress_entry   = {ingress_queue, ingress_slot};
    wire [6:0] write_granule   = {write_half, write_half ? next_free_index[11:6] : next_free_index[5:0]};

    assign granule_waiting = granule_write;

    // Each half is written at its own lowest free granule, so only the
    // enables wait for the packer's choice.
    assign payload_write_enable  = write_here;
    assign payload_write_address = next_free_index;
    assign payload_write_data    = ingress_position[0] ? ingress_data[1023:512] : ingress_data[511:0];

    assign header_write_enable  = ingress_header_due;
    assign header_write_address = ingress_entry;
    assign header_write_data    = ingress_header;

    wire entry_done = (granule_write & (ingress_left == 3'd1)) |
                      (ingress_header_due & (ingress_granules == 3'd0));

    // FREE LISTS
    // The packer's choice arrives late, so it reaches only the macro
    // enables and the registers of the last write. The free map
    // and the granule list take the write on the next edge, and both
    // outcomes of each half's search are registered and selected by the
    // half written.
    reg  [127:0] free_now;
    reg  [127:0] free_taken;
    reg  [11:0]  search_kept;
    reg  [11:0]  search_taken;
    integer h;

    always @* begin
        free_now = free_map;
        if (last_write)
            free_now[last_granule] = 1'b0;
        if (granule_release_valid)
            free_now[granule_release] = 1'b1;
        for (h = 0; h < 2; h = h + 1) begin
            free_taken[64*h +: 64]  = free_now[64*h +: 64] & ~(64'd1 << next_free_index[6*h +: 6]);
            search_kept[6*h +: 6]  = lowest_of_64(free_now[64*h +: 64]);
            search_taken[6*h +: 6] = lowest_of_64(free_taken[64*h +: 64]);
        end
    end

    wire [1:0] release_into = {2{granule_release_valid}} & {granule_release[6], ~granule_release[6]};
    wire [7:0] balance_next = balance_now + {7'd0, release_into[1]} - {7'd0, release_into[0]};

    // GRANULE RESERVE

    reg  [31:0] used_released;
    reg  [8:0]  over_total;
    reg  [15:0] reserve_used;           // min(used, RESERVE) per channel
    reg  [19:0] fits;                   // bit 5c+d: channel c can still take 4 after its sum grows by d
    reg  [79:0] claim_fits;             // bit 20c+5t+a: the same after a claim of a by channel t
    reg  [19:0] claim_select;
    reg  [3:0]  room_idle;
    reg  [3:0]  room_claim;
    reg  [7:0]  used_value;
    reg  [8:0]  base;
    reg  [3:0]  reserve_left;
    integer     growth;
    integer c;
    integer t;
    integer a;
    integer d;

    always @* begin
        over_total = 9'd0;
        for (c = 0; c < 4; c = c + 1) begin
            used_value = channel_used[8*c +: 8];
            if (granule_release_valid && granule_release_channel == c[1:0] && used_value != 8'd0)
                used_value = used_value - 8'd1;
            used_released[8*c +: 8] = used_value;
            if (used_value > {4'd0, RESERVE}) begin
                over_total = over_total + {1'b0, used_value} - {5'd0, RESERVE};
                reserve_used[4*c +: 4] = RESERVE;
            end else begin
                reserve_used[4*c +: 4] = used_value[3:0];
            end
        end

        for (c = 0; c < 4; c = c + 1) begin
            base = over_total + {5'd0, reserve_used[4*c +: 4]};
            for (d = 0; d < 5; d = d + 1)
                fits[5*c + d] = base + d[8:0] + 9'd4 <= SHARED + {5'd0, RESERVE};
            room_idle[c] = fits[5*c];
        end

        // A claim of a granules by channel t adds a to its own sum and
        // spills max(a - reserve_left, 0) into the shared pool for the others.
        for (t = 0; t < 4; t = t + 1) begin
            reserve_left = RESERVE - reserve_used[4*t +: 4];
            for (a = 0; a < 5; a = a + 1) begin
                if (a > {28'd0, reserve_left})
                    growth = a - {28'd0, reserve_left};
                else
                    growth = 0;
                for (c = 0; c < 4; c = c + 1)
                    claim_fits[20*c + 5*t + a] = (c == t) ? fits[5*c + a] : fits[5*c + growth];
            end
        end

        // late select, one-hot on the incoming channel and size
        for (t = 0; t < 4; t = t + 1) begin
            for (a = 0; a < 5; a = a + 1)
                claim_select[5*t + a] = (fab_tx_channel == t[1:0]) & (incoming_granules == a[2:0]);
        end
        for (c = 0; c < 4; c = c + 1)
            room_claim[c] = |(claim_select & claim_fits[20*c +: 20]);
    end

    // READY BITS

    wire empty_idle   = remaining_after <= 3'd1;
    wire empty_second = pending_granules <= 3'd1;
    wire empty_new    = incoming_granules <= 3'd1;

    reg  empty_after;
    always @* begin
        if (!transfer)
            empty_after = empty_idle;
        else if (pending)
            empty_after = empty_second;
        else if (fab_tx_first)
            empty_after = empty_new;
        else
            empty_after = 1'b1;
    end

    wire       pending_next       = pending ? ~transfer : (new_tlp & ~fab_tx_last);
    wire [4:0] pending_queue_next = pending ? pending_queue : incoming_queue;

    wire [Q-1:0] ready_next;
    wire [Q-1:0] ready_idle;
    wire [Q-1:0] queue_release;

    generate
        for (q = 0; q < Q; q = q + 1) begin : g_ready
            localparam [4:0] QUEUE = q;
            wire [2:0] count        = queue_count[3*q +: 3];
            wire       weight_open  = |weights[4*q +: 4];
            wire       release_here = slot_release_select[q] & (count != 3'd0);
            wire [2:0] count_left   = count - {2'd0, release_here};
            wire       allocate     = new_tlp & incoming_select[q];
            wire       entry_room   = allocate ? (count_left < 3'd3) : (count_left < 3'd4);
            wire       granule_room = new_tlp ? room_claim[q % 4] : room_idle[q % 4];

            assign queue_release[q] = release_here;

            assign ready_next[q] = running & empty_after &
                                   (pending_next ? (pending_queue_next == QUEUE)
                                                 : (weight_open & entry_room & granule_room));

            // The same rule without a transfer on this edge, for wake.
            assign ready_idle[q] = running & empty_idle &
                                   (pending ? (pending_queue == QUEUE)
                                            : (weight_open & (count_left < 3'd4) & room_idle[q % 4]));
        end
    endgenerate

    // ENTRIES

    wire [1:0] release_tail  = queue_tail[2*slot_release_queue +: 2];
    wire [1:0] release_count = queue_count[3*slot_release_queue +: 2];
    wire [1:0] release_slot  = release_tail - release_count;
    wire [6:0] release_entry = {slot_release_queue, release_slot};
    wire       release_any   = |queue_release;

    integer j;
    integer e;

    always @(posedge clk) begin
        if (rst) begin
            queue_tail  <= {2*Q{1'b0}};
            queue_count <= {3*Q{1'b0}};
        end else begin
            for (j = 0; j < Q; j = j + 1) begin
                if (new_tlp && incoming_select[j])
                    queue_tail[2*j +: 2] <= queue_tail[2*j +: 2] + 2'd1;
                queue_count[3*j +: 3] <= queue_count[3*j +: 3]
                                         + {2'd0, new_tlp & incoming_select[j]}
                                         - {2'd0, queue_release[j]};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            entry_complete <= {ENTRIES{1'b0}};
        end else begin
            for (e = 0; e < ENTRIES; e = e + 1) begin
                if (release_any && release_entry == e[6:0])
                    entry_complete[e] <= 1'b0;
                else if (entry_done && ingress_entry == e[6:0])
                    entry_complete[e] <= 1'b1;
            end
        end
    end

    // Granule lists need no reset, because the lookup shows only complete
    // entries. A granule is listed an edge after its write, which is early
    // enough because an entry is picked two edges after it is complete at
    // the earliest, and looked up only from the pick register.
    always @(posedge clk) begin
        if (last_write)
            granule_list[last_list_address] <= last_granule;
        if (ingress_header_due)
            entry_granules[ingress_entry[ENTRY_BITS-1:0]] <= ingress_granules;
    end

    // LOOKUP

    wire [6:0]            lookup_entry = {lookup_queue, lookup_slot};
    wire [ENTRY_BITS-1:0] lookup_index = lookup_entry[ENTRY_BITS-1:0];
    wire                  lookup_ready = entry_complete[lookup_index];
    wire [2:0]            lookup_total = entry_granules[lookup_index];

    assign lookup_count = lookup_ready ? lookup_total : 3'd0;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_lookup
            localparam [2:0] POSITION = i;
            localparam [1:0] POSITION_BITS = i;
            wire shown = lookup_ready & (lookup_total > POSITION);
            assign lookup_granules[7*i +: 7] = shown ? granule_list[{lookup_index, POSITION_BITS}] : 7'd0;
        end
    endgenerate

    // INGRESS REGISTER

    // Loaded in every cycle that could take a beat, whether one is offered or
    // not, so the write enable of the 1,152 bits comes from registers alone
    // and fab_tx_valid, late in the cycle, only reaches the transfer state.
    // A load without a transfer is never read, because ingress_remaining and
    // ingress_header_due stay low after it.
    wire ingress_load = ingress_free & |fab_tx_ready;

    always @(posedge clk) begin
        if (ingress_load) begin
            ingress_header <= fab_tx_header;
            ingress_data   <= fab_tx_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pending            <= 1'b0;
            pending_queue      <= 5'd0;
            pending_granules   <= 3'd0;
            ingress_remaining  <= 3'd0;
            ingress_left       <= 3'd0;
            ingress_position   <= 2'd0;
            ingress_granules   <= 3'd0;
            ingress_header_due <= 1'b0;
            ingress_queue      <= 5'd0;
            ingress_slot       <= 2'd0;
        end else begin
            pending            <= pending_next;
            pending_queue      <= pending_queue_next;
            ingress_header_due <= new_tlp;

            if (new_tlp) begin
                ingress_queue    <= incoming_queue;
                ingress_slot     <= incoming_tail;
                ingress_granules <= incoming_granules;
                ingress_left     <= incoming_granules;
                ingress_position <= 2'd0;
                pending_granules <= (incoming_granules > 3'd2) ? incoming_granules - 3'd2 : 3'd0;
                // A last beat that disagrees with the length still ends the
                // TLP, so the granules it lacks are filled from this beat.
                if (fab_tx_last || incoming_granules < 3'd2)
                    ingress_remaining <= incoming_granules;
                else
                    ingress_remaining <= 3'd2;
            end else begin
                if (second_beat)
                    ingress_remaining <= pending_granules;
                else
                    ingress_remaining <= remaining_after;
                if (granule_write) begin
                    ingress_left     <= ingress_left - 3'd1;
                    ingress_position <= ingress_position + 2'd1;
                end
            end
        end
    end

    // GRANULE POOL

    integer b;

    always @(posedge clk) begin
        if (rst) begin
            free_map        <= {128{1'b1}};
            free_index_kept <= 12'd0;
            half_balance    <= 8'd0;
            last_write      <= 1'b0;
        end else begin
            free_map        <= free_now;
            half_balance    <= balance_next;
            last_write      <= granule_write;
            free_index_kept <= search_kept;
        end
    end

    // No reset, because these are used only after a write.
    always @(posedge clk) begin
        last_granule      <= write_granule;
        last_list_address <= {ingress_entry[ENTRY_BITS-1:0], ingress_position};
        free_index_taken  <= search_taken;
    end

    always @(posedge clk) begin
        if (rst) begin
            channel_used <= 32'd0;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                if (new_tlp && fab_tx_channel == b[1:0])
                    channel_used[8*b +: 8] <= used_released[8*b +: 8] + {5'd0, incoming_granules};
                else
                    channel_used[8*b +: 8] <= used_released[8*b +: 8];
            end
        end
    end

    // ENQUEUE
    // Presented from the ingress register in the header write cycle, and
    // taken by the scheduler on the same edge. The header fields are masked
    // outside that cycle because the header register can hold a stale beat.

    wire       ingress_bad   = length_bad(ingress_header[30], ingress_header[9:0]);
    wire [6:0] credit_length = ingress_bad ? 7'd64 : ingress_header[6:0];
    wire [4:0] credit_count  = credit_length[6:2] + {4'd0, |credit_length[1:0]};

    assign enqueue_valid   = ingress_header_due;
    assign enqueue_queue   = ingress_queue;
    assign enqueue_slot    = ingress_slot;
    assign enqueue_credits = (ingress_header_due & ingress_header[30]) ? credit_count : 5'd0;
    assign enqueue_ro      = ingress_header_due & ingress_header[13];
    assign enqueue_ido     = ingress_header_due & ingress_header[18];

    // READY AND EVENTS

    wire disagree = new_tlp & (fab_tx_last == incoming_two_beat);
    wire protocol = orphan |
                    (new_tlp & incoming_bad) |
                    disagree |
                    (second_beat & (fab_tx_first | ~fab_tx_last));

    always @(posedge clk) begin
        if (rst) begin
            fab_tx_ready          <= {Q{1'b0}};
            fabric_protocol_event <= 1'b0;
        end else begin
            fab_tx_ready          <= ready_next;
            fabric_protocol_event <= protocol;
        end
    end

    // WAKE
    // Held on while not running, so the ready bits load on the first edge
    // after running rises. Claimed granules are kept as a term because their
    // releases can come after every entry is free.

    assign wake = ~running |
                  image_load_soon |
                  (|fab_tx_ready) |
                  (|ready_idle) |
                  (ingress_remaining != 3'd0) |
                  ingress_header_due |
                  pending |
                  (|queue_count) |
                  (|channel_used) |
                  fabric_protocol_event;

endmodule
