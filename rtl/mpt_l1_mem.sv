// Level-one memory

module mpt_l1_mem #(
  parameter int CACHE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         logic_reset,
  input  logic         test_enable,

  input  logic         read0_valid,
  input  logic [8:0]   read0_addr,
  output logic [127:0] read0_data,
  input  logic         read1_valid,
  input  logic [8:0]   read1_addr,
  output logic [127:0] read1_data,

  input  logic         insert_valid,
  input  logic [8:0]   insert_addr,
  input  logic [127:0] insert_data,
  output logic [2:0]   credit_return,

  output logic         starved,
  output logic         busy,
  output logic [3:0]   high_water,

  input  logic         init_active,
  input  logic [7:0]   init_row,

  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_clear,
  output logic [2:0]   bist_fail
);

  localparam int N = CACHE_DEPTH;
  localparam int IW = $clog2(CACHE_DEPTH);
  localparam int CW = $clog2(CACHE_DEPTH + 1);

  // Read requests (cycle 2)
  logic [1:0]            request_valid;
  logic [1:0]            request_half;
  logic [1:0][7:0]       request_row;

  // Reads in the SRAMs (cycle 3)
  logic [1:0]            result_valid;
  logic [1:0]            result_half;
  logic [1:0][7:0]       result_row;
  logic [1:0][3:0]       result_way;

  // Cache entries
  logic [N-1:0]          entry_valid;
  logic [N-1:0]          entry_draining;
  logic [N-1:0]          entry_half;
  logic [N-1:0][7:0]     entry_row;
  logic [N-1:0][127:0]   entry_data;

  // Drain slots
  logic [1:0]            slot_active;
  logic [1:0]            slot_loaded;
  logic [1:0]            slot_data_done;
  logic [1:0]            slot_parity_done;
  logic [1:0]            slot_freeing;
  logic [1:0]            slot_half;
  logic [1:0][7:0]       slot_row;
  logic [1:0][N-1:0]     slot_entry;
  logic [1:0][127:0]     slot_captured;
  logic [1:0][127:0]     slot_data;
  logic                  older_slot;

  // Waiting entries in age order
  logic [N-1:0][IW-1:0]  queue;
  logic [IW-1:0]         queue_head;
  logic [IW-1:0]         queue_second;
  logic [IW-1:0]         queue_tail;
  logic [CW-1:0]         waiting_count;
  logic                  head_valid;
  logic [N-1:0]          head_entry;
  logic                  head_half;
  logic [7:0]            head_row;

  // SRAM pins
  logic [2:0]            sram_ce;
  logic [2:0]            sram_we;
  logic [2:0][7:0]       sram_addr;
  logic [2:0][127:0]     sram_wdata;
  logic [2:0][127:0]     sram_rdata;
  logic [2:0][7:0]       read_row;
  logic [2:0][7:0]       drain_row;

  // Read steering
  logic                  single_half;
  logic                  rebuild_single;
  logic [1:0]            direct;
  logic [1:0]            rebuild;
  logic [1:0][2:0]       read_use;
  logic [2:0]            read_busy;
  logic [1:0][3:0]       way;

  // Drain steps
  logic [1:0]            slot_busy;
  logic [1:0]            data_ready;
  logic [1:0]            parity_ready;
  logic                  head_blocked;
  logic                  capture_ready;
  logic [1:0][2:0]       slot_want;
  logic [1:0]            urgent;
  logic [1:0]            data_step;
  logic [1:0]            parity_step;
  logic [1:0]            data_grant;
  logic [1:0]            parity_grant;
  logic                  capture_grant;
  logic                  capture_slot;
  logic [1:0]            data_to_half;
  logic [1:0]            capture_to_half;
  logic                  step_issued;
  logic [1:0]            last_write;

  // Inserts
  logic                  insert_half;
  logic [7:0]            insert_row;
  logic [N-1:0]          merge_hit;
  logic                  merge;
  logic [N-1:0]          entry_freeing;
  logic [N-1:0]          entry_free;
  logic [N-1:0]          alloc_entry;
  logic [IW-1:0]         alloc_index;
  logic                  allocate;
  logic [N-1:0]          entry_write;
  logic                  merge_credit;

  // Level-one results
  logic [1:0][N-1:0]     entry_hit;
  logic [1:0][N-1:0]     waiting_hit;
  logic [1:0][N-1:0]     entry_select;
  logic [1:0][1:0]       captured_select;
  logic [1:0]            forward_any;
  logic [1:0][127:0]     forward_value;
  logic [1:0][3:0]       sram_select;
  logic [1:0][127:0]     result_next;

  // Bookkeeping
  logic [4:0]            h0_users;
  logic [4:0]            h1_users;
  logic [3:0]            p_users;
  logic [3:0]            occupancy;
  logic [3:0]            wait_count;

  assign insert_half = insert_addr[8];
  assign insert_row = insert_addr[7:0];

  // Register the read requests
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      request_valid <= 2'b00;
    end else begin
      request_valid <= {read1_valid, read0_valid};
    end
  end

  always_ff @(posedge clk) begin
    request_half <= {read1_addr[8], read0_addr[8]};
    request_row <= {read1_addr[7:0], read0_addr[7:0]};
  end

  // Let a capture take a slot whose entry is freeing, and ignore that slot's
  // row, because all of its writes have issued. Holding the slot for the
  // freeing cycle too drains slower than one update in four cycles under
  // lookup bursts on one half.
  assign slot_busy = slot_active & ~slot_freeing;

  // Find each SRAM's drain step from the drain state alone, oldest slot first
  assign data_ready = slot_busy & ~slot_data_done;
  assign parity_ready = slot_busy & ~slot_parity_done & slot_loaded;
  assign head_blocked = (slot_busy[0] & (slot_row[0] == head_row)) | (slot_busy[1] & (slot_row[1] == head_row));
  assign capture_ready = head_valid & ~(slot_busy[0] & slot_busy[1]) & ~head_blocked;

  for (genvar s = 0; s < 2; s++) begin : g_step
    assign data_step[s] = data_ready[s] & ~((older_slot != 1'(s)) & data_ready[1-s] & (slot_half[1-s] == slot_half[s]));
    assign parity_step[s] = parity_ready[s] & ~((older_slot != 1'(s)) & parity_ready[1-s]);
  end

  for (genvar k = 0; k < 2; k++) begin : g_half_step
    assign data_to_half[k] = (data_step[0] & (slot_half[0] == 1'(k))) | (data_step[1] & (slot_half[1] == 1'(k)));
    assign capture_to_half[k] = capture_ready & (head_half != 1'(k)) & ~data_to_half[k];
  end

  // Note the SRAM that the first step in drain order needs
  for (genvar s = 0; s < 2; s++) begin : g_want
    assign slot_want[s][0] = data_ready[s] & ~slot_half[s];
    assign slot_want[s][1] = data_ready[s] & slot_half[s];
    assign slot_want[s][2] = parity_ready[s] & ~data_ready[s];
  end

  always_comb begin
    if (|slot_want[older_slot]) begin
      urgent = slot_want[older_slot][1:0];
    end else if (|slot_want[~older_slot]) begin
      urgent = slot_want[~older_slot][1:0];
    end else begin
      urgent = {capture_ready & ~head_half, capture_ready & head_half};
    end
  end

  // Steer the reads; a lone read frees the SRAM that the urgent step needs
  assign single_half = request_valid[0] ? request_half[0] : request_half[1];
  assign rebuild_single = single_half ? urgent[1] : urgent[0];

  assign direct[0] = request_valid[0] & (request_valid[1] | ~rebuild_single);
  assign rebuild[0] = request_valid[0] & ~request_valid[1] & rebuild_single;
  assign direct[1] = request_valid[1] & (request_valid[0] ? (request_half[1] != request_half[0]) : ~rebuild_single);
  assign rebuild[1] = request_valid[1] & (request_valid[0] ? (request_half[1] == request_half[0]) : rebuild_single);

  for (genvar p = 0; p < 2; p++) begin : g_steer
    assign way[p][0] = direct[p] & ~request_half[p];
    assign way[p][1] = direct[p] & request_half[p];
    assign way[p][2] = rebuild[p] & ~request_half[p];
    assign way[p][3] = rebuild[p] & request_half[p];
    assign read_use[p][0] = way[p][0] | way[p][3];
    assign read_use[p][1] = way[p][1] | way[p][2];
    assign read_use[p][2] = rebuild[p];
  end

  assign read_busy = read_use[0] | read_use[1];

  // Issue the drain steps on the SRAMs that reads leave free
  for (genvar s = 0; s < 2; s++) begin : g_grant
    assign data_grant[s] = data_step[s] & ~(slot_half[s] ? read_busy[1] : read_busy[0]);
    assign parity_grant[s] = parity_step[s] & ~read_busy[2];
    assign last_write[s] = (data_grant[s] | parity_grant[s]) & (data_grant[s] | slot_data_done[s]) & (parity_grant[s] | slot_parity_done[s]);
  end

  assign capture_grant = (capture_to_half[0] & ~read_busy[0]) | (capture_to_half[1] & ~read_busy[1]);
  assign capture_slot = slot_busy[0];
  assign step_issued = (|data_grant) | (|parity_grant) | capture_grant;

  // Drive the SRAM pins; a read takes the pins, else the drain step does
  for (genvar s = 0; s < 2; s++) begin : g_slot_data
    always_comb begin
      slot_data[s] = 128'h0;
      for (int i = 0; i < N; i++) begin
        slot_data[s] = slot_data[s] | ({128{slot_entry[s][i]}} & entry_data[i]);
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_half_pins
    assign read_row[k] = ({8{read_use[0][k]}} & request_row[0]) | ({8{read_use[1][k]}} & request_row[1]);
    assign drain_row[k] = ({8{data_step[0] & (slot_half[0] == 1'(k))}} & slot_row[0])
                        | ({8{data_step[1] & (slot_half[1] == 1'(k))}} & slot_row[1])
                        | ({8{capture_to_half[k]}} & head_row)
                        | ({8{init_active}} & init_row);
    assign sram_ce[k] = read_busy[k] | data_to_half[k] | capture_to_half[k] | init_active;
    assign sram_we[k] = (data_to_half[k] & ~read_busy[k]) | init_active;
    assign sram_addr[k] = read_busy[k] ? read_row[k] : drain_row[k];
    assign sram_wdata[k] = ({128{data_step[0] & (slot_half[0] == 1'(k))}} & slot_data[0])
                         | ({128{data_step[1] & (slot_half[1] == 1'(k))}} & slot_data[1]);
  end

  assign read_row[2] = ({8{rebuild[0]}} & request_row[0]) | ({8{rebuild[1]}} & request_row[1]);
  assign drain_row[2] = ({8{parity_step[0]}} & slot_row[0]) | ({8{parity_step[1]}} & slot_row[1]) | ({8{init_active}} & init_row);
  assign sram_ce[2] = read_busy[2] | (|parity_step) | init_active;
  assign sram_we[2] = ((|parity_step) & ~read_busy[2]) | init_active;
  assign sram_addr[2] = read_busy[2] ? read_row[2] : drain_row[2];
  assign sram_wdata[2] = ({128{parity_step[0]}} & (slot_data[0] ^ slot_captured[0]))
                       | ({128{parity_step[1]}} & (slot_data[1] ^ slot_captured[1]));

  // Half 0, half 1 and parity SRAMs
  mpt_sram u_sram_h0 (
    .clk          (clk),
    .ce           (sram_ce[0]),
    .we           (sram_we[0]),
    .addr         (sram_addr[0]),
    .wdata        (sram_wdata[0]),
    .rdata        (sram_rdata[0]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  mpt_sram u_sram_h1 (
    .clk          (clk),
    .ce           (sram_ce[1]),
    .we           (sram_we[1]),
    .addr         (sram_addr[1]),
    .wdata        (sram_wdata[1]),
    .rdata        (sram_rdata[1]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  mpt_sram u_sram_p (
    .clk          (clk),
    .ce           (sram_ce[2]),
    .we           (sram_we[2]),
    .addr         (sram_addr[2]),
    .wdata        (sram_wdata[2]),
    .rdata        (sram_rdata[2]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  // Carry the reads into the SRAM cycle
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      result_valid <= 2'b00;
    end else begin
      result_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_half <= request_half;
    result_row <= request_row;
    result_way <= way;
  end

  // Forward the youngest entry, else a captured row, else the SRAMs.
  // Drains start in age order, so a waiting entry is younger than any
  // draining one, and one row has at most one drain in flight.
  for (genvar p = 0; p < 2; p++) begin : g_result
    logic         result_clk;
    logic [127:0] result_q;

    for (genvar i = 0; i < N; i++) begin : g_hit
      assign entry_hit[p][i] = entry_valid[i] & (entry_half[i] == result_half[p]) & (entry_row[i] == result_row[p]);
    end

    assign waiting_hit[p] = entry_hit[p] & ~entry_draining;
    assign entry_select[p] = waiting_hit[p] | (entry_hit[p] & entry_draining & {N{~|waiting_hit[p]}});

    for (genvar s = 0; s < 2; s++) begin : g_captured_hit
      assign captured_select[p][s] = slot_active[s] & slot_loaded[s] & (slot_half[s] != result_half[p]) & (slot_row[s] == result_row[p]) & ~|waiting_hit[p];
    end

    assign forward_any[p] = (|entry_select[p]) | (|captured_select[p]);
    assign sram_select[p] = result_way[p] & {4{~forward_any[p]}};

    always_comb begin
      forward_value[p] = ({128{captured_select[p][0]}} & slot_captured[0]) | ({128{captured_select[p][1]}} & slot_captured[1]);
      for (int i = 0; i < N; i++) begin
        forward_value[p] = forward_value[p] | ({128{entry_select[p][i]}} & entry_data[i]);
      end
    end

    assign result_next[p] = forward_value[p]
                          | ({128{sram_select[p][0]}} & sram_rdata[0])
                          | ({128{sram_select[p][1]}} & sram_rdata[1])
                          | ({128{sram_select[p][2]}} & (sram_rdata[1] ^ sram_rdata[2]))
                          | ({128{sram_select[p][3]}} & (sram_rdata[0] ^ sram_rdata[2]));

    mpt_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_valid[p]),
      .test_enable (test_enable),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q <= result_next[p];
    end

    if (p == 0) begin : g_port0
      assign read0_data = result_q;
    end else begin : g_port1
      assign read1_data = result_q;
    end
  end

  // Merge into a waiting entry of the same half and row, else take a free one
  assign entry_freeing = (slot_entry[0] & {N{slot_freeing[0]}}) | (slot_entry[1] & {N{slot_freeing[1]}});
  assign entry_free = ~entry_valid | entry_freeing;

  for (genvar i = 0; i < N; i++) begin : g_merge
    assign merge_hit[i] = entry_valid[i] & ~entry_draining[i] & (entry_half[i] == insert_half) & (entry_row[i] == insert_row);
  end

  assign merge = insert_valid & (|merge_hit);
  assign allocate = insert_valid & ~(|merge_hit);

  always_comb begin
    alloc_entry = '0;
    alloc_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (entry_free[i]) begin
        alloc_entry = '0;
        alloc_entry[i] = 1'b1;
        alloc_index = IW'(i);
      end
    end
  end

  assign entry_write = ({N{merge}} & merge_hit) | ({N{allocate}} & alloc_entry);

  // Entry state
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      entry_valid <= '0;
      entry_draining <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (allocate & alloc_entry[i]) begin
          entry_valid[i] <= 1'b1;
          entry_draining[i] <= 1'b0;
        end else begin
          if (entry_freeing[i]) begin
            entry_valid[i] <= 1'b0;
          end
          if (capture_grant & head_entry[i]) begin
            entry_draining[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (allocate & alloc_entry[i]) begin
        entry_half[i] <= insert_half;
        entry_row[i] <= insert_row;
      end
    end
  end

  // Entry data, clocked only when written
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic         data_clk;
    logic [127:0] data_q;

    mpt_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= insert_data;
    end

    assign entry_data[i] = data_q;
  end

  // Queue the waiting entries
  assign queue_second = (queue_head == IW'(N - 1)) ? '0 : queue_head + 1'b1;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      waiting_count <= '0;
    end else begin
      if (capture_grant) begin
        queue_head <= queue_second;
      end
      if (allocate) begin
        queue_tail <= (queue_tail == IW'(N - 1)) ? '0 : queue_tail + 1'b1;
      end
      waiting_count <= waiting_count + CW'(allocate) - CW'(capture_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      queue[queue_tail] <= alloc_index;
    end
  end

  // Keep the oldest waiting entry in registers
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      head_valid <= 1'b0;
      head_entry <= '0;
    end else if (capture_grant & (waiting_count >= CW'(2))) begin
      head_valid <= 1'b1;
      head_entry <= N'(1) << queue[queue_second];
      head_half <= entry_half[queue[queue_second]];
      head_row <= entry_row[queue[queue_second]];
    end else if (capture_grant | (waiting_count == '0)) begin
      head_valid <= allocate;
      head_entry <= alloc_entry & {N{allocate}};
      head_half <= insert_half;
      head_row <= insert_row;
    end
  end

  // Drain slots
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      slot_active <= 2'b00;
      slot_freeing <= 2'b00;
      older_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (capture_grant & (capture_slot == 1'(s))) begin
          slot_active[s] <= 1'b1;
          slot_freeing[s] <= 1'b0;
        end else if (slot_freeing[s]) begin
          slot_active[s] <= 1'b0;
          slot_freeing[s] <= 1'b0;
        end else begin
          slot_freeing[s] <= last_write[s];
        end
      end
      if (capture_grant) begin
        older_slot <= (slot_active[~capture_slot] & ~slot_freeing[~capture_slot]) ? ~capture_slot : capture_slot;
      end else if (slot_freeing[older_slot]) begin
        older_slot <= ~older_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (capture_grant & (capture_slot == 1'(s))) begin
        slot_loaded[s] <= 1'b0;
        slot_data_done[s] <= 1'b0;
        slot_parity_done[s] <= 1'b0;
        slot_half[s] <= head_half;
        slot_row[s] <= head_row;
        slot_entry[s] <= head_entry;
      end else begin
        slot_loaded[s] <= 1'b1;
        slot_data_done[s] <= slot_data_done[s] | data_grant[s];
        slot_parity_done[s] <= slot_parity_done[s] | parity_grant[s];
      end
    end
  end

  // Captured rows, taken from the SRAM output in the cycle after the capture
  for (genvar s = 0; s < 2; s++) begin : g_captured
    logic         captured_clk;
    logic [127:0] captured_q;

    mpt_clock_gate u_captured_gate (
      .clk         (clk),
      .enable      (slot_active[s] & ~slot_loaded[s]),
      .test_enable (test_enable),
      .gated_clk   (captured_clk)
    );

    always_ff @(posedge captured_clk) begin
      captured_q <= slot_half[s] ? sram_rdata[0] : sram_rdata[1];
    end

    assign slot_captured[s] = captured_q;
  end

  // Credits return for freed entries and merged inserts
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      merge_credit <= 1'b0;
    end else begin
      merge_credit <= merge;
    end
  end

  assign credit_return = {merge_credit, slot_freeing};

  // Occupancy and its high-water mark
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      occupancy <= 4'd0;
      high_water <= 4'd0;
    end else begin
      occupancy <= occupancy + 4'(allocate) - 4'(slot_freeing[0]) - 4'(slot_freeing[1]);
      if (occupancy > high_water) begin
        high_water <= occupancy;
      end
    end
  end

  assign busy = |entry_valid;

  // Count cycles in which entries wait and no drain step issues
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      wait_count <= 4'd0;
    end else if (~(|entry_valid) | step_issued) begin
      wait_count <= 4'd0;
    end else if (~wait_count[3]) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  assign starved = wait_count[3];

  // Hazards
  assign h0_users = {read_use[0][0], read_use[1][0], data_grant[0] & ~slot_half[0], data_grant[1] & ~slot_half[1], capture_grant & head_half};
  assign h1_users = {read_use[0][1], read_use[1][1], data_grant[0] & slot_half[0], data_grant[1] & slot_half[1], capture_grant & ~head_half};
  assign p_users = {rebuild[0], rebuild[1], parity_grant[0], parity_grant[1]};

  sram_h0_once: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0) (h0_users & (h0_users - 5'd1)) == 5'd0);
  sram_h1_once: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0) (h1_users & (h1_users - 5'd1)) == 5'd0);
  sram_p_once: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0) (p_users & (p_users - 4'd1)) == 4'd0);
  one_drain_a_row: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0)
    !(slot_active[0] & slot_active[1] & (slot_row[0] == slot_row[1])));
  insert_has_room: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0)
    !(allocate & ~(|entry_free)));
  quiet_during_init: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0)
    !(init_active & ((|request_valid) | step_issued | insert_valid)));

  // Functional enables stay low while BIST holds the pins and for two cycles either side
  handover_before: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0)
    !(bist_select & ((|sram_ce) | $past(|sram_ce) | $past(|sram_ce, 2))));
  handover_after: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0)
    !((|sram_ce) & ($past(bist_select) | $past(bist_select, 2))));

endmodule
