// Haiphong-MPT reference model

`timescale 1ns/1ps

package mpt_tb_pkg;

  localparam int ENTRIES = 512;
  localparam int LOOKUP_PORTS = 3;
  localparam int UPDATE_PORTS = 2;
  localparam int LATENCY = 6;
  localparam int METER_FULL = 9;
  localparam int ROUND_TRIP = 20;

  typedef struct {
    int unsigned accept_cycle;
    int unsigned due_cycle;
    bit [8:0] addr;
    bit [127:0] data;
  } response_t;

  typedef enum int {
    RESPONSE_NONE,
    RESPONSE_MATCH,
    RESPONSE_MISMATCH,
    RESPONSE_UNEXPECTED,
    RESPONSE_MISSING
  } response_check_t;

  // Pseudo-random numbers that do not depend on the simulator's seeding
  class mpt_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      value = next();
      return int'(value[47:16] % limit);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] word();
      bit [127:0] value;
      value[63:0] = next();
      value[127:64] = next();
      return value;
    endfunction
  endclass

  // Responses a lookup port still owes, oldest first
  class mpt_response_fifo;
    response_t items [$];
  endclass

  // Update rule of one port: at most D updates in any n < R cycles and
  // D + floor((n - R)/4) in any n >= R cycles. A window that starts at an
  // accepted update is the shortest for its count, so only those are checked.
  // For n >= R the bound reads 4*count - n <= 4*D - R, which keeps a running
  // minimum over the updates that have left the short windows.
  class mpt_update_rule;
    int cache_depth;
    int round_trip;
    int unsigned count;
    int unsigned recent [$];
    int unsigned window [$];
    int unsigned old_index;
    longint old_minimum;
    bit broken;

    function new(int depth);
      set_depth(depth);
      restart();
    endfunction

    function void set_depth(int depth);
      cache_depth = depth;
      round_trip = ROUND_TRIP;
    endfunction

    function void restart();
      count = 0;
      recent.delete();
      window.delete();
      old_index = 0;
      old_minimum = 0;
      broken = 0;
    endfunction

    function void age(int unsigned cycle);
      longint term;
      while (recent.size() > 0 && cycle - recent[0] + 1 >= round_trip)
        void'(recent.pop_front());
      while (window.size() > 0 && cycle - window[0] + 1 >= round_trip) begin
        term = 4 * longint'(old_index) - longint'(window[0]);
        if (old_index == 0 || term < old_minimum)
          old_minimum = term;
        old_index++;
        void'(window.pop_front());
      end
    endfunction

    function bit allowed(int unsigned cycle);
      longint bound;
      age(cycle);
      if (recent.size() + 1 > cache_depth)
        return 0;
      if (old_index == 0)
        return 1;
      // The window from old update j to the new one holds count - j + 1
      bound = longint'(round_trip) - 4 * longint'(cache_depth) - longint'(cycle) - 1
              + 4 * longint'(count) + 4;
      return old_minimum >= bound;
    endfunction

    // Check a later cycle against the rule, with no update in between and
    // without changing the state
    function bit allowed_later(int unsigned cycle);
      int unsigned recent_count;
      int unsigned index;
      longint minimum;
      longint term;
      longint bound;
      recent_count = 0;
      foreach (recent[i])
        if (cycle - recent[i] + 1 < round_trip)
          recent_count++;
      if (recent_count + 1 > cache_depth)
        return 0;
      index = old_index;
      minimum = old_minimum;
      foreach (window[i]) begin
        if (cycle - window[i] + 1 >= round_trip) begin
          term = 4 * longint'(index) - longint'(window[i]);
          if (index == 0 || term < minimum)
            minimum = term;
          index++;
        end
      end
      if (index == 0)
        return 1;
      bound = longint'(round_trip) - 4 * longint'(cache_depth) - longint'(cycle) - 1
              + 4 * longint'(count) + 4;
      return minimum >= bound;
    endfunction

    // Count the cycles until the rule allows an update
    function int unsigned cycles_to_allowed(int unsigned cycle, int unsigned limit);
      for (int unsigned ahead = 0; ahead < limit; ahead++)
        if (allowed_later(cycle + ahead))
          return ahead;
      return limit;
    endfunction

    function void accept(int unsigned cycle);
      if (!allowed(cycle))
        broken = 1;
      count++;
      recent.push_back(cycle);
      window.push_back(cycle);
    endfunction
  endclass

  // Table, ordering, response timing and the traffic rules
  class mpt_ref_model;
    bit [127:0] entries [ENTRIES];
    mpt_response_fifo pending [LOOKUP_PORTS];
    mpt_update_rule rule [UPDATE_PORTS];
    int cache_depth;

    // Staged requests of the cycle in progress
    int unsigned staged_cycle;
    bit staged_update_valid [UPDATE_PORTS];
    bit [8:0] staged_update_addr [UPDATE_PORTS];
    bit [127:0] staged_update_data [UPDATE_PORTS];
    bit staged_lookup [LOOKUP_PORTS];

    // Lookup meters, in half-lookups
    int meter_level [LOOKUP_PORTS];

    bit lookup_rate_broken;

    // Counters for the report
    int unsigned lookups_accepted [LOOKUP_PORTS];
    int unsigned updates_accepted [UPDATE_PORTS];
    int unsigned responses_checked;
    int unsigned longest_latency;

    function new(int depth);
      cache_depth = depth;
      for (int port = 0; port < LOOKUP_PORTS; port++)
        pending[port] = new();
      for (int port = 0; port < UPDATE_PORTS; port++)
        rule[port] = new(depth);
      clear_table();
      for (int port = 0; port < LOOKUP_PORTS; port++)
        meter_level[port] = METER_FULL;
      restart_update_rule();
      lookup_rate_broken = 0;
      responses_checked = 0;
      longest_latency = 0;
      for (int port = 0; port < LOOKUP_PORTS; port++)
        lookups_accepted[port] = 0;
      for (int port = 0; port < UPDATE_PORTS; port++)
        updates_accepted[port] = 0;
      clear_stage(0);
    endfunction

    function void clear_table();
      for (int addr = 0; addr < ENTRIES; addr++)
        entries[addr] = '0;
    endfunction

    function void clear_stage(int unsigned cycle);
      staged_cycle = cycle;
      for (int port = 0; port < UPDATE_PORTS; port++) begin
        staged_update_valid[port] = 0;
        staged_update_addr[port] = '0;
        staged_update_data[port] = '0;
      end
      for (int port = 0; port < LOOKUP_PORTS; port++)
        staged_lookup[port] = 0;
    endfunction

    // Core logic reset: the table reads zero, responses not yet due are
    // dropped, and the meters start full.
    function void core_reset(int unsigned last_answered_cycle);
      mpt_response_fifo fifo;
      clear_table();
      for (int port = 0; port < LOOKUP_PORTS; port++) begin
        fifo = pending[port];
        while (fifo.items.size() > 0 && fifo.items[$].due_cycle > last_answered_cycle)
          void'(fifo.items.pop_back());
        meter_level[port] = METER_FULL;
      end
    endfunction

    // A lookup accepted in this cycle sees every update of earlier cycles
    // and none of this cycle, so it reads the table before the stage applies.
    // Queues are reached through a local handle because one simulator
    // drops the queue's contents when it is written through an indexed
    // array of handles.
    function void accept_lookup(int port, int unsigned cycle, bit [8:0] addr);
      mpt_response_fifo fifo;
      response_t response;
      response.accept_cycle = cycle;
      response.due_cycle = cycle + LATENCY;
      response.addr = addr;
      response.data = entries[addr];
      fifo = pending[port];
      fifo.items.push_back(response);
      staged_lookup[port] = 1;
      lookups_accepted[port]++;
      if (meter_headroom(port) < 2)
        lookup_rate_broken = 1;
    endfunction

    function void accept_update(int port, int unsigned cycle, bit [8:0] addr, bit [127:0] data);
      rule[port].accept(cycle);
      staged_update_valid[port] = 1;
      staged_update_addr[port] = addr;
      staged_update_data[port] = data;
      updates_accepted[port]++;
    endfunction

    // Apply the cycle: update 0, then update 1, then the meters
    function void end_cycle(int unsigned cycle);
      int headroom;
      for (int port = 0; port < UPDATE_PORTS; port++)
        if (staged_update_valid[port])
          entries[staged_update_addr[port]] = staged_update_data[port];
      for (int port = 0; port < LOOKUP_PORTS; port++) begin
        headroom = meter_headroom(port);
        if (staged_lookup[port])
          meter_level[port] = (headroom >= 2) ? headroom - 2 : 0;
        else
          meter_level[port] = headroom;
      end
      clear_stage(cycle + 1);
    endfunction

    function bit [127:0] peek(bit [8:0] addr);
      return entries[addr];
    endfunction

    function int meter_headroom(int port);
      return (meter_level[port] + 1 > METER_FULL) ? METER_FULL : meter_level[port] + 1;
    endfunction

    function bit lookup_within_rate(int port);
      return meter_headroom(port) >= 2;
    endfunction

    // Compare one cycle of a lookup port's response outputs
    function response_check_t check_response(int port, int unsigned cycle, bit valid,
                                             logic [127:0] data, output response_t expected);
      bit due;
      mpt_response_fifo fifo;
      fifo = pending[port];
      expected = '{default: '0};
      due = fifo.items.size() > 0 && fifo.items[0].due_cycle == cycle;
      if (fifo.items.size() > 0 && fifo.items[0].due_cycle < cycle) begin
        expected = fifo.items.pop_front();
        return RESPONSE_MISSING;
      end
      if (!valid) begin
        if (due) begin
          expected = fifo.items.pop_front();
          return RESPONSE_MISSING;
        end
        return RESPONSE_NONE;
      end
      if (!due) begin
        if (fifo.items.size() > 0)
          expected = fifo.items[0];
        return RESPONSE_UNEXPECTED;
      end
      expected = fifo.items.pop_front();
      responses_checked++;
      if (cycle - expected.accept_cycle > longest_latency)
        longest_latency = cycle - expected.accept_cycle;
      if (data !== expected.data)
        return RESPONSE_MISMATCH;
      return RESPONSE_MATCH;
    endfunction

    function int unsigned responses_pending();
      int unsigned total;
      total = 0;
      for (int port = 0; port < LOOKUP_PORTS; port++)
        total += pending[port].items.size();
      return total;
    endfunction

    function void set_depth(int depth);
      cache_depth = depth;
      for (int port = 0; port < UPDATE_PORTS; port++)
        rule[port].set_depth(depth);
    endfunction

    function void restart_update_rule();
      for (int port = 0; port < UPDATE_PORTS; port++)
        rule[port].restart();
      lookup_rate_broken = 0;
    endfunction

    function bit update_allowed(int port, int unsigned cycle);
      return rule[port].allowed(cycle);
    endfunction

    function int update_round_trip();
      return rule[0].round_trip;
    endfunction

    function int unsigned rule_slack(int port, int unsigned cycle);
      return rule[port].cycles_to_allowed(cycle, 64);
    endfunction

    function int unsigned update_count(int port);
      return rule[port].count;
    endfunction

    function bit update_checks_hold(int port);
      return !rule[port].broken && !lookup_rate_broken;
    endfunction
  endclass

endpackage
