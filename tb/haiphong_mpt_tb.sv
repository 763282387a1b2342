// Haiphong-MPT top-level testbench

`timescale 1ns/1ps

module haiphong_mpt_tb;

  import mpt_tb_pkg::*;

  // Register map
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CONFIG = 16'h0004;
  localparam bit [15:0] ADDR_BIST_CTRL = 16'h0008;
  localparam bit [15:0] ADDR_BIST_STATUS = 16'h000C;
  localparam bit [15:0] ADDR_INIT_STATUS = 16'h0010;
  localparam bit [15:0] ADDR_CACHE_HWM = 16'h0014;
  localparam bit [31:0] ID_VALUE = 32'h4D50_0100;

  // Timing of the specification, in cycles of the port's clock
  localparam int RESET_FALL_MIN = 3;
  localparam int RESET_FALL_MAX = 4;
  localparam int CLEAR_RISE_MIN = 258;
  localparam int CLEAR_RISE_MAX = 262;
  localparam int BIST_HOLD_MIN = 5300;
  localparam int BIST_HOLD_MAX = 6200;
  localparam int REG_ACK_HELD_LOW = 4;
  localparam int REG_FIRST_ACK_MIN = 3;
  localparam int REG_FIRST_ACK_MAX = 6;
  localparam int BIST_ACK_MIN = 6;
  localparam int BIST_ACK_MAX = 8;
  localparam int BIST_ACK_AFTER_RESET_MAX = 11;
  localparam int STATUS_RESTART = 16;
  localparam int UPDATE_WAIT_MAX = 300;
  localparam int MAX_ERRORS = 20;

  localparam bit [127:0] PATTERN = {64{2'b10}};

  // Clocks, resets and test inputs
  real period_ns;
  real reg_period_ns;
  real clk_rise_time;
  real reg_clk_rise_time;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // Lookup ports
  logic lk_valid [LOOKUP_PORTS];
  logic [8:0] lk_addr [LOOKUP_PORTS];
  wire lk_ready [LOOKUP_PORTS];
  wire lk_rsp_valid [LOOKUP_PORTS];
  wire [127:0] lk_rsp_data [LOOKUP_PORTS];

  // Update ports
  logic up_valid [UPDATE_PORTS];
  logic [8:0] up_addr [UPDATE_PORTS];
  logic [127:0] up_data [UPDATE_PORTS];
  wire up_ready [UPDATE_PORTS];

  // Register port
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  haiphong_mpt dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk0_valid(lk_valid[0]),
    .lk0_ready(lk_ready[0]),
    .lk0_addr(lk_addr[0]),
    .lk0_rsp_valid(lk_rsp_valid[0]),
    .lk0_rsp_data(lk_rsp_data[0]),
    .lk1_valid(lk_valid[1]),
    .lk1_ready(lk_ready[1]),
    .lk1_addr(lk_addr[1]),
    .lk1_rsp_valid(lk_rsp_valid[1]),
    .lk1_rsp_data(lk_rsp_data[1]),
    .lk2_valid(lk_valid[2]),
    .lk2_ready(lk_ready[2]),
    .lk2_addr(lk_addr[2]),
    .lk2_rsp_valid(lk_rsp_valid[2]),
    .lk2_rsp_data(lk_rsp_data[2]),
    .up0_valid(up_valid[0]),
    .up0_ready(up_ready[0]),
    .up0_addr(up_addr[0]),
    .up0_data(up_data[0]),
    .up1_valid(up_valid[1]),
    .up1_ready(up_ready[1]),
    .up1_addr(up_addr[1]),
    .up1_data(up_data[1]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Bench state
  mpt_ref_model model;
  mpt_random rng;
  string test_name;
  int unsigned seed;
  int errors;
  int unsigned cycle;
  int unsigned reg_cycle;
  bit finishing;

  // What the core is doing, as seen at its ports
  typedef enum int {
    CORE_POWERUP,
    CORE_RUN,
    CORE_RESET_WAIT,
    CORE_RESET_HELD,
    CORE_BIST_WAIT,
    CORE_BIST
  } core_state_t;

  core_state_t core_state;
  int unsigned reset_fall_cycle;
  int unsigned reset_rise_cycle;
  int unsigned reset_act_cycle;
  int unsigned ready_rise_cycle;
  bit reset_released;
  bit reset_from_hold;
  int unsigned bist_request_cycle;
  int unsigned bist_fall_cycle;
  int unsigned bist_rise_cycle;
  int unsigned bist_runs;
  int unsigned core_resets;
  bit bist_late_reported;
  bit rise_late_reported;
  bit changes_armed;

  // Checks and counters
  bit update_checks_armed;
  bit strict_update_ready;
  int unsigned lookup_stalls;
  int unsigned update_stalls;
  int unsigned lookup_drops [LOOKUP_PORTS];
  int unsigned drop_run [LOOKUP_PORTS];
  int unsigned drop_longest [LOOKUP_PORTS];
  bit drains_idle;
  int unsigned update_low_cycles [UPDATE_PORTS];
  int unsigned update_wait [UPDATE_PORTS];
  int unsigned update_wait_longest [UPDATE_PORTS];
  int unsigned rule_slack_lowest [UPDATE_PORTS];
  int unsigned first_transfer_lookup [LOOKUP_PORTS];
  int unsigned first_transfer_update [UPDATE_PORTS];
  bit rsp_known [LOOKUP_PORTS];
  logic [127:0] rsp_last [LOOKUP_PORTS];
  int unsigned window_lookups [LOOKUP_PORTS];
  int unsigned window_updates [UPDATE_PORTS];
  bit window_open;

  // Traffic generators
  typedef enum int {
    LOOKUP_IDLE,
    LOOKUP_RANDOM,
    LOOKUP_BURST,
    LOOKUP_TURNS,
    LOOKUP_SWEEP,
    LOOKUP_OVER,
    LOOKUP_HOLD,
    LOOKUP_VIRUS,
    LOOKUP_MIXED,
    LOOKUP_EDGE,
    LOOKUP_LONE
  } lookup_mode_t;

  typedef enum int {
    UPDATE_IDLE,
    UPDATE_RANDOM,
    UPDATE_GREEDY,
    UPDATE_EVERY4,
    UPDATE_FILL,
    UPDATE_FLOOD,
    UPDATE_HOLD,
    UPDATE_VIRUS,
    UPDATE_BURSTS,
    UPDATE_PAIRS,
    UPDATE_ALTERNATE,
    UPDATE_CREDIT
  } update_mode_t;

  lookup_mode_t lookup_mode;
  update_mode_t update_mode;
  bit driver_on;
  bit lk_consumed [LOOKUP_PORTS];
  bit up_consumed [UPDATE_PORTS];
  int unsigned lookup_percent;
  int unsigned update_percent;
  int unsigned hot_percent;
  bit [8:0] hot_addr [8];
  int unsigned burst_origin;
  bit [8:0] hold_lookup_addr [LOOKUP_PORTS];
  bit [8:0] hold_update_addr [UPDATE_PORTS];
  bit [127:0] hold_update_data [UPDATE_PORTS];
  int unsigned sweep_next;
  int unsigned fill_next [UPDATE_PORTS];
  int unsigned row_next [UPDATE_PORTS];
  bit over_half;
  bit lookup_over [LOOKUP_PORTS];
  bit [7:0] virus_row [LOOKUP_PORTS];
  bit pair_open [UPDATE_PORTS];
  bit pair_half [UPDATE_PORTS];
  bit data_flip [UPDATE_PORTS];
  bit turns_lookup_half;
  bit turns_update_half;
  bit turns_random_half;
  bit [8:0] turns_last_update;

  // Update pairs at the edge of the rule, and the lookups against them
  int unsigned update_from;
  int unsigned pair_period;
  int unsigned pair_active;
  bit pair_flip [UPDATE_PORTS];
  bit virus_flip;
  int unsigned edge_origin;
  bit edge_reader [LOOKUP_PORTS];
  bit edge_half;
  bit [7:0] edge_row [LOOKUP_PORTS];

  // Lone reads against the drains of one memory
  int unsigned lone_origin;
  int lone_port;
  int unsigned lone_shift;
  bit lone_first_half;
  int unsigned lone_sent;
  int unsigned lone_captured;
  int unsigned lone_accepts [$];
  bit lone_half;
  bit [7:0] lone_row;

  // First credit behind a lookup burst
  int unsigned credit_origin;
  bit credit_sender [UPDATE_PORTS];
  bit credit_half;
  int unsigned credit_count;
  int unsigned credit_sent [UPDATE_PORTS];
  int unsigned credit_next [UPDATE_PORTS];

  // Directed requests, keyed by cycle * 4 + port. A plan that breaks the
  // rates on purpose clears plan_checked for its duration.
  bit [8:0] plan_lookup [longint];
  bit [136:0] plan_update [longint];
  bit plan_checked;

  // Lookup ports that must lose ready above their rate within a window
  typedef struct {
    int port;
    int unsigned first;
    int unsigned last;
    bit seen;
    string what;
  } drop_expect_t;

  drop_expect_t drop_expects [$];
  int unsigned drops_expected;
  int unsigned drops_found;

  // Register requester and monitor
  bit reg_busy;
  bit reg_outstanding;
  bit reg_done;
  bit [31:0] reg_result;
  int unsigned reg_raise_cycle;
  int reg_min_latency;
  int reg_max_latency;
  bit reg_ack_prev;
  bit reg_armed;
  bit reg_reset_active;
  bit reg_reset_released;
  bit reg_reset_overlapped;
  int unsigned reg_reset_fall_cycle;
  int unsigned reg_reset_rise_cycle;
  bit reg_first_reported;
  int unsigned last_ack_latency;

  // Stuck bits planted in the SRAM model
  int stuck_mem;
  int stuck_bit;
  string stuck_sram;
  int stuck_all;
  real stuck_window_ns;

  // Report and count one failure
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Clocks
  task automatic run_clocks(real reg_phase_ns);
    fork
      forever begin
        #(period_ns / 2.0);
        clk_rise_time = $realtime;
        clk = 1'b1;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          reg_clk_rise_time = $realtime;
          reg_clk = 1'b1;
          #(reg_period_ns / 2.0);
          reg_clk = 1'b0;
          #(reg_period_ns / 2.0);
        end
      end
    join_none
  endtask

  // Outputs change only at their clock's rising edge
  always @(lk_ready[0] or lk_ready[1] or lk_ready[2] or up_ready[0] or up_ready[1]
           or lk_rsp_valid[0] or lk_rsp_valid[1] or lk_rsp_valid[2]
           or lk_rsp_data[0] or lk_rsp_data[1] or lk_rsp_data[2]) begin
    if (changes_armed && $realtime - clk_rise_time > 0.0005)
      fail($sformatf("a core output changed %0.3f ns after the clk edge",
                     $realtime - clk_rise_time));
  end

  always @(reg_ack or reg_rdata) begin
    if (changes_armed && reg_armed && $realtime - reg_clk_rise_time > 0.0005)
      fail($sformatf("a register port output changed %0.3f ns after the reg_clk edge",
                     $realtime - reg_clk_rise_time));
  end

  // Request generators
  function automatic bit [8:0] pick_addr();
    if (rng.chance(hot_percent))
      return hot_addr[rng.below(8)];
    return 9'(rng.below(ENTRIES));
  endfunction

  function automatic void choose_hot_set();
    bit [7:0] row;
    row = 8'(rng.below(256));
    hot_addr[0] = {1'b0, row};
    hot_addr[1] = {1'b1, row};
    hot_addr[2] = {1'b0, row + 8'd1};
    hot_addr[3] = {1'b1, row + 8'd1};
    for (int i = 4; i < 8; i++)
      hot_addr[i] = 9'(rng.below(ENTRIES));
  endfunction

  // Half of the level-one memories that a burst period reads
  function automatic bit burst_half(int unsigned now);
    return ((now - burst_origin) / 16) % 2 == 1;
  endfunction

  function automatic bit make_lookup(int port, int unsigned now, output bit [8:0] addr);
    longint key;
    addr = 9'(rng.below(ENTRIES));
    key = longint'(now) * 4 + port;
    if (plan_lookup.exists(key)) begin
      addr = plan_lookup[key];
      plan_lookup.delete(key);
      if (plan_checked && !model.lookup_within_rate(port))
        fail($sformatf("bench plan puts lk%0d above its rate", port));
      return 1;
    end
    case (lookup_mode)
      LOOKUP_RANDOM: begin
        if (!model.lookup_within_rate(port) || !rng.chance(lookup_percent))
          return 0;
        addr = pick_addr();
        return 1;
      end
      LOOKUP_BURST: begin
        if ((now - burst_origin) % 16 >= 8)
          return 0;
        if (!model.lookup_within_rate(port))
          fail($sformatf("bench burst puts lk%0d above its rate", port));
        addr = {burst_half(now), 7'(rng.below(128)), now[0]};
        return 1;
      end
      LOOKUP_TURNS: begin
        if (port == 2 || now[0] != port[0])
          return 0;
        if (!model.lookup_within_rate(port))
          fail($sformatf("bench turns put lk%0d above its rate", port));
        if (rng.chance(40))
          addr = turns_last_update;
        else
          addr = {turns_random_half ? rng.next() % 2 == 1 : turns_lookup_half, 8'(rng.below(256))};
        return 1;
      end
      LOOKUP_SWEEP: begin
        if (sweep_next >= ENTRIES || !model.lookup_within_rate(port))
          return 0;
        addr = 9'(sweep_next);
        sweep_next++;
        return 1;
      end
      LOOKUP_OVER: begin
        if (port == 2) begin
          if (!model.lookup_within_rate(port))
            return 0;
          addr = pick_addr();
          return 1;
        end
        addr = {over_half, 8'(rng.below(256))};
        return 1;
      end
      LOOKUP_HOLD: begin
        if (!model.lookup_within_rate(port))
          return 0;
        addr = hold_lookup_addr[port];
        return 1;
      end
      LOOKUP_VIRUS: begin
        if ((now - burst_origin) % 16 >= 8)
          return 0;
        if (!model.lookup_within_rate(port))
          fail($sformatf("bench virus puts lk%0d above its rate", port));
        virus_row[port] = virus_lookup_row(port);
        addr = {burst_half(now), virus_row[port]};
        return 1;
      end
      LOOKUP_MIXED: begin
        addr = {over_half, 8'(rng.below(256))};
        if (lookup_over[port])
          return 1;
        // Rest 16 cycles in every 64 so that each burst starts full
        return (now - burst_origin) % 64 < 48 && model.lookup_within_rate(port);
      end
      LOOKUP_EDGE: begin
        // Burst of 8, then one in every second cycle
        if (!edge_reader[port] || now < edge_origin
            || (now - edge_origin >= 8 && (now - edge_origin) % 2 == 0))
          return 0;
        if (!model.lookup_within_rate(port))
          fail($sformatf("bench edge pattern puts lk%0d above its rate", port));
        addr = edge_lookup_addr(port, now);
        return 1;
      end
      LOOKUP_LONE: begin
        // Two idle cycles, one lone read, two reads of one half on both ports
        if (port == 2 || now < lone_origin || (now - lone_origin) % 5 < 2)
          return 0;
        if ((now - lone_origin) % 5 == 2 && port != ((now - lone_origin) / 5) % 2)
          return 0;
        if (!model.lookup_within_rate(port))
          fail($sformatf("bench lone reads put lk%0d above its rate", port));
        addr = lone_lookup_addr(port, now);
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  // The lone read takes the half that the next capture reads, the opposite
  // of the oldest entry still waiting. The bench counts one capture in the
  // idle cycles of each period, of an entry accepted at least 5 cycles
  // before the lone read. Its count can be one short, which lone_shift
  // covers.
  function automatic bit [8:0] lone_lookup_addr(int port, int unsigned now);
    int unsigned index;
    if ((now - lone_origin) % 5 == 2) begin
      if (lone_captured < lone_accepts.size() && lone_accepts[lone_captured] + 5 <= now)
        lone_captured++;
      index = lone_captured + lone_shift;
      lone_row = 8'(rng.below(256));
      return {!(lone_first_half ^ index[0]), lone_row};
    end
    if ((now - lone_origin) % 5 == 3 && port == 0)
      lone_half = rng.next() % 2 == 1;
    if (port == 0)
      lone_row = 8'(rng.below(256));
    else
      lone_row = lone_row + 8'(1 + rng.below(255));
    return {lone_half, lone_row};
  endfunction

  // Rows of the virus: lookup 1 never shares lookup 0's row, so the second
  // read of the half is rebuilt, and lookup 2 keeps off the rows that the
  // updates read in memories 1 and 3 for the same reason.
  function automatic bit [7:0] virus_lookup_row(int port);
    bit [7:0] row;
    bit taken;
    do begin
      row = 8'(rng.below(256));
      taken = 0;
      if (port == 1)
        taken = row == virus_row[0];
      if (port == 2)
        for (int update = 0; update < UPDATE_PORTS; update++)
          taken |= row == 8'(row_next[update]) || row == 8'(row_next[update] + 1);
    end while (taken);
    return row;
  endfunction

  // Half of a port's next pair update
  function automatic bit next_pair_half(int port);
    return pair_open[port] ? !pair_half[port] : pair_flip[port];
  endfunction

  function automatic bit pairs_send(int port, int unsigned now);
    return update_mode == UPDATE_PAIRS && now >= update_from
           && (pair_period == 0 || (now - update_from) % pair_period < pair_active)
           && model.update_allowed(port, now);
  endfunction

  // Lookups 0 and 1 read one half on different rows, so that the second
  // read is rebuilt. Lookup 2 reads the half that the update ports read in
  // the same cycle, on another row, so that memories 1 and 3 rebuild it.
  function automatic bit [8:0] edge_lookup_addr(int port, int unsigned now);
    bit [7:0] row;
    bit half;
    half = edge_half;
    if (port == 2) begin
      half = next_pair_half(1);
      if (pairs_send(0, now) && !pairs_send(1, now))
        half = next_pair_half(0);
    end
    do
      row = 8'(rng.below(256));
    while ((port == 1 && edge_reader[0] && row == edge_row[0])
           || (port == 2 && (row == 8'(row_next[0]) || row == 8'(row_next[1]))));
    edge_row[port] = row;
    return {half, row};
  endfunction

  function automatic bit [8:0] pair_addr(int port);
    bit [8:0] addr;
    if (pair_open[port]) begin
      addr = {!pair_half[port], 8'(row_next[port])};
      row_next[port] = (row_next[port] + 1) % 256;
      pair_open[port] = 0;
      pair_flip[port] = !pair_flip[port];
    end else begin
      pair_half[port] = pair_flip[port];
      addr = {pair_half[port], 8'(row_next[port])};
      pair_open[port] = 1;
    end
    return addr;
  endfunction

  function automatic bit make_update(int port, int unsigned now, output bit [8:0] addr,
                                     output bit [127:0] data);
    longint key;
    addr = 9'(rng.below(ENTRIES));
    data = rng.word();
    key = longint'(now) * 4 + port;
    if (plan_update.exists(key)) begin
      {addr, data} = plan_update[key];
      plan_update.delete(key);
      if (plan_checked && !model.update_allowed(port, now))
        fail($sformatf("bench plan puts up%0d beyond the update rule", port));
      return 1;
    end
    case (update_mode)
      UPDATE_RANDOM: begin
        if (!model.update_allowed(port, now) || !rng.chance(update_percent))
          return 0;
        addr = pick_addr();
        return 1;
      end
      UPDATE_GREEDY: begin
        if (!model.update_allowed(port, now))
          return 0;
        addr = {burst_half(now), 8'(row_next[port])};
        data = addr[0] ? ~PATTERN : PATTERN;
        row_next[port] = (row_next[port] + 1) % 256;
        return 1;
      end
      UPDATE_EVERY4: begin
        if (port != 0 || now % 4 != 0)
          return 0;
        if (!model.update_allowed(port, now))
          fail("bench puts up0 beyond the update rule");
        addr = {turns_random_half ? rng.next() % 2 == 1 : turns_update_half, 8'(rng.below(256))};
        turns_last_update = addr;
        return 1;
      end
      UPDATE_FILL: begin
        if (fill_next[port] >= ENTRIES / 2 || !model.update_allowed(port, now))
          return 0;
        addr = 9'(2 * fill_next[port] + port);
        data[0] = 1'b1;
        fill_next[port]++;
        return 1;
      end
      UPDATE_FLOOD: begin
        addr = pick_addr();
        return 1;
      end
      UPDATE_HOLD: begin
        if (!model.update_allowed(port, now))
          return 0;
        addr = hold_update_addr[port];
        data = hold_update_data[port];
        return 1;
      end
      UPDATE_VIRUS: begin
        if (now < update_from || !model.update_allowed(port, now))
          return 0;
        addr = virus_update_addr(port, now);
        data = data_flip[port] ? ~PATTERN : PATTERN;
        data_flip[port] = !data_flip[port];
        return 1;
      end
      UPDATE_BURSTS: begin
        if ((now - burst_origin) % (3 * model.cache_depth + model.update_round_trip()) >= model.cache_depth)
          return 0;
        if (!model.update_allowed(port, now))
          fail($sformatf("bench burst puts up%0d beyond the update rule", port));
        addr = 9'(rng.below(ENTRIES));
        return 1;
      end
      UPDATE_PAIRS: begin
        if (!pairs_send(port, now))
          return 0;
        addr = pair_addr(port);
        return 1;
      end
      UPDATE_ALTERNATE: begin
        if (port != lone_port || now < update_from || !model.update_allowed(port, now))
          return 0;
        addr = {lone_first_half ^ lone_sent[0], 8'(row_next[port])};
        row_next[port] = (row_next[port] + 1) % 256;
        lone_sent++;
        return 1;
      end
      UPDATE_CREDIT: begin
        if (!credit_sender[port] || now < credit_origin || credit_sent[port] >= credit_count
            || !model.update_allowed(port, now))
          return 0;
        if (credit_sent[port] == model.cache_depth)
          credit_next[port] = now - credit_origin;
        addr = {credit_half ^ credit_sent[port][0], 8'(row_next[port])};
        row_next[port] = (row_next[port] + 1) % 256;
        credit_sent[port]++;
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  // Virus updates come in pairs on the two halves of one row, so that the
  // second waits for the first's drain to leave the row. In burst cycles the
  // half is the lookups' half; a pair started outside a burst takes the
  // half that the next burst does not read, so that its partner fits there.
  function automatic bit [8:0] virus_update_addr(int port, int unsigned now);
    bit in_burst;
    bit half;
    in_burst = (now - burst_origin) % 16 < 8;
    half = burst_half(now) ^ virus_flip;
    if (pair_open[port] && !(in_burst && pair_half[port] == half)) begin
      pair_open[port] = 0;
      row_next[port] = (row_next[port] + 1) % 256;
      return {!pair_half[port], 8'(row_next[port] - 1)};
    end
    if (pair_open[port])
      row_next[port] = (row_next[port] + 1) % 256;
    pair_open[port] = 1;
    pair_half[port] = half;
    return {half, 8'(row_next[port])};
  endfunction

  // Drive the next requests in the middle of the cycle; a request that was
  // not taken stays on the port unchanged.
  always @(negedge clk) begin
    bit [8:0] addr;
    bit [127:0] data;
    if (driver_on) begin
      for (int port = 0; port < LOOKUP_PORTS; port++) begin
        if (!(lk_valid[port] && !lk_consumed[port])) begin
          lk_consumed[port] = 0;
          lk_valid[port] = make_lookup(port, cycle, addr);
          lk_addr[port] = addr;
        end
      end
      for (int port = 0; port < UPDATE_PORTS; port++) begin
        if (!(up_valid[port] && !up_consumed[port])) begin
          up_consumed[port] = 0;
          up_valid[port] = make_update(port, cycle, addr, data);
          up_addr[port] = addr;
          up_data[port] = data;
        end
      end
    end
  end

  // Check one cycle of responses against the model
  function automatic void check_responses(int unsigned now);
    response_t expected;
    response_check_t result;
    logic valid;
    for (int port = 0; port < LOOKUP_PORTS; port++) begin
      valid = lk_rsp_valid[port];
      if (valid !== 1'b0 && valid !== 1'b1)
        fail($sformatf("lk%0d_rsp_valid is unknown", port));
      result = model.check_response(port, now, valid === 1'b1, lk_rsp_data[port], expected);
      case (result)
        RESPONSE_MISMATCH:
          fail($sformatf("lk%0d response for addr 0x%03h accepted in cycle %0d: expected %032h got %032h",
                         port, expected.addr, expected.accept_cycle, expected.data, lk_rsp_data[port]));
        RESPONSE_MISSING:
          fail($sformatf("lk%0d missing response for addr 0x%03h accepted in cycle %0d (due in cycle %0d, expected %032h)",
                         port, expected.addr, expected.accept_cycle, expected.due_cycle, expected.data));
        RESPONSE_UNEXPECTED:
          fail($sformatf("lk%0d unexpected response %032h (no lookup accepted in cycle %0d)",
                         port, lk_rsp_data[port], now - LATENCY));
        default: ;
      endcase
      if (valid === 1'b1) begin
        rsp_last[port] = lk_rsp_data[port];
        rsp_known[port] = 1;
      end else if (rsp_known[port] && lk_rsp_data[port] !== rsp_last[port]) begin
        fail($sformatf("lk%0d_rsp_data changed while lk%0d_rsp_valid was low: %032h to %032h",
                       port, port, rsp_last[port], lk_rsp_data[port]));
        rsp_last[port] = lk_rsp_data[port];
      end
    end
  endfunction

  // Ready checks while the core runs
  function automatic void check_run_readies(int unsigned now, bit lk_high [LOOKUP_PORTS],
                                            bit up_high [UPDATE_PORTS]);
    int unsigned slack;
    for (int port = 0; port < LOOKUP_PORTS; port++) begin
      if (!lk_high[port]) begin
        drop_run[port]++;
        if (drop_run[port] > drop_longest[port])
          drop_longest[port] = drop_run[port];
        if (model.lookup_within_rate(port)) begin
          lookup_stalls++;
          fail($sformatf("lk%0d_ready low within the lookup rate (meter %0d)",
                         port, model.meter_level[port]));
        end else if (drains_idle) begin
          fail($sformatf("lk%0d_ready low above the lookup rate while no update waits to drain", port));
        end else begin
          lookup_drops[port]++;
        end
      end else begin
        drop_run[port] = 0;
      end
    end
    // Lookups 0 and 1 read the same write caches, so a drop of one shows a
    // starved cache that the other must also answer if above its rate
    if (core_state == CORE_RUN)
      for (int port = 0; port < 2; port++)
        if (!lk_high[port] && !model.lookup_within_rate(port)
            && lk_high[1 - port] && !model.lookup_within_rate(1 - port))
          fail($sformatf("lk%0d lost ready above its rate but lk%0d, above its rate on the same memories, did not",
                         port, 1 - port));
    for (int port = 0; port < UPDATE_PORTS; port++) begin
      if (!up_high[port]) begin
        update_low_cycles[port]++;
        if (strict_update_ready) begin
          update_stalls++;
          fail($sformatf("up%0d_ready fell", port));
        end else if (update_checks_armed && model.update_checks_hold(port)
                     && model.update_allowed(port, now)) begin
          update_stalls++;
          rule_slack_lowest[port] = 0;
          fail($sformatf("up%0d_ready low within the update rule (%0d updates since the rule restarted)",
                         port, model.update_count(port)));
        end else if (update_checks_armed && model.update_checks_hold(port)) begin
          slack = model.rule_slack(port, now);
          if (slack < rule_slack_lowest[port])
            rule_slack_lowest[port] = slack;
        end
      end
    end
  endfunction

  // Expected ready drops of lookup ports above their rate
  function automatic void check_drop_expects(int unsigned now, bit lk_high [LOOKUP_PORTS]);
    drop_expect_t kept [$];
    foreach (drop_expects[i]) begin
      if (now >= drop_expects[i].first && now <= drop_expects[i].last
          && !lk_high[drop_expects[i].port] && !model.lookup_within_rate(drop_expects[i].port))
        drop_expects[i].seen = 1;
      if (now < drop_expects[i].last) begin
        kept.push_back(drop_expects[i]);
      end else if (drop_expects[i].seen) begin
        drops_found++;
      end else begin
        fail($sformatf("lk%0d kept ready above its rate in cycles %0d to %0d on a starved memory (%s)",
                       drop_expects[i].port, drop_expects[i].first, drop_expects[i].last,
                       drop_expects[i].what));
      end
    end
    drop_expects = kept;
  endfunction

  function automatic void expect_drop(int port, int unsigned first, int unsigned last, string what);
    drop_expect_t expected;
    expected.port = port;
    expected.first = first;
    expected.last = last;
    expected.seen = 0;
    expected.what = what;
    drop_expects.push_back(expected);
    drops_expected++;
  endfunction

  // Core-side monitor: one call per rising edge of clk, with the values of
  // the cycle that the edge ends
  function automatic void monitor_cycle(int unsigned now);
    bit lk_high [LOOKUP_PORTS];
    bit up_high [UPDATE_PORTS];
    bit any_high;
    bit all_high;
    bit lk_take;
    bit up_take;
    int unsigned waited;

    if (core_state == CORE_POWERUP) begin
      if (now >= 8) begin
        core_state = CORE_RESET_HELD;
        model.core_reset(now);
        changes_armed = 1;
      end
      return;
    end

    any_high = 0;
    all_high = 1;
    for (int port = 0; port < LOOKUP_PORTS; port++) begin
      if (lk_ready[port] !== 1'b0 && lk_ready[port] !== 1'b1)
        fail($sformatf("lk%0d_ready is unknown", port));
      lk_high[port] = lk_ready[port] === 1'b1;
      any_high |= lk_high[port];
      all_high &= lk_high[port];
    end
    for (int port = 0; port < UPDATE_PORTS; port++) begin
      if (up_ready[port] !== 1'b0 && up_ready[port] !== 1'b1)
        fail($sformatf("up%0d_ready is unknown", port));
      up_high[port] = up_ready[port] === 1'b1;
      any_high |= up_high[port];
      all_high &= up_high[port];
    end

    check_responses(now);

    case (core_state)
      CORE_RUN: begin
        check_run_readies(now, lk_high, up_high);
        check_drop_expects(now, lk_high);
      end
      CORE_BIST_WAIT: begin
        if (!any_high) begin
          core_state = CORE_BIST;
          bist_fall_cycle = now;
          note($sformatf("BIST holds the ports from cycle %0d, %0d cycles after the start write began",
                         now, now - bist_request_cycle));
        end else begin
          check_run_readies(now, lk_high, up_high);
          if (now - bist_request_cycle > 600 && !bist_late_reported) begin
            bist_late_reported = 1;
            fail("the readies did not fall within 600 cycles of a BIST start");
          end
        end
      end
      CORE_RESET_WAIT: begin
        if (!any_high) begin
          reset_act_cycle = now;
          if (!reset_from_hold && (now - reset_fall_cycle < RESET_FALL_MIN
                                   || now - reset_fall_cycle > RESET_FALL_MAX))
            fail($sformatf("the readies fell %0d cycles after rst_n fell, not %0d to %0d",
                           now - reset_fall_cycle, RESET_FALL_MIN, RESET_FALL_MAX));
          model.core_reset(now);
          for (int port = 0; port < LOOKUP_PORTS; port++)
            rsp_known[port] = 0;
          core_state = CORE_RESET_HELD;
          note($sformatf("core reset: readies low from cycle %0d, rst_n fell in cycle %0d",
                         now, reset_fall_cycle));
        end else if (now - reset_fall_cycle >= RESET_FALL_MAX && !reset_from_hold) begin
          fail($sformatf("a ready is still high %0d cycles after rst_n fell, so a transfer is taken in reset",
                         now - reset_fall_cycle));
          reset_act_cycle = now;
          model.core_reset(now);
          core_state = CORE_RESET_HELD;
        end else begin
          check_run_readies(now, lk_high, up_high);
        end
      end
      CORE_RESET_HELD: begin
        if (any_high) begin
          if (!reset_released || now <= reset_rise_cycle) begin
            fail("a ready rose while rst_n was low");
          end else begin
            if (!all_high)
              fail("the readies did not rise together after the core reset");
            if (now - reset_rise_cycle < CLEAR_RISE_MIN || now - reset_rise_cycle > CLEAR_RISE_MAX)
              fail($sformatf("the readies rose %0d cycles after rst_n rose, not %0d to %0d",
                             now - reset_rise_cycle, CLEAR_RISE_MIN, CLEAR_RISE_MAX));
            note($sformatf("core reset: readies high from cycle %0d, %0d cycles after rst_n rose",
                           now, now - reset_rise_cycle));
          end
          ready_rise_cycle = now;
          core_state = CORE_RUN;
          model.restart_update_rule();
          for (int port = 0; port < LOOKUP_PORTS; port++)
            first_transfer_lookup[port] = 0;
          for (int port = 0; port < UPDATE_PORTS; port++)
            first_transfer_update[port] = 0;
        end else if (reset_released && now - reset_rise_cycle > 400 && !rise_late_reported) begin
          rise_late_reported = 1;
          fail("the readies did not rise within 400 cycles of the core reset's end");
        end
      end
      CORE_BIST: begin
        if (any_high) begin
          if (!all_high)
            fail("the readies did not rise together after BIST");
          if (now - bist_fall_cycle < BIST_HOLD_MIN || now - bist_fall_cycle > BIST_HOLD_MAX)
            fail($sformatf("BIST held the ports for %0d cycles, not %0d to %0d",
                           now - bist_fall_cycle, BIST_HOLD_MIN, BIST_HOLD_MAX));
          note($sformatf("BIST released the ports in cycle %0d after %0d cycles",
                         now, now - bist_fall_cycle));
          bist_rise_cycle = now;
          ready_rise_cycle = now;
          bist_runs++;
          core_state = CORE_RUN;
          model.clear_table();
          model.restart_update_rule();
          for (int port = 0; port < LOOKUP_PORTS; port++)
            first_transfer_lookup[port] = 0;
          for (int port = 0; port < UPDATE_PORTS; port++)
            first_transfer_update[port] = 0;
        end else if (now - bist_fall_cycle > BIST_HOLD_MAX + 1000 && !bist_late_reported) begin
          bist_late_reported = 1;
          fail("BIST did not release the ports");
        end
      end
      default: ;
    endcase

    // Transfers of the cycle, lookups before updates
    for (int port = 0; port < LOOKUP_PORTS; port++) begin
      lk_take = lk_valid[port] === 1'b1 && lk_high[port];
      if (lk_take) begin
        if (core_state == CORE_RESET_HELD || core_state == CORE_BIST)
          fail($sformatf("lk%0d transfer taken while the core is held", port));
        model.accept_lookup(port, now, lk_addr[port]);
        lk_consumed[port] = 1;
        if (first_transfer_lookup[port] == 0)
          first_transfer_lookup[port] = now;
        if (window_open)
          window_lookups[port]++;
      end
    end
    for (int port = 0; port < UPDATE_PORTS; port++) begin
      up_take = up_valid[port] === 1'b1 && up_high[port];
      if (up_take) begin
        if (core_state == CORE_RESET_HELD || core_state == CORE_BIST)
          fail($sformatf("up%0d transfer taken while the core is held", port));
        model.accept_update(port, now, up_addr[port], up_data[port]);
        up_consumed[port] = 1;
        if (update_mode == UPDATE_ALTERNATE && port == lone_port)
          lone_accepts.push_back(now);
        drains_idle = 0;
        if (first_transfer_update[port] == 0)
          first_transfer_update[port] = now;
        if (window_open)
          window_updates[port]++;
        update_wait[port] = 0;
      end else if (up_valid[port] === 1'b1 && core_state == CORE_RUN) begin
        update_wait[port]++;
        waited = update_wait[port];
        if (waited > update_wait_longest[port])
          update_wait_longest[port] = waited;
        if (waited == UPDATE_WAIT_MAX)
          fail($sformatf("up%0d has waited %0d cycles without a transfer", port, waited));
      end
    end
    model.end_cycle(now);
  endfunction

  always @(posedge clk) begin
    monitor_cycle(cycle);
    cycle++;
  end

  // Register-side monitor
  function automatic void reg_monitor_cycle(int unsigned now);
    logic ack;
    int unsigned latency;
    if (!reg_armed)
      return;
    ack = reg_ack;
    if (ack !== 1'b0 && ack !== 1'b1) begin
      fail("reg_ack is unknown");
      ack = 1'b0;
    end
    if (ack) begin
      latency = now - reg_raise_cycle;
      if (reg_ack_prev) begin
        fail("reg_ack was high for more than one reg_clk cycle");
      end else if (!reg_outstanding) begin
        fail("reg_ack without a request");
      end else begin
        if (reg_reset_active && now >= reg_reset_fall_cycle + REG_ACK_HELD_LOW
            && !(reg_reset_released && now >= reg_reset_rise_cycle + REG_FIRST_ACK_MIN))
          fail($sformatf("reg_ack %0d reg_clk cycles after reg_rst_n fell, while the register block is in reset",
                         now - reg_reset_fall_cycle));
        else if (reg_reset_overlapped && now >= reg_reset_fall_cycle + REG_ACK_HELD_LOW) begin
          if (now > reg_reset_rise_cycle + REG_FIRST_ACK_MAX)
            fail($sformatf("the request held across the register reset was acknowledged %0d reg_clk cycles after reg_rst_n rose",
                           now - reg_reset_rise_cycle));
        end else if (int'(latency) < reg_min_latency || int'(latency) > reg_max_latency)
          fail($sformatf("register access to 0x%04h acknowledged after %0d reg_clk cycles, not %0d to %0d",
                         reg_addr, latency, reg_min_latency, reg_max_latency));
        last_ack_latency = latency;
        reg_result = reg_rdata;
        reg_outstanding = 0;
        reg_done = 1;
        reg_reset_overlapped = 0;
      end
    end
    reg_ack_prev = ack;
    // A request outstanding before the register logic can have left reset
    // is served in the first cycle after it
    if (reg_reset_active && reg_outstanding
        && !(reg_reset_released && now > reg_reset_rise_cycle + REG_FIRST_ACK_MIN))
      reg_reset_overlapped = 1;
    if (reg_outstanding && reg_reset_overlapped && reg_reset_released
        && now > reg_reset_rise_cycle + REG_FIRST_ACK_MAX && !reg_first_reported) begin
      reg_first_reported = 1;
      fail("the register request held across the register reset was not served after it");
    end
    if (reg_outstanding && now - reg_raise_cycle > 3000) begin
      fail($sformatf("register access to 0x%04h was never acknowledged", reg_addr));
      reg_outstanding = 0;
      reg_done = 1;
      reg_result = '0;
    end
    if (reg_reset_active && reg_reset_released && !reg_outstanding
        && now > reg_reset_rise_cycle + 2 * REG_FIRST_ACK_MAX)
      reg_reset_active = 0;
  endfunction

  always @(posedge reg_clk) begin
    reg_monitor_cycle(reg_cycle);
    reg_cycle++;
  end

  // Register requester
  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, input int min_latency = 1,
                            input int max_latency = 1);
    wait (!reg_busy);
    reg_busy = 1;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_raise_cycle = reg_cycle;
    reg_min_latency = min_latency;
    reg_max_latency = max_latency;
    reg_done = 0;
    reg_outstanding = 1;
    wait (reg_done);
    rdata = reg_result;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'(rng.below(65536));
    reg_wdata = rng.next();
    reg_busy = 0;
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    reg_access(0, addr, 32'h0, data);
  endtask

  task automatic reg_write_word(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic expect_reg(input bit [15:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // Test steps run a quarter period after an edge, where the monitor has
  // taken the edge and the driver has not yet drawn the next requests
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
      #(0.25 * period_ns);
    end
  endtask

  task automatic wait_run(int limit);
    int waited;
    waited = 0;
    while (core_state != CORE_RUN && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (core_state != CORE_RUN)
      fail($sformatf("the core did not return to operation within %0d cycles", limit));
  endtask

  task automatic set_traffic(lookup_mode_t lookups, update_mode_t updates);
    wait_cycles(1);
    lookup_mode = lookups;
    update_mode = updates;
  endtask

  // Stop new requests and let every accepted lookup answer
  task automatic wait_quiet();
    int waited;
    set_traffic(LOOKUP_IDLE, UPDATE_IDLE);
    waited = 0;
    while (waited < 2000) begin
      wait_cycles(1);
      waited++;
      if (!lk_valid[0] && !lk_valid[1] && !lk_valid[2] && !up_valid[0] && !up_valid[1]
          && model.responses_pending() == 0 && core_state == CORE_RUN)
        break;
    end
    if (waited >= 2000)
      fail("traffic did not drain");
    wait_cycles(2);
  endtask

  // Read every entry once and compare it with the model
  task automatic sweep_table(string why);
    int unsigned first_error_count;
    first_error_count = errors;
    wait_quiet();
    sweep_next = 0;
    set_traffic(LOOKUP_SWEEP, UPDATE_IDLE);
    wait (sweep_next >= ENTRIES);
    wait_cycles(1);
    wait_quiet();
    note($sformatf("swept all %0d entries (%s): %0d errors", ENTRIES, why, errors - first_error_count));
  endtask

  // Write every entry with random data, bit 0 set
  task automatic fill_table();
    for (int port = 0; port < UPDATE_PORTS; port++)
      fill_next[port] = 0;
    set_traffic(LOOKUP_RANDOM, UPDATE_FILL);
    wait (fill_next[0] >= ENTRIES / 2 && fill_next[1] >= ENTRIES / 2);
    wait_cycles(1);
    wait_quiet();
    note("filled the table");
  endtask

  // Let caches drain after traffic beyond the rules, then hold the update
  // rule from here on again
  task automatic rearm_rules();
    wait_quiet();
    wait_cycles(64);
    model.restart_update_rule();
    update_checks_armed = 1;
  endtask

  // Pulse rst_n; it falls a fraction of a period after an edge and is held
  // for whole periods
  task automatic core_reset_pulse(real fraction, int hold_cycles);
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_released = 0;
    rise_late_reported = 0;
    reset_from_hold = core_state == CORE_BIST;
    core_state = CORE_RESET_WAIT;
    core_resets++;
    note($sformatf("rst_n falls %0.3f ns after the edge", fraction * period_ns));
    repeat (hold_cycles) @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    reset_released = 1;
    note("rst_n rises");
  endtask

  task automatic reg_reset_pulse(real fraction, int hold_cycles);
    @(posedge reg_clk);
    #(fraction * reg_period_ns);
    reg_rst_n = 1'b0;
    reg_reset_fall_cycle = reg_cycle;
    reg_reset_released = 0;
    reg_reset_active = 1;
    reg_first_reported = 0;
    reg_reset_overlapped = reg_outstanding;
    if (reg_outstanding)
      note($sformatf("reg_rst_n falls %0.3f ns after the reg_clk edge, a request raised",
                     fraction * reg_period_ns));
    else
      note($sformatf("reg_rst_n falls %0.3f ns after the reg_clk edge", fraction * reg_period_ns));
    repeat (hold_cycles) @(posedge reg_clk);
    #(fraction * reg_period_ns);
    reg_rst_n = 1'b1;
    reg_reset_rise_cycle = reg_cycle;
    reg_reset_released = 1;
    note("reg_rst_n rises");
  endtask

  // BIST
  task automatic bist_start(bit expect_run);
    bit [31:0] status;
    int latest;
    if (expect_run) begin
      bist_request_cycle = cycle;
      bist_late_reported = 0;
      core_state = CORE_BIST_WAIT;
    end
    latest = BIST_ACK_MAX;
    if (reg_reset_released && reg_cycle < reg_reset_rise_cycle + STATUS_RESTART)
      latest = BIST_ACK_AFTER_RESET_MAX;
    reg_access(1, ADDR_BIST_CTRL, 32'h1, status, BIST_ACK_MIN, latest);
    note($sformatf("BIST start acknowledged after %0d reg_clk cycles", last_ack_latency));
    // The core has taken the command before the acknowledge, and every
    // ready falls as it does
    if (expect_run && core_state == CORE_BIST_WAIT)
      fail("BIST start acknowledged while a ready is still high");
  endtask

  task automatic bist_wait_done(output bit [31:0] status);
    int polls;
    polls = 0;
    status = '0;
    while (polls < 4000) begin
      reg_read(ADDR_BIST_STATUS, status);
      polls++;
      if (status[1])
        break;
      if (!status[0])
        fail($sformatf("BIST_STATUS 0x%08h during a BIST run: busy is low and done is not set", status));
      wait_cycles(64);
    end
    if (!status[1])
      fail("BIST never reported done");
    if (status[0])
      fail($sformatf("BIST_STATUS 0x%08h: busy with done", status));
    wait_run(200);
  endtask

  // Status while the core is in reset or clearing
  task automatic expect_status_in_reset(string why);
    expect_reg(ADDR_INIT_STATUS, 32'h1, {why, ": INIT_STATUS"});
    expect_reg(ADDR_BIST_STATUS, 32'h0, {why, ": BIST_STATUS"});
    expect_reg(ADDR_CACHE_HWM, 32'h0, {why, ": CACHE_HWM"});
  endtask

  task automatic expect_init_done(string why);
    bit [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_INIT_STATUS, data);
      polls++;
    end while (data != 32'h2 && polls < 8);
    if (data !== 32'h2)
      fail($sformatf("%s: INIT_STATUS reads 0x%08h after the clear, expected 0x2", why, data));
  endtask

  // Power-up: both resets from time zero
  task automatic start_up();
    bit [31:0] data;
    int depth;
    repeat (6) @(posedge reg_clk);
    #(0.4 * reg_period_ns);
    reg_rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
    reg_armed = 1;
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    reg_read(ADDR_CONFIG, data);
    depth = int'(data[3:0]);
    if (data[7:4] != 4'(LATENCY) || depth < 4 || depth > 12 || data[31:8] != 0)
      fail($sformatf("CONFIG reads 0x%08h, expected latency 6 and a depth of 4 to 12", data));
    if (depth < 4 || depth > 12)
      depth = 8;
    model.set_depth(depth);
    note($sformatf("CONFIG 0x%08h: cache depth %0d", data, depth));
    expect_status_in_reset("power-up reset");
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    reset_released = 1;
    wait_run(400);
    expect_init_done("power-up");
  endtask

  // Check that all five ports took a request in the first ready cycle
  task automatic expect_first_transfers(string why);
    for (int port = 0; port < LOOKUP_PORTS; port++)
      if (first_transfer_lookup[port] != ready_rise_cycle)
        fail($sformatf("%s: lk%0d held request not taken in the first ready cycle %0d (taken in %0d)",
                       why, port, ready_rise_cycle, first_transfer_lookup[port]));
    for (int port = 0; port < UPDATE_PORTS; port++)
      if (first_transfer_update[port] != ready_rise_cycle)
        fail($sformatf("%s: up%0d held request not taken in the first ready cycle %0d (taken in %0d)",
                       why, port, ready_rise_cycle, first_transfer_update[port]));
  endtask

  // Hold a request on every port through an event, to the same addresses
  task automatic hold_all_ports();
    bit [8:0] base;
    base = 9'(rng.below(ENTRIES));
    hold_lookup_addr[0] = base;
    hold_lookup_addr[1] = base;
    hold_lookup_addr[2] = base ^ 9'h100;
    hold_update_addr[0] = base;
    hold_update_addr[1] = base ^ 9'h100;
    hold_update_data[0] = rng.word();
    hold_update_data[1] = rng.word();
    set_traffic(LOOKUP_HOLD, UPDATE_HOLD);
  endtask

  task automatic random_traffic(int cycles, int lookups, int updates, int hot);
    lookup_percent = lookups;
    update_percent = updates;
    hot_percent = hot;
    choose_hot_set();
    set_traffic(LOOKUP_RANDOM, UPDATE_RANDOM);
    wait_cycles(cycles);
  endtask

  task automatic print_counts();
    note($sformatf("lookups accepted %0d %0d %0d, updates accepted %0d %0d, responses checked %0d",
                   model.lookups_accepted[0], model.lookups_accepted[1], model.lookups_accepted[2],
                   model.updates_accepted[0], model.updates_accepted[1], model.responses_checked));
    note($sformatf("lookup ready drops above the rate %0d %0d %0d, update ready low cycles %0d %0d, longest update wait %0d %0d",
                   lookup_drops[0], lookup_drops[1], lookup_drops[2],
                   update_low_cycles[0], update_low_cycles[1],
                   update_wait_longest[0], update_wait_longest[1]));
  endtask

  task automatic finish_run();
    wait_quiet();
    print_counts();
    $display("FIGURE cycles %0d", cycle);
    finishing = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "bench failed");
    end
  endtask

  // Tests

  // Power virus of design review case DR-1
  task automatic test_workload();
    int unsigned start_cycle;
    int unsigned window;
    real start_ns;
    int unsigned lowest_lookups;
    int unsigned lowest_updates;
    window = 256 * 16;
    wait_quiet();
    wait_cycles(10);
    for (int port = 0; port < UPDATE_PORTS; port++) begin
      row_next[port] = port * 128;
      pair_open[port] = 0;
    end
    burst_origin = cycle;
    start_cycle = cycle;
    model.restart_update_rule();
    update_checks_armed = 1;
    window_open = 1;
    for (int port = 0; port < LOOKUP_PORTS; port++)
      window_lookups[port] = 0;
    for (int port = 0; port < UPDATE_PORTS; port++)
      window_updates[port] = 0;
    for (int port = 0; port < UPDATE_PORTS; port++)
      update_wait_longest[port] = 0;
    start_ns = $realtime - 0.25 * period_ns;
    lookup_mode = LOOKUP_VIRUS;
    update_mode = UPDATE_VIRUS;
    wait_cycles(window);
    window_open = 0;
    lookup_mode = LOOKUP_IDLE;
    update_mode = UPDATE_IDLE;
    note($sformatf("virus window cycles %0d to %0d", start_cycle, start_cycle + window - 1));
    wait_quiet();
    lowest_lookups = window_lookups[0];
    for (int port = 1; port < LOOKUP_PORTS; port++)
      if (window_lookups[port] < lowest_lookups)
        lowest_lookups = window_lookups[port];
    lowest_updates = window_updates[0] < window_updates[1] ? window_updates[0] : window_updates[1];
    note($sformatf("virus lookups %0d %0d %0d, updates %0d %0d in %0d cycles, longest update wait %0d %0d",
                   window_lookups[0], window_lookups[1], window_lookups[2],
                   window_updates[0], window_updates[1], window,
                   update_wait_longest[0], update_wait_longest[1]));
    $display("FIGURE lookup_latency_cycles %0d", model.longest_latency);
    $display("FIGURE lookup_stalls %0d", lookup_stalls);
    $display("FIGURE lookup_rate_pct %0d", lowest_lookups * 100 / window);
    $display("FIGURE update_rate_pct %0d", lowest_updates * 100 / window);
    $display("FIGURE virus_start_ns %0d", int'(start_ns));
    $display("FIGURE virus_end_ns %0d", int'(start_ns + window * period_ns));
    if (model.longest_latency != LATENCY)
      fail($sformatf("lookup latency %0d", model.longest_latency));
    if (lowest_lookups * 2 < window)
      fail("a lookup port carried less than one lookup every two cycles");
    if (lowest_updates * 4 < window)
      fail("an update port carried less than one update every four cycles");
    for (int port = 0; port < UPDATE_PORTS; port++)
      if (update_wait_longest[port] != 0)
        fail($sformatf("up%0d waited %0d cycles for ready under the virus", port, update_wait_longest[port]));
    sweep_table("after the virus");
  endtask

  // Random traffic within the rates, in phases of different mixes
  task automatic test_random();
    int lookups;
    int updates;
    int hot;
    for (int phase = 0; phase < 24; phase++) begin
      lookups = (phase % 4 == 3) ? 100 : 20 + int'(rng.below(81));
      updates = (phase % 3 == 2) ? 100 : 10 + int'(rng.below(91));
      hot = (phase % 2 == 1) ? 70 : 10;
      note($sformatf("random phase %0d: lookups %0d%%, updates %0d%%, hot addresses %0d%%",
                     phase, lookups, updates, hot));
      random_traffic(1000, lookups, updates, hot);
      if (phase % 8 == 7)
        sweep_table("during random traffic");
    end

    // Bursts of CACHE_DEPTH on both update ports as often as the rule
    // allows, so that every cache entry is taken and freed many times
    for (int phase = 0; phase < 2; phase++) begin
      rearm_rules();
      lookup_percent = phase == 0 ? 100 : 40;
      update_percent = 0;
      hot_percent = 0;
      note($sformatf("update bursts at the edge of the rule, lookups %0d%%", lookup_percent));
      wait_cycles(1);
      burst_origin = cycle;
      set_traffic(LOOKUP_RANDOM, UPDATE_BURSTS);
      wait_cycles(1500);
    end
    sweep_table("after random traffic");
  endtask

  // Directed collisions on one address, then lookups at distances 0 to 8
  task automatic plan_collision(int unsigned base, int first_port, int second_port, int distance,
                                bit [8:0] addr);
    bit [127:0] first_data;
    bit [127:0] second_data;
    int unsigned last;
    first_data = rng.word();
    second_data = rng.word();
    plan_update[longint'(base) * 4 + first_port] = {addr, first_data};
    plan_update[longint'(base + distance) * 4 + second_port] = {addr, second_data};
    last = base + distance;
    for (int step = 0; step <= 8; step++)
      plan_lookup[longint'(last + step) * 4 + step % 3] = addr;
    for (int port = 0; port < LOOKUP_PORTS; port++)
      plan_lookup[longint'(last + 10) * 4 + port] = addr;
    // The same row of the other half, in the cycle after the first update
    plan_update[longint'(base + 1 + (distance == 1 ? 2 : 0)) * 4 + (1 - first_port)] =
      {addr ^ 9'h100, rng.word()};
  endtask

  // Cache forwarding to an update's read of the other bank. The reader's
  // updates of the waiting entries' addresses take each entry's select of
  // read port 1 in memory 1 (reader 1) or memory 3 (reader 0) in turn.
  task automatic plan_cache_reads(int reader, bit half);
    int unsigned base;
    int count;
    int writer;
    bit [7:0] row;
    bit [8:0] entry_addr [5];
    writer = 1 - reader;
    count = model.cache_depth < 5 ? model.cache_depth : 5;
    wait_quiet();
    wait_cycles(16);
    plan_checked = 0;
    update_checks_armed = 0;
    base = cycle + 10;
    row = 8'(rng.below(256));
    note($sformatf("cache reads: %0d entries from up%0d, read by up%0d on half %0d", count, writer,
                   reader, half));

    // Fill the cache from cycle base on
    for (int i = 0; i < count; i++) begin
      entry_addr[i] = {half, row + 8'(128 + i)};
      plan_update[longint'(base - 6 + i) * 4 + writer] = {entry_addr[i], rng.word()};
    end

    // Hold the SRAMs in cycles base to base + 7
    for (int k = -2; k < 6; k++) begin
      plan_lookup[longint'(int'(base) + k) * 4 + 2] = {half, row + 8'(8 + k)};
      plan_update[longint'(int'(base) + k) * 4 + reader] = {half, row + 8'(64 + k), rng.word()};
    end

    // Read each entry from a cycle after its insert, the newest second
    for (int j = 0; j < count; j++)
      plan_update[longint'(base + 1 + j) * 4 + reader] = {entry_addr[(count - 2 + j) % count], rng.word()};

    // Look the entries up
    for (int i = 0; i < count; i++)
      plan_lookup[longint'(base + 12 + i) * 4 + i % 2] = entry_addr[i];
    wait_cycles(base + 24 - cycle);
    plan_checked = 1;
    rearm_rules();
  endtask

  // Two updates of one address, the second entering the cache just after
  // the first entry's capture. A lone read of the other half then offers
  // the second capture an SRAM ahead of the first entry's parity write. A
  // capture that does not wait for that write leaves two drains of one half
  // and row, and the lookup compared next would get both entries' data.
  task automatic plan_same_row(int memory, bit half);
    int unsigned base;
    int writer;
    int reader;
    bit [8:0] addr;
    writer = memory / 2;
    reader = memory % 2 == 0 ? 0 : 2;
    wait_quiet();
    wait_cycles(16);
    base = cycle + 10;
    addr = {half, 8'(rng.below(256))};

    // Send the second update after the first capture in cycle 6
    plan_update[longint'(base) * 4 + writer] = {addr, rng.word()};
    plan_update[longint'(base + 2) * 4 + writer] = {addr, rng.word()};

    // Read the other half in cycle 8, then the address in 9 and later
    plan_lookup[longint'(base + 6) * 4 + reader] = {!half, addr[7:0] + 8'(1 + rng.below(255))};
    plan_lookup[longint'(base + 7) * 4 + reader] = addr;
    plan_lookup[longint'(base + 24) * 4 + reader] = addr;
    wait_cycles(base + 32 - cycle);
  endtask

  task automatic test_collisions();
    int unsigned base;
    int first_port;
    int second_port;
    bit [8:0] addr;
    int scenarios;
    set_traffic(LOOKUP_IDLE, UPDATE_IDLE);
    wait_quiet();
    scenarios = 0;
    // Pair kinds: same cycle on both ports, then each order of ports at
    // distances 1, 2 and 3
    for (int round = 0; round < 16; round++) begin
      for (int kind = 0; kind < 13; kind++) begin
        wait_cycles(1);
        base = cycle + 4;
        addr = 9'(rng.below(ENTRIES));
        if (kind == 0) begin
          plan_collision(base, 0, 1, 0, addr);
        end else begin
          first_port = ((kind - 1) / 3) / 2;
          second_port = ((kind - 1) / 3) % 2;
          plan_collision(base, first_port, second_port, 1 + (kind - 1) % 3, addr);
        end
        scenarios++;
        wait_cycles(base + 24 - cycle);
      end
    end
    wait_quiet();
    note($sformatf("ran %0d directed collision scenarios", scenarios));
    for (int reader = 0; reader < UPDATE_PORTS; reader++)
      for (int half = 0; half < 2; half++)
        plan_cache_reads(reader, half[0]);
    for (int memory = 0; memory < 4; memory++)
      for (int half = 0; half < 2; half++)
        plan_same_row(memory, half[0]);
    note("ran the same-row drain cases on all four memories");
    // Dense traffic on a few addresses
    for (int phase = 0; phase < 8; phase++)
      random_traffic(1000, 100, 100, 95);
    sweep_table("after collisions");
  endtask

  // Lookup ports above their rate where over is set, the others at the edge
  // of their rate in bursts of 8 and then one every two cycles, all on one
  // half that changes halfway, with both update ports at their rule if asked
  task automatic mixed_rates(bit [LOOKUP_PORTS-1:0] over, bit with_updates);
    int unsigned earlier [UPDATE_PORTS];
    int unsigned drops_before [LOOKUP_PORTS];
    wait_quiet();
    note($sformatf("lookups above their rate: %0d %0d %0d, updates %0d", over[0], over[1], over[2],
                   with_updates));
    update_checks_armed = 0;
    for (int port = 0; port < UPDATE_PORTS; port++)
      earlier[port] = model.updates_accepted[port];
    for (int port = 0; port < LOOKUP_PORTS; port++) begin
      lookup_over[port] = over[port];
      drops_before[port] = lookup_drops[port];
      drop_longest[port] = 0;
    end
    wait_cycles(1);
    burst_origin = cycle;
    for (int half = 0; half < 2; half++) begin
      over_half = half[0];
      set_traffic(LOOKUP_MIXED, with_updates ? UPDATE_GREEDY : UPDATE_IDLE);
      wait_cycles(1000);
    end
    set_traffic(LOOKUP_IDLE, UPDATE_IDLE);
    note($sformatf("lookup drops %0d %0d %0d, longest %0d %0d %0d, updates accepted %0d %0d in 2000 cycles",
                   lookup_drops[0] - drops_before[0], lookup_drops[1] - drops_before[1],
                   lookup_drops[2] - drops_before[2], drop_longest[0], drop_longest[1],
                   drop_longest[2], model.updates_accepted[0] - earlier[0],
                   model.updates_accepted[1] - earlier[1]));
    for (int port = 0; port < LOOKUP_PORTS; port++) begin
      if (drop_longest[port] > 1)
        fail($sformatf("lk%0d_ready stayed low for %0d cycles", port, drop_longest[port]));
    end
    if (with_updates)
      for (int port = 0; port < UPDATE_PORTS; port++)
        if (model.updates_accepted[port] - earlier[port] < 100)
          fail($sformatf("up%0d took only %0d updates in 2000 cycles beside a lookup port above its rate",
                         port, model.updates_accepted[port] - earlier[port]));
    for (int port = 0; port < LOOKUP_PORTS; port++)
      lookup_over[port] = 0;
    rearm_rules();
  endtask

  // Starve a level-one memory by holding its three SRAMs with two reads of
  // one half for 8 cycles while entries wait. Memory 0 stands for memories
  // 0 and 2, held by lookups 0 and 1. Memory 1 is held by lookup 2 and
  // update 1, memory 3 by lookup 2 and update 0. The first entry has only
  // its parity write left when the hold begins.
  task automatic plan_starved(int memory, bit read_half, bit entry_half);
    int unsigned base;
    int reader;
    int writer;
    int holder;
    int unsigned holder_count;
    int unsigned reader_count;
    bit [7:0] row;
    reader = memory == 1 ? 1 : 0;
    writer = 1 - reader;
    holder = memory == 0 ? 0 : 2;
    wait_quiet();
    wait_cycles(12);
    plan_checked = 0;
    update_checks_armed = 0;
    base = cycle + 10;
    row = 8'(rng.below(256));

    // Fill the cache in cycles base to base + 2
    for (int i = 0; i < 3; i++)
      for (int port = 0; port < UPDATE_PORTS; port++)
        if (memory == 0 || port == writer)
          plan_update[longint'(base - 6 + i) * 4 + port] = {entry_half, row + 8'(128 + i), rng.word()};

    // Hold the memory in cycles base + 2 to base + 9
    for (int k = 0; k < 8; k++) begin
      plan_lookup[longint'(base + k) * 4 + holder] = {read_half, row + 8'(k)};
      if (memory == 0)
        plan_lookup[longint'(base + k) * 4 + 1] = {read_half, row + 8'(64 + k)};
      else
        plan_update[longint'(base + k) * 4 + reader] = {read_half, row + 8'(64 + k), rng.word()};
    end

    // Keep the holder above its rate, and bring lookup 1 back within its
    // rate after two idle cycles
    for (int k = 8; k < 11; k++)
      plan_lookup[longint'(base + k) * 4 + holder] = {read_half, row + 8'(32 + k)};
    if (memory == 0)
      plan_lookup[longint'(base + 10) * 4 + 1] = {read_half, row + 8'(96)};

    // Expect the drop only if every read of the hold was taken on time,
    // since below a depth of 8 the update port cannot send 8 in a row
    wait_cycles(base - cycle);
    holder_count = model.lookups_accepted[holder];
    reader_count = memory == 0 ? model.lookups_accepted[1] : model.updates_accepted[reader];
    wait_cycles(base + 8 - cycle);
    holder_count = model.lookups_accepted[holder] - holder_count;
    reader_count = (memory == 0 ? model.lookups_accepted[1] : model.updates_accepted[reader]) - reader_count;
    if (holder_count == 8 && reader_count == 8)
      expect_drop(holder, base + 10, base + 12,
                  $sformatf("memory %0d held in cycles %0d to %0d", memory, base + 2, base + 9));
    else
      note($sformatf("memory %0d not held: %0d and %0d of the 8 reads taken on time", memory,
                     holder_count, reader_count));
    wait_cycles(base + 16 - cycle);
    plan_checked = 1;
    rearm_rules();
  endtask

  // Lookups above their rate, then updates beyond their rule
  task automatic test_overrate();
    int unsigned earlier [UPDATE_PORTS];
    int unsigned drops_before;
    random_traffic(300, 60, 60, 10);
    wait_quiet();

    // Lookups 0 and 1 every cycle on one half; lookup 2 and the updates at
    // their limits
    note("lookups 0 and 1 above their rate");
    update_checks_armed = 0;
    for (int port = 0; port < UPDATE_PORTS; port++) begin
      earlier[port] = model.updates_accepted[port];
      row_next[port] = port * 128;
    end
    drops_before = lookup_drops[0] + lookup_drops[1];
    hot_percent = 20;
    wait_cycles(1);
    burst_origin = cycle;
    for (int half = 0; half < 2; half++) begin
      over_half = half[0];
      set_traffic(LOOKUP_OVER, UPDATE_GREEDY);
      wait_cycles(1000);
    end
    set_traffic(LOOKUP_IDLE, UPDATE_IDLE);
    note($sformatf("updates accepted with lookups above their rate: %0d %0d in 2000 cycles, lookup drops %0d",
                   model.updates_accepted[0] - earlier[0], model.updates_accepted[1] - earlier[1],
                   lookup_drops[0] + lookup_drops[1] - drops_before));
    for (int port = 0; port < UPDATE_PORTS; port++)
      if (model.updates_accepted[port] - earlier[port] < 20)
        fail($sformatf("up%0d took only %0d updates in 2000 cycles with lookups above their rate",
                       port, model.updates_accepted[port] - earlier[port]));
    if (lookup_drops[0] + lookup_drops[1] == drops_before)
      fail("lookups above their rate never lost ready");
    rearm_rules();
    sweep_table("after lookups above their rate");

    // One port above its rate beside two at the edge of theirs
    mixed_rates(3'b001, 1);
    mixed_rates(3'b100, 1);
    sweep_table("after one lookup port above its rate");

    // Lookups above their rate with every write cache empty
    rearm_rules();
    drains_idle = 1;
    note("all lookups above their rate with no update");
    mixed_rates(3'b111, 0);
    drains_idle = 0;

    // Updates every cycle on both ports while the lookups burst on one half
    note("updates beyond their rule");
    update_checks_armed = 0;
    for (int port = 0; port < UPDATE_PORTS; port++)
      earlier[port] = update_low_cycles[port];
    hot_percent = 30;
    choose_hot_set();
    wait_cycles(10);
    burst_origin = cycle;
    lookup_mode = LOOKUP_BURST;
    update_mode = UPDATE_FLOOD;
    wait_cycles(1500);
    set_traffic(LOOKUP_IDLE, UPDATE_IDLE);
    note($sformatf("update ready low for %0d and %0d cycles", update_low_cycles[0] - earlier[0],
                   update_low_cycles[1] - earlier[1]));
    for (int port = 0; port < UPDATE_PORTS; port++)
      if (update_low_cycles[port] == earlier[port])
        fail($sformatf("up%0d_ready never fell with updates beyond the rule", port));
    rearm_rules();
    sweep_table("after updates beyond their rule");

    // Starved memories
    for (int memory = 0; memory < 4; memory++)
      for (int variant = 0; variant < 4; variant++)
        if (memory != 2)
          plan_starved(memory, variant[0], variant[1]);
    note($sformatf("starved memories: %0d of %0d expected ready drops seen", drops_found, drops_expected));

    random_traffic(1000, 100, 100, 20);
    sweep_table("after the rules were restored");
  endtask

  // Core reset alone, in mid-traffic
  task automatic test_core_reset();
    bit [31:0] data;
    fill_table();
    random_traffic(300, 60, 60, 20);

    // Reset 0.3 ns after an edge with a request on every port, reading
    // status while the core is in reset and clearing
    rearm_rules();
    hold_all_ports();
    wait_cycles(2);
    fork
      core_reset_pulse(0.3, 12);
    join_none
    wait_cycles(20);
    while (core_state != CORE_RUN) begin
      reg_read(ADDR_INIT_STATUS, data);
      if (core_state != CORE_RUN && data !== 32'h1)
        fail($sformatf("INIT_STATUS reads 0x%08h during the core reset, expected 0x1", data));
      reg_read(ADDR_BIST_STATUS, data);
      if (core_state != CORE_RUN && data !== 32'h0)
        fail($sformatf("BIST_STATUS reads 0x%08h during the core reset, expected 0", data));
      reg_read(ADDR_CACHE_HWM, data);
      if (core_state != CORE_RUN && data !== 32'h0)
        fail($sformatf("CACHE_HWM reads 0x%08h during the core reset, expected 0", data));
    end
    expect_first_transfers("core reset");
    wait_cycles(12);
    expect_init_done("after the core reset");
    sweep_table("after the core reset");

    // A BIST start written while the core is in reset has no effect
    random_traffic(200, 60, 60, 20);
    fork
      core_reset_pulse(0.6, 40);
    join_none
    wait_cycles(30);
    reg_access(1, ADDR_BIST_CTRL, 32'h1, data, 1, 4);
    note($sformatf("BIST start during the core reset acknowledged after %0d reg_clk cycles", last_ack_latency));
    wait_run(500);
    random_traffic(1000, 60, 60, 20);
    expect_reg(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a start written during reset");
    if (bist_runs != 0)
      fail("BIST ran after a start written during the core reset");

    // A BIST run overtaken by a core reset stops
    set_traffic(LOOKUP_RANDOM, UPDATE_IDLE);
    bist_start(1);
    wait (core_state == CORE_BIST);
    wait_cycles(500);
    core_reset_pulse(0.3, 8);
    wait_run(500);
    random_traffic(800, 60, 60, 20);
    expect_reg(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a BIST run overtaken by a core reset");
    expect_init_done("after the reset during BIST");
    sweep_table("after the reset during BIST");
  endtask

  // Register reset alone, in mid-traffic and during BIST
  task automatic test_reg_reset();
    bit [31:0] data;
    fill_table();
    random_traffic(200, 60, 60, 20);
    fork
      reg_reset_pulse(0.3, 6);
    join_none
    // One request raised in the cycle in which the reset falls, and one
    // raised after it, which waits for the end of the reset
    wait (reg_reset_active);
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h across the register reset", data));
    reg_read(ADDR_CONFIG, data);
    if (data !== {24'h0, 4'(LATENCY), 4'(model.cache_depth)})
      fail($sformatf("CONFIG reads 0x%08h across the register reset", data));
    wait (reg_reset_released);
    repeat (STATUS_RESTART) @(posedge reg_clk);
    expect_reg(ADDR_CONFIG, {24'h0, 4'(LATENCY), 4'(model.cache_depth)}, "CONFIG after the register reset");
    expect_reg(ADDR_INIT_STATUS, 32'h2, "INIT_STATUS after the register reset");
    random_traffic(500, 60, 60, 20);
    sweep_table("after the register reset: nothing erased");

    // A register reset during BIST does not disturb the run
    set_traffic(LOOKUP_RANDOM, UPDATE_RANDOM);
    bist_start(1);
    wait (core_state == CORE_BIST);
    wait_cycles(300);
    reg_reset_pulse(0.5, 5);
    // Status copies restart after a register reset
    repeat (STATUS_RESTART) @(posedge reg_clk);
    bist_wait_done(data);
    if (data !== 32'h6)
      fail($sformatf("BIST_STATUS reads 0x%08h after a run with a register reset, expected 0x6", data));
    random_traffic(1000, 60, 60, 20);
    if (bist_runs != 1)
      fail($sformatf("%0d BIST runs, expected 1", bist_runs));
    expect_reg(ADDR_BIST_STATUS, 32'h6, "BIST_STATUS after traffic");
    sweep_table("after BIST with a register reset");
  endtask

  // BIST started with traffic in flight
  task automatic test_bist();
    bit [31:0] data;
    fill_table();
    random_traffic(300, 80, 80, 20);
    bist_start(1);
    expect_reg(ADDR_ID, ID_VALUE, "ID during BIST");
    wait (core_state == CORE_BIST);
    hold_all_ports();
    bist_wait_done(data);
    if (data !== 32'h6)
      fail($sformatf("BIST_STATUS reads 0x%08h after a passing run, expected 0x6", data));
    expect_first_transfers("BIST");
    set_traffic(LOOKUP_IDLE, UPDATE_IDLE);
    sweep_table("after BIST: cleared entries");
    random_traffic(1000, 60, 60, 20);
    sweep_table("after BIST and traffic");

    // Start BIST as bursts fill every write cache, with lookups at the edge
    // of their rate and a request on every port across the start
    rearm_rules();
    lookup_percent = 100;
    hot_percent = 0;
    set_traffic(LOOKUP_RANDOM, UPDATE_FLOOD);
    bist_start(1);
    wait (core_state == CORE_BIST);
    hold_all_ports();
    bist_wait_done(data);
    if (data !== 32'h6)
      fail($sformatf("BIST_STATUS reads 0x%08h after a start with full caches, expected 0x6", data));
    expect_first_transfers("BIST with full caches");
    set_traffic(LOOKUP_IDLE, UPDATE_IDLE);
    sweep_table("after BIST with full caches");
  endtask

  // BIST finds the planted stuck bit
  task automatic test_bist_fault();
    bit [31:0] data;
    bit [31:0] expected;
    int macro;
    macro = 3 * stuck_mem + (stuck_sram == "h0" ? 0 : stuck_sram == "h1" ? 1 : 2);
    expected = 32'h2 | (32'h1 << (16 + macro));
    note($sformatf("stuck bit %0d in memory %0d macro %s: expecting BIST_STATUS 0x%08h",
                   stuck_bit, stuck_mem, stuck_sram, expected));
    bist_start(1);
    bist_wait_done(data);
    if (data !== expected)
      fail($sformatf("BIST_STATUS reads 0x%08h with the planted fault, expected 0x%08h", data, expected));

    // A poll right after the next start shows the new run, not this result
    bist_start(1);
    reg_read(ADDR_BIST_STATUS, data);
    if (data !== 32'h1)
      fail($sformatf("BIST_STATUS reads 0x%08h right after a new start, expected 0x1", data));
    bist_wait_done(data);
    if (data !== expected)
      fail($sformatf("BIST_STATUS reads 0x%08h after the second run, expected 0x%08h", data, expected));

    // Every fail flag, from one slice of each macro at a time and then from
    // all four slices
    if (stuck_all) begin
      expected = 32'h0FFF_0002;
      for (int window = 1; window < 6; window++) begin
        if ($realtime > window * stuck_window_ns)
          fail($sformatf("fault window %0d began before its BIST run", window));
        #(window * stuck_window_ns + 20.0 * period_ns - $realtime);
        wait_cycles(1);
        note($sformatf("fault window %0d: expecting BIST_STATUS 0x%08h", window, expected));
        bist_start(1);
        bist_wait_done(data);
        if (data !== expected)
          fail($sformatf("BIST_STATUS reads 0x%08h in fault window %0d, expected 0x%08h", data, window, expected));
        if ($realtime > (window + 1) * stuck_window_ns)
          fail($sformatf("the BIST run of fault window %0d ended after the window", window));
      end
    end
    // The stuck bit corrupts the table, so no lookup is compared here
    for (int port = 0; port < LOOKUP_PORTS; port++)
      rsp_known[port] = 0;
  endtask

  // Register map
  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] config_value;
    bit [15:0] unmapped [6];
    int burst;
    burst = model.cache_depth < 8 ? model.cache_depth : 8;
    config_value = {24'h0, 4'(LATENCY), 4'(model.cache_depth)};
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_CONFIG, config_value, "CONFIG");
    expect_reg(16'h0001, ID_VALUE, "ID at byte offset 1");
    expect_reg(16'h0007, config_value, "CONFIG at byte offset 3");
    expect_reg(ADDR_BIST_CTRL, 32'h0, "BIST_CTRL");
    expect_reg(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS before any run");
    expect_reg(ADDR_INIT_STATUS, 32'h2, "INIT_STATUS");
    expect_reg(ADDR_CACHE_HWM, 32'h0, "CACHE_HWM before any update");

    // Unmapped addresses read zero; writes there and to read-only
    // registers change nothing and start nothing
    unmapped = '{16'h0018, 16'h001C, 16'h0100, 16'h1008, 16'h8008, 16'hFFFC};
    foreach (unmapped[i])
      expect_reg(unmapped[i], 32'h0, "unmapped address");
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'h0, "unmapped address after a write");
    end
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_CONFIG, 32'h0);
    reg_write_word(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_INIT_STATUS, 32'h0);
    reg_write_word(ADDR_CACHE_HWM, 32'hFFFF_FFFF);
    reg_write_word(ADDR_BIST_CTRL, 32'hFFFF_FFFE);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    expect_reg(ADDR_CONFIG, config_value, "CONFIG after a write");
    expect_reg(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a write");
    expect_reg(ADDR_INIT_STATUS, 32'h2, "INIT_STATUS after a write");
    expect_reg(ADDR_CACHE_HWM, 32'h0, "CACHE_HWM after a write");
    random_traffic(300, 50, 0, 10);
    wait_quiet();
    if (bist_runs != 0)
      fail("a write other than BIST_CTRL bit 0 started BIST");

    // High-water marks: update 0 fills memories 0 and 1, update 1 fills 2 and 3
    wait_cycles(1);
    for (int i = 0; i < burst; i++)
      plan_update[longint'(cycle + 4 + i) * 4] = {9'(i * 37), rng.word()};
    wait_cycles(40);
    reg_read(ADDR_CACHE_HWM, data);
    note($sformatf("CACHE_HWM after a burst on update 0: 0x%08h", data));
    if (data[3:0] < 4 || data[7:4] < 4 || data[3:0] > model.cache_depth
        || data[7:4] > model.cache_depth || data[15:8] != 0 || data[31:16] != 0)
      fail($sformatf("CACHE_HWM reads 0x%08h after a burst of 8 on update 0", data));
    wait_cycles(1);
    for (int i = 0; i < burst; i++)
      plan_update[longint'(cycle + 4 + i) * 4 + 1] = {9'(i * 41 + 3), rng.word()};
    wait_cycles(40);
    reg_read(ADDR_CACHE_HWM, data);
    note($sformatf("CACHE_HWM after a burst on update 1: 0x%08h", data));
    if (data[11:8] < 4 || data[15:12] < 4 || data[11:8] > model.cache_depth
        || data[15:12] > model.cache_depth || data[7:0] == 0 || data[31:16] != 0)
      fail($sformatf("CACHE_HWM reads 0x%08h after a burst of 8 on update 1", data));
    sweep_table("after the high-water bursts");

    // BIST status, polled right after each start
    bist_start(1);
    reg_read(ADDR_BIST_STATUS, data);
    if (data !== 32'h1)
      fail($sformatf("BIST_STATUS reads 0x%08h right after the first start, expected 0x1", data));
    expect_reg(ADDR_INIT_STATUS, 32'h2, "INIT_STATUS during BIST");
    bist_wait_done(data);
    if (data !== 32'h6)
      fail($sformatf("BIST_STATUS reads 0x%08h after the first run, expected 0x6", data));
    expect_reg(ADDR_BIST_CTRL, 32'h0, "BIST_CTRL after a run");

    bist_start(1);
    reg_read(ADDR_BIST_STATUS, data);
    if (data !== 32'h1)
      fail($sformatf("BIST_STATUS reads 0x%08h right after the second start, expected 0x1", data));
    wait (core_state == CORE_BIST);
    wait_cycles(200);
    // A start while BIST runs is acknowledged and ignored
    reg_access(1, ADDR_BIST_CTRL, 32'h1, data, 1, BIST_ACK_MAX);
    reg_read(ADDR_BIST_STATUS, data);
    if (data !== 32'h1)
      fail($sformatf("BIST_STATUS reads 0x%08h after a start during a run, expected 0x1", data));
    bist_wait_done(data);
    if (data !== 32'h6)
      fail($sformatf("BIST_STATUS reads 0x%08h after the second run, expected 0x6", data));
    random_traffic(500, 60, 60, 20);
    if (bist_runs != 2)
      fail($sformatf("%0d BIST runs, expected 2", bist_runs));
    expect_reg(ADDR_INIT_STATUS, 32'h2, "INIT_STATUS after BIST");
    sweep_table("after the register test");
  endtask

  // Cache headroom of each update port since the last core reset, the
  // depth less the higher high-water mark of its two memories
  task automatic read_headroom(output int headroom [UPDATE_PORTS], output bit [31:0] marks);
    int highest;
    wait_cycles(24);
    reg_read(ADDR_CACHE_HWM, marks);
    for (int port = 0; port < UPDATE_PORTS; port++) begin
      highest = int'(marks[8 * port +: 4]) > int'(marks[8 * port + 4 +: 4])
                ? int'(marks[8 * port +: 4]) : int'(marks[8 * port + 4 +: 4]);
      headroom[port] = model.cache_depth - highest;
    end
  endtask

  // Lowest margins seen at the edge of the update rule
  int edge_headroom;
  string edge_headroom_where;
  int unsigned edge_slack;
  string edge_slack_where;
  int unsigned edge_wait;
  int unsigned edge_accepted [UPDATE_PORTS];
  int unsigned edge_low [UPDATE_PORTS];

  task automatic edge_start();
    for (int port = 0; port < UPDATE_PORTS; port++) begin
      edge_accepted[port] = model.updates_accepted[port];
      edge_low[port] = update_low_cycles[port];
      update_wait_longest[port] = 0;
      rule_slack_lowest[port] = 64;
    end
    update_checks_armed = 1;
    strict_update_ready = 0;
  endtask

  function automatic string slack_text(int unsigned slack);
    return slack >= 64 ? "-" : $sformatf("%0d", slack);
  endfunction

  // Report a round and keep its lowest margins
  task automatic edge_finish(string where, int unsigned cycles);
    int headroom [UPDATE_PORTS];
    bit [31:0] marks;
    lookup_mode = LOOKUP_IDLE;
    update_mode = UPDATE_IDLE;
    wait_quiet();
    read_headroom(headroom, marks);
    note($sformatf("%s: updates %0d %0d in %0d cycles, ready low %0d %0d, slack %s %s, longest wait %0d %0d, CACHE_HWM 0x%04h",
                   where, model.updates_accepted[0] - edge_accepted[0],
                   model.updates_accepted[1] - edge_accepted[1], cycles,
                   update_low_cycles[0] - edge_low[0], update_low_cycles[1] - edge_low[1],
                   slack_text(rule_slack_lowest[0]), slack_text(rule_slack_lowest[1]),
                   update_wait_longest[0], update_wait_longest[1], marks[15:0]));
    for (int port = 0; port < UPDATE_PORTS; port++) begin
      if (headroom[port] < edge_headroom) begin
        edge_headroom = headroom[port];
        edge_headroom_where = $sformatf("up%0d, %s", port, where);
      end
      if (rule_slack_lowest[port] < edge_slack) begin
        edge_slack = rule_slack_lowest[port];
        edge_slack_where = $sformatf("up%0d, %s", port, where);
      end
      if (update_wait_longest[port] > edge_wait)
        edge_wait = update_wait_longest[port];
    end
  endtask

  // Update pairs on both ports at the edge of the rule against lookups at
  // the edge of their rate, from a core reset. The pairs start offset
  // cycles after the lookups' burst and pause for period - active cycles in
  // every period, if period is set, so that whole bursts come back.
  task automatic edge_round(string name, bit memories_1_3, int offset, bit half,
                            int unsigned length, int unsigned period, int unsigned active);
    int unsigned start;
    wait_quiet();
    core_reset_pulse(0.3, 4);
    wait_run(500);
    wait_cycles(12);
    for (int port = 0; port < UPDATE_PORTS; port++) begin
      row_next[port] = port * 128 + int'(rng.below(64));
      pair_open[port] = 0;
      pair_flip[port] = half;
    end
    for (int port = 0; port < LOOKUP_PORTS; port++)
      edge_reader[port] = memories_1_3 ? port == 2 : port != 2;
    edge_half = half;
    edge_start();
    edge_origin = cycle + 10;
    update_from = int'(edge_origin) + offset;
    pair_period = period;
    pair_active = active;
    start = edge_origin < update_from ? edge_origin : update_from;
    lookup_mode = LOOKUP_EDGE;
    update_mode = UPDATE_PAIRS;
    wait_cycles(update_from + length - cycle);
    edge_finish($sformatf("%s, offset %0d", name, offset), update_from + length - start);
    edge_reader = '{default: 0};
  endtask

  // Virus with the update pairs started offset cycles into its period, from
  // a core reset. With flip set, the pairs take the half that the lookup
  // bursts leave free.
  task automatic virus_round(int offset, bit flip);
    string where;
    wait_quiet();
    core_reset_pulse(0.3, 4);
    wait_run(500);
    wait_cycles(12);
    for (int port = 0; port < UPDATE_PORTS; port++) begin
      row_next[port] = port * 128;
      pair_open[port] = 0;
    end
    edge_start();
    virus_flip = flip;
    burst_origin = cycle + 2;
    update_from = burst_origin + offset;
    lookup_mode = LOOKUP_VIRUS;
    update_mode = UPDATE_VIRUS;
    wait_cycles(burst_origin + 256 - cycle);
    where = flip ? "virus on the other half" : "virus";
    edge_finish($sformatf("%s, offset %0d", where, offset), 256);
    virus_flip = 0;
  endtask

  // Lone reads on memory 0 or 2 from a core reset, with the update port of
  // that memory at the edge of the rule from offset cycles into the lookup
  // period. Its halves alternate on fresh rows, so that each capture reads
  // the half that the entry before it writes.
  task automatic lone_round(int memory, int unsigned shift, int offset, int unsigned length);
    wait_quiet();
    core_reset_pulse(0.3, 4);
    wait_run(500);
    wait_cycles(12);
    lone_port = memory / 2;
    lone_shift = shift;
    lone_first_half = rng.next() % 2 == 1;
    lone_sent = 0;
    lone_captured = 0;
    lone_accepts.delete();
    row_next[lone_port] = int'(rng.below(256));
    edge_start();
    lone_origin = cycle + 10;
    update_from = lone_origin + offset;
    note($sformatf("lone reads on memory %0d from cycle %0d, up%0d from cycle %0d", memory,
                   lone_origin, lone_port, update_from));
    lookup_mode = LOOKUP_LONE;
    update_mode = UPDATE_ALTERNATE;
    wait_cycles(lone_origin + length - cycle);
    edge_finish($sformatf("lone reads on memory %0d, shift %0d, offset %0d", memory, shift, offset),
                length);
  endtask

  // Plan one read of a level-one memory in its read-issue cycle, two cycles
  // after the transfer. Lookups 0 and 1 read memories 0 and 2 on read ports
  // 0 and 1. Memory 1 is read by lookup 2 and update 1, memory 3 by lookup 2
  // and update 0.
  function automatic void plan_memory_read(int memory, int read_port, int unsigned issue,
                                           bit [8:0] addr);
    longint accept;
    accept = longint'(issue) - 2;
    if (memory == 0 || memory == 2)
      plan_lookup[accept * 4 + read_port] = addr;
    else if (read_port == 0)
      plan_lookup[accept * 4 + 2] = addr;
    else
      plan_update[accept * 4 + (memory == 1 ? 1 : 0)] = {addr, rng.word()};
  endfunction

  // First credit of design review case C-6, from a core reset. The update
  // port sends CACHE_DEPTH updates from cycle 0 on alternating halves, then
  // each update in the first cycle that the rule allows. The memory's read
  // ports take half 0 together in read-issue cycles 6 to 13, nothing in 14
  // and 15, one read in 16 on the half that the second capture reads, one in
  // 17 on the half of its data write, and two of half 0 in 18 and 19, moved
  // by shift cycles. Memory 0 stands for memories 0 and 2, which lookups 0
  // and 1 read together, with update 1 sending the same burst to memory 2.
  task automatic credit_round(int memory, int shift, bit half);
    int unsigned first;
    int single_port;
    bit [7:0] row;
    string where;
    wait_quiet();
    core_reset_pulse(0.3, 4);
    wait_run(500);
    wait_cycles(12);
    edge_start();
    credit_origin = cycle + 10;
    credit_half = half;
    credit_count = model.cache_depth + 16;
    for (int port = 0; port < UPDATE_PORTS; port++) begin
      credit_sent[port] = 0;
      credit_next[port] = 0;
      credit_sender[port] = memory == 0 || port == (memory == 1 ? 0 : 1);
      row_next[port] = port * 128 + int'(rng.below(64));
    end

    // Plan the reads
    first = credit_origin + 6 + shift;
    row = 8'(rng.below(256));
    for (int k = 0; k < 8; k++) begin
      plan_memory_read(memory, 0, first + k, {1'b0, row + 8'(k)});
      plan_memory_read(memory, 1, first + k, {1'b0, row + 8'(64 + k)});
    end
    single_port = memory == 0 ? 0 : 1;
    plan_memory_read(memory, single_port, first + 10, {half, row + 8'(16)});
    plan_memory_read(memory, 1 - single_port, first + 11, {!half, row + 8'(17)});
    for (int k = 12; k < 14; k++) begin
      plan_memory_read(memory, 0, first + k, {1'b0, row + 8'(k + 16)});
      plan_memory_read(memory, 1, first + k, {1'b0, row + 8'(k + 80)});
    end

    where = memory == 0 ? "memories 0 and 2" : $sformatf("memory %0d", memory);
    note($sformatf("first credit on %s from cycle %0d, reads from cycle %0d, first entry on half %0d",
                   where, credit_origin, first, half));
    lookup_mode = LOOKUP_IDLE;
    update_mode = UPDATE_CREDIT;
    wait_cycles(credit_origin + model.update_round_trip() + 4 * (credit_count - model.cache_depth) + 4 - cycle);
    edge_finish($sformatf("first credit on %s, shift %0d, half %0d", where, shift, half),
                cycle - credit_origin);

    // Check that no update waited for ready
    for (int port = 0; port < UPDATE_PORTS; port++) begin
      if (update_wait_longest[port] != 0)
        fail($sformatf("up%0d waited %0d cycles for ready in the first-credit case",
                       port, update_wait_longest[port]));
      if (credit_sender[port] && credit_next[port] != model.update_round_trip() + 3)
        fail($sformatf("bench offered up%0d's update after the burst in cycle %0d, not %0d",
                       port, credit_next[port], model.update_round_trip() + 3));
    end
    credit_sender = '{default: 0};
  endtask

  // Update rule's edge
  task automatic update_edge_phases();
    int depth;
    int unsigned period;
    int unsigned active;
    int unsigned lone_slack;
    string lone_slack_where;
    int unsigned credit_slack;
    string credit_slack_where;
    int unsigned credit_aligned;
    depth = model.cache_depth;
    edge_headroom = depth;
    edge_headroom_where = "none";
    edge_slack = 64;
    edge_slack_where = "none";
    edge_wait = 0;

    // Start the pairs at every offset around the lookup burst
    for (int offset = -8; offset < 8; offset++)
      edge_round("memories 0 and 2", 0, offset, offset < 0, 6 * depth + 40, 0, 0);
    for (int offset = -8; offset < 8; offset++)
      edge_round("memories 1 and 3", 1, offset, offset < 0, 6 * depth + 40, 0, 0);

    // Pause long enough for a whole burst to come back, at an odd period
    // that walks the bursts through both lookup phases
    active = 4 * depth + 21;
    period = (active + 3 * depth + 24) | 1;
    for (int kind = 0; kind < 2; kind++)
      edge_round(kind == 0 ? "stretch on memories 0 and 2" : "stretch on memories 1 and 3",
                 kind[0], -4, 0, 2048, period, active);

    // Send at the edge without pauses
    edge_round("sustained on memories 0 and 2", 0, -4, 1, 2048, 0, 0);
    note($sformatf("sustained at the edge of the rule: %0d and %0d updates in 2048 cycles, %0.3f and %0.3f per 4 cycles at depth %0d",
                   model.updates_accepted[0] - edge_accepted[0], model.updates_accepted[1] - edge_accepted[1],
                   4.0 * (model.updates_accepted[0] - edge_accepted[0]) / 2048.0,
                   4.0 * (model.updates_accepted[1] - edge_accepted[1]) / 2048.0, depth));

    // Start the virus pairs at every cycle of its period
    for (int flip = 0; flip < 2; flip++)
      for (int offset = 0; offset < 16; offset++)
        virus_round(offset, flip[0]);

    // Lone reads at every offset of their period and both counts of the
    // captured entries, on memory 0 with update 0 and memory 2 with update 1
    lone_slack = 64;
    lone_slack_where = "none";
    for (int memory = 0; memory < 4; memory += 2)
      for (int shift = 0; shift < 2; shift++)
        for (int offset = 0; offset < 5; offset++) begin
          lone_round(memory, shift, offset, 400);
          for (int port = 0; port < UPDATE_PORTS; port++)
            if (rule_slack_lowest[port] < lone_slack) begin
              lone_slack = rule_slack_lowest[port];
              lone_slack_where = $sformatf("up%0d, memory %0d, shift %0d, offset %0d",
                                           port, memory, shift, offset);
            end
        end
    note($sformatf("lone reads: lowest slack %s cycles (%s)", slack_text(lone_slack), lone_slack_where));

    // Move the reads of C-6 up to 4 cycles either way. On memories 1 and 3
    // the other update port has to send 11 updates in 14 cycles for the
    // second read port, which its rule allows from a depth of 11.
    credit_slack = 64;
    credit_slack_where = "none";
    credit_aligned = 64;
    for (int memory = 0; memory < 4; memory++) begin
      if (memory == 2)
        continue;
      if (memory != 0 && depth < 11) begin
        note($sformatf("first credit on memory %0d not run: it needs 11 updates of the other port in 14 cycles",
                       memory));
        continue;
      end
      for (int half = 0; half < 2; half++)
        for (int shift = -4; shift <= 4; shift++) begin
          credit_round(memory, shift, half[0]);
          for (int port = 0; port < UPDATE_PORTS; port++) begin
            if (rule_slack_lowest[port] < credit_slack) begin
              credit_slack = rule_slack_lowest[port];
              credit_slack_where = $sformatf("up%0d, memory %0d, shift %0d, half %0d",
                                             port, memory, shift, half);
            end
            if (shift == 0 && rule_slack_lowest[port] < credit_aligned)
              credit_aligned = rule_slack_lowest[port];
          end
        end
    end
    note($sformatf("first credit: lowest slack %s cycles (%s), %s at the C-6 alignment",
                   slack_text(credit_slack), credit_slack_where, slack_text(credit_aligned)));

    note($sformatf("update rule edge: lowest slack %s cycles (%s), lowest cache headroom %0d of %0d entries (%s), longest update wait %0d cycles",
                   slack_text(edge_slack), edge_slack_where, edge_headroom, depth, edge_headroom_where,
                   edge_wait));
  endtask

  // Update pairs at the edge of the rule, then case (a): lookups 0 and 1
  // taking turns while update 0 writes the same memories
  task automatic test_turns();
    update_edge_phases();
    sweep_table("after the update rule's edge");
    update_checks_armed = 1;
    strict_update_ready = 1;
    wait_quiet();
    for (int phase = 0; phase < 3; phase++) begin
      turns_lookup_half = 0;
      turns_update_half = phase == 1;
      turns_random_half = phase == 2;
      turns_last_update = 9'h0;
      if (turns_random_half)
        note($sformatf("turns phase %0d: lookups and updates on random halves", phase));
      else
        note($sformatf("turns phase %0d: lookups on half %0d, updates on half %0d", phase,
                       turns_lookup_half, turns_update_half));
      set_traffic(LOOKUP_TURNS, UPDATE_EVERY4);
      wait_cycles(2000);
    end
    wait_quiet();
    strict_update_ready = 0;
    sweep_table("after the turns");
  endtask

  // (b) No BIST run that nobody requested after a reset of either domain
  task automatic test_reset_bist();
    bit [31:0] data;
    fill_table();
    set_traffic(LOOKUP_RANDOM, UPDATE_RANDOM);
    bist_start(1);
    bist_wait_done(data);
    if (data !== 32'h6)
      fail($sformatf("BIST_STATUS reads 0x%08h, expected 0x6", data));

    // Core reset alone in mid-traffic
    random_traffic(300, 60, 60, 20);
    core_reset_pulse(0.3, 10);
    wait_run(500);
    random_traffic(200, 60, 60, 20);
    for (int poll = 0; poll < 8; poll++) begin
      expect_reg(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after the core reset");
      wait_cycles(100);
    end
    fill_table();

    // Register reset alone in mid-traffic
    random_traffic(200, 60, 60, 20);
    reg_reset_pulse(0.3, 6);
    random_traffic(100, 60, 60, 20);
    for (int poll = 0; poll < 8; poll++) begin
      expect_reg(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after the register reset");
      wait_cycles(100);
    end
    if (bist_runs != 1)
      fail($sformatf("%0d BIST runs, expected 1", bist_runs));
    sweep_table("after the register reset: nothing erased");
  endtask

  // (c) Resets asserted just before and just after an edge with valid high
  task automatic test_reset_edges();
    bit [31:0] data;
    real fractions [2];
    fractions = '{0.95, 0.05};
    foreach (fractions[i]) begin
      hot_percent = 20;
      for (int port = 0; port < UPDATE_PORTS; port++)
        fill_next[port] = ENTRIES / 2 - 64;
      set_traffic(LOOKUP_RANDOM, UPDATE_FILL);
      wait_cycles(300);
      rearm_rules();
      hold_all_ports();
      wait_cycles(2);
      core_reset_pulse(fractions[i], 4);
      wait_run(500);
      expect_first_transfers($sformatf("core reset %0.2f of a period after the edge", fractions[i]));
      wait_cycles(8);
      sweep_table("after a short core reset");
    end
    random_traffic(100, 60, 60, 20);
    foreach (fractions[i]) begin
      fork
        reg_reset_pulse(fractions[i], 4);
      join_none
      wait (reg_reset_active);
      @(negedge reg_clk);
      reg_read(ADDR_CONFIG, data);
      if (data !== {24'h0, 4'(LATENCY), 4'(model.cache_depth)})
        fail($sformatf("CONFIG reads 0x%08h across a register reset", data));
      wait (reg_reset_released);
      expect_reg(ADDR_ID, ID_VALUE, "ID after a short register reset");
    end
    random_traffic(200, 60, 60, 20);
    sweep_table("after the register resets");
  endtask

  // BIST start taken while a short core reset acts. It is acknowledged and
  // never runs, so the readies rise at the end of the clear and BIST_STATUS
  // stays zero.
  task automatic test_bist_in_reset();
    bit [31:0] data;
    bit pulse_done;
    int unsigned runs_before;
    int unsigned waited;
    int lead;
    int take_edge;
    real fraction;
    fill_table();
    for (int round = 0; round < 12; round++) begin
      random_traffic(100 + int'(rng.below(300)), 60, 60, 20);
      runs_before = bist_runs;
      lead = round % 3;
      take_edge = 1 + (round / 3) % 2;
      fraction = 0.05 + 0.9 * real'(rng.below(1000)) / 1000.0;

      // Drop rst_n within the reg_clk cycle that starts here, and take the
      // write at the first or second reg_clk edge after it
      @(posedge reg_clk);
      pulse_done = 0;
      fork
        begin
          #(lead * period_ns);
          core_reset_pulse(fraction, 4);
          pulse_done = 1;
        end
      join_none
      if (take_edge == 2)
        @(posedge reg_clk);
      reg_access(1, ADDR_BIST_CTRL, 32'h1, data, 1, BIST_ACK_MAX);
      note($sformatf("round %0d: BIST start taken at reg_clk edge %0d after rst_n fell, acknowledged after %0d reg_clk cycles",
                     round, take_edge, last_ack_latency));
      wait (pulse_done);

      // Expect the readies back at the end of the clear
      waited = 0;
      while (core_state != CORE_RUN && waited < CLEAR_RISE_MAX + 8) begin
        wait_cycles(1);
        waited++;
      end
      if (core_state != CORE_RUN) begin
        fail($sformatf("round %0d: readies still low %0d cycles after rst_n rose, after a BIST start taken during the reset",
                       round, cycle - reset_rise_cycle));
        wait_run(BIST_HOLD_MAX + 1000);
      end
      if (bist_runs != runs_before)
        fail($sformatf("round %0d: BIST ran after a start taken during the core reset", round));
      wait_cycles(32);
      expect_reg(ADDR_BIST_STATUS, 32'h0, $sformatf("round %0d: BIST_STATUS after a start taken during the core reset", round));
      expect_reg(ADDR_INIT_STATUS, 32'h2, $sformatf("round %0d: INIT_STATUS after the clear", round));
    end
    sweep_table("after BIST starts taken during core resets");
  endtask

  // Response data watch that, unlike the monitor's, runs on through a core
  // reset: lkN_rsp_data keeps the last response until the next one
  bit held_watch = 0;
  bit held_known [LOOKUP_PORTS] = '{default: 0};
  logic [127:0] held_data [LOOKUP_PORTS];
  int unsigned held_checks = 0;

  always @(posedge clk) begin
    if (held_watch)
      for (int port = 0; port < LOOKUP_PORTS; port++) begin
        if (lk_rsp_valid[port] === 1'b1) begin
          held_data[port] = lk_rsp_data[port];
          held_known[port] = 1;
        end else if (held_known[port]) begin
          held_checks++;
          if (lk_rsp_data[port] !== held_data[port]) begin
            fail($sformatf("lk%0d_rsp_data changed from %032h to %032h while lk%0d_rsp_valid was low, since the last response",
                           port, held_data[port], lk_rsp_data[port], port));
            held_data[port] = lk_rsp_data[port];
          end
        end
      end
  end

  // Response data held through core resets that drop lookups in flight.
  // Every lookup port takes 8 lookups of distinct entries back to back, and
  // rst_n falls in the cycle that ends one to three edges after the edge
  // that takes the last of them.
  task automatic test_reset_hold();
    int unsigned first;
    int unsigned last;
    int shift;
    real fraction;
    bit [8:0] addr;
    fill_table();
    held_watch = 1;
    for (int round = 0; round < 6; round++) begin
      wait_quiet();
      wait_cycles(12);
      shift = round % 3 - 1;
      fraction = round < 3 ? 0.3 : 0.7;

      // Plan the bursts on distinct entries
      first = cycle + 10;
      last = first + 7;
      addr = 9'(rng.below(ENTRIES));
      for (int port = 0; port < LOOKUP_PORTS; port++)
        for (int k = 0; k < 8; k++) begin
          plan_lookup[longint'(first + k) * 4 + port] = addr;
          addr = addr + 9'd37;
        end
      for (int port = 0; port < LOOKUP_PORTS; port++)
        if (model.peek(plan_lookup[longint'(last - 1) * 4 + port])
            == model.peek(plan_lookup[longint'(last) * 4 + port]))
          note($sformatf("lk%0d: the last two entries of the burst hold the same data", port));

      // Drop rst_n between edges last + shift + 1 and last + shift + 2
      wait_cycles(last + 1 + shift - cycle);
      note($sformatf("round %0d: bursts taken in cycles %0d to %0d, rst_n falls in cycle %0d",
                     round, first, last, last + shift + 2));
      core_reset_pulse(fraction, 6);
      wait_run(500);

      // Close the watch of each port with one lookup of the cleared table
      wait_cycles(4);
      for (int port = 0; port < LOOKUP_PORTS; port++)
        plan_lookup[longint'(cycle + 4) * 4 + port] = 9'(rng.below(ENTRIES));
      wait_cycles(16);
      fill_table();
    end
    note($sformatf("response data held in %0d port cycles with lkN_rsp_valid low", held_checks));
    held_watch = 0;
    sweep_table("after the resets that dropped lookups");
  endtask

  // Run one test by name
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "collisions": test_collisions();
      "overrate": test_overrate();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "registers": test_registers();
      "turns": test_turns();
      "reset_bist": test_reset_bist();
      "reset_edges": test_reset_edges();
      "bist_in_reset": test_bist_in_reset();
      "reset_hold": test_reset_hold();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Watchdog
  task automatic watchdog(int unsigned limit_cycles);
    #(limit_cycles * period_ns);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", limit_cycles, test_name);
    $fatal(1, "watchdog");
  endtask

  initial begin
    string period_text;
    errors = 0;
    cycle = 0;
    reg_cycle = 0;
    finishing = 0;
    changes_armed = 0;
    clk = 1'b0;
    reg_clk = 1'b0;
    clk_rise_time = 0.0;
    reg_clk_rise_time = 0.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    for (int port = 0; port < LOOKUP_PORTS; port++) begin
      lk_valid[port] = 1'b0;
      lk_addr[port] = 9'h0;
      lk_consumed[port] = 0;
      rsp_known[port] = 0;
      rsp_last[port] = '0;
      lookup_drops[port] = 0;
      drop_run[port] = 0;
      drop_longest[port] = 0;
      lookup_over[port] = 0;
      virus_row[port] = 8'h0;
      edge_reader[port] = 0;
      edge_row[port] = 8'h0;
      first_transfer_lookup[port] = 0;
      window_lookups[port] = 0;
      hold_lookup_addr[port] = 9'h0;
    end
    for (int port = 0; port < UPDATE_PORTS; port++) begin
      up_valid[port] = 1'b0;
      up_addr[port] = 9'h0;
      up_data[port] = '0;
      up_consumed[port] = 0;
      update_low_cycles[port] = 0;
      update_wait[port] = 0;
      update_wait_longest[port] = 0;
      rule_slack_lowest[port] = 64;
      first_transfer_update[port] = 0;
      window_updates[port] = 0;
      fill_next[port] = 0;
      row_next[port] = 0;
      pair_open[port] = 0;
      pair_half[port] = 0;
      pair_flip[port] = 0;
      data_flip[port] = port[0];
      hold_update_addr[port] = 9'h0;
      hold_update_data[port] = '0;
    end
    core_state = CORE_POWERUP;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    reset_act_cycle = 0;
    ready_rise_cycle = 0;
    reset_released = 0;
    reset_from_hold = 0;
    bist_request_cycle = 0;
    bist_fall_cycle = 0;
    bist_rise_cycle = 0;
    bist_runs = 0;
    core_resets = 0;
    bist_late_reported = 0;
    rise_late_reported = 0;
    update_checks_armed = 1;
    strict_update_ready = 0;
    lookup_stalls = 0;
    update_stalls = 0;
    window_open = 0;
    lookup_mode = LOOKUP_IDLE;
    update_mode = UPDATE_IDLE;
    driver_on = 1;
    lookup_percent = 0;
    update_percent = 0;
    hot_percent = 0;
    burst_origin = 0;
    update_from = 0;
    pair_period = 0;
    pair_active = 0;
    edge_origin = 0;
    edge_half = 0;
    virus_flip = 0;
    lone_origin = 0;
    lone_port = 0;
    lone_shift = 0;
    lone_first_half = 0;
    lone_sent = 0;
    lone_captured = 0;
    lone_half = 0;
    lone_row = 8'h0;
    plan_checked = 1;
    drops_expected = 0;
    drops_found = 0;
    sweep_next = ENTRIES;
    over_half = 0;
    drains_idle = 0;
    turns_lookup_half = 0;
    turns_update_half = 0;
    turns_random_half = 0;
    turns_last_update = 9'h0;
    reg_busy = 0;
    reg_outstanding = 0;
    reg_done = 0;
    reg_result = '0;
    reg_raise_cycle = 0;
    reg_min_latency = 1;
    reg_max_latency = 1;
    reg_ack_prev = 0;
    reg_armed = 0;
    reg_reset_active = 0;
    reg_reset_released = 0;
    reg_reset_overlapped = 0;
    reg_reset_fall_cycle = 0;
    reg_reset_rise_cycle = 0;
    reg_first_reported = 0;
    last_ack_latency = 0;

    // Options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    if (period_ns <= 0.0)
      period_ns = 1.0;
    // A register clock 0.25% slow of four core periods lets the two clocks
    // slide past each other through every phase.
    reg_period_ns = 4.0 * period_ns * 1.0025;
    if ($value$plusargs("reg_period_ns=%s", period_text))
      reg_period_ns = period_text.atoreal();
    if (reg_period_ns <= 0.0)
      reg_period_ns = 4.0 * period_ns * 1.0025;
    if (!$value$plusargs("stuck_mem=%d", stuck_mem))
      stuck_mem = -1;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit))
      stuck_bit = -1;
    if (!$value$plusargs("stuck_sram=%s", stuck_sram))
      stuck_sram = "";
    if (!$value$plusargs("stuck_all=%d", stuck_all))
      stuck_all = 0;
    if (!$value$plusargs("stuck_window_ns=%f", stuck_window_ns))
      stuck_window_ns = 0.0;

    rng = new(seed);
    model = new(8);
    for (int i = 0; i < 8; i++)
      hot_addr[i] = 9'(i);
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk %0.4f ns", test_name, seed, period_ns, reg_period_ns);

    run_clocks((0.37 + 0.29 * (seed % 13)) * period_ns);
    fork
      watchdog(200000);
    join_none

    start_up();

    // Run the tests that +test names, in order, separated by commas.
    // Sign-off takes at most 12 runs, so later tests share a run.
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_test(test_name.substr(first, i - 1));
          first = i + 1;
        end
    end
    finish_run();
  end

endmodule
