// Drain trace of a level-one memory

module drain_trace #(
  parameter int N = 8
) (
  input logic         clk,
  input logic         logic_reset,
  input logic [1:0]   request_valid,
  input logic [1:0]   request_half,
  input logic [2:0]   read_busy,
  input logic         insert_valid,
  input logic [8:0]   insert_addr,
  input logic         merge,
  input logic [N-1:0] entry_valid,
  input logic [N-1:0] entry_draining,
  input logic         head_valid,
  input logic         head_half,
  input logic [7:0]   head_row,
  input logic         head_blocked,
  input logic         capture_open,
  input logic         capture_grant,
  input logic [1:0]   data_ready,
  input logic [1:0]   parity_pending,
  input logic [1:0]   data_grant,
  input logic [1:0]   parity_grant,
  input logic [1:0]   slot_busy,
  input logic [1:0]   slot_half,
  input logic [1:0][7:0] slot_row,
  input logic [1:0]   slot_freeing,
  input logic [2:0]   credit_return,
  input logic         starved
);

  int unsigned trace_from;
  int unsigned trace_to;
  bit trace_on;

  initial begin
    trace_on = $value$plusargs("trace_from=%d", trace_from);
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from + 200;
  end

  function automatic string reads();
    string text;
    text = "";
    for (int p = 0; p < 2; p++)
      text = {text, request_valid[p] ? (request_half[p] ? "1" : "0") : "-"};
    return text;
  endfunction

  function automatic string busy_pins();
    return {read_busy[0] ? "H0" : "..", read_busy[1] ? "H1" : "..", read_busy[2] ? "P" : "."};
  endfunction

  function automatic string slot_text(int s);
    if (!slot_busy[s])
      return "idle          ";
    return $sformatf("%0d:%02h %s%s%s%s", slot_half[s], slot_row[s],
                     data_ready[s] ? "d" : "-", data_grant[s] ? "D" : "-",
                     parity_pending[s] ? "p" : "-", parity_grant[s] ? "P" : "-");
  endfunction

  // Print one line a cycle in the window
  always @(posedge clk) begin
    int unsigned now;
    now = int'($realtime);
    if (trace_on && !logic_reset && now >= trace_from && now <= trace_to)
      $display("TRACE %0d %s reads %s busy %s ins %s cache %0d/%0d head %s cap %s slot0 %s slot1 %s credit %0d%s",
               now, $sformatf("%m"), reads(), busy_pins(),
               insert_valid ? $sformatf("%0d:%02h%s", insert_addr[8], insert_addr[7:0], merge ? "m" : "") : "----",
               $countones(entry_valid), $countones(entry_valid & ~entry_draining),
               head_valid ? $sformatf("%0d:%02h%s", head_half, head_row, head_blocked ? "b" : "") : "----",
               capture_grant ? "C" : (capture_open ? "w" : "-"),
               slot_text(0), slot_text(1),
               $countones(credit_return), starved ? " STARVED" : "");
  end

endmodule

bind mpt_l1_mem drain_trace #(.N(CACHE_DEPTH)) u_drain_trace (.*);

// Credit trace of an update port
module credit_trace #(
  parameter int CW = 4
) (
  input logic               clk,
  input logic               logic_reset,
  input logic               up_valid,
  input logic               up_ready,
  input logic [8:0]         up_addr,
  input logic [1:0][CW-1:0] credits
);

  int unsigned trace_from;
  int unsigned trace_to;
  bit trace_on;

  initial begin
    trace_on = $value$plusargs("trace_from=%d", trace_from);
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from + 200;
  end

  // Print one line a cycle in the window
  always @(posedge clk) begin
    int unsigned now;
    now = int'($realtime);
    if (trace_on && !logic_reset && now >= trace_from && now <= trace_to)
      $display("TRACE %0d %s %s credits %0d %0d%s", now, $sformatf("%m"),
               up_valid ? (up_ready ? $sformatf("accept %0d:%02h", up_addr[8], up_addr[7:0]) : "wait       ") : "idle       ",
               credits[0], credits[1], up_ready ? "" : " NOT-READY");
  end

endmodule

bind mpt_update_path credit_trace #(.CW(CW)) u_credit_trace (.*);
