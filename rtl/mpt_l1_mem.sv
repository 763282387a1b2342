// Level-one memory

module mpt_l1_mem #(
  parameter int CACHE_DEPTH = `MPT_CACHE_DEPTH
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

  // Read requests (cycle 2)
  logic [1:0]            request_valid;
  logic [1:0]            request_half;
  logic [1:0][7:0]       request_row;
  logic [1:0]            compare_valid;
  logic [1:0]            compare_half;
  logic [1:0][7:0]       compare_row;

  // Reads in the SRAMs (cycle 3)
  logic [1:0]            result_valid;
  logic [1:0][N-1:0]     result_entry;
  logic [1:0][1:0]       result_captured;
  logic [1:0]            result_forward;
  logic [1:0][3:0]       result_way;
  logic [1:0]            result_insert;
  logic [N-1:0]          result_insert_entry;

  // Cache entries
  logic [N-1:0]          entry_valid;
  logic [N-1:0]          entry_draining;
  logic [N-1:0]          entry_waiting;
  logic [N-1:0]          entry_half;
  logic [N-1:0][7:0]     entry_row;
  logic [N-1:0][127:0]   entry_data;

  // Drain slots
  logic [1:0]            slot_busy;
  logic [1:0]            slot_taken;
  logic [1:0]            slot_idle;
  logic [1:0]            slot_freeing;
  logic [1:0]            slot_active;
  logic [1:0]            data_ready;
  logic [1:0]            parity_pending;
  logic [1:0]            slot_loaded;
  logic [1:0]            slot_half;
  logic [1:0]            slot_data_half;
  logic [1:0]            data_from_slot0;
  logic                  parity_from_slot0;
  logic [1:0][7:0]       slot_row;
  logic [1:0][N-1:0]     slot_entry;
  logic [1:0][127:0]     slot_captured;
  logic [1:0][127:0]     slot_data;
  logic                  older_slot;
  logic [1:0]            capture_into;
  logic [1:0]            slot_busy_next;

  // Waiting entries in age order
  logic [N-1:0][IW-1:0]  queue;
  logic [IW-1:0]         queue_second;
  logic [IW-1:0]         queue_third;
  logic [IW-1:0]         queue_tail;
  logic [IW-1:0]         queue_tail_next;
  logic [IW-1:0]         tail_stay;
  logic [IW-1:0]         tail_move;
  logic                  queue_full;
  logic                  waiting_several;
  logic                  head_valid;
  logic [IW-1:0]         head_index;
  logic [N-1:0]          head_entry;
  logic                  head_half;
  logic [7:0]            head_row;
  logic [1:0]            head_match;
  logic [1:0]            head_match_next;
  logic [1:0][7:0]       slot_row_next;
  logic                  head_valid_kept;
  logic [IW-1:0]         head_index_capture;
  logic [IW-1:0]         head_index_hold;
  logic                  head_half_capture;
  logic                  head_half_hold;
  logic [1:0]            head_match_capture;
  logic [1:0]            head_match_hold;
  logic [1:0]            match_second;
  logic [1:0]            match_insert;
  logic [IW-1:0]         second_index;
  logic [IW-1:0]         second_stay;
  logic [IW-1:0]         second_move;
  logic                  second_half;
  logic [7:0]            second_row;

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
  logic                  read_two;
  logic [1:0]            read_lone;
  logic [1:0][3:0]       way;

  // Drain steps
  logic [1:0]            parity_ready;
  logic                  head_blocked;
  logic                  capture_ready;
  logic [1:0][2:0]       slot_want;
  logic [1:0]            slot_urgent;
  logic                  slots_quiet;
  logic                  data_quiet;
  logic [1:0]            urgent;
  logic [1:0]            data_step;
  logic [1:0]            parity_step;
  logic [1:0]            data_grant;
  logic [1:0]            parity_grant;
  logic                  capture_open;
  logic                  capture_grant;
  logic                  compare_single_half;
  logic                  head_advance;
  logic                  capture_slot;
  logic [1:0]            data_to_half;
  logic [1:0]            capture_to_half;
  logic                  step_issued;
  logic [1:0]            last_write;
  logic [1:0]            data_left;
  logic [1:0]            parity_left;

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
  logic [N-1:0]          entry_taken;
  logic [N-1:0]          entry_kept;
  logic                  merge_credit;

  // Level-one results
  logic [1:0][N-1:0]     entry_hit;
  logic [1:0][N-1:0]     waiting_hit;
  logic [1:0][N-1:0]     draining_hit;
  logic [1:0]            insert_hit;
  logic [1:0][N-1:0]     entry_select;
  logic [1:0][1:0]       captured_select;
  logic [1:0]            forward_any;
  logic [1:0][N-1:0]     result_select;
  logic [1:0][1:0]       result_captured_select;
  logic [1:0][127:0]     forward_value;
  logic [1:0][3:0]       sram_select;
  logic [1:0][127:0]     result_next;

  // Bookkeeping
  logic [4:0]            h0_users;
  logic [4:0]            h1_users;
  logic [3:0]            p_users;
  logic [3:0]            occupancy;
  logic [3:0]            wait_count;
  logic [3:0]            wait_next;
  logic [3:0]            wait_hold;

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

  // Copy the read requests for the cache compares and the head of the queue,
  // which keeps their load off the SRAM pins and the capture grant
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      compare_valid <= 2'b00;
    end else begin
      compare_valid <= {read1_valid, read0_valid};
    end
  end

  always_ff @(posedge clk) begin
    compare_half <= {read1_addr[8], read0_addr[8]};
    compare_row <= {read1_addr[7:0], read0_addr[7:0]};
  end

  // Find each SRAM's drain step from the drain state alone, oldest slot first
  assign parity_ready = parity_pending & slot_loaded;

  // A drain of the opposite half on the head's row blocks the capture only
  // until its data write has issued. The capture then reads the new word,
  // and the older drain's parity write still goes first.
  assign head_blocked = |(slot_busy & head_match & (data_ready | ~(slot_half ^ {2{head_half}})));
  assign capture_ready = head_valid & ~(slot_busy[0] & slot_busy[1]) & ~head_blocked;

  for (genvar s = 0; s < 2; s++) begin : g_step
    assign data_step[s] = data_ready[s] & ~((older_slot != 1'(s)) & data_ready[1-s] & (slot_half[1-s] == slot_half[s]));
    assign parity_step[s] = parity_ready[s] & ~((older_slot != 1'(s)) & parity_ready[1-s]);
  end

  // A younger slot waits only for an older data write to the same half, so
  // the half has a data step whenever a slot has its data write left there
  for (genvar k = 0; k < 2; k++) begin : g_half_step
    assign data_to_half[k] = (data_ready[0] & (slot_half[0] == 1'(k))) | (data_ready[1] & (slot_half[1] == 1'(k)));
    assign capture_to_half[k] = capture_ready & (head_half != 1'(k)) & ~data_to_half[k];
  end

  // Note the SRAM that the first step in drain order needs
  for (genvar s = 0; s < 2; s++) begin : g_want
    assign slot_want[s][0] = data_ready[s] & ~slot_half[s];
    assign slot_want[s][1] = data_ready[s] & slot_half[s];
    assign slot_want[s][2] = parity_ready[s] & ~data_ready[s];
  end

  assign slot_urgent = (|slot_want[older_slot]) ? slot_want[older_slot][1:0] : slot_want[~older_slot][1:0];
  assign slots_quiet = ~(|data_ready) & ~(|parity_ready);

  // A capture goes ahead of parity writes. Parity writes also issue in every
  // cycle without reads, but a capture held behind one by lone reads on its
  // half drained one entry in five cycles under lookups within their rate.
  assign data_quiet = ~(|data_ready);
  assign urgent = data_quiet ? {capture_ready & ~head_half, capture_ready & head_half} : slot_urgent;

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

  // Find the busy SRAMs from the read pattern, so that the urgent step enters
  // late
  assign read_two = request_valid[0] & request_valid[1];
  assign read_lone[0] = (request_valid[0] ^ request_valid[1]) & ~single_half;
  assign read_lone[1] = (request_valid[0] ^ request_valid[1]) & single_half;
  assign read_busy[0] = read_two | (read_lone[0] & ~urgent[0]) | (read_lone[1] & urgent[1]);
  assign read_busy[1] = read_two | (read_lone[1] & ~urgent[1]) | (read_lone[0] & urgent[0]);
  assign read_busy[2] = (read_two & (request_half[0] == request_half[1])) | (read_lone[0] & urgent[0]) | (read_lone[1] & urgent[1]);

  // Issue the drain steps on the SRAMs that reads leave free
  for (genvar s = 0; s < 2; s++) begin : g_grant
    assign data_grant[s] = data_step[s] & ~(slot_half[s] ? read_busy[1] : read_busy[0]);
    assign parity_grant[s] = parity_step[s] & ~read_busy[2];
    assign data_left[s] = data_ready[s] & ~data_grant[s];
    assign parity_left[s] = parity_pending[s] & ~parity_grant[s];
    assign last_write[s] = slot_busy[s] & ~data_left[s] & ~parity_left[s];
  end

  // Grant the capture from the read pattern rather than from the steering. A
  // lone read of the half that the capture reads is rebuilt only when the
  // capture itself is urgent, which is when no slot has a data write left. A lone
  // read of the other half is rebuilt when a data write there is urgent.
  assign capture_open = |capture_to_half;
  assign capture_grant = capture_open & (~(|request_valid)
                                         | ((^request_valid) & ((single_half != head_half) ? data_quiet : ~slot_urgent[head_half])));
  assign capture_slot = slot_busy[0];

  // Find the capture again from the copies of the reads for the queue and the
  // head, which halves the load on the capture grant
  assign compare_single_half = compare_valid[0] ? compare_half[0] : compare_half[1];
  assign head_advance = capture_open & (~(|compare_valid)
                                        | ((^compare_valid) & ((compare_single_half != head_half) ? data_quiet : ~slot_urgent[head_half])));

  // Note a drain step from the read pattern. With no read or one read the
  // urgent step always issues. Two reads leave only P free, and only when
  // they read different halves.
  assign step_issued = read_two ? ((|parity_ready) & (request_half[0] != request_half[1])) : (~slots_quiet | capture_ready);

  // Drive the SRAM pins; a read takes the pins, else the drain step does
  for (genvar s = 0; s < 2; s++) begin : g_slot_data
    always_comb begin
      slot_data[s] = 128'h0;
      for (int i = 0; i < N; i++) begin
        slot_data[s] = slot_data[s] | ({128{slot_entry[s][i]}} & entry_data[i]);
      end
    end
  end

  // Choose the write data by a copy of each slot's half, and only for the
  // case of a drain write, which keeps the 128-bit selects off the drain
  // decision. Of two slots that may write one SRAM, the older one writes if it
  // can. Initialization writes zero.
  for (genvar k = 0; k < 2; k++) begin : g_data_source
    assign data_from_slot0[k] = older_slot ? ~(data_ready[1] & (slot_data_half[1] == 1'(k))) : (data_ready[0] & (slot_data_half[0] == 1'(k)));
  end

  assign parity_from_slot0 = older_slot ? ~parity_ready[1] : parity_ready[0];

  for (genvar k = 0; k < 2; k++) begin : g_half_pins
    assign read_row[k] = ({8{read_use[0][k]}} & request_row[0]) | ({8{read_use[1][k]}} & request_row[1]);
    assign drain_row[k] = ({8{data_step[0] & (slot_half[0] == 1'(k))}} & slot_row[0])
                        | ({8{data_step[1] & (slot_half[1] == 1'(k))}} & slot_row[1])
                        | ({8{capture_to_half[k]}} & head_row)
                        | ({8{init_active}} & init_row);
    assign sram_ce[k] = read_busy[k] | data_to_half[k] | capture_to_half[k] | init_active;
    assign sram_we[k] = (data_to_half[k] & ~read_busy[k]) | init_active;
    assign sram_addr[k] = read_row[k] | ({8{~read_busy[k]}} & drain_row[k]);
    assign sram_wdata[k] = {128{~init_active}} & (data_from_slot0[k] ? slot_data[0] : slot_data[1]);
  end

  assign read_row[2] = ({8{rebuild[0]}} & request_row[0]) | ({8{rebuild[1]}} & request_row[1]);
  assign drain_row[2] = ({8{parity_step[0]}} & slot_row[0]) | ({8{parity_step[1]}} & slot_row[1]) | ({8{init_active}} & init_row);
  assign sram_ce[2] = read_busy[2] | (|parity_step) | init_active;
  assign sram_we[2] = ((|parity_step) & ~read_busy[2]) | init_active;
  assign sram_addr[2] = read_row[2] | ({8{~read_busy[2]}} & drain_row[2]);
  assign sram_wdata[2] = {128{~init_active}} & (parity_from_slot0 ? (slot_data[0] ^ slot_captured[0]) : (slot_data[1] ^ slot_captured[1]));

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

  // Find each read's source in cycle 2 from the cache as it will be in cycle
  // 3. An entry freed at the end of cycle 2 drops out, since the SRAM read
  // already sees its writes. A drain slot busy in cycle 2 keeps its row and
  // has its captured row loaded in cycle 3. An insert in cycle 2 to the read's
  // half and row is applied in cycle 3. It is then the youngest entry, which
  // is the waiting entry that it merges into or else the entry that it takes.
  for (genvar p = 0; p < 2; p++) begin : g_source
    for (genvar i = 0; i < N; i++) begin : g_hit
      assign entry_hit[p][i] = entry_valid[i] & (entry_half[i] == compare_half[p]) & (entry_row[i] == compare_row[p]);
    end

    assign waiting_hit[p] = entry_hit[p] & ~entry_draining;
    assign draining_hit[p] = entry_hit[p] & entry_draining & ~entry_freeing;
    assign insert_hit[p] = insert_valid & (insert_half == compare_half[p]) & (insert_row == compare_row[p]);

    assign entry_select[p] = (|waiting_hit[p]) ? waiting_hit[p] : draining_hit[p];

    // Take a captured row only where no entry of the half and row forwards.
    // With two drains on one row, the older one's captured row is the other
    // half's old word.
    for (genvar s = 0; s < 2; s++) begin : g_captured_hit
      assign captured_select[p][s] = slot_taken[s] & (slot_data_half[s] != compare_half[p]) & (slot_row[s] == compare_row[p]) & ~|entry_select[p];
    end

    assign forward_any[p] = (|(entry_hit[p] & ~entry_freeing)) | (|captured_select[p]);
  end

  // Carry the reads and their sources into the SRAM cycle
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      result_valid <= 2'b00;
    end else begin
      result_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_entry <= entry_select;
    result_captured <= captured_select;
    result_forward <= forward_any;
    result_way <= way;
    result_insert <= insert_hit & ~{|waiting_hit[1], |waiting_hit[0]};
    result_insert_entry <= alloc_entry;
  end

  // Forward the youngest entry, else a captured row, else the SRAMs
  for (genvar p = 0; p < 2; p++) begin : g_result
    logic         result_clk;
    logic [127:0] result_q;

    assign result_select[p] = result_insert[p] ? result_insert_entry : result_entry[p];
    assign result_captured_select[p] = result_captured[p] & {2{~result_insert[p]}};
    assign sram_select[p] = result_way[p] & {4{~result_forward[p] & ~result_insert[p]}};

    always_comb begin
      forward_value[p] = ({128{result_captured_select[p][0]}} & slot_captured[0]) | ({128{result_captured_select[p][1]}} & slot_captured[1]);
      for (int i = 0; i < N; i++) begin
        forward_value[p] = forward_value[p] | ({128{result_select[p][i]}} & entry_data[i]);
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
    assign merge_hit[i] = entry_waiting[i] & (entry_half[i] == insert_half) & (entry_row[i] == insert_row);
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

  // An entry drains while a slot holds it, up to the end of its freeing cycle
  assign slot_active = slot_taken | slot_freeing;
  assign entry_draining = (slot_entry[0] & {N{slot_active[0]}}) | (slot_entry[1] & {N{slot_active[1]}});
  assign entry_waiting = entry_valid & ~entry_draining;

  // Entry state. The reset is folded into both terms of the valid flags, so
  // that the insert decides last. The entry that the next insert would take
  // loads the insert's half and row in every cycle, so that the merge compare
  // does not reach these enables.
  assign entry_taken = alloc_entry & {N{~logic_reset}};
  assign entry_kept = entry_valid & ~entry_freeing & {N{~logic_reset}};

  always_ff @(posedge clk) begin
    entry_valid <= ({N{allocate}} & entry_taken) | entry_kept;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (alloc_entry[i]) begin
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

  // Queue the waiting entries. The tail runs ahead of the oldest entry by the
  // number waiting, and the free place at the tail takes the index of the
  // next insert in every cycle unless the queue is full.
  assign queue_third = (queue_second == IW'(N - 1)) ? '0 : queue_second + 1'b1;
  assign queue_tail_next = (queue_tail == IW'(N - 1)) ? '0 : queue_tail + 1'b1;
  assign waiting_several = head_valid & (queue_tail != queue_second);
  assign queue_full = head_valid & (queue_tail_next == queue_second);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      queue_second <= IW'(1);
    end else if (head_advance) begin
      queue_second <= queue_third;
    end
  end

  // Fold the reset into both choices, so that the insert decides last
  assign tail_stay = logic_reset ? '0 : queue_tail;
  assign tail_move = logic_reset ? '0 : queue_tail_next;

  always_ff @(posedge clk) begin
    queue_tail <= allocate ? tail_move : tail_stay;
  end

  always_ff @(posedge clk) begin
    if (~queue_full) begin
      queue[queue_tail] <= alloc_index;
    end
  end

  // Keep the oldest waiting entry's index and half in registers, and the
  // index of the next one. The second place of the queue changes only when the
  // head moves on or an insert fills it. The reset of the valid flag is folded
  // in as for the entries.
  assign second_stay = (queue_tail == queue_second) ? alloc_index : second_index;
  assign second_move = (queue_tail == queue_third) ? alloc_index : queue[queue_third];
  assign second_half = entry_half[second_index];
  assign second_row = entry_row[second_index];
  assign head_valid_kept = ~logic_reset & (head_advance ? waiting_several : head_valid);
  assign head_index_capture = waiting_several ? second_index : alloc_index;
  assign head_index_hold = head_valid ? head_index : alloc_index;
  assign head_half_capture = waiting_several ? second_half : insert_half;
  assign head_half_hold = head_valid ? head_half : insert_half;

  always_ff @(posedge clk) begin
    second_index <= head_advance ? second_move : second_stay;
  end

  always_ff @(posedge clk) begin
    head_valid <= (allocate & ~logic_reset) | head_valid_kept;
  end

  always_ff @(posedge clk) begin
    head_index <= head_advance ? head_index_capture : head_index_hold;
    head_half <= head_advance ? head_half_capture : head_half_hold;
  end

  assign head_entry = N'(1) << head_index;
  assign head_row = entry_row[head_index];

  // Compare the next head's row with each slot's ahead of time. An idle slot
  // takes the head's row at every edge.
  for (genvar s = 0; s < 2; s++) begin : g_head_match
    assign slot_row_next[s] = slot_idle[s] ? head_row : slot_row[s];
    assign match_second[s] = slot_row_next[s] == second_row;
    assign match_insert[s] = slot_row_next[s] == insert_row;
    assign head_match_capture[s] = waiting_several ? match_second[s] : match_insert[s];
    assign head_match_hold[s] = head_valid ? (slot_idle[s] | head_match[s]) : match_insert[s];
    assign head_match_next[s] = head_advance ? head_match_capture[s] : head_match_hold[s];
  end

  always_ff @(posedge clk) begin
    head_match <= head_match_next;
  end

  // Drain slots. A slot is busy from its capture to its last write. Copies of
  // the busy flag feed the compares and the loads of an idle slot, which keeps
  // their load off the drain decision. A capture may take a slot in its
  // freeing cycle and ignore that slot's row, because all of its writes have
  // issued. Holding the slot for the freeing cycle too drains slower than one
  // update in four cycles under lookup bursts on one half.
  for (genvar s = 0; s < 2; s++) begin : g_slot_next
    assign capture_into[s] = capture_grant & (capture_slot == 1'(s));
    assign slot_busy_next[s] = capture_into[s] | data_left[s] | parity_left[s];
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      slot_busy <= 2'b00;
      slot_taken <= 2'b00;
      slot_idle <= 2'b11;
      slot_freeing <= 2'b00;
      data_ready <= 2'b00;
      parity_pending <= 2'b00;
      older_slot <= 1'b0;
    end else begin
      slot_busy <= slot_busy_next;
      slot_taken <= slot_busy_next;
      slot_idle <= ~slot_busy_next;
      slot_freeing <= last_write;
      data_ready <= capture_into | data_left;
      parity_pending <= capture_into | parity_left;
      if (capture_grant) begin
        older_slot <= slot_busy[~capture_slot] ? ~capture_slot : capture_slot;
      end else if (slot_freeing[older_slot]) begin
        older_slot <= ~older_slot;
      end
    end
  end

  // Load the head into every idle slot, so that a capture needs no enable
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (slot_idle[s]) begin
        slot_loaded[s] <= 1'b0;
        slot_half[s] <= head_half;
        slot_data_half[s] <= head_half;
        slot_row[s] <= head_row;
        slot_entry[s] <= head_entry;
      end else begin
        slot_loaded[s] <= 1'b1;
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
      captured_q <= slot_data_half[s] ? sram_rdata[0] : sram_rdata[1];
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
  always_comb begin
    occupancy = 4'd0;
    for (int i = 0; i < N; i++) begin
      occupancy = occupancy + 4'(entry_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      high_water <= 4'd0;
    end else if (occupancy > high_water) begin
      high_water <= occupancy;
    end
  end

  assign busy = |entry_valid;

  // Count cycles in which entries wait and no drain step issues
  assign wait_next = wait_count[3] ? wait_count : wait_count + 4'd1;
  assign wait_hold = (logic_reset | ~(|entry_valid)) ? 4'd0 : wait_next;

  always_ff @(posedge clk) begin
    wait_count <= {4{~step_issued}} & wait_hold;
  end

  assign starved = wait_count[3];

  // Hazards
  assign h0_users = {read_use[0][0], read_use[1][0], data_grant[0] & ~slot_half[0], data_grant[1] & ~slot_half[1], capture_grant & head_half};
  assign h1_users = {read_use[0][1], read_use[1][1], data_grant[0] & slot_half[0], data_grant[1] & slot_half[1], capture_grant & ~head_half};
  assign p_users = {rebuild[0], rebuild[1], parity_grant[0], parity_grant[1]};

  sram_h0_once: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0) (h0_users & (h0_users - 5'd1)) == 5'd0);
  sram_h1_once: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0) (h1_users & (h1_users - 5'd1)) == 5'd0);
  sram_p_once: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0) (p_users & (p_users - 4'd1)) == 4'd0);
  data_as_stepped: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0)
    data_to_half == {(data_step[0] & slot_half[0]) | (data_step[1] & slot_half[1]), (data_step[0] & ~slot_half[0]) | (data_step[1] & ~slot_half[1])});
  steps_as_granted: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0)
    step_issued == ((|data_grant) | (|parity_grant) | capture_grant));
  busy_as_steered: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0)
    read_busy == (read_use[0] | read_use[1]));
  capture_as_steered: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0)
    (capture_grant == ((capture_to_half[0] & ~read_busy[0]) | (capture_to_half[1] & ~read_busy[1]))) && (head_advance == capture_grant));
  one_drain_a_row: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0)
    !(slot_active[0] & slot_active[1] & (slot_row[0] == slot_row[1]) & ((slot_half[0] == slot_half[1]) | data_ready[older_slot])));
  older_parity_first: assert property (@(posedge clk) disable iff (logic_reset !== 1'b0)
    !(parity_grant[~older_slot] & slot_busy[older_slot] & parity_pending[older_slot] & (slot_row[0] == slot_row[1])));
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
