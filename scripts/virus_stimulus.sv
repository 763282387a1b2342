// Port dump of the power virus

`timescale 1ns/1ps

module virus_port_dump (
  input logic         clk,
  input logic         rst_n,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         test_mode,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out,
  input logic         lk0_valid,
  input logic         lk0_ready,
  input logic [8:0]   lk0_addr,
  input logic         lk0_rsp_valid,
  input logic [127:0] lk0_rsp_data,
  input logic         lk1_valid,
  input logic         lk1_ready,
  input logic [8:0]   lk1_addr,
  input logic         lk1_rsp_valid,
  input logic [127:0] lk1_rsp_data,
  input logic         lk2_valid,
  input logic         lk2_ready,
  input logic [8:0]   lk2_addr,
  input logic         lk2_rsp_valid,
  input logic [127:0] lk2_rsp_data,
  input logic         up0_valid,
  input logic         up0_ready,
  input logic [8:0]   up0_addr,
  input logic [127:0] up0_data,
  input logic         up1_valid,
  input logic         up1_ready,
  input logic [8:0]   up1_addr,
  input logic [127:0] up1_data,
  input logic         reg_req,
  input logic         reg_write,
  input logic [15:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata
);

  // verilator tracing_off
  string dump_path;
  real start_ns;
  // verilator tracing_on

  // Open the dump at the start of the window. The simulator takes neither
  // a scope in $dumpvars nor $dumpon and $dumpoff, so the scope is set in
  // virus_stimulus.vlt and the window is cut at its end afterwards.
  initial begin
    if ($value$plusargs("virus_vcd=%s", dump_path)) begin
      if (!$value$plusargs("virus_start_ns=%f", start_ns))
        $fatal(1, "virus_vcd needs virus_start_ns");
      $dumpfile(dump_path);
      #(start_ns);
      $dumpvars;
      $display("virus dump opened at %0.3f ns", $realtime);
    end
  end

endmodule

bind haiphong_mpt virus_port_dump port_dump (.*);
