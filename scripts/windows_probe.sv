// Register window probe

`timescale 1ns/1ps

module windows_probe (
  input logic       clk,
  input logic       reg_clk,
  input logic       rst_n,
  input logic       reg_rst_n,
  input logic       reg_req,
  input logic       reg_ack,
  input logic [4:0] ready,
  input logic       reset_request,
  input logic       logic_reset,
  input logic       reset_level,
  input logic       take,
  input logic       start_write,
  input logic       capture,
  input logic       captured,
  input logic       core_busy_synced,
  input logic       init_busy_copy,
  input logic       snapshot_take,
  input logic       reg_reset_synced,
  input logic       bist_busy
);

  int file;

  // Edge counts and times
  longint clk_edges = 0;
  longint reg_edges = 0;
  realtime clk_time = 0.0;
  realtime reg_time = 0.0;
  realtime clk_period = 0.0;
  realtime reg_period = 0.0;

  // Register reset
  bit fall_open = 0;
  longint fall_base;
  int fall_request;
  int fall_logic;
  bit rise_open = 0;
  bit rise_power_up;
  bit rise_held;
  bit rises_seen = 0;
  longint rise_base = -1;
  int rise_request;
  int rise_logic;
  int rise_copy;
  int rise_take;

  // BIST starts
  bit start_open = 0;
  string start_class;
  bit start_in_bist;
  bit start_overtaken;
  longint start_edge;
  int start_offset;
  bit ready_open = 0;
  realtime ready_take_time;
  longint ready_base;
  bit hold_open = 0;
  longint hold_base;

  // Status copies
  realtime take_now = -1.0;
  realtime take_before = -1.0;
  longint capture_edge = -1;

  // Core reset to INIT_STATUS.busy
  bit busy_open = 0;
  realtime busy_fall_time;
  longint busy_base;

  initial begin
    string name;
    if (!$value$plusargs("probe_file=%s", name))
      name = "windows_probe.txt";
    file = $fopen(name, "w");
    if (file == 0)
      $fatal(1, "windows_probe: cannot open %s", name);
  end

  function automatic void emit_rise();
    $fwrite(file, "PROBE reg_rise power_up %0d request %0d logic %0d take %0d copy %0d\n",
            rise_power_up, rise_request, rise_logic, rise_held ? rise_take : -1, rise_copy);
    rise_open = 0;
  endfunction

  // Register reset edges
  always @(negedge reg_rst_n) begin
    if (rise_open) begin
      $fwrite(file, "PROBE reg_rise cut\n");
      rise_open = 0;
    end
    fall_open = 1;
    fall_base = reg_edges;
    fall_request = -1;
    fall_logic = -1;
  end

  always @(posedge reg_rst_n) begin
    if (fall_open) begin
      $fwrite(file, "PROBE reg_fall cut\n");
      fall_open = 0;
    end
    rise_open = 1;
    rise_power_up = !rises_seen;
    rises_seen = 1;
    rise_held = 0;
    rise_base = reg_edges;
    rise_request = -1;
    rise_logic = -1;
    rise_copy = -1;
    rise_take = -1;
  end

  // Core reset cuts short a BIST start and its hold
  always @(negedge rst_n) begin
    if (ready_open)
      $fwrite(file, "PROBE ready_low cut\n");
    if (hold_open)
      $fwrite(file, "PROBE hold cut\n");
    ready_open = 0;
    hold_open = 0;
    if (init_busy_copy) begin
      $fwrite(file, "PROBE busy set\n");
    end else begin
      busy_open = 1;
      busy_fall_time = $realtime;
      busy_base = reg_edges;
    end
  end

  // Register side. Flop outputs read here hold their value from before this
  // edge, so a flop seen changed first at this edge changed at the one before.
  always @(posedge reg_clk) begin
    realtime previous_time;
    previous_time = reg_time;
    reg_edges++;
    reg_time = $realtime;
    if (reg_edges == 16) begin
      reg_period = reg_time - previous_time;
      $fwrite(file, "PROBE period clk %0.4f reg_clk %0.4f\n", clk_period, reg_period);
    end

    // Register reset fall
    if (fall_open) begin
      if (fall_request < 0 && reset_request)
        fall_request = int'(reg_edges - 1 - fall_base);
      if (fall_logic < 0 && logic_reset)
        fall_logic = int'(reg_edges - 1 - fall_base);
      if (fall_request >= 0 && fall_logic >= 0) begin
        $fwrite(file, "PROBE reg_fall request %0d logic %0d\n", fall_request, fall_logic);
        fall_open = 0;
      end
    end

    // Register reset rise, then the held request and the first copy. A request
    // counts as held when it is up at an edge that the reset keeps from taking it.
    if (rise_open) begin
      if (reg_req && (reset_request || logic_reset))
        rise_held = 1;
      if (rise_request < 0 && !reset_request)
        rise_request = int'(reg_edges - 1 - rise_base);
      if (rise_logic < 0 && !logic_reset)
        rise_logic = int'(reg_edges - 1 - rise_base);
      if (rise_take < 0 && take)
        rise_take = int'(reg_edges - rise_base);
      if (rise_copy < 0 && capture)
        rise_copy = int'(reg_edges - rise_base);
      if (rise_request >= 0 && rise_logic >= 0 && rise_copy >= 0 && (rise_take >= 0 || !rise_held))
        emit_rise();
    end

    // Acknowledge of an open BIST start
    if (start_open) begin
      if (reset_request) begin
        $fwrite(file, "PROBE start cut\n");
        start_open = 0;
      end else if (reg_ack) begin
        $fwrite(file, "PROBE start %s bist %0d overtaken %0d offset %0d ack %0d\n", start_class,
                start_in_bist, start_overtaken, start_offset, int'(reg_edges - start_edge));
        start_open = 0;
      end else if (core_busy_synced) begin
        start_overtaken = 1;
      end
    end

    // BIST start taken at this edge
    if (start_write) begin
      start_open = 1;
      start_edge = reg_edges;
      start_offset = rise_base >= 0 ? int'(reg_edges - rise_base) : -1;
      start_in_bist = bist_busy;
      start_overtaken = 0;
      if (core_busy_synced)
        start_class = "core_reset";
      else if (!captured)
        start_class = "after_reset";
      else
        start_class = "normal";
      if (!core_busy_synced && captured && !bist_busy) begin
        ready_open = 1;
        ready_take_time = $realtime;
        ready_base = clk_edges;
      end
    end

    // Status copy interval and the age of the copied status
    if (reset_request || logic_reset || reset_level) begin
      capture_edge = -1;
    end else if (capture) begin
      $fwrite(file, "PROBE copy interval %0d written %0d oldest %0.4f newest %0.4f\n",
              capture_edge >= 0 ? int'(reg_edges - capture_edge) : -1, !core_busy_synced,
              take_before >= 0.0 ? $realtime - take_before : -1.0,
              take_before >= 0.0 ? $realtime - take_now + clk_period : -1.0);
      capture_edge = reg_edges;
    end

    // INIT_STATUS.busy copy after a core reset
    if (busy_open && init_busy_copy) begin
      $fwrite(file, "PROBE busy rose %0.4f edges %0d\n", previous_time - busy_fall_time,
              int'(reg_edges - 1 - busy_base));
      busy_open = 0;
    end
  end

  // Core side, with the same rule for flop outputs
  always @(posedge clk) begin
    if (clk_edges == 15)
      clk_period = $realtime - clk_time;
    clk_edges++;
    clk_time = $realtime;

    // Skip a clk edge at the very time of the take, which samples the old command
    if (ready_open && ready_take_time == $realtime)
      ready_base++;

    // Count the first edge after a start that finds every ready low, the
    // first edge that can take no transfer
    if (ready_open && ready == 5'b0) begin
      $fwrite(file, "PROBE ready_low %0d\n", int'(clk_edges - ready_base));
      ready_open = 0;
      hold_open = 1;
      hold_base = clk_edges;
    end else if (hold_open && ready != 5'b0) begin
      $fwrite(file, "PROBE hold %0d\n", int'(clk_edges - hold_base));
      hold_open = 0;
    end

    // Core snapshots since the register block left reset
    if (reg_reset_synced) begin
      take_now = -1.0;
      take_before = -1.0;
    end else if (snapshot_take) begin
      take_before = take_now;
      take_now = $realtime;
    end
  end

  // Report every window still open when the run ends
  final begin
    if (fall_open) $fwrite(file, "PROBE reg_fall open\n");
    if (rise_open) $fwrite(file, "PROBE reg_rise open\n");
    if (start_open) $fwrite(file, "PROBE start open\n");
    if (ready_open) $fwrite(file, "PROBE ready_low open\n");
    if (hold_open) $fwrite(file, "PROBE hold open\n");
    if (busy_open) $fwrite(file, "PROBE busy open\n");
    $fclose(file);
  end

endmodule

bind haiphong_mpt windows_probe u_windows_probe (
  .clk              (clk),
  .reg_clk          (reg_clk),
  .rst_n            (rst_n),
  .reg_rst_n        (reg_rst_n),
  .reg_req          (reg_req),
  .reg_ack          (reg_ack),
  .ready            ({lk0_ready, lk1_ready, lk2_ready, up0_ready, up1_ready}),
  .reset_request    (u_regs.reset_request),
  .logic_reset      (u_regs.logic_reset),
  .reset_level      (u_regs.reset_level),
  .take             (u_regs.take),
  .start_write      (u_regs.start_write),
  .capture          (u_regs.capture),
  .captured         (u_regs.captured_q),
  .core_busy_synced (u_regs.core_busy_synced),
  .init_busy_copy   (u_regs.init_busy_q),
  .snapshot_take    (u_core_status.take),
  .reg_reset_synced (u_core_status.reg_reset_synced),
  .bist_busy        (bist_busy)
);
