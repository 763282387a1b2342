// Core side of the register crossings, before the clear hold-off

module mpt_core_status #(
  parameter int SNAP_W = 34
) (
  input  logic              clk,
  input  logic              logic_reset,
  input  logic              command_toggle,
  input  logic              reg_reset_level,
  input  logic              snapshot_echo,
  output logic              bist_start,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic              bist_pass,
  input  logic [11:0]       bist_fail,
  input  logic              init_busy,
  input  logic              init_done,
  input  logic [15:0]       hwm,
  input  logic              core_reset_request,
  output logic              snapshot_toggle,
  output logic [SNAP_W-1:0] snapshot_data,
  output logic              core_busy_level
);

  logic command_synced;
  logic reg_reset_synced;
  logic echo_synced;
  logic reset_tail_q;
  logic in_reset;
  logic init_clearing;
  logic adopt;
  logic command_seen_q;
  logic command_echo_q;
  logic take;

  mpt_sync u_command_sync (
    .clk (clk),
    .d   (command_toggle),
    .q   (command_synced)
  );

  mpt_sync u_reg_reset_sync (
    .clk (clk),
    .d   (reg_reset_level),
    .q   (reg_reset_synced)
  );

  mpt_sync u_echo_sync (
    .clk (clk),
    .d   (snapshot_echo),
    .q   (echo_synced)
  );

  // Bridge the cycle between the logic reset and the clear
  always_ff @(posedge clk) begin
    reset_tail_q <= logic_reset;
  end

  assign in_reset = core_reset_request || logic_reset || reset_tail_q;
  assign init_clearing = in_reset || init_busy;

  // Report reset and the clear that follows it, not the clear after BIST
  always_ff @(posedge clk) begin
    core_busy_level <= in_reset || (init_busy && !bist_busy);
  end

  // Follow the command toggle, acting only outside either reset
  assign adopt = reg_reset_synced || core_reset_request || logic_reset;

  // Echo the command a cycle after the start pulse, so that any snapshot that carries it already shows BIST busy
  always_ff @(posedge clk) begin
    command_seen_q <= command_synced;
    bist_start <= !adopt && (command_synced != command_seen_q);
    command_echo_q <= command_seen_q;
  end

  // Take a snapshot whenever the last one has been echoed
  assign take = snapshot_toggle == echo_synced;

  // Park the toggle and hold the data while the register block is in reset.
  // The block takes nothing up until the level has fallen here, so no capture sees the data move.
  always_ff @(posedge clk) begin
    if (reg_reset_synced) begin
      snapshot_toggle <= 1'b0;
    end else if (take) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!reg_reset_synced && take) begin
      snapshot_data <= {hwm, init_done && !init_clearing, init_clearing, bist_fail, bist_pass, bist_done, bist_busy, command_echo_q};
    end
  end

endmodule
