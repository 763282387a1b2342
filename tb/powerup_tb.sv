// Power-up bench

`timescale 1ns/1ps

module powerup_tb;

  localparam int RESET_EDGES = 4;
  localparam int REG_RESET_CYCLES = 10;
  localparam int CLEAR_RISE_MIN = 257;
  localparam int CLEAR_RISE_MAX = 260;
  localparam int HIGH_CYCLES = 300;

  real period_ns;
  real reg_period_ns;
  string state;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  wire [15:0] scan_out;

  wire lk_ready [3];
  wire lk_rsp_valid [3];
  wire [127:0] lk_rsp_data [3];
  wire up_ready [2];
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic reg_req;
  logic [15:0] reg_addr;

  int errors;
  int unsigned edges;
  int unsigned rise_edge;
  real rise_ns;
  int unsigned first_high_edge;
  real first_high_ns;
  int unsigned high_run;
  bit released;
  bit done;

  haiphong_mpt dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out),
    .lk0_valid(1'b0),
    .lk0_ready(lk_ready[0]),
    .lk0_addr(9'h0),
    .lk0_rsp_valid(lk_rsp_valid[0]),
    .lk0_rsp_data(lk_rsp_data[0]),
    .lk1_valid(1'b0),
    .lk1_ready(lk_ready[1]),
    .lk1_addr(9'h0),
    .lk1_rsp_valid(lk_rsp_valid[1]),
    .lk1_rsp_data(lk_rsp_data[1]),
    .lk2_valid(1'b0),
    .lk2_ready(lk_ready[2]),
    .lk2_addr(9'h0),
    .lk2_rsp_valid(lk_rsp_valid[2]),
    .lk2_rsp_data(lk_rsp_data[2]),
    .up0_valid(1'b0),
    .up0_ready(up_ready[0]),
    .up0_addr(9'h0),
    .up0_data(128'h0),
    .up1_valid(1'b0),
    .up1_ready(up_ready[1]),
    .up1_addr(9'h0),
    .up1_data(128'h0),
    .reg_req(reg_req),
    .reg_write(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // Count clk edges and watch the readies
  always @(posedge clk) begin
    bit all_high;
    bit any_high;
    all_high = 1;
    any_high = 0;
    for (int port = 0; port < 3; port++) begin
      all_high &= lk_ready[port] === 1'b1;
      any_high |= lk_ready[port] === 1'b1;
    end
    for (int port = 0; port < 2; port++) begin
      all_high &= up_ready[port] === 1'b1;
      any_high |= up_ready[port] === 1'b1;
    end

    if (released && rise_edge == 0)
      rise_edge = edges;
    if (released && first_high_edge == 0 && any_high) begin
      first_high_edge = edges;
      first_high_ns = $realtime;
      if (!all_high)
        fail("the readies did not rise together");
      $display("readies high at %0.3f ns, %0d clk edges after the first edge after rst_n rose",
               first_high_ns, first_high_edge - rise_edge);
      if (first_high_edge - rise_edge < CLEAR_RISE_MIN || first_high_edge - rise_edge > CLEAR_RISE_MAX)
        fail($sformatf("the readies rose %0d edges after the first edge after rst_n rose, not %0d to %0d",
                       first_high_edge - rise_edge, CLEAR_RISE_MIN, CLEAR_RISE_MAX));
    end else if (first_high_edge != 0 && !done) begin
      if (!all_high)
        fail("a ready fell after the clear with no request made");
      high_run++;
    end else if (released && first_high_edge == 0 && rise_edge != 0
                 && edges - rise_edge > CLEAR_RISE_MAX && !done) begin
      fail($sformatf("the readies are still low %0d edges after the first edge after rst_n rose",
                     edges - rise_edge));
      done = 1;
    end
    edges++;
  end

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_addr = addr;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 8);
    if (reg_ack !== 1'b1)
      fail($sformatf("read of 0x%04h not acknowledged", addr));
    data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  initial begin
    bit [31:0] data;
    string text;
    errors = 0;
    edges = 0;
    rise_edge = 0;
    first_high_edge = 0;
    high_run = 0;
    released = 0;
    done = 0;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    reg_period_ns = 4.0;
    if ($value$plusargs("reg_period_ns=%s", text))
      reg_period_ns = text.atoreal();
    if (!$value$plusargs("state=%s", state))
      state = "given";
    $display("power-up, state %s, clk %0.3f ns, reg_clk %0.3f ns", state, period_ns, reg_period_ns);

    // Set the register block's start-wait flag and the output of its
    // snapshot-toggle synchronizer over a start state of zeros, a state that
    // a power-up can leave before reg_rst_n has acted
    if (state == "given") begin
      dut.u_regs.start_wait_q = 1'b1;
      dut.u_regs.u_snapshot_sync.q = 1'b1;
    end

    // Hold the design's assertions off until the core reset has acted,
    // because a random start state can break their invariants before it
    $assertoff(0, dut);

    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = 16'h0;

    // Run both clocks from time zero, reg_clk rising first at three
    // quarters of its period
    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #(0.75 * reg_period_ns);
        forever begin
          reg_clk = 1'b1;
          #(reg_period_ns / 2.0);
          reg_clk = 1'b0;
          #(reg_period_ns / 2.0);
        end
      end
    join_none

    // Hold rst_n over the first clk edges and reg_rst_n for whole reg_clk cycles
    fork
      begin
        #(RESET_EDGES * period_ns);
        rst_n = 1'b1;
        released = 1;
        $asserton(0, dut);
        $display("rst_n rises at %0.3f ns", $realtime);
      end
      begin
        #(REG_RESET_CYCLES * reg_period_ns);
        reg_rst_n = 1'b1;
        $display("reg_rst_n rises at %0.3f ns", $realtime);
      end
    join

    // Check the readies through the clear and for a while after it
    wait (done || high_run >= HIGH_CYCLES);
    done = 1;

    // Read the status that the register port shows by then
    repeat (8) @(posedge reg_clk);
    reg_read(16'h0004, data);
    $display("CONFIG reads 0x%08h", data);
    reg_read(16'h000C, data);
    $display("BIST_STATUS reads 0x%08h", data);
    if (first_high_edge != 0 && data !== 32'h0)
      fail($sformatf("BIST_STATUS reads 0x%08h after power-up, expected 0", data));
    reg_read(16'h0010, data);
    $display("INIT_STATUS reads 0x%08h", data);
    if (first_high_edge != 0 && data !== 32'h2)
      fail($sformatf("INIT_STATUS reads 0x%08h after power-up, expected 0x2", data));

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "power-up bench failed");
    end
  end

endmodule
