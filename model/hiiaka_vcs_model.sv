`timescale 1ns/1ps

package hiiaka_vcs_model_pkg;

  localparam int FUNCTIONS = 4;
  localparam int QUEUES = 4 * FUNCTIONS;
  localparam int QUEUE_LISTS = 32;                // room for 8 functions
  localparam int WEIGHT_REGISTERS = QUEUES / 8;
  localparam int WEIGHT_SLOTS = 4;                // 0x010 to 0x01C, room for 8 functions
  localparam int TAGS = 1024;
  localparam int CHANNELS = 4;
  localparam int RESERVE_GRANULES = 12;           // per channel
  localparam int SHARED_GRANULES = 16;

  // A grant counts against a debit only when it was taken at least this many
  // edges before the beat that carries the debited TLP. Port register, counter
  // update, pick and beat register each take at least one edge.
  localparam int CREDIT_LAG = 4;

  localparam int POSTED = 0;
  localparam int NON_POSTED = 1;
  localparam int COMPLETION = 2;
  localparam int UNORDERED = 3;

  localparam int ERROR_UNEXPECTED = 0;
  localparam int ERROR_PARITY = 1;
  localparam int ERROR_STATUS = 2;
  localparam int ERROR_LOWER_ADDRESS = 3;
  localparam int ERROR_FABRIC_PROTOCOL = 4;

  // TRANSACTIONS

  class tlp;
    int serial;
    int function_number;
    int channel;
    bit [127:0] header;
    bit [31:0] payload[$];
    bit [1023:0] junk;                    // fill beyond the payload
    bit [3:0] unread;                     // granules whose reads fell on scan_clk edges
    int take_index;
    longint take_edge;
    longint second_edge;                  // take edge of the second beat
    longint emit_edge;
    int emit_index;                       // place in link order
    int tag;

    function int queue();
      return 4 * function_number + channel;
    endfunction

    function bit [31:0] dw(int i);
      return header[32*i +: 32];
    endfunction

    function bit has_payload();
      return header[30];
    endfunction

    function int header_dws();
      return header[29] ? 4 : 3;
    endfunction

    function int length();
      return int'(header[9:0]);
    endfunction

    // A payload length outside 1 to 64 is taken as 64 DW.
    function bit length_bad();
      return has_payload() && (length() == 0 || length() > 64);
    endfunction

    function int payload_dws();
      if (!has_payload()) return 0;
      return length_bad() ? 64 : length();
    endfunction

    function int link_dws();
      return header_dws() + payload_dws();
    endfunction

    function int data_credits();
      return (payload_dws() + 3) / 4;
    endfunction

    function int beats();
      return payload_dws() > 32 ? 2 : 1;
    endfunction

    function int granules();
      return (payload_dws() + 15) / 16;
    endfunction

    function bit takes_tag();
      return channel == NON_POSTED || channel == UNORDERED;
    endfunction

    function bit relaxed();
      return header[13];
    endfunction

    function bit id_based();
      return header[18];
    endfunction

    function int request_bytes();
      return length() == 0 ? 4096 : 4 * length();
    endfunction

    function bit [6:0] lower_address();
      bit [31:0] word;
      word = header_dws() == 4 ? dw(3) : dw(2);
      return {word[6:2], 2'b00};
    endfunction

    function bit [9:0] fabric_tag();
      return header[41:32];
    endfunction

    function bit [1023:0] beat_data(int beat);
      bit [1023:0] data;
      data = junk;
      for (int j = 0; j < 32; j++)
        if (32 * beat + j < payload.size()) data[32*j +: 32] = payload[32*beat + j];
      return data;
    endfunction

    function string describe();
      return $sformatf("serial %0d f%0d ch%0d type %02h len %0d ro %0d ido %0d",
                       serial, function_number, channel, header[31:24], length(),
                       relaxed(), id_based());
    endfunction
  endclass

  class north_completion;
    bit [2:0] function_number;
    bit [127:0] header;
    bit last;
    bit error;
    longint link_edge;
  endclass

  class credit_grant;
    longint edge_taken;
    int channel;
    bit init;
    int header;
    int data;
    bit header_infinite;
    bit data_infinite;
    int carried_header;                   // init only: picks before it that reach the link after it
    int carried_data;
  endclass

  // SCOREBOARD

  class hiiaka_vcs_model;
    longint now;
    int error_count;
    int error_limit = 30;

    // ingress
    // Sized for 8 functions, of which only the first QUEUES lists are used.
    // On an array of queues whose size is not a power of two, Verilator 5.046
    // runs a method call on an empty temporary queue and then writes that over
    // the element, so every push leaves a single entry.
    tlp queue[QUEUE_LISTS][$];
    tlp pending_second[QUEUES];
    bit discard_orphans[QUEUES];
    tlp by_serial[int];
    int take_count;
    int orphan_count;

    // egress
    int emit_count;
    int emit_count_queue[QUEUES];

    // partner credits
    longint granted_header[CHANNELS];
    longint granted_data[CHANNELS];
    longint debit_header[CHANNELS];
    longint debit_data[CHANNELS];
    bit infinite_header[CHANNELS];
    bit infinite_data[CHANNELS];
    credit_grant grants[$];

    // tracker
    bit tag_busy[TAGS];
    bit [2:0] entry_function[TAGS];
    bit [9:0] entry_fabric_tag[TAGS];
    int entry_remaining[TAGS];
    bit [6:0] entry_lower[TAGS];
    tlp entry_request[TAGS];
    int tags_outstanding;
    int tags_outstanding_peak;

    // completions north
    north_completion north[$];
    int completions_in;
    int completions_out;
    int discarded;

    // registers
    bit [4:0] error_expected;
    bit [9:0] last_discard_tag;
    bit discard_since_core_reset;

    function new();
      reset_core();
      error_expected = 0;
      last_discard_tag = 0;
    endfunction

    function void fail(string message);
      error_count++;
      $display("BENCH ERROR edge %0d: %s", now, message);
    endfunction

    // RESET

    function void reset_core();
      for (int q = 0; q < QUEUES; q++) begin
        queue[q].delete();
        pending_second[q] = null;
        discard_orphans[q] = 1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        granted_header[c] = 0;
        granted_data[c] = 0;
        debit_header[c] = 0;
        debit_data[c] = 0;
        infinite_header[c] = 0;
        infinite_data[c] = 0;
      end
      grants.delete();
      by_serial.delete();
      for (int t = 0; t < TAGS; t++) begin
        tag_busy[t] = 0;
        entry_request[t] = null;
      end
      tags_outstanding = 0;
      north.delete();
      discard_since_core_reset = 0;
    endfunction

    function void reset_apb();
      error_expected = 0;
      last_discard_tag = 0;
    endfunction

    // INGRESS

    // Returns the TLP that the beat completes, or null.
    function tlp take_beat(tlp offered, bit first, bit last, bit [1023:0] data, longint edge_taken);
      int q;
      tlp t;
      q = offered.queue();
      if (!first) begin
        if (pending_second[q] == null) begin
          if (!discard_orphans[q])
            fail($sformatf("queue %0d took a second beat with no TLP open", q));
          orphan_count++;
          error_expected[ERROR_FABRIC_PROTOCOL] = 1;
          return null;
        end
        t = pending_second[q];
        pending_second[q] = null;
        t.second_edge = edge_taken;
        for (int j = 0; j < 32 && t.payload.size() > 32 + j; j++)
          if (data[32*j +: 32] !== t.payload[32 + j])
            fail($sformatf("bench fault: second beat of %s differs", t.describe()));
        return t;
      end

      if (pending_second[q] != null)
        fail($sformatf("queue %0d took a first beat while %s waits for its second", q,
                       pending_second[q].describe()));
      discard_orphans[q] = 0;
      t = offered;
      if (t.length_bad()) error_expected[ERROR_FABRIC_PROTOCOL] = 1;
      t.take_index = take_count++;
      t.take_edge = edge_taken;
      queue[q].push_back(t);
      by_serial[t.serial & 16'hffff] = t;
      if (t.beats() == 2) begin
        pending_second[q] = t;
        if (last) error_expected[ERROR_FABRIC_PROTOCOL] = 1;
        return null;
      end
      if (!last) error_expected[ERROR_FABRIC_PROTOCOL] = 1;
      return t;
    endfunction

    function int queued_total();
      int n = 0;
      for (int q = 0; q < QUEUES; q++) n += queue[q].size();
      return n;
    endfunction

    function int queued_tagged();
      int n = 0;
      for (int q = 0; q < QUEUES; q++)
        for (int i = 0; i < queue[q].size(); i++) if (queue[q][i].takes_tag()) n++;
      return n;
    endfunction

    // GRANULE CLAIMS

    // A claim ends when the packer returns the granule, before its TLP leaves
    // the link. The granules of the TLPs still queued are therefore an upper
    // bound on a channel's claims, and equal them while nothing of the
    // channel has been picked.
    function int queued_granules(int channel);
      int n = 0;
      for (int f = 0; f < FUNCTIONS; f++)
        for (int i = 0; i < queue[4 * f + channel].size(); i++) n += queue[4 * f + channel][i].granules();
      return n;
    endfunction

    function bit claim_allowed(int channel, int granules);
      int used[CHANNELS];
      for (int c = 0; c < CHANNELS; c++) used[c] = queued_granules(c);
      return claim_fits(used, channel, granules);
    endfunction

    // rule on given claims
    function bit claim_fits(int used[CHANNELS], int channel, int granules);
      int beyond = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        int claimed = used[c] + (c == channel ? granules : 0);
        if (claimed > RESERVE_GRANULES) beyond += claimed - RESERVE_GRANULES;
      end
      return beyond <= SHARED_GRANULES;
    endfunction

    // CREDITS

    function void grant(credit_grant g);
      grants.push_back(g);
    endfunction

    function void mature(longint up_to);
      while (grants.size() > 0 && grants[0].edge_taken <= up_to) begin
        credit_grant g = grants.pop_front();
        if (g.init) begin
          granted_header[g.channel] = g.header;
          granted_data[g.channel] = g.data;
          debit_header[g.channel] = -g.carried_header;
          debit_data[g.channel] = -g.carried_data;
          infinite_header[g.channel] = g.header_infinite;
          infinite_data[g.channel] = g.data_infinite;
        end else begin
          granted_header[g.channel] += g.header;
          granted_data[g.channel] += g.data;
        end
      end
    endfunction

    // EGRESS

    // Checks one TLP parsed from the flits. Returns the matching TLP or null.
    function tlp emit(bit [31:0] dws[$], longint first_byte_edge);
      int serial;
      int q;
      tlp t;
      bit [31:0] expect_dw;
      bit [9:0] link_tag;
      bit [3:0] stale = 0;

      serial = int'(dws[1][31:16]);
      if (!by_serial.exists(serial)) begin
        fail($sformatf("link carried a TLP that was never taken or was sent twice (DW0 %08h DW1 %08h, %0d DW)",
                       dws[0], dws[1], dws.size()));
        return null;
      end
      t = by_serial[serial];
      q = t.queue();
      by_serial.delete(serial);

      if (queue[q].size() == 0 || queue[q][0] != t) begin
        fail($sformatf("%s left queue %0d out of order (head is %s)", t.describe(), q,
                       queue[q].size() ? queue[q][0].describe() : "none"));
        for (int i = 0; i < queue[q].size(); i++)
          if (queue[q][i] == t) begin
            queue[q].delete(i);
            break;
          end
      end else begin
        void'(queue[q].pop_front());
      end
      if (pending_second[q] == t)
        fail($sformatf("%s left before its second beat was taken", t.describe()));

      // content
      if (dws.size() != t.link_dws())
        fail($sformatf("%s has %0d DW on the link, expected %0d", t.describe(), dws.size(), t.link_dws()));
      link_tag = dws[1][9:0];
      for (int i = 0; i < dws.size() && i < t.link_dws(); i++) begin
        int granule = (i - t.header_dws()) / 16;
        if (i < t.header_dws()) begin
          expect_dw = t.dw(i);
          if (i == 1 && t.takes_tag()) expect_dw[9:0] = link_tag;
        end else begin
          expect_dw = t.payload[i - t.header_dws()];
          if (t.unread[granule]) begin
            if (dws[i] !== expect_dw) stale[granule] = 1;
            continue;
          end
        end
        if (dws[i] !== expect_dw) begin
          fail($sformatf("%s DW %0d is %08h on the link, expected %08h", t.describe(), i, dws[i], expect_dw));
          stale = '1;
          break;
        end
      end

      // A disabled SRAM returns no data, so a granule whose read fell on a
      // scan_clk edge can't arrive as the fabric sent it.
      for (int g = 0; g < 4; g++)
        if (t.unread[g] && !stale[g])
          fail($sformatf("%s granule %0d read on a scan_clk edge arrived intact, so its SRAM was read in scan mode",
                         t.describe(), g));

      check_ordering(t);
      check_credits(t, first_byte_edge);
      if (t.takes_tag()) allocate(t, link_tag);

      t.emit_edge = first_byte_edge;
      t.emit_index = emit_count;
      t.tag = link_tag;
      emit_count++;
      emit_count_queue[q]++;
      return t;
    endfunction

    function bit waits_for_function(tlp t, int g);
      if (t.channel == UNORDERED) return 0;
      if (t.channel != NON_POSTED && t.relaxed()) return 0;
      if (t.id_based()) return g == t.function_number;
      return 1;
    endfunction

    function void check_ordering(tlp t);
      for (int g = 0; g < FUNCTIONS; g++) begin
        tlp older;
        if (!waits_for_function(t, g)) continue;
        if (queue[4 * g + POSTED].size() == 0) continue;
        older = queue[4 * g + POSTED][0];
        if (older.take_index < t.take_index)
          fail($sformatf("%s passed the older posted %s", t.describe(), older.describe()));
      end
    endfunction

    function void check_credits(tlp t, longint first_byte_edge);
      int c = t.channel;
      mature(first_byte_edge - CREDIT_LAG);
      if (!infinite_header[c]) begin
        debit_header[c] += 1;
        if (debit_header[c] > granted_header[c])
          fail($sformatf("%s overdraws channel %0d header credits (%0d used, %0d granted)",
                         t.describe(), c, debit_header[c], granted_header[c]));
      end
      if (!infinite_data[c]) begin
        debit_data[c] += t.data_credits();
        if (debit_data[c] > granted_data[c])
          fail($sformatf("%s overdraws channel %0d data credits (%0d used, %0d granted)",
                         t.describe(), c, debit_data[c], granted_data[c]));
      end
    endfunction

    // TRACKER

    function void allocate(tlp t, bit [9:0] tag);
      if (tag_busy[tag]) begin
        fail($sformatf("%s got tag %0d, which %s still holds", t.describe(), tag,
                       entry_request[tag] != null ? entry_request[tag].describe() : "a request"));
      end else begin
        tags_outstanding++;
      end
      if (tags_outstanding > TAGS) fail("more than 1024 tags outstanding");
      if (tags_outstanding > tags_outstanding_peak) tags_outstanding_peak = tags_outstanding;
      tag_busy[tag] = 1;
      entry_function[tag] = 3'(t.function_number);
      entry_fabric_tag[tag] = t.fabric_tag();
      entry_remaining[tag] = t.request_bytes();
      entry_lower[tag] = t.lower_address();
      entry_request[tag] = t;
    endfunction

    function void release_tag(int tag);
      tag_busy[tag] = 0;
      entry_request[tag] = null;
      tags_outstanding--;
    endfunction

    // A completion taken on lnk_rxc. Returns 1 when it ends its request.
    function bit completion_in(bit [127:0] header, longint edge_taken);
      bit [9:0] tag;
      bit [2:0] status;
      bit with_payload;
      int bytes;
      bit [6:0] lower;
      north_completion n;

      tag = header[81:72];
      status = header[47:45];
      with_payload = header[30];
      bytes = 4 * int'(header[9:0]);
      lower = header[70:64];
      completions_in++;

      if (!tag_busy[tag]) begin
        error_expected[ERROR_UNEXPECTED] = 1;
        last_discard_tag = tag;
        discard_since_core_reset = 1;
        discarded++;
        return 0;
      end

      n = new();
      n.function_number = entry_function[tag];
      n.header = header;
      n.header[81:72] = entry_fabric_tag[tag];
      n.link_edge = edge_taken;
      if (status != 0) begin
        n.last = 1;
        n.error = 1;
        error_expected[ERROR_STATUS] = 1;
      end else if (with_payload && lower != entry_lower[tag]) begin
        n.last = 1;
        n.error = 1;
        error_expected[ERROR_LOWER_ADDRESS] = 1;
      end else if (with_payload) begin
        n.error = 0;
        if (bytes >= entry_remaining[tag]) begin
          n.last = 1;
        end else begin
          n.last = 0;
          entry_remaining[tag] -= bytes;
          entry_lower[tag] = 7'((int'(entry_lower[tag]) + bytes) % 128);
        end
      end else begin
        n.last = 1;
        n.error = 0;
      end
      if (n.last) release_tag(tag);
      north.push_back(n);
      return n.last;
    endfunction

    // A completion taken on fab_rxc. Returns the matching prediction.
    function north_completion completion_out(bit [2:0] function_number, bit [127:0] header,
                                             bit last, bit error);
      north_completion n;
      completions_out++;
      if (north.size() == 0) begin
        fail($sformatf("fab_rxc sent a completion that was not expected (tag %0d, function %0d)",
                       header[81:72], function_number));
        return null;
      end
      n = north.pop_front();
      if (function_number !== n.function_number || header !== n.header || last !== n.last ||
          error !== n.error)
        fail($sformatf("fab_rxc function %0d last %0d error %0d header %032h, expected function %0d last %0d error %0d header %032h",
                       function_number, last, error, header, n.function_number, n.last, n.error,
                       n.header));
      return n;
    endfunction

  endclass

endpackage
