// Transmit virtual channel and unordered I/O scheduler of one x4 port.
module hiiaka_vcs #(
    parameter FUNCTIONS = 4
) (
    // CLOCKS AND RESETS
    input  wire                       clk_core,
    input  wire                       clk_apb,
    input  wire                       scan_clk,
    input  wire                       rst_core_n,
    input  wire                       apb_presetn,

    // SCAN
    input  wire                       scan_mode,
    input  wire                       scan_en,
    input  wire [15:0]                scan_in,
    output wire [15:0]                scan_out,

    // FABRIC TRANSMIT
    input  wire                       fab_tx_valid,
    output wire [4*FUNCTIONS-1:0]     fab_tx_ready,
    input  wire [2:0]                 fab_tx_function,
    input  wire [1:0]                 fab_tx_channel,
    input  wire                       fab_tx_first,
    input  wire                       fab_tx_last,
    input  wire [127:0]               fab_tx_header,
    input  wire [1023:0]              fab_tx_data,

    // FABRIC COMPLETIONS
    output wire                       fab_rxc_valid,
    input  wire                       fab_rxc_ready,
    output wire [2:0]                 fab_rxc_function,
    output wire [127:0]               fab_rxc_header,
    output wire                       fab_rxc_last,
    output wire                       fab_rxc_error,

    // LINK FLITS
    output wire                       lnk_flit_valid,
    input  wire                       lnk_flit_ready,
    output wire                       lnk_flit_second,
    output wire [943:0]               lnk_flit_data,

    // LINK COMPLETIONS
    input  wire                       lnk_rxc_valid,
    output wire                       lnk_rxc_ready,
    input  wire [127:0]               lnk_rxc_header,

    // LINK CREDITS
    input  wire                       lnk_fc_valid,
    input  wire                       lnk_fc_init,
    input  wire [1:0]                 lnk_fc_channel,
    input  wire [11:0]                lnk_fc_header,
    input  wire [15:0]                lnk_fc_data,
    input  wire                       lnk_fc_header_infinite,
    input  wire                       lnk_fc_data_infinite,

    // APB
    input  wire                       apb_psel,
    input  wire                       apb_penable,
    input  wire                       apb_pwrite,
    input  wire [11:0]                apb_paddr,
    input  wire [31:0]                apb_pwdata,
    output wire [31:0]                apb_prdata,
    output wire                       apb_pready,
    output wire                       apb_pslverr
);

    localparam Q = 4 * FUNCTIONS;

    // Chains are stitched after placement.
    assign scan_out = 16'd0;

    // CLOCK ROOTS
    wire core_clock;
    wire apb_clock;

    clock_root u_clock_root (
        .clk_core   (clk_core),
        .clk_apb    (clk_apb),
        .scan_clk   (scan_clk),
        .scan_mode  (scan_mode),
        .core_clock (core_clock),
        .apb_clock  (apb_clock)
    );

    // CORE RESET
    wire reset_sync_n;

    sync_cell u_reset_sync (
        .clk (core_clock),
        .d   (rst_core_n),
        .q   (reset_sync_n)
    );

    wire core_reset = ~reset_sync_n;

    reg       reset_top;
    reg       reset_qm;
    reg       reset_sc;
    reg       reset_pk;
    reg [3:0] reset_tb;

    always @(posedge core_clock) begin
        reset_top <= core_reset;
        reset_qm  <= core_reset;
        reset_sc  <= core_reset;
        reset_pk  <= core_reset;
        reset_tb  <= {4{core_reset}};
    end

    // UNIT WIRES
    wire                qm_wake;
    wire                sc_wake;
    wire                pk_wake;
    wire [3:0]          tb_wake;
    wire [3:0]          tb_wake_in;

    wire                running;
    wire [4*Q-1:0]      weights;
    wire                image_loaded;
    wire                image_load_soon;

    wire                header_write_enable;
    wire [6:0]          header_write_address;
    wire [127:0]        header_write_data;
    wire                header_read_enable;
    wire [6:0]          header_read_address;
    wire [127:0]        header_read_data;

    wire [1:0]          payload_write_enable;
    wire [11:0]         payload_write_address;
    wire [511:0]        payload_write_data;
    wire                payload_read_enable;
    wire                payload_read_half;
    wire [5:0]          payload_read_address;
    wire [511:0]        payload_read_data_0;
    wire [511:0]        payload_read_data_1;
    wire [511:0]        payload_read_data;

    wire                enqueue_valid;
    wire [4:0]          enqueue_queue;
    wire [1:0]          enqueue_slot;
    wire [4:0]          enqueue_credits;
    wire                enqueue_ro;
    wire                enqueue_ido;
    wire [4*Q-1:0]      entry_complete;

    wire [4:0]          lookup_queue;
    wire [1:0]          lookup_slot;
    wire [27:0]         lookup_granules;
    wire [2:0]          lookup_count;
    wire                slot_release_valid;
    wire [4:0]          slot_release_queue;
    wire                granule_release_valid;
    wire [6:0]          granule_release;
    wire [1:0]          granule_release_channel;
    wire                granule_waiting;
    wire                fabric_protocol_event;

    wire [1:0]          packer_credit_return;
    wire                packer_busy;
    wire [2:0]          tag_count;
    wire [9:0]          tag_head;
    wire [9:0]          tag_second;
    wire [10:0]         tags_in_use;
    wire                tag_busy;

    wire                pick_valid;
    wire [4:0]          pick_queue;
    wire [1:0]          pick_slot;
    wire [9:0]          pick_tag;
    wire                pick_tagged;
    wire [3:0]          bank_pending;
    wire                any_present;

    wire                alloc_valid;
    wire [9:0]          alloc_tag;
    wire [2:0]          alloc_function;
    wire [12:0]         alloc_remaining;
    wire [6:0]          alloc_lower_address;
    wire [9:0]          alloc_fabric_tag;
    wire [3:0]          alloc_taken;

    wire [3:0]          issue_valid;
    wire [7:0]          issue_index;
    wire                issue_with_data;
    wire [9:0]          issue_length;
    wire                issue_status_ok;
    wire [6:0]          issue_lower_address;
    wire [3:0]          room_for_one;
    wire [3:0]          room_for_two;
    wire                held_hit;
    wire [32:0]         held_word;
    wire [3:0]          held_slot;
    wire [3:0]          held_write;
    wire [7:0]          held_index;
    wire [32:0]         held_write_word;

    wire [3:0]          result_valid;
    wire [3:0]          result_discard;
    wire [3:0]          result_last;
    wire [3:0]          result_error;
    wire [3:0]          result_hold;
    wire [131:0]        result_word;
    wire [11:0]         result_function;
    wire [39:0]         result_fabric_tag;
    wire [15:0]         result_events;
    wire [3:0]          sweep_done;

    wire                release_valid;
    wire [9:0]          release_tag;
    wire                release_soon;
    wire [3:0]          bank_wake;
    wire [3:0]          error_events;
    wire [9:0]          error_tag;

    // REGION ENABLES
    // Each enable is registered a cycle ahead of the edge it passes, and
    // the region's reset holds it on for the whole reset.
    reg       enable_qm;
    reg       enable_sc;
    reg       enable_pk;
    reg [3:0] enable_tb;

    wire transfer_possible = |fab_tx_ready;

    always @(posedge core_clock) begin
        enable_qm <= core_reset | reset_qm | qm_wake;
        enable_sc <= core_reset | reset_sc | sc_wake | transfer_possible | tag_busy;
        enable_pk <= core_reset | reset_pk | pk_wake | any_present;
        enable_tb <= {4{core_reset}} | reset_tb | tb_wake;
    end

    // REGION GATES
    wire       qm_clock;
    wire       sc_clock;
    wire       pk_clock;
    wire [3:0] tb_clock;

    region_gate u_gate_qm (
        .clk         (core_clock),
        .enable      (enable_qm),
        .scan_en     (scan_en),
        .gated_clock (qm_clock)
    );

    region_gate u_gate_sc (
        .clk         (core_clock),
        .enable      (enable_sc),
        .scan_en     (scan_en),
        .gated_clock (sc_clock)
    );

    region_gate u_gate_pk (
        .clk         (core_clock),
        .enable      (enable_pk),
        .scan_en     (scan_en),
        .gated_clock (pk_clock)
    );

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_gate_tb
            region_gate u_gate_tb (
                .clk         (core_clock),
                .enable      (enable_tb[bank]),
                .scan_en     (scan_en),
                .gated_clock (tb_clock[bank])
            );
        end
    endgenerate

    // CREDIT PORT REGISTER
    reg        fc_valid;
    reg        fc_init;
    reg [1:0]  fc_channel;
    reg [11:0] fc_header;
    reg [15:0] fc_data;
    reg        fc_header_infinite;
    reg        fc_data_infinite;

    always @(posedge core_clock) begin
        if (reset_top)
            fc_valid <= 1'b0;
        else
            fc_valid <= lnk_fc_valid;
        fc_init            <= lnk_fc_init;
        fc_channel         <= lnk_fc_channel;
        fc_header          <= lnk_fc_header;
        fc_data            <= lnk_fc_data;
        fc_header_infinite <= lnk_fc_header_infinite;
        fc_data_infinite   <= lnk_fc_data_infinite;
    end

    // RUNNING
    reg running_register;

    always @(posedge core_clock) begin
        if (reset_top)
            running_register <= 1'b0;
        else
            running_register <= (&sweep_done) & image_loaded;
    end

    assign running = running_register;

    // QUEUE MANAGER
    queue_manager #(
        .FUNCTIONS (FUNCTIONS)
    ) u_queue_manager (
        .clk                     (qm_clock),
        .rst                     (reset_qm),
        .fab_tx_valid            (fab_tx_valid),
        .fab_tx_ready            (fab_tx_ready),
        .fab_tx_function         (fab_tx_function),
        .fab_tx_channel          (fab_tx_channel),
        .fab_tx_first            (fab_tx_first),
        .fab_tx_last             (fab_tx_last),
        .fab_tx_header           (fab_tx_header),
        .fab_tx_data             (fab_tx_data),
        .running                 (running),
        .weights                 (weights),
        .image_load_soon         (image_load_soon),
        .header_write_enable     (header_write_enable),
        .header_write_address    (header_write_address),
        .header_write_data       (header_write_data),
        .payload_write_enable    (payload_write_enable),
        .payload_write_address   (payload_write_address),
        .payload_write_data      (payload_write_data),
        .enqueue_valid           (enqueue_valid),
        .enqueue_queue           (enqueue_queue),
        .enqueue_slot            (enqueue_slot),
        .enqueue_credits         (enqueue_credits),
        .enqueue_ro              (enqueue_ro),
        .enqueue_ido             (enqueue_ido),
        .entry_complete          (entry_complete),
        .lookup_queue            (lookup_queue),
        .lookup_slot             (lookup_slot),
        .lookup_granules         (lookup_granules),
        .lookup_count            (lookup_count),
        .slot_release_valid      (slot_release_valid),
        .slot_release_queue      (slot_release_queue),
        .granule_release_valid   (granule_release_valid),
        .granule_release         (granule_release),
        .granule_release_channel (granule_release_channel),
        .payload_read_enable     (payload_read_enable),
        .payload_read_half       (payload_read_half),
        .granule_waiting         (granule_waiting),
        .fabric_protocol_event   (fabric_protocol_event),
        .wake                    (qm_wake)
    );

    // HEADER STORE
    sram_header u_header_store (
        .write_clk     (qm_clock),
        .read_clk      (pk_clock),
        .scan_mode     (scan_mode),
        .write_enable  (header_write_enable),
        .write_address (header_write_address),
        .write_data    (header_write_data),
        .read_enable   (header_read_enable),
        .read_address  (header_read_address),
        .read_data     (header_read_data)
    );

    // PAYLOAD BUFFER
    // The packer chooses the half it reads and the queue manager writes the
    // other one. Both halves are enabled while a granule waits, so that the
    // enables do not wait for the choice. A half then neither read nor
    // written does a read that nothing takes.
    wire [1:0] payload_read_here = {2{payload_read_enable}} & {payload_read_half, ~payload_read_half};
    wire [1:0] payload_enable    = {2{granule_waiting}} | payload_read_here;
    wire [5:0] payload_address_0 = payload_read_here[0] ? payload_read_address : payload_write_address[5:0];
    wire [5:0] payload_address_1 = payload_read_here[1] ? payload_read_address : payload_write_address[11:6];

    sram_payload u_payload_half_0 (
        .clk          (core_clock),
        .scan_mode    (scan_mode),
        .enable       (payload_enable[0]),
        .write_enable (payload_write_enable[0]),
        .address      (payload_address_0),
        .write_data   (payload_write_data),
        .read_data    (payload_read_data_0)
    );

    sram_payload u_payload_half_1 (
        .clk          (core_clock),
        .scan_mode    (scan_mode),
        .enable       (payload_enable[1]),
        .write_enable (payload_write_enable[1]),
        .address      (payload_address_1),
        .write_data   (payload_write_data),
        .read_data    (payload_read_data_1)
    );

    // Selects the data only after a read, so it needs no reset.
    reg last_read_half;

    always @(posedge core_clock)
        last_read_half <= payload_read_half;

    assign payload_read_data = last_read_half ? payload_read_data_1 : payload_read_data_0;

    // SCHEDULER
    scheduler #(
        .FUNCTIONS (FUNCTIONS)
    ) u_scheduler (
        .clk                  (sc_clock),
        .rst                  (reset_sc),
        .enqueue_valid        (enqueue_valid),
        .enqueue_queue        (enqueue_queue),
        .enqueue_slot         (enqueue_slot),
        .enqueue_credits      (enqueue_credits),
        .enqueue_ro           (enqueue_ro),
        .enqueue_ido          (enqueue_ido),
        .entry_complete       (entry_complete),
        .fc_valid             (fc_valid),
        .fc_init              (fc_init),
        .fc_channel           (fc_channel),
        .fc_header            (fc_header),
        .fc_data              (fc_data),
        .fc_header_infinite   (fc_header_infinite),
        .fc_data_infinite     (fc_data_infinite),
        .fc_arriving          (lnk_fc_valid),
        .weights              (weights),
        .running              (running),
        .image_load_soon      (image_load_soon),
        .packer_credit_return (packer_credit_return),
        .packer_busy          (packer_busy),
        .tag_count            (tag_count),
        .tag_head             (tag_head),
        .tag_second           (tag_second),
        .alloc_taken          (alloc_taken),
        .release_soon         (release_soon),
        .pick_valid           (pick_valid),
        .pick_queue           (pick_queue),
        .pick_slot            (pick_slot),
        .pick_tag             (pick_tag),
        .pick_tagged          (pick_tagged),
        .bank_pending         (bank_pending),
        .any_present          (any_present),
        .wake                 (sc_wake)
    );

    tag_allocator u_tag_allocator (
        .clk           (sc_clock),
        .rst           (reset_sc),
        .consume       (pick_valid & pick_tagged),
        .release_valid (release_valid),
        .release_tag   (release_tag),
        .tag_count     (tag_count),
        .tag_head      (tag_head),
        .tag_second    (tag_second),
        .tags_in_use   (tags_in_use),
        .busy          (tag_busy)
    );

    // FLIT PACKER
    flit_packer #(
        .FUNCTIONS (FUNCTIONS)
    ) u_flit_packer (
        .clk                     (pk_clock),
        .rst                     (reset_pk),
        .pick_valid              (pick_valid),
        .pick_queue              (pick_queue),
        .pick_slot               (pick_slot),
        .pick_tag                (pick_tag),
        .pick_tagged             (pick_tagged),
        .lookup_queue            (lookup_queue),
        .lookup_slot             (lookup_slot),
        .lookup_granules         (lookup_granules),
        .lookup_count            (lookup_count),
        .header_read_enable      (header_read_enable),
        .header_read_address     (header_read_address),
        .header_read_data        (header_read_data),
        .payload_read_enable     (payload_read_enable),
        .payload_read_half       (payload_read_half),
        .payload_read_address    (payload_read_address),
        .payload_read_data       (payload_read_data),
        .slot_release_valid      (slot_release_valid),
        .slot_release_queue      (slot_release_queue),
        .granule_release_valid   (granule_release_valid),
        .granule_release         (granule_release),
        .granule_release_channel (granule_release_channel),
        .packer_credit_return    (packer_credit_return),
        .packer_busy             (packer_busy),
        .alloc_valid             (alloc_valid),
        .alloc_tag               (alloc_tag),
        .alloc_function          (alloc_function),
        .alloc_remaining         (alloc_remaining),
        .alloc_lower_address     (alloc_lower_address),
        .alloc_fabric_tag        (alloc_fabric_tag),
        .lnk_flit_valid          (lnk_flit_valid),
        .lnk_flit_ready          (lnk_flit_ready),
        .lnk_flit_second         (lnk_flit_second),
        .lnk_flit_data           (lnk_flit_data),
        .wake                    (pk_wake)
    );

    // TRACKER BANKS
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_tracker
            wire alloc_here = alloc_valid & (alloc_tag[1:0] == bank);
            wire pick_here  = pick_valid & pick_tagged & (pick_tag[1:0] == bank);

            assign tb_wake_in[bank] = bank_wake[bank] | pick_here | bank_pending[bank];

            tracker_bank #(
                .BANK (bank)
            ) u_tracker_bank (
                .clk                 (tb_clock[bank]),
                .rst                 (reset_tb[bank]),
                .scan_mode           (scan_mode),
                .alloc_valid         (alloc_here),
                .alloc_index         (alloc_tag[9:2]),
                .alloc_function      (alloc_function),
                .alloc_remaining     (alloc_remaining),
                .alloc_lower_address (alloc_lower_address),
                .alloc_fabric_tag    (alloc_fabric_tag),
                .alloc_taken         (alloc_taken[bank]),
                .issue_valid         (issue_valid[bank]),
                .issue_index         (issue_index),
                .issue_with_data     (issue_with_data),
                .issue_length        (issue_length),
                .issue_status_ok     (issue_status_ok),
                .issue_lower_address (issue_lower_address),
                .room_for_one        (room_for_one[bank]),
                .room_for_two        (room_for_two[bank]),
                .held_hit            (held_hit),
                .held_word           (held_word),
                .held_slot           (held_slot[bank]),
                .held_write          (held_write[bank]),
                .held_index          (held_index),
                .held_write_word     (held_write_word),
                .result_valid        (result_valid[bank]),
                .result_discard      (result_discard[bank]),
                .result_last         (result_last[bank]),
                .result_error        (result_error[bank]),
                .result_hold         (result_hold[bank]),
                .result_word         (result_word[33*bank +: 33]),
                .result_function     (result_function[3*bank +: 3]),
                .result_fabric_tag   (result_fabric_tag[10*bank +: 10]),
                .result_events       (result_events[4*bank +: 4]),
                .sweep_done          (sweep_done[bank]),
                .wake_in             (tb_wake_in[bank]),
                .wake                (tb_wake[bank])
            );
        end
    endgenerate

    // COMPLETION MERGE
    completion_merge u_completion_merge (
        .clk                 (core_clock),
        .rst                 (reset_top),
        .lnk_rxc_valid       (lnk_rxc_valid),
        .lnk_rxc_ready       (lnk_rxc_ready),
        .lnk_rxc_header      (lnk_rxc_header),
        .fab_rxc_valid       (fab_rxc_valid),
        .fab_rxc_ready       (fab_rxc_ready),
        .fab_rxc_function    (fab_rxc_function),
        .fab_rxc_header      (fab_rxc_header),
        .fab_rxc_last        (fab_rxc_last),
        .fab_rxc_error       (fab_rxc_error),
        .running             (running),
        .issue_valid         (issue_valid),
        .issue_index         (issue_index),
        .issue_with_data     (issue_with_data),
        .issue_length        (issue_length),
        .issue_status_ok     (issue_status_ok),
        .issue_lower_address (issue_lower_address),
        .room_for_one        (room_for_one),
        .room_for_two        (room_for_two),
        .held_hit            (held_hit),
        .held_word           (held_word),
        .held_slot           (held_slot),
        .held_write          (held_write),
        .held_index          (held_index),
        .held_write_word     (held_write_word),
        .result_valid        (result_valid),
        .result_discard      (result_discard),
        .result_last         (result_last),
        .result_error        (result_error),
        .result_hold         (result_hold),
        .result_word         (result_word),
        .result_function     (result_function),
        .result_fabric_tag   (result_fabric_tag),
        .result_events       (result_events),
        .release_valid       (release_valid),
        .release_tag         (release_tag),
        .release_soon        (release_soon),
        .bank_wake           (bank_wake),
        .error_events        (error_events),
        .error_tag           (error_tag)
    );

    // CONFIGURATION AND STATUS
    wire [4*Q-1:0] apb_weights;
    wire           image_current;
    wire           snapshot_valid;
    wire           snapshot_running;
    wire [10:0]    snapshot_tags_in_use;
    wire [4:0]     snapshot_events;
    wire [9:0]     snapshot_error_tag;

    config_sync #(
        .WEIGHT_BITS (4 * Q)
    ) u_config_sync (
        .core_clock           (core_clock),
        .core_reset           (reset_top),
        .apb_clock            (apb_clock),
        .apb_presetn          (apb_presetn),
        .apb_weights          (apb_weights),
        .image_current        (image_current),
        .snapshot_valid       (snapshot_valid),
        .snapshot_running     (snapshot_running),
        .snapshot_tags_in_use (snapshot_tags_in_use),
        .snapshot_events      (snapshot_events),
        .snapshot_error_tag   (snapshot_error_tag),
        .weights              (weights),
        .image_loaded         (image_loaded),
        .image_load_soon      (image_load_soon),
        .running              (running),
        .tags_in_use          (tags_in_use),
        .events               ({fabric_protocol_event, error_events}),
        .error_tag            (error_tag)
    );

    apb_registers #(
        .WEIGHT_BITS (4 * Q)
    ) u_apb_registers (
        .clk                  (apb_clock),
        .apb_presetn          (apb_presetn),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (apb_pwrite),
        .apb_paddr            (apb_paddr),
        .apb_pwdata           (apb_pwdata),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr),
        .weights              (apb_weights),
        .image_current        (image_current),
        .snapshot_valid       (snapshot_valid),
        .snapshot_running     (snapshot_running),
        .snapshot_tags_in_use (snapshot_tags_in_use),
        .snapshot_events      (snapshot_events),
        .snapshot_error_tag   (snapshot_error_tag)
    );

endmodule
