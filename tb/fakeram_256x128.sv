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
  logic [127:0] window_mask [0:5];
  bit           stuck_all;
  real          window_ns;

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

  // Plant stuck bits in every macro, window by window
  // With +stuck_all=1, time is cut into windows of +stuck_window_ns. The
  // named bit above acts in window 0 only. In windows 1 to 4 each macro has
  // one stuck bit in one 32-bit slice, a different slice in each window, so
  // that every slice of every macro must raise its macro's fail flag on its
  // own. In window 5 each macro has a stuck bit in all four slices. Later
  // windows have no stuck bit.
  initial begin
    string path;
    int    macro;
    int    slice;
    int    offset;
    path = $sformatf("%m");
    stuck_all = 1'b0;
    window_ns = 0.0;
    for (int window = 0; window < 6; window++) begin
      window_mask[window] = 128'd0;
    end
    if ($value$plusargs("stuck_all=%d", stuck_all) && stuck_all) begin
      if (!$value$plusargs("stuck_window_ns=%f", window_ns) || window_ns <= 0.0) begin
        $fatal(1, "fakeram_256x128: +stuck_all needs +stuck_window_ns");
      end
      macro = -1;
      for (int memory = 0; memory < 4; memory++) begin
        if (path_has(path, $sformatf("u_l1_%0d", memory))) begin
          macro = 3 * memory + (path_has(path, "u_sram_h0") ? 0 : path_has(path, "u_sram_h1") ? 1 : 2);
        end
      end
      if (macro < 0) begin
        $fatal(1, "fakeram_256x128: cannot place %s in a level-one memory", path);
      end
      offset = (7 * macro + 3) % 32;
      window_mask[0] = stuck_mask;
      for (int window = 1; window < 5; window++) begin
        slice = (window + macro) % 4;
        window_mask[window][32 * slice + offset] = 1'b1;
        window_mask[5][32 * (window - 1) + offset] = 1'b1;
      end
    end
  end

  function automatic logic [127:0] read_mask();
    int window;
    if (!stuck_all) begin
      return stuck_mask;
    end
    window = int'($floor($realtime / window_ns));
    if (window > 5) begin
      return 128'd0;
    end
    return window_mask[window];
  endfunction

  // Write the whole word; read the old word, registered
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | read_mask();
    end
  end

endmodule
