-- Ordering of the scheduler's ordered channel, TLPs from fabric to link

const
  FUNCTIONS: 2;
  DEPTH: 2;                                   -- entries per queue
  LINK_DEPTH: 1;
  OUTSTANDING: 4;                             -- fabric limit on TLPs in the block
  POSTED_MAX: FUNCTIONS * DEPTH + LINK_DEPTH; -- posted TLPs in flight at most

type
  function_t: scalarset(FUNCTIONS);
  channel_t: enum { POSTED, NONPOSTED, COMPLETION };
  index_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  order_t: 0..POSTED_MAX;
  link_index_t: 0..LINK_DEPTH-1;

  -- older is the number of undelivered posted TLPs that arrived before this
  -- one. Posted TLPs so carry distinct values, their arrival rank.
  tlp_t: record
    channel: channel_t;
    function_id: function_t;
    ro: boolean;
    ido: boolean;
    older: order_t;
  end;

  posted_mask_t: array [function_t] of array [index_t] of boolean;

  entry_t: record
    tlp: tlp_t;
    mask: posted_mask_t;
  end;

  queue_t: record
    entry: array [index_t] of entry_t;
    head: index_t;
    count: count_t;
  end;

var
  queue: array [function_t] of array [channel_t] of queue_t;
  link: array [link_index_t] of tlp_t;
  link_count: 0..LINK_DEPTH;
  undelivered_posted: order_t;
  queued: 0..FUNCTIONS * 3 * DEPTH;

-- QUEUE HELPERS

function occupied(f: function_t; ch: channel_t; i: index_t): boolean;
begin
  return (i + DEPTH - queue[f][ch].head) % DEPTH < queue[f][ch].count;
end;

-- Posted entry (g, j) arrived before a TLP that saw `older` posted TLPs
function posted_is_older(g: function_t; j: index_t; older: order_t): boolean;
begin
  return occupied(g, POSTED, j) & queue[g][POSTED].entry[j].tlp.older < older;
end;

-- ORDERING TABLE

-- Whether a candidate waits for older posted TLPs of function g. RO is
-- ignored on a non-posted request, so its IDO bit still applies.
function waits_for(t: tlp_t; g: function_t): boolean;
begin
  if t.channel = NONPOSTED then
    return !t.ido | g = t.function_id;
  elsif t.ro then
    return false;
  elsif t.ido then
    return g = t.function_id;
  else
    return true;
  end;
end;

function head_eligible(f: function_t; ch: channel_t): boolean;
begin
  if queue[f][ch].count = 0 then
    return false;
  end;
  alias e: queue[f][ch].entry[queue[f][ch].head] do
    for g: function_t do
      for j: index_t do
        if e.mask[g][j] & waits_for(e.tlp, g) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- RO with IDO acts as RO, and RO on a non-posted request is ignored, so
-- those TLPs repeat others. The reset state checks this once.
function distinct_attributes(ch: channel_t; ro: boolean; ido: boolean): boolean;
begin
  if ch = NONPOSTED then
    return !ro;
  else
    return !(ro & ido);
  end;
end;

-- PCIe rule for a TLP b overtaking an older posted TLP a
function may_pass_posted(b: tlp_t; a: tlp_t): boolean;
begin
  if b.channel = POSTED & b.function_id = a.function_id & !b.ro then
    return false;
  end;
  switch b.channel
  case POSTED, COMPLETION:
    return b.ro | (b.ido & b.function_id != a.function_id);
  case NONPOSTED:
    return b.ido & b.function_id != a.function_id;
  end;
end;

-- RECEIVER

-- Posted TLPs of one queue must also arrive in queue order, RO or not.
procedure receive(t: tlp_t);
begin
  switch t.channel
  case POSTED, NONPOSTED, COMPLETION:
  else
    error "unexpected TLP on the link";
  end;
  if t.channel = POSTED then
    assert undelivered_posted > 0 "posted TLP received with none outstanding";
  end;

  for g: function_t do
    for j: index_t do
      if posted_is_older(g, j, t.older) then
        assert may_pass_posted(t, queue[g][POSTED].entry[j].tlp) "TLP overtook an older posted TLP";
        assert !(t.channel = POSTED & t.function_id = g) "posted TLP overtook its own queue";
      end;
    end;
  end;
  for l: link_index_t do
    if l < link_count & link[l].channel = POSTED & link[l].older < t.older then
      assert may_pass_posted(t, link[l]) "TLP overtook an older posted TLP on the link";
    end;
  end;
end;

-- Counts above a delivered posted TLP drop by one.
procedure retire_posted(gone: order_t);
begin
  for g: function_t do
    for ch: channel_t do
      for i: index_t do
        if occupied(g, ch, i) & queue[g][ch].entry[i].tlp.older > gone then
          queue[g][ch].entry[i].tlp.older := queue[g][ch].entry[i].tlp.older - 1;
        end;
      end;
    end;
  end;
  for l: link_index_t do
    if l < link_count & link[l].older > gone then
      link[l].older := link[l].older - 1;
    end;
  end;
  undelivered_posted := undelivered_posted - 1;
end;

-- RULES

startstate "reset"
begin
  for f: function_t do
    for ch: channel_t do
      undefine queue[f][ch].entry;
      queue[f][ch].head := 0;
      queue[f][ch].count := 0;
    end;
  end;
  undefine link;
  link_count := 0;
  undelivered_posted := 0;
  queued := 0;
end;

ruleset f: function_t; ch: channel_t; ro: boolean; ido: boolean do
  rule "fabric enqueues"
    queue[f][ch].count < DEPTH & queued < OUTSTANDING & distinct_attributes(ch, ro, ido)
  ==>
  var
    tail: index_t;
  begin
    alias q: queue[f][ch] do
      tail := (q.head + q.count) % DEPTH;
      alias e: q.entry[tail] do
        e.tlp.channel := ch;
        e.tlp.function_id := f;
        e.tlp.ro := ro;
        e.tlp.ido := ido;
        e.tlp.older := undelivered_posted;
        for g: function_t do
          for j: index_t do
            e.mask[g][j] := occupied(g, POSTED, j);
          end;
        end;
      end;
      q.count := q.count + 1;
    end;
    queued := queued + 1;
    if ch = POSTED then
      undelivered_posted := undelivered_posted + 1;
    end;
  end;
end;

ruleset f: function_t; ch: channel_t do
  rule "scheduler picks a head"
    head_eligible(f, ch) & link_count < LINK_DEPTH
  ==>
  var
    picked: index_t;
  begin
    alias q: queue[f][ch] do
      picked := q.head;
      link[link_count] := q.entry[picked].tlp;
      link_count := link_count + 1;

      if ch = POSTED then
        for g: function_t do
          for c: channel_t do
            for i: index_t do
              if occupied(g, c, i) then
                queue[g][c].entry[i].mask[f][picked] := false;
              end;
            end;
          end;
        end;
        undefine q.entry[picked];
        q.head := (picked + 1) % DEPTH;
      else
        -- only posted slots have an identity, so these queues stay packed at 0
        for i: index_t do
          if i < DEPTH - 1 then
            q.entry[i] := q.entry[i + 1];
          end;
        end;
        undefine q.entry[DEPTH - 1];
      end;
      q.count := q.count - 1;
    end;
    queued := queued - 1;
  end;
end;

rule "link delivers"
  link_count > 0
==>
var
  t: tlp_t;
begin
  t := link[0];
  receive(t);

  for l: link_index_t do
    if l < LINK_DEPTH - 1 then
      link[l] := link[l + 1];
    end;
  end;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;

  if t.channel = POSTED then
    retire_posted(t.older);
  end;
end;

-- PROPERTIES

function masks_exact(): boolean;
begin
  for f: function_t do
    for ch: channel_t do
      for i: index_t do
        if occupied(f, ch, i) then
          alias e: queue[f][ch].entry[i] do
            for g: function_t do
              for j: index_t do
                if e.mask[g][j] & !posted_is_older(g, j, e.tlp.older) then
                  error "mask bit stands for no older queued posted TLP";
                end;
                if posted_is_older(g, j, e.tlp.older) & !e.mask[g][j] then
                  error "mask bit cleared while its posted TLP is queued";
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function posted_ranks_distinct(): boolean;
var
  seen: array [order_t] of boolean;
begin
  for r: order_t do
    seen[r] := false;
  end;
  for f: function_t do
    for i: index_t do
      if occupied(f, POSTED, i) then
        alias r: queue[f][POSTED].entry[i].tlp.older do
          if seen[r] | r >= undelivered_posted then
            return false;
          end;
          seen[r] := true;
        end;
      end;
    end;
  end;
  for l: link_index_t do
    if l < link_count & link[l].channel = POSTED then
      if seen[link[l].older] | link[l].older >= undelivered_posted then
        return false;
      end;
      seen[link[l].older] := true;
    end;
  end;
  return true;
end;


function any_eligible(): boolean;
begin
  for f: function_t do
    for ch: channel_t do
      if head_eligible(f, ch) then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "masks match the older queued posted TLPs"
  masks_exact();

invariant "posted arrival ranks are distinct"
  posted_ranks_distinct();

invariant "some head is eligible while TLPs are queued"
  queued > 0 -> any_eligible();
