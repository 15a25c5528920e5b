-- ===========================================================================
-- residency.m : tile residency protocol, message level
-- ===========================================================================

-- Sizes
const
  PARTS          : 1;
  SLOTS          : 3;
  KEYS           : 4;
  IDS            : 2;
  ROWS           : 2;
  TILES          : 2;
  RECORDS        : 4;
  FILL_DEPTH     : 2;
  REQUEST_DEPTH  : 1;
  UNREAD_LIMIT   : 2;

-- partitions after the first send one single-tile request a block,
-- always for the same tile, with at most one request unread
  SECOND_SIMPLE  : true;

-- false: every block sends window 4 alone (phase 2 only)
  PAIRED_BLOCKS  : true;

-- Variants
  RELEASE_AT_BLOCK_END : false;
  SHARED_LOOKUP_QUEUE  : false;
  CHECK_LIVENESS       : true;

type
  Part      : 0..PARTS-1;
  Slot      : 0..SLOTS-1;
  Key       : scalarset(KEYS);
  Id        : scalarset(IDS);
  Row       : 0..ROWS-1;
  Tile      : 0..TILES-1;
  TileCount : 1..TILES;
  Index     : 0..RECORDS-1;
  Fill      : 0..RECORDS;
  UseCount  : 0..RECORDS;

  -- Phase1Last: phase-1 request whose slots window 4 also reads
  Kind      : enum { Phase1, Phase1Last, Phase2 };

  Stage     : enum { Sent, Queued, AwaitFill, TokenSent, Held, ReadDone, Releasing };

  Burst     : enum { NoBurst, BurstWaiting, BurstIssued };

  Request : record
    kind   : Kind;
    tiles  : TileCount;
    key    : array [Tile] of Key;
    stage  : Stage;
    looked : 0..TILES;
    slot   : array [Tile] of Slot;
    burst  : array [Tile] of Burst;
    token  : array [Tile] of Slot;
  end;

  Entry : record
    valid : boolean;
    key   : Key;
    count : UseCount;
  end;

  FillKind : enum { DataBeat, TokenBeat };

  FillBeat : record
    kind  : FillKind;
    part  : Part;
    slot  : Slot;
    row   : Row;
    data  : Key;
    tiles : TileCount;
    list  : array [Tile] of Slot;
  end;

  MessageKind : enum { FetchRequest, Release };

  -- pair: a block-end release with the phase-1 mask in first
  Message : record
    kind  : MessageKind;
    part  : Part;
    pair  : boolean;
    first : array [Slot] of boolean;
    mask  : array [Slot] of boolean;
  end;

  Outstanding : record
    busy : boolean;
    part : Part;
    slot : Slot;
    data : Key;
    next : 0..ROWS;
  end;

var
  -- top
  table        : array [Part] of array [Slot] of Entry;
  last_alloc   : array [Part] of Slot;
  lookup_order : array [0..PARTS*UNREAD_LIMIT-1] of Part;
  lookup_count : 0..PARTS*UNREAD_LIMIT;
  axi          : array [Id] of Outstanding;

  -- chains
  fill_chain   : array [0..FILL_DEPTH-1] of FillBeat;
  fill_count   : 0..FILL_DEPTH;
  req_chain    : array [0..REQUEST_DEPTH-1] of Message;
  req_count    : 0..REQUEST_DEPTH;

  -- partitions
  cache        : array [Part] of array [Slot] of array [Row] of Key;
  requests     : array [Part] of array [Index] of Request;
  req_fill     : array [Part] of Fill;
  phase2_due   : array [Part] of boolean;
  lead         : -1..1;


-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function holds(p : Part; r : Index; s : Slot) : boolean;
begin
  return exists i : Tile do
    i < requests[p][r].looked & requests[p][r].slot[i] = s
  end;
end;

function holders(p : Part; s : Slot) : UseCount;
var n : UseCount;
begin
  n := 0;
  for r : Index do
    if r < req_fill[p] & holds(p, r, s) then n := n + 1; end;
  end;
  return n;
end;

function unread(p : Part) : Fill;
var n : Fill;
begin
  n := 0;
  for r : Index do
    if r < req_fill[p] & requests[p][r].stage != ReadDone
       & requests[p][r].stage != Releasing then
      n := n + 1;
    end;
  end;
  return n;
end;

function token_names(p : Part; r : Index; s : Slot) : boolean;
begin
  return exists i : Tile do
    i < requests[p][r].tiles & requests[p][r].token[i] = s
  end;
end;

-- slot named by a token the partition still has to read
function promised(p : Part; s : Slot) : boolean;
begin
  return exists r : Index do
    r < req_fill[p] & requests[p][r].stage = Held & token_names(p, r, s)
  end;
end;

function burst_owed(p : Part; s : Slot) : boolean;
begin
  return (exists id : Id do
            axi[id].busy & axi[id].part = p & axi[id].slot = s
          end)
       | (exists b : 0..FILL_DEPTH-1 do
            b < fill_count & fill_chain[b].kind = DataBeat
            & fill_chain[b].part = p & fill_chain[b].slot = s
          end);
end;

function tile_present(p : Part; s : Slot; k : Key) : boolean;
begin
  return forall row : Row do
    !isundefined(cache[p][s][row]) & cache[p][s][row] = k
  end;
end;

procedure push_fill(b : FillBeat);
begin
  assert fill_count < FILL_DEPTH "fill chain overflow";
  fill_chain[fill_count] := b;
  fill_count := fill_count + 1;
end;

procedure pop_fill();
var b : 0..FILL_DEPTH;
begin
  b := 1;
  while b < FILL_DEPTH do
    fill_chain[b-1] := fill_chain[b];
    b := b + 1;
  end;
  undefine fill_chain[FILL_DEPTH-1];
  fill_count := fill_count - 1;
end;

procedure pop_request();
var m : 0..REQUEST_DEPTH;
begin
  m := 1;
  while m < REQUEST_DEPTH do
    req_chain[m-1] := req_chain[m];
    m := m + 1;
  end;
  undefine req_chain[REQUEST_DEPTH-1];
  req_count := req_count - 1;
end;

procedure send_release(p : Part; r : Index; pair : boolean);
var m : Message;
begin
  assert req_count < REQUEST_DEPTH "request chain overflow";
  undefine m;
  m.kind := Release;
  m.part := p;
  m.pair := pair;
  for s : Slot do m.mask[s] := token_names(p, r, s); end;
  requests[p][r].stage := Releasing;
  undefine requests[p][r].token;
  undefine requests[p][r].kind;
  if pair then
    for s : Slot do m.first[s] := token_names(p, r-1, s); end;
    requests[p][r-1].stage := Releasing;
    undefine requests[p][r-1].token;
    undefine requests[p][r-1].kind;
  end;
  req_chain[req_count] := m;
  req_count := req_count + 1;
end;

procedure retire(p : Part);
begin
  for r : 0..RECORDS-2 do
    requests[p][r] := requests[p][r+1];
  end;
  undefine requests[p][RECORDS-1];
  req_fill[p] := req_fill[p] - 1;
end;

procedure issue(p : Part; k : Kind; n : TileCount; k0 : Key; k1 : Key);
var m : Message;
begin
  assert req_fill[p] < RECORDS "request records exhausted";
  undefine requests[p][req_fill[p]];
  requests[p][req_fill[p]].kind   := k;
  requests[p][req_fill[p]].tiles  := n;
  requests[p][req_fill[p]].key[0] := k0;
  if n = 2 then requests[p][req_fill[p]].key[1] := k1; end;
  requests[p][req_fill[p]].stage  := Sent;
  requests[p][req_fill[p]].looked := 0;
  req_fill[p] := req_fill[p] + 1;

  undefine m;
  m.kind := FetchRequest;
  m.part := p;
  req_chain[req_count] := m;
  req_count := req_count + 1;
end;

function releases_due(p : Part; r : Index) : 0..1;
begin
  if RELEASE_AT_BLOCK_END & requests[p][r].kind = Phase1 then return 0; end;
  return 1;
end;

function may_issue(p : Part) : boolean;
begin
  return unread(p) < (p > 0 & SECOND_SIMPLE ? 1 : UNREAD_LIMIT)
         & req_fill[p] < RECORDS
         & req_count < REQUEST_DEPTH;
end;


-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate
begin
  for p : Part do
    for s : Slot do
      table[p][s].valid := false;
      undefine table[p][s].key;
      table[p][s].count := 0;
    end;
    last_alloc[p] := SLOTS-1;
    req_fill[p]   := 0;
    phase2_due[p] := false;
  end;
  undefine lookup_order;
  lookup_count := 0;
  for id : Id do
    undefine axi[id];
    axi[id].busy := false;
  end;
  undefine fill_chain;
  fill_count := 0;
  undefine req_chain;
  req_count := 0;
  undefine cache;
  undefine requests;
  lead := 0;
end;


-- ---------------------------------------------------------------------------
-- Partition: requests
-- ---------------------------------------------------------------------------

ruleset p : Part; k0 : Key do
  rule "phase 1, one tile"
    !phase2_due[p] & may_issue(p) & PAIRED_BLOCKS & (p = 0 | !SECOND_SIMPLE)
  ==> begin
    issue(p, Phase1, 1, k0, k0);
    phase2_due[p] := true;
  end;

  rule "phase 1 covering window 4, one tile"
    !phase2_due[p] & may_issue(p) & PAIRED_BLOCKS & (p = 0 | !SECOND_SIMPLE)
  ==> begin
    issue(p, Phase1Last, 1, k0, k0);
  end;

  -- later partitions keep to the tile of their first request
  rule "phase 2 only, one tile"
    !phase2_due[p] & may_issue(p)
    & (p = 0 | !SECOND_SIMPLE | !table[p][0].valid | table[p][0].key = k0)
  ==> begin
    issue(p, Phase2, 1, k0, k0);
  end;

  rule "phase 2, one tile"
    phase2_due[p] & may_issue(p) & (p = 0 | !SECOND_SIMPLE)
  ==> begin
    issue(p, Phase2, 1, k0, k0);
    phase2_due[p] := false;
  end;
end;

-- two-tile requests, duplicates allowed (two windows sharing a tile)
ruleset p : Part; k0 : Key; k1 : Key do
  rule "phase 1, two tiles"
    !phase2_due[p] & may_issue(p) & PAIRED_BLOCKS & (p = 0 | !SECOND_SIMPLE)
  ==> begin
    issue(p, Phase1, 2, k0, k1);
    phase2_due[p] := true;
  end;

  rule "phase 1 covering window 4, two tiles"
    !phase2_due[p] & may_issue(p) & PAIRED_BLOCKS & (p = 0 | !SECOND_SIMPLE)
  ==> begin
    issue(p, Phase1Last, 2, k0, k1);
  end;

  rule "phase 2 only, two tiles"
    !phase2_due[p] & may_issue(p) & (p = 0 | !SECOND_SIMPLE)
  ==> begin
    issue(p, Phase2, 2, k0, k1);
  end;

  rule "phase 2, two tiles"
    phase2_due[p] & may_issue(p) & (p = 0 | !SECOND_SIMPLE)
  ==> begin
    issue(p, Phase2, 2, k0, k1);
    phase2_due[p] := false;
  end;
end;


-- ---------------------------------------------------------------------------
-- Partition: read path and release
-- ---------------------------------------------------------------------------

ruleset p : Part; r : Index do
  rule "read request windows"
    r < req_fill[p] & requests[p][r].stage = Held
    & !(exists q : Index do
          q < r & requests[p][q].stage != ReadDone
          & requests[p][q].stage != Releasing
        end)
    -- block order at the merger keeps the partitions within one block
    & (requests[p][r].kind = Phase1 | PARTS = 1 | (p = 0 ? lead < 1 : lead > -1))
    & req_count + releases_due(p, r) <= REQUEST_DEPTH
  ==>
  var pair : boolean;
  begin
    for i : Tile do
      if i < requests[p][r].tiles then
        assert table[p][requests[p][r].token[i]].count > 0
          "read of a slot with no use";
        assert tile_present(p, requests[p][r].token[i], requests[p][r].key[i])
          "read data differs from the tile";
      end;
    end;

    if requests[p][r].kind != Phase1 & PARTS > 1 then
      lead := (p = 0 ? lead + 1 : lead - 1);
    end;

    undefine requests[p][r].key;
    if !RELEASE_AT_BLOCK_END then
      send_release(p, r, false);
    elsif requests[p][r].kind = Phase1 then
      requests[p][r].stage := ReadDone;
    else
      pair := false;
      if r > 0 then
        pair := requests[p][r-1].stage = ReadDone;
      end;
      send_release(p, r, pair);
    end;
  end;
end;


-- ---------------------------------------------------------------------------
-- Top: request chain
-- ---------------------------------------------------------------------------

rule "top takes a fetch request"
  req_count > 0 & req_chain[0].kind = FetchRequest
==>
var p : Part; found : boolean;
begin
  p := req_chain[0].part;
  found := false;
  for r : Index do
    if !found & r < req_fill[p] & requests[p][r].stage = Sent then
      requests[p][r].stage := Queued;
      found := true;
    end;
  end;
  assert found "fetch request with no record";
  if SHARED_LOOKUP_QUEUE then
    lookup_order[lookup_count] := p;
    lookup_count := lookup_count + 1;
  end;

  pop_request();
end;

rule "top applies a release"
  req_count > 0 & req_chain[0].kind = Release
==>
var p : Part;
begin
  p := req_chain[0].part;
  if req_chain[0].pair then
    for s : Slot do
      if req_chain[0].first[s] then
        assert table[p][s].count > 0 "release of a slot with no use";
        table[p][s].count := table[p][s].count - 1;
      end;
    end;
    assert req_fill[p] > 0 & requests[p][0].stage = Releasing
      "release out of request order";
    retire(p);
  end;
  for s : Slot do
    if req_chain[0].mask[s] then
      assert table[p][s].count > 0 "release of a slot with no use";
      table[p][s].count := table[p][s].count - 1;
    end;
  end;
  assert req_fill[p] > 0 & requests[p][0].stage = Releasing
    "release out of request order";
  retire(p);

  pop_request();
end;


-- ---------------------------------------------------------------------------
-- Top: lookup, one tile a step
-- ---------------------------------------------------------------------------

ruleset p : Part; r : Index do
  rule "lookup"
    r < req_fill[p] & requests[p][r].stage = Queued
    & !(exists q : Index do q < r & requests[p][q].stage = Queued end)
    & (!SHARED_LOOKUP_QUEUE | (lookup_count > 0 & lookup_order[0] = p))
    & ((exists s : Slot do
          table[p][s].valid
          & table[p][s].key = requests[p][r].key[requests[p][r].looked]
        end)
       | (exists s : Slot do table[p][s].count = 0 end))
  ==>
  var i : Tile; k : Key; hit : boolean; s : Slot; t : Slot; again : boolean;
  begin
    i := requests[p][r].looked;
    k := requests[p][r].key[i];
    hit := false;
    for c : Slot do
      if table[p][c].valid & table[p][c].key = k then
        hit := true;
        s := c;
      end;
    end;

    if hit then
      again := exists j : Tile do j < i & requests[p][r].slot[j] = s end;
      if !again then
        table[p][s].count := table[p][s].count + 1;
      end;
      requests[p][r].burst[i] := NoBurst;
    else
      -- first zero-count slot after the last allocation
      t := last_alloc[p];
      hit := false;
      for step : 1..SLOTS do
        if !hit then
          t := (t + 1) % SLOTS;
          if table[p][t].count = 0 then
            hit := true;
            s := t;
          end;
        end;
      end;
      assert hit "allocation found no slot";
      assert holders(p, s) = 0 "allocation of a held slot";
      assert !burst_owed(p, s) "allocation of a slot with a fill in flight";
      assert !promised(p, s) "allocation of a slot the partition still reads";
      -- stale rows of the evicted tile are treated as unknown data
      undefine cache[p][s];
      table[p][s].valid := true;
      table[p][s].key   := k;
      table[p][s].count := 1;
      last_alloc[p] := s;
      requests[p][r].burst[i] := BurstWaiting;
    end;

    requests[p][r].slot[i] := s;
    requests[p][r].looked := i + 1;
    if i + 1 = requests[p][r].tiles then
      requests[p][r].stage := AwaitFill;
      if SHARED_LOOKUP_QUEUE then
        for m : 0..PARTS*UNREAD_LIMIT-2 do
          if m + 1 < lookup_count then
            lookup_order[m] := lookup_order[m+1];
          end;
        end;
        undefine lookup_order[lookup_count-1];
        lookup_count := lookup_count - 1;
      end;
    end;
  end;
end;


-- ---------------------------------------------------------------------------
-- Top: AXI read address, oldest burst of the partition first
-- ---------------------------------------------------------------------------

ruleset p : Part; id : Id do
  rule "issue burst"
    !axi[id].busy
    & (exists r : Index do
         r < req_fill[p] & (exists i : Tile do
           i < requests[p][r].looked & requests[p][r].burst[i] = BurstWaiting
         end)
       end)
  ==>
  var done : boolean;
  begin
    done := false;
    for r : Index do
      for i : Tile do
        if !done & r < req_fill[p] & i < requests[p][r].looked then
          if requests[p][r].burst[i] = BurstWaiting then
            requests[p][r].burst[i] := BurstIssued;
            axi[id].busy := true;
            axi[id].part := p;
            axi[id].slot := requests[p][r].slot[i];
            axi[id].data := requests[p][r].key[i];
            axi[id].next := 0;
            done := true;
          end;
        end;
      end;
    end;
  end;
end;


-- ---------------------------------------------------------------------------
-- AXI read data, any ID, interleaved; distributor puts beats on the fill chain
-- ---------------------------------------------------------------------------

ruleset id : Id do
  rule "read beat"
    axi[id].busy & fill_count < FILL_DEPTH
  ==>
  var b : FillBeat; p : Part; s : Slot; owners : 0..RECORDS*TILES;
  begin
    undefine b;
    b.kind := DataBeat;
    b.part := axi[id].part;
    b.slot := axi[id].slot;
    b.row  := axi[id].next;
    b.data := axi[id].data;
    push_fill(b);

    if axi[id].next = ROWS-1 then
      p := axi[id].part;
      s := axi[id].slot;
      owners := 0;
      for r : Index do
        for i : Tile do
          if r < req_fill[p] & i < requests[p][r].looked then
            if requests[p][r].burst[i] = BurstIssued
               & requests[p][r].slot[i] = s then
              requests[p][r].burst[i] := NoBurst;
              owners := owners + 1;
            end;
          end;
        end;
      end;
      assert owners = 1 "burst with no single owner";
      undefine axi[id];
      axi[id].busy := false;
    else
      axi[id].next := axi[id].next + 1;
    end;
  end;
end;


-- ---------------------------------------------------------------------------
-- Distributor: ready token, request order per partition
-- ---------------------------------------------------------------------------

ruleset p : Part; r : Index do
  rule "send token"
    r < req_fill[p] & requests[p][r].stage = AwaitFill
    & !(exists q : Index do
          q < r & (requests[p][q].stage = Sent | requests[p][q].stage = Queued
                   | requests[p][q].stage = AwaitFill)
        end)
    & (forall i : Tile do
         i >= requests[p][r].tiles | requests[p][r].burst[i] = NoBurst
       end)
    & fill_count < FILL_DEPTH
  ==>
  var b : FillBeat;
  begin
    undefine b;
    b.kind  := TokenBeat;
    b.part  := p;
    b.tiles := requests[p][r].tiles;
    for i : Tile do
      if i < requests[p][r].tiles then
        b.list[i] := requests[p][r].slot[i];
      end;
    end;
    push_fill(b);
    requests[p][r].stage := TokenSent;
  end;
end;


-- ---------------------------------------------------------------------------
-- Fill chain: in order, no backpressure, written on arrival
-- ---------------------------------------------------------------------------

rule "fill beat arrives"
  fill_count > 0
==>
var p : Part; found : boolean; s : Slot;
begin
  p := fill_chain[0].part;
  if fill_chain[0].kind = DataBeat then
    s := fill_chain[0].slot;
    assert !promised(p, s) "fill overwrites a slot the partition still reads";
    cache[p][s][fill_chain[0].row] := fill_chain[0].data;
  else
    found := false;
    for r : Index do
      if !found & r < req_fill[p] & requests[p][r].stage = TokenSent then
        found := true;
        assert requests[p][r].tiles = fill_chain[0].tiles "token size";
        for i : Tile do
          if i < requests[p][r].tiles then
            s := fill_chain[0].list[i];
            requests[p][r].token[i] := s;
            assert tile_present(p, s, requests[p][r].key[i])
              "token ahead of its fill";
          end;
        end;
        requests[p][r].stage := Held;
      end;
    end;
    assert found "token with no request";
  end;
  pop_fill();
end;


-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "use count equals holding requests"
  forall p : Part do forall s : Slot do
    table[p][s].count = holders(p, s)
  end end;

invariant "no duplicate valid keys"
  forall p : Part do forall s : Slot do forall t : Slot do
    s = t | !table[p][s].valid | !table[p][t].valid
    | table[p][s].key != table[p][t].key
  end end end;

invariant "held slot keeps its key"
  forall p : Part do forall r : Index do forall i : Tile do
    r >= req_fill[p] | i >= requests[p][r].looked
    | requests[p][r].stage = ReadDone | requests[p][r].stage = Releasing
    | (table[p][requests[p][r].slot[i]].valid
       & table[p][requests[p][r].slot[i]].key = requests[p][r].key[i])
  end end end;

invariant "partitions within one block"
  lead >= -1 & lead <= 1;

liveness "partition 0 drains" !CHECK_LIVENESS | req_fill[0] = 0;
liveness "last partition drains" !CHECK_LIVENESS | req_fill[PARTS-1] = 0;
