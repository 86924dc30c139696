// Adaptation engine. Each cross word that the stream reads starts one
// read-modify-write of the slice's gain word in the master table: a read
// one cycle later and a write three cycles after the read. Words arrive on
// even cycles only, so reads and writes of successive channels interleave
// and the table does nothing else until the pass pauses.
module top_adaptation
  import radiometer_pkg::*;
(
  input  logic                    clk,
  input  logic                    table_rst_n,

  // Cross word beside the stream's read capture
  input  logic                    word_valid,
  input  logic                    word_imaginary,
  input  logic [1:0]              word_slice,
  input  logic [CHANNEL_BITS-1:0] word_channel,
  input  logic [4:0]              word_shift,
  input  logic [SUM_BITS-1:0]     cross_real,
  input  logic [SUM_BITS-1:0]     cross_imaginary,
  input  logic                    difference_negative,

  // Master table
  output logic                    table_read,
  output logic                    table_write,
  output logic                    table_hold,
  output logic [9:0]              table_read_address,
  output logic [9:0]              table_write_address,
  output logic [31:0]             table_write_data,
  input  logic [31:0]             table_read_data
);

  localparam int TERM_BITS = 17;
  localparam logic signed [SUM_BITS:0] TERM_MAX = 33'sd65535;
  localparam logic signed [SUM_BITS:0] TERM_MIN = -33'sd65536;
  localparam logic signed [TERM_BITS:0] GAIN_MAX = 18'sd32767;
  localparam logic signed [TERM_BITS:0] GAIN_MIN = -18'sd32768;

  typedef struct packed {
    logic                    valid;
    logic                    imaginary;
    logic                    subtract;
    logic [4:0]              shift;
    logic [9:0]              address;
    logic [SUM_BITS-1:0]     cross_word;
  } word_t;

  typedef struct packed {
    logic                    valid;
    logic                    imaginary;
    logic [9:0]              address;
    logic [TERM_BITS-1:0]    term;
  } update_t;

  word_t        update1;
  update_t      update_next;
  update_t      update2;
  update_t      update3;
  logic signed [SUM_BITS-1:0] cross_word;
  logic signed [SUM_BITS-1:0] shifted;
  logic signed [SUM_BITS:0]   extended;
  logic signed [SUM_BITS:0]   signed_term;
  logic signed [TERM_BITS-1:0] term;
  logic signed [GAIN_BITS-1:0] old_part;
  logic signed [TERM_BITS:0]   sum;
  logic signed [GAIN_BITS-1:0] new_part;

  // Word capture. The real part moves with the cross real sum, the
  // imaginary part against the cross imaginary sum when the difference is
  // positive or zero. Every stage forms table accesses, so each takes the
  // table reset, which changes nothing between clock edges.
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      update1 <= '0;
    end else begin
      update1.valid <= word_valid;
      update1.imaginary <= word_imaginary;
      update1.subtract <= word_imaginary && !difference_negative;
      update1.shift <= word_shift;
      update1.address <= {word_slice, word_channel};
      update1.cross_word <= word_imaginary ? cross_imaginary : cross_real;
    end
  end

  // Step, clipped to 17 bits because any step beyond 2^16 saturates the gain
  // anyway
  assign cross_word = update1.cross_word;
  assign shifted = cross_word >>> update1.shift;
  assign extended = {shifted[SUM_BITS-1], shifted};
  assign signed_term = update1.subtract ? -extended : extended;

  always_comb begin
    if (signed_term > TERM_MAX) begin
      update_next.term = TERM_MAX[TERM_BITS-1:0];
    end else if (signed_term < TERM_MIN) begin
      update_next.term = TERM_MIN[TERM_BITS-1:0];
    end else begin
      update_next.term = signed_term[TERM_BITS-1:0];
    end
  end

  assign update_next.valid = update1.valid;
  assign update_next.imaginary = update1.imaginary;
  assign update_next.address = update1.address;

  // Read one cycle after the word, write three cycles after the read
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      update2 <= '0;
      update3 <= '0;
    end else begin
      update2 <= update_next;
      update3 <= update2;
    end
  end

  assign table_read = word_valid;
  assign table_read_address = {word_slice, word_channel};
  assign table_hold = update1.valid || update2.valid || update3.valid;

  // Saturating update of one half of the gain word
  assign old_part = update3.imaginary ? table_read_data[15:0] : table_read_data[31:16];
  assign term = update3.term;
  assign sum = {{2{old_part[GAIN_BITS-1]}}, old_part} + {term[TERM_BITS-1], term};

  always_comb begin
    if (sum > GAIN_MAX) begin
      new_part = GAIN_MAX[GAIN_BITS-1:0];
    end else if (sum < GAIN_MIN) begin
      new_part = GAIN_MIN[GAIN_BITS-1:0];
    end else begin
      new_part = sum[GAIN_BITS-1:0];
    end
  end

  assign table_write = update3.valid;
  assign table_write_address = update3.address;
  assign table_write_data = update3.imaginary ? {table_read_data[31:16], new_part} : {new_part, table_read_data[15:0]};

endmodule
