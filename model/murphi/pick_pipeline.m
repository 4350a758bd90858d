-- Scheduler pick loop, one rule firing per clk_core edge

const
  FUNCTIONS: 2;
  CHANNELS: 2;                                -- 0 posted, 1 non-posted
  QUEUES: FUNCTIONS * CHANNELS;               -- queue = CHANNELS * function + channel
  DEPTH: 2;                                   -- entries per queue
  OUTSTANDING: 3;                             -- fabric limit on allocated entries
  POSTED_MAX: FUNCTIONS * DEPTH;
  WEIGHT_MAX: 2;
  HEADER_POOL: 2;                             -- posted; non-posted has 1
  DATA_POOL: 3;
  DATA_LARGEST: 2;                            -- largest data debit, one 256-byte payload
  PACKER_SLOTS: 2;
  TAGS: 3;                                    -- bank 0 holds tags 0 and 2
  BANKS: 2;                                   -- bank = tag % BANKS
  PREFETCH: 2;
  INITS: 2;                                   -- lnk_fc inits per channel
  PASS_LIMIT: 5;
  STALL_LIMIT: 1;
  HOLD_SCAN_ALL_IN_SECOND_GROUP: true;

  POSTED: 0;
  NONPOSTED: 1;

  -- North events: none, posted enqueue (function, attributes, data need),
  -- non-posted enqueue (function, IDO), weight of a queue set to 0.
  NORTH_POSTED: 1;
  NORTH_NONPOSTED: NORTH_POSTED + FUNCTIONS * 3 * DATA_LARGEST;
  NORTH_CLOSE: NORTH_NONPOSTED + FUNCTIONS * 2;
  NORTH_EVENTS: NORTH_CLOSE + QUEUES;

  -- South events: none, credit returns, inits, packer retire, bank write.
  -- The completion that frees a tag is taken as the bank write itself.
  SOUTH_RETURN: 1;
  SOUTH_INIT: SOUTH_RETURN + 4;
  SOUTH_RETIRE: SOUTH_INIT + 4;
  SOUTH_WRITE: SOUTH_RETIRE + 1;
  SOUTH_COMPLETION: SOUTH_WRITE + BANKS;
  SOUTH_EVENTS: SOUTH_COMPLETION;

type
  queue_id: 0..QUEUES-1;
  function_t: 0..FUNCTIONS-1;
  channel_t: 0..CHANNELS-1;
  index_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  order_t: 0..POSTED_MAX;
  weight_t: 0..WEIGHT_MAX;
  tag_t: 0..TAGS-1;
  bank_t: 0..BANKS-1;
  prefetch_index_t: 0..PREFETCH-1;
  packer_index_t: 0..PACKER_SLOTS-1;

  entry_t: record
    ro: boolean;
    ido: boolean;
    need: 0..DATA_LARGEST;                    -- data credits
    mask: array [function_t] of array [index_t] of boolean;
    older: order_t;                           -- present posted TLPs that arrived first
    visible: boolean;                         -- present in the last cycle
  end;

  queue_t: record
    entry: array [index_t] of entry_t;
    base: index_t;                            -- oldest allocated slot
    allocated: count_t;
    picked: count_t;                          -- picked, slot still held for the packer
  end;

  pick_t: record
    valid: boolean;
    queue: queue_id;
    slot: index_t;
    tagged: boolean;
    tag: tag_t;
  end;

  credit_t: record
    header: 0..HEADER_POOL;
    data: 0..DATA_POOL;
    header_infinite: boolean;
    data_infinite: boolean;
  end;

  fc_kind_t: enum { FC_NONE, FC_RETURN, FC_INIT };

  fc_t: record
    kind: fc_kind_t;
    channel: channel_t;
    header: 0..HEADER_POOL;
    data: 0..DATA_POOL;
    header_infinite: boolean;
    data_infinite: boolean;
  end;

  tag_state_t: enum { TAG_FREE, TAG_PREFETCHED, TAG_PICKED, TAG_ALLOCATING, TAG_RELEASING };

  packer_slot_t: record
    tagged: boolean;
    tag: tag_t;
  end;

  bank_register_t: record
    valid: boolean;
    tag: tag_t;
  end;

  hold_t: record
    valid: boolean;
    function_id: function_t;
  end;

var
  -- QUEUES AND WEIGHTED ROUND ROBIN
  queue: array [queue_id] of queue_t;
  weight: array [queue_id] of weight_t;
  weight_count: array [queue_id] of weight_t;
  closed: boolean;                            -- a weight has been set to 0
  last_queue: queue_id;
  pick: pick_t;
  hold: array [channel_t] of hold_t;

  -- PARTNER AND PACKER CREDITS
  fc: fc_t;                                   -- lnk_fc port register
  credit: array [channel_t] of credit_t;
  early_header: array [channel_t] of 0..HEADER_POOL;
  early_data: array [channel_t] of 0..DATA_POOL;
  init_recent: array [channel_t] of boolean;
  init_count: array [channel_t] of 0..INITS;
  packer_free: 0..PACKER_SLOTS;
  early_packer_free: 0..PACKER_SLOTS;
  packer: array [packer_index_t] of packer_slot_t;
  packer_count: 0..PACKER_SLOTS;

  -- TAGS AND TRACKER BANKS
  tag_state: array [tag_t] of tag_state_t;
  prefetch: array [prefetch_index_t] of tag_t;
  prefetch_count: 0..PREFETCH;
  search_bank: bank_t;
  bank_pending: array [bank_t] of boolean;
  bank_alloc: array [bank_t] of bank_register_t;

  -- The edge is split in two firings: the block's own update, then the
  -- inputs taken on the same edge. Only the first firing is expensive.
  phase: enum { EDGE, INPUTS };
  appended: boolean;                          -- the packer took a pick on this edge

  -- CHECK COUNTERS
  passed: array [queue_id] of 0..PASS_LIMIT + 1;
  stalled: 0..STALL_LIMIT + 1;

-- QUEUE HELPERS

function queue_function(q: queue_id): function_t;
begin
  return q / CHANNELS;
end;

function queue_channel(q: queue_id): channel_t;
begin
  return q % CHANNELS;
end;

function queue_of(f: function_t; c: channel_t): queue_id;
begin
  return f * CHANNELS + c;
end;

function head_slot(q: queue_id): index_t;
begin
  return (queue[q].base + queue[q].picked) % DEPTH;
end;

function present(q: queue_id; i: index_t): boolean;
var
  offset: 0..DEPTH-1;
begin
  offset := (i + DEPTH - queue[q].base) % DEPTH;
  return offset >= queue[q].picked & offset < queue[q].allocated;
end;

function has_candidate(q: queue_id): boolean;
begin
  return queue[q].picked < queue[q].allocated & queue[q].entry[head_slot(q)].visible;
end;

function allocated_total(): 0..QUEUES * DEPTH;
var
  total: 0..QUEUES * DEPTH;
begin
  total := 0;
  for q: queue_id do
    total := total + queue[q].allocated;
  end;
  return total;
end;

function present_posted(): order_t;
var
  total: order_t;
begin
  total := 0;
  for f: function_t do
    total := total + queue[queue_of(f, POSTED)].allocated - queue[queue_of(f, POSTED)].picked;
  end;
  return total;
end;

function header_pool(c: channel_t): 1..HEADER_POOL;
begin
  return (c = POSTED ? HEADER_POOL : 1);
end;

-- ORDERING TABLE

-- RO is ignored on a non-posted request, so its IDO bit still applies.
function waits_for(c: channel_t; e: entry_t; own: function_t; g: function_t): boolean;
begin
  if c = NONPOSTED then
    return !e.ido | g = own;
  elsif e.ro then
    return false;
  elsif e.ido then
    return g = own;
  else
    return true;
  end;
end;

-- The early stage saw the mask with the last pick but one already cleared,
-- which equals the present mask of an entry that was visible. The bypass
-- covers the posted queue picked in the cycle before.
function order_pass(q: queue_id): boolean;
var
  relevant: 0..POSTED_MAX;
  blocker: function_t;
begin
  relevant := 0;
  alias e: queue[q].entry[head_slot(q)] do
    for g: function_t do
      for j: index_t do
        if e.mask[g][j] & waits_for(queue_channel(q), e, queue_function(q), g) then
          relevant := relevant + 1;
          blocker := g;
        end;
      end;
    end;
  end;
  if relevant = 0 then
    return true;
  elsif relevant = 1 then
    return pick.valid & pick.queue = queue_of(blocker, POSTED);
  else
    return false;
  end;
end;

-- PCIe rule for a TLP overtaking an older posted TLP of function g
function may_pass_posted(c: channel_t; e: entry_t; own: function_t; g: function_t): boolean;
begin
  if c = POSTED then
    return e.ro | (e.ido & own != g);
  else
    return e.ido & own != g;
  end;
end;

-- ELIGIBILITY

function credit_pass(q: queue_id): boolean;
var
  c: channel_t;
  margin_header: 0..1;
  margin_data: 0..DATA_LARGEST;
begin
  c := queue_channel(q);
  if pick.valid & queue_channel(pick.queue) = c then
    margin_header := 1;
    margin_data := DATA_LARGEST;
  else
    margin_header := 0;
    margin_data := 0;
  end;
  return (credit[c].header_infinite | early_header[c] >= 1 + margin_header)
       & (credit[c].data_infinite | early_data[c] >= queue[q].entry[head_slot(q)].need + margin_data);
end;

function packer_pass(): boolean;
begin
  if pick.valid then
    return early_packer_free >= 2;
  else
    return early_packer_free >= 1;
  end;
end;

function tag_needed(): 1..2;
begin
  if pick.valid & pick.tagged then
    return 2;
  else
    return 1;
  end;
end;

function tag_pass(q: queue_id): boolean;
begin
  if queue_channel(q) = POSTED then
    return true;
  end;
  return prefetch_count >= tag_needed()
       & !bank_pending[prefetch[tag_needed() - 1] % BANKS];
end;

function hold_pass(q: queue_id): boolean;
begin
  alias h: hold[queue_channel(q)] do
    return !h.valid | h.function_id = queue_function(q);
  end;
end;

function init_pass(q: queue_id): boolean;
var
  c: channel_t;
begin
  c := queue_channel(q);
  return !(fc.kind = FC_INIT & fc.channel = c) & !init_recent[c];
end;

function ready_except_credits(q: queue_id): boolean;
begin
  return has_candidate(q) & order_pass(q) & packer_pass() & tag_pass(q)
       & hold_pass(q) & init_pass(q);
end;

-- QUIET LINK

-- Every credit is home, the packer and the tags are idle, and no init is
-- near. A visible entry must then be picked within STALL_LIMIT cycles.
function quiet(): boolean;
begin
  for c: channel_t do
    if init_count[c] = 0 | init_recent[c] then
      return false;
    end;
    if !credit[c].header_infinite & (credit[c].header < header_pool(c) | early_header[c] < header_pool(c)) then
      return false;
    end;
    if !credit[c].data_infinite & (credit[c].data < DATA_POOL | early_data[c] < DATA_POOL) then
      return false;
    end;
  end;
  if fc.kind != FC_NONE | pick.valid | packer_free < PACKER_SLOTS | early_packer_free < PACKER_SLOTS then
    return false;
  end;
  for t: tag_t do
    if tag_state[t] != TAG_FREE & tag_state[t] != TAG_PREFETCHED then
      return false;
    end;
  end;
  return true;
end;

-- ENVIRONMENT

function south_allowed(s: 0..SOUTH_EVENTS): boolean;
var
  c: channel_t;
  header_out: -1..HEADER_POOL;                -- held by the partner, not yet returned
  data_out: -DATA_LARGEST..DATA_POOL;
begin
  if s = 0 then
    return true;
  elsif s < SOUTH_INIT then
    -- returns: posted header, posted data, posted both, non-posted header
    if s = SOUTH_RETURN + 3 then c := NONPOSTED; else c := POSTED; end;
    if init_count[c] = 0 then
      return false;
    end;
    header_out := 0;
    data_out := 0;
    if !credit[c].header_infinite then
      header_out := header_pool(c) - credit[c].header;
    end;
    if !credit[c].data_infinite then
      data_out := DATA_POOL - credit[c].data;
    end;
    if pick.valid & queue_channel(pick.queue) = c then
      -- the partner has not yet received the TLP in the pick register
      if !credit[c].header_infinite then header_out := header_out - 1; end;
      if !credit[c].data_infinite & c = POSTED then
        data_out := data_out - queue[pick.queue].entry[pick.slot].need;
      end;
    end;
    switch s - SOUTH_RETURN
    case 0: return header_out >= 1;
    case 1: return data_out >= 1;
    case 2: return header_out >= 1 & data_out >= 1;
    case 3: return header_out >= 1;
    end;
  elsif s < SOUTH_RETIRE then
    if s - SOUTH_INIT < 2 then c := POSTED; else c := NONPOSTED; end;
    return init_count[c] < INITS;
  elsif s = SOUTH_RETIRE then
    return packer_count > (appended ? 1 : 0);
  else
    return bank_alloc[s - SOUTH_WRITE].valid;
  end;
end;

function north_allowed(n: 0..NORTH_EVENTS): boolean;
var
  q: queue_id;
begin
  if n = 0 then
    return true;
  elsif n < NORTH_CLOSE then
    if n < NORTH_NONPOSTED then
      q := queue_of((n - NORTH_POSTED) / (3 * DATA_LARGEST), POSTED);
    else
      q := queue_of((n - NORTH_NONPOSTED) / 2, NONPOSTED);
    end;
    return weight[q] != 0 & queue[q].allocated < DEPTH & allocated_total() < OUTSTANDING;
  else
    return !closed & queue[n - NORTH_CLOSE].picked < queue[n - NORTH_CLOSE].allocated;
  end;
end;

-- RESET

startstate "reset"
begin
  for q: queue_id do
    undefine queue[q].entry;
    queue[q].base := 0;
    queue[q].allocated := 0;
    queue[q].picked := 0;
    weight[q] := (q = 0 ? WEIGHT_MAX : 1);
    weight_count[q] := weight[q];
    passed[q] := 0;
  end;
  closed := false;
  last_queue := QUEUES - 1;
  undefine pick;
  pick.valid := false;
  undefine fc;
  fc.kind := FC_NONE;
  for c: channel_t do
    undefine hold[c];
    hold[c].valid := false;
    credit[c].header := header_pool(c);
    credit[c].data := DATA_POOL;
    credit[c].header_infinite := false;
    credit[c].data_infinite := false;
    early_header[c] := header_pool(c);
    early_data[c] := DATA_POOL;
    init_recent[c] := false;
    init_count[c] := 1;
  end;
  packer_free := PACKER_SLOTS;
  early_packer_free := PACKER_SLOTS;
  undefine packer;
  packer_count := 0;
  for t: tag_t do
    tag_state[t] := TAG_FREE;
  end;
  undefine prefetch;
  prefetch_count := 0;
  search_bank := 0;
  for b: bank_t do
    bank_pending[b] := false;
    undefine bank_alloc[b];
    bank_alloc[b].valid := false;
  end;
  stalled := 0;
  phase := EDGE;
  appended := false;
end;

-- CLOCK EDGE

rule "clk_core edge"
  phase = EDGE
==>
var
  eligible: array [queue_id] of boolean;
  starved: array [queue_id] of boolean;     -- lacks only partner credits
  found: boolean;
  first_group: boolean;
  stopped: boolean;
  searching: boolean;
  chosen: queue_id;
  q: queue_id;
  c: channel_t;
  new_pick: pick_t;
  new_hold: array [channel_t] of hold_t;
  old_pick: pick_t;
  old_fc: fc_t;
  was_quiet: boolean;
  any_visible: boolean;
  leaving: order_t;
begin
  -- ELIGIBILITY
  for p: queue_id do
    eligible[p] := ready_except_credits(p) & credit_pass(p);
    starved[p] := ready_except_credits(p) & !credit_pass(p);
  end;

  -- WEIGHTED ROUND ROBIN
  found := false;
  first_group := false;
  for k: 1..QUEUES do
    q := (last_queue + k) % QUEUES;
    if !found & eligible[q] & weight_count[q] > 0 then
      found := true;
      first_group := true;
      chosen := q;
    end;
  end;
  for k: 1..QUEUES do
    q := (last_queue + k) % QUEUES;
    if !found & eligible[q] then
      found := true;
      chosen := q;
    end;
  end;

  -- CREDIT HOLD SEARCH
  for d: channel_t do
    new_hold[d] := hold[d];
    stopped := false;
    for k: 1..QUEUES do
      q := (last_queue + k) % QUEUES;
      if found & q = chosen then
        stopped := true;
      end;
      if !stopped & queue_channel(q) = d & starved[q]
         & (weight_count[q] > 0 | (HOLD_SCAN_ALL_IN_SECOND_GROUP & !first_group)) then
        new_hold[d].valid := true;
        new_hold[d].function_id := queue_function(q);
        stopped := true;
      end;
    end;
  end;

  -- NEW PICK
  undefine new_pick;
  new_pick.valid := found;
  if found then
    new_pick.queue := chosen;
    new_pick.slot := head_slot(chosen);
    new_pick.tagged := queue_channel(chosen) = NONPOSTED;
    if new_pick.tagged then
      new_pick.tag := prefetch[tag_needed() - 1];
    end;
  end;

  -- ORDERING AT THE PICK
  if found then
    alias e: queue[chosen].entry[new_pick.slot] do
      for g: function_t do
        for j: index_t do
          if present(queue_of(g, POSTED), j) & !(g = queue_function(chosen) & queue_channel(chosen) = POSTED)
             & queue[queue_of(g, POSTED)].entry[j].older < e.older then
            assert may_pass_posted(queue_channel(chosen), e, queue_function(chosen), g)
              "pick overtakes an older posted TLP it must not pass";
          end;
        end;
      end;
    end;
  end;

  -- CHECK COUNTERS
  was_quiet := quiet();
  any_visible := false;
  for p: queue_id do
    any_visible := any_visible | has_candidate(p);
  end;
  if !found & was_quiet & any_visible then
    stalled := stalled + 1;
  else
    stalled := 0;
  end;
  for p: queue_id do
    if found & p = chosen | queue[p].picked = queue[p].allocated then
      passed[p] := 0;
    elsif found & starved[p] & queue_channel(chosen) = queue_channel(p) & queue_channel(p) = POSTED then
      if passed[p] <= PASS_LIMIT then
        passed[p] := passed[p] + 1;
      end;
    end;
  end;

  old_pick := pick;
  old_fc := fc;
  for d: channel_t do
    early_header[d] := credit[d].header;
    early_data[d] := credit[d].data;
  end;
  early_packer_free := packer_free;

  -- MASK CLEAR FROM THE PICK REGISTER
  for p: queue_id do
    for i: index_t do
      if present(p, i) then
        queue[p].entry[i].visible := true;
        if old_pick.valid & queue_channel(old_pick.queue) = POSTED then
          queue[p].entry[i].mask[queue_function(old_pick.queue)][old_pick.slot] := false;
        end;
      end;
    end;
  end;

  -- PICK EDGE
  pick := new_pick;
if found & queue_channel(chosen) = NONPOSTED then
  -- only a posted pick needs its slot after this edge
  undefine pick.slot;
end;
  if found then
    c := queue_channel(chosen);
    alias e: queue[chosen].entry[new_pick.slot] do
      if !credit[c].header_infinite then
        assert credit[c].header >= 1 "header credits overdrawn";
        credit[c].header := credit[c].header - 1;
      end;
      if !credit[c].data_infinite then
        assert credit[c].data >= e.need "data credits overdrawn";
        credit[c].data := credit[c].data - e.need;
      end;
      if c = POSTED then
        leaving := e.older;
        for p: queue_id do
          for i: index_t do
            if present(p, i) & queue[p].entry[i].older > leaving then
              queue[p].entry[i].older := queue[p].entry[i].older - 1;
            end;
          end;
        end;
      end;

      -- a picked entry keeps only its data need, for the credit returns
      undefine e.ro;
      undefine e.ido;
      undefine e.mask;
      undefine e.older;
      undefine e.visible;
      if c = NONPOSTED then
        undefine e.need;
      end;
    end;
    queue[chosen].picked := queue[chosen].picked + 1;

    assert packer_free >= 1 "packer slots overrun";
    packer_free := packer_free - 1;

    if new_pick.tagged then
      assert tag_state[new_pick.tag] = TAG_PREFETCHED "picked tag is not prefetched";
      bank_pending[new_pick.tag % BANKS] := true;
    end;

    if first_group then
      weight_count[chosen] := weight_count[chosen] - 1;
    else
      for p: queue_id do
        weight_count[p] := weight[p];
      end;
    end;
    last_queue := chosen;
    if hold[c].valid & hold[c].function_id = queue_function(chosen) then
      new_hold[c].valid := false;
      undefine new_hold[c].function_id;
    end;
  end;

  -- PARTNER CREDIT UPDATE
  for d: channel_t do
    init_recent[d] := old_fc.kind = FC_INIT & old_fc.channel = d;
  end;
  if old_fc.kind = FC_RETURN then
    alias k: credit[old_fc.channel] do
      if !k.header_infinite then
        assert k.header + old_fc.header <= header_pool(old_fc.channel) "partner returned more header credits than it holds";
        k.header := k.header + old_fc.header;
      end;
      if !k.data_infinite then
        assert k.data + old_fc.data <= DATA_POOL "partner returned more data credits than it holds";
        k.data := k.data + old_fc.data;
      end;
    end;
  elsif old_fc.kind = FC_INIT then
    assert !(found & queue_channel(chosen) = old_fc.channel) "debit lost under an init";
    alias k: credit[old_fc.channel] do
      k.header := old_fc.header;
      k.data := old_fc.data;
      k.header_infinite := old_fc.header_infinite;
      k.data_infinite := old_fc.data_infinite;
    end;
    undefine new_hold[old_fc.channel];
    new_hold[old_fc.channel].valid := false;
    for p: queue_id do
      if queue_channel(p) = old_fc.channel then
        passed[p] := 0;
      end;
    end;
  end;
  for d: channel_t do
    hold[d] := new_hold[d];
  end;
  undefine fc;
  fc.kind := FC_NONE;

  -- TAG ALLOCATOR
  if old_pick.valid & old_pick.tagged then
    assert prefetch_count > 0 & prefetch[0] = old_pick.tag "consumed tag is not the prefetch head";
    tag_state[old_pick.tag] := TAG_PICKED;
    for i: prefetch_index_t do
      if i + 1 < prefetch_count then
        prefetch[i] := prefetch[i + 1];
      end;
    end;
    undefine prefetch[prefetch_count - 1];
    prefetch_count := prefetch_count - 1;
  end;
  if prefetch_count < PREFETCH then
    searching := true;
    for t: tag_t do
      if searching & t % BANKS = search_bank & tag_state[t] = TAG_FREE then
        searching := false;
        tag_state[t] := TAG_PREFETCHED;
        prefetch[prefetch_count] := t;
        prefetch_count := prefetch_count + 1;
      end;
    end;
    search_bank := (search_bank + 1) % BANKS;
  end;
  for t: tag_t do
    if tag_state[t] = TAG_RELEASING then
      tag_state[t] := TAG_FREE;
    end;
  end;

  -- PACKER TAKES THE PICK REGISTER
  -- The entry is freed here, earlier than the header read allows, so that
  -- slot reuse comes as soon as it possibly can.
  if old_pick.valid then
    alias r: queue[old_pick.queue] do
      assert r.picked > 0 "header read of an entry that was not picked";
      if queue_channel(old_pick.queue) = POSTED then
        undefine r.entry[r.base];
        r.base := (r.base + 1) % DEPTH;
      else
        -- non-posted slots have no identity, so these queues stay packed at 0
        for i: index_t do
          if i + 1 < r.allocated then
            r.entry[i] := r.entry[i + 1];
          end;
        end;
        undefine r.entry[r.allocated - 1];
      end;
      r.allocated := r.allocated - 1;
      r.picked := r.picked - 1;
    end;

    packer[packer_count].tagged := old_pick.tagged;
    if old_pick.tagged then
      packer[packer_count].tag := old_pick.tag;
    else
      undefine packer[packer_count].tag;
    end;
    packer_count := packer_count + 1;
  end;
  appended := old_pick.valid;
  phase := INPUTS;


end;

ruleset north: 0..NORTH_EVENTS - 1; south: 0..SOUTH_EVENTS - 1 do
  rule "inputs on the edge"
    phase = INPUTS & north_allowed(north) & south_allowed(south)
  ==>
  var
    retired: packer_slot_t;
    occupied: array [function_t] of array [index_t] of boolean;
    code: 0..NORTH_EVENTS;
    slot: index_t;
    f: function_t;
    q: queue_id;
  begin
    -- posted slots present before this edge's pick
    for g: function_t do
      for j: index_t do
        occupied[g][j] := present(queue_of(g, POSTED), j)
          | (pick.valid & pick.queue = queue_of(g, POSTED) & pick.slot = j);
      end;
    end;

    -- PACKER RETIRES ITS OLDEST SLOT
    if south = SOUTH_RETIRE then
      retired := packer[0];
      for i: packer_index_t do
        if i + 1 < packer_count then
          packer[i] := packer[i + 1];
        end;
      end;
      undefine packer[packer_count - 1];
      packer_count := packer_count - 1;
      packer_free := packer_free + 1;

      if retired.tagged then
        alias b: bank_alloc[retired.tag % BANKS] do
          assert !b.valid "bank allocation register overrun";
          b.valid := true;
          b.tag := retired.tag;
        end;
        tag_state[retired.tag] := TAG_ALLOCATING;
      end;
    end;

    -- TRACKER BANKS
    if south >= SOUTH_WRITE & south < SOUTH_COMPLETION then
      alias b: bank_alloc[south - SOUTH_WRITE] do
        assert tag_state[b.tag] = TAG_ALLOCATING "bank wrote a tag that is not being allocated";
        tag_state[b.tag] := TAG_RELEASING;
        undefine b.tag;
        b.valid := false;
      end;
      bank_pending[south - SOUTH_WRITE] := false;
    end;

    -- LNK_FC PORT REGISTER
    undefine fc;
    fc.kind := FC_NONE;
    if south >= SOUTH_RETURN & south < SOUTH_INIT then
      fc.kind := FC_RETURN;
      fc.header := 0;
      fc.data := 0;
      fc.header_infinite := false;
      fc.data_infinite := false;
      switch south - SOUTH_RETURN
      case 0: fc.channel := POSTED; fc.header := 1;
      case 1: fc.channel := POSTED; fc.data := 1;
      case 2: fc.channel := POSTED; fc.header := 1; fc.data := 1;
      case 3: fc.channel := NONPOSTED; fc.header := 1;
      end;
    elsif south >= SOUTH_INIT & south < SOUTH_RETIRE then
      -- posted: finite or infinite; non-posted: finite or header infinite
      fc.kind := FC_INIT;
      fc.header_infinite := false;
      fc.data_infinite := false;
      fc.data := DATA_POOL;
      switch south - SOUTH_INIT
      case 0, 1: fc.channel := POSTED;
      else fc.channel := NONPOSTED;
      end;
      fc.header := header_pool(fc.channel);
      if (south - SOUTH_INIT) % 2 = 1 then
        fc.header_infinite := true;
        fc.header := 0;
        if fc.channel = POSTED then
          fc.data_infinite := true;
          fc.data := 0;
        end;
      end;
      init_count[fc.channel] := init_count[fc.channel] + 1;
    end;

    -- FABRIC ENQUEUE
    if north >= NORTH_POSTED & north < NORTH_CLOSE then
      if north < NORTH_NONPOSTED then
        code := north - NORTH_POSTED;
        f := code / (3 * DATA_LARGEST);
        q := queue_of(f, POSTED);
      else
        code := north - NORTH_NONPOSTED;
        f := code / 2;
        q := queue_of(f, NONPOSTED);
      end;
      slot := (queue[q].base + queue[q].allocated) % DEPTH;
      alias e: queue[q].entry[slot] do
        if queue_channel(q) = POSTED then
          -- attributes: plain, RO, IDO
          e.ro := (code % (3 * DATA_LARGEST)) / DATA_LARGEST = 1;
          e.ido := (code % (3 * DATA_LARGEST)) / DATA_LARGEST = 2;
          e.need := code % DATA_LARGEST + 1;
        else
          e.ro := false;
          e.ido := code % 2 = 1;
          e.need := 0;
        end;
        for g: function_t do
          for j: index_t do
            e.mask[g][j] := occupied[g][j];
          end;
        end;
        e.older := present_posted();
        e.visible := false;
      end;
      queue[q].allocated := queue[q].allocated + 1;
    elsif north >= NORTH_CLOSE then
      weight[north - NORTH_CLOSE] := 0;
      closed := true;
    end;

    appended := false;
    phase := EDGE;
  end;
end;

-- PROPERTIES

-- A mask bit may outlive its posted TLP only while that TLP sits in the
-- pick register, because the register drives the clear.
function masks_exact(): boolean;
var
  older: boolean;
begin
  for p: queue_id do
    for i: index_t do
      if present(p, i) then
        alias e: queue[p].entry[i] do
          for g: function_t do
            for j: index_t do
              older := present(queue_of(g, POSTED), j)
                     & queue[queue_of(g, POSTED)].entry[j].older < e.older
                     & !(p = queue_of(g, POSTED) & i = j);
              if e.mask[g][j] & !older
                 & !(pick.valid & pick.queue = queue_of(g, POSTED) & pick.slot = j) then
                error "mask bit stands for no older queued posted TLP";
              end;
              if older & !e.mask[g][j] then
                error "mask bit cleared while its posted TLP is queued";
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function slots_balance(): boolean;
var
  in_flight: 0..PACKER_SLOTS + 1;
begin
  in_flight := packer_count;
  if pick.valid then
    in_flight := in_flight + 1;
  end;
  return packer_free + in_flight = PACKER_SLOTS;
end;

function tags_consistent(): boolean;
var
  prefetched: 0..TAGS;
begin
  prefetched := 0;
  for t: tag_t do
    if tag_state[t] = TAG_PREFETCHED then
      prefetched := prefetched + 1;
    end;
  end;
  for i: prefetch_index_t do
    if i < prefetch_count then
      if tag_state[prefetch[i]] != TAG_PREFETCHED then
        return false;
      end;
      for j: prefetch_index_t do
        if j < prefetch_count & j != i & prefetch[j] = prefetch[i] then
          return false;
        end;
      end;
    end;
  end;
  return prefetched = prefetch_count;
end;

invariant "masks match the older queued posted TLPs"
  masks_exact();

invariant "packer slots balance"
  slots_balance();

invariant "each tag is held once"
  tags_consistent();

invariant "no queue is passed for ever while it waits for partner credits"
  forall p: queue_id do passed[p] <= PASS_LIMIT end;

invariant "a quiet link picks a visible entry"
  stalled <= STALL_LIMIT;
