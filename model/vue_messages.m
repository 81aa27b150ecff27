-- SIZES
const
  TILES : 2;                         -- tile 0 in the near row, tile 1 in the far row
  LANES : 2;
  BANKS : 2;
  ROWS : 1;
  DEPTH : 2;                         -- lane queue entries, and credits a lane
  SEQS : LANES * DEPTH;              -- sequence numbers a bank, one per queued update of the tile
  VERTICES : TILES * BANKS * ROWS;
  UPDATES : 4;                       -- updates in one iteration
  SKID : 2;
  SPINE_DEPTH : 2;
  FLUSH_WAIT : SPINE_DEPTH + 2;

  -- The bank pipeline is cut from 7 cycles to 3, with the window cut to match,
  -- to keep the state count down. The pipeline model holds the full depth.
  PIPE : 3;
  WINDOW : PIPE - 1;

  -- A value of 1 starts the flush when edge_last is accepted and reads the
  -- flush condition in the next cycle, which is the rule before the fix of R3.
  FLUSH_AT_ACCEPT : 0;

-- TYPES
type
  tile_t : 0..TILES-1;
  lane_t : 0..LANES-1;
  bank_t : 0..BANKS-1;
  row_t : 0..ROWS-1;
  vertex_t : 0..VERTICES-1;
  pick_t : 0..VERTICES;              -- 0 is an empty lane, else vertex + 1
  id_t : 1..UPDATES;
  tag_t : 0..UPDATES;                -- 0 is the preloaded word
  seq_t : 0..SEQS-1;
  credit_t : 0..DEPTH;
  count_t : 0..DEPTH;
  age_t : 1..PIPE;
  phase_t : enum { RUN, FLUSH, DRAIN };

  update_t : record
    id : id_t;
    vertex : vertex_t;
    prev : tag_t;                    -- arrival before this one at the same vertex
    seq : seq_t;
  end;

  slot_t : record
    full : boolean;
    upd : update_t;
  end;

  beat_t : record
    lane : array [lane_t] of slot_t;
    last : boolean;
  end;

-- STATE
var
  phase : phase_t;
  last_accepted : boolean;
  skid : array [0..SKID-1] of beat_t;
  skid_count : 0..SKID;
  credit : array [tile_t] of array [lane_t] of credit_t;
  flush_timer : 0..FLUSH_WAIT;

  spine_near : array [lane_t] of slot_t;      -- row-1 register, read by both rows
  spine_far : array [lane_t] of slot_t;       -- row-2 register
  return_credit : array [tile_t] of array [lane_t] of boolean;
  return_idle : array [tile_t] of boolean;

  lane_reg : array [tile_t] of array [lane_t] of slot_t;
  store : array [tile_t] of array [lane_t] of array [0..DEPTH-1] of update_t;
  store_count : array [tile_t] of array [lane_t] of count_t;
  head : array [tile_t] of array [lane_t] of slot_t;
  arrival : array [tile_t] of array [bank_t] of seq_t;
  next_grant : array [tile_t] of array [bank_t] of seq_t;
  pipe : array [tile_t] of array [bank_t] of array [age_t] of slot_t;
  credit_reg : array [tile_t] of array [lane_t] of boolean;
  idle_reg : array [tile_t] of boolean;

  next_id : 1..UPDATES+1;
  expected : array [vertex_t] of tag_t;
  memory : array [vertex_t] of tag_t;
  retired : array [id_t] of boolean;

-- VERTEX MAP
function TileOf(v : vertex_t) : tile_t;
begin
  return v % TILES;
end;

function BankOf(v : vertex_t) : bank_t;
begin
  return (v / TILES) % BANKS;
end;

-- EMPTY SLOTS
procedure Empty(var s : slot_t);
begin
  s.full := false;
  undefine s.upd;
end;

procedure EmptyBeat(var b : beat_t);
begin
  for j : lane_t do
    Empty(b.lane[j]);
  end;
  b.last := false;
end;

-- COUNTS
function Held(t : tile_t) : boolean;
begin
  for j : lane_t do
    if lane_reg[t][j].full | head[t][j].full | store_count[t][j] > 0 then
      return true;
    end;
  end;
  for b : bank_t do
    for a : age_t do
      if pipe[t][b][a].full then
        return true;
      end;
    end;
  end;
  return false;
end;

function Places(id : id_t) : 0..64;
var n : 0..64;
begin
  n := 0;
  for k := 0 to SKID-1 do
    if k < skid_count then
      for j : lane_t do
        if skid[k].lane[j].full & skid[k].lane[j].upd.id = id then n := n + 1; end;
      end;
    end;
  end;
  for j : lane_t do
    if spine_near[j].full & spine_near[j].upd.id = id then n := n + 1; end;
    if spine_far[j].full & spine_far[j].upd.id = id then n := n + 1; end;
  end;
  for t : tile_t do
    for j : lane_t do
      if lane_reg[t][j].full & lane_reg[t][j].upd.id = id then n := n + 1; end;
      if head[t][j].full & head[t][j].upd.id = id then n := n + 1; end;
      for k := 0 to DEPTH-1 do
        if k < store_count[t][j] & store[t][j][k].id = id then n := n + 1; end;
      end;
    end;
    for b : bank_t do
      for a : age_t do
        if pipe[t][b][a].full & pipe[t][b][a].upd.id = id then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function Outstanding(t : tile_t; j : lane_t) : 0..64;
var n : 0..64;
begin
  n := store_count[t][j];
  if spine_near[j].full & TileOf(spine_near[j].upd.vertex) = t then n := n + 1; end;
  if t = TILES-1 & spine_far[j].full then n := n + 1; end;
  if lane_reg[t][j].full then n := n + 1; end;
  if head[t][j].full then n := n + 1; end;
  if credit_reg[t][j] then n := n + 1; end;
  if return_credit[t][j] then n := n + 1; end;
  return n;
end;

function InFlight() : 0..64;
var n : 0..64;
begin
  n := 0;
  for id : id_t do
    n := n + Places(id);
  end;
  return n;
end;

-- RESET
procedure Reset();
begin
  phase := RUN;
  last_accepted := false;
  for k := 0 to SKID-1 do
    EmptyBeat(skid[k]);
  end;
  skid_count := 0;
  undefine flush_timer;
  for j : lane_t do
    Empty(spine_near[j]);
    Empty(spine_far[j]);
  end;
  for t : tile_t do
    for j : lane_t do
      credit[t][j] := DEPTH;
      Empty(lane_reg[t][j]);
      undefine store[t][j];
      store_count[t][j] := 0;
      Empty(head[t][j]);
      credit_reg[t][j] := false;
      return_credit[t][j] := false;
    end;
    return_idle[t] := true;
    for b : bank_t do
      arrival[t][b] := 0;
      next_grant[t][b] := 0;
      for a : age_t do
        Empty(pipe[t][b][a]);
      end;
    end;
    idle_reg[t] := true;
  end;
  next_id := 1;
  for v : vertex_t do
    expected[v] := 0;
    memory[v] := 0;
  end;
  for id : id_t do
    retired[id] := false;
  end;
end;

-- TILE
procedure TileClock(t : tile_t);
var
  granted : array [bank_t] of 0..LANES;    -- LANES is no grant
  popped : array [lane_t] of boolean;
  incoming : array [lane_t] of slot_t;
  hit : boolean;
  u : update_t;
  b : bank_t;
  v : vertex_t;
begin
  -- grant loop on the current heads and window
  for bank : bank_t do
    granted[bank] := LANES;
    for j : lane_t do
      if head[t][j].full then
        u := head[t][j].upd;
        if BankOf(u.vertex) = bank & u.seq = next_grant[t][bank] then
          hit := false;
          for a : age_t do
            if a <= WINDOW & pipe[t][bank][a].full & pipe[t][bank][a].upd.vertex = u.vertex then
              hit := true;
            end;
          end;
          if !hit then
            assert granted[bank] = LANES "two heads of one bank carry its next number";
            granted[bank] := j;
          end;
        end;
      end;
    end;
  end;

  -- write edge, then pipeline shift
  for bank : bank_t do
    if pipe[t][bank][PIPE].full then
      u := pipe[t][bank][PIPE].upd;
      assert memory[u.vertex] = u.prev "update written out of arrival order";
      assert !retired[u.id] "update written twice";
      memory[u.vertex] := u.id;
      retired[u.id] := true;
    end;
    for a := PIPE to 2 by -1 do
      pipe[t][bank][a] := pipe[t][bank][a-1];
    end;
    Empty(pipe[t][bank][1]);
  end;

  for j : lane_t do
    popped[j] := false;
  end;
  for bank : bank_t do
    if granted[bank] != LANES then
      popped[granted[bank]] := true;
      pipe[t][bank][1] := head[t][granted[bank]];
      next_grant[t][bank] := (next_grant[t][bank] + 1) % SEQS;
    end;
  end;

  -- queue heads and storage
  for j : lane_t do
    credit_reg[t][j] := popped[j];
    if popped[j] then
      Empty(head[t][j]);
    end;
    if !head[t][j].full & store_count[t][j] > 0 then
      head[t][j].full := true;
      head[t][j].upd := store[t][j][0];
      for k := 0 to DEPTH-2 do
        store[t][j][k] := store[t][j][k+1];
      end;
      undefine store[t][j][DEPTH-1];
      store_count[t][j] := store_count[t][j] - 1;
    end;
  end;

  -- queue write with sequence numbers in lane order
  for j : lane_t do
    if lane_reg[t][j].full then
      if store_count[t][j] + (head[t][j].full ? 1 : 0) >= DEPTH then
        error "update arrives at a full lane queue";
      end;
      u := lane_reg[t][j].upd;
      b := BankOf(u.vertex);
      u.seq := arrival[t][b];
      arrival[t][b] := (arrival[t][b] + 1) % SEQS;
      store[t][j][store_count[t][j]] := u;
      store_count[t][j] := store_count[t][j] + 1;
    end;
  end;

  -- lane registers from the spine
  for j : lane_t do
    if t = TILES-1 then
      incoming[j] := spine_far[j];
    else
      incoming[j] := spine_near[j];
      if incoming[j].full then
        if TileOf(incoming[j].upd.vertex) != t then
          Empty(incoming[j]);
        end;
      end;
    end;
    if incoming[j].full & phase = DRAIN then
      error "update reaches a tile after the flush";
    end;
    lane_reg[t][j] := incoming[j];
  end;
end;

-- ONE CORE CYCLE
procedure Clock(present : boolean; pick0 : pick_t; pick1 : pick_t; last : boolean);
var
  idle_next : array [tile_t] of boolean;
  all_back : boolean;
  dispatch : boolean;
  beat : beat_t;
  pick : pick_t;
  v : vertex_t;
  t : tile_t;
begin
  for tile : tile_t do
    idle_next[tile] := !Held(tile);
  end;

  -- flush end
  if phase = FLUSH & flush_timer >= FLUSH_WAIT & return_idle[0] & return_idle[TILES-1] then
    all_back := true;
    for tile : tile_t do
      for j : lane_t do
        if credit[tile][j] != DEPTH then all_back := false; end;
      end;
    end;
    if all_back then
      assert InFlight() = 0 "flush ends while an update is in flight";
      for vertex : vertex_t do
        assert memory[vertex] = expected[vertex] "drained word differs from arrival order";
      end;
      phase := DRAIN;
      undefine flush_timer;
    end;
  end;
  if phase = FLUSH & flush_timer < FLUSH_WAIT then
    flush_timer := flush_timer + 1;
  end;

  -- dispatch decision on the current counters
  dispatch := false;
  if skid_count > 0 then
    dispatch := true;
    for j : lane_t do
      if skid[0].lane[j].full then
        if credit[TileOf(skid[0].lane[j].upd.vertex)][j] = 0 then
          dispatch := false;
        end;
      end;
    end;
  end;

  -- credit return
  for tile : tile_t do
    for j : lane_t do
      if return_credit[tile][j] then
        if credit[tile][j] = DEPTH then
          error "credit returns to a full counter";
        end;
        credit[tile][j] := credit[tile][j] + 1;
      end;
    end;
  end;
  for tile : tile_t do
    for j : lane_t do
      return_credit[tile][j] := credit_reg[tile][j];
    end;
    return_idle[tile] := idle_reg[tile];
  end;

  -- tiles
  for tile : tile_t do
    TileClock(tile);
    idle_reg[tile] := idle_next[tile];
  end;

  -- spine
  for j : lane_t do
    Empty(spine_far[j]);
    if spine_near[j].full then
      if TileOf(spine_near[j].upd.vertex) = TILES-1 then
        spine_far[j] := spine_near[j];
      end;
    end;
    Empty(spine_near[j]);
  end;
  if dispatch then
    for j : lane_t do
      if skid[0].lane[j].full then
        t := TileOf(skid[0].lane[j].upd.vertex);
        credit[t][j] := credit[t][j] - 1;
        spine_near[j] := skid[0].lane[j];
      end;
    end;
    if skid[0].last then
      if FLUSH_AT_ACCEPT = 0 then
        phase := FLUSH;
        flush_timer := 1;
      end;
    end;
    for k := 0 to SKID-2 do
      skid[k] := skid[k+1];
    end;
    EmptyBeat(skid[SKID-1]);
    skid_count := skid_count - 1;
  end;

  -- edge port, arrival order is lane order within the beat
  if present & phase = RUN & !last_accepted & skid_count < SKID then
    EmptyBeat(beat);
    for j : lane_t do
      if j = 0 then pick := pick0; else pick := pick1; end;
      if pick != 0 then
        v := pick - 1;
        beat.lane[j].full := true;
        beat.lane[j].upd.id := next_id;
        beat.lane[j].upd.vertex := v;
        beat.lane[j].upd.prev := expected[v];
        expected[v] := next_id;
        next_id := next_id + 1;
      end;
    end;
    beat.last := last;
    skid[skid_count] := beat;
    skid_count := skid_count + 1;
    if last then
      last_accepted := true;
      if FLUSH_AT_ACCEPT = 1 then
        phase := FLUSH;
        flush_timer := 1;
      end;
    end;
  end;
end;

-- RULES
startstate "reset"
begin
  Reset();
end;

ruleset pick0 : pick_t; pick1 : pick_t; last : boolean do
  rule "edge beat"
    phase != DRAIN & !last_accepted & (pick0 != 0 | pick1 != 0 | last) &
    next_id + (pick0 != 0 ? 1 : 0) + (pick1 != 0 ? 1 : 0) <= UPDATES + 1
  ==>
  begin
    Clock(true, pick0, pick1, last);
  end;
end;

rule "no beat"
  phase != DRAIN
==>
begin
  Clock(false, 0, 0, false);
end;

rule "next iteration"
  phase = DRAIN
==>
begin
  Reset();
end;

-- PROPERTIES
invariant "each update is in exactly one place"
  forall id : id_t do
    (id < next_id -> Places(id) + (retired[id] ? 1 : 0) = 1) &
    (id >= next_id -> Places(id) = 0 & !retired[id])
  end;

invariant "credits and outstanding updates add up to the depth"
  forall t : tile_t do
    forall j : lane_t do
      credit[t][j] + Outstanding(t, j) = DEPTH
    end
  end;

invariant "no update after the flush"
  phase = DRAIN -> InFlight() = 0;
