// March C- controller for the four top macros, tested one after another
// through their BIST ports: table 0, table 1, buffer 0, buffer 1. Each read
// lands in the macro's own capture register and is compared there.
module top_memory_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        scan_en,
  input  logic        start,

  output logic        running,
  output logic        complete,
  output logic        failed,

  // BIST ports
  output logic [3:0]  bist_enable,
  output logic [3:0]  bist_memory_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [8:0]  bist_address,
  output logic        bist_pattern,
  output logic [3:0]  bist_capture,

  // Read capture of each macro
  input  logic [31:0] table0_data,
  input  logic [31:0] table1_data,
  input  logic [63:0] buffer0_data,
  input  logic [63:0] buffer1_data
);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    GUARD  = 3'd1,
    ENTER  = 3'd2,
    MARCH  = 3'd3,
    LEAVE  = 3'd4,
    EXIT   = 3'd5,
    FINISH = 3'd6
  } state_t;

  state_t      state;
  logic        bist_clk;
  logic [1:0]  macro;
  logic [2:0]  element;
  logic        second_step;
  logic [8:0]  address;
  logic [8:0]  last_address;
  logic        descending;
  logic        step_read;
  logic        step_value;
  logic        element_steps_done;
  logic        address_done;
  logic [1:0]  wait_count;
  logic        compare1;
  logic        compare2;
  logic        expected1;
  logic        expected2;
  logic [1:0]  compare_macro1;
  logic [1:0]  compare_macro2;
  logic        mismatch;

  // Clock only while a run is on. The gate is also open during reset, so
  // that the controller is reset even where a simulation starts with the
  // reset already asserted.
  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (start || running || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // March C-: w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0 down
  assign last_address = macro[1] ? 9'd255 : 9'd511;
  assign descending = element >= 3'd3;
  assign step_read = element == 3'd5 || (element != 3'd0 && !second_step);

  always_comb begin
    case (element)
      3'd0: step_value = 1'b0;
      3'd1: step_value = second_step;
      3'd2: step_value = !second_step;
      3'd3: step_value = second_step;
      3'd4: step_value = !second_step;
      default: step_value = 1'b0;
    endcase
  end

  assign element_steps_done = element == 3'd0 || element == 3'd5 || second_step;
  assign address_done = descending ? address == 9'd0 : address == last_address;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      complete <= 1'b0;
      macro <= '0;
      element <= '0;
      second_step <= 1'b0;
      address <= '0;
      wait_count <= '0;
      bist_enable <= '0;
      bist_memory_enable <= '0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_pattern <= 1'b0;
    end else begin
      bist_memory_enable <= '0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= GUARD;
            complete <= 1'b0;
            macro <= '0;
            wait_count <= '0;
          end
        end

        // Functional accesses stop before the first BIST_EN change
        GUARD: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= ENTER;
          end
        end

        ENTER: begin
          bist_enable[macro] <= 1'b1;
          element <= '0;
          second_step <= 1'b0;
          address <= '0;
          state <= MARCH;
        end

        MARCH: begin
          bist_memory_enable[macro] <= 1'b1;
          bist_write <= !step_read;
          bist_read <= step_read;
          bist_address <= address;
          bist_pattern <= step_value;

          if (!element_steps_done) begin
            second_step <= 1'b1;
          end else begin
            second_step <= 1'b0;
            if (!address_done) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'd5) begin
              state <= LEAVE;
            end else begin
              element <= element + 3'd1;
              address <= element >= 3'd2 ? last_address : 9'd0;
            end
          end
        end

        LEAVE: state <= EXIT;

        EXIT: begin
          bist_enable <= '0;
          wait_count <= '0;
          if (macro == 2'd3) begin
            state <= FINISH;
          end else begin
            macro <= macro + 2'd1;
            state <= ENTER;
          end
        end

        // Let the last compare finish and keep the macros idle meanwhile
        FINISH: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state <= IDLE;
            complete <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The running flag keeps functional accesses off the master table, so it
  // takes the table reset and the free clock. Its clock gate's enable can
  // change between clock edges when the other reset asserts.
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      running <= 1'b0;
    end else if (state == IDLE && start) begin
      running <= 1'b1;
    end else if (state == FINISH && wait_count == 2'd3) begin
      running <= 1'b0;
    end
  end

  // Read compare, two cycles behind the read step
  assign bist_capture = bist_read ? bist_memory_enable : 4'd0;

  always_comb begin
    case (compare_macro2)
      2'd0: mismatch = table0_data != {32{expected2}};
      2'd1: mismatch = table1_data != {32{expected2}};
      2'd2: mismatch = buffer0_data != {64{expected2}};
      default: mismatch = buffer1_data != {64{expected2}};
    endcase
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare1 <= 1'b0;
      compare2 <= 1'b0;
      expected1 <= 1'b0;
      expected2 <= 1'b0;
      compare_macro1 <= '0;
      compare_macro2 <= '0;
      failed <= 1'b0;
    end else begin
      compare1 <= bist_read;
      compare2 <= compare1;
      expected1 <= bist_pattern;
      expected2 <= expected1;
      compare_macro1 <= macro;
      compare_macro2 <= compare_macro1;
      if (state == IDLE && start) begin
        failed <= 1'b0;
      end else if (compare2 && mismatch) begin
        failed <= 1'b1;
      end
    end
  end

endmodule
