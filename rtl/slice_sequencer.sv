// Front of the slice: registers the pins, counts sweeps and pairs, and gives
// every beat its accumulation attributes. At each pair start it latches the
// phase state and blank flag, samples accumulate_enable and decides whether the
// pair accumulates, dumps or restarts silently. It also clears the accumulator
// RAMs after reset and after every BIST run.
module slice_sequencer
  import radiometer_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // Sample and control pins
  input  logic [BEAT_BITS-1:0]    sample_data,
  input  logic [CHANNEL_BITS-1:0] sample_channel,
  input  logic                    sample_sweep,
  input  logic                    sample_valid,
  input  logic                    accumulate_enable,
  input  logic [15:0]             integration_sweeps,
  input  logic [15:0]             integration_phase,
  input  logic                    phase_state,
  input  logic                    phase_blank,
  input  logic                    bist_hold,

  // Beat in the input register
  output logic [BEAT_BITS-1:0]    beat_data,
  output logic [CHANNEL_BITS-1:0] beat_channel,
  output logic                    beat_accumulate,

  // Attributes of the same beat one cycle later
  output logic                    accumulate_q,
  output logic                    dump_q,
  output logic                    odd_q,
  output logic                    sign_q,
  output logic                    blank_q,
  output logic                    restart_sum_q,
  output logic                    restart_cross_q,
  output logic                    statistics_capture_q,
  output logic                    statistics_restart_q,
  output logic [1:0]              clips_first_q,
  output logic [1:0]              clips_second_q,
  output logic [CHANNEL_BITS-1:0] channel_q,
  output logic                    pair_start,

  // Accumulator clearing
  output logic                    clear_enable,
  output logic [8:0]              clear_address
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_ACCUMULATE,
    MODE_SILENT,
    MODE_DUMP
  } mode_t;

  // Input registers
  logic        beat_sweep;
  logic        beat_valid;
  logic        enable_q;
  logic        phase_state_q;
  logic        phase_blank_q;
  logic [15:0] sweeps_q;
  logic [15:0] phase_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      beat_valid <= sample_valid;
      enable_q <= accumulate_enable;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= sample_data;
    beat_channel <= sample_channel;
    beat_sweep <= sample_sweep;
    phase_state_q <= phase_state;
    phase_blank_q <= phase_blank;
    sweeps_q <= integration_sweeps;
    phase_q <= integration_phase;
  end

  // Sweep and pair counting
  logic        started;
  logic        odd;
  logic [15:0] pair_count;
  mode_t       mode;
  logic        pair_sign;
  logic        pair_blank;

  logic        accepted;
  logic        marker;
  logic        pair_start_now;
  logic        beat_odd;
  logic [16:0] count_plus_one;
  logic [15:0] pair_count_next;
  logic        at_phase;
  logic        enable_ok;
  mode_t       mode_next;
  mode_t       beat_mode;
  logic        beat_restarting;

  assign accepted = beat_valid && (started || beat_sweep);
  assign marker = accepted && beat_sweep;
  assign pair_start_now = marker && (!started || odd);
  assign beat_odd = marker ? (started && !odd) : odd;

  // A length of 0 acts as 1
  assign count_plus_one = {1'b0, pair_count} + 17'd1;
  assign pair_count_next = (!started || count_plus_one >= {1'b0, sweeps_q}) ? 16'd0 : count_plus_one[15:0];
  assign at_phase = pair_count_next == phase_q;

  assign enable_ok = enable_q && !clear_enable && !bist_hold;

  always_comb begin
    if (mode != MODE_IDLE) begin
      if (!enable_ok) begin
        mode_next = MODE_IDLE;
      end else if (at_phase) begin
        mode_next = MODE_DUMP;
      end else begin
        mode_next = MODE_ACCUMULATE;
      end
    end else if (enable_ok && at_phase) begin
      mode_next = MODE_SILENT;
    end else begin
      mode_next = MODE_IDLE;
    end
  end

  always_comb begin
    if (bist_hold) begin
      beat_mode = MODE_IDLE;
    end else if (pair_start_now) begin
      beat_mode = mode_next;
    end else begin
      beat_mode = mode;
    end
  end

  assign beat_restarting = beat_mode == MODE_SILENT || beat_mode == MODE_DUMP;
  assign beat_accumulate = accepted && beat_mode != MODE_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      odd <= 1'b0;
      pair_count <= '0;
      mode <= MODE_IDLE;
      pair_sign <= 1'b0;
      pair_blank <= 1'b0;
      pair_start <= 1'b0;
    end else begin
      if (marker) begin
        started <= 1'b1;
        odd <= beat_odd;
      end
      if (pair_start_now) begin
        pair_count <= pair_count_next;
        pair_sign <= phase_state_q;
        pair_blank <= phase_blank_q;
      end
      if (bist_hold) begin
        mode <= MODE_IDLE;
      end else if (pair_start_now) begin
        mode <= mode_next;
      end
      pair_start <= pair_start_now;
    end
  end

  // Clipped samples of each hybrid output in this beat
  logic [1:0] clips_first;
  logic [1:0] clips_second;

  always_comb begin
    clips_first = '0;
    clips_second = '0;
    for (int lane = 0; lane < SAMPLES_PER_BEAT; lane++) begin
      if (clipped(beat_data[LANE_BITS*lane +: SAMPLE_BITS])
          || clipped(beat_data[LANE_BITS*lane + SAMPLE_BITS +: SAMPLE_BITS])) begin
        clips_first = clips_first + 2'd1;
      end
      if (clipped(beat_data[LANE_BITS*lane + 2*SAMPLE_BITS +: SAMPLE_BITS])
          || clipped(beat_data[LANE_BITS*lane + 3*SAMPLE_BITS +: SAMPLE_BITS])) begin
        clips_second = clips_second + 2'd1;
      end
    end
  end

  function automatic logic clipped(input logic [SAMPLE_BITS-1:0] sample);
    return sample == {1'b1, {(SAMPLE_BITS - 1){1'b0}}} || sample == {1'b0, {(SAMPLE_BITS - 1){1'b1}}};
  endfunction

  // Beat attributes
  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_q <= 1'b0;
      dump_q <= 1'b0;
      restart_sum_q <= 1'b0;
      restart_cross_q <= 1'b0;
      statistics_capture_q <= 1'b0;
      statistics_restart_q <= 1'b0;
    end else begin
      accumulate_q <= beat_accumulate;
      dump_q <= accepted && beat_mode == MODE_DUMP;
      restart_sum_q <= accepted && beat_restarting && !beat_odd;
      restart_cross_q <= accepted && beat_restarting;
      statistics_capture_q <= pair_start_now && beat_mode == MODE_DUMP;
      statistics_restart_q <= pair_start_now && beat_restarting;
    end
  end

  always_ff @(posedge clk) begin
    odd_q <= beat_odd;
    sign_q <= pair_start_now ? phase_state_q : pair_sign;
    blank_q <= pair_start_now ? phase_blank_q : pair_blank;
    clips_first_q <= clips_first;
    clips_second_q <= clips_second;
    channel_q <= beat_channel;
  end

  // Clearing, restarted when a BIST run lets go of the RAMs
  logic hold_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_enable <= 1'b1;
      clear_address <= '0;
      hold_previous <= 1'b0;
    end else begin
      hold_previous <= bist_hold;
      if (hold_previous && !bist_hold) begin
        clear_enable <= 1'b1;
        clear_address <= '0;
      end else if (clear_enable) begin
        clear_enable <= clear_address != '1;
        clear_address <= clear_address + 9'd1;
      end
    end
  end

endmodule
