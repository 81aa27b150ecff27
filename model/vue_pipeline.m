-- SIZES
const
  LANES : 2;
  BANKS : 2;
  ROWS : 1;
  HALVES : 2;
  DEPTH : 2;                         -- lane queue entries, and credits a lane
  SEQS : LANES * DEPTH;
  VERTICES : BANKS * ROWS * HALVES;
  UPDATES : 4;

  -- BANK PIPELINE, in cycles after the grant
  REQUEST : 1;                       -- request register, SRAM samples the address at its end
  SRAM_OUT : 1;
  READ_REG : 1;
  ALU : 3;                           -- the fourth ALU stage loads the write register
  WRITE_REG : 1;                     -- SRAM writes at its end
  READ_EDGE : REQUEST;
  WRITE_EDGE : REQUEST + SRAM_OUT + READ_REG + ALU + WRITE_REG;
  PIPE : WRITE_EDGE;

  -- A read on the write edge returns the old word, so a later grant of the same
  -- row and half must read on a later edge than the write.
  WINDOW : WRITE_EDGE - READ_EDGE;

  -- A value of 1 shortens the window by one entry.
  WINDOW_TRIM : 0;
  WINDOW_USED : WINDOW - WINDOW_TRIM;

  -- A value of 1 counts the window in grants of the bank instead of cycles,
  -- so it shifts only in a cycle with a grant.
  WINDOW_IN_GRANTS : 0;

  -- CREDIT LOOP OF THE FAR ROW, in cycles from the dispatch decision
  DISPATCH : 1;
  SPINE_FAR : 2;                     -- row-1 and row-2 registers
  LANE_REG : 1;
  QUEUE_WRITE : 1;
  GRANT : 1;
  CREDIT_REG : 1;
  RETURN_FAR : 1;                    -- counter is loaded at its end
  CREDIT_LOOP : DISPATCH + SPINE_FAR + LANE_REG + QUEUE_WRITE + GRANT + CREDIT_REG + RETURN_FAR;
  PLANNED_CREDITS : 8;

  -- LATENCY, lane register in cycle 0 to the write register
  LATENCY : LANE_REG + QUEUE_WRITE + WRITE_EDGE;
  LATENCY_LIMIT : 12;

-- TYPES
type
  lane_t : 0..LANES-1;
  bank_t : 0..BANKS-1;
  row_t : 0..ROWS-1;
  half_t : 0..HALVES-1;
  vertex_t : 0..VERTICES-1;
  pick_t : 0..VERTICES;              -- 0 is an empty lane, else vertex + 1
  id_t : 1..UPDATES;
  tag_t : 0..UPDATES;                -- 0 is the preloaded word
  seq_t : 0..SEQS-1;
  credit_t : 0..DEPTH;
  count_t : 0..DEPTH;
  age_t : 1..PIPE;
  window_t : 1..WINDOW;
  loop_t : 0..CREDIT_LOOP+4;

  update_t : record
    id : id_t;
    vertex : vertex_t;
    prev : tag_t;
    seq : seq_t;
  end;

  slot_t : record
    full : boolean;
    upd : update_t;
  end;

-- STATE
var
  credit : array [lane_t] of credit_t;
  spine_near : array [lane_t] of slot_t;
  spine_far : array [lane_t] of slot_t;
  lane_reg : array [lane_t] of slot_t;
  store : array [lane_t] of array [0..DEPTH-1] of update_t;
  store_count : array [lane_t] of count_t;
  head : array [lane_t] of slot_t;
  arrival : array [bank_t] of seq_t;
  next_grant : array [bank_t] of seq_t;
  pipe : array [bank_t] of array [age_t] of slot_t;
  grant_window : array [bank_t] of array [window_t] of slot_t;   -- stays empty unless WINDOW_IN_GRANTS is 1
  sram : array [bank_t] of array [row_t] of array [half_t] of tag_t;
  credit_reg : array [lane_t] of boolean;
  return_credit : array [lane_t] of boolean;

  next_id : 1..UPDATES+1;
  expected : array [vertex_t] of tag_t;
  last_granted : array [vertex_t] of tag_t;

  -- credit of update 1, which never waits
  probe_credit : array [lane_t] of boolean;
  probe_return : array [lane_t] of boolean;
  probe_age : loop_t;

-- VERTEX MAP
function BankOf(v : vertex_t) : bank_t;
begin
  return v % BANKS;
end;

function HalfOf(v : vertex_t) : half_t;
begin
  return (v / BANKS) % HALVES;
end;

function RowOf(v : vertex_t) : row_t;
begin
  return v / (BANKS * HALVES);
end;

-- SLOTS
procedure Empty(var s : slot_t);
begin
  s.full := false;
  undefine s.upd;
end;

function Busy() : boolean;
begin
  for j : lane_t do
    if spine_near[j].full | spine_far[j].full | lane_reg[j].full | head[j].full then return true; end;
    if store_count[j] > 0 | credit_reg[j] | return_credit[j] then return true; end;
  end;
  for b : bank_t do
    for a : age_t do
      if pipe[b][a].full then return true; end;
    end;
  end;
  return false;
end;

-- RESET
procedure Reset();
begin
  for j : lane_t do
    credit[j] := DEPTH;
    Empty(spine_near[j]);
    Empty(spine_far[j]);
    Empty(lane_reg[j]);
    undefine store[j];
    store_count[j] := 0;
    Empty(head[j]);
    credit_reg[j] := false;
    return_credit[j] := false;
    probe_credit[j] := false;
    probe_return[j] := false;
  end;
  for b : bank_t do
    arrival[b] := 0;
    next_grant[b] := 0;
    for a : age_t do
      Empty(pipe[b][a]);
    end;
    for a : window_t do
      Empty(grant_window[b][a]);
    end;
    for r : row_t do
      for h : half_t do
        sram[b][r][h] := 0;
      end;
    end;
  end;
  next_id := 1;
  for v : vertex_t do
    expected[v] := 0;
    last_granted[v] := 0;
  end;
  undefine probe_age;
end;

-- ONE CORE CYCLE
procedure Clock(pick0 : pick_t; pick1 : pick_t);
var
  granted : array [bank_t] of 0..LANES;
  popped : array [lane_t] of boolean;
  hit : boolean;
  entry : slot_t;
  dispatch : boolean;
  u : update_t;
  w : update_t;
  b : bank_t;
  v : vertex_t;
  pick : pick_t;
begin
  if !isundefined(probe_age) then
    probe_age := probe_age + 1;
  end;

  -- grant loop
  for bank : bank_t do
    granted[bank] := LANES;
    for j : lane_t do
      if head[j].full then
        u := head[j].upd;
        if BankOf(u.vertex) = bank & u.seq = next_grant[bank] then
          hit := false;
          for a : age_t do
            if a <= WINDOW_USED then
              if WINDOW_IN_GRANTS = 1 then
                entry := grant_window[bank][a];
              else
                entry := pipe[bank][a];
              end;
              if entry.full then
                w := entry.upd;
                if RowOf(w.vertex) = RowOf(u.vertex) & HalfOf(w.vertex) = HalfOf(u.vertex) then
                  hit := true;
                end;
              end;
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

  -- SRAM edge, read before the write of the same edge
  for bank : bank_t do
    if pipe[bank][READ_EDGE].full then
      u := pipe[bank][READ_EDGE].upd;
      assert sram[bank][RowOf(u.vertex)][HalfOf(u.vertex)] = u.prev "read misses an earlier write";
    end;
  end;
  for bank : bank_t do
    if pipe[bank][WRITE_EDGE].full then
      u := pipe[bank][WRITE_EDGE].upd;
      sram[bank][RowOf(u.vertex)][HalfOf(u.vertex)] := u.id;
    end;
  end;

  -- pipeline shift
  for bank : bank_t do
    for a := PIPE to 2 by -1 do
      pipe[bank][a] := pipe[bank][a-1];
    end;
    Empty(pipe[bank][1]);
  end;
  for j : lane_t do
    popped[j] := false;
  end;
  for bank : bank_t do
    if granted[bank] != LANES then
      u := head[granted[bank]].upd;
      assert last_granted[u.vertex] = u.prev "grants of one vertex out of arrival order";
      last_granted[u.vertex] := u.id;
      popped[granted[bank]] := true;
      pipe[bank][1] := head[granted[bank]];
      next_grant[bank] := (next_grant[bank] + 1) % SEQS;
      if WINDOW_IN_GRANTS = 1 then
        for a := WINDOW to 2 by -1 do
          grant_window[bank][a] := grant_window[bank][a-1];
        end;
        grant_window[bank][1] := head[granted[bank]];
      end;
    end;
  end;

  -- credit return
  for j : lane_t do
    if return_credit[j] then
      if credit[j] = DEPTH then
        error "credit returns to a full counter";
      end;
      credit[j] := credit[j] + 1;
      if probe_return[j] then
        assert probe_age + 1 = CREDIT_LOOP "credit loop differs from its stage count";
        undefine probe_age;
      end;
    end;
    return_credit[j] := credit_reg[j];
    probe_return[j] := probe_credit[j];
    credit_reg[j] := popped[j];
    probe_credit[j] := false;
    if popped[j] then
      probe_credit[j] := head[j].upd.id = 1;
    end;
  end;

  -- queue heads and storage
  for j : lane_t do
    if popped[j] then
      Empty(head[j]);
    end;
    if !head[j].full & store_count[j] > 0 then
      head[j].full := true;
      head[j].upd := store[j][0];
      for k := 0 to DEPTH-2 do
        store[j][k] := store[j][k+1];
      end;
      undefine store[j][DEPTH-1];
      store_count[j] := store_count[j] - 1;
    end;
  end;

  -- queue write with sequence numbers in lane order
  for j : lane_t do
    if lane_reg[j].full then
      if store_count[j] + (head[j].full ? 1 : 0) >= DEPTH then
        error "update arrives at a full lane queue";
      end;
      u := lane_reg[j].upd;
      b := BankOf(u.vertex);
      u.seq := arrival[b];
      arrival[b] := (arrival[b] + 1) % SEQS;
      store[j][store_count[j]] := u;
      store_count[j] := store_count[j] + 1;
    end;
  end;

  -- spine and lane registers
  for j : lane_t do
    lane_reg[j] := spine_far[j];
    spine_far[j] := spine_near[j];
    Empty(spine_near[j]);
  end;

  -- dispatch of a whole beat
  dispatch := true;
  for j : lane_t do
    if j = 0 then pick := pick0; else pick := pick1; end;
    if pick != 0 & credit[j] = 0 then
      dispatch := false;
    end;
  end;
  if dispatch then
    for j : lane_t do
      if j = 0 then pick := pick0; else pick := pick1; end;
      if pick != 0 then
        v := pick - 1;
        if next_id = 1 then
          probe_age := 0;
        end;
        credit[j] := credit[j] - 1;
        spine_near[j].full := true;
        spine_near[j].upd.id := next_id;
        spine_near[j].upd.vertex := v;
        spine_near[j].upd.prev := expected[v];
        expected[v] := next_id;
        next_id := next_id + 1;
      end;
    end;
  end;
end;

-- RULES
startstate "reset"
begin
  Reset();
end;

ruleset pick0 : pick_t; pick1 : pick_t do
  rule "beat"
    next_id + (pick0 != 0 ? 1 : 0) + (pick1 != 0 ? 1 : 0) <= UPDATES + 1
  ==>
  begin
    Clock(pick0, pick1);
  end;
end;

rule "start again"
  next_id = UPDATES + 1 & !Busy()
==>
begin
  for v : vertex_t do
    assert sram[BankOf(v)][RowOf(v)][HalfOf(v)] = expected[v] "final word differs from arrival order";
  end;
  Reset();
end;

-- PROPERTIES
invariant "window covers the pipeline"
  WINDOW = PIPE - READ_EDGE;

invariant "far row credit loop within the planned credits"
  CREDIT_LOOP <= PLANNED_CREDITS;

invariant "latency within the limit"
  LATENCY <= LATENCY_LIMIT;
