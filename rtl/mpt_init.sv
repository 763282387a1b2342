// Table clear sequencer

module mpt_init (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  output logic       active,
  output logic [7:0] row
);

  logic       running_q;
  logic [7:0] row_q;

  // Arm during reset so that the clear starts in the first cycle after it
  always_ff @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b1;
      row_q <= 8'd0;
    end else if (start) begin
      running_q <= 1'b1;
      row_q <= 8'd0;
    end else if (running_q) begin
      row_q <= row_q + 8'd1;
      if (row_q == 8'd255) begin
        running_q <= 1'b0;
      end
    end
  end

  assign active = running_q && !reset;
  assign row = row_q;

endmodule
