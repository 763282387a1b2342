// Reset synchronizer

module mpt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic request,
  output logic logic_reset
);

  logic raw_reset;
  logic request_q;
  logic logic_reset_q;

  assign raw_reset = !rst_n;

  // Synchronize assertion and release alike
  mpt_sync u_sync (
    .clk (clk),
    .d   (raw_reset),
    .q   (request_q)
  );

  always_ff @(posedge clk) begin
    logic_reset_q <= request_q;
  end

  // Bypass both stages in scan test
  assign request = test_mode ? raw_reset : request_q;
  assign logic_reset = test_mode ? raw_reset : logic_reset_q;

endmodule
