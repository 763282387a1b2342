// SRAM wrapper with BIST mux and compare

module mpt_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam logic [127:0] CHECKER = {64{2'b10}};

  logic         test_ce_q;
  logic         test_we_q;
  logic [7:0]   test_addr_q;
  logic [1:0]   test_pattern_q;
  logic         test_clear_q;
  logic [127:0] test_wdata;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic         compare_q;
  logic [1:0]   expect_pattern_q;
  logic         expect_odd_q;
  logic [127:0] expected;
  logic [3:0]   slice_mismatch_q;

  // Register the engine's pins at the macro
  always_ff @(posedge clk) begin
    test_ce_q <= bist_ce;
    test_we_q <= bist_we;
    test_addr_q <= bist_addr;
    test_pattern_q <= bist_pattern;
    test_clear_q <= bist_clear;
  end

  // Make the background of the row
  assign test_wdata = {128{test_pattern_q[0]}} ^ (test_pattern_q[1] ? (CHECKER ^ {128{test_addr_q[0]}}) : 128'd0);

  // Hand the pins to BIST when selected
  assign ram_ce = bist_select ? test_ce_q : ce;
  assign ram_we = bist_select ? test_we_q : we;
  assign ram_addr = bist_select ? test_addr_q : addr;
  assign ram_wdata = bist_select ? test_wdata : wdata;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  assign rdata = ram_rdata;

  // Note each BIST read and its background
  always_ff @(posedge clk) begin
    compare_q <= bist_select && test_ce_q && !test_we_q;
    expect_pattern_q <= test_pattern_q;
    expect_odd_q <= test_addr_q[0];
  end

  assign expected = {128{expect_pattern_q[0]}} ^ (expect_pattern_q[1] ? (CHECKER ^ {128{expect_odd_q}}) : 128'd0);

  // Compare each 32-bit slice of the read
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_mismatch_q[slice] <= compare_q && (ram_rdata[32*slice +: 32] != expected[32*slice +: 32]);
    end
  end

  // Keep the sticky fail flag
  always_ff @(posedge clk) begin
    if (test_clear_q) begin
      bist_fail <= 1'b0;
    end else if (|slice_mismatch_q) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
