// Power sequencer of the slices. It runs the four-phase handshake with the
// regulator, drives the clamp register, slice_reset, accumulate_enable and
// bist_start, and starts the coefficient reload. Commands wait as pending
// until the sequence reaches OFF or ON.
module top_power_sequencer
  import radiometer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Regulator
  input  logic        power_good,
  output logic        power_request,

  // Commands
  input  logic        power_up_command,
  input  logic        power_down_command,
  input  logic        slice_bist_command,

  // Activity
  input  logic        dump_beat,
  input  logic        collection_running,
  input  logic        top_bist_running,
  output logic        reload_start,
  input  logic        reload_done,

  // Slices
  output logic        clamp_open,
  output logic        slice_reset,
  output logic        accumulate_enable,
  output logic        bist_start,
  input  logic [SLICES-1:0] bist_done,
  input  logic [SLICES-1:0] bist_fail,

  // Status
  output logic [3:0]  power_state,
  output logic [1:0]  pending_command,
  output logic        power_good_sync,
  output logic        slices_on,
  output logic        slices_off,
  output logic        slice_bist_running,
  output logic [SLICES-1:0] slice_bist_failed,
  output logic        slice_bist_complete
);

  typedef enum logic [3:0] {
    WAIT_OFF    = 4'd0,
    OFF         = 4'd1,
    REQUEST     = 4'd2,
    RESET       = 4'd3,
    RELOAD      = 4'd4,
    ON          = 4'd5,
    DRAIN       = 4'd6,
    CLAMP       = 4'd7,
    SLICE_RESET = 4'd8,
    RELEASE     = 4'd9,
    BIST_DRAIN  = 4'd10,
    BIST        = 4'd11
  } state_t;

  localparam logic [1:0] PENDING_NONE = 2'd0;
  localparam logic [1:0] PENDING_UP = 2'd1;
  localparam logic [1:0] PENDING_DOWN = 2'd2;

  state_t state;
  state_t next_state;
  logic [5:0]  reset_count;
  logic [10:0] quiet_count;
  logic        quiet;
  logic [4:0]  drain_count;
  logic        drained;
  logic        pending_taken;
  logic [SLICES-1:0] bist_seen_low;
  logic        bist_finished;
  logic        hold_rst_n;
  logic        clamp_next;
  logic        request_next;

  // The synchronizer resets to high, so that WAIT_OFF sees a real low
  // power_good and not its own reset value.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_power_good_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (power_good),
    .sync_out (power_good_sync)
  );

  // Quiet time since the last dump beat of any slice
  assign quiet = quiet_count[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (dump_beat) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 11'd1;
    end
  end

  // A pair that a slice took just before accumulate_enable fell sends its
  // first dump beat 14 cycles later, so a drain lasts at least 32 cycles
  // before it trusts the quiet count.
  assign drained = drain_count == 5'd31 && quiet && !collection_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (state != DRAIN && state != BIST_DRAIN) begin
      drain_count <= '0;
    end else if (drain_count != 5'd31) begin
      drain_count <= drain_count + 5'd1;
    end
  end

  // Slice BIST completion
  assign bist_finished = (&bist_seen_low) && (&bist_done);

  // State transitions
  always_comb begin
    next_state = state;
    pending_taken = 1'b0;
    case (state)
      WAIT_OFF: begin
        if (!power_good_sync) begin
          next_state = OFF;
        end
      end
      OFF: begin
        if (pending_command == PENDING_DOWN) begin
          pending_taken = 1'b1;
        end else if (pending_command == PENDING_UP && !top_bist_running) begin
          pending_taken = 1'b1;
          next_state = REQUEST;
        end
      end
      REQUEST: begin
        if (power_good_sync) begin
          next_state = RESET;
        end
      end
      RESET: begin
        if (reset_count == 6'd63) begin
          next_state = RELOAD;
        end
      end
      RELOAD: begin
        if (reload_done) begin
          next_state = ON;
        end
      end
      ON: begin
        if (pending_command == PENDING_DOWN) begin
          pending_taken = 1'b1;
          next_state = DRAIN;
        end else if (pending_command == PENDING_UP) begin
          pending_taken = 1'b1;
        end else if (slice_bist_command) begin
          next_state = BIST_DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          next_state = CLAMP;
        end
      end
      CLAMP: next_state = SLICE_RESET;
      SLICE_RESET: next_state = RELEASE;
      RELEASE: begin
        if (!power_good_sync) begin
          next_state = OFF;
        end
      end
      BIST_DRAIN: begin
        if (drained) begin
          next_state = BIST;
        end
      end
      BIST: begin
        if (bist_finished) begin
          next_state = RELOAD;
        end
      end
      default: next_state = WAIT_OFF;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_OFF;
      pending_command <= PENDING_NONE;
      reset_count <= '0;
      slice_reset <= 1'b1;
      accumulate_enable <= 1'b0;
      bist_start <= 1'b0;
      reload_start <= 1'b0;
      bist_seen_low <= '0;
      slice_bist_failed <= '0;
      slice_bist_complete <= 1'b0;
    end else begin
      state <= next_state;

      // A later command replaces the pending one
      if (power_down_command) begin
        pending_command <= PENDING_DOWN;
      end else if (power_up_command) begin
        pending_command <= PENDING_UP;
      end else if (pending_taken) begin
        pending_command <= PENDING_NONE;
      end

      if (state == RESET) begin
        reset_count <= reset_count + 6'd1;
      end else begin
        reset_count <= '0;
      end

      slice_reset <= next_state == WAIT_OFF
                  || next_state == OFF
                  || next_state == REQUEST
                  || next_state == RESET
                  || next_state == SLICE_RESET
                  || next_state == RELEASE;
      accumulate_enable <= next_state == ON;
      bist_start <= next_state == BIST && state != BIST;
      reload_start <= next_state == RELOAD && state != RELOAD;

      if (state != BIST) begin
        bist_seen_low <= '0;
      end else begin
        bist_seen_low <= bist_seen_low | ~bist_done;
      end

      if (next_state == BIST_DRAIN && state != BIST_DRAIN) begin
        slice_bist_complete <= 1'b0;
      end else if (state == BIST && bist_finished) begin
        slice_bist_complete <= 1'b1;
        slice_bist_failed <= bist_fail;
      end
    end
  end

  // Clamp and regulator registers. They are kept out of scan and hold while
  // test_mode is high, so their reset is masked in test mode as well.
  assign hold_rst_n = rst_n || test_mode;

  assign clamp_next = next_state == RELOAD
                   || next_state == ON
                   || next_state == DRAIN
                   || next_state == BIST_DRAIN
                   || next_state == BIST;

  assign request_next = next_state != WAIT_OFF
                     && next_state != OFF
                     && next_state != RELEASE;

  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      clamp_open <= 1'b0;
      power_request <= 1'b0;
    end else if (!test_mode) begin
      clamp_open <= clamp_next;
      power_request <= request_next;
    end
  end

  // Status
  assign power_state = state;
  assign slices_on = state == ON;
  assign slices_off = state == WAIT_OFF || state == OFF;
  assign slice_bist_running = state == BIST_DRAIN || state == BIST;

endmodule
