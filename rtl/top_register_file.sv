// Register file on smp_clk. Every access except TABLE_DATA completes in the
// cycle it is presented; TABLE_DATA waits for the master table. The
// configuration bank is written rarely and sits behind its own clock gate.
module top_register_file
  import radiometer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        scan_en,

  // Access from the register port
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,

  // Configuration
  output logic [15:0] integration_sweeps,
  output logic [SLICES-1:0][15:0] integration_phase,
  output logic [15:0] switching_pairs,
  output logic [4:0]  adaptation_shift,
  output logic        adaptation_enable,

  // Commands, one cycle each
  output logic        power_up_command,
  output logic        power_down_command,
  output logic        slice_bist_command,
  output logic        top_bist_command,

  // Status
  input  logic [3:0]  power_state,
  input  logic        clamps_open,
  input  logic        accumulate_enable,
  input  logic        power_good_sync,
  input  logic [1:0]  pending_command,
  input  logic        slices_on,
  input  logic        slices_off,
  input  logic        table_written,
  input  logic        buffer_busy,
  input  logic        slice_bist_running,
  input  logic        top_bist_running,
  input  logic [SLICES-1:0] slice_bist_failed,
  input  logic        slice_bist_complete,
  input  logic        top_bist_failed,
  input  logic        top_bist_complete,

  // Counter events
  input  logic        packet_sent,
  input  logic [2:0]  dumps_dropped_now,
  input  logic        dump_aborted,

  // Master table access
  output logic        table_request,
  output logic        table_write,
  output logic [9:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data
);

  localparam logic [1:0] PENDING_DOWN = 2'd2;

  logic        table_access;
  logic        register_write;
  logic        config_write;
  logic        config_clk;
  logic        command_write;
  logic        slice_bist_allowed;
  logic        top_bist_allowed;
  logic        bist_refused;
  logic        bist_status_refused;
  logic [31:0] dumps_sent;
  logic [31:0] dumps_dropped;
  logic [31:0] dumps_aborted;
  logic [32:0] dropped_sum;
  logic [31:0] status_word;
  logic [31:0] bist_status_word;
  logic [31:0] read_mux;

  // Access decode
  assign table_access = access_address == REG_TABLE_DATA;
  assign access_done = access_valid && (!table_access || table_done);
  assign register_write = access_valid && access_write && !table_access;
  assign command_write = register_write && access_address == REG_COMMAND;

  assign config_write = register_write
                     && (access_address == REG_INTEGRATION
                      || access_address == REG_PHASE_0
                      || access_address == REG_PHASE_1
                      || access_address == REG_PHASE_2
                      || access_address == REG_PHASE_3
                      || access_address == REG_SWITCHING
                      || access_address == REG_ADAPTATION);

  // Configuration bank
  // The gate is also open during reset, so that the bank is reset even where
  // a simulation starts with the reset already asserted.
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      integration_sweeps <= 16'd16;
      integration_phase[0] <= 16'd0;
      integration_phase[1] <= 16'd4;
      integration_phase[2] <= 16'd8;
      integration_phase[3] <= 16'd12;
      switching_pairs <= 16'd0;
      adaptation_shift <= 5'd0;
      adaptation_enable <= 1'b0;
    end else begin
      case (access_address)
        REG_INTEGRATION: integration_sweeps <= access_write_data[15:0];
        REG_PHASE_0: integration_phase[0] <= access_write_data[15:0];
        REG_PHASE_1: integration_phase[1] <= access_write_data[15:0];
        REG_PHASE_2: integration_phase[2] <= access_write_data[15:0];
        REG_PHASE_3: integration_phase[3] <= access_write_data[15:0];
        REG_SWITCHING: switching_pairs <= access_write_data[15:0];
        REG_ADAPTATION: begin
          adaptation_shift <= access_write_data[4:0];
          adaptation_enable <= access_write_data[8];
        end
        default: ;
      endcase
    end
  end

  // TABLE_ADDRESS addresses the master table, so it takes the table reset,
  // and the clock gate, whose enable the other reset opens, stays out.
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      table_address <= '0;
    end else if (register_write && access_address == REG_TABLE_ADDRESS) begin
      table_address <= access_write_data[9:0];
    end
  end

  // Commands
  assign slice_bist_allowed = slices_on
                           && access_write_data[1:0] == 2'b00
                           && pending_command != PENDING_DOWN;
  assign top_bist_allowed = slices_off
                         && access_write_data[1:0] == 2'b00
                         && !table_written
                         && !buffer_busy
                         && !top_bist_running;
  assign bist_refused = (access_write_data[2] && !slice_bist_allowed)
                     || (access_write_data[3] && !top_bist_allowed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_up_command <= 1'b0;
      power_down_command <= 1'b0;
      slice_bist_command <= 1'b0;
      top_bist_command <= 1'b0;
    end else begin
      power_up_command <= command_write && access_write_data[0] && !access_write_data[1];
      power_down_command <= command_write && access_write_data[1];
      slice_bist_command <= command_write && access_write_data[2] && slice_bist_allowed;
      top_bist_command <= command_write && access_write_data[3] && top_bist_allowed;
    end
  end

  // Last BIST command refused
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_status_refused <= 1'b0;
    end else if (command_write && (access_write_data[2] || access_write_data[3])) begin
      bist_status_refused <= bist_refused;
    end
  end

  // Counters
  assign dropped_sum = {1'b0, dumps_dropped} + {30'd0, dumps_dropped_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dumps_sent <= '0;
      dumps_dropped <= '0;
      dumps_aborted <= '0;
    end else begin
      if (packet_sent) begin
        dumps_sent <= dumps_sent + 32'd1;
      end
      if (dropped_sum[32]) begin
        dumps_dropped <= '1;
      end else begin
        dumps_dropped <= dropped_sum[31:0];
      end
      if (dump_aborted && dumps_aborted != '1) begin
        dumps_aborted <= dumps_aborted + 32'd1;
      end
    end
  end

  // Master table access
  assign table_request = access_valid && table_access;
  assign table_write = access_write;
  assign table_write_data = access_write_data;

  // Read data
  assign status_word = {18'd0,
                        pending_command,
                        bist_status_refused,
                        top_bist_running,
                        slice_bist_running,
                        buffer_busy,
                        table_written,
                        power_good_sync,
                        accumulate_enable,
                        clamps_open,
                        power_state};

  assign bist_status_word = {22'd0,
                             top_bist_complete,
                             slice_bist_complete,
                             3'd0,
                             top_bist_failed,
                             slice_bist_failed};

  always_comb begin
    case (access_address)
      REG_ID: read_mux = DESIGN_ID;
      REG_STATUS: read_mux = status_word;
      REG_INTEGRATION: read_mux = {16'd0, integration_sweeps};
      REG_PHASE_0: read_mux = {16'd0, integration_phase[0]};
      REG_PHASE_1: read_mux = {16'd0, integration_phase[1]};
      REG_PHASE_2: read_mux = {16'd0, integration_phase[2]};
      REG_PHASE_3: read_mux = {16'd0, integration_phase[3]};
      REG_SWITCHING: read_mux = {16'd0, switching_pairs};
      REG_ADAPTATION: read_mux = {23'd0, adaptation_enable, 3'd0, adaptation_shift};
      REG_DUMPS_SENT: read_mux = dumps_sent;
      REG_DUMPS_DROPPED: read_mux = dumps_dropped;
      REG_DUMPS_ABORTED: read_mux = dumps_aborted;
      REG_BIST_STATUS: read_mux = bist_status_word;
      REG_TABLE_ADDRESS: read_mux = {22'd0, table_address};
      REG_TABLE_DATA: read_mux = table_read_data;
      default: read_mux = '0;
    endcase
  end

  assign access_read_data = access_write ? 32'd0 : read_mux;

endmodule
