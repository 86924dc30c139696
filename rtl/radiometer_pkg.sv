// Radiometer back end: shared sizes, formats and register map
package radiometer_pkg;

  // Beat format
  parameter int SAMPLES_PER_BEAT = 2;
  localparam int SAMPLE_BITS = 6;
  localparam int LANE_BITS = 4 * SAMPLE_BITS;
  localparam int BEAT_BITS = 48;
  localparam int CHANNELS = 256;
  localparam int CHANNEL_BITS = 8;

  // Gain word {real, imaginary}, two's complement with 14 fraction bits
  localparam int GAIN_BITS = 16;
  localparam int GAIN_FRACTION_BITS = 14;

  // Accumulators and dump bus
  localparam int SUM_BITS = 32;
  localparam int DUMP_BITS = 96;
  localparam int STATISTICS_BITS = 64;

  // Slice count and scan chains
  localparam int SLICES = 4;
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SMP_SCAN_CHAINS = 4;
  localparam int TOP_REG_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SMP_SCAN_CHAINS + TOP_REG_SCAN_CHAINS;

  // Register map, word addresses on reg_addr
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_INTEGRATION = 8'h03;
  localparam logic [7:0] REG_PHASE_0 = 8'h04;
  localparam logic [7:0] REG_PHASE_1 = 8'h05;
  localparam logic [7:0] REG_PHASE_2 = 8'h06;
  localparam logic [7:0] REG_PHASE_3 = 8'h07;
  localparam logic [7:0] REG_SWITCHING = 8'h08;
  localparam logic [7:0] REG_ADAPTATION = 8'h09;
  localparam logic [7:0] REG_DUMPS_SENT = 8'h0A;
  localparam logic [7:0] REG_DUMPS_DROPPED = 8'h0B;
  localparam logic [7:0] REG_DUMPS_ABORTED = 8'h0C;
  localparam logic [7:0] REG_BIST_STATUS = 8'h0D;
  localparam logic [7:0] REG_TABLE_ADDRESS = 8'h10;
  localparam logic [7:0] REG_TABLE_DATA = 8'h11;

  localparam logic [31:0] DESIGN_ID = 32'h5244_4231;

  // Stream packet
  localparam logic [7:0] HEADER_SYNC = 8'hA5;
  localparam int PACKET_WORDS = 1 + 4 * CHANNELS + 3;

endpackage
