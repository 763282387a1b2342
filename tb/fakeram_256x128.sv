// Behavioural model of the 256x128 SRAM macro

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];
  logic [127:0] stuck_mask;

  function automatic bit path_has(string path, string part);
    for (int index = 0; index + part.len() <= path.len(); index++) begin
      if (path.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Plant a stuck-at-1 read bit in the macro that the plusargs name
  initial begin
    int    stuck_mem;
    int    stuck_bit;
    string stuck_sram;
    string path;
    stuck_mask = 128'd0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_mem=%d", stuck_mem) && $value$plusargs("stuck_sram=%s", stuck_sram) && $value$plusargs("stuck_bit=%d", stuck_bit)) begin
      if (path_has(path, $sformatf("u_l1_%0d", stuck_mem)) && path_has(path, {"u_sram_", stuck_sram})) begin
        stuck_mask[stuck_bit] = 1'b1;
        $display("fakeram_256x128: bit %0d of %s reads 1", stuck_bit, path);
      end
    end
  end

  // Write the whole word; read the old word, registered
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | stuck_mask;
    end
  end

endmodule
