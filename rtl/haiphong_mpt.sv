// Haiphong-MPT flow-state table

// The write-cache depth comes only from the configuration's MPT_CACHE_DEPTH
// define. It has no default, so a build that misses the define stops.
module haiphong_mpt #(
  parameter int CACHE_DEPTH = `MPT_CACHE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         lk0_valid,
  output logic         lk0_ready,
  input  logic [8:0]   lk0_addr,
  output logic         lk0_rsp_valid,
  output logic [127:0] lk0_rsp_data,

  input  logic         lk1_valid,
  output logic         lk1_ready,
  input  logic [8:0]   lk1_addr,
  output logic         lk1_rsp_valid,
  output logic [127:0] lk1_rsp_data,

  input  logic         lk2_valid,
  output logic         lk2_ready,
  input  logic [8:0]   lk2_addr,
  output logic         lk2_rsp_valid,
  output logic [127:0] lk2_rsp_data,

  input  logic         up0_valid,
  output logic         up0_ready,
  input  logic [8:0]   up0_addr,
  input  logic [127:0] up0_data,

  input  logic         up1_valid,
  output logic         up1_ready,
  input  logic [8:0]   up1_addr,
  input  logic [127:0] up1_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  localparam int SNAP_W = 34;

  // Core and register resets
  logic core_request;
  logic core_reset;
  logic reg_request;
  logic reg_reset;

  // Table state
  logic       init_start;
  logic       init_active;
  logic [7:0] init_row;
  logic       table_open;
  logic       clear_last;
  logic       port_open;
  logic       quiet;
  logic       quiet_next;

  // BIST
  logic        bist_start;
  logic        hold_ports;
  logic        bist_select;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_clear;
  logic [11:0] bist_fail;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [11:0] bist_fail_flags;

  // Register crossings
  logic              command_toggle;
  logic              reg_reset_level;
  logic              snapshot_toggle;
  logic              snapshot_echo;
  logic [SNAP_W-1:0] snapshot_data;
  logic              core_busy_level;

  // Lookup paths
  logic [2:0]            lookup_ready;
  logic [2:0]            lookup_busy;
  logic [2:0]            lookup_valid1;
  logic [2:0][8:0]       lookup_addr1;
  logic [2:0][1:0]       lookup_starved;
  logic [2:0][127:0]     lookup_bank0;
  logic [2:0][127:0]     lookup_bank1;
  logic [2:0][3:0]       lookup_select;
  logic [3:0][127:0]     forward_data;

  // Update paths
  logic [1:0]            update_ready;
  logic [1:0]            update_busy;
  logic [1:0]            update_valid1;
  logic [1:0][8:0]       update_addr1;
  logic [1:0][127:0]     update_data1;
  logic [1:0][127:0]     other_bank;
  logic [1:0]            update_valid4;
  logic [1:0][8:0]       update_addr4;
  logic [1:0][127:0]     update_data4;
  logic [1:0][1:0]       update_select;
  logic                  same_select;
  logic [127:0]          same_cycle_coded;
  logic [1:0][127:0]     coded_value5;
  logic [1:0][127:0]     coded_value6;
  logic [1:0]            insert_valid;
  logic [1:0][8:0]       insert_addr;
  logic                  inflight_busy;

  // Level-one memories
  logic [3:0]            read0_valid;
  logic [3:0][8:0]       read0_addr;
  logic [3:0][127:0]     read0_data;
  logic [3:0]            read1_valid;
  logic [3:0][8:0]       read1_addr;
  logic [3:0][127:0]     read1_data;
  logic [3:0][2:0]       credit_return;
  logic [3:0]            starved;
  logic [3:0]            memory_busy;
  logic [3:0][3:0]       high_water;
  logic [3:0][2:0]       memory_fail;

  assign scan_out = 16'h0000;

  // Synchronize both resets
  mpt_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .request     (core_request),
    .logic_reset (core_reset)
  );

  mpt_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n),
    .test_mode   (test_mode),
    .request     (reg_request),
    .logic_reset (reg_reset)
  );

  // Clear the table after reset and BIST
  mpt_init u_init (
    .clk    (clk),
    .reset  (core_reset),
    .start  (init_start),
    .active (init_active),
    .row    (init_row)
  );

  // Open the ports from the cycle after the first clear ends
  assign clear_last = init_active & (init_row == 8'hFF);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_open <= 1'b0;
    end else if (clear_last) begin
      table_open <= 1'b1;
    end
  end

  assign port_open = ~core_request & ~core_reset & ~hold_ports & (table_open | clear_last);

  // Report quiet once no request can enter and nothing is in flight
  assign quiet_next = ~(|lookup_ready) & ~(|update_ready) & ~(|lookup_busy) & ~(|update_busy) & ~inflight_busy & ~(|memory_busy);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      quiet <= 1'b0;
    end else begin
      quiet <= quiet_next;
    end
  end

  // Memory BIST
  mpt_bist u_bist (
    .clk             (clk),
    .reset           (core_reset),
    .start           (bist_start),
    .quiet           (quiet),
    .hold_ports      (hold_ports),
    .select          (bist_select),
    .sram_ce         (bist_ce),
    .sram_we         (bist_we),
    .sram_addr       (bist_addr),
    .sram_pattern    (bist_pattern),
    .sram_clear_fail (bist_clear),
    .fail            (bist_fail),
    .busy            (bist_busy),
    .done            (bist_done),
    .pass            (bist_pass),
    .fail_flags      (bist_fail_flags),
    .clear_start     (init_start),
    .clear_busy      (init_active)
  );

  assign bist_fail = {memory_fail[3], memory_fail[2], memory_fail[1], memory_fail[0]};

  // Register port and its crossings
  mpt_regs #(
    .CACHE_DEPTH (CACHE_DEPTH),
    .SNAP_W      (SNAP_W)
  ) u_regs (
    .reg_clk         (reg_clk),
    .reset_request   (reg_request),
    .logic_reset     (reg_reset),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .command_toggle  (command_toggle),
    .reset_level     (reg_reset_level),
    .snapshot_toggle (snapshot_toggle),
    .snapshot_data   (snapshot_data),
    .snapshot_echo   (snapshot_echo),
    .core_busy_level (core_busy_level)
  );

  mpt_core_status #(
    .SNAP_W (SNAP_W)
  ) u_core_status (
    .clk                (clk),
    .logic_reset        (core_reset),
    .command_toggle     (command_toggle),
    .reg_reset_level    (reg_reset_level),
    .snapshot_echo      (snapshot_echo),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail          (bist_fail_flags),
    .init_busy          (init_active | ~table_open),
    .init_done          (table_open & ~init_active),
    .hwm                ({high_water[3], high_water[2], high_water[1], high_water[0]}),
    .core_reset_request (core_request),
    .snapshot_toggle    (snapshot_toggle),
    .snapshot_data      (snapshot_data),
    .core_busy_level    (core_busy_level)
  );

  // Lookup ports
  mpt_lookup_path u_lookup_0 (
    .clk            (clk),
    .logic_reset    (core_reset),
    .test_enable    (scan_en),
    .port_open      (port_open),
    .starved        (lookup_starved[0]),
    .lk_valid       (lk0_valid),
    .lk_ready       (lookup_ready[0]),
    .lk_addr        (lk0_addr),
    .lk_rsp_valid   (lk0_rsp_valid),
    .lk_rsp_data    (lk0_rsp_data),
    .read_valid     (lookup_valid1[0]),
    .read_addr      (lookup_addr1[0]),
    .bank0_data     (lookup_bank0[0]),
    .bank1_data     (lookup_bank1[0]),
    .forward_select (lookup_select[0]),
    .forward_data   (forward_data),
    .busy           (lookup_busy[0])
  );

  mpt_lookup_path u_lookup_1 (
    .clk            (clk),
    .logic_reset    (core_reset),
    .test_enable    (scan_en),
    .port_open      (port_open),
    .starved        (lookup_starved[1]),
    .lk_valid       (lk1_valid),
    .lk_ready       (lookup_ready[1]),
    .lk_addr        (lk1_addr),
    .lk_rsp_valid   (lk1_rsp_valid),
    .lk_rsp_data    (lk1_rsp_data),
    .read_valid     (lookup_valid1[1]),
    .read_addr      (lookup_addr1[1]),
    .bank0_data     (lookup_bank0[1]),
    .bank1_data     (lookup_bank1[1]),
    .forward_select (lookup_select[1]),
    .forward_data   (forward_data),
    .busy           (lookup_busy[1])
  );

  mpt_lookup_path u_lookup_2 (
    .clk            (clk),
    .logic_reset    (core_reset),
    .test_enable    (scan_en),
    .port_open      (port_open),
    .starved        (lookup_starved[2]),
    .lk_valid       (lk2_valid),
    .lk_ready       (lookup_ready[2]),
    .lk_addr        (lk2_addr),
    .lk_rsp_valid   (lk2_rsp_valid),
    .lk_rsp_data    (lk2_rsp_data),
    .read_valid     (lookup_valid1[2]),
    .read_addr      (lookup_addr1[2]),
    .bank0_data     (lookup_bank0[2]),
    .bank1_data     (lookup_bank1[2]),
    .forward_select (lookup_select[2]),
    .forward_data   (forward_data),
    .busy           (lookup_busy[2])
  );

  assign lk0_ready = lookup_ready[0];
  assign lk1_ready = lookup_ready[1];
  assign lk2_ready = lookup_ready[2];

  // Lookups 0 and 1 read memories 0 and 2, lookup 2 reads memories 1 and 3
  assign lookup_bank0[0] = read0_data[0];
  assign lookup_bank1[0] = read0_data[2];
  assign lookup_bank0[1] = read1_data[0];
  assign lookup_bank1[1] = read1_data[2];
  assign lookup_bank0[2] = read0_data[1];
  assign lookup_bank1[2] = read0_data[3];
  assign lookup_starved[0] = {starved[2], starved[0]};
  assign lookup_starved[1] = {starved[2], starved[0]};
  assign lookup_starved[2] = {starved[3], starved[1]};

  // Update ports
  mpt_update_path #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_update_0 (
    .clk           (clk),
    .logic_reset   (core_reset),
    .test_enable   (scan_en),
    .port_open     (port_open),
    .up_valid      (up0_valid),
    .up_ready      (update_ready[0]),
    .up_addr       (up0_addr),
    .up_data       (up0_data),
    .valid1        (update_valid1[0]),
    .addr1         (update_addr1[0]),
    .data1         (update_data1[0]),
    .other_bank    (other_bank[0]),
    .valid4        (update_valid4[0]),
    .addr4         (update_addr4[0]),
    .data4         (update_data4[0]),
    .other_select  (update_select[0]),
    .other_coded5  (coded_value5[1]),
    .other_coded6  (coded_value6[1]),
    .same_select   (1'b0),
    .same_coded    (128'h0),
    .coded         (same_cycle_coded),
    .insert_valid  (insert_valid[0]),
    .insert_addr   (insert_addr[0]),
    .insert_data   (coded_value5[0]),
    .credit_return ({credit_return[1], credit_return[0]}),
    .busy          (update_busy[0])
  );

  mpt_update_path #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_update_1 (
    .clk           (clk),
    .logic_reset   (core_reset),
    .test_enable   (scan_en),
    .port_open     (port_open),
    .up_valid      (up1_valid),
    .up_ready      (update_ready[1]),
    .up_addr       (up1_addr),
    .up_data       (up1_data),
    .valid1        (update_valid1[1]),
    .addr1         (update_addr1[1]),
    .data1         (update_data1[1]),
    .other_bank    (other_bank[1]),
    .valid4        (update_valid4[1]),
    .addr4         (update_addr4[1]),
    .data4         (update_data4[1]),
    .other_select  (update_select[1]),
    .other_coded5  (coded_value5[0]),
    .other_coded6  (coded_value6[0]),
    .same_select   (same_select),
    .same_coded    (same_cycle_coded),
    .coded         (),
    .insert_valid  (insert_valid[1]),
    .insert_addr   (insert_addr[1]),
    .insert_data   (coded_value5[1]),
    .credit_return ({credit_return[3], credit_return[2]}),
    .busy          (update_busy[1])
  );

  assign up0_ready = update_ready[0];
  assign up1_ready = update_ready[1];

  // Update 0 reads bank 1 at memory 3, update 1 reads bank 0 at memory 1
  assign other_bank[0] = read1_data[3];
  assign other_bank[1] = read1_data[1];

  // Updates in flight
  mpt_inflight u_inflight (
    .clk           (clk),
    .logic_reset   (core_reset),
    .test_enable   (scan_en),
    .update_valid  (update_valid1),
    .update_addr   (update_addr1),
    .update_data   (update_data1),
    .coded_value   (coded_value5),
    .lookup_valid  (lookup_valid1),
    .lookup_addr   (lookup_addr1),
    .update_valid4 (update_valid4),
    .update_addr4  (update_addr4),
    .update_data4  (update_data4),
    .update_select (update_select),
    .same_select   (same_select),
    .coded_value6  (coded_value6),
    .lookup_select (lookup_select),
    .forward_data  (forward_data),
    .busy          (inflight_busy)
  );

  // Read ports of the level-one memories
  assign read0_valid[0] = lookup_valid1[0];
  assign read0_addr[0] = lookup_addr1[0];
  assign read1_valid[0] = lookup_valid1[1];
  assign read1_addr[0] = lookup_addr1[1];
  assign read0_valid[1] = lookup_valid1[2];
  assign read0_addr[1] = lookup_addr1[2];
  assign read1_valid[1] = update_valid1[1];
  assign read1_addr[1] = update_addr1[1];
  assign read0_valid[2] = lookup_valid1[0];
  assign read0_addr[2] = lookup_addr1[0];
  assign read1_valid[2] = lookup_valid1[1];
  assign read1_addr[2] = lookup_addr1[1];
  assign read0_valid[3] = lookup_valid1[2];
  assign read0_addr[3] = lookup_addr1[2];
  assign read1_valid[3] = update_valid1[0];
  assign read1_addr[3] = update_addr1[0];

  // Level-one memories, bank 0 in memories 0 and 1, bank 1 in memories 2 and 3
  mpt_l1_mem #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_l1_0 (
    .clk           (clk),
    .logic_reset   (core_reset),
    .test_enable   (scan_en),
    .read0_valid   (read0_valid[0]),
    .read0_addr    (read0_addr[0]),
    .read0_data    (read0_data[0]),
    .read1_valid   (read1_valid[0]),
    .read1_addr    (read1_addr[0]),
    .read1_data    (read1_data[0]),
    .insert_valid  (insert_valid[0]),
    .insert_addr   (insert_addr[0]),
    .insert_data   (coded_value5[0]),
    .credit_return (credit_return[0]),
    .starved       (starved[0]),
    .busy          (memory_busy[0]),
    .high_water    (high_water[0]),
    .init_active   (init_active),
    .init_row      (init_row),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_clear    (bist_clear),
    .bist_fail     (memory_fail[0])
  );

  mpt_l1_mem #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_l1_1 (
    .clk           (clk),
    .logic_reset   (core_reset),
    .test_enable   (scan_en),
    .read0_valid   (read0_valid[1]),
    .read0_addr    (read0_addr[1]),
    .read0_data    (read0_data[1]),
    .read1_valid   (read1_valid[1]),
    .read1_addr    (read1_addr[1]),
    .read1_data    (read1_data[1]),
    .insert_valid  (insert_valid[0]),
    .insert_addr   (insert_addr[0]),
    .insert_data   (coded_value5[0]),
    .credit_return (credit_return[1]),
    .starved       (starved[1]),
    .busy          (memory_busy[1]),
    .high_water    (high_water[1]),
    .init_active   (init_active),
    .init_row      (init_row),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_clear    (bist_clear),
    .bist_fail     (memory_fail[1])
  );

  mpt_l1_mem #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_l1_2 (
    .clk           (clk),
    .logic_reset   (core_reset),
    .test_enable   (scan_en),
    .read0_valid   (read0_valid[2]),
    .read0_addr    (read0_addr[2]),
    .read0_data    (read0_data[2]),
    .read1_valid   (read1_valid[2]),
    .read1_addr    (read1_addr[2]),
    .read1_data    (read1_data[2]),
    .insert_valid  (insert_valid[1]),
    .insert_addr   (insert_addr[1]),
    .insert_data   (coded_value5[1]),
    .credit_return (credit_return[2]),
    .starved       (starved[2]),
    .busy          (memory_busy[2]),
    .high_water    (high_water[2]),
    .init_active   (init_active),
    .init_row      (init_row),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_clear    (bist_clear),
    .bist_fail     (memory_fail[2])
  );

  mpt_l1_mem #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_l1_3 (
    .clk           (clk),
    .logic_reset   (core_reset),
    .test_enable   (scan_en),
    .read0_valid   (read0_valid[3]),
    .read0_addr    (read0_addr[3]),
    .read0_data    (read0_data[3]),
    .read1_valid   (read1_valid[3]),
    .read1_addr    (read1_addr[3]),
    .read1_data    (read1_data[3]),
    .insert_valid  (insert_valid[1]),
    .insert_addr   (insert_addr[1]),
    .insert_data   (coded_value5[1]),
    .credit_return (credit_return[3]),
    .starved       (starved[3]),
    .busy          (memory_busy[3]),
    .high_water    (high_water[3]),
    .init_active   (init_active),
    .init_row      (init_row),
    .bist_select   (bist_select),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_clear    (bist_clear),
    .bist_fail     (memory_fail[3])
  );

endmodule
