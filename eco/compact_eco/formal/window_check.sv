// Update window checks at the block

module window_check #(
  parameter int MOST = 6
) (
  input logic       clk,
  input logic       core_reset,
  input logic       test_mode,
  input logic       scan_en,
  input logic       up0_valid,
  input logic       up0_ready,
  input logic       up1_valid,
  input logic       up1_ready,
  input logic [3:0] read_two
);

  logic       reset_seen = 1'b0;
  logic [6:0] transfers0 = '0;
  logic [6:0] transfers1 = '0;
  logic [6:0] pairs1 = '0;
  logic [6:0] pairs3 = '0;
  logic       transfer0;
  logic       transfer1;

  assign transfer0 = up0_valid & up0_ready;
  assign transfer1 = up1_valid & up1_ready;

  // Hold the functional mode
  always_comb begin
    functional_mode: assume (!test_mode && !scan_en);
  end

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | core_reset;
  end

  // Keep the last seven cycles from the first logic reset on
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      transfers0 <= {transfers0[5:0], transfer0};
      transfers1 <= {transfers1[5:0], transfer1};
      pairs1 <= {pairs1[5:0], read_two[1]};
      pairs3 <= {pairs3[5:0], read_two[3]};
    end
  end

  // Check every eight cycles
  always_comb begin
    if (reset_seen) begin
      window_up0: assert (4'($countones(transfers0)) + 4'(transfer0) <= 4'(MOST));
      window_up1: assert (4'($countones(transfers1)) + 4'(transfer1) <= 4'(MOST));
      window_l1_1: assert (4'($countones(pairs1)) + 4'(read_two[1]) <= 4'(MOST));
      window_l1_3: assert (4'($countones(pairs3)) + 4'(read_two[3]) <= 4'(MOST));
    end
  end

endmodule

bind haiphong_mpt window_check u_window_check (
  .clk        (clk),
  .core_reset (core_reset),
  .test_mode  (test_mode),
  .scan_en    (scan_en),
  .up0_valid  (up0_valid),
  .up0_ready  (up0_ready),
  .up1_valid  (up1_valid),
  .up1_ready  (up1_ready),
  .read_two   ({u_l1_3.read_two, u_l1_2.read_two, u_l1_1.read_two, u_l1_0.read_two})
);
