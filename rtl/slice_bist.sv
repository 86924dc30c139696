// Memory BIST of the slice's four macros, one after another: coefficient,
// difference, total power, then cross. Each gets a March C- with all-zero and
// all-one words, writing through the BIST port B and reading through the BIST
// port A, never both in one cycle. A macro is left idle for two cycles either
// side of its BIST_EN change, and the functional ports are held off (hold) for
// the whole run. The controller runs on a gated clock that stops when idle.
module slice_bist (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        bist_start,

  // Registered read data of each macro
  input  logic [31:0] coefficient_data,
  input  logic [31:0] difference_data,
  input  logic [31:0] total_data,
  input  logic [31:0] cross_data,

  // BIST ports of the macros
  output logic [3:0]  bist_enable,
  output logic        read_enable,
  output logic        write_enable,
  output logic [8:0]  address,
  output logic [31:0] write_data,

  output logic        hold,
  output logic        bist_done,
  output logic        bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    ENTER,
    MARCH,
    LEAVE,
    FINISH
  } state_t;

  state_t     state;
  logic [1:0] macro;
  logic [1:0] wait_count;
  logic [2:0] element;
  logic       second_step;
  logic [8:0] march_address;
  logic       start_q;
  logic       reset_q;
  logic       reset_late;

  logic gated_clock;
  logic clock_enable;

  logic        compare_r1;
  logic        compare_q;
  logic        expected_r0;
  logic        expected_r1;
  logic        expected_q;
  logic [31:0] read_data;

  // The gated registers see the start and the reset only through these
  // registers on the free-running clock. Pins that a testbench drives at the
  // clock edge would otherwise race the gated clock in simulation.
  always_ff @(posedge clk) begin
    reset_q <= reset;
    start_q <= bist_start && !reset;
  end

  assign clock_enable = start_q || state != IDLE || reset_q || reset_late || hold;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clock)
  );

  // March C- elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down,
  // 4 r1 w0 down, 5 r0 down
  logic [8:0] top_address;
  logic       descending;
  logic       issue_read;
  logic       issue_write;
  logic       read_value;
  logic       write_value;
  logic       element_end;

  assign top_address = (macro == 2'd3) ? 9'd511 : 9'd255;
  assign descending = element >= 3'd3;
  assign issue_read = element != 3'd0 && !second_step;
  assign issue_write = element == 3'd0 || (element != 3'd5 && second_step);
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign element_end = descending ? march_address == '0 : march_address == top_address;

  // Sequence
  always_ff @(posedge gated_clock) begin
    reset_late <= reset_q;
    if (reset_q) begin
      state <= IDLE;
      macro <= '0;
      wait_count <= '0;
      element <= '0;
      second_step <= 1'b0;
      march_address <= '0;
      read_enable <= 1'b0;
      write_enable <= 1'b0;
      hold <= bist_enable != '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
      wait_count <= wait_count - 2'd1;

      case (state)
        IDLE: begin
          hold <= bist_enable != '0;
          if (start_q) begin
            state <= SETUP;
            macro <= '0;
            wait_count <= 2'd3;
            hold <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end
        end

        SETUP: begin
          if (wait_count == '0) begin
            state <= ENTER;
            wait_count <= 2'd2;
          end
        end

        ENTER: begin
          if (wait_count == '0) begin
            state <= MARCH;
            element <= '0;
            second_step <= 1'b0;
            march_address <= '0;
          end
        end

        MARCH: begin
          read_enable <= issue_read;
          write_enable <= issue_write;
          address <= march_address;
          write_data <= {32{write_value}};
          if (issue_read && element != 3'd5) begin
            second_step <= 1'b1;
          end else begin
            second_step <= 1'b0;
            if (!element_end) begin
              march_address <= descending ? march_address - 9'd1 : march_address + 9'd1;
            end else if (element == 3'd5) begin
              state <= LEAVE;
              wait_count <= 2'd3;
            end else begin
              element <= element + 3'd1;
              march_address <= (element >= 3'd2) ? top_address : '0;
            end
          end
        end

        LEAVE: begin
          if (wait_count == 2'd1) begin
            if (macro == 2'd3) begin
              state <= FINISH;
              wait_count <= 2'd2;
            end else begin
              state <= SETUP;
              macro <= macro + 2'd1;
              wait_count <= 2'd2;
            end
          end
        end

        FINISH: begin
          if (wait_count == '0) begin
            state <= IDLE;
            hold <= 1'b0;
            bist_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (compare_q && read_data != {32{expected_q}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

  // Enable of the macro under test: set on leaving SETUP, cleared as LEAVE
  // ends. A reset clears it one cycle after the accesses have stopped, and
  // hold stays high until it is clear.
  always_ff @(posedge gated_clock) begin
    if (reset_late) begin
      bist_enable <= '0;
    end else if (!reset_q) begin
      if (state == SETUP && wait_count == '0) begin
        bist_enable <= 4'b0001 << macro;
      end else if (state == LEAVE && wait_count == 2'd1) begin
        bist_enable <= '0;
      end
    end
  end

  // Read check, two cycles after the read is issued
  always_ff @(posedge gated_clock) begin
    if (reset_q) begin
      compare_r1 <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      compare_r1 <= read_enable;
      compare_q <= compare_r1;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (state == MARCH) begin
      expected_r0 <= read_value;
    end
    expected_r1 <= expected_r0;
    expected_q <= expected_r1;
  end

  always_comb begin
    case (macro)
      2'd0: read_data = coefficient_data;
      2'd1: read_data = difference_data;
      2'd2: read_data = total_data;
      default: read_data = cross_data;
    endcase
  end

endmodule
