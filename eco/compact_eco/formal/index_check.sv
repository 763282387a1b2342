// Write-cache index checks

module l1_index_check #(
  parameter int N = 6,
  parameter int IW = 3
) (
  input logic          clk,
  input logic          logic_reset,
  input logic          head_advance,
  input logic          waiting_several,
  input logic          head_valid,
  input logic          queue_full,
  input logic [IW-1:0] queue_tail,
  input logic [IW-1:0] queue_second,
  input logic [IW-1:0] queue_third,
  input logic [IW-1:0] second_index,
  input logic [IW-1:0] head_index,
  input logic [1:0]    slot_idle,
  input logic [1:0]    slot_busy_next,
  input logic [1:0]    last_write,
  input logic [1:0]    capture_to_half,
  input logic [2:0]    read_busy,
  input logic          allocate,
  input logic [N-1:0]  entry_free
);

  logic reset_seen = 1'b0;
  logic second_unknown = 1'b0;
  logic head_unknown = 1'b0;
  logic third_used;
  logic second_used;
  logic head_used;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | logic_reset;
  end

  // Follow a value read past the last entry into the second place and on into
  // the head. Both registers have no reset, so a read in a reset cycle can
  // leave such a value behind.
  always_ff @(posedge clk) begin
    if (head_advance) begin
      second_unknown <= (queue_tail != queue_third) & (int'(queue_third) >= N);
      head_unknown <= waiting_several & second_unknown;
    end else begin
      second_unknown <= (queue_tail != queue_second) & second_unknown;
      head_unknown <= head_valid & head_unknown;
    end
  end

  // Find the cycles in which each read reaches state that is used later
  assign third_used = head_advance & (queue_tail != queue_third);
  assign second_used = ~logic_reset & head_advance & waiting_several;
  assign head_used = (~logic_reset & |(slot_idle & (slot_busy_next | last_write)))
                   | |(capture_to_half & ~read_busy[1:0]);

  always_comb begin
    if (reset_seen) begin
      index_tail: assert (queue_full || int'(queue_tail) < N);
      index_third: assert (!third_used || int'(queue_third) < N);
      index_second: assert (!second_used || (int'(second_index) < N && !second_unknown));
      index_head: assert (!head_used || (int'(head_index) < N && !head_unknown));
    end
  end

  // Take an insert only with room for it, which the credit proof shows
  always_comb begin
    if (reset_seen && !logic_reset) begin
      insert_room: assume (!(allocate && !(|entry_free)));
    end
  end

endmodule

bind mpt_l1_mem l1_index_check #(.N(N), .IW(IW)) u_index_check (.*);
