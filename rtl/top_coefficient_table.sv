// Master coefficient table: two 512x32 macros, slices 0 and 1 in the first
// and slices 2 and 3 in the second, at {slice[0], channel}. One access a
// cycle is granted, to the adaptation engine first, then the reload, then
// the register port. Every write and every reload read reaches the
// coefficient bus exactly three cycles after it is registered at the macro
// inputs, so the slices receive the table's own order.
module top_coefficient_table
  import radiometer_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    slices_powered,
  output logic                    table_rst_n,

  // Adaptation engine
  input  logic                    adapt_read,
  input  logic                    adapt_write,
  input  logic                    adapt_hold,
  input  logic [9:0]              adapt_read_address,
  input  logic [9:0]              adapt_write_address,
  input  logic [31:0]             adapt_write_data,
  output logic [31:0]             read_data,

  // Reload
  input  logic                    reload_start,
  output logic                    reload_done,

  // Register port
  input  logic                    register_request,
  input  logic                    register_write,
  input  logic [9:0]              register_address,
  input  logic [31:0]             register_write_data,
  output logic                    register_done,
  output logic                    table_written,

  // Memory BIST
  input  logic                    bist_running,
  input  logic [1:0]              bist_enable,
  input  logic [1:0]              bist_memory_enable,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [8:0]              bist_address,
  input  logic                    bist_pattern,
  input  logic [1:0]              bist_capture,
  output logic [31:0]             table0_data,
  output logic [31:0]             table1_data,

  // Coefficient bus to the slices
  output logic [SLICES-1:0]       coef_write,
  output logic [CHANNEL_BITS-1:0] coef_channel,
  output logic [31:0]             coef_data
);

  typedef struct packed {
    logic        valid;
    logic        read;
    logic        send;
    logic        register_read;
    logic        reload_last;
    logic [9:0]  address;
    logic [31:0] data;
  } access_t;

  logic        available;
  logic        grant_adapt_read;
  logic        grant_adapt_write;
  logic        grant_reload;
  logic        grant_register;
  logic        register_busy;
  logic        reload_active;
  logic [9:0]  reload_index;
  access_t     access;
  access_t     stage_a;
  access_t     stage_b;
  access_t     stage_c;
  logic        table_reset_copy;
  logic        enable0;
  logic        enable1;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  macro_address;
  logic [31:0] macro_write_data;
  logic [31:0] macro_data0;
  logic [31:0] macro_data1;
  logic        capture0;
  logic        capture1;
  logic        capture_clk0;
  logic        capture_clk1;

  // Arbitration. The engine's reads and writes fall on alternate cycles,
  // and table_hold keeps everyone else out between a read and its write.
  assign grant_adapt_read = !bist_running && adapt_read;
  assign grant_adapt_write = !bist_running && adapt_write;
  assign available = !bist_running && !adapt_read && !adapt_write && !adapt_hold;
  assign grant_reload = available && reload_active;
  assign grant_register = available && !reload_active && register_request && !register_busy;

  always_comb begin
    access = '0;
    if (grant_adapt_read) begin
      access.valid = 1'b1;
      access.read = 1'b1;
      access.address = adapt_read_address;
    end else if (grant_adapt_write) begin
      access.valid = 1'b1;
      access.send = 1'b1;
      access.address = adapt_write_address;
      access.data = adapt_write_data;
    end else if (grant_reload) begin
      access.valid = 1'b1;
      access.read = 1'b1;
      access.send = 1'b1;
      access.reload_last = reload_index == 10'd1023;
      access.address = reload_index;
    end else if (grant_register) begin
      access.valid = 1'b1;
      access.read = !register_write;
      access.send = register_write;
      access.register_read = !register_write;
      access.address = register_address;
      access.data = register_write_data;
    end
  end

  // Reload, slice 0 channel 0 first
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      reload_active <= 1'b0;
      reload_index <= '0;
    end else if (reload_start) begin
      reload_active <= 1'b1;
      reload_index <= '0;
    end else if (grant_reload) begin
      reload_index <= reload_index + 10'd1;
      if (reload_index == 10'd1023) begin
        reload_active <= 1'b0;
      end
    end
  end

  // Register port bookkeeping
  assign register_done = (grant_register && register_write) || (stage_c.valid && stage_c.register_read);

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      register_busy <= 1'b0;
    end else if (grant_register && !register_write) begin
      register_busy <= 1'b1;
    end else if (register_done) begin
      register_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_written <= 1'b0;
    end else if (access.valid && !access.read) begin
      table_written <= 1'b1;
    end
  end

  // Table reset. A reset must never change a macro pin between clock edges,
  // or a write can land half done. So the macro's address and data registers
  // have no reset, and the enables, the requesters and everything else that
  // forms an access are cleared by a copy of the reset that asserts just
  // after a clock edge. The access registered at that edge is then dropped
  // whole. One flop is enough: it has a whole cycle to settle, and a second
  // would let one more access through, formed from registers that the reset
  // had already cleared. While scan shifts, the reset pin clears them at once
  // instead, so that shifted values never reach a macro when shifting ends
  // under reset.
  always_ff @(posedge clk) begin
    table_reset_copy <= rst_n;
  end

  sg13g2_mux2_1 u_table_reset (
    .A0 (table_reset_copy),
    .A1 (rst_n),
    .S  (scan_en),
    .X  (table_rst_n)
  );

  // Macro input registers, shared by both macros
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      enable0 <= 1'b0;
      enable1 <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      enable0 <= access.valid && !access.address[9];
      enable1 <= access.valid && access.address[9];
      write_enable <= access.valid && !access.read;
      read_enable <= access.valid && access.read;
    end
  end

  always_ff @(posedge clk) begin
    if (access.valid) begin
      macro_address <= access.address[8:0];
      macro_write_data <= access.data;
    end
  end

  sram_1p_512x32 u_table0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .shift_hold         (scan_en),
    .enable             (enable0),
    .write              (write_enable),
    .read               (read_enable),
    .address            (macro_address),
    .write_data         (macro_write_data),
    .read_data          (macro_data0),
    .bist_enable        (bist_enable[0]),
    .bist_memory_enable (bist_memory_enable[0]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    ({32{bist_pattern}})
  );

  sram_1p_512x32 u_table1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .shift_hold         (scan_en),
    .enable             (enable1),
    .write              (write_enable),
    .read               (read_enable),
    .address            (macro_address),
    .write_data         (macro_write_data),
    .read_data          (macro_data1),
    .bist_enable        (bist_enable[1]),
    .bist_memory_enable (bist_memory_enable[1]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    ({32{bist_pattern}})
  );

  // Access pipeline beside the macros. The last stage selects the read
  // data that an adaptation write merges, so it takes the table reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a <= '0;
      stage_b <= '0;
    end else begin
      stage_a <= access;
      stage_b <= stage_a;
    end
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      stage_c <= '0;
    end else begin
      stage_c <= stage_b;
    end
  end

  // Read capture, straight from the macro pins. The gates are also open
  // during reset, so that the capture is reset even where a simulation starts
  // with the reset already asserted.
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      capture0 <= 1'b0;
      capture1 <= 1'b0;
    end else begin
      capture0 <= (enable0 && read_enable) || bist_capture[0];
      capture1 <= (enable1 && read_enable) || bist_capture[1];
    end
  end

  clock_gate u_capture_gate0 (
    .clk         (clk),
    .enable      (capture0 || !table_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk0)
  );

  clock_gate u_capture_gate1 (
    .clk         (clk),
    .enable      (capture1 || !table_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk1)
  );

  always_ff @(posedge capture_clk0 or negedge table_rst_n) begin
    if (!table_rst_n) begin
      table0_data <= '0;
    end else begin
      table0_data <= macro_data0;
    end
  end

  always_ff @(posedge capture_clk1 or negedge table_rst_n) begin
    if (!table_rst_n) begin
      table1_data <= '0;
    end else begin
      table1_data <= macro_data1;
    end
  end

  assign read_data = stage_c.address[9] ? table1_data : table0_data;

  // Coefficient bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= '0;
      coef_channel <= '0;
      coef_data <= '0;
      reload_done <= 1'b0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        coef_write[k] <= stage_c.valid && stage_c.send && slices_powered && stage_c.address[9:8] == 2'(k);
      end
      if (stage_c.valid && stage_c.send) begin
        coef_channel <= stage_c.address[7:0];
        coef_data <= stage_c.read ? read_data : stage_c.data;
      end
      reload_done <= stage_c.valid && stage_c.reload_last;
    end
  end

endmodule
