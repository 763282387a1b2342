// Lookup path

module mpt_lookup_path (
  input  logic               clk,
  input  logic               logic_reset,
  input  logic               test_enable,
  input  logic               port_open,
  input  logic [1:0]         starved,

  input  logic               lk_valid,
  output logic               lk_ready,
  input  logic [8:0]         lk_addr,
  output logic               lk_rsp_valid,
  output logic [127:0]       lk_rsp_data,

  output logic               read_valid,
  output logic [8:0]         read_addr,

  input  logic [127:0]       bank0_data,
  input  logic [127:0]       bank1_data,
  input  logic [3:0]         forward_select,
  input  logic [3:0][127:0]  forward_data,

  output logic               busy
);

  logic         accept;
  logic [3:0]   level;
  logic [3:0]   level_filled;
  logic [3:0]   level_next;
  logic         meter_low;
  logic         valid2;
  logic         valid3;
  logic         valid4;
  logic         valid5;
  logic [127:0] level2_next;
  logic [127:0] level2_data;
  logic         level2_clk;
  logic         output_clk;
  logic         output_enable;

  assign accept = lk_valid & lk_ready;

  // Meter the port in half-lookups
  assign level_filled = (level == 4'd9) ? 4'd9 : level + 4'd1;
  assign meter_low = (level <= 4'd1);

  always_comb begin
    level_next = level_filled;
    if (accept) begin
      level_next = (level_filled >= 4'd2) ? level_filled - 4'd2 : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      level <= 4'd9;
    end else begin
      level <= level_next;
    end
  end

  // Drop ready for a cycle when the port runs empty on a starved memory
  always_ff @(posedge clk) begin
    lk_ready <= port_open & ~(accept & meter_low & (|starved));
  end

  // Port register
  always_ff @(posedge clk) begin
    read_addr <= lk_addr;
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      read_valid <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      lk_rsp_valid <= 1'b0;
    end else begin
      read_valid <= accept;
      valid2 <= read_valid;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      lk_rsp_valid <= valid5;
    end
  end

  assign busy = read_valid | valid2 | valid3 | valid4 | valid5;

  // Join the banks or take the youngest update in flight
  always_comb begin
    level2_next = {128{~|forward_select}} & (bank0_data ^ bank1_data);
    for (int k = 0; k < 4; k++) begin
      level2_next = level2_next | ({128{forward_select[k]}} & forward_data[k]);
    end
  end

  mpt_clock_gate u_level2_gate (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (test_enable),
    .gated_clk   (level2_clk)
  );

  always_ff @(posedge level2_clk) begin
    level2_data <= level2_next;
  end

  // Output register
  // Keep the last response through the edge at which the logic reset clears valid5
  assign output_enable = valid5 & ~logic_reset;

  mpt_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    lk_rsp_data <= level2_data;
  end

endmodule
