// Write-cache credit checks

module l1_credit_check #(
  parameter int N = 6,
  parameter int IW = 3
) (
  input logic                 clk,
  input logic                 logic_reset,
  input logic                 insert_valid,
  input logic [2:0]           credit_return,
  input logic                 allocate,
  input logic [N-1:0]         entry_free,
  input logic [N-1:0]         entry_valid,
  input logic [N-1:0]         entry_waiting,
  input logic                 merge_credit,
  input logic [1:0]           slot_busy,
  input logic [1:0]           slot_taken,
  input logic [1:0]           slot_idle,
  input logic [1:0]           slot_freeing,
  input logic [1:0]           slot_active,
  input logic [1:0]           data_ready,
  input logic [1:0]           parity_pending,
  input logic [1:0][N-1:0]    slot_entry,
  input logic                 head_valid,
  input logic [IW-1:0]        head_index,
  input logic                 waiting_several,
  input logic [IW-1:0]        second_index,
  input logic [N-1:0][IW-1:0] queue,
  input logic [IW-1:0]        queue_second,
  input logic [IW-1:0]        queue_tail,
  input logic [IW-1:0]        queue_tail_next,
  input logic [1:0]           request_valid,
  input logic [1:0]           request_half,
  input logic [1:0][7:0]      request_row,
  input logic [1:0]           compare_valid,
  input logic [1:0]           compare_half,
  input logic [1:0][7:0]      compare_row
);

  logic                 reset_seen = 1'b0;
  logic [3:0]           owed = '0;
  logic [1:0]           returned;
  logic [3:0]           valid_count;
  logic [3:0]           waiting_count;
  logic [3:0]           queued;
  logic [N-1:1][IW-1:0] behind;
  logic                 queue_places;
  logic                 head_waiting;
  logic                 second_matches;
  logic [1:0]           slot_holds;

  assign returned = 2'(credit_return[0]) + 2'(credit_return[1]) + 2'(credit_return[2]);

  // Count the inserts whose credits have not come back
  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | logic_reset;
    if (logic_reset) begin
      owed <= '0;
    end else begin
      owed <= owed + 4'(insert_valid) - 4'(returned);
    end
  end

  // Take an insert only against a credit, as the update port does
  always_comb begin
    if (reset_seen && !logic_reset) begin
      insert_credit: assume (!insert_valid || owed < 4'(N));
    end
  end

  // Return no credit that is not owed, and find room for every insert
  always_comb begin
    if (reset_seen && !logic_reset) begin
      credit_owed: assert (4'(returned) <= owed);
      insert_room: assert (!(allocate && !(|entry_free)));
    end
  end

  // Count the valid and the waiting entries, and the queue from its head
  always_comb begin
    valid_count = '0;
    waiting_count = '0;
    for (int i = 0; i < N; i++) begin
      valid_count = valid_count + 4'(entry_valid[i]);
      waiting_count = waiting_count + 4'(entry_waiting[i]);
    end
    if (!head_valid) begin
      queued = '0;
    end else if (queue_tail_next == queue_second) begin
      queued = 4'(N);
    end else begin
      queued = 4'((int'(queue_tail) + N - int'(queue_second)) % N + 1);
    end
  end

  // Find each queued entry waiting, apart from the head and from the others
  always_comb begin
    for (int k = 1; k < N; k++) begin
      behind[k] = queue[(int'(queue_second) + k - 1) % N];
    end
    queue_places = 1'b1;
    for (int k = 1; k < N; k++) begin
      if (k < int'(queued)) begin
        if (int'(behind[k]) >= N || !entry_waiting[behind[k]] || behind[k] == head_index) begin
          queue_places = 1'b0;
        end
        for (int j = 1; j < k; j++) begin
          if (behind[j] == behind[k]) begin
            queue_places = 1'b0;
          end
        end
      end
    end
  end

  assign head_waiting = !head_valid || (int'(head_index) < N && entry_waiting[head_index]);
  assign second_matches = !waiting_several || second_index == queue[queue_second];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_holds[s] = !slot_active[s]
                         || (slot_entry[s] != '0 && (slot_entry[s] & (slot_entry[s] - 1'b1)) == '0
                             && |(slot_entry[s] & entry_valid));
  end

  // Strengthen the induction with the invariants of the cache
  always_comb begin
    if (reset_seen) begin
      state_slots: assert (slot_taken == slot_busy && slot_idle == ~slot_busy
                           && !(|(data_ready & ~slot_busy)) && !(|(parity_pending & ~slot_busy))
                           && !(|(slot_busy & slot_freeing)));
      state_requests: assert (compare_valid == request_valid && compare_half == request_half
                              && compare_row == request_row);
      state_slot_entries: assert (&slot_holds
                                  && !(slot_active[0] && slot_active[1] && |(slot_entry[0] & slot_entry[1])));
      state_owed: assert (owed == valid_count + 4'(merge_credit));
      state_head: assert (head_waiting);
      state_queue: assert (int'(queue_second) < N && int'(queue_tail) < N
                           && (head_valid || queue_tail_next == queue_second)
                           && queued == waiting_count && queue_places && second_matches);
    end
  end

endmodule

bind mpt_l1_mem l1_credit_check #(.N(N), .IW(IW)) u_credit_check (.*);
