// Starved flag checks of mutant 14 under the update window

module l1_mutant14_window_check #(
  parameter int MOST = 6
) (
  input logic       clk,
  input logic       reset_seen,
  input logic       read_two,
  input logic       starved,
  input logic [3:0] wait_count,
  input logic [1:0] slot_busy
);

  logic [6:0] pairs = '0;
  logic [3:0] lone;

  // Keep the last seven cycles with two reads from the first logic reset on
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      pairs <= {pairs[5:0], read_two};
    end
  end

  // Count the cycles without two reads since the last drain step
  always_comb begin
    lone = '0;
    for (int k = 0; k < 7; k++) begin
      if (4'(k) < wait_count) begin
        lone = lone + 4'(!pairs[k]);
      end
    end
  end

  // Allow at most MOST cycles with two reads in every eight, which the window
  // proof shows at the block for memories 1 and 3
  always_comb begin
    if (reset_seen) begin
      pair_window: assume (4'($countones(pairs)) + 4'(read_two) <= 4'(MOST));
      never_starved: assert (!starved);
    end
  end

  // Strengthen the induction. A cycle with one read or none and no drain step
  // is a freeing cycle with no entry waiting, after which no capture can
  // issue before the count clears, so the count holds at most one such cycle
  // and the slots stay idle after it.
  always_comb begin
    if (reset_seen && !starved) begin
      state_lone: assert (lone <= 4'd1);
      state_idle: assert (lone == '0 || slot_busy == '0);
    end
  end

endmodule

bind mpt_l1_mem l1_mutant14_window_check #(.MOST(`PAIR_MOST)) u_mutant14_window_check (.reset_seen(u_credit_check.reset_seen), .*);
