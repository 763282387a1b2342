// Starved flag check of mutant 14 at the block

module mutant14_block_check (
  input logic clk,
  input logic core_reset,
  input logic starved
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | core_reset;
  end

  // Check memory 1's own flag, which the cut of the block's starved wires
  // leaves in place
  always_comb begin
    if (reset_seen) begin
      never_starved_l1_1: assert (!starved);
    end
  end

endmodule

bind haiphong_mpt mutant14_block_check u_mutant14_block_check (
  .clk        (clk),
  .core_reset (core_reset),
  .starved    (u_l1_1.starved)
);
