// Update burst checks at the block

module premise_check #(
  parameter int N = 6
) (
  input logic            clk,
  input logic            core_reset,
  input logic            test_mode,
  input logic            scan_en,
  input logic            up0_valid,
  input logic            up0_ready,
  input logic            up1_valid,
  input logic            up1_ready,
  input logic [1:0]      insert_valid,
  input logic [3:0][2:0] credit_return,
  input logic [3:0]      read_two
);

  logic            reset_seen = 1'b0;
  logic [3:0][3:0] owed = '0;
  logic [3:0][1:0] returned;
  logic [3:0]      inserted;
  logic [6:0]      transfers0 = '0;
  logic [6:0]      transfers1 = '0;
  logic [6:0]      pairs1 = '0;
  logic [6:0]      pairs3 = '0;
  logic            transfer0;
  logic            transfer1;

  assign transfer0 = up0_valid & up0_ready;
  assign transfer1 = up1_valid & up1_ready;

  // Hold the functional mode
  always_comb begin
    functional_mode: assume (!test_mode && !scan_en);
  end

  // Count each memory's inserts whose credits have not come back, as the
  // credit proof does. Update 0 writes memories 0 and 1, update 1 memories 2
  // and 3.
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
  end

  // Return no credit that is not owed, which the credit proof shows
  always_comb begin
    if (reset_seen && !core_reset) begin
      owed_l1_0: assume (4'(returned[0]) <= owed[0]);
      owed_l1_1: assume (4'(returned[1]) <= owed[1]);
      owed_l1_2: assume (4'(returned[2]) <= owed[2]);
      owed_l1_3: assume (4'(returned[3]) <= owed[3]);
    end
  end

  // Send each memory an insert only against a credit, which the credit proof
  // assumes
  always_comb begin
    if (reset_seen && !core_reset) begin
      credit_l1_0: assert (!inserted[0] || owed[0] < 4'(N));
      credit_l1_1: assert (!inserted[1] || owed[1] < 4'(N));
      credit_l1_2: assert (!inserted[2] || owed[2] < 4'(N));
      credit_l1_3: assert (!inserted[3] || owed[3] < 4'(N));
    end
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

  // Check the premise over every eight cycles
  always_comb begin
    if (reset_seen) begin
      burst_up0: assert (!(transfer0 && &transfers0));
      burst_up1: assert (!(transfer1 && &transfers1));
      pairs_l1_1: assert (!(read_two[1] && &pairs1));
      pairs_l1_3: assert (!(read_two[3] && &pairs3));
    end
  end

  // Find every run one cycle shorter still, which the starved proof assumes
  always_comb begin
    if (reset_seen) begin
      run_up0: assert (!(transfer0 && &transfers0[5:0]));
      run_up1: assert (!(transfer1 && &transfers1[5:0]));
      run_l1_1: assert (!(read_two[1] && &pairs1[5:0]));
      run_l1_3: assert (!(read_two[3] && &pairs3[5:0]));
    end
  end

endmodule

bind haiphong_mpt premise_check #(.N(CACHE_DEPTH)) u_premise_check (
  .clk           (clk),
  .core_reset    (core_reset),
  .test_mode     (test_mode),
  .scan_en       (scan_en),
  .up0_valid     (up0_valid),
  .up0_ready     (up0_ready),
  .up1_valid     (up1_valid),
  .up1_ready     (up1_ready),
  .insert_valid  (insert_valid),
  .credit_return (credit_return),
  .read_two      ({u_l1_3.read_two, u_l1_2.read_two, u_l1_1.read_two, u_l1_0.read_two})
);
