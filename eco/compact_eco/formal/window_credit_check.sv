// Write-cache credit bounds at the block

module window_credit_check #(
  parameter int N = 6
) (
  input logic            clk,
  input logic            core_reset,
  input logic [1:0]      insert_valid,
  input logic [3:0][2:0] credit_return
);

  logic            reset_seen = 1'b0;
  logic [3:0][3:0] owed = '0;
  logic [3:0][1:0] returned;
  logic [3:0]      inserted;
  logic [3:0]      inserted_last = '0;

  // Count each memory's inserts whose credits have not come back. Update 0
  // writes memories 0 and 1, update 1 memories 2 and 3.
  assign inserted = {insert_valid[1], insert_valid[1], insert_valid[0], insert_valid[0]};

  for (genvar k = 0; k < 4; k++) begin : g_memory
    assign returned[k] = 2'(credit_return[k][0]) + 2'(credit_return[k][1]) + 2'(credit_return[k][2]);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        owed[k] <= '0;
      end else begin
        owed[k] <= owed[k] + 4'(inserted[k]) - 4'(returned[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | core_reset;
    inserted_last <= inserted & {4{~core_reset}};
  end

  // Return no credit that is not owed, which the credit proof shows, and keep
  // one out in the cycle after an insert, which the held credit proof shows
  for (genvar k = 0; k < 4; k++) begin : g_bound
    always_comb begin
      if (reset_seen && !core_reset) begin
        credit_owed: assume (4'(returned[k]) <= owed[k]);
        credit_held: assume (!inserted_last[k] || 4'(returned[k]) < owed[k]);
      end
    end
  end

  // Send each memory an insert only against a credit, which both proofs assume
  for (genvar k = 0; k < 4; k++) begin : g_credit
    always_comb begin
      if (reset_seen && !core_reset) begin
        insert_credit: assert (!inserted[k] || owed[k] < 4'(N));
      end
    end
  end

endmodule

bind haiphong_mpt window_credit_check #(.N(CACHE_DEPTH)) u_window_credit_check (
  .clk           (clk),
  .core_reset    (core_reset),
  .insert_valid  (insert_valid),
  .credit_return (credit_return)
);
