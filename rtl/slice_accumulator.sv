// One read-modify-write accumulator on a two-port RAM, read on port A and
// written on port B. A beat's read is issued three cycles before its write, so
// the add stage takes the newest of the three writes still ahead of the RAM
// (bypass) in place of the read data. The beat three ahead writes in the same
// cycle as the read, so that read is not issued at all.
module slice_accumulator
  import radiometer_pkg::*;
#(
  parameter int ADDRESS_BITS = 8,
  parameter int PRODUCT_BITS = 20,
  parameter bit UNSIGNED_SUM = 1'b0
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           hold,

  // Read request, one cycle before the read
  input  logic                           read_valid,
  input  logic [ADDRESS_BITS-1:0]        read_address,

  // Add stage, three cycles after the request
  input  logic signed [PRODUCT_BITS-1:0] product,
  input  logic                           restart,
  output logic [SUM_BITS-1:0]            old_sum,

  // Clearing through port B
  input  logic                           clear_enable,
  input  logic [ADDRESS_BITS-1:0]        clear_address,

  // Memory BIST
  input  logic                           bist_enable,
  input  logic                           bist_read_enable,
  input  logic                           bist_write_enable,
  input  logic [ADDRESS_BITS-1:0]        bist_address,
  input  logic [SUM_BITS-1:0]            bist_write_data,
  output logic [SUM_BITS-1:0]            read_data_q
);

  logic [SUM_BITS-1:0]     read_data;

  logic                    read_enable_q;
  logic [ADDRESS_BITS-1:0] read_address_q;
  logic                    valid_r9;
  logic                    valid_r10;
  logic                    valid_r11;
  logic [ADDRESS_BITS-1:0] address_r10;
  logic [ADDRESS_BITS-1:0] address_r11;

  logic                    write_enable_q;
  logic [ADDRESS_BITS-1:0] write_address_q;
  logic [SUM_BITS-1:0]     write_data_q;
  logic                    history_valid_r13;
  logic [ADDRESS_BITS-1:0] history_address_r13;
  logic [SUM_BITS-1:0]     history_data_r13;
  logic [SUM_BITS-1:0]     history_data_r14;

  logic                    hit_r12;
  logic                    hit_r13;
  logic                    hit_r14;

  logic                    write_enable_next;
  logic [ADDRESS_BITS-1:0] write_address_next;
  logic [SUM_BITS-1:0]     write_data_next;
  logic                    read_enable_next;
  logic [SUM_BITS-1:0]     new_sum;

  // Port B request for the next cycle
  assign write_enable_next = (valid_r11 || clear_enable) && !hold;
  assign write_address_next = clear_enable ? clear_address : address_r11;
  assign write_data_next = clear_enable ? '0 : new_sum;

  // A read that meets the write of its address is dropped; the bypass covers it
  assign read_enable_next = read_valid && !hold
                            && !(write_enable_next && write_address_next == read_address);

  // Port A, request and read pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable_q <= 1'b0;
      valid_r9 <= 1'b0;
      valid_r10 <= 1'b0;
      valid_r11 <= 1'b0;
    end else begin
      read_enable_q <= read_enable_next;
      valid_r9 <= read_valid;
      valid_r10 <= valid_r9;
      valid_r11 <= valid_r10;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    address_r10 <= read_address_q;
    address_r11 <= address_r10;
    read_data_q <= read_data;
  end

  // Port B and the writes still ahead of the RAM
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable_q <= 1'b0;
      history_valid_r13 <= 1'b0;
    end else begin
      write_enable_q <= write_enable_next;
      history_valid_r13 <= write_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_address_next;
    write_data_q <= write_data_next;
    history_address_r13 <= write_address_q;
    history_data_r13 <= write_data_q;
    history_data_r14 <= history_data_r13;
  end

  // Bypass selection, one cycle ahead of the add stage
  logic match_r12;
  logic match_r13;
  logic match_r14;
  logic hit_ram;

  assign match_r12 = write_enable_next && write_address_next == address_r10;
  assign match_r13 = write_enable_q && write_address_q == address_r10;
  assign match_r14 = history_valid_r13 && history_address_r13 == address_r10;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_r12 <= 1'b0;
      hit_r13 <= 1'b0;
      hit_r14 <= 1'b0;
      hit_ram <= 1'b0;
    end else begin
      hit_r12 <= match_r12;
      hit_r13 <= match_r13 && !match_r12;
      hit_r14 <= match_r14 && !match_r13 && !match_r12;
      hit_ram <= !(match_r14 || match_r13 || match_r12);
    end
  end

  // One-hot selection, the newest write first
  assign old_sum = ({SUM_BITS{hit_r12}} & write_data_q)
                   | ({SUM_BITS{hit_r13}} & history_data_r13)
                   | ({SUM_BITS{hit_r14}} & history_data_r14)
                   | ({SUM_BITS{hit_ram}} & read_data_q);

  // Saturating add, or the product alone when a dump restarts the sum
  logic [SUM_BITS:0]   extended_product;
  logic [SUM_BITS:0]   full_sum;
  logic [SUM_BITS-1:0] saturated_sum;

  assign extended_product = {{(SUM_BITS + 1 - PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};

  if (UNSIGNED_SUM) begin : g_unsigned
    assign full_sum = {1'b0, old_sum} + extended_product;
    assign saturated_sum = full_sum[SUM_BITS] ? '1 : full_sum[SUM_BITS-1:0];
  end else begin : g_signed
    assign full_sum = {old_sum[SUM_BITS-1], old_sum} + extended_product;
    always_comb begin
      if (full_sum[SUM_BITS] != full_sum[SUM_BITS-1]) begin
        saturated_sum = {full_sum[SUM_BITS], {(SUM_BITS - 1){!full_sum[SUM_BITS]}}};
      end else begin
        saturated_sum = full_sum[SUM_BITS-1:0];
      end
    end
  end

  assign new_sum = restart ? extended_product[SUM_BITS-1:0] : saturated_sum;

  // RAM
  if (ADDRESS_BITS == 9) begin : g_512
    sram_2p_512x32 u_ram (
      .clk               (clk),
      .reset             (reset),
      .read_enable       (read_enable_q),
      .read_address      (read_address_q),
      .read_data         (read_data),
      .write_enable      (write_enable_q),
      .write_address     (write_address_q),
      .write_data        (write_data_q),
      .bist_enable       (bist_enable),
      .bist_read_enable  (bist_read_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_write_data   (bist_write_data)
    );
  end else begin : g_256
    sram_2p_256x32 u_ram (
      .clk               (clk),
      .reset             (reset),
      .read_enable       (read_enable_q),
      .read_address      (read_address_q),
      .read_data         (read_data),
      .write_enable      (write_enable_q),
      .write_address     (write_address_q),
      .write_data        (write_data_q),
      .bist_enable       (bist_enable),
      .bist_read_enable  (bist_read_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_write_data   (bist_write_data)
    );
  end

endmodule
