-- Level-two pipeline model

const
  DEPTH: 2;
  ADDRS: 2;
  IN_FLIGHT: 3;

  -- Planted faults: 0 none, 1 update 0 takes update 1's same-cycle X instead of
  -- the reverse, 2 no same-cycle forward, 3 lookup forward without distance 2.
  FAULT: 0;

type
  addr_t: 0..ADDRS - 1;
  bit_t: 0..1;
  port_t: 0..1;
  stage_t: 1..6;
  credit_t: 0..DEPTH;
  slot_t: 0..DEPTH - 1;

  update_t: record
    valid: boolean;
    addr: addr_t;
    data: bit_t;
    other: bit_t;
    x: bit_t;
  end;

  lookup_t: record
    valid: boolean;
    addr: addr_t;
    expected: bit_t;
    level_one: bit_t;
  end;

  entry_t: record
    addr: addr_t;
    started: boolean;
    age: 0..3;
  end;

  cache_t: record
    count: credit_t;
    entry: array[slot_t] of entry_t;
  end;

var
  table: array[addr_t] of bit_t;
  bank: array[port_t] of array[addr_t] of bit_t;
  updates: array[port_t] of array[stage_t] of update_t;
  lookups: array[1..4] of lookup_t;
  cache: array[port_t] of cache_t;
  credit: array[port_t] of credit_t;
  ready: array[port_t] of boolean;
  data_mode: boolean;

procedure clear_update(u: port_t; k: stage_t);
begin
  undefine updates[u][k];
  updates[u][k].valid := false;
end;

procedure clear_lookup(k: 1..4);
begin
  undefine lookups[k];
  lookups[k].valid := false;
end;

function hit(u: port_t; k: stage_t; a: addr_t): boolean;
begin
  return updates[u][k].valid & updates[u][k].addr = a;
end;

function pending(u: port_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for k: 1..5 do
    if updates[u][k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight(): 0..12;
var n: 0..12;
begin
  n := 0;
  for u: port_t do
    for k: stage_t do
      if updates[u][k].valid then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Lookup result in cycle 4
function lookup_result(): bit_t;
var a: addr_t;
begin
  a := lookups[4].addr;
  if hit(1, 5, a) then return updates[1][5].data; end;
  if hit(0, 5, a) then return updates[0][5].data; end;
  if FAULT != 3 then
    if hit(1, 6, a) then return updates[1][6].data; end;
    if hit(0, 6, a) then return updates[0][6].data; end;
  end;
  return lookups[4].level_one;
end;

-- Coded value in cycle 4, youngest other-port X first
function coded_value(u: port_t; same_cycle: boolean; same_x: bit_t): bit_t;
var a: addr_t;
begin
  a := updates[u][4].addr;
  if same_cycle & hit(1 - u, 4, a) then
    return updates[u][4].data ^ same_x;
  end;
  if hit(1 - u, 5, a) then
    return updates[u][4].data ^ updates[1 - u][5].x;
  end;
  if hit(1 - u, 6, a) then
    return updates[u][4].data ^ updates[1 - u][6].x;
  end;
  return updates[u][4].data ^ updates[u][4].other;
end;

-- One clock cycle
procedure cycle(lookup: boolean; lookup_addr: addr_t;
                accept: array[port_t] of boolean; update_addr: array[port_t] of addr_t; update_data: array[port_t] of bit_t;
                drain: array[port_t] of 0..2);
var returned: array[port_t] of credit_t;
var coalesced: boolean;
var next: cache_t;
var kept: credit_t;
var freed: boolean;
begin
  -- Check the lookup leaving cycle 4
  if lookups[4].valid then
    assert lookup_result() = lookups[4].expected "lookup returns stale data";
  end;

  -- Take level-one results in cycle 3
  if lookups[3].valid then
    lookups[3].level_one := bank[0][lookups[3].addr] ^ bank[1][lookups[3].addr];
  end;
  for u: port_t do
    if updates[u][3].valid then
      updates[u][3].other := bank[1 - u][updates[u][3].addr];
    end;
  end;

  -- Form X in cycle 4, update 0 before update 1
  if FAULT = 1 then
    if updates[1][4].valid then
      updates[1][4].x := coded_value(1, false, 0);
    end;
    if updates[0][4].valid then
      updates[0][4].x := coded_value(0, updates[1][4].valid, updates[1][4].x);
    end;
  else
    if updates[0][4].valid then
      updates[0][4].x := coded_value(0, false, 0);
    end;
    if updates[1][4].valid then
      updates[1][4].x := coded_value(1, FAULT != 2 & updates[0][4].valid, updates[0][4].x);
    end;
  end;

  -- Drain the write caches
  for u: port_t do
    returned[u] := 0;
  end;
  for u: port_t do
    if updates[u][5].valid then
      bank[u][updates[u][5].addr] := updates[u][5].x;
    end;
  end;
  for u: port_t do
  if !data_mode then
    returned[u] := 0;
    undefine next;
    kept := 0;
    freed := false;
    for i: slot_t do
      if i < cache[u].count then
        next.entry[kept] := cache[u].entry[i];
        if cache[u].entry[i].started then
          if drain[u] = 2 & !freed & cache[u].entry[i].age = 3 then
            freed := true;
            returned[u] := returned[u] + 1;
          else
            if next.entry[kept].age < 3 then
              next.entry[kept].age := next.entry[kept].age + 1;
            end;
            kept := kept + 1;
          end;
        else
          kept := kept + 1;
        end;
      end;
    end;
    next.count := kept;
    for i: slot_t do
      if drain[u] = 1 & i < kept & !next.entry[i].started & (i = 0 | next.entry[i - 1].started) then
        next.entry[i].started := true;
        next.entry[i].age := 1;
      end;
    end;

    -- Insert X at the end of cycle 5
    if updates[u][5].valid then
      coalesced := false;
      for i: slot_t do
        if i < cache[u].count & !cache[u].entry[i].started & cache[u].entry[i].addr = updates[u][5].addr then
          coalesced := true;
        end;
      end;
      if coalesced then
        returned[u] := returned[u] + 1;
      else
        assert next.count < DEPTH "insert finds the cache full";
        next.entry[next.count].addr := updates[u][5].addr;
        next.entry[next.count].started := false;
        next.entry[next.count].age := 0;
        next.count := next.count + 1;
      end;
    end;
    cache[u] := next;
  end;
  end;

  -- Advance the pipelines
  for k := 4 to 2 by -1 do
    lookups[k] := lookups[k - 1];
  end;
  for u: port_t do
    for k := 6 to 2 by -1 do
      updates[u][k] := updates[u][k - 1];
    end;
    if updates[u][5].valid then
      undefine updates[u][5].other;
    end;
  end;

  -- Accept requests at the edge
  -- Data checks enter requests straight into cycle 3, as the port register
  -- and read issue delay every request alike.
  clear_lookup(1);
  if lookup then
    lookups[3].valid := true;
    lookups[3].addr := lookup_addr;
    lookups[3].expected := table[lookup_addr];
  else
    clear_lookup(3);
  end;
  for u: port_t do
    clear_update(u, 1);
    if accept[u] then
      if data_mode then
        updates[u][3].valid := true;
        updates[u][3].addr := update_addr[u];
        updates[u][3].data := update_data[u];
      else
        assert ready[u] & credit[u] >= 1 "update accepted without credit";
        updates[u][1].valid := true;
        updates[u][1].addr := update_addr[u];
        updates[u][1].data := update_data[u];
        credit[u] := credit[u] - 1;
      end;
      table[update_addr[u]] := update_data[u];
    elsif data_mode then
      clear_update(u, 3);
    end;
    if !data_mode then
      credit[u] := credit[u] + returned[u];
      ready[u] := credit[u] >= 1;
    end;
  end;
end;

-- Environment
-- An update choice is none or (address, data). Data checks keep at most
-- IN_FLIGHT updates between cycle 3 and the end of the forwarding window.
ruleset lookup_choice: 0..ADDRS; choice0: 0..2 * ADDRS; choice1: 0..2 * ADDRS do
  rule "data cycle"
    data_mode
    & in_flight() + (choice0 + 2 * ADDRS) / (2 * ADDRS + 1) + (choice1 + 2 * ADDRS) / (2 * ADDRS + 1) <= IN_FLIGHT
  ==>
  var accept: array[port_t] of boolean;
  var update_addr: array[port_t] of addr_t;
  var update_data: array[port_t] of bit_t;
  var drain: array[port_t] of 0..2;
  begin
    accept[0] := choice0 != 0;
    update_addr[0] := (choice0 + 2 * ADDRS - 1) % ADDRS;
    update_data[0] := ((choice0 + 2 * ADDRS - 1) / ADDRS) % 2;
    accept[1] := choice1 != 0;
    update_addr[1] := (choice1 + 2 * ADDRS - 1) % ADDRS;
    update_data[1] := ((choice1 + 2 * ADDRS - 1) / ADDRS) % 2;
    drain[0] := 0;
    drain[1] := 0;
    cycle(lookup_choice != 0, (lookup_choice + ADDRS - 1) % ADDRS, accept, update_addr, update_data, drain);
  end;
end;

-- Credit checks carry addresses only. A drain choice per cache is none,
-- start the oldest waiting entry, or free the oldest entry three cycles after
-- its start.
ruleset choice0: 0..ADDRS; choice1: 0..ADDRS; drain0: 0..2; drain1: 0..2 do
  rule "credit cycle"
    !data_mode & (choice0 = 0 | ready[0]) & (choice1 = 0 | ready[1])
  ==>
  var accept: array[port_t] of boolean;
  var update_addr: array[port_t] of addr_t;
  var update_data: array[port_t] of bit_t;
  var drain: array[port_t] of 0..2;
  begin
    accept[0] := choice0 != 0;
    update_addr[0] := (choice0 + ADDRS - 1) % ADDRS;
    update_data[0] := 0;
    accept[1] := choice1 != 0;
    update_addr[1] := (choice1 + ADDRS - 1) % ADDRS;
    update_data[1] := 0;
    drain[0] := drain0;
    drain[1] := drain1;
    cycle(false, 0, accept, update_addr, update_data, drain);
  end;
end;

ruleset mode: boolean do
startstate
  data_mode := mode;
  for a: addr_t do
    table[a] := 0;
    bank[0][a] := 0;
    bank[1][a] := 0;
  end;
  for u: port_t do
    for k: stage_t do
      clear_update(u, k);
    end;
    undefine cache[u];
    cache[u].count := 0;
    credit[u] := DEPTH;
    ready[u] := true;
  end;
  for k: 1..4 do
    clear_lookup(k);
  end;
end;
end;

-- Credits account for every entry and every update not yet inserted
invariant "credits"
  data_mode | forall u: port_t do
    credit[u] + cache[u].count + pending(u) = DEPTH & (ready[u] | cache[u].count + pending(u) = DEPTH)
  end;

-- Every address reads back the reference once no update is in flight
invariant "coding"
  forall a: addr_t do
    exists u: port_t do exists k: stage_t do updates[u][k].valid end end
    | (bank[0][a] ^ bank[1][a]) = table[a]
  end;
