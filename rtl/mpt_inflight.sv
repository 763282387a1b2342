// Updates in flight

module mpt_inflight (
  input  logic                  clk,
  input  logic                  logic_reset,
  input  logic                  test_enable,

  input  logic [1:0]            update_valid,
  input  logic [1:0][8:0]       update_addr,
  input  logic [1:0][127:0]     update_data,
  input  logic [1:0][127:0]     coded_value,

  input  logic [2:0]            lookup_valid,
  input  logic [2:0][8:0]       lookup_addr,

  output logic [1:0]            update_valid4,
  output logic [1:0][8:0]       update_addr4,
  output logic [1:0][127:0]     update_data4,
  output logic [1:0][1:0]       update_select,
  output logic                  same_select,
  output logic [1:0][127:0]     coded_value6,

  output logic [2:0][3:0]       lookup_select,
  output logic [3:0][127:0]     forward_data,

  output logic                  busy
);

  logic [1:0]            valid2;
  logic [1:0]            valid3;
  logic [1:0]            valid5;
  logic [1:0][8:0]       addr2;
  logic [1:0][8:0]       addr3;

  logic                  same_match;
  logic [1:0][1:0]       update_match;
  logic [1:0][1:0]       update_first;
  logic [1:0][1:0]       update_select2;
  logic [1:0][1:0]       update_select3;
  logic                  same_select2;
  logic                  same_select3;

  logic [2:0][3:0]       lookup_match;
  logic [2:0][3:0]       lookup_first;
  logic [2:0][3:0]       lookup_select2;
  logic [2:0][3:0]       lookup_select3;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      valid2 <= 2'b00;
      valid3 <= 2'b00;
      update_valid4 <= 2'b00;
      valid5 <= 2'b00;
    end else begin
      valid2 <= update_valid;
      valid3 <= valid2;
      update_valid4 <= valid3;
      valid5 <= update_valid4;
    end
  end

  assign busy = (|valid2) | (|valid3) | (|update_valid4);

  // Address pipeline
  always_ff @(posedge clk) begin
    addr2 <= update_addr;
    addr3 <= addr2;
    update_addr4 <= addr3;
  end

  // Data and coded values, loaded only behind a valid update
  for (genvar u = 0; u < 2; u++) begin : g_port
    logic         data2_clk;
    logic         data3_clk;
    logic         data4_clk;
    logic         data5_clk;
    logic         data6_clk;
    logic [127:0] data2;
    logic [127:0] data3;
    logic [127:0] data4;
    logic [127:0] data5;
    logic [127:0] data6;
    logic [127:0] coded6;

    mpt_clock_gate u_data2_gate (
      .clk         (clk),
      .enable      (update_valid[u]),
      .test_enable (test_enable),
      .gated_clk   (data2_clk)
    );

    mpt_clock_gate u_data3_gate (
      .clk         (clk),
      .enable      (valid2[u]),
      .test_enable (test_enable),
      .gated_clk   (data3_clk)
    );

    mpt_clock_gate u_data4_gate (
      .clk         (clk),
      .enable      (valid3[u]),
      .test_enable (test_enable),
      .gated_clk   (data4_clk)
    );

    mpt_clock_gate u_data5_gate (
      .clk         (clk),
      .enable      (update_valid4[u]),
      .test_enable (test_enable),
      .gated_clk   (data5_clk)
    );

    mpt_clock_gate u_data6_gate (
      .clk         (clk),
      .enable      (valid5[u]),
      .test_enable (test_enable),
      .gated_clk   (data6_clk)
    );

    always_ff @(posedge data2_clk) begin
      data2 <= update_data[u];
    end

    always_ff @(posedge data3_clk) begin
      data3 <= data2;
    end

    always_ff @(posedge data4_clk) begin
      data4 <= data3;
    end

    always_ff @(posedge data5_clk) begin
      data5 <= data4;
    end

    // Keep data and coded value for one more cycle of forwarding
    always_ff @(posedge data6_clk) begin
      data6 <= data5;
      coded6 <= coded_value[u];
    end

    assign update_data4[u] = data4;
    assign coded_value6[u] = coded6;
    assign forward_data[1-u] = data5;
    assign forward_data[3-u] = data6;
  end

  // Match update 1 against update 0 of the same cycle
  assign same_match = update_valid[0] & update_valid[1] & (update_addr[0] == update_addr[1]);

  // Match each update against the other port one and two cycles older
  for (genvar u = 0; u < 2; u++) begin : g_update_match
    assign update_match[u][0] = update_valid[u] & valid2[1-u] & (update_addr[u] == addr2[1-u]);
    assign update_match[u][1] = update_valid[u] & valid3[1-u] & (update_addr[u] == addr3[1-u]);
  end

  // Keep the youngest match only
  assign update_first[0][0] = update_match[0][0];
  assign update_first[0][1] = update_match[0][1] & ~update_match[0][0];
  assign update_first[1][0] = update_match[1][0] & ~same_match;
  assign update_first[1][1] = update_match[1][1] & ~update_match[1][0] & ~same_match;

  always_ff @(posedge clk) begin
    same_select2 <= same_match;
    same_select3 <= same_select2;
    same_select <= same_select3;
    update_select2 <= update_first;
    update_select3 <= update_select2;
    update_select <= update_select3;
  end

  // Match each lookup against updates one and two cycles older
  for (genvar n = 0; n < 3; n++) begin : g_lookup_match
    assign lookup_match[n][0] = lookup_valid[n] & valid2[1] & (lookup_addr[n] == addr2[1]);
    assign lookup_match[n][1] = lookup_valid[n] & valid2[0] & (lookup_addr[n] == addr2[0]);
    assign lookup_match[n][2] = lookup_valid[n] & valid3[1] & (lookup_addr[n] == addr3[1]);
    assign lookup_match[n][3] = lookup_valid[n] & valid3[0] & (lookup_addr[n] == addr3[0]);

    // Keep the youngest match only, update 1 before update 0 of one cycle
    assign lookup_first[n][0] = lookup_match[n][0];
    assign lookup_first[n][1] = lookup_match[n][1] & ~lookup_match[n][0];
    assign lookup_first[n][2] = lookup_match[n][2] & ~lookup_match[n][1] & ~lookup_match[n][0];
    assign lookup_first[n][3] = lookup_match[n][3] & ~lookup_match[n][2] & ~lookup_match[n][1] & ~lookup_match[n][0];
  end

  always_ff @(posedge clk) begin
    lookup_select2 <= lookup_first;
    lookup_select3 <= lookup_select2;
    lookup_select <= lookup_select3;
  end

endmodule
