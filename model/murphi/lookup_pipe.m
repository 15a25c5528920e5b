-- ===========================================================================
-- lookup_pipe.m : tile table lookup pipeline, cycle by cycle
-- ===========================================================================

-- Sizes
const
  SLOTS    : 3;
  KEYS     : 4;
  HOLDERS  : 2;
  LOOKUPS  : 3;

-- Variants: a slot named by stage 2 or 3 is not allocated, and a hit on
-- it stalls
  SKIP_BUSY_SLOT  : true;
  STALL_BUSY_HIT  : true;

-- Intake lookup of window 4: hits only, a miss drops every hold of its
-- tracker. It starts once the request two before (same tracker) is released
-- and the pipeline is idle, since the table treats every lookup as the
-- intake's while it runs.
  INTAKE_LOOKUP     : true;
  WAIT_TRACKER_FREE : true;
  WAIT_PIPE_IDLE    : true;

type
  Slot    : 0..SLOTS-1;
  Key     : scalarset(KEYS);
  Holder  : 0..HOLDERS-1;
  Pick    : 0..HOLDERS;
  Lookup  : 0..LOOKUPS-1;
  Span    : 1..LOOKUPS;
  Count   : 0..HOLDERS;

  Entry : record
    valid : boolean;
    key   : Key;
    count : Count;
  end;

  Stage : record
    busy   : boolean;
    key    : Key;
    slot   : Slot;
    alloc  : boolean;
    inc    : 0..1;
    holder : Holder;
    look   : boolean;
    miss   : boolean;
  end;

  -- request being fed into stage 1
  Feed : record
    busy   : boolean;
    tiles  : Span;
    key    : array [Lookup] of Key;
    next   : 0..LOOKUPS;
    holder : Holder;
    look   : boolean;
  end;

  Request : record
    busy     : boolean;
    complete : boolean;
    owed     : 0..LOOKUPS;
    held     : array [Slot] of boolean;
    tile     : array [Slot] of Key;
  end;

var
  table      : array [Slot] of Entry;
  last_alloc : Slot;
  s1         : Stage;
  s2         : Stage;
  s3         : Stage;
  feed       : Feed;
  requests   : array [Holder] of Request;
  probing    : boolean;
  probe      : Request;
  probe_by   : Holder;
  probe_miss : boolean;


-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function in_flight(s : Slot) : boolean;
begin
  return (s2.busy & s2.slot = s) | (s3.busy & s3.slot = s);
end;

function key_written(k : Key) : boolean;
begin
  return (s2.busy & s2.key = k) | (s3.busy & s3.key = k);
end;

-- holder bit of tracker h on slot s
function bit_set(h : Holder; s : Slot) : boolean;
begin
  return (requests[h].busy & requests[h].held[s])
         | (probing & probe_by = h & probe.held[s]);
end;

function holders_of(s : Slot) : Count;
var n : Count;
begin
  n := 0;
  for h : Holder do
    if bit_set(h, s) then n := n + 1; end;
  end;
  return n;
end;

procedure clear_probe();
begin
  undefine probe;
  probe.busy     := false;
  probe.complete := false;
  probe.owed     := 0;
  for s : Slot do probe.held[s] := false; end;
  probe_by   := 0;
  probe_miss := false;
end;

procedure clear_stage(var st : Stage);
begin
  undefine st;
  st.busy := false;
end;


-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate
begin
  for s : Slot do
    table[s].valid := false;
    undefine table[s].key;
    table[s].count := 0;
  end;
  last_alloc := SLOTS-1;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  undefine feed;
  feed.busy := false;
  for h : Holder do
    undefine requests[h];
    requests[h].busy := false;
  end;
  probing := false;
  clear_probe();
end;


-- ---------------------------------------------------------------------------
-- Request arrival, 1 to 3 lookups, duplicates allowed
-- ---------------------------------------------------------------------------

ruleset h : Holder; n : Span; k0 : Key; k1 : Key; k2 : Key do
  rule "request arrives"
    !feed.busy & !requests[h].busy & !probing
    & (n >= 2 | k1 = k0) & (n >= 3 | k2 = k0)
  ==> begin
    feed.busy   := true;
    feed.tiles  := n;
    feed.key[0] := k0;
    if n >= 2 then feed.key[1] := k1; end;
    if n >= 3 then feed.key[2] := k2; end;
    feed.next   := 0;
    feed.holder := h;
    feed.look   := false;
    requests[h].busy     := true;
    requests[h].complete := false;
    requests[h].owed     := n;
    for s : Slot do requests[h].held[s] := false; end;
  end;
end;


-- ---------------------------------------------------------------------------
-- Intake lookup on tracker h, the next one after the newest request
-- ---------------------------------------------------------------------------

ruleset h : Holder; n : Span; k0 : Key; k1 : Key; k2 : Key do
  rule "intake lookup starts"
    INTAKE_LOOKUP & !probing & !feed.busy
    & (!WAIT_TRACKER_FREE | !requests[h].busy)
    & (!WAIT_PIPE_IDLE | (!s1.busy & !s2.busy & !s3.busy))
    & (n >= 2 | k1 = k0) & (n >= 3 | k2 = k0)
  ==> begin
    feed.busy   := true;
    feed.tiles  := n;
    feed.key[0] := k0;
    if n >= 2 then feed.key[1] := k1; end;
    if n >= 3 then feed.key[2] := k2; end;
    feed.next   := 0;
    feed.holder := h;
    feed.look   := true;
    probing        := true;
    probe_by       := h;
    probe_miss     := false;
    probe.busy     := true;
    probe.complete := false;
    probe.owed     := n;
    for s : Slot do probe.held[s] := false; end;
  end;
end;


-- ---------------------------------------------------------------------------
-- Clock: every stage moves at once; rel names the request released this cycle
-- ---------------------------------------------------------------------------

ruleset rel : Pick do
  rule "clock"
    rel = HOLDERS
    | (requests[rel].busy & requests[rel].complete)
  ==>
  var
    stall  : boolean;
    hit    : boolean;
    found  : boolean;
    s      : Slot;
    t      : Slot;
    n1     : Stage;
    h      : Holder;
    delta  : array [Slot] of -3..2;
  begin
    for c : Slot do delta[c] := 0; end;

    -- stage 1 decision, from the table as registered (no bypass)
    clear_stage(n1);
    stall := false;
    if s1.busy then
      if key_written(s1.key) then
        stall := true;
      else
        hit := false;
        for c : Slot do
          if table[c].valid & table[c].key = s1.key then
            hit := true;
            s := c;
          end;
        end;
        if hit & STALL_BUSY_HIT & in_flight(s) then
          -- the slot is being given to another key
          stall := true;
        elsif hit then
          n1 := s1;
          n1.slot  := s;
          n1.alloc := false;
          n1.miss  := false;
          n1.inc   := (bit_set(s1.holder, s) ? 0 : 1);
        elsif probing then
          -- the table takes every lookup as the intake's while it runs
          n1 := s1;
          n1.slot  := 0;
          n1.alloc := false;
          n1.miss  := true;
          n1.inc   := 0;
        else
          found := false;
          t := last_alloc;
          for step : 1..SLOTS do
            if !found then
              t := (t + 1) % SLOTS;
              if table[t].count = 0 & (!SKIP_BUSY_SLOT | !in_flight(t)) then
                found := true;
                s := t;
              end;
            end;
          end;
          if found then
            assert holders_of(s) = 0 "allocation of a held slot";
            assert !in_flight(s) "allocation of a slot being written";
            n1 := s1;
            n1.slot  := s;
            n1.alloc := true;
            n1.miss  := false;
            n1.inc   := 1;
          else
            stall := true;
          end;
        end;
      end;
    end;

    -- stage 3 write, then the release, in one edge
    if s3.busy & s3.look then
      h := s3.holder;
      if s3.miss then
        probe_miss := true;
      else
        delta[s3.slot] := delta[s3.slot] + s3.inc;
        probe.held[s3.slot] := true;
        probe.tile[s3.slot] := s3.key;
      end;
      probe.owed := probe.owed - 1;
      if probe.owed = 0 then
        if probe_miss then
          -- the drop clears the tracker's holder bit on every slot
          for c : Slot do
            if bit_set(h, c) | (s3.inc = 1 & s3.slot = c & !s3.miss) then
              delta[c] := delta[c] - 1;
            end;
          end;
        elsif requests[h].busy then
          for c : Slot do
            if probe.held[c] then
              requests[h].held[c] := true;
              requests[h].tile[c] := probe.tile[c];
            end;
          end;
        else
          requests[h] := probe;
          requests[h].complete := true;
        end;
        probing := false;
        clear_probe();
      end;
    elsif s3.busy then
      h := s3.holder;
      if s3.alloc then
        table[s3.slot].valid := true;
        table[s3.slot].key   := s3.key;
        last_alloc := s3.slot;
      end;
      delta[s3.slot] := delta[s3.slot] + s3.inc;
      requests[h].held[s3.slot] := true;
      requests[h].tile[s3.slot] := s3.key;
      requests[h].owed := requests[h].owed - 1;
      if requests[h].owed = 0 then
        requests[h].complete := true;
      end;
    end;

    if rel != HOLDERS then
      for c : Slot do
        if bit_set(rel, c) then delta[c] := delta[c] - 1; end;
        if probing & probe_by = rel then probe.held[c] := false; end;
      end;
      undefine requests[rel];
      requests[rel].busy := false;
    end;

    for c : Slot do
      assert table[c].count + delta[c] >= 0 "use count below zero";
      table[c].count := table[c].count + delta[c];
    end;

    if s3.busy & !(s3.look & s3.miss) then
      assert table[s3.slot].valid & table[s3.slot].key = s3.key
        "lookup completes on a slot without its key";
    end;

    -- advance
    s3 := s2;
    if stall then
      clear_stage(s2);
    else
      s2 := n1;
      clear_stage(s1);
      if feed.busy then
        s1.busy   := true;
        s1.key    := feed.key[feed.next];
        s1.holder := feed.holder;
        s1.look   := feed.look;
        if feed.next + 1 = feed.tiles then
          undefine feed;
          feed.busy := false;
        else
          feed.next := feed.next + 1;
        end;
      end;
    end;
  end;
end;


-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "no duplicate valid keys"
  forall s : Slot do forall t : Slot do
    s = t | !table[s].valid | !table[t].valid | table[s].key != table[t].key
  end end;

invariant "use count equals holding requests"
  forall s : Slot do table[s].count = holders_of(s) end;

invariant "held slot keeps its key"
  forall h : Holder do forall s : Slot do
    !requests[h].busy | !requests[h].held[s]
    | (table[s].valid & table[s].key = requests[h].tile[s])
  end end;
