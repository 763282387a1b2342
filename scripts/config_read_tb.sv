// CONFIG register read

`timescale 1ns/1ps

module own_config_tb;

  localparam logic [15:0] CONFIG_ADDRESS = 16'h0004;
  localparam int RESET_CYCLES = 40;
  localparam int TIMEOUT_CYCLES = 200;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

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
    .lk0_ready (),
    .lk0_addr (9'd0),
    .lk0_rsp_valid (),
    .lk0_rsp_data (),
    .lk1_valid (1'b0),
    .lk1_ready (),
    .lk1_addr (9'd0),
    .lk1_rsp_valid (),
    .lk1_rsp_data (),
    .lk2_valid (1'b0),
    .lk2_ready (),
    .lk2_addr (9'd0),
    .lk2_rsp_valid (),
    .lk2_rsp_data (),
    .up0_valid (1'b0),
    .up0_ready (),
    .up0_addr (9'd0),
    .up0_data (128'd0),
    .up1_valid (1'b0),
    .up1_ready (),
    .up1_addr (9'd0),
    .up1_data (128'd0),
    .reg_req (reg_req),
    .reg_write (1'b0),
    .reg_addr (CONFIG_ADDRESS),
    .reg_wdata (32'd0),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // Release both resets, then read CONFIG once
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_req <= 1'b1;
    for (int cycle = 0; cycle < TIMEOUT_CYCLES; cycle++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        $display("CONFIG_READ %08h", reg_rdata);
        reg_req <= 1'b0;
        $finish;
      end
    end
    $display("CONFIG_READ none: no acknowledge in %0d register cycles", TIMEOUT_CYCLES);
    $finish;
  end

endmodule
