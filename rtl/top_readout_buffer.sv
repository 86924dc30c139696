// Readout buffer: two 256x64 macros with registered inputs and read capture
module top_readout_buffer
  import radiometer_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Collector writes
  input  logic                    write_valid,
  input  logic                    write_part,
  input  logic [CHANNEL_BITS-1:0] write_address,
  input  logic [DUMP_BITS-1:0]    write_data,

  // Stream reads
  input  logic                    read_buffer0,
  input  logic                    read_buffer1,
  input  logic [CHANNEL_BITS-1:0] read_address,
  output logic [63:0]             buffer0_data,
  output logic [63:0]             buffer1_data,

  // Memory BIST
  input  logic [1:0]              bist_enable,
  input  logic [1:0]              bist_memory_enable,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [7:0]              bist_address,
  input  logic                    bist_pattern,
  input  logic [1:0]              bist_capture
);

  logic        write0;
  logic        write1;
  logic        enable0;
  logic        write_enable0;
  logic        read_enable0;
  logic [7:0]  address0;
  logic [63:0] write_data0;
  logic        enable1;
  logic        write_enable1;
  logic        read_enable1;
  logic [7:0]  address1;
  logic [63:0] write_data1;
  logic        mask_high1;
  logic        mask_low1;
  logic        capture0;
  logic        capture1;
  logic        capture_clk0;
  logic        capture_clk1;
  logic [63:0] macro_data0;
  logic [63:0] macro_data1;

  // Part 0 writes both buffers, part 1 only the lower half of buffer 1
  assign write0 = write_valid && !write_part;
  assign write1 = write_valid;

  // Macro input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable0 <= 1'b0;
      write_enable0 <= 1'b0;
      read_enable0 <= 1'b0;
      address0 <= '0;
      write_data0 <= '0;
      enable1 <= 1'b0;
      write_enable1 <= 1'b0;
      read_enable1 <= 1'b0;
      address1 <= '0;
      write_data1 <= '0;
      mask_high1 <= 1'b0;
      mask_low1 <= 1'b0;
    end else begin
      enable0 <= write0 || read_buffer0;
      write_enable0 <= write0;
      read_enable0 <= !write0 && read_buffer0;
      enable1 <= write1 || read_buffer1;
      write_enable1 <= write1;
      read_enable1 <= !write1 && read_buffer1;

      if (write0) begin
        address0 <= write_address;
        write_data0 <= {write_data[95:64], write_data[31:0]};
      end else if (read_buffer0) begin
        address0 <= read_address;
      end

      if (write1) begin
        address1 <= write_address;
        write_data1 <= write_data[63:0];
        mask_high1 <= !write_part;
        mask_low1 <= write_part;
      end else if (read_buffer1) begin
        address1 <= read_address;
      end
    end
  end

  // Buffer 0 row c = {cross real, difference}
  sram_1p_256x64 u_buffer0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .shift_hold         (scan_en),
    .enable             (enable0),
    .write              (write_enable0),
    .read               (read_enable0),
    .address            (address0),
    .write_data         (write_data0),
    .bit_mask           ({64{1'b1}}),
    .read_data          (macro_data0),
    .bist_enable        (bist_enable[0]),
    .bist_memory_enable (bist_memory_enable[0]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    ({64{bist_pattern}})
  );

  // Buffer 1 row c = {total power, cross imaginary}
  sram_1p_256x64 u_buffer1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .shift_hold         (scan_en),
    .enable             (enable1),
    .write              (write_enable1),
    .read               (read_enable1),
    .address            (address1),
    .write_data         (write_data1),
    .bit_mask           ({{32{mask_high1}}, {32{mask_low1}}}),
    .read_data          (macro_data1),
    .bist_enable        (bist_enable[1]),
    .bist_memory_enable (bist_memory_enable[1]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    ({64{bist_pattern}})
  );

  // Read capture, straight from the macro pins. The gates are also open
  // during reset, so that the capture is reset even where a simulation starts
  // with the reset already asserted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture0 <= 1'b0;
      capture1 <= 1'b0;
    end else begin
      capture0 <= read_enable0 || bist_capture[0];
      capture1 <= read_enable1 || bist_capture[1];
    end
  end

  clock_gate u_capture_gate0 (
    .clk         (clk),
    .enable      (capture0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk0)
  );

  clock_gate u_capture_gate1 (
    .clk         (clk),
    .enable      (capture1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk1)
  );

  always_ff @(posedge capture_clk0 or negedge rst_n) begin
    if (!rst_n) begin
      buffer0_data <= '0;
    end else begin
      buffer0_data <= macro_data0;
    end
  end

  always_ff @(posedge capture_clk1 or negedge rst_n) begin
    if (!rst_n) begin
      buffer1_data <= '0;
    end else begin
      buffer1_data <= macro_data1;
    end
  end

  // The stream never reads a macro that the collector writes in that cycle
  assert property (@(posedge clk) disable iff (!rst_n) write0 |-> !read_buffer0);
  assert property (@(posedge clk) disable iff (!rst_n) write1 |-> !read_buffer1);

endmodule
