`timescale 1ns/1ps

module hiiaka_vcs_tb;
  import hiiaka_vcs_model_pkg::*;

  // CLOCKS AND RESETS

  real period_ns = 1.25;
  real base_period_ns;
  real apb_period_ns = 10.0;
  logic clk_core = 0;
  logic clk_apb = 0;
  logic scan_clk = 0;
  logic rst_core_n = 0;
  logic apb_presetn = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // A stopped clock finishes its high phase and rests low.
  bit core_clock_on = 1;
  bit apb_clock_on = 1;
  bit scan_clock_on = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    base_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      if (core_clock_on || clk_core) clk_core = ~clk_core;
    end
  end

  initial forever begin
    #(apb_period_ns / 2.0);
    if (apb_clock_on || clk_apb) clk_apb = ~clk_apb;
  end

  initial forever begin
    #5.0;
    if (scan_clock_on || scan_clk) scan_clk = ~scan_clk;
  end

  // DEVICE UNDER TEST

  logic fab_tx_valid = 0;
  wire [QUEUES-1:0] fab_tx_ready;
  logic [2:0] fab_tx_function = '0;
  logic [1:0] fab_tx_channel = '0;
  logic fab_tx_first = 0;
  logic fab_tx_last = 0;
  logic [127:0] fab_tx_header = '0;
  logic [1023:0] fab_tx_data = '0;

  wire fab_rxc_valid;
  logic fab_rxc_ready = 0;
  wire [2:0] fab_rxc_function;
  wire [127:0] fab_rxc_header;
  wire fab_rxc_last;
  wire fab_rxc_error;

  wire lnk_flit_valid;
  logic lnk_flit_ready = 0;
  wire lnk_flit_second;
  wire [943:0] lnk_flit_data;

  logic lnk_rxc_valid = 0;
  wire lnk_rxc_ready;
  logic [127:0] lnk_rxc_header = '0;

  logic lnk_fc_valid = 0;
  logic lnk_fc_init = 0;
  logic [1:0] lnk_fc_channel = '0;
  logic [11:0] lnk_fc_header = '0;
  logic [15:0] lnk_fc_data = '0;
  logic lnk_fc_header_infinite = 0;
  logic lnk_fc_data_infinite = 0;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  hiiaka_vcs dut (
    .clk_core(clk_core), .clk_apb(clk_apb), .scan_clk(scan_clk),
    .rst_core_n(rst_core_n), .apb_presetn(apb_presetn),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .fab_tx_valid(fab_tx_valid), .fab_tx_ready(fab_tx_ready),
    .fab_tx_function(fab_tx_function), .fab_tx_channel(fab_tx_channel),
    .fab_tx_first(fab_tx_first), .fab_tx_last(fab_tx_last),
    .fab_tx_header(fab_tx_header), .fab_tx_data(fab_tx_data),
    .fab_rxc_valid(fab_rxc_valid), .fab_rxc_ready(fab_rxc_ready),
    .fab_rxc_function(fab_rxc_function), .fab_rxc_header(fab_rxc_header),
    .fab_rxc_last(fab_rxc_last), .fab_rxc_error(fab_rxc_error),
    .lnk_flit_valid(lnk_flit_valid), .lnk_flit_ready(lnk_flit_ready),
    .lnk_flit_second(lnk_flit_second), .lnk_flit_data(lnk_flit_data),
    .lnk_rxc_valid(lnk_rxc_valid), .lnk_rxc_ready(lnk_rxc_ready),
    .lnk_rxc_header(lnk_rxc_header),
    .lnk_fc_valid(lnk_fc_valid), .lnk_fc_init(lnk_fc_init), .lnk_fc_channel(lnk_fc_channel),
    .lnk_fc_header(lnk_fc_header), .lnk_fc_data(lnk_fc_data),
    .lnk_fc_header_infinite(lnk_fc_header_infinite), .lnk_fc_data_infinite(lnk_fc_data_infinite),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // BENCH STATE

  localparam int SWEEP_EDGES = 256;
  localparam int RESET_SETTLE = 8;
  localparam int WEIGHT_SETTLE = 300;

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_WEIGHT0 = 12'h010;
  localparam bit [11:0] ADDRESS_WEIGHT1 = 12'h014;
  localparam bit [11:0] ADDRESS_STATUS = 12'h020;
  localparam bit [11:0] ADDRESS_ERROR = 12'h024;
  localparam bit [11:0] ADDRESS_ERROR_TAG = 12'h028;
  localparam bit [31:0] ID_VALUE = 32'h4856_0100;

  hiiaka_vcs_model model;
  string test_name = "none";
  string case_name = "";
  int seed = 1;
  longint edge_now;
  longint edge_limit = 20000;
  event step_done;

  // core reset windows
  bit core_in_reset = 1;
  longint reset_edge = 0;
  longint release_edge = 0;
  bit quiet_reported;
  bit apb_quiet = 0;                               // no ready output before an image sent after an APB reset
  bit apb_quiet_reported = 0;

  // fabric
  tlp fabric_list[$];
  int blind_percent;
  tlp offer;
  bit offer_force;
  longint offer_since;
  tlp second_tlp;
  bit second_due;
  bit hold_second;
  int open_queue = -1;
  longint open_edge;
  int weight_of[QUEUES];
  longint weight_zero_edge[QUEUES];
  bit [31:0] weight_register[WEIGHT_REGISTERS];
  int serial_next = 1;
  int last_offer_queue = -1;
  bit check_open_after_take;                       // idle block: every open queue ready after a small TLP
  longint open_check_edge = -1;
  longint ingress_busy_until = -1;                 // two granules may wait in the ingress register up to here

  // traffic generators
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_ROTATE = 1;                   // one TLP per cycle over traffic_queues in turn
  localparam int TRAFFIC_RANDOM = 2;                   // random mix over traffic_queues
  localparam int TRAFFIC_READY = 3;                    // one TLP per cycle to a random ready queue
  int traffic_mode;
  int traffic_left;
  int traffic_queues[$];
  int traffic_pointer;
  int traffic_payload = 16;
  bit traffic_granule_mix;                         // payload of 16, 32, 48 or 64 DW at random
  int channel_payload[CHANNELS] = '{-1, -1, -1, -1}; // at 0 or above, overrides the payload for that channel
  bit traffic_relaxed;
  bit traffic_id_based;
  int traffic_max_payload = 64;
  int traffic_order_percent = 30;
  int traffic_read_max = 16;
  bit traffic_four_dw = 0;                         // rotation: 4-DW headers, reads of 1 to traffic_read_max DW

  // link flit side
  int flit_ready_percent = 100;
  int flit_ready_period;                           // above 0: lnk_flit_ready on every period-th edge only
  longint flit_low_until = -1;
  bit flit_ready_with_valid;                       // 1: lnk_flit_ready only while a beat is offered
  bit flit_beat_expected;                          // 1: the next beat must be a second beat
  bit flit_in_tlp;
  int flit_tlp_size;
  bit [31:0] flit_dws[$];
  longint flit_first_edge;
  int flit_first_position;
  bit flit_nop_fill;
  bit [31:0] flit_dw29_low;
  longint flit_first_edge_29;
  bit flit_prev_valid;
  bit flit_prev_taken;
  bit flit_prev_second;
  bit [943:0] flit_prev_data;
  bit expect_quiet_outputs;

  // link credits
  typedef struct {
    bit init;
    int channel;
    int header;
    int data;
    bit header_infinite;
    bit data_infinite;
    int carried_header;
    int carried_data;
  } fc_message_t;

  typedef struct {
    longint due;
    int channel;
    int header;
    int data;
  } fc_return_t;

  fc_message_t fc_list[$];
  fc_return_t fc_returns[$];
  fc_message_t fc_config[CHANNELS];
  fc_message_t fc_driven;
  longint fc_edge[CHANNELS];                       // last lnk_fc transfer of each channel
  bit fc_withhold[CHANNELS];
  int withheld_header[CHANNELS];
  int withheld_data[CHANNELS];
  int fc_delay_min = 4;
  int fc_delay_max = 12;

  // link completions
  class completion_stream;
    bit [127:0] pieces[$];
    longint due;
    int tag;
    tlp request;
  endclass

  typedef struct {
    bit [127:0] header;
    longint not_before;
  } rxc_entry_t;

  completion_stream streams[$];
  completion_stream held_streams[$];
  rxc_entry_t rxc_directed[$];
  bit cpl_hold;
  bit rxc_offered;
  int cpl_split_max = 1;
  int cpl_delay_min = 4;
  int cpl_delay_max = 16;
  int cpl_error_percent;
  int fab_rxc_ready_percent = 100;
  longint rxc_low_until = -1;
  bit rxc_ready_fell;
  bit north_prev_valid;
  bit north_prev_taken;
  bit [2:0] north_prev_function;
  bit [127:0] north_prev_header;
  bit north_prev_last;
  bit north_prev_error;
  int completion_latency_max = -1;
  bit measure_completions;
  int answer_fast_left;                            // requests answered on the edge after they leave
  int answer_fast_bank = -1;                       // bank of those requests, -1 for any
  int answer_fast_pieces = 1;
  tlp answered_fast[$];
  int answered_fast_behind[$];                     // directed completions queued behind each answer

  // measurements
  bit measure_pick_to_flit;
  int pick_to_flit_max = -1;
  bit record_window;
  bit [CHANNELS-1:0] window_channels = '1;
  longint window_emit_edge[$];
  int window_emit_position[$];
  int window_emit_bytes[$];
  longint window_take_edge[$];
  int window_take_bytes[$];
  bit record_queues;
  int sent_queues[$];
  int granules_held;                               // granules of TLPs taken and not yet sent
  bit record_occupancy;
  int occupancy_peak;
  longint occupancy_sum;
  int occupancy_cycles;

  // FAILURE AND FINISH

  function automatic void fail(string message);
    model.fail(message);
    if (model.error_count >= model.error_limit) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  endfunction

  function automatic void start_case(string name);
    case_name = name;
    $display("CASE %s at edge %0d", name, edge_now);
  endfunction

  task automatic finish_run();
    wait_cycles(4);
    $display("SUMMARY %s: %0d taken, %0d sent, %0d completions in, %0d out, %0d discarded, peak tags %0d, %0d edges",
             test_name, model.take_count, model.emit_count, model.completions_in,
             model.completions_out, model.discarded, model.tags_outstanding_peak, edge_now);
    if (model.error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, model.error_count);
    $finish;
  endtask

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog: simulation time exhausted in %s", test_name);
    $finish;
  end

  // TLP FACTORY

  function automatic bit [31:0] random_word();
    return $urandom();
  endfunction

  // With payload_dws 0 the TLP has no payload. It is then a read of read_dws
  // on the tagged channels, a message on posted and a Cpl on completions.
  function automatic tlp make_tlp(int function_number, int channel, int payload_dws,
                                  bit four_dw = 0, bit relaxed = 0, bit id_based = 0,
                                  int read_dws = 1);
    tlp t = new();
    bit [7:0] kind;
    bit [31:0] word;
    t.function_number = function_number;
    t.channel = channel;
    t.serial = serial_next;
    serial_next = (serial_next % 65535) + 1;
    for (int i = 0; i < 4; i++) t.header[32*i +: 32] = random_word();
    case (channel)
      POSTED:     kind = payload_dws > 0 ? (four_dw ? 8'h60 : 8'h40) : 8'h30;
      NON_POSTED: kind = payload_dws > 0 ? (four_dw ? 8'h7B : 8'h5B) : (four_dw ? 8'h20 : 8'h04);
      COMPLETION: kind = payload_dws > 0 ? 8'h4A : 8'h0A;
      default:    kind = payload_dws > 0 ? (four_dw ? 8'h60 : 8'h40) : 8'h20;
    endcase
    word = t.header[31:0];
    word[31:24] = kind;
    word[18] = id_based;
    word[13] = relaxed;
    if (payload_dws > 0) word[9:0] = 10'(payload_dws);
    else if (channel == NON_POSTED || channel == UNORDERED) word[9:0] = 10'(read_dws);
    else word[9:0] = 10'd0;
    t.header[31:0] = word;
    t.header[63:48] = 16'(t.serial);
    for (int i = 0; i < payload_dws; i++) t.payload.push_back(random_word());
    for (int i = 0; i < 32; i++) t.junk[32*i +: 32] = random_word();
    return t;
  endfunction

  function automatic tlp random_tlp(int q);
    int function_number = q / 4;
    int channel = q % 4;
    int payload_dws;
    int read_dws = 1;
    bit four_dw = $urandom_range(1, 0);
    bit relaxed = $urandom_range(99, 0) < traffic_order_percent;
    bit id_based = $urandom_range(99, 0) < traffic_order_percent;
    case ($urandom_range(9, 0))
      0, 1:    payload_dws = 0;
      2:       payload_dws = $urandom_range(traffic_max_payload, 33 < traffic_max_payload ? 33 : 1);
      3:       payload_dws = traffic_max_payload < 16 ? traffic_max_payload : 16;
      default: payload_dws = $urandom_range(traffic_max_payload < 32 ? traffic_max_payload : 32, 1);
    endcase
    if (payload_dws == 0 && (channel == NON_POSTED || channel == UNORDERED)) begin
      four_dw = channel == UNORDERED ? 1 : four_dw;
      read_dws = four_dw ? $urandom_range(traffic_read_max, 1) : 1;
      if (four_dw) four_dw = 1;
    end
    if (payload_dws == 0 && channel == POSTED) four_dw = 1;
    if (channel == COMPLETION) four_dw = 0;
    return make_tlp(function_number, channel, payload_dws, four_dw, relaxed, id_based, read_dws);
  endfunction

  // QUEUE SETS

  function automatic void use_queues(int channel_mask, int function_mask = -1);
    traffic_queues.delete();
    for (int q = 0; q < QUEUES; q++)
      if (channel_mask[q % 4] && function_mask[q / 4]) traffic_queues.push_back(q);
    traffic_pointer = 0;
  endfunction

  // CYCLE ENGINE

  function automatic bit outputs_void();
    return core_in_reset && edge_now < reset_edge + RESET_SETTLE;
  endfunction

  function automatic bit outputs_quiet();
    if (core_in_reset) return edge_now >= reset_edge + RESET_SETTLE;
    return edge_now < release_edge + SWEEP_EDGES;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  always @(negedge clk_core) begin
    if (model != null) begin
      core_step();
      ->step_done;
    end
  end

  // With scan_en low the flops capture on scan_clk as on clk_core, so a
  // case can move some edges to scan_clk and the bench steps on them.
  bit scan_steps;

  always @(negedge scan_clk) begin
    if (model != null && scan_steps) begin
      core_step();
      ->step_done;
    end
  end

  // Each step runs between two rising edges. It drives the inputs for the
  // coming edge and then scores the transfers of that edge, because the
  // registered outputs already hold their values for it.
  function automatic void core_step();
    bit void_window = outputs_void();
    bit quiet = outputs_quiet();
    model.now = edge_now;

    if (edge_now > edge_limit) begin
      $display("BENCH FAIL watchdog: %s ran past edge %0d", test_name, edge_limit);
      $finish;
    end

    // INPUTS FOR THIS EDGE
    drive_fabric();
    drive_flit_ready();
    drive_completions();
    drive_credits();
    drive_north_ready();

    // quiet ports in reset and sweep
    if (quiet && !quiet_reported &&
        (fab_tx_ready != 0 || lnk_rxc_ready || lnk_flit_valid || fab_rxc_valid)) begin
      fail($sformatf("outputs active during reset or sweep: fab_tx_ready %08h lnk_rxc_ready %0d lnk_flit_valid %0d fab_rxc_valid %0d",
                     fab_tx_ready, lnk_rxc_ready, lnk_flit_valid, fab_rxc_valid));
      quiet_reported = 1;
    end
    if (apb_quiet && !apb_quiet_reported &&
        (fab_tx_ready != 0 || lnk_rxc_ready || lnk_flit_valid || fab_rxc_valid)) begin
      fail($sformatf("outputs active before an image sent after the APB reset: fab_tx_ready %08h lnk_rxc_ready %0d, apb_presetn %0d",
                     fab_tx_ready, lnk_rxc_ready, apb_presetn));
      apb_quiet_reported = 1;
    end
    if (expect_quiet_outputs && (lnk_flit_valid || fab_rxc_valid))
      fail("lnk_flit_valid or fab_rxc_valid raised with nothing to send");
    if (!scan_mode && scan_out !== '0) fail($sformatf("scan_out is %04h in functional mode", scan_out));

    // TRANSFERS
    if (fab_tx_valid && fab_tx_function < FUNCTIONS && fab_tx_ready[4 * fab_tx_function + fab_tx_channel])
      fabric_taken(void_window || quiet);
    if (lnk_flit_valid && lnk_flit_ready && !void_window) flit_beat();
    if (lnk_rxc_valid && lnk_rxc_ready) completion_taken(void_window || quiet);
    if (fab_rxc_valid && fab_rxc_ready && !void_window) north_taken();
    if (lnk_fc_valid) credit_taken();
    if (record_occupancy) sample_occupancy();

    if (!void_window && !quiet) check_ready_bits();
    if (edge_now == open_check_edge) check_open_queues();
    check_flit_stability(void_window);
    check_north_stability(void_window);
    edge_now++;
  endfunction

  // FABRIC DRIVER

  function automatic void fabric_taken(bit lost);
    tlp t = offer;
    bit first = fab_tx_first;
    bit last = fab_tx_last;
    tlp done;
    if (!lost) begin
      done = model.take_beat(t, first, last, fab_tx_data, edge_now);
      if (first) granules_held += t.granules();
      if (first && record_window && window_channels[t.channel]) begin
        window_take_edge.push_back(edge_now);
        window_take_bytes.push_back(4 * t.payload_dws());
      end
    end
    if (open_queue >= 0 && !first) open_queue = -1;
    if (t.granules() > 1) ingress_busy_until = edge_now + t.granules();
    if (check_open_after_take && first && last && t.payload_dws() <= 16) open_check_edge = edge_now + 1;
    if (first && !last) begin
      open_queue = t.queue();
      open_edge = edge_now;
      second_tlp = t;
      second_due = 1;
    end
    last_offer_queue = t.queue();
    offer = null;
  endfunction

  function automatic void present(tlp t, int beat);
    offer = t;
    offer_since = edge_now;
    fab_tx_valid = 1;
    fab_tx_function = 3'(t.function_number);
    fab_tx_channel = 2'(t.channel);
    fab_tx_first = beat == 0;
    fab_tx_last = beat == t.beats() - 1;
    fab_tx_header = beat == 0 ? t.header : 128'(random_word());
    fab_tx_data = t.beat_data(beat);
  endfunction

  function automatic bit queue_offerable(int q);
    return fab_tx_ready[q] && weight_of[q] != 0 && q != last_offer_queue;
  endfunction

  function automatic void drive_fabric();
    if (offer != null) begin
      if (edge_now - offer_since > 3000 && !core_in_reset) begin
        fail($sformatf("beat of %s waited 3000 cycles for fab_tx_ready", offer.describe()));
        offer_since = edge_now;
      end
      return;
    end
    fab_tx_valid = 0;
    if (core_in_reset && !offer_force) return;

    if (second_due) begin
      if (hold_second) return;
      second_due = 0;
      present(second_tlp, 1);
      return;
    end

    if (fabric_list.size() > 0) begin
      if (offer_force) begin
        present(fabric_list.pop_front(), 0);
        offer_force = 0;
        return;
      end
      for (int i = 0; i < fabric_list.size() && i < 64; i++) begin
        int q = fabric_list[i].queue();
        bit earlier = 0;
        for (int j = 0; j < i; j++) if (fabric_list[j].queue() == q) earlier = 1;
        if (earlier || weight_of[q] == 0) continue;
        if (fab_tx_ready[q] || (i == 0 && chance(blind_percent))) begin
          tlp t = fabric_list[i];
          fabric_list.delete(i);
          present(t, 0);
          return;
        end
      end
    end

    if (traffic_mode == TRAFFIC_READY && traffic_left > 0) begin
      offer_ready();
      return;
    end

    if (traffic_mode != TRAFFIC_NONE && traffic_left > 0 && traffic_queues.size() > 0) begin
      for (int n = 0; n < traffic_queues.size(); n++) begin
        int q;
        if (traffic_mode == TRAFFIC_ROTATE) begin
          q = traffic_queues[traffic_pointer];
          traffic_pointer = (traffic_pointer + 1) % traffic_queues.size();
        end else begin
          q = traffic_queues[$urandom_range(traffic_queues.size() - 1, 0)];
        end
        if (!queue_offerable(q) && !(traffic_queues.size() == 1 && fab_tx_ready[q] && weight_of[q] != 0) &&
            !(weight_of[q] != 0 && chance(blind_percent)))
          continue;
        traffic_left--;
        if (traffic_mode == TRAFFIC_ROTATE)
          present(make_tlp(q / 4, q % 4, traffic_size(q % 4), traffic_four_dw, traffic_relaxed, traffic_id_based,
                           traffic_four_dw ? $urandom_range(traffic_read_max, 1) : 1), 0);
        else present(random_tlp(q), 0);
        return;
      end
    end
  endfunction

  function automatic int traffic_size(int channel);
    if (channel_payload[channel] >= 0) return channel_payload[channel];
    return traffic_granule_mix ? 16 * $urandom_range(4, 1) : traffic_payload;
  endfunction

  // Unlike the rotation, the last queue offered may be chosen again.
  function automatic void offer_ready();
    int ready_queues[$];
    int q;
    foreach (traffic_queues[i])
      if (fab_tx_ready[traffic_queues[i]] && weight_of[traffic_queues[i]] != 0)
        ready_queues.push_back(traffic_queues[i]);
    if (ready_queues.size() == 0) return;
    q = ready_queues[$urandom_range(ready_queues.size() - 1, 0)];
    traffic_left--;
    present(make_tlp(q / 4, q % 4, traffic_size(q % 4), traffic_four_dw, traffic_relaxed, traffic_id_based, 1), 0);
  endfunction

  function automatic void check_ready_bits();
    for (int q = 0; q < QUEUES; q++) begin
      if (!fab_tx_ready[q]) continue;
      if (open_queue >= 0 && q != open_queue && edge_now > open_edge)
        fail($sformatf("fab_tx_ready[%0d] is 1 while queue %0d waits for a second beat", q, open_queue));
      else if (weight_zero_edge[q] >= 0 && edge_now > weight_zero_edge[q] + WEIGHT_SETTLE && q != open_queue)
        fail($sformatf("fab_tx_ready[%0d] is 1 although its weight has been 0 since edge %0d", q,
                       weight_zero_edge[q]));
    end
  endfunction

  // A one-beat TLP of at most one granule leaves the ingress register empty
  // after the next write, so an idle block keeps every open queue ready.
  function automatic void check_open_queues();
    bit [QUEUES-1:0] open_mask = 0;
    for (int q = 0; q < QUEUES; q++) if (weight_of[q] != 0) open_mask[q] = 1;
    if ((fab_tx_ready & open_mask) != open_mask)
      fail($sformatf("fab_tx_ready %04h in the cycle after a one-granule TLP, expected %04h", fab_tx_ready,
                     open_mask));
  endfunction

  // Ready bits that the weights, a free entry and the granule rule give at
  // the queued granules, with nothing left to write in the ingress register
  function automatic bit [QUEUES-1:0] ready_by_claims();
    bit [QUEUES-1:0] ready = 0;
    for (int q = 0; q < QUEUES; q++)
      ready[q] = weight_of[q] != 0 && model.queue[q].size() < 4 && model.claim_allowed(q % 4, 4);
    return ready;
  endfunction

  // 256-byte TLPs that stalled channels hold once the rule and their
  // entries stop them, taking turns. With more than two channels the total
  // can depend on the order in which they fill.
  function automatic int stalled_tlps(bit [3:0] channels);
    int used[CHANNELS] = '{default: 0};
    int tlps = 0;
    bit grew = 1;
    while (grew) begin
      grew = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c] && used[c] < 4 * 4 * FUNCTIONS && model.claim_fits(used, c, 4)) begin
          used[c] += 4;
          tlps++;
          grew = 1;
        end
    end
    return tlps;
  endfunction

  // Queued granules can only overstate the claims, so a queue that the rule
  // opens at that count must be ready. Nothing is checked while a second
  // beat is due or the ingress register may hold two granules to write.
  function automatic bit [QUEUES-1:0] closed_against_claims();
    if (open_queue >= 0 || edge_now <= ingress_busy_until + 2) return 0;
    return ready_by_claims() & ~fab_tx_ready;
  endfunction

  // LINK FLIT PARSER

  function automatic void flit_reset();
    flit_beat_expected = 0;
    flit_in_tlp = 0;
    flit_dws.delete();
    flit_nop_fill = 0;
    flit_prev_valid = 0;
  endfunction

  function automatic void drive_flit_ready();
    if (edge_now < flit_low_until) lnk_flit_ready = 0;
    else if (flit_ready_period > 0) lnk_flit_ready = edge_now % flit_ready_period == 0;
    else if (flit_ready_with_valid) lnk_flit_ready = lnk_flit_valid;
    else lnk_flit_ready = chance(flit_ready_percent);
  endfunction

  function automatic void check_flit_stability(bit void_window);
    if (!void_window && !core_in_reset && flit_prev_valid && !flit_prev_taken &&
        (!lnk_flit_valid || lnk_flit_second != flit_prev_second || lnk_flit_data != flit_prev_data))
      fail("lnk_flit beat changed or dropped before lnk_flit_ready took it");
    flit_prev_valid = lnk_flit_valid && !void_window;
    flit_prev_taken = lnk_flit_ready;
    flit_prev_second = lnk_flit_second;
    flit_prev_data = lnk_flit_data;
  endfunction

  function automatic void flit_beat();
    if (lnk_flit_second != flit_beat_expected) begin
      fail($sformatf("lnk_flit_second is %0d, expected %0d", lnk_flit_second, flit_beat_expected));
      flit_beat_expected = lnk_flit_second;
    end
    if (!lnk_flit_second) begin
      for (int k = 0; k < 29; k++) flit_dw(lnk_flit_data[32*k +: 32], k, edge_now);
      flit_dw29_low = {16'b0, lnk_flit_data[943:928]};
      flit_first_edge_29 = edge_now;
    end else begin
      flit_dw({lnk_flit_data[15:0], flit_dw29_low[15:0]}, 29, flit_first_edge_29);
      for (int k = 30; k < 59; k++) flit_dw(lnk_flit_data[32*k - 944 +: 32], k, edge_now);
    end
    flit_beat_expected = !lnk_flit_second;
  endfunction

  function automatic int payload_on_link(bit [9:0] length);
    return length == 0 || length > 64 ? 64 : int'(length);
  endfunction

  function automatic void flit_dw(bit [31:0] word, int position, longint first_byte_edge);
    if (position == 0) flit_nop_fill = 0;
    if (flit_in_tlp) begin
      flit_dws.push_back(word);
    end else if (word == 0) begin
      if (position == 0) fail("flit begun with a NOP");
      flit_nop_fill = 1;
      return;
    end else begin
      if (flit_nop_fill) fail($sformatf("TLP starts at DW %0d after NOP fill in the same flit", position));
      flit_in_tlp = 1;
      flit_dws.delete();
      flit_dws.push_back(word);
      flit_tlp_size = (word[29] ? 4 : 3) + (word[30] ? payload_on_link(word[9:0]) : 0);
      flit_first_edge = first_byte_edge;
      flit_first_position = position;
    end
    if (flit_dws.size() == flit_tlp_size) begin
      flit_in_tlp = 0;
      tlp_sent();
    end
  endfunction

  // Granules are written one per edge from the edge after their beat is
  // taken, and a TLP is picked two edges after its last granule is written,
  // or after its header without payload. For a lone TLP the bench takes the
  // pick on that earliest edge, since it can't see the pick register.
  function automatic longint earliest_pick(tlp t);
    if (t.beats() == 2) return t.second_edge + (t.granules() - 2) + 2;
    return t.take_edge + (t.granules() > 0 ? t.granules() : 1) + 2;
  endfunction

  function automatic void tlp_sent();
    tlp t = model.emit(flit_dws, flit_first_edge);
    if (t == null) return;
    granules_held -= t.granules();
    if (record_window && window_channels[t.channel]) begin
      window_emit_edge.push_back(flit_first_edge);
      window_emit_position.push_back(flit_first_position);
      window_emit_bytes.push_back(4 * t.payload_dws());
    end
    if (record_queues) sent_queues.push_back(t.queue());
    if (measure_pick_to_flit) begin
      longint pick = earliest_pick(t);
      int cycles = int'(flit_first_edge - pick);
      $display("LATENCY pick_to_flit %0d for %s, %0d granules, picked on edge %0d after its first beat",
               cycles, t.describe(), t.granules(), pick - t.take_edge);
      if (cycles > pick_to_flit_max) pick_to_flit_max = cycles;
    end
    credit_return(t);
    if (!t.takes_tag()) return;
    if (answer_fast_left > 0 && (answer_fast_bank < 0 || t.tag % 4 == answer_fast_bank)) answer_fast(t);
    else new_stream(t, t.tag);
  endfunction

  // LINK CREDITS

  function automatic void credit_return(tlp t);
    fc_return_t r;
    int c = t.channel;
    r.channel = c;
    r.header = fc_config[c].header_infinite ? 0 : 1;
    r.data = fc_config[c].data_infinite ? 0 : t.data_credits();
    if (r.header == 0 && r.data == 0) return;
    if (fc_withhold[c]) begin
      withheld_header[c] += r.header;
      withheld_data[c] += r.data;
      return;
    end
    r.due = edge_now + $urandom_range(fc_delay_max, fc_delay_min);
    fc_returns.push_back(r);
  endfunction

  function automatic void credit_taken();
    credit_grant g = new();
    g.edge_taken = edge_now;
    g.channel = lnk_fc_channel;
    g.init = lnk_fc_init;
    g.header = lnk_fc_header;
    g.data = lnk_fc_data;
    g.header_infinite = lnk_fc_header_infinite;
    g.data_infinite = lnk_fc_data_infinite;
    g.carried_header = fc_driven.carried_header;
    g.carried_data = fc_driven.carried_data;
    fc_edge[lnk_fc_channel] = edge_now;
    model.grant(g);
  endfunction

  function automatic void drive_credits();
    fc_message_t m;
    bit found = 0;
    lnk_fc_valid = 0;
    lnk_fc_init = 0;
    lnk_fc_header_infinite = 0;
    lnk_fc_data_infinite = 0;
    if (core_in_reset) return;
    if (fc_list.size() > 0) begin
      m = fc_list.pop_front();
      found = 1;
    end else begin
      for (int i = 0; i < fc_returns.size(); i++) begin
        if (fc_returns[i].due > edge_now) continue;
        m.init = 0;
        m.channel = fc_returns[i].channel;
        m.header = 0;
        m.data = 0;
        m.carried_header = 0;
        m.carried_data = 0;
        found = 1;
        break;
      end
      if (found)
        for (int i = 0; i < fc_returns.size(); i++) begin
          if (fc_returns[i].due > edge_now || fc_returns[i].channel != m.channel) continue;
          if (m.header + fc_returns[i].header > 4095 || m.data + fc_returns[i].data > 65535) break;
          m.header += fc_returns[i].header;
          m.data += fc_returns[i].data;
          fc_returns.delete(i);
          i--;
        end
    end
    if (!found) return;
    fc_driven = m;
    lnk_fc_valid = 1;
    lnk_fc_init = m.init;
    lnk_fc_channel = 2'(m.channel);
    lnk_fc_header = 12'(m.header);
    lnk_fc_data = 16'(m.data);
    lnk_fc_header_infinite = m.init && m.header_infinite;
    lnk_fc_data_infinite = m.init && m.data_infinite;
  endfunction

  function automatic void set_credits(int channel, int header, int data, bit header_infinite = 0,
                                      bit data_infinite = 0);
    fc_config[channel].init = 1;
    fc_config[channel].channel = channel;
    fc_config[channel].header = header;
    fc_config[channel].data = data;
    fc_config[channel].header_infinite = header_infinite;
    fc_config[channel].data_infinite = data_infinite;
    fc_config[channel].carried_header = 0;
    fc_config[channel].carried_data = 0;
  endfunction

  function automatic void send_init(int channel);
    fc_list.push_back(fc_config[channel]);
  endfunction

  function automatic void send_inits();
    for (int c = 0; c < CHANNELS; c++) send_init(c);
  endfunction

  function automatic void send_return(int channel, int header, int data);
    fc_message_t m;
    m.init = 0;
    m.channel = channel;
    m.header = header;
    m.data = data;
    m.header_infinite = 0;
    m.data_infinite = 0;
    m.carried_header = 0;
    m.carried_data = 0;
    fc_list.push_back(m);
  endfunction

  function automatic void release_withheld(int channel);
    fc_withhold[channel] = 0;
    if (withheld_header[channel] != 0 || withheld_data[channel] != 0)
      send_return(channel, withheld_header[channel], withheld_data[channel]);
    withheld_header[channel] = 0;
    withheld_data[channel] = 0;
  endfunction

  // LINK COMPLETIONS

  function automatic bit [127:0] completion_header(int tag, int length_dws, bit [6:0] lower,
                                                   bit [2:0] status);
    bit [127:0] h;
    for (int i = 0; i < 4; i++) h[32*i +: 32] = random_word();
    h[31:24] = length_dws > 0 ? 8'h4A : 8'h0A;
    h[9:0] = 10'(length_dws);
    h[47:45] = status;
    h[81:72] = 10'(tag);
    h[70:64] = lower;
    return h;
  endfunction

  function automatic completion_stream make_stream(tlp t, int tag, int pieces, int error_kind,
                                                   bit equal = 0);
    completion_stream s = new();
    int remaining;
    int lower;
    int error_piece;
    s.tag = tag;
    s.request = t;
    s.due = edge_now + $urandom_range(cpl_delay_max, cpl_delay_min);
    if (t.has_payload()) begin
      s.pieces.push_back(completion_header(tag, 0, 7'($urandom()), error_kind == 1 ? 3'd1 : 3'd0));
      return s;
    end
    remaining = t.request_bytes();
    lower = t.lower_address();
    if (pieces > remaining / 4) pieces = remaining / 4;
    if (pieces < (remaining + 4091) / 4092) pieces = (remaining + 4091) / 4092;
    error_piece = $urandom_range(pieces - 1, 0);
    for (int i = 0; i < pieces; i++) begin
      int bytes;
      bit [6:0] piece_lower = 7'(lower);
      bit [2:0] status = 0;
      if (i == pieces - 1) bytes = remaining;
      else if (equal) bytes = 4 * ((remaining / (pieces - i)) / 4);
      else begin
        int most = remaining - 4 * (pieces - 1 - i);
        if (most > 4092) most = 4092;
        bytes = 4 * $urandom_range(most / 4, 1);
      end
      if (i == error_piece && error_kind == 1) status = $urandom_range(1, 0) ? 3'd1 : 3'd4;
      if (i == error_piece && error_kind == 2) piece_lower = piece_lower ^ 7'h04;
      s.pieces.push_back(completion_header(tag, bytes / 4, piece_lower, status));
      if (i == error_piece && error_kind != 0) break;
      remaining -= bytes;
      lower = (lower + bytes) % 128;
    end
    return s;
  endfunction

  function automatic void new_stream(tlp t, int tag);
    int error_kind = 0;
    completion_stream s;
    if (chance(cpl_error_percent)) error_kind = t.has_payload() ? 1 : $urandom_range(2, 1);
    s = make_stream(t, tag, $urandom_range(cpl_split_max, 1), error_kind);
    if (cpl_hold) held_streams.push_back(s);
    else streams.push_back(s);
  endfunction

  // The answer goes ahead of the directed completions still waiting.
  function automatic void answer_fast(tlp t);
    completion_stream s = make_stream(t, t.tag, answer_fast_pieces, 0, 1);
    answer_fast_left--;
    answered_fast.push_back(t);
    answered_fast_behind.push_back(rxc_directed.size());
    for (int i = s.pieces.size() - 1; i >= 0; i--) begin
      rxc_entry_t e;
      e.header = s.pieces[i];
      e.not_before = edge_now;
      rxc_directed.push_front(e);
    end
  endfunction

  function automatic void direct_completion(bit [127:0] header, longint not_before);
    rxc_entry_t e;
    e.header = header;
    e.not_before = not_before;
    rxc_directed.push_back(e);
  endfunction

  function automatic void completion_taken(bit lost);
    if (!lost) begin
      void'(model.completion_in(lnk_rxc_header, edge_now));
    end
    rxc_offered = 0;
  endfunction

  function automatic void drive_completions();
    if (core_in_reset) rxc_offered = 0;
    if (rxc_offered) return;
    lnk_rxc_valid = 0;
    if (core_in_reset) return;
    if (rxc_directed.size() > 0) begin
      if (rxc_directed[0].not_before <= edge_now) begin
        rxc_offered = 1;
        lnk_rxc_valid = 1;
        lnk_rxc_header = rxc_directed.pop_front().header;
      end
      return;
    end
    if (streams.size() > 0) begin
      int pick = -1;
      for (int i = 0; i < streams.size(); i++) begin
        if (streams[i].due > edge_now) continue;
        if (pick < 0 || chance(40)) pick = i;
      end
      if (pick < 0) return;
      rxc_offered = 1;
      lnk_rxc_valid = 1;
      lnk_rxc_header = streams[pick].pieces.pop_front();
      if (streams[pick].pieces.size() == 0) streams.delete(pick);
    end
  endfunction

  function automatic void check_north_stability(bit void_window);
    if (!void_window && !core_in_reset && north_prev_valid && !north_prev_taken &&
        (!fab_rxc_valid || fab_rxc_function != north_prev_function ||
         fab_rxc_header != north_prev_header || fab_rxc_last != north_prev_last ||
         fab_rxc_error != north_prev_error))
      fail("fab_rxc completion changed or dropped while fab_rxc_ready was low");
    north_prev_valid = fab_rxc_valid && !void_window;
    north_prev_taken = fab_rxc_ready;
    north_prev_function = fab_rxc_function;
    north_prev_header = fab_rxc_header;
    north_prev_last = fab_rxc_last;
    north_prev_error = fab_rxc_error;
  endfunction

  function automatic void north_taken();
    north_completion n = model.completion_out(fab_rxc_function, fab_rxc_header, fab_rxc_last,
                                              fab_rxc_error);
    if (n != null && measure_completions) begin
      int cycles = int'(edge_now - n.link_edge);
      $display("LATENCY completion %0d for tag %0d", cycles, fab_rxc_header[81:72]);
      if (cycles > completion_latency_max) completion_latency_max = cycles;
    end
  endfunction

  function automatic void drive_north_ready();
    if (edge_now < rxc_low_until) fab_rxc_ready = 0;
    else fab_rxc_ready = chance(fab_rxc_ready_percent);
    if (!lnk_rxc_ready && !core_in_reset && !outputs_quiet()) rxc_ready_fell = 1;
  endfunction

  // PROGRAM HELPERS

  task automatic wait_cycles(int n);
    repeat (n) @(step_done);
  endtask

  task automatic wait_directed(int timeout, string what);
    int n = 0;
    while ((rxc_directed.size() > 0 || rxc_offered) && n < timeout) begin
      wait_cycles(1);
      n++;
    end
    if (n >= timeout) fail($sformatf("%s: %0d directed completions still waiting after %0d cycles", what,
                                     rxc_directed.size(), timeout));
  endtask

  // Held requests are answered in random order from now on.
  function automatic void release_all_held();
    cpl_hold = 0;
    while (held_streams.size() > 0) begin
      int i = $urandom_range(held_streams.size() - 1, 0);
      held_streams[i].due = edge_now;
      streams.push_back(held_streams[i]);
      held_streams.delete(i);
    end
  endfunction

  function automatic bit fabric_idle();
    return fabric_list.size() == 0 && offer == null && !second_due &&
           (traffic_mode == TRAFFIC_NONE || traffic_left == 0);
  endfunction

  function automatic bit link_idle();
    return model.queued_total() == 0 && streams.size() == 0 && rxc_directed.size() == 0 &&
           !rxc_offered && model.north.size() == 0 && !flit_in_tlp && !flit_beat_expected;
  endfunction

  task automatic wait_sent(tlp t, int timeout, string what);
    int n = 0;
    while (t.emit_edge == 0 && n < timeout) begin
      wait_cycles(1);
      n++;
    end
    if (t.emit_edge == 0) fail($sformatf("%s: %s not sent within %0d cycles", what, t.describe(), timeout));
  endtask

  task automatic wait_taken(tlp t, int timeout, string what);
    int n = 0;
    while (t.take_edge == 0 && n < timeout) begin
      wait_cycles(1);
      n++;
    end
    if (t.take_edge == 0) fail($sformatf("%s: %s not taken within %0d cycles", what, t.describe(), timeout));
  endtask

  function automatic void report_stuck();
    for (int q = 0; q < QUEUES; q++)
      if (model.queue[q].size() > 0)
        $display("  queue %0d holds %0d, head %s taken at %0d", q, model.queue[q].size(),
                 model.queue[q][0].describe(), model.queue[q][0].take_edge);
    $display("  fabric list %0d, offer %0d, streams %0d, held %0d, north %0d, tags %0d, ready %08h",
             fabric_list.size(), offer != null, streams.size(), held_streams.size(),
             model.north.size(), model.tags_outstanding, fab_tx_ready);
    for (int c = 0; c < CHANNELS; c++)
      $display("  channel %0d granted %0d/%0d used %0d/%0d infinite %0d/%0d withheld %0d/%0d", c,
               model.granted_header[c], model.granted_data[c], model.debit_header[c],
               model.debit_data[c], model.infinite_header[c], model.infinite_data[c],
               withheld_header[c], withheld_data[c]);
  endfunction

  // Waits until every TLP taken has been sent and every completion answered,
  // then checks the idle ports.
  task automatic drain(int timeout = 4000);
    int n = 0;
    while (traffic_mode != TRAFFIC_NONE && traffic_left > 0 && n < timeout) begin
      wait_cycles(1);
      n++;
    end
    traffic_left = 0;
    while (!(fabric_idle() && link_idle()) && n < timeout) begin
      wait_cycles(1);
      n++;
    end
    if (n >= timeout) begin
      fail($sformatf("%s: traffic did not drain within %0d cycles", case_name, timeout));
      report_stuck();
      return;
    end
    wait_cycles(24);
    check_idle();
  endtask

  function automatic void check_idle();
    bit [QUEUES-1:0] open_mask = 0;
    for (int q = 0; q < QUEUES; q++) if (weight_of[q] != 0) open_mask[q] = 1;
    if ((fab_tx_ready & open_mask) != open_mask)
      fail($sformatf("idle block: fab_tx_ready %08h, expected %08h", fab_tx_ready, open_mask));
    if (!lnk_rxc_ready) fail("idle block: lnk_rxc_ready is 0");
    if (lnk_flit_valid || fab_rxc_valid) fail("idle block: lnk_flit_valid or fab_rxc_valid is 1");
    if (flit_beat_expected) fail("idle block: a flit was begun and not completed");
    if (model.queued_total() != 0) fail("idle block: TLPs taken but never sent");
  endfunction

  // APB MASTER

  // the tester runs APB on scan_clk in scan mode
  task automatic apb_edge();
    if (scan_mode) @(negedge scan_clk);
    else @(negedge clk_apb);
  endtask

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, input bit now = 0);
    int waits = 0;
    if (!now) apb_edge();
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_edge();
    apb_penable = 1;
    while (!apb_pready && waits < 16) begin
      apb_edge();
      waits++;
    end
    if (waits != 0) fail($sformatf("APB access to %03h took %0d wait states", address, waits));
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_edge();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0);
    bit [31:0] rdata;
    bit slverr;
    apb_access(1, address, data, rdata, slverr);
    if (slverr != expect_error)
      fail($sformatf("APB write to %03h: pslverr %0d, expected %0d", address, slverr, expect_error));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0,
                          input bit now = 0);
    bit slverr;
    apb_access(0, address, 0, data, slverr, now);
    if (slverr != expect_error)
      fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, slverr, expect_error));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1,
                            bit expect_error = 0, bit now = 0);
    bit [31:0] data;
    apb_read(address, data, expect_error, now);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data,
                     expected, mask));
  endtask

  task automatic write_weights();
    for (int r = 0; r < WEIGHT_REGISTERS; r++) apb_write(ADDRESS_WEIGHT0 + 12'(4 * r), weight_register[r]);
  endtask

  // The fabric stops offering a queue before its weight drops to 0.
  task automatic set_weight(int q, int weight);
    weight_register[q / 8][4 * (q % 8) +: 4] = 4'(weight);
    if (weight == 0) weight_of[q] = 0;
    else weight_zero_edge[q] = -1;
    apb_write(ADDRESS_WEIGHT0 + 12'(4 * (q / 8)), weight_register[q / 8]);
    weight_of[q] = weight;
    if (weight == 0) weight_zero_edge[q] = edge_now;
  endtask

  task automatic wait_image();
    bit [31:0] status;
    int tries = 0;
    do begin
      wait_cycles(40);
      apb_read(ADDRESS_STATUS, status);
      tries++;
    end while (!status[1] && tries < 20);
    if (!status[1]) fail("STATUS.image_current never returned to 1");
    wait_cycles(40);
  endtask

  task automatic expect_errors(string what);
    wait_cycles(200);
    apb_expect(ADDRESS_ERROR, 32'(model.error_expected), '1);
    if (model.error_expected[ERROR_UNEXPECTED] && model.discard_since_core_reset)
      apb_expect(ADDRESS_ERROR_TAG, 32'(model.last_discard_tag), '1);
    $display("ERROR register after %s: expected %05b", what, model.error_expected);
    apb_write(ADDRESS_ERROR, 32'h1f);
    model.error_expected = 0;
    wait_cycles(8);
    apb_expect(ADDRESS_ERROR, 0);
  endtask

  task automatic expect_tags_in_use(int expected);
    bit [31:0] status;
    wait_cycles(200);
    apb_read(ADDRESS_STATUS, status);
    if (int'(status[26:16]) != expected)
      fail($sformatf("STATUS.tags_in_use is %0d, expected %0d", status[26:16], expected));
    if (status[15:2] != 0 || status[31:27] != 0) fail($sformatf("STATUS reserved bits set: %08h", status));
  endtask

  // RESETS

  task automatic core_reset_assert();
    @(step_done);
    rst_core_n = 0;
    core_in_reset = 1;
    reset_edge = edge_now - 1;
    quiet_reported = 0;
    model.reset_core();
    flit_reset();
    streams.delete();
    held_streams.delete();
    rxc_directed.delete();
    fc_list.delete();
    fc_returns.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      withheld_header[c] = 0;
      withheld_data[c] = 0;
    end
    open_queue = -1;
    north_prev_valid = 0;
  endtask

  task automatic core_reset_release(bit init_credits = 1);
    @(step_done);
    rst_core_n = 1;
    core_in_reset = 0;
    release_edge = edge_now - 1;
    if (init_credits) begin
      wait_cycles(16);
      send_inits();
    end
  endtask

  task automatic core_restart(bit init_credits = 1);
    core_reset_assert();
    wait_cycles(16);
    core_reset_release(init_credits);
    wait_running();
  endtask

  function automatic void apb_reset_assert();
    apb_presetn = 0;
    model.reset_apb();
    for (int r = 0; r < WEIGHT_REGISTERS; r++) weight_register[r] = 32'h1111_1111;
    for (int q = 0; q < QUEUES; q++) weight_zero_edge[q] = -1;
  endfunction

  // from a core reset that has settled
  function automatic void expect_apb_quiet();
    apb_quiet = 1;
    apb_quiet_reported = 0;
  endfunction

  // An image can leave the APB side at the first clk_apb edge after the
  // release at the earliest, so the quiet check ends there.
  task automatic apb_reset_release();
    @(negedge clk_apb);
    apb_presetn = 1;
    for (int q = 0; q < QUEUES; q++) weight_of[q] = 1;
    @(posedge clk_apb);
    apb_quiet = 0;
  endtask

  // Ready bits of the first image after an APB reset, every weight 1.
  task automatic wait_reset_weights(string what);
    wait_running();
    if (fab_tx_ready != '1)
      fail($sformatf("%s: fab_tx_ready %08h when the core started, expected %08h from the reset weights", what,
                     fab_tx_ready, {QUEUES{1'b1}}));
  endtask

  task automatic wait_running();
    int n = 0;
    while (edge_now < release_edge + SWEEP_EDGES) wait_cycles(1);
    while (fab_tx_ready == 0 && n < 2000) begin
      wait_cycles(1);
      n++;
    end
    if (fab_tx_ready == 0) fail("fab_tx_ready never rose after reset");
  endtask

  task automatic start_run(bit init_credits = 1);
    model = new();
    for (int q = 0; q < QUEUES; q++) begin
      weight_of[q] = 1;
      weight_zero_edge[q] = -1;
    end
    for (int r = 0; r < WEIGHT_REGISTERS; r++) weight_register[r] = 32'h1111_1111;
    for (int c = 0; c < CHANNELS; c++) set_credits(c, 256, 4096);
    rst_core_n = 0;
    apb_presetn = 0;
    core_in_reset = 1;
    reset_edge = 0;
    repeat (6) @(negedge clk_apb);
    apb_presetn = 1;
    wait_cycles(8);
    core_reset_release(init_credits);
    wait_running();
  endtask

  // DIRECTED SENDS

  function automatic tlp send(tlp t);
    fabric_list.push_back(t);
    return t;
  endfunction

  // Leaves a channel with its credits used up and returns withheld.
  task automatic stall_channel(int channel, int filler_function = FUNCTIONS - 1);
    tlp filler;
    fc_withhold[channel] = 1;
    fc_config[channel].header = 1;
    fc_config[channel].data = 16;
    fc_config[channel].header_infinite = 0;
    fc_config[channel].data_infinite = 0;
    send_init(channel);
    wait_cycles(6);
    filler = send(make_tlp(filler_function, channel, channel == NON_POSTED || channel == UNORDERED ? 0 : 1,
                           1, 1, 0, 1));
    wait_sent(filler, 200, "stall filler");
    wait_cycles(8);
  endtask

  // Keeps one TLP of queue q in the fabric list. Entries put at the front are
  // offered first, so that queues that are ready in every cycle can't keep
  // them out.
  function automatic void keep_offered(int q, int payload_dws, bit relaxed = 0, bit id_based = 0,
                                       bit front = 0);
    tlp t;
    foreach (fabric_list[i]) if (fabric_list[i].queue() == q) return;
    t = make_tlp(q / 4, q % 4, payload_dws, 1, relaxed, id_based, 1);
    if (front) fabric_list.push_front(t);
    else fabric_list.push_back(t);
  endfunction

  // frees the tag of one held request
  function automatic void release_held_stream();
    int i;
    if (held_streams.size() == 0) return;
    i = $urandom_range(held_streams.size() - 1, 0);
    held_streams[i].due = edge_now;
    streams.push_back(held_streams[i]);
    held_streams.delete(i);
  endfunction

  task automatic wait_returns_sent(int timeout = 200);
    int n = 0;
    while ((fc_returns.size() > 0 || fc_list.size() > 0) && n < timeout) begin
      wait_cycles(1);
      n++;
    end
    if (n >= timeout) fail($sformatf("%s: credit returns still pending after %0d cycles", case_name, timeout));
  endtask

  // TESTS

  // SUSTAINED WORKLOAD

  // A window is at one pick per cycle when it carries as many TLPs as it
  // spans edges, counted between two TLPs that start a flit. Each window
  // carries TLPs of one size, so those two see the same packing delay after
  // their picks, and the count then equals the span exactly at full rate.
  // Every pick lost in the window takes one TLP off the count. The fabric
  // side is counted the same way between first beats taken, and with
  // payload each TLP must bring 64 bytes in and out.
  //
  // The byte counts stay exact at full rate with payloads of whole granules
  // in mixed sizes, where check_picks is 0. With lnk_flit_ready at 1 the
  // packer writes a chunk of one granule on every edge, and beat 0 of a flit
  // that a TLP starts leaves a fixed number of edges after the flit's second
  // chunk, because a header chunk holds at most 20 DW and two chunks pass
  // DW 29. The span between two such TLPs is then the number of chunks
  // between them, and a lost edge only lengthens it. A first beat is taken
  // only when at most one granule of the TLPs before it is left to write, one
  // per edge, so the fabric span can't be shorter than their granules either.
  task automatic measure_window(string phase, longint from_edge, longint to_edge, bit with_payload,
                                bit check_picks, output real pick_rate, output real bytes_in,
                                output real bytes_out);
    int a = -1;
    int b = -1;
    int first_take = -1;
    int last_take = -1;
    longint span;
    longint take_span;
    longint bytes = 0;
    longint take_bytes = 0;
    pick_rate = 0;
    bytes_in = 0;
    bytes_out = 0;
    foreach (window_emit_edge[i])
      if (window_emit_position[i] == 0 && window_emit_edge[i] >= from_edge && window_emit_edge[i] < to_edge) begin
        if (a < 0) a = i;
        b = i;
      end
    foreach (window_take_edge[i])
      if (window_take_edge[i] >= from_edge && window_take_edge[i] < to_edge) begin
        if (first_take < 0) first_take = i;
        last_take = i;
      end
    if (a < 0 || b - a < 100 || last_take - first_take < 100) begin
      fail($sformatf("%s: too few TLPs between edges %0d and %0d", phase, from_edge, to_edge));
      return;
    end

    span = window_emit_edge[b] - window_emit_edge[a];
    for (int i = a; i < b; i++) bytes += window_emit_bytes[i];
    take_span = window_take_edge[last_take] - window_take_edge[first_take];
    for (int i = first_take; i < last_take; i++) take_bytes += window_take_bytes[i];
    pick_rate = real'(b - a) / real'(span);
    bytes_out = real'(bytes) / real'(span);
    bytes_in = real'(take_bytes) / real'(take_span);
    $display("WINDOW %s: %0d TLPs sent over edges %0d to %0d, %0d taken over edges %0d to %0d, pick rate %0.4f, in %0.2f B/cycle, out %0.2f B/cycle",
             phase, b - a, window_emit_edge[a], window_emit_edge[b], last_take - first_take,
             window_take_edge[first_take], window_take_edge[last_take], pick_rate, bytes_in, bytes_out);

    if (check_picks && b - a < span)
      fail($sformatf("%s: %0d TLPs sent over %0d edges, below one pick per cycle", phase, b - a, span));
    if (with_payload && bytes < 64 * span)
      fail($sformatf("%s: %0d payload bytes sent over %0d edges, below 64 a cycle", phase, bytes, span));
    if (with_payload && take_bytes < 64 * take_span)
      fail($sformatf("%s: %0d payload bytes taken over %0d edges, below 64 a cycle", phase, take_bytes,
                     take_span));
  endtask

  function automatic void sample_occupancy();
    occupancy_sum += granules_held;
    occupancy_cycles++;
    if (granules_held > occupancy_peak) occupancy_peak = granules_held;
  endfunction

  function automatic void start_window();
    window_emit_edge.delete();
    window_emit_position.delete();
    window_emit_bytes.delete();
    window_take_edge.delete();
    window_take_bytes.delete();
    record_window = 1;
  endfunction

  // O5 and R5, leaving out the first 150 and the last 100 TLPs
  task automatic run_window(string phase, int tlps, output real pick_rate, output real bytes_in,
                            output real bytes_out);
    longint from_edge, to_edge;
    start_window();
    traffic_mode = TRAFFIC_ROTATE;
    traffic_payload = 16;
    traffic_left = tlps;
    while (traffic_left > 0) wait_cycles(16);
    drain();
    record_window = 0;
    traffic_mode = TRAFFIC_NONE;
    if (window_emit_edge.size() < 350) begin
      fail($sformatf("%s: only %0d TLPs sent", phase, window_emit_edge.size()));
      return;
    end
    from_edge = window_emit_edge[150];
    to_edge = window_emit_edge[window_emit_edge.size() - 100];
    measure_window(phase, from_edge, to_edge, 1, 1, pick_rate, bytes_in, bytes_out);
  endtask

  // Keeps the traffic queues full through a 100-cycle link stall and
  // measures the 3,000 cycles from 300 cycles after it. Each TLP goes to a
  // random ready queue, since the rotation's fixed order hides most of the
  // loss.
  //
  // The window counts only if the claim rule holds the ingress back. With k
  // loaded channels, reserves of R and S shared granules, the rule closes
  // every loaded queue only when at least H = R + S + (k - 1)(R - 3)
  // granules are claimed. That least split has one channel holding all
  // shared granules and every other one 3 below its reserve, where the
  // ready rule's 4 no longer fit. A queue is therefore ready while H - 1
  // are claimed, a take of n lifts the claims to H - 2 + n, as a granule is
  // released on the same edge, and one read per edge brings them down
  // again. The claims then average at least H - 1 + d, where d is the mean
  // number of granules that follow a granule in its TLP. The occupancy here
  // runs from a TLP's first beat to its last DW on lnk_flit, so it also
  // holds the granules already read. A claim ends on the edge that loads
  // the reorder buffer, 4 edges before the earliest lnk_flit transfer, and
  // each granule also waits for the later ones of its TLP, which adds
  // 4 + d. A lower mean than H + 3 + 2d means that entries or traffic held
  // the ingress back.
  task automatic run_stall_window(string phase, output real bytes_in, output real bytes_out);
    real pick_rate;
    real occupancy_mean;
    real occupancy_floor;
    real later_mean;
    int held_claims;
    bit [3:0] loaded = 0;
    longint granules = 0;
    longint later = 0;
    longint from_edge, to_edge;
    granules_held = 0;
    occupancy_peak = 0;
    occupancy_sum = 0;
    occupancy_cycles = 0;
    traffic_relaxed = 1;
    start_window();
    traffic_mode = TRAFFIC_READY;
    traffic_left = 100000;
    wait_cycles(500);
    flit_low_until = edge_now + 100;
    wait_cycles(100 + 300);

    from_edge = edge_now;
    record_occupancy = 1;
    wait_cycles(3000);
    record_occupancy = 0;
    to_edge = edge_now;

    traffic_left = 0;
    drain();
    record_window = 0;
    traffic_mode = TRAFFIC_NONE;
    traffic_relaxed = 0;
    traffic_granule_mix = 0;

    // bound of the loaded channels
    foreach (traffic_queues[i]) loaded[traffic_queues[i] % 4] = 1;
    foreach (window_take_edge[i])
      if (window_take_edge[i] >= from_edge && window_take_edge[i] < to_edge) begin
        int n = (window_take_bytes[i] + 63) / 64;
        granules += n;
        later += n * (n - 1) / 2;
      end
    later_mean = granules > 0 ? real'(later) / real'(granules) : 0.0;
    held_claims = RESERVE_GRANULES + SHARED_GRANULES + ($countones(loaded) - 1) * (RESERVE_GRANULES - 3);
    occupancy_floor = real'(held_claims + 3) + 2.0 * later_mean;
    occupancy_mean = real'(occupancy_sum) / real'(occupancy_cycles);
    $display("%s: granules taken and not yet sent over edges %0d to %0d, peak %0d, mean %0.2f, floor %0.2f for %0d channels",
             phase, from_edge, to_edge, occupancy_peak, occupancy_mean, occupancy_floor, $countones(loaded));
    if (occupancy_mean < occupancy_floor)
      fail($sformatf("%s: mean occupancy %0.2f granules, below %0.2f, so the claims were not held at their bound",
                     phase, occupancy_mean, occupancy_floor));
    measure_window(phase, from_edge, to_edge, 1, 0, pick_rate, bytes_in, bytes_out);
  endtask

  task automatic infinite_credits();
    wait_returns_sent();
    for (int c = 0; c < CHANNELS; c++) set_credits(c, 0, 0, 1, 1);
    send_inits();
    wait_cycles(8);
  endtask

  // Completions with RO beside 64-DW TLPs of a channel that can't send,
  // either posted writes on 2 header and 32 data credits that never come
  // back, or non-posted writes once every tag is in use. Only the completion
  // channel is recorded, so that a late take of the stuck channel can't count
  // as completion bytes.
  task automatic run_blocked_window(string phase, int blocked, int completion_dws, output real bytes_in,
                                    output real bytes_out);
    real pick_rate;
    longint from_edge, to_edge;
    int n = 0;
    traffic_relaxed = 1;
    channel_payload[blocked] = 64;
    channel_payload[COMPLETION] = completion_dws;
    window_channels = 1 << COMPLETION;

    // load until the channel is stuck
    if (blocked == POSTED) begin
      fc_withhold[POSTED] = 1;
      set_credits(POSTED, 2, 32);
      send_init(POSTED);
      wait_cycles(8);

      // Writes are queued for every entry, functions in turn, so that every
      // posted queue still holds some once the claims stop the ingress.
      for (int slot = 0; slot < 4; slot++)
        for (int f = 0; f < FUNCTIONS; f++) void'(send(make_tlp(f, POSTED, 64, 0, 1)));
      use_queues(4'b0101);
      start_window();
      traffic_mode = TRAFFIC_READY;
      traffic_left = 100000;
      wait_cycles(500);
    end else begin
      cpl_hold = 1;
      use_queues(4'b0010);
      traffic_mode = TRAFFIC_READY;
      traffic_left = 100000;
      while (model.tags_outstanding < TAGS && n < 8000) begin
        wait_cycles(1);
        n++;
      end
      if (model.tags_outstanding < TAGS)
        fail($sformatf("%s: %0d tags in use after %0d cycles, expected 1,024", phase, model.tags_outstanding, n));
      use_queues(4'b0110);
      start_window();
      wait_cycles(200);
    end

    // window
    from_edge = edge_now;
    wait_cycles(3000);
    to_edge = edge_now;
    traffic_left = 0;

    // let the stuck channel go
    if (blocked == POSTED) begin
      fc_withhold[POSTED] = 0;
      withheld_header[POSTED] = 0;
      withheld_data[POSTED] = 0;
      set_credits(POSTED, 0, 0, 1, 1);
      send_init(POSTED);
    end else begin
      release_all_held();
    end
    drain(6000);
    record_window = 0;
    traffic_mode = TRAFFIC_NONE;
    traffic_relaxed = 0;
    channel_payload = '{-1, -1, -1, -1};
    window_channels = '1;
    measure_window(phase, from_edge, to_edge, 1, 0, pick_rate, bytes_in, bytes_out);
  endtask

  // At 4 functions the unordered writes (payload, no ordering wait) are
  // loaded as well, so the bound there takes three reserves.
  localparam bit [3:0] STALL_CHANNELS = FUNCTIONS > 4 ? 4'b0101 : 4'b1101;

  task automatic test_workload();
    real rate[4], bytes_in[9], bytes_out[9];
    string names[9] = '{"mixed", "posted", "stall", "tagged", "stall_sizes", "stall_48", "posted_blocked",
                        "posted_blocked_64", "tags_blocked"};
    real rate_min, in_min, out_min;
    longint from_edge, to_edge;
    set_credits(POSTED, 0, 0, 1, 1);
    set_credits(NON_POSTED, 1024, 16384);
    set_credits(COMPLETION, 0, 16384, 1, 0);
    set_credits(UNORDERED, 1024, 16384);
    start_run();
    cpl_delay_min = 6;
    cpl_delay_max = 30;

    start_case("O5 mixed 64-byte TLPs over all functions and channels");
    use_queues(4'b1111);
    run_window(names[0], 1300, rate[0], bytes_in[0], bytes_out[0]);

    start_case("R5 posted TLPs alternating between functions");
    use_queues(4'b0001);
    run_window(names[1], 700, rate[1], bytes_in[1], bytes_out[1]);

    // Once the queues have backed up, the picks no longer follow the order
    // in which the granules were written into alternate halves.
    start_case("64-byte posted writes and completions with RO after a 100-cycle link stall");
    infinite_credits();
    use_queues(4'b0101);
    traffic_relaxed = 1;
    start_window();
    traffic_mode = TRAFFIC_ROTATE;
    traffic_payload = 16;
    traffic_left = 100000;
    wait_cycles(500);
    flit_low_until = edge_now + 100;
    wait_cycles(100 + 300);
    from_edge = edge_now;
    wait_cycles(4000);
    to_edge = edge_now;
    traffic_left = 0;
    drain();
    record_window = 0;
    traffic_mode = TRAFFIC_NONE;
    traffic_relaxed = 0;
    measure_window(names[2], from_edge, to_edge, 1, 1, rate[2], bytes_in[2], bytes_out[2]);

    // Each read gets one completion with all its data. Where the block takes
    // completions more slowly than it picks reads, every tag is in use well
    // before the window ends.
    start_case("reads of every non-posted and unordered queue with their completions");
    use_queues(4'b1010);
    traffic_payload = 0;
    traffic_four_dw = 1;
    traffic_read_max = 16;
    cpl_split_max = 1;
    cpl_delay_min = 20;
    cpl_delay_max = 60;
    start_window();
    traffic_mode = TRAFFIC_ROTATE;
    traffic_left = 100000;
    wait_cycles(4000);
    from_edge = edge_now;
    wait_cycles(4000);
    to_edge = edge_now;
    $display("tagged: %0d tags in use at the end of the window, peak %0d", model.tags_outstanding,
             model.tags_outstanding_peak);
    traffic_left = 0;
    drain(6000);
    record_window = 0;
    traffic_mode = TRAFFIC_NONE;
    traffic_four_dw = 0;
    measure_window(names[3], from_edge, to_edge, 0, 1, rate[3], bytes_in[3], bytes_out[3]);

    // Past a stall the backlog holds the claims at their bound, and every
    // granule of a multi-granule TLP must still be written and read in a
    // cycle of its own.
    start_case("writes and completions of 16 to 64 DW with RO after a 100-cycle link stall");
    use_queues(STALL_CHANNELS);
    traffic_granule_mix = 1;
    run_stall_window(names[4], bytes_in[4], bytes_out[4]);

    start_case("48-DW writes and completions with RO after a 100-cycle link stall");
    use_queues(STALL_CHANNELS);
    traffic_payload = 48;
    run_stall_window(names[5], bytes_in[5], bytes_out[5]);

    start_case("16-DW completions with RO beside 64-DW posted writes out of credits");
    run_blocked_window(names[6], POSTED, 16, bytes_in[6], bytes_out[6]);

    start_case("64-DW completions with RO beside 64-DW posted writes out of credits");
    run_blocked_window(names[7], POSTED, 64, bytes_in[7], bytes_out[7]);

    start_case("16-DW completions with RO beside 64-DW non-posted writes with every tag in use");
    infinite_credits();
    run_blocked_window(names[8], NON_POSTED, 16, bytes_in[8], bytes_out[8]);

    rate_min = rate[0];
    in_min = bytes_in[0];
    out_min = bytes_out[0];
    for (int i = 1; i < 9; i++) begin
      if (i < 4 && rate[i] < rate_min) rate_min = rate[i];
      if (i != 3 && bytes_in[i] < in_min) in_min = bytes_in[i];
      if (i != 3 && bytes_out[i] < out_min) out_min = bytes_out[i];
    end
    $display("FIGURE pick_rate %0.4f", rate_min);
    $display("FIGURE payload_in_bytes_per_cycle %0.2f", in_min);
    $display("FIGURE payload_out_bytes_per_cycle %0.2f", out_min);
  endtask

  // L3, pick to flit and completion latency
  task automatic test_latency();
    tlp list[$];
    tlp t;
    int lone_sizes[$] = '{0, 1, 16, 20, 28, 40, 64};
    int granule_sizes[$] = '{1, 16, 17, 32, 33, 48, 49, 64};
    start_case("L3 quiet ports through reset and sweep");
    start_run(0);
    expect_quiet_outputs = 1;
    wait_cycles(400);
    expect_quiet_outputs = 0;
    check_idle();
    apb_expect(ADDRESS_STATUS, 32'h3, 32'h07ff_ffff);
    send_inits();
    wait_cycles(20);

    start_case("latency of lone TLPs");
    check_open_after_take = 1;
    measure_pick_to_flit = 1;
    measure_completions = 1;
    cpl_delay_min = 12;
    cpl_delay_max = 12;
    fab_rxc_ready_percent = 100;
    list.push_back(make_tlp(0, POSTED, 1));
    list.push_back(make_tlp(1, POSTED, 16));
    list.push_back(make_tlp(2, POSTED, 16, 1));
    list.push_back(make_tlp(3, POSTED, 0, 1));
    list.push_back(make_tlp(4 % FUNCTIONS, COMPLETION, 16));
    list.push_back(make_tlp(5 % FUNCTIONS, COMPLETION, 0));
    list.push_back(make_tlp(6 % FUNCTIONS, NON_POSTED, 16));
    list.push_back(make_tlp(FUNCTIONS - 1, NON_POSTED, 0, 1, 0, 0, 16));
    list.push_back(make_tlp(0, UNORDERED, 16, 1));
    list.push_back(make_tlp(1, UNORDERED, 0, 1, 0, 0, 8));
    list.push_back(make_tlp(2, NON_POSTED, 0, 0));
    for (int i = 0; i < 4; i++) list.push_back(make_tlp((3 + i) % FUNCTIONS, NON_POSTED, 0, 1, 0, 0, 1));
    list.push_back(make_tlp(FUNCTIONS - 1, POSTED, 13));
    list.push_back(make_tlp(FUNCTIONS - 1, UNORDERED, 1));
    list.push_back(make_tlp(6 % FUNCTIONS, COMPLETION, 32));
    list.push_back(make_tlp(5 % FUNCTIONS, POSTED, 64, 1));
    list.push_back(make_tlp(4 % FUNCTIONS, UNORDERED, 48, 1));

    // both ends of every granule count, with both header sizes
    foreach (granule_sizes[i])
      for (int four_dw = 0; four_dw < 2; four_dw++) begin
        int k = 2 * i + four_dw;
        int channels[3] = '{POSTED, NON_POSTED, UNORDERED};
        list.push_back(make_tlp(k % FUNCTIONS, channels[k % 3], granule_sizes[i], four_dw));
      end
    foreach (list[i]) begin
      t = send(list[i]);
      wait_sent(t, 100, "latency");
      drain(200);
    end

    check_open_after_take = 0;

    start_case("completion latency over every bank");
    measure_pick_to_flit = 0;
    cpl_split_max = 2;
    cpl_hold = 1;
    list.delete();
    for (int i = 0; i < 8; i++)
      list.push_back(send(make_tlp(i % FUNCTIONS, i % 2 ? UNORDERED : NON_POSTED, 0, 1, 0, 0, 32)));
    foreach (list[i]) wait_sent(list[i], 200, "read");
    wait_cycles(10);
    cpl_hold = 0;
    foreach (held_streams[i]) begin
      completion_stream s = held_streams[i];
      foreach (s.pieces[j]) begin
        rxc_entry_t e;
        e.header = s.pieces[j];
        e.not_before = edge_now + 1;
        rxc_directed.push_back(e);
        wait_cycles(16);
      end
    end
    held_streams.delete();
    drain(400);
    measure_pick_to_flit = 0;
    measure_completions = 0;
    $display("FIGURE pick_to_flit_cycles %0d", pick_to_flit_max);
    $display("FIGURE completion_cycles %0d", completion_latency_max);
    if (pick_to_flit_max > 7) fail($sformatf("pick to flit %0d cycles, at most 7 allowed", pick_to_flit_max));
    if (completion_latency_max > 6)
      fail($sformatf("completion took %0d cycles, at most 6 allowed", completion_latency_max));
    expect_tags_in_use(0);

    // The link raises lnk_flit_ready only while a beat is offered, so the
    // fill of a begun flit has to happen with lnk_flit_ready low.
    start_case("NOP fill of lone TLPs with lnk_flit_ready low between beats");
    flit_ready_with_valid = 1;
    check_open_after_take = 1;
    foreach (lone_sizes[i]) begin
      t = send(make_tlp(i % FUNCTIONS, POSTED, lone_sizes[i], i % 2));
      wait_sent(t, 40, "NOP fill");
      drain(200);
    end
    t = send(make_tlp(1, UNORDERED, 0, 1, 0, 0, 4));
    wait_sent(t, 40, "NOP fill");
    drain(200);
    flit_ready_with_valid = 0;
    check_open_after_take = 0;
  endtask

  // O4, R1 and an ordering mix
  task automatic test_ordering();
    tlp p, c_plain, c_relaxed, c_id, c_own, n_id, n_relaxed, u, p0, p1, n, p3, filler;
    start_run();

    start_case("O4 completion against an older posted write of another function");
    stall_channel(POSTED);
    p = send(make_tlp(0, POSTED, 16));
    c_plain = send(make_tlp(1, COMPLETION, 16));
    wait_taken(c_plain, 100, "O4");
    wait_cycles(150);
    if (c_plain.emit_edge != 0) fail("O4: completion without RO or IDO passed the stalled posted write");
    c_relaxed = send(make_tlp(2, COMPLETION, 8, 0, 1, 0));
    c_id = send(make_tlp(3, COMPLETION, 0, 0, 0, 1));
    c_own = send(make_tlp(0, COMPLETION, 4, 0, 0, 1));
    n_id = send(make_tlp(2, NON_POSTED, 0, 1, 0, 1, 4));
    n_relaxed = send(make_tlp(3, NON_POSTED, 0, 1, 1, 0, 4));
    u = send(make_tlp(0, UNORDERED, 4, 1));
    wait_sent(c_relaxed, 150, "O4 completion with RO");
    wait_sent(c_id, 150, "O4 completion with IDO of another function");
    wait_sent(n_id, 150, "O4 read with IDO of another function");
    wait_sent(u, 150, "O4 unordered");
    wait_cycles(60);
    if (c_own.emit_edge != 0) fail("O4: completion with IDO passed a posted write of its own function");
    if (n_relaxed.emit_edge != 0) fail("O4: read with RO passed an older posted write");
    release_withheld(POSTED);
    drain();
    if (p.emit_edge > c_plain.emit_edge) fail("O4: completion left ahead of the posted write");

    start_case("R1 read behind posted P1 while P3 with IDO may pass");
    stall_channel(POSTED);
    p0 = send(make_tlp(0, POSTED, 8));
    p1 = send(make_tlp(0, POSTED, 8));
    n = send(make_tlp(0, NON_POSTED, 0, 1, 0, 0, 2));
    p3 = send(make_tlp(1, POSTED, 8, 0, 0, 1));
    wait_taken(p3, 100, "R1");
    wait_cycles(120);
    if (n.emit_edge != 0) fail("R1: the read passed P1");

    // P0 holds the posted channel and takes the first header credit. The
    // rotation then starts after queue 0, so P3 reaches the credit hold
    // ahead of P1 and gets the second credit.
    send_return(POSTED, 1, 2);
    wait_sent(p0, 60, "R1 P0");
    wait_cycles(60);
    send_return(POSTED, 1, 2);
    wait_sent(p3, 60, "R1 P3 with IDO past P1");
    wait_cycles(60);
    if (p1.emit_edge != 0) fail("R1: P1 took the second header credit ahead of P3 with IDO");
    else if (n.emit_edge != 0) fail("R1: the read passed P1 after P3 left");
    release_withheld(POSTED);
    drain();
    if (p3.emit_edge > p1.emit_edge) fail("R1: P3 with IDO did not pass P1");
    if (n.emit_edge < p1.emit_edge) fail("R1: the read left before P1");

    start_case("ordering mix with RO and IDO and posted stalls");
    fc_config[POSTED].header = 24;
    fc_config[POSTED].data = 96;
    send_init(POSTED);
    wait_cycles(4);
    traffic_order_percent = 30;
    traffic_max_payload = 32;
    use_queues(4'b1111);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_left = 1400;
    for (int i = 0; i < 10; i++) begin
      fc_withhold[POSTED] = 1;
      wait_cycles($urandom_range(120, 40));
      release_withheld(POSTED);
      wait_cycles($urandom_range(80, 20));
    end
    drain();
    traffic_mode = TRAFFIC_NONE;

    // Both cases below count queue slots from a fresh core reset.
    core_restart();

    // One extra write puts the posted pairs at slots 1-2 and 3-0 while the
    // read takes each slot of its queue in turn.
    start_case("read behind two posted writes of one function when the first leaves");
    send(make_tlp(FUNCTIONS - 2, POSTED, 4));
    drain();
    for (int round = 0; round < 4; round++) begin
      tlp first_write, second_write, read;
      stall_channel(POSTED);
      first_write = send(make_tlp(FUNCTIONS - 2, POSTED, 8));
      second_write = send(make_tlp(FUNCTIONS - 2, POSTED, 8));
      read = send(make_tlp(FUNCTIONS - 1, NON_POSTED, 0, 1, 0, 0, 2));
      wait_taken(read, 100, "read behind two writes");
      wait_cycles(20);
      send_return(POSTED, 1, 2);
      wait_sent(first_write, 60, "first posted write");
      wait_cycles(60);
      if (read.emit_edge != 0) fail($sformatf("round %0d: the read left while the second posted write waits", round));
      release_withheld(POSTED);
      drain();
      if (read.emit_edge < second_write.emit_edge)
        fail($sformatf("round %0d: the read left before the second posted write", round));
    end

    // The IDO write of function 0 takes the hold and leaves first. The plain
    // write behind it still waits for the 256-byte write of function 2, which
    // after that pick lacks only the conservative data credits.
    start_case("posted write behind posted writes of two functions when one leaves");
    for (int round = 0; round < 4; round++) begin
      tlp wide_write, id_write, plain_write;
      stall_channel(POSTED);
      wide_write = send(make_tlp(2 % FUNCTIONS, POSTED, 64, 1));
      id_write = send(make_tlp(0, POSTED, 1, 0, 0, 1));
      plain_write = send(make_tlp(1, POSTED, 1));
      wait_taken(plain_write, 100, "write behind two functions");
      wait_cycles(20);
      send_return(POSTED, 3, 8);
      wait_sent(id_write, 60, "IDO write of function 0");
      wait_cycles(60);
      if (plain_write.emit_edge != 0 && (wide_write.emit_edge == 0 || plain_write.emit_edge < wide_write.emit_edge))
        fail($sformatf("round %0d: the write passed the older 256-byte write of function 2", round));
      release_withheld(POSTED);
      drain();
    end
  endtask

  // O3, L1, R3, R4 and credit stalls
  task automatic test_credits();
    tlp list[$];
    tlp read0, read1, big;
    int sent_before;
    set_credits(COMPLETION, 0, 0, 1, 1);
    set_credits(NON_POSTED, 0, 64, 1, 0);
    set_credits(POSTED, 8, 0, 0, 1);
    set_credits(UNORDERED, 1, 16);
    start_run();

    start_case("R4 infinite credits with a one-TLP unordered pool");
    traffic_max_payload = 64;
    use_queues(4'b1111);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_left = 400;
    drain();

    start_case("O3 credit burst over 16 queued 128-byte posted writes");
    stall_channel(POSTED);
    for (int i = 0; i < 16; i++) list.push_back(send(make_tlp(i % FUNCTIONS, POSTED, 32, i % 2)));
    wait_cycles(80);
    flit_low_until = edge_now + 150;
    send_return(POSTED, 64, 512);
    wait_cycles(40);
    if (lnk_flit_valid == 0) fail("O3: no flit beat waits while lnk_flit_ready is low");
    wait_cycles(120);
    release_withheld(POSTED);
    drain();
    fc_config[POSTED].header = 512;
    fc_config[POSTED].data = 8192;
    send_init(POSTED);

    start_case("L1 posted TLPs pass a read stalled on NP credits");
    fc_config[NON_POSTED].header = 1;
    fc_config[NON_POSTED].data = 16;
    fc_config[NON_POSTED].header_infinite = 0;
    fc_withhold[NON_POSTED] = 1;
    send_init(NON_POSTED);
    wait_cycles(6);
    read0 = send(make_tlp(0, NON_POSTED, 0, 1, 0, 0, 4));
    wait_sent(read0, 100, "L1 first read");
    read1 = send(make_tlp(1, NON_POSTED, 0, 1, 0, 0, 4));
    wait_taken(read1, 100, "L1");
    sent_before = model.emit_count;
    list.delete();
    for (int i = 0; i < 20; i++) list.push_back(send(make_tlp(i % FUNCTIONS, POSTED, 8)));
    foreach (list[i]) wait_sent(list[i], 300, "L1 posted");
    if (read1.emit_edge != 0) fail("L1: the read left without NP credits");
    release_withheld(NON_POSTED);
    wait_sent(read1, 60, "L1 read after the NP return");
    drain();

    // Header credits are left after the 256-byte write, so the second write
    // of queue 1 waits for data credits alone.
    start_case("non-posted write waiting on data credits alone");
    begin
      tlp wide, narrow;
      fc_withhold[NON_POSTED] = 1;
      fc_config[NON_POSTED].header = 4;
      fc_config[NON_POSTED].data = 16;
      fc_config[NON_POSTED].header_infinite = 0;
      fc_config[NON_POSTED].data_infinite = 0;
      send_init(NON_POSTED);
      wait_cycles(6);
      wide = send(make_tlp(0, NON_POSTED, 64, 1));
      wait_sent(wide, 100, "256-byte non-posted write");
      narrow = send(make_tlp(0, NON_POSTED, 4, 1));
      wait_taken(narrow, 100, "16-byte non-posted write");
      wait_cycles(60);
      if (narrow.emit_edge != 0) fail("non-posted write left with header credits but no data credits");
      send_return(NON_POSTED, 0, 1);
      wait_sent(narrow, 60, "non-posted write after one data credit");
      release_withheld(NON_POSTED);
      drain();
    end

    start_case("R3 256-byte write against 16-byte writes on 16 data credits");
    fc_config[POSTED].header = 64;
    fc_config[POSTED].data = 16;
    send_init(POSTED);
    wait_cycles(6);
    use_queues(4'b0001, ~1);
    traffic_mode = TRAFFIC_ROTATE;
    traffic_payload = 4;
    traffic_id_based = 1;
    traffic_left = 500;
    wait_cycles(60);
    big = send(make_tlp(0, POSTED, 64, 1));
    wait_taken(big, 200, "R3");
    wait_sent(big, 250, "R3 256-byte write under the credit hold");
    drain();
    traffic_id_based = 0;
    traffic_mode = TRAFFIC_NONE;

    start_case("credit stalls, returns and an init while picking");
    for (int c = 0; c < CHANNELS; c++) set_credits(c, $urandom_range(16, 2), $urandom_range(96, 16));
    send_inits();
    wait_cycles(6);
    fc_delay_min = 2;
    fc_delay_max = 40;
    use_queues(4'b1111);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_left = 900;
    for (int i = 0; i < 8; i++) begin
      int c = $urandom_range(3, 0);
      fc_withhold[c] = 1;
      wait_cycles($urandom_range(100, 30));
      release_withheld(c);
      if (i == 4) begin
        fc_config[NON_POSTED].header = 1024;
        fc_config[NON_POSTED].data = 16384;
        send_init(NON_POSTED);
      end
      wait_cycles($urandom_range(40, 10));
    end
    drain();
    traffic_mode = TRAFFIC_NONE;

    // The filler of the last function leaves the rotation pointer on the
    // last queue, so the 256-byte write is the first queue of the hold scan
    // only after the scan wraps. The hold pointer passes the write while it
    // is incomplete and comes back to it a turn of QUEUES edges later, so
    // the small write is sent QUEUES + 4 edges after the write is taken.
    start_case("credit hold for a lone 256-byte unordered write after the pointer wraps");
    core_restart();
    for (int f = 0; f < FUNCTIONS - 1; f++) begin
      tlp filler, small_write;
      fc_withhold[UNORDERED] = 1;
      fc_config[UNORDERED].header = 16;
      fc_config[UNORDERED].data = 16;
      fc_config[UNORDERED].header_infinite = 0;
      fc_config[UNORDERED].data_infinite = 0;
      send_init(UNORDERED);
      wait_cycles(6);
      filler = send(make_tlp(FUNCTIONS - 1, UNORDERED, 4, 1));
      wait_sent(filler, 100, "hold filler");
      big = send(make_tlp(f, UNORDERED, 64, 1));
      wait_taken(big, 100, "hold");
      wait_cycles(QUEUES + 4);
      small_write = send(make_tlp(f + 1, UNORDERED, 1, 1));
      wait_taken(small_write, 100, "hold");
      wait_cycles(80);
      if (small_write.emit_edge != 0)
        fail($sformatf("unordered write of function %0d passed the held 256-byte write of function %0d", f + 1, f));
      release_withheld(UNORDERED);
      wait_sent(big, 100, "held 256-byte write");
      drain();
    end

    // Queue 0 gets weight 0 while it holds the 256-byte write, and the
    // reload of two completion picks leaves its count at 0. Each return of
    // one header and one data credit then buys exactly one pick. The hold
    // pointer stays on each other posted queue until that queue is picked
    // and passes the empty ones, so it reaches queue 0 after at most
    // FUNCTIONS - 1 picks of the others. Queue 0 is then picked on the 16th
    // return.
    start_case("R3W0 256-byte write of a weight-0 queue against 4-byte writes on returns of one credit");
    core_restart(0);
    begin
      tlp filler, first_small, completion_pair[2];
      int returns_needed = FUNCTIONS - 1 + 16;
      int return_gap = 12;
      longint first_return_edge;
      set_credits(COMPLETION, 0, 0, 1, 1);
      send_init(COMPLETION);
      fc_withhold[POSTED] = 1;
      set_credits(POSTED, 1, 16);
      send_init(POSTED);
      wait_cycles(6);
      filler = send(make_tlp(FUNCTIONS - 1, POSTED, 64, 1, 1));
      wait_sent(filler, 100, "R3W0 filler");
      first_small = send(make_tlp(1, POSTED, 1, 0, 0, 1));
      wait_taken(first_small, 100, "R3W0");
      wait_cycles(8);
      big = send(make_tlp(0, POSTED, 64, 1, 0, 1));
      wait_taken(big, 100, "R3W0");
      set_weight(0, 0);
      wait_image();
      foreach (completion_pair[i]) completion_pair[i] = send(make_tlp(0, COMPLETION, 0, 0, 1));
      foreach (completion_pair[i]) wait_sent(completion_pair[i], 100, "R3W0 reload");
      use_queues(4'b0001, ~1);
      traffic_mode = TRAFFIC_ROTATE;
      traffic_payload = 1;
      traffic_id_based = 1;
      traffic_left = 4 * returns_needed;
      wait_cycles(60);
      if (big.emit_edge != 0) fail("R3W0: the 256-byte write left before any credit returned");
      first_return_edge = edge_now;
      for (int i = 0; i < returns_needed && big.emit_edge == 0; i++) begin
        send_return(POSTED, 1, 1);
        wait_cycles(return_gap);
      end
      wait_cycles(24);
      if (big.emit_edge == 0)
        fail($sformatf("R3W0: weight-0 queue starved, 256-byte write not sent %0d returns of one credit after the first",
                       returns_needed));
      else
        $display("R3W0: 256-byte write sent %0d edges after the first return", big.emit_edge - first_return_edge);
      release_withheld(POSTED);
      send_return(POSTED, 64, 1024);
      drain();
      traffic_id_based = 0;
      traffic_mode = TRAFFIC_NONE;
      set_weight(0, 1);
      wait_image();
    end

    // A return of 4 credits into the empty posted channel is applied on the
    // edge after it is taken and checked a cycle early, so its picks come on
    // the 3rd to 6th edges after it, one per edge. An init taken "ahead"
    // edges into them finds a pick on its own edge and must debit it, so
    // exactly ahead + 3 writes leave: the picks before the init and the 3 that
    // its credits pay for. The last three rounds count data credits (12, with
    // infinite headers) instead of headers. The model takes the picks before
    // the init as carried, which holds while ahead is below 3: they then reach
    // the link at least CREDIT_LAG edges after the init.
    start_case("M3 init of the posted channel taken on the edge of a posted pick");
    fc_delay_min = 4;
    fc_delay_max = 12;
    wait_returns_sent();
    for (int round = 0; round < 6; round++) begin
      int ahead = round % 3;
      bit by_data = round >= 3;
      int dws = by_data ? 16 : 1;
      int allowed = ahead + 3;
      int sent = 0;
      longint return_edge, init_edge;
      tlp writes[$];
      stall_channel(POSTED);
      for (int i = 0; i < 8; i++) writes.push_back(send(make_tlp(i % FUNCTIONS, POSTED, dws, 0, 1)));
      foreach (writes[i]) wait_taken(writes[i], 100, "M3");
      wait_cycles(8);

      send_return(POSTED, 4, 64);
      wait_cycles(1);
      return_edge = fc_edge[POSTED];
      wait_cycles(2 + ahead);
      if (by_data) set_credits(POSTED, 0, 12, 1, 0);
      else set_credits(POSTED, 3, 64);
      fc_config[POSTED].carried_header = ahead;
      fc_config[POSTED].carried_data = ahead * ((dws + 3) / 4);
      send_init(POSTED);
      wait_cycles(1);
      init_edge = fc_edge[POSTED];
      wait_cycles(60);

      foreach (writes[i]) if (writes[i].emit_edge != 0) sent++;
      $display("M3: init of %0s %0d edges after the return, %0d writes sent, %0d allowed",
               by_data ? "12 data credits" : "3 header credits", init_edge - return_edge, sent, allowed);
      if (init_edge - return_edge != 3 + ahead)
        fail($sformatf("M3: bench fault, init taken %0d edges after the return, planned %0d",
                       init_edge - return_edge, 3 + ahead));
      else if (sent > allowed)
        fail($sformatf("M3: %0d writes sent, the init %0d edges after the return allows %0d", sent,
                       3 + ahead, allowed));
      else if (sent < allowed)
        fail($sformatf("M3: %0d writes sent, %0d expected from picks on every edge from the 3rd after the return",
                       sent, allowed));

      withheld_header[POSTED] = 0;
      withheld_data[POSTED] = 0;
      fc_withhold[POSTED] = 0;
      set_credits(POSTED, 256, 4096);
      send_init(POSTED);
      foreach (writes[i]) wait_sent(writes[i], 100, "M3 after the refill");
      drain();
      wait_returns_sent();
    end
  endtask

  // Adds reads until every tag is in use and 16 requests wait.
  task automatic fill_tags(int reads);
    cpl_hold = 1;
    use_queues(4'b1010);
    traffic_mode = TRAFFIC_ROTATE;
    traffic_payload = 0;
    traffic_left = reads;
    while (traffic_left > 0) wait_cycles(16);
    while (model.tags_outstanding < TAGS && model.queued_tagged() > 0) wait_cycles(8);
    wait_cycles(40);
    traffic_mode = TRAFFIC_NONE;
    if (model.tags_outstanding != TAGS || model.queued_tagged() != 16)
      fail($sformatf("%0d tags outstanding and %0d requests waiting, expected 1,024 and 16",
                     model.tags_outstanding, model.queued_tagged()));
  endtask

  // Tags exhausted and given back
  task automatic test_tags();
    set_credits(NON_POSTED, 0, 0, 1, 1);
    set_credits(UNORDERED, 0, 0, 1, 1);
    start_run();

    start_case("tags exhausted with completions held");
    cpl_hold = 1;
    use_queues(4'b1010);
    traffic_mode = TRAFFIC_ROTATE;
    traffic_payload = 0;
    traffic_left = 1040;
    while (traffic_left > 0) wait_cycles(16);
    while (model.tags_outstanding < 1024 && model.queued_tagged() > 0) wait_cycles(8);
    wait_cycles(100);
    if (model.tags_outstanding != 1024)
      fail($sformatf("%0d tags outstanding with 1,040 requests, expected 1,024", model.tags_outstanding));
    if (model.queued_tagged() != 16)
      fail($sformatf("%0d requests wait for tags, expected 16", model.queued_tagged()));
    expect_tags_in_use(1024);

    // Reads of function 3 take every tag as soon as one is freed, one every
    // tag_gap edges, so unordered candidates wait for tags most of the time.
    // Unordered writes of functions 1 to 3 take any returned credit unless
    // the hold keeps it for the 256-byte write of function 0.
    start_case("H2 256-byte unordered write under the credit hold with tags scarce");
    begin
      tlp filler, big;
      int tag_gap = 4;
      int return_gap = 8;
      int returns = 0;
      int sent_before;
      longint start_edge;
      int bound;
      int n = 0;
      traffic_mode = TRAFFIC_NONE;
      for (int i = 0; i < 20; i++) release_held_stream();
      while (model.queued_tagged() > 0 && n < 200) begin
        wait_cycles(1);
        n++;
      end
      if (model.queued_tagged() > 0) fail("H2: requests still wait for tags after 20 were freed");
      fc_withhold[UNORDERED] = 1;
      set_credits(UNORDERED, 1, 16);
      send_init(UNORDERED);
      wait_cycles(6);
      filler = send(make_tlp(FUNCTIONS - 1, UNORDERED, 64, 1));
      wait_sent(filler, 100, "H2 filler");
      wait_cycles(8);
      for (int k = 0; k < 60; k++) begin
        for (int f = 1; f < FUNCTIONS; f++) keep_offered(4 * f + UNORDERED, 1, 0, 0, 1);
        keep_offered(4 * 3 + NON_POSTED, 0);
        if (k % tag_gap == 0) release_held_stream();
        wait_cycles(1);
      end
      big = send(make_tlp(0, UNORDERED, 64, 1));
      wait_taken(big, 40, "H2");
      start_edge = big.take_edge;
      sent_before = model.emit_count;

      // The write is complete within 8 edges of its first beat. The hold
      // pointer then steps over each idle queue in an edge and stays on each
      // busy queue until it is picked. An unordered queue needs a return and
      // then, held against the other unordered queues, wins one of the next
      // 2 tags against the reads; a freed tag is prefetched within 5 edges,
      // so that is 2 * tag_gap + 5 edges. The reads' queue wins one of at most
      // 8 tags. The hold then keeps 16 returns for the write, which needs one
      // more tag and reaches the idle link within 15 edges.
      bound = 8 + (QUEUES - 1) + (FUNCTIONS - 1) * (return_gap + 2 * tag_gap + 5) + 8 * tag_gap + 5 +
              16 * return_gap + 2 * tag_gap + 5 + 15;
      while (big.emit_edge == 0 && edge_now < start_edge + bound + 40) begin
        for (int f = 1; f < FUNCTIONS; f++) keep_offered(4 * f + UNORDERED, 1, 0, 0, 1);
        keep_offered(4 * 3 + NON_POSTED, 0);
        if ((edge_now - start_edge) % tag_gap == 0) release_held_stream();
        if ((edge_now - start_edge) % return_gap == 0) begin
          send_return(UNORDERED, 1, 1);
          returns++;
        end
        wait_cycles(1);
      end
      if (big.emit_edge == 0 || big.emit_edge - start_edge > bound)
        fail($sformatf("H2: 256-byte write not sent within %0d edges of being taken, %0d returns of one credit",
                       bound, returns));
      else begin
        $display("H2: 256-byte write sent %0d edges after it was taken, %0d returns, %0d TLPs sent meanwhile, %0d tags outstanding",
                 big.emit_edge - start_edge, returns, model.emit_count - sent_before, model.tags_outstanding);
        if (model.tags_outstanding < TAGS - 4)
          fail($sformatf("H2: only %0d tags outstanding, tags were not scarce", model.tags_outstanding));
      end
      fabric_list.delete();
      withheld_header[UNORDERED] = 0;
      withheld_data[UNORDERED] = 0;
      fc_withhold[UNORDERED] = 0;
      set_credits(UNORDERED, 0, 0, 1, 1);
      send_init(UNORDERED);
    end

    start_case("tags given back in random order");
    cpl_hold = 0;
    while (held_streams.size() > 0) begin
      int i = $urandom_range(held_streams.size() - 1, 0);
      held_streams[i].due = edge_now;
      streams.push_back(held_streams[i]);
      held_streams.delete(i);
    end
    drain(6000);
    traffic_mode = TRAFFIC_NONE;
    expect_tags_in_use(0);

    // With every tag in use, a freed tag is the only free one, so a waiting
    // request takes it within a few cycles. Every request that takes a freed
    // tag is answered on the edge after it leaves.
    start_case("one tag freed and taken again while its bank reads a 4 KB answer in 100 parts");
    begin
      tlp long_reads[$];
      tlp long_read;
      completion_stream long_parts;
      completion_stream first;
      bit [127:0] long_last;
      int n = 0;
      cpl_hold = 1;
      for (int i = 0; i < 4; i++) long_reads.push_back(send(make_tlp(i, NON_POSTED, 0, 1, 0, 0, 0)));
      fill_tags(1040 - 4);
      long_read = long_reads[0];
      foreach (held_streams[i])
        if (first == null && held_streams[i].tag % 4 == long_read.tag % 4 && held_streams[i].tag != long_read.tag)
          first = held_streams[i];
      for (int i = held_streams.size() - 1; i >= 0; i--)
        if (held_streams[i] == first || held_streams[i].tag == long_read.tag) held_streams.delete(i);
      $display("reuse: tag %0d freed while tag %0d of bank %0d reads its answer", first.tag, long_read.tag,
               long_read.tag % 4);

      // The parts of one tag in a row leave a single held word, so the bank
      // reads on every edge and its allocations wait.
      long_parts = make_stream(long_read, long_read.tag, 100, 0, 1);
      long_last = long_parts.pieces.pop_back();
      answered_fast.delete();
      answered_fast_behind.delete();
      answer_fast_left = 16;
      direct_completion(first.pieces[0], edge_now);
      foreach (long_parts.pieces[i]) direct_completion(long_parts.pieces[i], edge_now);
      wait_directed(400, "parts of the 4 KB answer");
      direct_completion(long_last, edge_now);
      while ((answer_fast_left > 0 || rxc_directed.size() > 0 || rxc_offered) && n < 1000) begin
        wait_cycles(1);
        n++;
      end
      answer_fast_left = 0;
      if (answered_fast.size() != 16)
        fail($sformatf("%0d of the 16 waiting requests took a freed tag within 1,000 cycles", answered_fast.size()));
      foreach (answered_fast[i]) begin
        if (answered_fast[i].tag != first.tag && answered_fast[i].tag != long_read.tag)
          fail($sformatf("request took tag %0d, which was not freed", answered_fast[i].tag));
        if (i < 3 && answered_fast_behind[i] == 0)
          fail($sformatf("request %0d on tag %0d was answered after the parts of the 4 KB answer", i,
                         answered_fast[i].tag));
      end

      // Nothing waits for a tag now, so completions of the two free tags are
      // unexpected.
      direct_completion(completion_header(long_read.tag, 4, 7'($urandom()), 0), edge_now);
      direct_completion(completion_header(first.tag, 2, 7'($urandom()), 0), edge_now);
      wait_directed(40, "completions of free tags");
      expect_tags_in_use(1022);
      expect_errors("completions of free tags after reuse");
    end

    // Twenty-four requests of one bank are answered back to back, so its
    // free marks fill while the waiting requests take their tags.
    start_case("tags of one bank freed and taken again at once, their new requests answered at once");
    begin
      int bank = 2;
      int freed_tags[$];
      completion_stream burst[$];
      int n = 0;
      fill_tags(2 + 16);
      for (int i = held_streams.size() - 1; i >= 0 && burst.size() < 24; i--)
        if (held_streams[i].tag % 4 == bank) begin
          burst.push_back(held_streams[i]);
          freed_tags.push_back(held_streams[i].tag);
          held_streams.delete(i);
        end
      answered_fast.delete();
      answered_fast_behind.delete();
      answer_fast_left = 16;
      foreach (burst[i]) foreach (burst[i].pieces[j]) direct_completion(burst[i].pieces[j], edge_now);
      while ((answer_fast_left > 0 || rxc_directed.size() > 0 || rxc_offered) && n < 600) begin
        wait_cycles(1);
        n++;
      end
      answer_fast_left = 0;
      if (answered_fast.size() != 16)
        fail($sformatf("%0d of the 16 waiting requests took a freed tag within 600 cycles", answered_fast.size()));
      foreach (answered_fast[i]) begin
        bit found = 0;
        foreach (freed_tags[j]) if (answered_fast[i].tag == freed_tags[j]) found = 1;
        if (!found) fail($sformatf("request took tag %0d, which was not freed", answered_fast[i].tag));
      end
      expect_tags_in_use(1000);
      release_all_held();
      drain(6000);
      expect_tags_in_use(0);
    end
  endtask

  // Picks of four backlogged TLPs per queue of one channel, every weight 1.
  // A pick from the first group clears the queue's count. A reload pick
  // starts after the last reload winner and refills every other count.
  function automatic void equal_weight_order(int channel, ref int pick_pointer, ref int reload_pointer,
                                             ref bit positive[QUEUES], ref int expected[$]);
    int left[QUEUES];
    expected.delete();
    foreach (left[q]) left[q] = q % 4 == channel ? 4 : 0;
    for (int n = 0; n < 4 * FUNCTIONS; n++) begin
      bit eligible[QUEUES];
      bit any_first = 0;
      int winner = -1;
      foreach (eligible[q]) begin
        eligible[q] = left[q] > 0 && (channel != POSTED || q == 4 * (n % FUNCTIONS));
        if (eligible[q] && positive[q]) any_first = 1;
      end
      for (int k = 1; k <= QUEUES && winner < 0; k++) begin
        int q = ((any_first ? pick_pointer : reload_pointer) + k) % QUEUES;
        if (eligible[q] && (positive[q] || !any_first)) winner = q;
      end
      if (!any_first) begin
        reload_pointer = winner;
        foreach (positive[q]) positive[q] = 1;
      end
      positive[winner] = 0;
      pick_pointer = winner;
      left[winner]--;
      expected.push_back(winner);
    end
  endfunction

  // Fairness, link and fabric backpressure, R2
  task automatic test_backpressure();
    int pick_pointer;
    int reload_pointer;
    bit positive[QUEUES];
    int counts[4];
    int base[4];
    int total;
    int queues[4];
    tlp first_write, second_write;
    longint first_edge;
    set_credits(POSTED, 0, 0, 1, 1);
    start_run();

    // Over about 450 picks of four saturated queues with weights 1 to 4,
    // each share must lie within 0.05 of weight / 10.
    start_case("weighted round robin shares under link backpressure");
    foreach (queues[i]) begin
      queues[i] = 4 * (i * FUNCTIONS / 4) + POSTED;
      set_weight(queues[i], i + 1);
    end
    wait_image();
    traffic_queues.delete();
    foreach (queues[i]) traffic_queues.push_back(queues[i]);
    traffic_mode = TRAFFIC_ROTATE;
    traffic_relaxed = 1;
    traffic_payload = 16;
    traffic_left = 100000;
    flit_ready_percent = 30;
    wait_cycles(300);
    foreach (queues[i]) base[i] = model.emit_count_queue[queues[i]];
    wait_cycles(1000);
    total = 0;
    foreach (queues[i]) begin
      counts[i] = model.emit_count_queue[queues[i]] - base[i];
      total += counts[i];
    end
    foreach (queues[i]) begin
      real share = real'(counts[i]) / real'(total);
      real expected = real'(i + 1) / 10.0;
      $display("FAIRNESS queue %0d weight %0d: %0d of %0d picks, share %0.3f, expected %0.3f", queues[i],
               i + 1, counts[i], total, share, expected);
      if (total < 200 || share < expected - 0.05 || share > expected + 0.05)
        fail($sformatf("queue %0d share %0.3f is outside %0.3f +/- 0.05", queues[i], share, expected));
    end
    traffic_left = 0;
    traffic_relaxed = 0;
    flit_ready_percent = 100;
    drain();
    foreach (queues[i]) set_weight(queues[i], 1);
    wait_image();

    start_case("lnk_flit_ready low, toggling and random");
    use_queues(4'b1111);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_left = 1200;
    cpl_split_max = 4;
    flit_low_until = edge_now + 200;
    wait_cycles(260);
    for (int i = 0; i < 100; i++) begin
      flit_ready_percent = i % 2 ? 100 : 0;
      wait_cycles(1);
    end
    flit_ready_percent = 50;
    wait_cycles(200);
    flit_ready_percent = 100;

    start_case("fab_rxc_ready low until lnk_rxc_ready falls");
    cpl_delay_min = 1;
    cpl_delay_max = 4;
    rxc_ready_fell = 0;
    rxc_low_until = edge_now + 150;
    wait_cycles(170);
    fab_rxc_ready_percent = 40;
    wait_cycles(200);
    fab_rxc_ready_percent = 100;
    drain();
    traffic_mode = TRAFFIC_NONE;
    if (!rxc_ready_fell) fail("lnk_rxc_ready never fell while fab_rxc_ready was held low");

    start_case("R2 second beat taken with the shared granules full");
    stall_channel(COMPLETION);
    stall_channel(UNORDERED);
    use_queues(4'b1100);
    traffic_mode = TRAFFIC_ROTATE;
    traffic_payload = 64;
    traffic_left = 200;
    wait_cycles(300);
    traffic_left = 0;
    wait_cycles(20);
    $display("R2: %0d TLPs of 256 bytes held by stalled channels, %0d expected", model.queued_total(),
             stalled_tlps(4'b1100));
    // Both stalled channels stop once their claims beyond the reserves fill
    // the shared granules, which leaves only the empty posted and non-posted
    // channels open.
    if (model.queued_total() != stalled_tlps(4'b1100))
      fail($sformatf("R2: %0d TLPs of 256 bytes held, expected %0d with the shared granules full",
                     model.queued_total(), stalled_tlps(4'b1100)));
    if (fab_tx_ready != ready_by_claims())
      fail($sformatf("R2: fab_tx_ready %04h with the shared granules full, expected %04h", fab_tx_ready,
                     ready_by_claims()));
    first_write = send(make_tlp(0, POSTED, 64, 1));
    wait_taken(first_write, 40, "R2 first beat");
    first_edge = edge_now;
    while (second_due && edge_now < first_edge + 10) wait_cycles(1);
    while (open_queue >= 0 && edge_now < first_edge + 12) wait_cycles(1);
    if (open_queue >= 0) fail("R2: second beat not taken within 12 cycles of the first");
    wait_sent(first_write, 60, "R2 posted write");

    start_case("R2 weight 0 written between the two beats");
    hold_second = 1;
    second_write = send(make_tlp(1, POSTED, 64, 1));
    wait_taken(second_write, 40, "R2 first beat");
    set_weight(4, 0);
    wait_image();
    hold_second = 0;
    first_edge = edge_now;
    while (open_queue >= 0 && edge_now < first_edge + 12) wait_cycles(1);
    if (open_queue >= 0) fail("R2: second beat not taken after weight 0");
    wait_sent(second_write, 60, "R2 posted write");

    // With the shared granules full, a channel that holds none is ready, and
    // the ready rule asks for 4, so its reserve admits RESERVE_GRANULES - 3
    // one-granule TLPs. Every open queue is offered a TLP for each of its
    // entries, more than the rule admits, so that a rule asking for 1 would
    // show. Queue 4 is still closed here.
    start_case("R2 one-granule TLPs of an empty channel with the shared granules full");
    for (int c = POSTED; c <= NON_POSTED; c++) begin
      tlp list[$];
      int held;
      int admitted = 0;
      int used[CHANNELS];
      stall_channel(c, 0);
      for (int k = 0; k < CHANNELS; k++) used[k] = model.queued_granules(k);
      while (admitted < 4 * (FUNCTIONS - 1) && model.claim_fits(used, c, 4)) begin
        used[c]++;
        admitted++;
      end
      for (int slot = 0; slot < 4; slot++)
        for (int f = 0; f < FUNCTIONS; f++)
          if (f != 1) list.push_back(send(make_tlp(f, c, 16)));
      wait_cycles(60);
      held = 0;
      for (int f = 0; f < FUNCTIONS; f++) held += model.queue[4 * f + c].size();
      $display("R2: channel %0d took %0d one-granule TLPs of %0d, %0d expected", c, held, list.size(), admitted);
      if (held != admitted)
        fail($sformatf("R2: channel %0d took %0d TLPs against the granule reserve, expected %0d", c, held,
                       admitted));
      if (fab_tx_ready != ready_by_claims())
        fail($sformatf("R2: fab_tx_ready %04h with channel %0d on its reserve, expected %04h", fab_tx_ready, c,
                       ready_by_claims()));
      release_withheld(c);
      foreach (list[i]) wait_sent(list[i], 300, "R2 reserve");
    end

    release_withheld(COMPLETION);
    release_withheld(UNORDERED);
    traffic_mode = TRAFFIC_NONE;
    drain();
    set_weight(4, 1);
    wait_image();

    // With every channel stalled, 256-byte TLPs and one shorter TLP fill
    // each reserve, spread over the functions. Then 256-byte completions and
    // unordered writes take turns, and each of them takes 4 shared granules
    // until the rule refuses, so the claims stop at the shared and reserved
    // granules together. The fills are taken before the turns begin, because
    // a channel that passed its reserve early would close the others below
    // theirs. The one-granule writes offered behind them would be taken by
    // any rule that let in more.
    start_case("P2 claims at 64 granules with every channel stalled, then the backlog leaves with new writes");
    begin
      tlp held[$];
      tlp late[$];
      bit [QUEUES-1:0] closed;
      int claimed = 0;
      int misses = 0;
      int taken_before, sent_before;
      int expected_tlps = CHANNELS * ((RESERVE_GRANULES + 3) / 4) + SHARED_GRANULES / 4;
      int expected_granules = CHANNELS * RESERVE_GRANULES + 4 * (SHARED_GRANULES / 4);
      for (int c = 0; c < CHANNELS; c++) stall_channel(c);
      for (int c = 0; c < CHANNELS; c++)
        for (int i = 0; 4 * i < RESERVE_GRANULES; i++) begin
          int size = RESERVE_GRANULES - 4 * i < 4 ? RESERVE_GRANULES - 4 * i : 4;
          held.push_back(send(make_tlp(i % FUNCTIONS, c, 16 * size, 1)));
        end
      foreach (held[i]) wait_taken(held[i], 100, "P2 reserve");
      wait_cycles(10);
      if (fab_tx_ready != ready_by_claims())
        fail($sformatf("P2: fab_tx_ready %04h with every reserve full, expected %04h", fab_tx_ready,
                       ready_by_claims()));

      for (int i = 0; i < 8; i++) begin
        late.push_back(send(make_tlp(i % FUNCTIONS, COMPLETION, 64)));
        late.push_back(send(make_tlp(i % FUNCTIONS, UNORDERED, 64, 1)));
      end
      for (int f = 0; f < FUNCTIONS; f++) begin
        late.push_back(send(make_tlp(f, POSTED, 16, 1)));
        late.push_back(send(make_tlp(f, NON_POSTED, 16, 1)));
      end
      wait_cycles(100);
      for (int i = late.size() - 1; i >= 0; i--)
        if (late[i].take_edge != 0) begin
          held.push_back(late[i]);
          late.delete(i);
        end
      for (int c = 0; c < CHANNELS; c++) claimed += model.queued_granules(c);
      $display("P2: %0d TLPs holding %0d granules, %0d refused, expected %0d holding %0d", model.queued_total(),
               claimed, late.size(), expected_tlps, expected_granules);
      if (model.queued_total() != expected_tlps || claimed != expected_granules)
        fail($sformatf("P2: %0d TLPs holding %0d granules taken with every channel stalled, expected %0d holding %0d",
                       model.queued_total(), claimed, expected_tlps, expected_granules));
      if (fab_tx_ready != 0 || ready_by_claims() != 0)
        fail($sformatf("P2: fab_tx_ready %04h with the claims at %0d granules, the rule allows %04h", fab_tx_ready,
                       claimed, ready_by_claims()));

      // Once the credits are back, every queue that the rule opens at the
      // queued granules must be ready, while one-granule posted writes keep
      // coming behind the refused TLPs.
      taken_before = model.take_count;
      sent_before = model.emit_count;
      for (int c = 0; c < CHANNELS; c++) begin
        release_withheld(c);
        send_return(c, 64, 1024);
      end
      for (int n = 0; n < 200; n++) begin
        for (int f = 0; f < FUNCTIONS; f++) keep_offered(4 * f + POSTED, 16);
        wait_cycles(1);
        closed = closed_against_claims();
        if (closed == 0) continue;
        if (misses == 0)
          fail($sformatf("P2: fab_tx_ready %04h leaves %04h closed, which the rule opens at the queued granules",
                         fab_tx_ready, closed));
        misses++;
      end
      foreach (held[i]) wait_sent(held[i], 100, "P2 backlog");
      $display("P2: %0d TLPs taken and %0d sent in the 200 cycles after the credits, %0d cycles with a queue closed against the rule",
               model.take_count - taken_before, model.emit_count - sent_before, misses);
      drain();
    end

    // Each channel in turn gets four TLPs in every queue before its credits
    // arrive. With every weight 1, its picks must then follow the pick
    // pointer, the reload pointer and the counts, all carried over from the
    // channel before. Plain posted writes leave in the order taken.
    start_case("round robin order of equal weights right after a core reset");
    for (int c = 0; c < CHANNELS; c++) set_credits(c, 256, 4096);
    core_restart(0);
    pick_pointer = QUEUES - 1;
    reload_pointer = QUEUES - 1;
    foreach (positive[q]) positive[q] = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      int order[CHANNELS] = '{NON_POSTED, COMPLETION, UNORDERED, POSTED};
      int channel = order[c];
      int expected[$];
      for (int slot = 0; slot < 4; slot++)
        for (int f = 0; f < FUNCTIONS; f++) begin
          if (channel == POSTED) send(make_tlp(f, channel, 0, 1));
          else if (channel == COMPLETION) send(make_tlp(f, channel, 0));
          else send(make_tlp(f, channel, 0, 1, 0, 0, 1));
        end
      while (!fabric_idle()) wait_cycles(4);
      wait_cycles(20);
      if (model.queued_total() != 4 * FUNCTIONS)
        fail($sformatf("round robin: %0d TLPs queued before the credits, expected %0d", model.queued_total(),
                       4 * FUNCTIONS));
      sent_queues.delete();
      record_queues = 1;
      send_init(channel);
      for (int n = 0; n < 400 && sent_queues.size() < 4 * FUNCTIONS; n++) wait_cycles(1);
      record_queues = 0;
      equal_weight_order(channel, pick_pointer, reload_pointer, positive, expected);
      if (sent_queues.size() != 4 * FUNCTIONS) begin
        fail($sformatf("round robin: channel %0d sent %0d TLPs, expected %0d", channel, sent_queues.size(),
                       4 * FUNCTIONS));
        continue;
      end
      foreach (expected[i])
        if (sent_queues[i] != expected[i]) begin
          fail($sformatf("round robin: channel %0d pick %0d from queue %0d, expected queue %0d", channel, i,
                         sent_queues[i], expected[i]));
          break;
        end
    end
    drain();

    // Completions of functions 2 and 3 keep the packer's slots full while the
    // link takes a beat every third edge, so picks stop about every other
    // cycle. Posted writes of functions 1 to 3 take any returned credit unless
    // the hold keeps it for the 256-byte write of function 0.
    start_case("H1 256-byte posted write under the credit hold with the packer full");
    begin
      tlp filler, big;
      int return_gap = 8;
      int returns = 0;
      int sent_before;
      longint start_edge;
      int bound;
      set_credits(COMPLETION, 0, 0, 1, 1);
      send_init(COMPLETION);
      fc_withhold[POSTED] = 1;
      set_credits(POSTED, 1, 16);
      send_init(POSTED);
      wait_cycles(6);
      filler = send(make_tlp(FUNCTIONS - 1, POSTED, 64, 1, 1));
      wait_sent(filler, 100, "H1 filler");
      wait_cycles(8);
      flit_ready_period = 3;
      for (int n = 0; n < 100; n++) begin
        for (int f = 1; f < FUNCTIONS; f++) keep_offered(4 * f + POSTED, 1, 0, 1, 1);
        keep_offered(4 * 2 + COMPLETION, 16, 1);
        keep_offered(4 * 3 + COMPLETION, 16, 1);
        wait_cycles(1);
      end
      big = send(make_tlp(0, POSTED, 64, 1, 0, 1));
      wait_taken(big, 40, "H1");
      start_edge = big.take_edge;
      sent_before = model.emit_count;

      // The write is complete within 8 edges of its first beat. The hold
      // pointer then steps over each idle queue in an edge and stays on each
      // of the other five busy queues until it is picked, within two rounds
      // of at most six eligible queues (13 picks, 26 edges at the pick rate
      // of this case), after a return for a posted queue. The hold then keeps
      // 16 returns for the write, which is picked within 26 edges more and
      // leaves behind at most 7 packer slots within 40.
      bound = 8 + (QUEUES - 1) + 5 * 26 + 3 * return_gap + 16 * return_gap + 26 + 40;
      while (big.emit_edge == 0 && edge_now < start_edge + bound + 40) begin
        for (int f = 1; f < FUNCTIONS; f++) keep_offered(4 * f + POSTED, 1, 0, 1, 1);
        keep_offered(4 * 2 + COMPLETION, 16, 1);
        keep_offered(4 * 3 + COMPLETION, 16, 1);
        if ((edge_now - start_edge) % return_gap == 0) begin
          send_return(POSTED, 1, 1);
          returns++;
        end
        wait_cycles(1);
      end
      if (big.emit_edge == 0 || big.emit_edge - start_edge > bound)
        fail($sformatf("H1: 256-byte write not sent within %0d edges of being taken, %0d returns of one credit",
                       bound, returns));
      else begin
        real rate = real'(model.emit_count - sent_before) / real'(big.emit_edge - start_edge);
        $display("H1: 256-byte write sent %0d edges after it was taken, %0d returns, %0d TLPs sent meanwhile (%0.2f per edge)",
                 big.emit_edge - start_edge, returns, model.emit_count - sent_before, rate);
        // Completions are offered on every edge, so a rate near 1 means the
        // packer never stopped the picks.
        if (rate > 0.75) fail($sformatf("H1: %0.2f TLPs per edge, the packer did not stop the picks", rate));
      end
      fabric_list.delete();
      flit_ready_period = 0;
      release_withheld(POSTED);
      send_return(POSTED, 64, 1024);
      drain();
    end
  endtask

  // O1, O2, L4 and completion errors
  task automatic test_completions();
    tlp reads[$];
    tlp big, a, b;
    completion_stream s;
    set_credits(NON_POSTED, 0, 0, 1, 1);
    set_credits(UNORDERED, 0, 0, 1, 1);
    start_run();

    start_case("L4 completions for unallocated tags after reset");
    for (int i = 0; i < 3; i++) begin
      rxc_entry_t e;
      e.header = completion_header(i == 2 ? 700 : 5 + i, 4, 0, 0);
      e.not_before = edge_now;
      rxc_directed.push_back(e);
    end
    wait_cycles(30);
    expect_errors("completions for unallocated tags");

    start_case("L4 completions with a bad status for unallocated tags in every bank");
    for (int i = 0; i < 8; i++) begin
      rxc_entry_t e;
      e.header = completion_header(12 + i, i < 4 ? 0 : 4, 0, i % 2 ? 3'd4 : 3'd1);
      e.not_before = edge_now + 4 * i;
      rxc_directed.push_back(e);
    end
    wait_cycles(60);
    expect_errors("bad status on unallocated tags");

    start_case("L4 completion after a completed request");
    cpl_hold = 1;
    a = send(make_tlp(2, NON_POSTED, 0, 1, 0, 0, 4));
    b = send(make_tlp(3, NON_POSTED, 0, 1, 0, 0, 4));
    wait_sent(a, 100, "L4");
    wait_sent(b, 100, "L4");
    wait_cycles(4);
    s = held_streams[0];
    held_streams.delete(0);
    foreach (s.pieces[i]) begin
      rxc_entry_t e;
      e.header = s.pieces[i];
      e.not_before = edge_now;
      rxc_directed.push_back(e);
    end
    wait_cycles(20);
    begin
      rxc_entry_t e;
      e.header = completion_header(a.tag, 4, 0, 0);
      e.not_before = edge_now;
      rxc_directed.push_back(e);
      e.header = completion_header(b.tag ^ 10'h3fc, 4, 0, 0);
      rxc_directed.push_back(e);
    end
    wait_cycles(20);
    expect_tags_in_use(1);
    expect_errors("a completion for a retired tag");
    cpl_hold = 0;
    streams.push_back(held_streams.pop_front());
    drain();

    start_case("O1 runs of completions to one tag and alternating tags of one bank");
    cpl_hold = 1;
    big = send(make_tlp(0, NON_POSTED, 0, 1, 0, 0, 64));
    for (int i = 0; i < 8; i++)
      reads.push_back(send(make_tlp(1 + i % (FUNCTIONS - 1), i % 2 ? UNORDERED : NON_POSTED, 0, 1, 0, 0, 32)));
    wait_sent(big, 100, "O1");
    foreach (reads[i]) wait_sent(reads[i], 100, "O1");
    wait_cycles(4);
    // run of 16 completions of 16 bytes to one tag, one per cycle
    s = make_stream(big, big.tag, 16, 0, 1);
    foreach (s.pieces[i]) begin
      rxc_entry_t e;
      e.header = s.pieces[i];
      e.not_before = edge_now;
      rxc_directed.push_back(e);
    end
    wait_cycles(40);
    // pairs of one bank, two cycles apart and then back to back
    a = null;
    b = null;
    foreach (reads[i]) for (int j = i + 1; j < reads.size(); j++)
      if (a == null && reads[i].tag % 4 == reads[j].tag % 4) begin
        a = reads[i];
        b = reads[j];
      end
    if (a == null) begin
      fail("O1: no two reads got tags of one bank");
    end else begin
      completion_stream sa = make_stream(a, a.tag, 4, 0, 1);
      completion_stream sb = make_stream(b, b.tag, 4, 0, 1);
      $display("O1: tags %0d and %0d in bank %0d", a.tag, b.tag, a.tag % 4);
      for (int i = 0; i < 4; i++) begin
        rxc_entry_t e;
        e.header = sa.pieces[i];
        e.not_before = edge_now + 4 * i;
        rxc_directed.push_back(e);
        e.header = sb.pieces[i];
        e.not_before = edge_now + 4 * i + 2;
        rxc_directed.push_back(e);
      end
    end
    wait_cycles(40);
    // the other reads interleaved, one piece of each in turn
    begin
      completion_stream others[$];
      foreach (reads[i]) if (reads[i] != a && reads[i] != b) others.push_back(make_stream(reads[i], reads[i].tag, 4, 0, 1));
      for (int j = 0; j < 4; j++)
        foreach (others[i]) begin
          rxc_entry_t e;
          e.header = others[i].pieces[j];
          e.not_before = edge_now;
          rxc_directed.push_back(e);
        end
    end
    held_streams.delete();
    cpl_hold = 0;
    drain();

    start_case("O2 1 KB read returning as 16 completions while requests take tags of its bank");
    cpl_hold = 1;
    big = send(make_tlp(FUNCTIONS - 1, UNORDERED, 0, 1, 0, 0, 256));
    wait_sent(big, 100, "O2");
    wait_cycles(4);
    held_streams.delete();
    cpl_hold = 0;
    s = make_stream(big, big.tag, 16, 0, 1);
    reads.delete();
    for (int i = 0; i < 32; i++)
      reads.push_back(send(make_tlp(i % FUNCTIONS, i % 3 ? NON_POSTED : UNORDERED, 0, 1, 0, 0, 2)));
    wait_cycles(6);
    foreach (s.pieces[i]) begin
      rxc_entry_t e;
      e.header = s.pieces[i];
      e.not_before = edge_now;
      rxc_directed.push_back(e);
    end
    drain();

    start_case("split completions with status and lower address errors");
    cpl_split_max = 6;
    cpl_error_percent = 8;
    fab_rxc_ready_percent = 70;
    traffic_read_max = 64;
    use_queues(4'b1011);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_left = 700;
    drain(6000);
    traffic_mode = TRAFFIC_NONE;
    cpl_error_percent = 0;
    fab_rxc_ready_percent = 100;
    expect_errors("completion errors");
    expect_tags_in_use(0);
    cpl_split_max = 1;

    // Thirty-two consecutive requests take eight tags in every bank. In one
    // bank the first tag gets 31 parts in a row and the other seven take
    // turns, one of them ending with a bad status and a stray behind it. Then
    // all banks mix. Every read keeps its last part until STATUS has shown
    // that no tag was freed early.
    start_case("4 KB reads answered in many parts, tags of one bank in turn and all banks mixed");
    begin
      tlp big_reads[$];
      tlp bank_reads[$];
      completion_stream runs[$];
      completion_stream mixed[$];
      bit [127:0] last_parts[$];
      bit [127:0] part;
      tlp side_reads[$];
      longint start_edge;
      int bank;
      cpl_hold = 1;
      for (int i = 0; i < 32; i++)
        big_reads.push_back(send(make_tlp(i % FUNCTIONS, i % 2 ? UNORDERED : NON_POSTED, 0, 1, 0, 0, 0)));
      foreach (big_reads[i]) wait_sent(big_reads[i], 200, "4 KB read");
      wait_cycles(4);
      held_streams.delete();
      cpl_hold = 0;
      bank = big_reads[0].tag % 4;
      foreach (big_reads[i]) if (big_reads[i].tag % 4 == bank) bank_reads.push_back(big_reads[i]);
      if (bank_reads.size() != 8)
        fail($sformatf("32 consecutive requests took %0d tags of bank %0d, expected 8", bank_reads.size(), bank));
      else begin
        $display("many parts: tags %0d, %0d, %0d and %0d to %0d in bank %0d", bank_reads[0].tag, bank_reads[1].tag,
                 bank_reads[2].tag, bank_reads[3].tag, bank_reads[7].tag, bank);
        runs.push_back(make_stream(bank_reads[0], bank_reads[0].tag, 32, 0, 1));
        for (int k = 1; k < 8; k++) runs.push_back(make_stream(bank_reads[k], bank_reads[k].tag, 8, 0, k % 2));

        // part 4 of the fourth tag ends it with a bad status
        part = runs[3].pieces[4];
        part[47:45] = 3'd1;
        runs[3].pieces[4] = part;
        while (runs[3].pieces.size() > 5) void'(runs[3].pieces.pop_back());
        runs[3].pieces.push_back(completion_header(bank_reads[3].tag, 4, 7'($urandom()), 0));

        for (int i = 0; i < 8; i++) if (i != 3) last_parts.push_back(runs[i].pieces.pop_back());
        foreach (big_reads[i]) if (big_reads[i].tag % 4 != bank) begin
          completion_stream other = make_stream(big_reads[i], big_reads[i].tag, $urandom_range(16, 4), 0,
                                                $urandom_range(1, 0));
          last_parts.push_back(other.pieces.pop_back());
          mixed.push_back(other);
        end

        // Two tags of the bank back to back, then the other six in turn. The
        // second run starts once the first tag's held word is written, so its
        // parts follow each other directly and the bad status meets the held
        // word of part 3 in the merge.
        start_edge = edge_now;
        foreach (runs[0].pieces[i]) direct_completion(runs[0].pieces[i], start_edge);
        for (int j = 0; j < 5; j++) direct_completion(runs[3].pieces.pop_front(), start_edge + 50);
        for (int j = 0; j < 5; j++)
          for (int k = 1; k < 8; k++) if (k != 3) direct_completion(runs[k].pieces.pop_front(), start_edge);
        for (int k = 1; k < 8; k++) if (runs[k].pieces.size() > 0) mixed.push_back(runs[k]);

        // every bank
        while (mixed.size() > 0) begin
          int i = $urandom_range(mixed.size() - 1, 0);
          direct_completion(mixed[i].pieces.pop_front(), start_edge);
          if (mixed[i].pieces.size() == 0) mixed.delete(i);
        end

        // Four reads whose allocations reach the banks as the six tags begin,
        // so the allocation goes first when the bank has a free edge, and the
        // held words wait.
        cpl_hold = 1;
        while (edge_now < start_edge + 46) wait_cycles(1);
        for (int i = 0; i < 4; i++)
          side_reads.push_back(send(make_tlp(i % FUNCTIONS, i % 2 ? UNORDERED : NON_POSTED, 0, 1, 0, 0, 2)));
        foreach (side_reads[i]) wait_sent(side_reads[i], 100, "read during the parts");
        wait_directed(1000, "many parts");
        expect_tags_in_use(35);
        release_all_held();

        last_parts.shuffle();
        foreach (last_parts[i]) direct_completion(last_parts[i], edge_now);
        wait_directed(200, "last parts");
      end
      drain();
      expect_tags_in_use(0);
      expect_errors("4 KB reads in many parts");
    end

    // Twelve requests of one bank are answered back to back, so its free
    // marks fill and the merge waits, while the bank takes the allocation of
    // one of four new reads. Those take tags prefetched before the burst. The
    // first request gets a part ahead of the burst and its last part behind
    // it, so a held word and the allocation take the bank's first free edges
    // and all 8 marks are in. The same twelve tags follow at once, each
    // unexpected now, some with a bad status or without data.
    start_case("twelve completions ending requests of one bank, then the same tags again");
    begin
      tlp small_reads[$];
      tlp new_reads[$];
      completion_stream burst[$];
      int burst_tags[$];
      int bank;
      int last_stray;
      cpl_hold = 1;
      for (int i = 0; i < 48; i++)
        small_reads.push_back(send(make_tlp(i % FUNCTIONS, i % 2 ? UNORDERED : NON_POSTED, 0, 1, 0, 0,
                                            $urandom_range(16, 1))));
      foreach (small_reads[i]) wait_sent(small_reads[i], 300, "read");
      wait_cycles(8);
      bank = small_reads[$].tag % 4;
      for (int i = held_streams.size() - 1; i >= 0; i--)
        if (held_streams[i].tag % 4 == bank) begin
          burst.push_front(make_stream(held_streams[i].request, held_streams[i].tag, 1, 0));
          burst_tags.push_back(held_streams[i].tag);
          held_streams.delete(i);
        end
      if (burst.size() != 12) fail($sformatf("48 consecutive requests took %0d tags of bank %0d, expected 12",
                                             burst.size(), bank));
      foreach (burst[i])
        if (burst[i].request.request_bytes() > 4) begin
          completion_stream first = make_stream(burst[i].request, burst[i].tag, 2, 0);
          burst[i] = burst[0];
          burst[0] = first;
          break;
        end
      for (int i = 0; i < 4; i++)
        new_reads.push_back(send(make_tlp(i % FUNCTIONS, i % 2 ? NON_POSTED : UNORDERED, 0, 1, 0, 0, 4)));
      foreach (burst[i]) direct_completion(burst[i].pieces.pop_front(), edge_now + 2);
      if (burst[0].pieces.size() > 0) direct_completion(burst[0].pieces.pop_front(), edge_now + 2);
      foreach (burst[i]) begin
        bit [2:0] status = i % 4 == 1 ? 3'd4 : 3'd0;
        last_stray = burst[i].tag;
        direct_completion(completion_header(last_stray, i % 4 == 2 ? 0 : $urandom_range(8, 1), 7'($urandom()),
                                            status), edge_now + 4);
      end
      foreach (new_reads[i]) wait_sent(new_reads[i], 100, "read during the burst");
      wait_directed(400, "burst");
      foreach (new_reads[i])
        foreach (burst_tags[j])
          if (new_reads[i].tag == burst_tags[j])
            fail($sformatf("bench fault: read took tag %0d of the burst before its stray", new_reads[i].tag));
      expect_tags_in_use(40);
      if (model.last_discard_tag != 10'(last_stray))
        fail($sformatf("bench fault: last discard is tag %0d, expected %0d", model.last_discard_tag, last_stray));
      expect_errors("the same tags again");
      release_all_held();
      drain();
      expect_tags_in_use(0);
    end

    // Strays to free tags of one bank keep it reading on every edge. Of four
    // consecutive reads one falls in that bank, and its two completions
    // follow its request at once, while its allocation still waits.
    start_case("completions of a read whose allocation waits behind reads of its bank");
    begin
      int bank = 1;
      int stray_tags[$];
      tlp fast_reads[$];
      cpl_hold = 1;
      for (int i = 0; i < 40; i++) begin
        stray_tags.push_back(4 * (160 + i) + bank);
        direct_completion(completion_header(stray_tags[i], $urandom_range(8, 1), 7'($urandom()), 0), edge_now + 2);
      end
      answered_fast.delete();
      answered_fast_behind.delete();
      answer_fast_bank = bank;
      answer_fast_left = 1;
      answer_fast_pieces = 2;
      for (int i = 0; i < 4; i++)
        fast_reads.push_back(send(make_tlp(i % FUNCTIONS, i % 2 ? UNORDERED : NON_POSTED, 0, 1, 0, 0, 8)));
      foreach (fast_reads[i]) wait_sent(fast_reads[i], 100, "read");
      wait_directed(200, "strays");
      answer_fast_left = 0;
      answer_fast_bank = -1;
      answer_fast_pieces = 1;
      if (answered_fast.size() != 1)
        fail($sformatf("none of four consecutive reads took a tag of bank %0d", bank));
      else if (answered_fast_behind[0] < 4)
        fail($sformatf("only %0d strays were left behind the answer of tag %0d, the bank may have written its allocation",
                       answered_fast_behind[0], answered_fast[0].tag));
      else
        $display("fast answer: tag %0d answered with %0d strays behind it", answered_fast[0].tag,
                 answered_fast_behind[0]);
      foreach (fast_reads[i])
        foreach (stray_tags[j])
          if (fast_reads[i].tag == stray_tags[j])
            fail($sformatf("bench fault: read took tag %0d of a stray", fast_reads[i].tag));
      expect_tags_in_use(3);
      expect_errors("strays ahead of a fast answer");
      release_all_held();
      drain();
      expect_tags_in_use(0);
    end
  endtask

  // Registers, weight changes in mid-traffic, L5
  task automatic test_config();
    bit [11:0] holes[$] = '{12'h004, 12'h00c, 12'h02c, 12'h030, 12'h100, 12'hffc};
    tlp held[$];
    int closed_function = FUNCTIONS - 1;
    int closed_queue = 4 * closed_function + POSTED;
    bit [9:0] bad_lengths[3] = '{10'd0, 10'd65, 10'd1023};
    for (int r = WEIGHT_REGISTERS; r < WEIGHT_SLOTS; r++) holes.push_back(ADDRESS_WEIGHT0 + 12'(4 * r));
    start_run();

    start_case("register reset values and map");
    apb_expect(ADDRESS_ID, ID_VALUE);
    apb_expect(ADDRESS_ID | 12'h003, ID_VALUE);
    for (int r = 0; r < WEIGHT_REGISTERS; r++) apb_expect(ADDRESS_WEIGHT0 + 12'(4 * r), 32'h1111_1111);
    apb_expect(ADDRESS_STATUS, 32'h3);
    apb_expect(ADDRESS_ERROR, 0);
    apb_expect(ADDRESS_ERROR_TAG, 0);
    foreach (holes[i]) begin
      bit [11:0] hole = holes[i];
      apb_expect(hole, 0, '1, 1);
      apb_write(hole, 32'hffff_ffff, 1);
      apb_expect(hole, 0, '1, 1);
    end
    for (int r = 0; r < WEIGHT_REGISTERS; r++) apb_expect(ADDRESS_WEIGHT0 + 12'(4 * r), 32'h1111_1111);
    apb_write(ADDRESS_ID, 32'h0);
    apb_expect(ADDRESS_ID, ID_VALUE);
    apb_write(ADDRESS_STATUS, 32'hffff_ffff);
    apb_write(ADDRESS_ERROR_TAG, 32'hffff_ffff);
    apb_expect(ADDRESS_ERROR_TAG, 0);
    apb_write(ADDRESS_ERROR, 32'hffff_ffff);
    apb_expect(ADDRESS_ERROR, 0);
    for (int r = 0; r < WEIGHT_REGISTERS; r++) begin
      apb_write(ADDRESS_WEIGHT0 + 12'(4 * r) + 12'(r), 32'h5a5a_a5a5 ^ 32'(r));
      apb_expect(ADDRESS_WEIGHT0 + 12'(4 * r), 32'h5a5a_a5a5 ^ 32'(r));
    end
    for (int r = 0; r < WEIGHT_REGISTERS; r++) begin
      apb_write(ADDRESS_WEIGHT0 + 12'(4 * r), 32'ha5a5_5a5a ^ 32'(r));
      apb_expect(ADDRESS_WEIGHT0 + 12'(4 * r), 32'ha5a5_5a5a ^ 32'(r));
    end
    write_weights();
    foreach (holes[i]) apb_expect(holes[i], 0, '1, 1);
    wait_image();
    apb_expect(ADDRESS_STATUS, 32'h3, 32'h07ff_ffff);

    // No handshake has carried the new value when the transfer right behind
    // the write reads STATUS.
    start_case("STATUS read in the transfer right behind a weight write");
    for (int i = 0; i < 16; i++) begin
      int r = i % WEIGHT_REGISTERS;
      bit [31:0] value;
      bit [31:0] status;
      do
        for (int k = 0; k < 8; k++) value[4*k +: 4] = 4'($urandom_range(15, 1));
      while (value == weight_register[r]);
      weight_register[r] = value;
      for (int k = 0; k < 8; k++) weight_of[8 * r + k] = value[4*k +: 4];
      apb_write(ADDRESS_WEIGHT0 + 12'(4 * r), value);
      apb_read(ADDRESS_STATUS, status, 0, 1);
      if (status[1])
        fail($sformatf("STATUS.image_current reads 1 in the transfer behind a write of %08h to WEIGHT%0d", value, r));
      apb_read(ADDRESS_STATUS, status);
      if (status[1])
        fail($sformatf("STATUS.image_current reads 1 a cycle after a write of %08h to WEIGHT%0d", value, r));
      wait_image();
    end
    for (int r = 0; r < WEIGHT_REGISTERS; r++) weight_register[r] = 32'h1111_1111;
    write_weights();
    for (int q = 0; q < QUEUES; q++) weight_of[q] = 1;
    wait_image();

    // Such a beat has no ready bit. It is offered for a while and then
    // withdrawn, which the fabric rules do not otherwise allow.
    if (FUNCTIONS < 8) begin
      start_case("beats naming functions without queues");
      expect_quiet_outputs = 1;
      for (int f = FUNCTIONS; f < 8; f++) begin
        present(make_tlp(f, f % 4, 8), 0);
        wait_cycles(30);
        offer = null;
        wait_cycles(1);
      end
      wait_cycles(60);
      expect_quiet_outputs = 0;
      check_idle();
      expect_errors("beats naming functions without queues");
    end

    start_case("payload lengths outside 1 to 64 taken as 64 DW");
    foreach (bad_lengths[i]) begin
      tlp t = make_tlp(i % FUNCTIONS, i % 2 ? UNORDERED : POSTED, 64, 1, 1);
      t.header[9:0] = bad_lengths[i];
      void'(send(t));
    end
    drain();
    expect_errors("payload lengths outside 1 to 64");

    start_case("weight changes in mid-traffic");
    use_queues(4'b1111);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_left = 1000;
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < WEIGHT_REGISTERS; r++)
        for (int k = 0; k < 8; k++) weight_register[r][4*k +: 4] = 4'($urandom_range(15, 1));
      write_weights();
      for (int q = 0; q < QUEUES; q++) begin
        weight_of[q] = weight_register[q / 8][4 * (q % 8) +: 4];
        weight_zero_edge[q] = -1;
      end
      set_weight($urandom_range(QUEUES - 1, 0), 0);
      wait_cycles(200);
    end
    for (int q = 0; q < QUEUES; q++) if (weight_of[q] == 0) set_weight(q, 1);
    drain();
    traffic_mode = TRAFFIC_NONE;
    for (int r = 0; r < WEIGHT_REGISTERS; r++) weight_register[r] = 32'h1111_1111;
    write_weights();
    for (int q = 0; q < QUEUES; q++) weight_of[q] = 1;
    wait_image();

    start_case("L5 weight 0 on a posted queue that holds entries");
    stall_channel(POSTED, FUNCTIONS - 2);
    for (int i = 0; i < 4; i++) held.push_back(send(make_tlp(closed_function, POSTED, 16)));
    foreach (held[i]) wait_taken(held[i], 100, "L5");
    set_weight(closed_queue, 0);
    wait_image();
    wait_cycles(WEIGHT_SETTLE);
    use_queues(4'b1110, ~(1 << closed_function));
    traffic_order_percent = 100;
    traffic_mode = TRAFFIC_RANDOM;
    traffic_left = 600;
    wait_cycles(100);
    release_withheld(POSTED);
    send_return(POSTED, 8, 64);
    foreach (held[i]) wait_sent(held[i], 1200, "L5 entries of a closed queue");
    drain();
    traffic_mode = TRAFFIC_NONE;
    traffic_order_percent = 30;
    set_weight(closed_queue, 1);
    wait_image();
    apb_expect(ADDRESS_STATUS, 32'h3, 32'h07ff_ffff);
  endtask

  // L2, R6 and L4 after a core reset
  task automatic test_reset_core();
    tlp open_write, after;
    bit [127:0] stale[$];
    bit [31:0] data;
    start_run();

    start_case("L2 core reset in mid-traffic");
    use_queues(4'b1111);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_left = 100000;
    cpl_hold = 1;
    wait_cycles(300);
    foreach (held_streams[i]) stale.push_back(held_streams[i].pieces[0]);
    cpl_hold = 0;
    wait_cycles($urandom_range(40, 1));
    traffic_left = 0;
    core_reset_assert();
    wait_cycles(16);
    offer_force = offer == null && !second_due;
    if (offer_force) fabric_list.push_front(make_tlp(2, POSTED, 8));
    fork
      core_reset_release();
      begin
        apb_expect(ADDRESS_ID, ID_VALUE);
        apb_expect(ADDRESS_WEIGHT0, 32'h1111_1111);
      end
    join
    wait_running();
    wait_cycles(40);
    start_case("L4 completions for tags from before the reset");
    $display("L2: %0d stale completions offered", stale.size());
    foreach (stale[i]) begin
      rxc_entry_t e;
      e.header = stale[i];
      e.not_before = edge_now;
      rxc_directed.push_back(e);
    end
    wait_cycles(40);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_left = 500;
    drain();
    traffic_mode = TRAFFIC_NONE;
    expect_errors("core reset in mid-traffic");

    start_case("R6 core reset between the two beats of a 256-byte write");
    hold_second = 1;
    open_write = send(make_tlp(FUNCTIONS - 1, POSTED, 64, 1));
    wait_taken(open_write, 60, "R6");
    wait_cycles(4);
    core_reset_assert();
    wait_cycles(16);
    core_reset_release();
    hold_second = 0;
    wait_running();
    wait_cycles(30);
    if (model.orphan_count == 0) fail("R6: the orphan second beat was not taken");
    after = send(make_tlp(FUNCTIONS - 1, POSTED, 64, 1));
    wait_sent(after, 100, "R6 next write");
    drain();
    expect_errors("orphan second beat");

    // After a core reset queue 4 takes slots 0 to 3 in turn. Lone writes fill
    // slots 0 and 1, each on the link within 10 edges of being taken (picked
    // on edge 3, at most 7 more to the link). The write in slot 2 then waits
    // behind writes of functions 0 and 2. Of the 21 data credits, the write of
    // function 0 takes 1 and leaves 20, enough for the slot-2 write in the
    // conservative form of the next cycle (17) but not for the 256-byte write
    // (32). The bypass after the pick of function 0 must not let the slot-2
    // write pass the 256-byte write.
    start_case("S30 posted write of function 1 in slot 2 behind writes of functions 0 and 2");
    core_restart();
    for (int i = 0; i < 2; i++) begin
      tlp t = send(make_tlp(1, POSTED, 8));
      wait_sent(t, 60, $sformatf("S30 lone write into slot %0d", i));
      if (t.emit_edge != 0 && t.emit_edge - t.take_edge > 10)
        fail($sformatf("S30: lone write into slot %0d on the link %0d edges after it was taken, at most 10 allowed",
                       i, t.emit_edge - t.take_edge));
    end
    drain();
    stall_channel(POSTED);
    begin
      tlp first_write, wide_write, slot_write;
      first_write = send(make_tlp(0, POSTED, 1));
      wide_write = send(make_tlp(2, POSTED, 64, 1));
      slot_write = send(make_tlp(1, POSTED, 1));
      wait_taken(slot_write, 100, "S30");
      wait_cycles(20);
      send_return(POSTED, 4, 6);
      wait_sent(first_write, 60, "S30 write of function 0");
      wait_sent(wide_write, 60, "S30 256-byte write of function 2");
      wait_sent(slot_write, 60, "S30 write in slot 2");
      if (slot_write.emit_edge != 0 && wide_write.emit_edge != 0 && slot_write.emit_index < wide_write.emit_index)
        fail("S30: the write in slot 2 passed the older 256-byte write of function 2");
      release_withheld(POSTED);
      drain();
    end
  endtask

  // APB reset in mid-traffic
  task automatic test_reset_apb();
    tlp closed;
    real near_periods[2] = '{9.4, 8.0};
    int closed_queue = 4 * (FUNCTIONS - 1) + NON_POSTED;
    start_run();

    start_case("APB reset in mid-traffic");
    set_weight(4 + NON_POSTED, 0);
    set_weight(QUEUES / 2 + NON_POSTED, 9);
    wait_image();
    begin
      rxc_entry_t e;
      e.header = completion_header(321, 2, 0, 0);
      e.not_before = edge_now;
      rxc_directed.push_back(e);
    end
    wait_cycles(300);
    apb_expect(ADDRESS_ERROR, 32'h1);
    apb_expect(ADDRESS_ERROR_TAG, 32'd321);
    use_queues(4'b1111);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_left = 1200;
    closed = make_tlp(1, NON_POSTED, 0, 1, 0, 0, 2);
    wait_cycles(200);
    fabric_list.push_back(closed);
    @(negedge clk_apb);
    apb_reset_assert();
    repeat (5) @(negedge clk_apb);
    apb_presetn = 1;
    for (int q = 0; q < QUEUES; q++) weight_of[q] = 1;
    apb_expect(ADDRESS_ID, ID_VALUE, '1, 0, 1);
    for (int r = 0; r < WEIGHT_REGISTERS; r++) apb_expect(ADDRESS_WEIGHT0 + 12'(4 * r), 32'h1111_1111);
    apb_expect(ADDRESS_ERROR, 0);
    wait_sent(closed, 1500, "queue reopened by the APB reset");
    drain();
    traffic_mode = TRAFFIC_NONE;
    wait_image();
    apb_expect(ADDRESS_STATUS, 32'h3, 32'h07ff_ffff);
    apb_expect(ADDRESS_ERROR, 0);

    start_case("S1 scan_clk at both clock roots with clk_core and clk_apb stopped");
    scan_clock_check();

    start_case("S2 payload reads on scan_clk edges with a 256-byte completion stored");
    scan_payload_check();

    // With clk_core barely the faster clock, the core's acknowledge can still
    // read 1 after an APB reset of 4 or 5 cycles has ended.
    foreach (near_periods[p]) begin
      start_case($sformatf("APB resets of 4 and 5 cycles in mid-traffic with clk_core at %0.1f ns", near_periods[p]));
      @(step_done);
      period_ns = near_periods[p];
      use_queues(4'b1111);
      traffic_mode = TRAFFIC_RANDOM;
      traffic_left = 100000;
      for (int i = 0; i < 12; i++) begin
        repeat ($urandom_range(24, 6)) @(negedge clk_apb);
        apb_reset_assert();
        repeat (4 + i % 2) @(negedge clk_apb);
        apb_presetn = 1;
        for (int q = 0; q < QUEUES; q++) weight_of[q] = 1;
        apb_expect(ADDRESS_ID, ID_VALUE, '1, 0, 1);
        apb_expect(ADDRESS_WEIGHT0 + 12'(4 * (i % WEIGHT_REGISTERS)), 32'h1111_1111);
        apb_expect(ADDRESS_ERROR, 0);
      end
      traffic_left = 0;
      drain();
      traffic_mode = TRAFFIC_NONE;
      wait_image();
      apb_expect(ADDRESS_STATUS, 32'h3, 32'h07ff_ffff);
      apb_expect(ADDRESS_ERROR, 0);
    end
    @(step_done);
    period_ns = base_period_ns;

    // The core leaves its reset while apb_presetn is low. The APB reset cuts
    // the handshake wherever it stands, so the request toggle is 1 in some of
    // the cases.
    start_case("core reset released inside an APB reset with clk_apb at 36.6 ns");
    apb_period_ns = 36.6;
    for (int i = 0; i < 12; i++) begin
      set_weight(closed_queue, 0);
      wait_image();
      repeat (i % 6) @(negedge clk_apb);
      core_reset_assert();
      wait_cycles(2 + 2 * i);
      @(posedge clk_apb);
      #1;
      apb_reset_assert();
      wait_cycles(12);
      expect_apb_quiet();
      core_reset_release();
      wait_cycles(SWEEP_EDGES + 40);
      apb_reset_release();
      wait_reset_weights($sformatf("APB reset %0d cycles into a core reset", 2 + 2 * i));
    end
    apb_period_ns = 10.0;

    // The bench can't set the request flop at power-up. It reaches the same
    // state from a running block by stopping clk_apb at some point of the
    // handshake, at either level of the request, and pulling both resets.
    start_case("power-up with clk_apb stopped while rst_core_n rises");
    for (int i = 0; i < 8; i++) begin
      set_weight(closed_queue, 0);
      wait_image();
      repeat (i) @(negedge clk_apb);
      apb_clock_on = 0;
      #20;
      apb_reset_assert();
      core_reset_assert();
      wait_cycles(16);
      expect_apb_quiet();
      core_reset_release();
      wait_cycles($urandom_range(800, 400));
      apb_clock_on = 1;
      repeat ($urandom_range(20, 4)) @(negedge clk_apb);
      apb_reset_release();
      wait_reset_weights("power-up");
    end
  endtask

  // scan_en stays 0, so the flops capture as in functional operation and
  // stitched chains would not shift. Only scan_clk runs while scan_mode is 1:
  // the registers answer on it, and the weight image it carries to the core
  // closes a ready bit. clk_apb alone must then reach nothing.
  task automatic scan_clock_check();
    int closed_queue = 4 + POSTED;
    bit [QUEUES-1:0] closed_bit = 1 << closed_queue;
    bit [31:0] scan_weights;
    int n;
    while (!(fabric_idle() && link_idle()) || fc_list.size() > 0 || fc_returns.size() > 0 ||
           fab_tx_valid || lnk_fc_valid || lnk_rxc_valid)
      wait_cycles(1);
    wait_cycles(8);
    if ((fab_tx_ready & closed_bit) == 0) fail("S1: queue not ready before scan mode");

    // functional clocks stopped low, then scan mode
    @(step_done);
    core_clock_on = 0;
    apb_clock_on = 0;
    #20;
    scan_mode = 1;
    #20;
    scan_clock_on = 1;

    // registers on scan_clk
    apb_expect(ADDRESS_ID, ID_VALUE);
    scan_weights = weight_register[0];
    scan_weights[4 * closed_queue +: 4] = 4'd0;
    apb_write(ADDRESS_WEIGHT0, scan_weights);
    apb_expect(ADDRESS_WEIGHT0, scan_weights);

    // the image reaches the core on scan_clk
    n = 0;
    while (fab_tx_ready[closed_queue] && n < 60) begin
      @(negedge scan_clk);
      n++;
    end
    if (fab_tx_ready[closed_queue])
      fail($sformatf("S1: fab_tx_ready[%0d] still 1 %0d scan_clk cycles after its weight went to 0", closed_queue, n));
    else if (fab_tx_ready != ~closed_bit)
      fail($sformatf("S1: fab_tx_ready %04h after weight 0 on queue %0d in scan mode", fab_tx_ready, closed_queue));
    else
      $display("S1: fab_tx_ready[%0d] fell %0d scan_clk cycles after the write", closed_queue, n);
    repeat (20) @(negedge scan_clk);
    apb_expect(ADDRESS_STATUS, 32'h3, 32'h3);

    // clk_apb alone in scan mode
    scan_clock_on = 0;
    #20;
    apb_clock_on = 1;
    @(negedge clk_apb);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = ADDRESS_WEIGHT0;
    apb_pwdata = weight_register[0];
    @(negedge clk_apb);
    if (apb_pready) fail("S1: clk_apb reached the registers in scan mode");
    apb_penable = 1;
    repeat (3) begin
      @(negedge clk_apb);
      if (apb_pready) fail("S1: clk_apb reached the registers in scan mode");
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;

    // back to functional mode
    apb_clock_on = 0;
    #20;
    scan_mode = 0;
    #20;
    core_clock_on = 1;
    apb_clock_on = 1;
    weight_register[0] = scan_weights;
    weight_of[closed_queue] = 0;
    weight_zero_edge[closed_queue] = edge_now;
    wait_cycles(8);
    apb_expect(ADDRESS_WEIGHT0, scan_weights);
    if (fab_tx_ready[closed_queue]) fail("S1: the weight written on scan_clk did not hold after scan mode");
    set_weight(closed_queue, 1);
    wait_image();
    for (int q = 0; q < QUEUES; q++) send(make_tlp(q / 4, q % 4, 8, 1, 1));
    drain();
  endtask

  // Takes the next edges on scan_clk instead of clk_core, with scan_en low
  // and scan_in moving.
  task automatic scan_edges(int edges);
    core_clock_on = 0;
    #20;
    scan_mode = 1;
    #20;
    scan_steps = 1;
    scan_clock_on = 1;
    repeat (edges) begin
      @(step_done);
      scan_in = 16'($urandom());
    end
    scan_clock_on = 0;
    scan_steps = 0;
    #20;
    scan_mode = 0;
    scan_in = '0;
    #20;
    core_clock_on = 1;
  endtask

  // A lone 256-byte write is picked on edge 6 after its first beat, and its
  // granules are read on edges 7 to 10. Edges 8 to 10 come from scan_clk,
  // where the payload SRAMs must stay disabled. Granule 0 then arrives
  // intact and granules 1 to 3 can't. A 256-byte completion held back on
  // credits stays in the payload buffer across the pulse and must leave
  // intact afterwards.
  task automatic scan_payload_check();
    tlp stored, lone;
    stall_channel(COMPLETION);
    stored = send(make_tlp(2, COMPLETION, 64));
    wait_taken(stored, 60, "S2 stored completion");
    wait_cycles(20);

    lone = send(make_tlp(1, POSTED, 64, 1));
    wait_taken(lone, 60, "S2 lone write");
    while (edge_now < lone.take_edge + 9) wait_cycles(1);
    lone.unread = 4'b1110;
    scan_edges(3);
    wait_sent(lone, 40, "S2 lone write");

    set_credits(COMPLETION, 256, 4096);
    send_init(COMPLETION);
    release_withheld(COMPLETION);
    wait_sent(stored, 100, "S2 stored completion");
    drain();
  endtask

  // 64-DW-class random mix
  task automatic test_random();
    for (int c = 0; c < CHANNELS; c++)
      case ($urandom_range(3, 0))
        0: set_credits(c, 0, 0, 1, 1);
        1: set_credits(c, $urandom_range(8, 1), $urandom_range(64, 16));
        2: set_credits(c, 0, $urandom_range(200, 16), 1, 0);
        default: set_credits(c, 512, 8192);
      endcase
    start_run();
    start_case("random mix");
    traffic_max_payload = 64;
    traffic_read_max = 128;
    cpl_split_max = 5;
    cpl_error_percent = 3;
    blind_percent = 5;
    fc_delay_max = 30;
    use_queues(4'b1111);
    traffic_mode = TRAFFIC_RANDOM;
    traffic_left = 1800;
    for (int i = 0; i < 6; i++) begin
      flit_ready_percent = $urandom_range(100, 40);
      fab_rxc_ready_percent = $urandom_range(100, 50);
      if (i == 3) begin
        int q = $urandom_range(QUEUES - 1, 0);
        set_weight(q, $urandom_range(15, 2));
      end
      wait_cycles(300);
    end
    flit_ready_percent = 100;
    fab_rxc_ready_percent = 100;
    drain(6000);
    traffic_mode = TRAFFIC_NONE;
    expect_errors("random mix");
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("TEST %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     begin edge_limit = 50000; test_workload(); end
      "latency":      begin edge_limit = 5000;  test_latency(); end
      "ordering":     begin edge_limit = 8000;  test_ordering(); end
      "credits":      begin edge_limit = 10000; test_credits(); end
      "tags":         begin edge_limit = 9000;  test_tags(); end
      "backpressure": begin edge_limit = 12000; test_backpressure(); end
      "completions":  begin edge_limit = 10000; test_completions(); end
      "config":       begin edge_limit = 12000; test_config(); end
      "reset_core":   begin edge_limit = 6000;  test_reset_core(); end
      "reset_apb":    begin edge_limit = 40000; test_reset_apb(); end
      "random":       begin edge_limit = 12000; test_random(); end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
