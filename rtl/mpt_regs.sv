// Register block

module mpt_regs #(
  parameter int CACHE_DEPTH = `MPT_CACHE_DEPTH,
  parameter int SNAP_W = 34
) (
  input  logic              reg_clk,
  input  logic              reset_request,
  input  logic              logic_reset,
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              command_toggle,
  output logic              reset_level,
  input  logic              snapshot_toggle,
  input  logic [SNAP_W-1:0] snapshot_data,
  output logic              snapshot_echo,
  input  logic              core_busy_level
);

  localparam logic [13:0] ID_WORD = 14'h0000;
  localparam logic [13:0] CONFIG_WORD = 14'h0001;
  localparam logic [13:0] BIST_CTRL_WORD = 14'h0002;
  localparam logic [13:0] BIST_STATUS_WORD = 14'h0003;
  localparam logic [13:0] INIT_STATUS_WORD = 14'h0004;
  localparam logic [13:0] CACHE_HWM_WORD = 14'h0005;
  localparam logic [31:0] ID_VALUE = 32'h4D50_0100;
  localparam logic [3:0] LOOKUP_LATENCY = 4'd6;

  logic              snapshot_synced;
  logic              core_busy_synced;
  logic              reset_tail_q;
  logic              captured_q;
  logic              capture;
  logic              command_echo_q;
  logic              bist_busy_q;
  logic              bist_done_q;
  logic              bist_pass_q;
  logic [11:0]       bist_fail_q;
  logic              init_busy_q;
  logic              init_done_q;
  logic [15:0]       hwm_q;
  logic              start_wait_q;
  logic              start_pending_q;
  logic              take;
  logic              start_write;
  logic              echoed;
  logic              sendable;
  logic              send;
  logic              start_ack;
  logic              ack_next;
  logic [31:0]       read_value;

  mpt_sync u_snapshot_sync (
    .clk (reg_clk),
    .d   (snapshot_toggle),
    .q   (snapshot_synced)
  );

  mpt_sync u_core_busy_sync (
    .clk (reg_clk),
    .d   (core_busy_level),
    .q   (core_busy_synced)
  );

  // Hold the reset level one cycle past the logic reset, so that the core has adopted the reset toggle before it sees the level fall
  always_ff @(posedge reg_clk) begin
    reset_tail_q <= logic_reset;
    reset_level <= reset_request || logic_reset || reset_tail_q;
  end

  // Take up each snapshot once the core has seen this block leave reset
  assign capture = !reset_request && !logic_reset && !reset_level && (snapshot_synced != snapshot_echo);

  always_ff @(posedge reg_clk) begin
    if (logic_reset) begin
      snapshot_echo <= 1'b0;
      captured_q <= 1'b0;
    end else if (capture) begin
      snapshot_echo <= snapshot_synced;
      captured_q <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (capture) begin
      command_echo_q <= snapshot_data[0];
    end
  end

  // Clear the status copies while the core is in reset
  always_ff @(posedge reg_clk) begin
    if (core_busy_synced) begin
      bist_busy_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_pass_q <= 1'b0;
      bist_fail_q <= 12'd0;
      init_busy_q <= 1'b1;
      init_done_q <= 1'b0;
      hwm_q <= 16'd0;
    end else if (capture) begin
      bist_busy_q <= snapshot_data[1];
      bist_done_q <= snapshot_data[2];
      bist_pass_q <= snapshot_data[3];
      bist_fail_q <= snapshot_data[15:4];
      init_busy_q <= snapshot_data[16];
      init_done_q <= snapshot_data[17];
      hwm_q <= snapshot_data[33:18];
    end
  end

  // Decode the request
  assign take = reg_req && !reg_ack && !start_wait_q && !start_pending_q && !reset_request && !logic_reset;
  assign start_write = take && reg_write && (reg_addr[15:2] == BIST_CTRL_WORD) && reg_wdata[0];

  // Send a command only when the last one has come back.
  // After a register reset this also waits for a snapshot taken since, because one held from before the reset may echo a stale toggle.
  assign echoed = command_echo_q == command_toggle;
  assign sendable = captured_q && echoed;
  assign send = !core_busy_synced && sendable && (start_write || start_wait_q);

  assign start_ack = core_busy_synced || echoed;
  assign ack_next = (take && !start_write) || ((start_write || start_wait_q) && core_busy_synced) || (start_pending_q && start_ack);

  always_ff @(posedge reg_clk) begin
    if (logic_reset) begin
      command_toggle <= 1'b0;
      start_wait_q <= 1'b0;
      start_pending_q <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      command_toggle <= command_toggle ^ send;
      start_wait_q <= (start_write || start_wait_q) && !core_busy_synced && !sendable;
      start_pending_q <= send || (start_pending_q && !start_ack);
      reg_ack <= ack_next && !reset_request;
    end
  end

  // Select the register read
  always_comb begin
    read_value = 32'd0;
    case (reg_addr[15:2])
      ID_WORD: read_value = ID_VALUE;
      CONFIG_WORD: read_value = {24'd0, LOOKUP_LATENCY, 4'(CACHE_DEPTH)};
      BIST_STATUS_WORD: read_value = {4'd0, bist_fail_q, 13'd0, bist_pass_q, bist_done_q, bist_busy_q};
      INIT_STATUS_WORD: read_value = {30'd0, init_done_q, init_busy_q};
      CACHE_HWM_WORD: read_value = {16'd0, hwm_q};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (take) begin
      reg_rdata <= reg_write ? 32'd0 : read_value;
    end
  end

endmodule
