// Register-port windows

`timescale 1ns/1ps

module windows_tb;

  real period_ns;
  real reg_period_ns;
  int trials;
  int seed;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;
  wire lk0_ready, lk1_ready, lk2_ready, up0_ready, up1_ready;
  wire lk0_rsp_valid, lk1_rsp_valid, lk2_rsp_valid;
  wire [127:0] lk0_rsp_data, lk1_rsp_data, lk2_rsp_data;

  haiphong_mpt dut (
    .clk (clk), .rst_n (rst_n), .reg_clk (reg_clk), .reg_rst_n (reg_rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'h0), .scan_out (scan_out),
    .lk0_valid (1'b0), .lk0_ready (lk0_ready), .lk0_addr (9'h0), .lk0_rsp_valid (lk0_rsp_valid), .lk0_rsp_data (lk0_rsp_data),
    .lk1_valid (1'b0), .lk1_ready (lk1_ready), .lk1_addr (9'h0), .lk1_rsp_valid (lk1_rsp_valid), .lk1_rsp_data (lk1_rsp_data),
    .lk2_valid (1'b0), .lk2_ready (lk2_ready), .lk2_addr (9'h0), .lk2_rsp_valid (lk2_rsp_valid), .lk2_rsp_data (lk2_rsp_data),
    .up0_valid (1'b0), .up0_ready (up0_ready), .up0_addr (9'h0), .up0_data (128'h0),
    .up1_valid (1'b0), .up1_ready (up1_ready), .up1_addr (9'h0), .up1_data (128'h0),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata)
  );

  // Clocks
  task automatic run_clocks(real reg_phase_ns);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          reg_clk = 1'b1;
          #(reg_period_ns / 2.0);
          reg_clk = 1'b0;
          #(reg_period_ns / 2.0);
        end
      end
    join_none
  endtask

  // Monitor: take edge of the start write and the edge that sees reg_ack
  longint reg_edges = 0;
  longint take_edge = -1;
  longint rise_edge = -1;
  bit ack_seen = 0;
  int latency;
  int take_offset;
  bit after_reset;
  int ack_normal [int];
  int ack_after [int];
  int ack_after_by_offset [string];
  int worst_after = 0;

  always @(posedge reg_clk) begin
    reg_edges++;
    if (take_edge >= 0 && reg_ack) begin
      latency = int'(reg_edges - take_edge);
      ack_seen = 1;
      take_edge = -1;
    end
    if (dut.u_regs.start_write) begin
      take_edge = reg_edges;
      take_offset = rise_edge >= 0 ? int'(reg_edges - rise_edge) : -1;
    end
  end

  function automatic void count_into(ref int table_in [int], input int key);
    if (table_in.exists(key)) table_in[key]++;
    else table_in[key] = 1;
  endfunction


  // Capture intervals and the core-to-copy latency
  realtime take_now = -1.0;
  realtime take_before = -1.0;
  longint last_capture_edge = -1;
  int interval_count [int];
  real latency_max = 0.0;
  real latency_min = 1.0e9;

  always @(posedge clk) begin
    if (dut.u_core_status.reg_reset_synced) begin
      take_now = -1.0;
      take_before = -1.0;
    end else if (dut.u_core_status.take) begin
      take_before = take_now;
      take_now = $realtime;
    end
  end

  always @(posedge reg_clk) begin
    if (dut.u_regs.reset_request || dut.u_regs.logic_reset || dut.u_regs.reset_level)
      last_capture_edge = -1;
    else if (dut.u_regs.capture) begin
      if (last_capture_edge >= 0)
        count_into(interval_count, int'(reg_edges - last_capture_edge));
      last_capture_edge = reg_edges;
      if (take_before >= 0.0 && take_now >= 0.0) begin
        if ($realtime - take_before > latency_max) latency_max = $realtime - take_before;
        if ($realtime - take_now + period_ns < latency_min) latency_min = $realtime - take_now + period_ns;
      end
    end
  end

  task automatic start_write();
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 16'h0008;
    reg_wdata = 32'h1;
    ack_seen = 0;
    wait (ack_seen);
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  // Abort the run with a core reset and wait for the clear and its status
  task automatic core_reset();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (270) @(posedge clk);
    wait (dut.u_regs.init_done_q && !dut.u_regs.core_busy_synced);
    repeat (8) @(posedge reg_clk);
  endtask

  initial begin
    string text;
    int offset;
    int fraction;
    period_ns = 0.833;
    reg_period_ns = 4.0;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if ($value$plusargs("reg_period_ns=%s", text)) reg_period_ns = text.atoreal();
    if (!$value$plusargs("trials=%d", trials)) trials = 400;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    run_clocks(0.37 * period_ns + 0.001 * (seed % 997));

    // Power-up
    repeat (6) @(posedge reg_clk);
    #(0.4 * reg_period_ns);
    reg_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (300) @(posedge clk);
    wait (dut.u_regs.init_done_q);
    repeat (8) @(posedge reg_clk);

    for (int trial = 0; trial < trials; trial++) begin
      after_reset = trial % 2;
      if (after_reset) begin
        // Register reset, then the start raised 0 to 13 negedges after the rise
        @(posedge reg_clk);
        fraction = $urandom_range(5, 95);
        #(fraction * 0.01 * reg_period_ns);
        reg_rst_n = 1'b0;
        repeat ($urandom_range(4, 6)) @(posedge reg_clk);
        fraction = $urandom_range(5, 95);
        #(fraction * 0.01 * reg_period_ns);
        reg_rst_n = 1'b1;
        rise_edge = reg_edges;
        offset = $urandom_range(0, 13);
        repeat (offset) @(negedge reg_clk);
      end else begin
        rise_edge = -1;
        repeat ($urandom_range(0, 7)) @(posedge reg_clk);
        repeat ($urandom_range(0, 5)) @(posedge clk);
      end
      start_write();
      if (after_reset) begin
        count_into(ack_after, latency);
        text = $sformatf("take %0d ack %0d", take_offset, latency);
        if (ack_after_by_offset.exists(text)) ack_after_by_offset[text]++;
        else ack_after_by_offset[text] = 1;
      end else
        count_into(ack_normal, latency);
      core_reset();
    end

    $display("WINDOW clk %0.3f ns, reg_clk %0.3f ns, %0d trials", period_ns, reg_period_ns, trials);
    foreach (ack_normal[key])
      $display("WINDOW normal ack %0d edges: %0d", key, ack_normal[key]);
    foreach (ack_after[key])
      $display("WINDOW after reset ack %0d edges: %0d", key, ack_after[key]);
    foreach (interval_count[key])
      $display("WINDOW capture interval %0d edges: %0d", key, interval_count[key]);
    $display("WINDOW copy latency %0.3f to %0.3f ns", latency_min, latency_max);
    foreach (ack_after_by_offset[key])
      $display("WINDOW after reset %s: %0d", key, ack_after_by_offset[key]);
    $finish;
  end

endmodule
