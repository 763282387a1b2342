// Reset from unknown state

`timescale 1ns/1ps

module own_reset_tb;

  localparam int RESET_CYCLES = 40;
  localparam int CORE_SETTLE = 8;
  localparam int REGISTER_SETTLE = 6;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [2:0] lk_ready;
  logic [2:0] lk_rsp_valid;
  logic [1:0] up_ready;
  logic reg_ack;
  logic [15:0] scan_out;
  logic [127:0] lk_rsp_data [3];
  logic [31:0] reg_rdata;

  always #0.5 clk = !clk;
  always #2.0 reg_clk = !reg_clk;

  haiphong_mpt dut (
    .clk (clk),
    .rst_n (rst_n),
    .reg_clk (reg_clk),
    .reg_rst_n (reg_rst_n),
    .test_mode (1'b0),
    .scan_en (1'b0),
    .scan_in (16'd0),
    .scan_out (scan_out),
    .lk0_valid (1'b0),
    .lk0_ready (lk_ready[0]),
    .lk0_addr (9'd0),
    .lk0_rsp_valid (lk_rsp_valid[0]),
    .lk0_rsp_data (lk_rsp_data[0]),
    .lk1_valid (1'b0),
    .lk1_ready (lk_ready[1]),
    .lk1_addr (9'd0),
    .lk1_rsp_valid (lk_rsp_valid[1]),
    .lk1_rsp_data (lk_rsp_data[1]),
    .lk2_valid (1'b0),
    .lk2_ready (lk_ready[2]),
    .lk2_addr (9'd0),
    .lk2_rsp_valid (lk_rsp_valid[2]),
    .lk2_rsp_data (lk_rsp_data[2]),
    .up0_valid (1'b0),
    .up0_ready (up_ready[0]),
    .up0_addr (9'd0),
    .up0_data (128'd0),
    .up1_valid (1'b0),
    .up1_ready (up_ready[1]),
    .up1_addr (9'd0),
    .up1_data (128'd0),
    .reg_req (1'b0),
    .reg_write (1'b0),
    .reg_addr (16'd0),
    .reg_wdata (32'd0),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata)
  );

  int core_cycle = 0;
  int register_cycle = 0;
  int samples = 0;
  int unknown = 0;

  function automatic void sample(string name, logic value, int cycle);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $display("X_CHECK unknown %s = %b at %0.1f ns (cycle %0d)", name, value, $realtime, cycle);
    end
  endfunction

  // Sample the core outputs between edges, once reset has acted
  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle == 1)
      $display("X_CHECK first cycle: lk_ready %b up_ready %b lk_rsp_valid %b", lk_ready, up_ready, lk_rsp_valid);
    if (core_cycle > CORE_SETTLE) begin
      for (int port = 0; port < 3; port++) begin
        sample($sformatf("lk%0d_ready", port), lk_ready[port], core_cycle);
        sample($sformatf("lk%0d_rsp_valid", port), lk_rsp_valid[port], core_cycle);
      end
      for (int port = 0; port < 2; port++)
        sample($sformatf("up%0d_ready", port), up_ready[port], core_cycle);
    end
  end

  // Sample the register port's acknowledge
  always @(negedge reg_clk) begin
    register_cycle++;
    if (register_cycle > REGISTER_SETTLE)
      sample("reg_ack", reg_ack, register_cycle);
  end

  // Hold both resets from the start, then release them and wait out the table clear
  initial begin
    $display("X_CHECK both resets asserted from an unknown start");
    repeat (RESET_CYCLES) @(posedge clk);
    $display("X_CHECK resets released at %0.1f ns, %0d samples so far, %0d unknown", $realtime, samples, unknown);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    #0.6;
    $display("X_CHECK after %0d cycles: lk_ready %b up_ready %b lk_rsp_valid %b reg_ack %b",
             RUN_CYCLES, lk_ready, up_ready, lk_rsp_valid, reg_ack);
    if (unknown == 0 && samples > 0)
      $display("X_CHECK PASS %0d samples of 9 control outputs, none unknown", samples);
    else
      $display("X_CHECK FAIL %0d of %0d samples unknown", unknown, samples);
    $finish;
  end

endmodule
