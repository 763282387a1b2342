-- Level-one memory model

const
  ENTRIES: 2;
  ROWS: 2;
  DATA_BITS: 1;
  WAIT_LIMIT: 8;

  -- Planted faults: 0 none, 1 no captured-row forward, 2 two drains on one row,
  -- 3 entry freed in the cycle its last write issues.
  FAULT: 0;

type
  half_t: 0..1;
  row_t: 0..ROWS - 1;
  data_t: 0..(1 << DATA_BITS) - 1;
  ram_t: 0..2;
  index_t: 0..ENTRIES - 1;
  count_t: 0..ENTRIES;
  phase_t: enum { WAITING, DRAINING };

  entry_t: record
    half: half_t;
    row: row_t;
    data: data_t;
    phase: phase_t;
    capture_age: 0..2;
    captured: data_t;
    data_done: boolean;
    parity_done: boolean;
    freeing: boolean;
    wait: 0..WAIT_LIMIT;
  end;

  read_t: record
    valid: boolean;
    half: half_t;
    row: row_t;
    value: data_t;
  end;

var
  ram: array[ram_t] of array[row_t] of data_t;
  cache: array[index_t] of entry_t;
  count: count_t;
  reads: array[0..1] of read_t;
  table: array[half_t] of array[row_t] of data_t;
  single_read: boolean;

-- Drain bookkeeping

function in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < count & cache[i].phase = DRAINING & !cache[i].freeing then
      n := n + 1;
    end;
  end;
  return n;
end;

function row_in_flight(r: row_t): boolean;
begin
  for i: index_t do
    if i < count & cache[i].phase = DRAINING & !cache[i].freeing & cache[i].row = r then
      return true;
    end;
  end;
  return false;
end;

-- A drain on the row blocks a capture of its own half, and of the other
-- half until its data write is done
function row_blocked(h: half_t; r: row_t): boolean;
begin
  for i: index_t do
    if i < count & cache[i].phase = DRAINING & !cache[i].freeing & cache[i].row = r then
      if cache[i].half = h | !cache[i].data_done then
        return true;
      end;
    end;
  end;
  return false;
end;

function can_capture(i: index_t): boolean;
begin
  if FAULT = 2 then
    return in_flight() < 2;
  end;
  return in_flight() < 2 & !row_blocked(cache[i].half, cache[i].row);
end;

-- SRAM wanted by the first step in drain order, 3 for none. Data writes
-- come first, then a capture, then parity writes.
function data_left(): boolean;
begin
  for i: index_t do
    if i < count & cache[i].phase = DRAINING & !cache[i].freeing
       & !cache[i].data_done & cache[i].capture_age >= 1 then
      return true;
    end;
  end;
  return false;
end;

function urgent_ram(): 0..3;
begin
  if !data_left() then
    for i: index_t do
      if i < count & cache[i].phase = WAITING then
        if can_capture(i) then
          return 1 - cache[i].half;
        end;
        return 3;
      end;
    end;
    return 3;
  end;
  for i: index_t do
    if i < count & cache[i].phase = DRAINING & !cache[i].freeing then
      if !cache[i].data_done & cache[i].capture_age >= 1 then
        return cache[i].half;
      end;
      if !cache[i].parity_done & cache[i].capture_age = 2 then
        return 2;
      end;
    end;
  end;
  return 3;
end;

function freed_this_cycle(): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < count & cache[i].freeing then
      n := n + 1;
    end;
  end;
  return n;
end;

function coalesce_target(h: half_t; r: row_t): 0..ENTRIES;
begin
  for i: index_t do
    if i < count & cache[i].phase = WAITING & cache[i].half = h & cache[i].row = r then
      return i;
    end;
  end;
  return ENTRIES;
end;

function can_insert(h: half_t; r: row_t): boolean;
begin
  return coalesce_target(h, r) < ENTRIES | count - freed_this_cycle() < ENTRIES;
end;

-- Level-one read result
function read_result(p: 0..1): data_t;
var value: data_t;
var h: half_t;
var r: row_t;
begin
  h := reads[p].half;
  r := reads[p].row;
  value := reads[p].value;
  if FAULT != 1 then
    for i: index_t do
      if i < count & cache[i].phase = DRAINING & cache[i].half != h & cache[i].row = r & cache[i].capture_age = 2 then
        value := cache[i].captured;
      end;
    end;
  end;
  for i: index_t do
    if i < count & cache[i].half = h & cache[i].row = r then
      value := cache[i].data;
    end;
  end;
  return value;
end;

procedure clear_read(p: 0..1);
begin
  undefine reads[p];
  reads[p].valid := false;
end;

-- One clock cycle
procedure cycle(read_count: 0..2; half0: half_t; row0: row_t; half1: half_t; row1: row_t;
                rebuild: boolean; insert: boolean; insert_half: half_t; insert_row: row_t; insert_data: data_t);
var busy: array[ram_t] of boolean;
var last_write: array[index_t] of boolean;
var was_waiting: array[index_t] of boolean;
var rebuild0: boolean;
var urgent: 0..3;
var next: array[index_t] of entry_t;
var kept: count_t;
var target: 0..ENTRIES;
var wrote: boolean;
var first_waiting: boolean;
begin
  -- Compare reads issued last cycle
  for p: 0..1 do
    if reads[p].valid then
      assert read_result(p) = table[reads[p].half][reads[p].row] "stale read";
    end;
  end;

  for s: ram_t do
    busy[s] := false;
  end;
  for i: index_t do
    last_write[i] := false;
    was_waiting[i] := i < count & cache[i].phase = WAITING;
  end;

  -- Steer and issue reads
  if read_count = 1 then
    if single_read then
      urgent := urgent_ram();
      rebuild0 := urgent = half0;
    else
      rebuild0 := rebuild;
    end;
  else
    rebuild0 := false;
  end;
  for p: 0..1 do
    clear_read(p);
  end;
  if read_count >= 1 then
    reads[0].valid := true;
    reads[0].half := half0;
    reads[0].row := row0;
    if rebuild0 then
      assert !busy[1 - half0] & !busy[2] "SRAM used twice";
      busy[1 - half0] := true;
      busy[2] := true;
      reads[0].value := ram[1 - half0][row0] ^ ram[2][row0];
    else
      busy[half0] := true;
      reads[0].value := ram[half0][row0];
    end;
  end;
  if read_count = 2 then
    reads[1].valid := true;
    reads[1].half := half1;
    reads[1].row := row1;
    if half1 != half0 then
      assert !busy[half1] "SRAM used twice";
      busy[half1] := true;
      reads[1].value := ram[half1][row1];
    else
      assert !busy[1 - half1] & !busy[2] "SRAM used twice";
      busy[1 - half1] := true;
      busy[2] := true;
      reads[1].value := ram[1 - half1][row1] ^ ram[2][row1];
    end;
  end;

  -- Issue drain steps oldest first into free SRAMs
  first_waiting := true;
  for i: index_t do
    if i < count then
      if cache[i].phase = DRAINING then
        if !cache[i].freeing then
          wrote := false;
          if !cache[i].data_done & cache[i].capture_age >= 1 & !busy[cache[i].half] then
            busy[cache[i].half] := true;
            ram[cache[i].half][cache[i].row] := cache[i].data;
            cache[i].data_done := true;
            wrote := true;
          end;
          if !cache[i].parity_done & cache[i].capture_age = 2 & !busy[2] then
            busy[2] := true;
            ram[2][cache[i].row] := cache[i].data ^ cache[i].captured;
            cache[i].parity_done := true;
            wrote := true;
          end;
          last_write[i] := wrote & cache[i].data_done & cache[i].parity_done;
        end;
      elsif first_waiting then
        first_waiting := false;
        if can_capture(i) & !busy[1 - cache[i].half] then
          busy[1 - cache[i].half] := true;
          cache[i].captured := ram[1 - cache[i].half][cache[i].row];
          cache[i].phase := DRAINING;
          cache[i].capture_age := 0;
        end;
      end;
    end;
  end;

  -- Age entries and check the wait bound
  for i: index_t do
    if i < count then
      if single_read then
        assert cache[i].wait < WAIT_LIMIT "entry waits too long";
        cache[i].wait := cache[i].wait + 1;
      end;
      if cache[i].phase = DRAINING & cache[i].capture_age < 2 then
        cache[i].capture_age := cache[i].capture_age + 1;
      end;
    end;
  end;

  -- Coalesce into an entry whose drain had not started at the start of the cycle
  target := ENTRIES;
  if insert then
    for i: index_t do
      if was_waiting[i] & cache[i].half = insert_half & cache[i].row = insert_row then
        target := i;
        cache[i].data := insert_data;
      end;
    end;
    table[insert_half][insert_row] := insert_data;
  end;

  -- Free entries one cycle after their last write
  undefine next;
  kept := 0;
  for i: index_t do
    if i < count & !cache[i].freeing & !(FAULT = 3 & last_write[i]) then
      next[kept] := cache[i];
      if last_write[i] then
        next[kept].freeing := true;
      end;
      kept := kept + 1;
    end;
  end;

  -- Take a free entry otherwise
  if insert & target = ENTRIES then
    assert kept < ENTRIES "insert with no free entry";
    next[kept].half := insert_half;
    next[kept].row := insert_row;
    next[kept].data := insert_data;
    next[kept].phase := WAITING;
    next[kept].capture_age := 0;
    next[kept].data_done := false;
    next[kept].parity_done := false;
    next[kept].freeing := false;
    if single_read then
      next[kept].wait := 0;
    end;
    kept := kept + 1;
  end;

  cache := next;
  count := kept;
end;

-- Environment
-- Inputs are numbered to keep the rule count small: a read choice is none, a
-- lone read (address, steering) or two reads, and an insert choice is none or
-- (address, data).
ruleset read_choice: 0..4 * ROWS + 4 * ROWS * ROWS; insert_choice: 0..2 * ROWS * (1 << DATA_BITS) do
  rule "cycle"
    (!single_read | read_choice <= 2 * ROWS)
    & (insert_choice = 0 | can_insert((insert_choice - 1) % 2, ((insert_choice - 1) / 2) % ROWS))
  ==>
  var lone: 0..4 * ROWS;
  var pair: 0..4 * ROWS * ROWS;
  var insert: 0..2 * ROWS * (1 << DATA_BITS);
  begin
    lone := (read_choice + 4 * ROWS - 1) % (4 * ROWS);
    pair := (read_choice + 4 * ROWS * ROWS - 1 - 4 * ROWS) % (4 * ROWS * ROWS);
    insert := (insert_choice + 2 * ROWS * (1 << DATA_BITS) - 1) % (2 * ROWS * (1 << DATA_BITS));
    if read_choice = 0 then
      if insert_choice = 0 then
        cycle(0, 0, 0, 0, 0, false, false, 0, 0, 0);
      else
        cycle(0, 0, 0, 0, 0, false, true, insert % 2, (insert / 2) % ROWS, insert / (2 * ROWS));
      end;
    elsif read_choice <= 4 * ROWS then
      if insert_choice = 0 then
        cycle(1, lone % 2, (lone / 2) % ROWS, 0, 0, lone >= 2 * ROWS, false, 0, 0, 0);
      else
        cycle(1, lone % 2, (lone / 2) % ROWS, 0, 0, lone >= 2 * ROWS, true, insert % 2, (insert / 2) % ROWS, insert / (2 * ROWS));
      end;
    else
      if insert_choice = 0 then
        cycle(2, pair % 2, (pair / 2) % ROWS, (pair / (2 * ROWS)) % 2, pair / (4 * ROWS), false, false, 0, 0, 0);
      else
        cycle(2, pair % 2, (pair / 2) % ROWS, (pair / (2 * ROWS)) % 2, pair / (4 * ROWS), false, true, insert % 2, (insert / 2) % ROWS, insert / (2 * ROWS));
      end;
    end;
  end;
end;

ruleset mode: boolean do
  startstate
    for s: ram_t do
      for r: row_t do
        ram[s][r] := 0;
      end;
    end;
    for h: half_t do
      for r: row_t do
        table[h][r] := 0;
      end;
    end;
    undefine cache;
    count := 0;
    for p: 0..1 do
      clear_read(p);
    end;
    single_read := mode;
  end;
end;

-- Parity holds on every row with no drain in flight
invariant "parity"
  forall r: row_t do
    row_in_flight(r) | ram[2][r] = (ram[0][r] ^ ram[1][r])
  end;
