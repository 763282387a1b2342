// Held credit check of the write cache

module l1_held_check (
  input logic       clk,
  input logic       logic_reset,
  input logic       reset_seen,
  input logic       insert_valid,
  input logic [2:0] credit_return,
  input logic [3:0] owed
);

  logic       inserted = 1'b0;
  logic [1:0] returned;

  assign returned = 2'(credit_return[0]) + 2'(credit_return[1]) + 2'(credit_return[2]);

  always_ff @(posedge clk) begin
    inserted <= insert_valid & ~logic_reset;
  end

  // Keep one credit out in the cycle after an insert. A merge's own credit
  // comes back then, but the waiting entry that it merged into cannot free
  // before the next cycle, and an allocated entry is not yet in a slot.
  always_comb begin
    if (reset_seen && !logic_reset) begin
      credit_held: assert (!inserted || 4'(returned) < owed);
    end
  end

endmodule

bind mpt_l1_mem l1_held_check u_held_check (
  .reset_seen (u_credit_check.reset_seen),
  .owed       (u_credit_check.owed),
  .*
);
