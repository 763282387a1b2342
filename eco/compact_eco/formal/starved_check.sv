// Starved flag checks

module l1_starved_check #(
  parameter int RUN = 6
) (
  input logic       clk,
  input logic       reset_seen,
  input logic       read_two,
  input logic       starved,
  input logic [3:0] wait_count,
  input logic [1:0] slot_freeing
);

  logic [RUN-1:0] pairs = '0;
  logic [3:0]     run;

  // Keep the last cycles with two reads from the first logic reset on, as the
  // credit checks see it
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      pairs <= {pairs[RUN-2:0], read_two};
    end
  end

  // Count the cycles with two reads just before this one
  always_comb begin
    run = '0;
    for (int k = 0; k < RUN; k++) begin
      if ((pairs & RUN'((1 << (k + 1)) - 1)) == RUN'((1 << (k + 1)) - 1)) begin
        run = 4'(k + 1);
      end
    end
  end

  // Allow at most RUN cycles in a row with two reads
  always_comb begin
    if (reset_seen) begin
      pair_run: assume (!(read_two && &pairs));
      never_starved: assert (!starved);
    end
  end

  // Strengthen the induction. A cycle with one read or none and no drain step
  // is the freeing cycle of the last entries, which follows a step, so the
  // count runs at most one cycle ahead of the cycles with two reads.
  always_comb begin
    if (reset_seen) begin
      state_wait: assert (wait_count <= run + 4'd1 && (!(|slot_freeing) || wait_count == '0));
    end
  end

endmodule

bind mpt_l1_mem l1_starved_check #(.RUN(`PAIR_RUN)) u_starved_check (.reset_seen(u_credit_check.reset_seen), .*);
