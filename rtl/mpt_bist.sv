// March C- memory BIST engine

module mpt_bist (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        quiet,
  output logic        hold_ports,
  output logic        select,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [1:0]  sram_pattern,
  output logic        sram_clear_fail,
  input  logic [11:0] fail,
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic [11:0] fail_flags,
  output logic        clear_start,
  input  logic        clear_busy
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    QUIET,
    ENTER,
    MARCH,
    LEAVE,
    CLEAR
  } state_t;

  state_t      state_q;
  logic [2:0]  step_q;
  logic        select_q;
  logic        background_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic [7:0]  row_q;
  logic        clear_seen_q;
  logic [11:0] fail_q;
  logic        two_ops;
  logic        op_write;
  logic        write_one;
  logic        read_one;
  logic        descending;
  logic        op_value;
  logic        op_last;
  logic        row_last;
  logic        element_last;
  logic        march_last;

  assign select = select_q;

  // Decode the March C- element
  assign two_ops = (element_q != 3'd0) && (element_q != 3'd5);
  assign op_write = (element_q == 3'd0) || (two_ops && second_q);
  assign write_one = (element_q == 3'd1) || (element_q == 3'd3);
  assign read_one = (element_q == 3'd2) || (element_q == 3'd4);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign op_value = op_write ? write_one : read_one;
  assign op_last = !two_ops || second_q;
  assign row_last = row_q == 8'd255;
  assign element_last = element_q == 3'd5;
  assign march_last = op_last && row_last && element_last && background_q;

  // Register the wrappers' fail flags
  always_ff @(posedge clk) begin
    fail_q <= fail;
  end

  // Step through the run
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      step_q <= 3'd0;
      select_q <= 1'b0;
      hold_ports <= 1'b0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_clear_fail <= 1'b0;
      clear_start <= 1'b0;
      clear_seen_q <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail_flags <= 12'd0;
    end else begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_clear_fail <= 1'b0;
      clear_start <= 1'b0;
      case (state_q)
        // Wait in IDLE for a start; the unused code falls here too
        default: begin
          if (start) begin
            state_q <= SETTLE;
            step_q <= 3'd0;
            hold_ports <= 1'b1;
            sram_clear_fail <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            fail_flags <= 12'd0;
          end
        end

        // Let the readies fall before trusting quiet
        SETTLE: begin
          step_q <= step_q + 3'd1;
          if (step_q == 3'd3) begin
            state_q <= QUIET;
          end
        end

        QUIET: begin
          if (quiet && !clear_busy) begin
            state_q <= ENTER;
            step_q <= 3'd0;
          end
        end

        // Take the pins two idle cycles after quiet, the wrapper stage gives two more
        ENTER: begin
          step_q <= step_q + 3'd1;
          if (step_q == 3'd1) begin
            select_q <= 1'b1;
            state_q <= MARCH;
          end
        end

        MARCH: begin
          sram_ce <= 1'b1;
          sram_we <= op_write;
          if (march_last) begin
            state_q <= LEAVE;
            step_q <= 3'd0;
          end
        end

        // Wait out the wrapper stage, then give the pins back
        LEAVE: begin
          step_q <= step_q + 3'd1;
          if (step_q == 3'd3) begin
            select_q <= 1'b0;
          end
          if (step_q == 3'd5) begin
            state_q <= CLEAR;
            clear_start <= 1'b1;
            clear_seen_q <= 1'b0;
          end
        end

        CLEAR: begin
          if (clear_busy) begin
            clear_seen_q <= 1'b1;
          end
          if (clear_seen_q && !clear_busy) begin
            state_q <= IDLE;
            hold_ports <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
            pass <= fail_q == 12'd0;
            fail_flags <= fail_q;
          end
        end
      endcase
    end
  end

  // Walk the elements, rows and backgrounds
  always_ff @(posedge clk) begin
    if (state_q != MARCH) begin
      background_q <= 1'b0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      row_q <= 8'd0;
    end else if (!op_last) begin
      second_q <= 1'b1;
    end else begin
      second_q <= 1'b0;
      row_q <= row_q + 8'd1;
      if (row_last) begin
        if (element_last) begin
          element_q <= 3'd0;
          background_q <= 1'b1;
        end else begin
          element_q <= element_q + 3'd1;
        end
      end
    end
  end

  // Drive the row and background of each operation
  always_ff @(posedge clk) begin
    if (state_q == MARCH) begin
      sram_addr <= descending ? ~row_q : row_q;
      sram_pattern <= {background_q, op_value};
    end
  end

  // Check the select handover guard
  always @(posedge clk) begin
    if (!reset && !$past(reset) && (select_q != $past(select_q))) begin
      assert (!sram_ce && !$past(sram_ce) && !$past(sram_ce, 2) && !$past(sram_ce, 3));
    end
  end

  // Check that the ports stay held while BIST owns the pins
  always @(posedge clk) begin
    if (!reset) begin
      assert (!select_q || hold_ports);
    end
  end

endmodule
