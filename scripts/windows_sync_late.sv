// Two-flop synchronizer whose first flop may resolve one edge late

module mpt_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_q;
  realtime changed_at = -100.0;

  always begin
    @(d);
    changed_at = $realtime;
  end

  // Within 250 ps of a change, keep the old value half the time
  always @(posedge clk) begin
    if ($realtime - changed_at < 0.25 && $urandom_range(0, 1) == 1)
      first_q <= first_q;
    else
      first_q <= d;
    q <= first_q;
  end

endmodule
