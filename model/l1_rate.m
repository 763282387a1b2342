-- Level-one drain rate model

const
  DEPTH: 4;
  ROUND_TRIP: 20;
  METER_FULL: 9;

  -- Drive both update sources at the edge of the rule from a free start
  EDGE_ONLY: true;

  -- Let the two read ports read only together and on one half, as the
  -- power virus does; false lets each read alone or on either half
  PAIRED_READS: false;

  -- Longest credit round trip allowed, 0 for no check
  TRIP_LIMIT: 0;

  -- Merge states that differ only in row labels or by a swap of halves;
  -- false keeps the labels of a trace as chosen
  SYMMETRY: true;

  -- Planted fault: 0 none, 1 a capture waits for every drain on its row to
  -- free, 2 a lone read frees a parity write ahead of the capture.
  FAULT: 0;

  HISTORY: ROUND_TRIP - 2 + (TRIP_LIMIT > ROUND_TRIP - 1 ? TRIP_LIMIT - ROUND_TRIP + 1 : 0);
  SLACK_CAP: 4 * DEPTH + 4;
  INSERT_AGE: 5;

type
  count_t: 0..DEPTH;
  index_t: 0..DEPTH - 1;
  half_t: 0..1;
  row_t: 0..DEPTH - 1;
  level_t: 0..METER_FULL;
  read_t: 0..2;

  -- A drain is captured, then has both writes, the parity write or the data
  -- write left. The captured row is loaded from the second cycle on.
  phase_t: enum { WAITING, CAPTURED, BOTH_LEFT, PARITY_LEFT, DATA_LEFT };

  entry_t: record
    half: half_t;
    row: row_t;
    phase: phase_t;
  end;

  traffic_t: record
    started: boolean;
    recent: array[1..HISTORY] of boolean;
    slack: 0..SLACK_CAP;
    permits: boolean;
  end;

var
  memory: 0..1;
  cache: array[index_t] of entry_t;
  count: count_t;

  -- Entries in their freeing cycle are only counted, since they return a
  -- credit and no longer hold a slot or a row
  freeing: 0..2;

  credits: count_t;
  ready: boolean;
  merge_credit: boolean;
  update: traffic_t;
  cross: traffic_t;
  meter: array[0..1] of level_t;

-- Update traffic rule

-- Count the accepts of the last cycles up to a given age
function accepts_within(t: traffic_t; age: 1..HISTORY): 0..HISTORY;
var n: 0..HISTORY;
begin
  n := 0;
  for k: 1..HISTORY do
    if k <= age & t.recent[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The slack is the least over the accepts of ROUND_TRIP or more cycles ago
-- of (n - ROUND_TRIP) - 4 * (count - DEPTH), counted up to this cycle and
-- without an accept in it. A term above 4 * DEPTH + 4 is held at that value,
-- since an accept that joins later then binds first.
function permitted(t: traffic_t): boolean;
begin
  return accepts_within(t, ROUND_TRIP - 2) < DEPTH & t.slack >= 4;
end;

function allowed(t: traffic_t): boolean;
begin
  return t.permits;
end;

procedure advance(var t: traffic_t; accept: boolean);
var joined: -4 * HISTORY..4 * DEPTH;
var total: 0..HISTORY + 1;
var next: -4..SLACK_CAP + 1;
var earlier: array[1..HISTORY] of boolean;
begin
  -- Age the slack by one cycle and charge the accept
  next := t.slack + 1;
  if accept then
    next := next - 4;
  end;
  if next > SLACK_CAP then
    next := SLACK_CAP;
  end;

  -- Add the term of the accept that reaches ROUND_TRIP cycles
  if t.recent[ROUND_TRIP - 2] then
    total := accepts_within(t, ROUND_TRIP - 2);
    if accept then
      total := total + 1;
    end;
    joined := 4 * (DEPTH - total);
    if joined < next then
      next := joined;
    end;
  end;
  assert next >= 0 "slack below zero";
  t.slack := next;

  -- Shift the record
  earlier := t.recent;
  for k: 2..HISTORY do
    t.recent[k] := earlier[k - 1];
  end;
  t.recent[1] := accept;
  t.permits := permitted(t);
end;

procedure clear_traffic(var t: traffic_t);
begin
  t.started := false;
  for k: 1..HISTORY do
    t.recent[k] := false;
  end;
  t.slack := SLACK_CAP;
  t.permits := true;
end;

-- Lookup meters

function headroom(level: level_t): level_t;
begin
  return level = METER_FULL ? METER_FULL : level + 1;
end;

-- Cache rows

function rows_used(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i: index_t do
    if i < count & cache[i].row >= n then
      n := cache[i].row + 1;
    end;
  end;
  return n;
end;

-- Relabel rows in order of first use and put half 0 first, since the
-- scheduling only compares rows and treats both halves alike
procedure canonicalize();
var label: array[row_t] of 0..DEPTH;
var next: 0..DEPTH;
var flip: boolean;
begin
  for r: row_t do
    label[r] := DEPTH;
  end;
  next := 0;
  flip := SYMMETRY & count > 0 & cache[0].half = 1;
  for i: index_t do
    if i < count then
      if label[cache[i].row] = DEPTH then
        label[cache[i].row] := next;
        next := next + 1;
      end;
      if SYMMETRY then
        cache[i].row := label[cache[i].row];
      end;
      if flip then
        cache[i].half := 1 - cache[i].half;
      end;
    else
      undefine cache[i];
    end;
  end;
end;

-- One clock cycle
procedure cycle(take: boolean; read0: read_t; read1: read_t; insert_half: half_t; insert_row: row_t);
var busy: 0..2;
var head: 0..DEPTH;
var head_half: half_t;
var slot_half: array[0..1] of half_t;
var data_ready: array[0..1] of boolean;
var parity_ready: array[0..1] of boolean;
var blocked: boolean;
var capture_ready: boolean;
var data_step: array[0..1] of boolean;
var parity_step: array[0..1] of boolean;
var data_to_half: array[half_t] of boolean;
var capture_to_half: array[half_t] of boolean;
var slot_urgent: array[half_t] of boolean;
var quiet: boolean;
var urgent: array[half_t] of boolean;
var reads: 0..2;
var single_half: half_t;
var read_busy: array[0..2] of boolean;
var data_grant: array[0..1] of boolean;
var parity_grant: array[0..1] of boolean;
var capture_grant: boolean;
var rtl_grant: boolean;
var opposite: half_t;
var accept: boolean;
var inserting: boolean;
var returned: 0..DEPTH + 3;
var merge: boolean;
var phase: phase_t;
var done: boolean;
var next: array[index_t] of entry_t;
var kept: count_t;
var freed: 0..2;
var low: level_t;
begin
  accept := take & ready & allowed(update);
  inserting := update.recent[INSERT_AGE];

  -- Read the two drains in flight, oldest first, and the head of the queue
  busy := 0;
  for s: 0..1 do
    data_ready[s] := false;
    parity_ready[s] := false;
    slot_half[s] := 0;
    if s < count then
      if cache[s].phase != WAITING then
        busy := busy + 1;
        slot_half[s] := cache[s].half;
        phase := cache[s].phase;
        data_ready[s] := phase = CAPTURED | phase = BOTH_LEFT | phase = DATA_LEFT;
        parity_ready[s] := phase = BOTH_LEFT | phase = PARITY_LEFT;
      end;
    end;
  end;
  head := busy < count ? busy : DEPTH;
  head_half := head < DEPTH ? cache[head].half : 0;

  -- Block the head on its row: a drain of its own half until it has freed,
  -- a drain of the opposite half until its data write has issued
  blocked := false;
  if head < DEPTH then
    for s: 0..1 do
      if s < busy then
        if cache[s].row = cache[head].row & (FAULT = 1 | slot_half[s] = head_half | data_ready[s]) then
          blocked := true;
        end;
      end;
    end;
  end;
  capture_ready := head < DEPTH & busy < 2 & !blocked;

  -- Order the steps, older drain first
  data_step[0] := data_ready[0];
  data_step[1] := data_ready[1] & !(data_ready[0] & slot_half[0] = slot_half[1]);
  parity_step[0] := parity_ready[0];
  parity_step[1] := parity_ready[1] & !parity_ready[0];
  for k: half_t do
    data_to_half[k] := (data_ready[0] & slot_half[0] = k) | (data_ready[1] & slot_half[1] = k);
    capture_to_half[k] := capture_ready & head_half != k & !data_to_half[k];
  end;

  -- Find the SRAM of the urgent step
  quiet := !data_ready[0] & !data_ready[1] & !parity_ready[0] & !parity_ready[1];
  for k: half_t do
    if data_ready[0] | parity_ready[0] then
      slot_urgent[k] := data_ready[0] & slot_half[0] = k;
    else
      slot_urgent[k] := data_ready[1] & slot_half[1] = k;
    end;
    urgent[k] := (FAULT = 2 ? quiet : (!data_ready[0] & !data_ready[1] & capture_ready)) ? capture_ready & head_half != k : slot_urgent[k];
  end;

  -- Steer the reads
  reads := (read0 > 0 ? 1 : 0) + (read1 > 0 ? 1 : 0);
  single_half := read0 > 0 ? read0 - 1 : (read1 > 0 ? read1 - 1 : 0);
  for s: 0..2 do
    read_busy[s] := false;
  end;
  if reads = 2 then
    read_busy[0] := true;
    read_busy[1] := true;
    read_busy[2] := read0 = read1;
  elsif reads = 1 then
    if urgent[single_half] then
      read_busy[1 - single_half] := true;
      read_busy[2] := true;
    else
      read_busy[single_half] := true;
    end;
  end;

  -- Grant the steps on the SRAMs that reads leave free
  for s: 0..1 do
    data_grant[s] := data_step[s] & !read_busy[slot_half[s]];
    parity_grant[s] := parity_step[s] & !read_busy[2];
  end;
  opposite := 1 - head_half;
  capture_grant := capture_to_half[opposite] & !read_busy[opposite];

  -- Check the grant as the RTL forms it from the read pattern
  rtl_grant := capture_to_half[opposite]
               & (reads = 0 | (reads = 1 & (single_half != head_half ? (FAULT = 2 ? quiet : !data_ready[0] & !data_ready[1]) : !slot_urgent[head_half])));
  assert rtl_grant = capture_grant "capture grant differs from the steering";
  assert !(data_grant[0] & data_grant[1] & slot_half[0] = slot_half[1]) "half written twice";

  -- Return credits for the entries in their freeing cycle and the last merge
  returned := credits + freeing + (merge_credit ? 1 : 0);
  assert returned <= DEPTH "credit count above the depth";
  assert !(accept & credits = 0) "accept with no credit";

  -- Step the drains and drop the entries whose last write issued
  undefine next;
  kept := 0;
  freed := 0;
  merge := false;
  for i: index_t do
    if i < count then
      next[kept] := cache[i];
      done := false;
      if i < busy then
        switch cache[i].phase
        case CAPTURED:
          next[kept].phase := data_grant[i] ? PARITY_LEFT : BOTH_LEFT;
        case BOTH_LEFT:
          if data_grant[i] & parity_grant[i] then
            done := true;
          elsif data_grant[i] then
            next[kept].phase := PARITY_LEFT;
          elsif parity_grant[i] then
            next[kept].phase := DATA_LEFT;
          end;
        case PARITY_LEFT:
          done := parity_grant[i];
        case DATA_LEFT:
          done := data_grant[i];
        end;
      else
        if i = head & capture_grant then
          next[kept].phase := CAPTURED;
        end;

        -- Merge into an entry that was waiting at the start of the cycle
        if inserting & cache[i].half = insert_half & cache[i].row = insert_row then
          merge := true;
        end;
      end;

      -- Free an entry one cycle after its last write
      if done then
        undefine next[kept];
        freed := freed + 1;
      else
        kept := kept + 1;
      end;
    end;
  end;

  -- Take a free entry for an insert that does not merge
  if inserting & !merge then
    assert count < DEPTH "insert with no free entry";
    next[kept].half := insert_half;
    next[kept].row := insert_row;
    next[kept].phase := WAITING;
    kept := kept + 1;
  end;
  cache := next;
  count := kept;
  freeing := freed;
  merge_credit := merge;

  -- Count the credits and register ready
  credits := returned - (accept ? 1 : 0);
  ready := accept ? returned >= 2 : returned >= 1;

  -- Advance the traffic records and the meters
  if accept then
    update.started := true;
  end;
  advance(update, accept);
  if memory = 0 then
    for p: 0..1 do
      if (p = 0 ? read0 : read1) > 0 then
        meter[p] := headroom(meter[p]) - 2;
      else
        meter[p] := headroom(meter[p]);
      end;
    end;

    -- Sort the meters, since both lookups read both halves alike
    if SYMMETRY & meter[0] > meter[1] then
      low := meter[1];
      meter[1] := meter[0];
      meter[0] := low;
    end;
  else
    if read0 > 0 then
      meter[0] := headroom(meter[0]) - 2;
    else
      meter[0] := headroom(meter[0]);
    end;
    if read1 > 0 then
      cross.started := true;
    end;
    advance(cross, read1 > 0);
  end;

  canonicalize();
end;

-- Environment
ruleset take: boolean; read0: read_t; read1: read_t; insert_half: half_t; insert_row: row_t do
  rule "cycle"
    -- Choose an insert's half and row only when it enters
    (update.recent[INSERT_AGE] ? insert_row <= rows_used() : insert_half = 0 & insert_row = 0)

    -- Keep the update source to its rule, at the edge once started
    & (!take | allowed(update))
    & (!EDGE_ONLY | !update.started | take = allowed(update))

    -- Keep the lookups to their rate, and the other update port to its rule
    & (!PAIRED_READS | read0 = read1)
    & (read0 = 0 | headroom(meter[0]) >= 2)
    & (read1 = 0 | (memory = 0 ? headroom(meter[1]) >= 2 : allowed(cross)))
    & (memory = 0 | !EDGE_ONLY | !cross.started | (read1 > 0) = allowed(cross))
  ==>
  begin
    cycle(take, read0, read1, insert_half, insert_row);
  end;
end;

ruleset environment: 0..1 do
  startstate
    memory := environment;
    undefine cache;
    count := 0;
    freeing := 0;
    credits := DEPTH;
    ready := true;
    merge_credit := false;
    clear_traffic(update);
    for p: 0..1 do
      meter[p] := METER_FULL;
    end;
    undefine cross;
    if memory = 1 then
      clear_traffic(cross);
      undefine meter[1];
    end;
  end;
end;

-- The port is ready whenever its rule allows an update
invariant "ready within the update rule"
  !allowed(update) | ready;

-- Every credit is a free entry, an entry, a merge or an update on its way
invariant "credits balance"
  credits + count + freeing + (merge_credit ? 1 : 0) + accepts_within(update, INSERT_AGE) = DEPTH;

-- Return the credits within TRIP_LIMIT cycles, taken in the order of the
-- accepts
invariant "credit round trip"
  TRIP_LIMIT = 0 | DEPTH - credits <= accepts_within(update, TRIP_LIMIT - 1);
