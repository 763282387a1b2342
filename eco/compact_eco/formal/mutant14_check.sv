// Starved flag checks of mutant 14

module l1_mutant14_check #(
  parameter int RUN = 6
) (
  input logic clk,
  input logic reset_seen,
  input logic read_two,
  input logic starved
);

  logic [RUN-1:0] pairs = '0;

  // Keep the last cycles with two reads from the first logic reset on
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      pairs <= {pairs[RUN-2:0], read_two};
    end
  end

  // Allow at most RUN cycles in a row with two reads. The starved proof's
  // bound on the count is left out, since the mutant breaks it.
  always_comb begin
    if (reset_seen) begin
      pair_run: assume (!(read_two && &pairs));
      never_starved: assert (!starved);
    end
  end

endmodule

bind mpt_l1_mem l1_mutant14_check #(.RUN(`PAIR_RUN)) u_mutant14_check (.reset_seen(u_credit_check.reset_seen), .*);
