// Update path

module mpt_update_path #(
  parameter int CACHE_DEPTH = `MPT_CACHE_DEPTH
) (
  input  logic               clk,
  input  logic               logic_reset,
  input  logic               test_enable,
  input  logic               port_open,

  input  logic               up_valid,
  output logic               up_ready,
  input  logic [8:0]         up_addr,
  input  logic [127:0]       up_data,

  output logic               valid1,
  output logic [8:0]         addr1,
  output logic [127:0]       data1,

  input  logic [127:0]       other_bank,
  input  logic               valid4,
  input  logic [8:0]         addr4,
  input  logic [127:0]       data4,
  input  logic [1:0]         other_select,
  input  logic [127:0]       other_coded5,
  input  logic [127:0]       other_coded6,
  input  logic               same_select,
  input  logic [127:0]       same_coded,
  output logic [127:0]       coded,

  output logic               insert_valid,
  output logic [8:0]         insert_addr,
  output logic [127:0]       insert_data,

  input  logic [1:0][2:0]    credit_return,
  output logic               busy
);

  localparam int CW = $clog2(CACHE_DEPTH + 1);

  logic              accept;
  logic              port_clk;
  logic              insert_clk;
  logic [127:0]      other_value;
  logic [1:0][CW-1:0] credits;
  logic [1:0][CW-1:0] credits_returned;
  logic [1:0]        enough_to_stay;
  logic [1:0]        enough_to_take;

  assign accept = up_valid & up_ready;

  // Port register
  mpt_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (up_valid),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    data1 <= up_data;
  end

  always_ff @(posedge clk) begin
    addr1 <= up_addr;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= accept;
    end
  end

  // Take the other bank, or the youngest coded value of the other port in flight
  assign other_value = ({128{same_select}} & same_coded)
                     | ({128{other_select[0]}} & other_coded5)
                     | ({128{other_select[1]}} & other_coded6)
                     | ({128{~same_select & ~(|other_select)}} & other_bank);

  assign coded = data4 ^ other_value;

  // Insert register towards both memories of the bank
  mpt_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (test_enable),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    insert_data <= coded;
  end

  always_ff @(posedge clk) begin
    insert_addr <= addr4;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= valid4;
    end
  end

  assign busy = valid1 | insert_valid;

  // Credits of both memories
  for (genvar r = 0; r < 2; r++) begin : g_credit
    assign credits_returned[r] = credits[r] + CW'(credit_return[r][0]) + CW'(credit_return[r][1]) + CW'(credit_return[r][2]);
    assign enough_to_stay[r] = credits_returned[r] >= CW'(1);
    assign enough_to_take[r] = credits_returned[r] >= CW'(2);

    always_ff @(posedge clk) begin
      if (logic_reset) begin
        credits[r] <= CW'(CACHE_DEPTH);
      end else begin
        credits[r] <= credits_returned[r] - CW'(accept);
      end
    end
  end

  // Ready for the next cycle only if both memories keep a credit
  always_ff @(posedge clk) begin
    up_ready <= port_open & (accept ? (&enough_to_take) : (&enough_to_stay));
  end

  // Hazards
  credit_kept: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0)
    !(accept & ((credits[0] == '0) | (credits[1] == '0))));
  credit_bounded: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0)
    (credits[0] <= CW'(CACHE_DEPTH)) & (credits[1] <= CW'(CACHE_DEPTH)));

endmodule
