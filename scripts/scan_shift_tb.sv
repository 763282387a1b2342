// Scan shift bench

`timescale 1ns/1ps

module own_scan_tb;

  localparam int CHAINS = 16;
  localparam int SHIFTS = @SHIFTS@;
  localparam int LENGTH [CHAINS] = '{@LENGTHS@};
  localparam bit INVERT [CHAINS] = '{@INVERSIONS@};

  logic clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] history [SHIFTS];

  // Shift both clocks together at 100 MHz
  always #5 clock = !clock;

  haiphong_mpt dut (
    .clk (clock),
    .rst_n (1'b1),
    .reg_clk (clock),
    .reg_rst_n (1'b1),
    .test_mode (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .lk0_valid (1'b0),
    .lk0_ready (),
    .lk0_addr (9'd0),
    .lk0_rsp_valid (),
    .lk0_rsp_data (),
    .lk1_valid (1'b0),
    .lk1_ready (),
    .lk1_addr (9'd0),
    .lk1_rsp_valid (),
    .lk1_rsp_data (),
    .lk2_valid (1'b0),
    .lk2_ready (),
    .lk2_addr (9'd0),
    .lk2_rsp_valid (),
    .lk2_rsp_data (),
    .up0_valid (1'b0),
    .up0_ready (),
    .up0_addr (9'd0),
    .up0_data (128'd0),
    .up1_valid (1'b0),
    .up1_ready (),
    .up1_addr (9'd0),
    .up1_data (128'd0),
    .reg_req (1'b0),
    .reg_write (1'b0),
    .reg_addr (16'd0),
    .reg_wdata (32'd0),
    .reg_ack (),
    .reg_rdata ()
  );

  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  logic [31:0] lfsr [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5679 + 32'h0101_0101 * chain;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    $display("SCAN shifting %0d bits into each chain", SHIFTS);

    // Apply a bit between edges; after s edges chain k shows the bit of edge s - LENGTH[k]
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clock);
      if (shift > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (shift >= LENGTH[chain]) begin
            compared[chain]++;
            if ($isunknown(scan_out[chain]))
              unknown[chain]++;
            else if (scan_out[chain] !== (history[shift - LENGTH[chain]][chain] ^ INVERT[chain])) begin
              mismatches[chain]++;
              if (mismatches[chain] <= 3)
                $display("SCAN chain %0d bit %0d: %b, expected %b", chain, shift - LENGTH[chain], scan_out[chain],
                         history[shift - LENGTH[chain]][chain] ^ INVERT[chain]);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      history[shift] = scan_in;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d unknown %0d",
               chain, LENGTH[chain], compared[chain], mismatches[chain], unknown[chain]);
    $finish;
  end

endmodule
