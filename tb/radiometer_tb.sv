`timescale 1ns / 1ps

// Top-level testbench of the radiometer back end
module radiometer_tb;
  import radiometer_pkg::*;
  import radiometer_tb_pkg::*;

  localparam int SLICE_COUNT = 4;
  localparam realtime REG_PERIOD = 40.0;
  localparam realtime RESET_MINIMUM = 320.0;
  localparam int ACK_TIMEOUT = 400;
  localparam int WINDOW_BEFORE = 96;
  localparam int WINDOW_AFTER = 96;

  // Generated traffic kinds
  localparam int NOISE_FULL = 0;
  localparam int NOISE_RATIO = 1;
  localparam int NOISE_FIRST_SILENT = 2;
  localparam int NOISE_SECOND_SMALL = 3;
  localparam int NOISE_COLD_ANTENNA = 4;

  // Power states
  localparam int WAIT_OFF = 0;
  localparam int OFF = 1;
  localparam int REQUEST = 2;
  localparam int RELOAD = 4;
  localparam int ON = 5;
  localparam int RELEASE = 9;

  string   test_name = "workload";
  int      seed = 1;
  realtime smp_period = 8.695;
  realtime smp_high = 4.347;
  realtime smp_low = 4.348;
  bit      shift_clocks = 0;
  int      errors = 0;
  int      error_limit = 40;
  bit      finished = 0;
  bit      scan_garbage = 0;
  bit      reset_applied = 0;

  // Clocks

  logic smp_clk = 0;
  logic reg_clk = 0;
  longint cycle = 0;
  longint reg_cycle = 0;

  initial begin
    #1.3;
    forever begin
      if (shift_clocks) begin
        #20.0 smp_clk = 1;
        #20.0 smp_clk = 0;
      end else begin
        #(smp_low) smp_clk = 1;
        #(smp_high) smp_clk = 0;
      end
    end
  end

  initial begin
    #7.1;
    forever begin
      #(REG_PERIOD / 2) reg_clk = 1;
      #(REG_PERIOD / 2) reg_clk = 0;
    end
  end

  always @(posedge smp_clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // Ports

  logic        smp_rst_n = 1;
  logic        reg_rst_n = 1;
  logic [47:0] sample_data [SLICE_COUNT];
  logic [7:0]  sample_channel [SLICE_COUNT];
  logic        sample_sweep [SLICE_COUNT];
  logic        sample_valid [SLICE_COUNT];
  logic [31:0] axis_tdata;
  logic        axis_tvalid;
  logic        axis_tlast;
  logic        axis_tuser;
  logic        axis_tready = 1;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [7:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  phase_switch;
  logic        power_request;
  logic        power_good = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial
    for (int k = 0; k < SLICE_COUNT; k++) begin
      sample_data[k] = '0;
      sample_channel[k] = '0;
      sample_sweep[k] = 0;
      sample_valid[k] = 0;
    end

  radiometer_backend dut (
    .smp_clk         (smp_clk),
    .reg_clk         (reg_clk),
    .smp_rst_n       (smp_rst_n),
    .reg_rst_n       (reg_rst_n),
    .sample0_data    (sample_data[0]),
    .sample0_channel (sample_channel[0]),
    .sample0_sweep   (sample_sweep[0]),
    .sample0_valid   (sample_valid[0]),
    .sample1_data    (sample_data[1]),
    .sample1_channel (sample_channel[1]),
    .sample1_sweep   (sample_sweep[1]),
    .sample1_valid   (sample_valid[1]),
    .sample2_data    (sample_data[2]),
    .sample2_channel (sample_channel[2]),
    .sample2_sweep   (sample_sweep[2]),
    .sample2_valid   (sample_valid[2]),
    .sample3_data    (sample_data[3]),
    .sample3_channel (sample_channel[3]),
    .sample3_sweep   (sample_sweep[3]),
    .sample3_valid   (sample_valid[3]),
    .axis_tdata      (axis_tdata),
    .axis_tvalid     (axis_tvalid),
    .axis_tlast      (axis_tlast),
    .axis_tuser      (axis_tuser),
    .axis_tready     (axis_tready),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .phase_switch    (phase_switch),
    .power_request   (power_request),
    .power_good      (power_good),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Error reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors == error_limit) $display("ERROR further errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns: %s", $realtime, message);
  endfunction

  // Register shadows and master table model

  int          integration_pairs = 16;
  int          phase_of [SLICE_COUNT] = '{0, 4, 8, 12};
  int          switching = 0;
  bit          adaptation_on = 0;
  int          adaptation_mu = 0;
  int          table_address = 0;
  logic [31:0] table_word [1024];
  bit          table_known [1024];
  bit          slices_running = 0;
  bit          slices_off = 0;
  realtime     regulator_up_ns = 2000.0;
  realtime     regulator_down_ns = 2000.0;
  bit          rail_on = 0;
  slice_scoreboard scoreboard [SLICE_COUNT];

  initial begin
    for (int i = 0; i < 1024; i++) begin
      table_word[i] = '0;
      table_known[i] = 0;
    end
    for (int k = 0; k < SLICE_COUNT; k++) scoreboard[k] = new(k);
  end

  function automatic int length_pairs();
    return integration_pairs == 0 ? 1 : integration_pairs;
  endfunction

  // Register port driver
  // A single process runs the four-phase handshake for every access, in the
  // order the accesses were asked for, so the test and the background readers
  // never interleave on the port.

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
  } request_t;

  request_t    request_queue [$];
  int          requests_issued = 0;
  int          requests_done = 0;
  logic [31:0] response_data [256];
  longint      response_request_cycle [256];
  longint      response_ack_cycle [256];
  bit          port_busy = 0;
  bit          port_hold = 0;
  longint      last_request_cycle = 0;
  longint      last_ack_cycle = 0;
  event        request_added;
  event        request_completed;

  initial begin
    request_t request;
    int waited;
    forever begin
      while (request_queue.size() == 0 || port_hold) @(request_added or posedge reg_clk);
      port_busy = 1;
      request = request_queue.pop_front();
      reg_req <= 1;
      reg_write <= request.write;
      reg_addr <= request.address;
      reg_wdata <= request.data;
      @(posedge reg_clk);
      response_request_cycle[requests_done % 256] = cycle;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
        @(posedge reg_clk);
        waited++;
      end
      if (waited >= ACK_TIMEOUT)
        fail($sformatf("no reg_ack for %s of address 0x%02h", request.write ? "write" : "read", request.address));
      response_ack_cycle[requests_done % 256] = cycle;
      response_data[requests_done % 256] = reg_rdata;
      reg_req <= 0;
      @(posedge reg_clk);
      waited = 0;
      while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
        @(posedge reg_clk);
        waited++;
      end
      if (waited >= ACK_TIMEOUT) fail("reg_ack stays high after reg_req fell");
      requests_done++;
      port_busy = request_queue.size() > 0;
      -> request_completed;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int ticket;
    ticket = requests_issued++;
    port_busy = 1;
    request_queue.push_back('{write, address, data});
    -> request_added;
    while (requests_done <= ticket) @(request_completed);
    read_data = response_data[ticket % 256];
    last_request_cycle = response_request_cycle[ticket % 256];
    last_ack_cycle = response_ack_cycle[ticket % 256];
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
    case (address)
      REG_INTEGRATION: integration_pairs = data[15:0];
      REG_PHASE_0, REG_PHASE_1, REG_PHASE_2, REG_PHASE_3: phase_of[address - REG_PHASE_0] = data[15:0];
      REG_SWITCHING: switching = data[15:0];
      REG_ADAPTATION: begin
        adaptation_mu = data[4:0];
        adaptation_on = data[8];
      end
      REG_TABLE_ADDRESS: table_address = data[9:0];
      REG_TABLE_DATA: table_written(table_address, data);
      default: ;
    endcase
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
    reg_access(0, address, '0, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, address, value, expected, mask));
  endtask

  // A register write to the table reaches a running slice at a time the bench
  // knows only between the request and the acknowledge.
  function automatic void table_written(int index, logic [31:0] data);
    int k;
    int c;
    longint span;
    k = index / 256;
    c = index % 256;
    table_word[index] = data;
    table_known[index] = 1;
    if (!slices_running) return;
    span = last_ack_cycle - last_request_cycle;
    if (span < 120)
      scoreboard[k].gain_change(c, data, last_request_cycle, 8, int'(span) + WINDOW_AFTER);
    else
      scoreboard[k].gain_change_untimed(c, data, 1);
  endfunction

  task automatic table_write(int index, logic [31:0] data);
    reg_write_word(REG_TABLE_ADDRESS, index);
    reg_write_word(REG_TABLE_DATA, data);
  endtask

  task automatic table_check(int index, string what);
    logic [31:0] value;
    reg_write_word(REG_TABLE_ADDRESS, index);
    reg_read_word(REG_TABLE_DATA, value);
    if (table_known[index] && value !== table_word[index])
      fail($sformatf("%s: table word %0d (slice %0d channel %0d) reads 0x%08h, expected 0x%08h",
                     what, index, index / 256, index % 256, value, table_word[index]));
  endtask

  // The clamps close before power_request falls, so they are never open
  // while the regulator has cut VDD_SW
  task automatic read_status(output logic [31:0] status);
    reg_read_word(REG_STATUS, status);
    if (status[4] && !rail_on && !scan_garbage) fail($sformatf("STATUS 0x%08h: clamps open while VDD_SW is off", status));
  endtask

  // Regulator model
  // A four-phase partner: power_good follows power_request after a delay. It
  // flags a request that rises before the previous off cycle has finished.


  always @(power_request) begin
    if (power_request === 1'b1 && power_good)
      fail("power_request rose before power_good fell (regulator still in its off cycle)");
    if (power_request === 1'b0 && !power_good && smp_rst_n && reset_applied && !test_mode && !scan_garbage)
      fail("power_request fell before power_good rose");
    if ($isunknown(power_request) && smp_rst_n && reset_applied && !test_mode && !scan_garbage)
      fail("power_request is unknown");
  end

  initial begin
    forever begin
      @(posedge power_request);
      #(regulator_up_ns);
      if (power_request === 1'b1) begin
        rail_on = 1;
        power_good = 1;
        @(negedge power_request);
        #(regulator_down_ns / 2);
        rail_on = 0;
        #(regulator_down_ns / 2);
        power_good = 0;
      end
    end
  end

  // Sample drivers

  int          stream_mode [SLICE_COUNT] = '{0, 0, 0, 0};
  int          noise_kind [SLICE_COUNT] = '{NOISE_FULL, NOISE_FULL, NOISE_FULL, NOISE_FULL};
  int          gap_percent [SLICE_COUNT] = '{0, 0, 0, 0};
  int          sweep_position [SLICE_COUNT] = '{0, 0, 0, 0};
  int          last_channel [SLICE_COUNT] = '{0, 0, 0, 0};
  int          channel_order [SLICE_COUNT][CHANNELS];
  bit          stop_at_sweep_end [SLICE_COUNT] = '{0, 0, 0, 0};
  longint      beats_driven [SLICE_COUNT] = '{0, 0, 0, 0};
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state = random_state * 1664525 + 1013904223;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'((next_random() >> 8) % limit);
  endfunction

  function automatic logic [5:0] noise_sample();
    return next_random() >> 20;
  endfunction

  function automatic logic [5:0] scaled_sample(logic [5:0] value, int numerator, int denominator);
    int scaled;
    scaled = sample_value(value) * numerator;
    scaled = (scaled >= 0) ? (scaled + denominator / 2) / denominator : -((-scaled + denominator / 2) / denominator);
    if (scaled > 31) scaled = 31;
    if (scaled < -32) scaled = -32;
    return scaled[5:0];
  endfunction

  // Near-normal noise of unit variance, as a sum of four uniform values
  function automatic real normal_sample();
    real sum;
    sum = 0.0;
    repeat (4) sum += real'(next_random() >> 8) / 16777216.0 - 0.5;
    return sum * 1.7320508;
  endfunction

  function automatic logic [5:0] quantized(real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 31) rounded = 31;
    if (rounded < -32) rounded = -32;
    return rounded[5:0];
  endfunction

  // Receiver outputs with the antenna colder than the reference: antenna and
  // reference are independent noise of 2 and 14 a component, chain 1 is
  // 0.5 dB hotter and chain 2 is 10 degrees late, and the phase switch
  // inverts chain 2. The gain that nulls the cross product is 1.0593 at -10
  // degrees (0x42C4_F43A).
  function automatic logic [47:0] cold_antenna_beat(bit inverted);
    logic [47:0] beat;
    beat = '0;
    for (int lane = 0; lane < SAMPLES_PER_BEAT; lane++) begin
      real antenna_re, antenna_im, reference_re, reference_im;
      real sum_re, sum_im, difference_re, difference_im;
      antenna_re = 2.0 * normal_sample();
      antenna_im = 2.0 * normal_sample();
      reference_re = 14.0 * normal_sample();
      reference_im = 14.0 * normal_sample();
      sum_re = 1.0592537 * (antenna_re + reference_re) * 0.70710678;
      sum_im = 1.0592537 * (antenna_im + reference_im) * 0.70710678;
      difference_re = (antenna_re - reference_re) * 0.70710678;
      difference_im = (antenna_im - reference_im) * 0.70710678;
      if (inverted) begin
        difference_re = -difference_re;
        difference_im = -difference_im;
      end
      beat[24*lane +: 24] = {quantized(difference_re * 0.17364818 + difference_im * 0.98480775),
                             quantized(difference_re * 0.98480775 - difference_im * 0.17364818),
                             quantized(sum_im), quantized(sum_re)};
    end
    return beat;
  endfunction

  function automatic logic [47:0] noise_beat(int kind);
    logic [47:0] beat;
    beat = '0;
    for (int lane = 0; lane < SAMPLES_PER_BEAT; lane++) begin
      logic [5:0] h1_i, h1_q, h2_i, h2_q;
      h1_i = noise_sample();
      h1_q = noise_sample();
      h2_i = noise_sample();
      h2_q = noise_sample();
      case (kind)
        NOISE_RATIO: begin
          h2_i = scaled_sample(h1_i, 4, 5);
          h2_q = scaled_sample(h1_q, 4, 5);
        end
        NOISE_FIRST_SILENT: begin
          h1_i = 0;
          h1_q = 0;
        end
        NOISE_SECOND_SMALL: begin
          h2_i = scaled_sample(h1_i, 1, 8);
          h2_q = scaled_sample(h1_q, 1, 8);
        end
        default: ;
      endcase
      beat[24*lane +: 24] = {h2_q, h2_i, h1_q, h1_i};
    end
    return beat;
  endfunction

  function automatic void shuffle_sweep(int k);
    int first;
    for (int c = 0; c < CHANNELS; c++) channel_order[k][c] = c;
    for (int c = CHANNELS - 1; c > 0; c--) begin
      int j;
      int t;
      j = random_below(c + 1);
      t = channel_order[k][c];
      channel_order[k][c] = channel_order[k][j];
      channel_order[k][j] = t;
    end
    // Now and then repeat the previous sweep's last channel first, so one
    // channel arrives on consecutive beats across the sweep boundary.
    if (random_below(4) == 0) begin
      first = last_channel[k];
      for (int c = 0; c < CHANNELS; c++)
        if (channel_order[k][c] == first) begin
          channel_order[k][c] = channel_order[k][0];
          channel_order[k][0] = first;
        end
    end
  endfunction

  // Case playback
  logic [59:0] case_pool [65536];
  logic [31:0] case_blocks [4096];
  logic [15:0] case_schedule [SLICE_COUNT * 4096];
  int          schedule_index [SLICE_COUNT] = '{0, 0, 0, 0};
  int          block_offset [SLICE_COUNT] = '{0, 0, 0, 0};
  bit          schedule_done [SLICE_COUNT] = '{1, 1, 1, 1};

  // Phase-switch outputs are compared 64 beats into every pair
  bit          check_switches = 1;

  always @(posedge smp_clk) begin
    for (int k = 0; k < SLICE_COUNT; k++) begin
      bit          valid;
      bit          marker;
      int          channel;
      logic [47:0] data;

      valid = 0;
      marker = 0;
      channel = 0;
      data = '0;

      if (stream_mode[k] == 1) begin
        if (sweep_position[k] == 0 && stop_at_sweep_end[k] && scoreboard[k].sweep % 2 != 0) begin
          stream_mode[k] = 0;
        end else if (gap_percent[k] > 0 && sweep_position[k] != 0 && random_below(100) < gap_percent[k]) begin
          valid = 0;
          channel = random_below(256);
          data = noise_beat(NOISE_FULL);
        end else begin
          if (sweep_position[k] == 0) shuffle_sweep(k);
          valid = 1;
          marker = sweep_position[k] == 0;
          channel = channel_order[k][sweep_position[k]];
          if (noise_kind[k] == NOISE_COLD_ANTENNA)
            data = cold_antenna_beat(pair_state((marker ? scoreboard[k].sweep + 1 : scoreboard[k].sweep) / 2,
                                                switching));
          else
            data = noise_beat(noise_kind[k]);
          last_channel[k] = channel;
          sweep_position[k] = (sweep_position[k] + 1) % CHANNELS;
        end
      end else if (stream_mode[k] == 2 && !schedule_done[k]) begin
        logic [15:0] block;
        logic [31:0] descriptor;
        logic [59:0] line;
        block = case_schedule[k * 4096 + schedule_index[k]];
        descriptor = case_blocks[block];
        line = case_pool[descriptor[15:0] + block_offset[k]];
        valid = line[57];
        marker = line[56];
        channel = line[55:48];
        data = line[47:0];
        block_offset[k]++;
        if (block_offset[k] >= descriptor[31:16]) begin
          block_offset[k] = 0;
          schedule_index[k]++;
          if (case_schedule[k * 4096 + schedule_index[k]] == 16'hffff) schedule_done[k] = 1;
        end
      end

      sample_valid[k] <= valid;
      sample_sweep[k] <= marker;
      sample_channel[k] <= channel[7:0];
      sample_data[k] <= data;

      if (valid) begin
        int next_sweep;
        int pair;
        next_sweep = marker ? scoreboard[k].sweep + 1 : scoreboard[k].sweep;
        pair = next_sweep / 2;
        beats_driven[k]++;
        scoreboard[k].add_beat(cycle, $realtime, marker, channel, data,
                               pair_state(pair, switching), pair_blank(pair, switching));
        if (check_switches && slices_running && next_sweep >= 0 && next_sweep % 2 == 0
            && smp_rst_n && sweep_position[k] == 65
            && phase_switch[k] !== switch_level(pair, switching))
          fail($sformatf("phase_switch[%0d] is %b in pair %0d, expected %b", k, phase_switch[k], pair,
                         switch_level(pair, switching)));
      end
    end
  end

  task automatic start_traffic(int k, int kind);
    sweep_position[k] = 0;
    stop_at_sweep_end[k] = 0;
    noise_kind[k] = kind;
    stream_mode[k] = 1;
  endtask

  // Stream monitor
  // Checks the AXI4-Stream rules in every cycle, and assembles packets.

  typedef struct {
    int     slice;
    int     dump_pair;
    int     sequence_number;
    longint header_cycle;
    realtime header_time;
    realtime first_cross_time;
    longint cross_real_cycle [CHANNELS];
    logic [31:0] cross_real [CHANNELS];
    logic [31:0] difference [CHANNELS];
    logic [31:0] cross_imaginary [CHANNELS];
    logic [31:0] total [CHANNELS];
    logic [63:0] statistics;
    logic [31:0] status;
  } packet_t;

  packet_t     packet;
  int          word_index = 0;
  bit          in_packet = 0;
  int          expected_sequence = 0;
  int          packets_checked = 0;
  int          packets_of [SLICE_COUNT] = '{0, 0, 0, 0};
  int          last_dump_pair [SLICE_COUNT] = '{-1, -1, -1, -1};
  int          dump_spacing_errors = 0;
  bit          expect_abort [SLICE_COUNT] = '{0, 0, 0, 0};
  longint      abort_stop_cycle [SLICE_COUNT] = '{0, 0, 0, 0};
  int          abort_part1_beats [SLICE_COUNT] = '{256, 256, 256, 256};
  bit          skip_adaptation_checks = 0;
  bit          previous_valid = 0;
  bit          previous_ready = 0;
  bit          previous_reset = 0;
  logic [33:0] previous_word = '0;
  longint      present_cycle = 0;
  realtime     present_time = 0;
  longint      last_cross_present = -10;
  longint      words_accepted = 0;
  realtime     window_start_ns = -1;
  realtime     window_end_ns = -1;
  int          window_packet = -1;
  realtime     rate_figure = -1;

  // Case stream comparison
  bit          case_active = 0;
  logic [35:0] case_stream [65536];
  int          case_stream_words = 0;
  int          case_stream_index = 0;

  always @(posedge smp_clk) begin
    bit reset_now;
    reset_now = !smp_rst_n;

    if (test_mode || scan_garbage || !reset_applied) begin
      in_packet = 0;
      word_index = 0;
    end else if (reset_now) begin
      if (axis_tvalid !== 1'b0) fail("axis_tvalid is not low while smp_rst_n is asserted");
      in_packet = 0;
      word_index = 0;
      expected_sequence = 0;
    end else if (!previous_reset) begin
      if ($isunknown({axis_tvalid, axis_tlast, axis_tuser}) && !test_mode)
        fail("stream control output is unknown");
      if (previous_valid && !previous_ready) begin
        if (axis_tvalid !== 1'b1)
          fail("axis_tvalid fell before axis_tready");
        else if ({axis_tuser, axis_tlast, axis_tdata} !== previous_word)
          fail("stream word changed while axis_tready was low");
      end
      if (axis_tvalid === 1'b1 && !(previous_valid && !previous_ready)) begin
        present_cycle = cycle;
        present_time = $realtime;
      end
      if (axis_tvalid === 1'b1 && axis_tready)
        accept_word(axis_tdata, axis_tuser, axis_tlast);
    end

    previous_reset = reset_now;
    previous_valid = axis_tvalid === 1'b1;
    previous_ready = axis_tready;
    previous_word = {axis_tuser, axis_tlast, axis_tdata};
  end

  function automatic void accept_word(logic [31:0] data, logic user, logic last);
    int c;
    words_accepted++;

    if (case_active) begin
      if (case_stream_index >= case_stream_words) begin
        fail($sformatf("stream word %0d beyond the case's %0d words", case_stream_index, case_stream_words));
      end else begin
        logic [35:0] expected;
        expected = case_stream[case_stream_index];
        if (user !== expected[33] || last !== expected[32])
          fail($sformatf("case word %0d: tuser %b tlast %b, expected %b %b", case_stream_index, user, last,
                         expected[33], expected[32]));
        if (expected[34] && data !== expected[31:0])
          fail($sformatf("case word %0d: 0x%08h, expected 0x%08h", case_stream_index, data, expected[31:0]));
      end
      case_stream_index++;
    end

    if ($isunknown(data) && (user || word_index == 0 || word_index >= 1025))
      fail($sformatf("stream word %0d of the packet is unknown", word_index));

    if (user) begin
      if (in_packet) fail($sformatf("header after %0d words of a packet", word_index));
      in_packet = 1;
      word_index = 0;
    end else if (!in_packet) begin
      fail("stream word outside a packet");
      return;
    end

    if (word_index == 0) begin
      packet.slice = data[17:16];
      packet.sequence_number = data[15:0];
      packet.header_cycle = present_cycle;
      packet.header_time = present_time;
      packet.first_cross_time = -1;
      packet.dump_pair = scoreboard[packet.slice].pair_of_odd_sweep(present_cycle);
      if (data[31:24] != HEADER_SYNC || data[23:18] != 0)
        fail($sformatf("header 0x%08h has a wrong sync field", data));
      if (packet.sequence_number != (expected_sequence & 16'hffff))
        fail($sformatf("header sequence %0d, expected %0d", packet.sequence_number, expected_sequence));
      expected_sequence++;
      last_cross_present = -10;
    end else if (word_index <= 256) begin
      c = word_index - 1;
      packet.cross_real[c] = data;
      packet.cross_real_cycle[c] = present_cycle;
      if (c == 0) packet.first_cross_time = present_time;
      if (present_cycle - last_cross_present < 2)
        fail("cross real words closer than two cycles");
      last_cross_present = present_cycle;
      adapt_real_part(packet.slice, c, data, present_cycle);
    end else if (word_index <= 512) begin
      packet.difference[word_index - 257] = data;
    end else if (word_index <= 768) begin
      c = word_index - 513;
      packet.cross_imaginary[c] = data;
      if (c == 0) begin
        last_cross_present = -10;
        check_imaginary_start(packet.slice, packet.dump_pair, present_cycle);
      end
      if (present_cycle - last_cross_present < 2)
        fail("cross imaginary words closer than two cycles");
      last_cross_present = present_cycle;
      if (!expect_abort[packet.slice])
        adapt_imaginary_part(packet.slice, c, data, packet.difference[c], present_cycle);
    end else if (word_index <= 1024) begin
      packet.total[word_index - 769] = data;
    end else if (word_index == 1025) begin
      packet.statistics[31:0] = data;
    end else if (word_index == 1026) begin
      packet.statistics[63:32] = data;
    end else if (word_index == 1027) begin
      packet.status = data;
    end

    if (last && word_index != PACKET_WORDS - 1)
      fail($sformatf("axis_tlast on word %0d of a packet", word_index));
    if (!last && word_index == PACKET_WORDS - 1)
      fail("axis_tlast missing on the last word of a packet");
    if (user && word_index != 0) fail("axis_tuser on a word other than the header");

    if (word_index == PACKET_WORDS - 1) begin
      in_packet = 0;
      check_packet();
    end
    word_index++;
  endfunction

  function automatic void adapt_real_part(int k, int c, logic [31:0] cross_real, longint anchor);
    int index;
    logic [31:0] updated;
    if (!adaptation_on) return;
    index = k * 256 + c;
    updated = adapt_real(table_word[index], cross_real, adaptation_mu);
    table_word[index] = updated;
    if (slices_running) begin
      if (table_known[index]) scoreboard[k].gain_change(c, updated, anchor, WINDOW_BEFORE, WINDOW_AFTER);
      else scoreboard[k].gain_change_untimed(c, updated, 0);
    end
  endfunction

  function automatic void adapt_imaginary_part(int k, int c, logic [31:0] cross_imaginary,
                                               logic [31:0] difference, longint anchor);
    int index;
    logic [31:0] updated;
    if (!adaptation_on) return;
    index = k * 256 + c;
    updated = adapt_imaginary(table_word[index], cross_imaginary, difference, adaptation_mu);
    table_word[index] = updated;
    if (slices_running) begin
      if (table_known[index]) scoreboard[k].gain_change(c, updated, anchor, WINDOW_BEFORE, WINDOW_AFTER);
      else scoreboard[k].gain_change_untimed(c, updated, 0);
    end
  endfunction

  // The cross imaginary block must wait for the whole of part 1
  function automatic void check_imaginary_start(int k, int pair, longint first_word_cycle);
    int s;
    if (expect_abort[k] && first_word_cycle < abort_stop_cycle[k] + 1024)
      fail($sformatf("cross imaginary block of an aborted dump of slice %0d left before the 1024-cycle timeout", k));
    if (pair < 0 || expect_abort[k]) return;
    s = scoreboard[k].slot_of(pair);
    if (scoreboard[k].slot_pair[s] == pair && first_word_cycle <= scoreboard[k].slot_end_cycle[s])
      fail($sformatf("cross imaginary block of slice %0d left before part 1 ended", k));
  endfunction

  function automatic int packet_mismatches(int dump_pair, bit report);
    int k;
    int first;
    int last;
    int bad;
    k = packet.slice;
    first = dump_pair - length_pairs();
    last = dump_pair - 1;
    bad = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      slice_scoreboard::sums_t observed;
      slice_scoreboard::sums_t expected;
      bit checkable;
      bit check_odd;
      observed.difference = word_signed(packet.difference[c]);
      observed.total = longint'(packet.total[c]);
      observed.cross_real = word_signed(packet.cross_real[c]);
      observed.cross_imaginary = word_signed(packet.cross_imaginary[c]);
      check_odd = !expect_abort[k];
      if (!scoreboard[k].sums_match(first, last, c, observed, check_odd, expected, checkable)
          || (checkable && $isunknown({packet.difference[c], packet.total[c], packet.cross_real[c]}))) begin
        bad++;
        if (report && bad <= 4)
          fail($sformatf("slice %0d dump pair %0d channel %0d: D %0d T %0d XR %0d XI %0d, expected %0d %0d %0d %0d",
                         k, dump_pair, c, observed.difference, observed.total, observed.cross_real,
                         observed.cross_imaginary, expected.difference, expected.total, expected.cross_real,
                         expected.cross_imaginary));
      end
    end
    return bad;
  endfunction

  function automatic void check_packet();
    int k;
    int pair;
    int bad;
    logic [63:0] statistics_all;
    logic [63:0] statistics_open;

    k = packet.slice;
    pair = packet.dump_pair;
    packets_checked++;
    packets_of[k]++;

    if (pair < 0) begin
      fail($sformatf("packet of slice %0d arrived without a dump pair in progress", k));
      return;
    end

    bad = packet_mismatches(pair, 0);
    if (bad > 0 && packet_mismatches(pair - 1, 0) == 0) begin
      note($sformatf("packet of slice %0d matches dump pair %0d, one pair before its header", k, pair - 1));
      pair = pair - 1;
      bad = 0;
    end
    if (bad > 0) begin
      void'(packet_mismatches(pair, 1));
      fail($sformatf("packet %0d of slice %0d: %0d channels differ from the model", packet.sequence_number, k, bad));
    end

    scoreboard[k].statistics(pair - length_pairs(), pair - 1, statistics_all, statistics_open);
    if (packet.statistics !== statistics_all)
      fail($sformatf("packet of slice %0d: statistics 0x%016h, expected 0x%016h", k, packet.statistics,
                     statistics_all));

    if (packet.status !== {31'b0, expect_abort[k]})
      fail($sformatf("packet of slice %0d: status 0x%08h, expected %0d", k, packet.status, expect_abort[k]));

    if ((pair % length_pairs()) != phase_of[k])
      fail($sformatf("slice %0d dumped in pair %0d, counter %0d, phase %0d", k, pair, pair % length_pairs(),
                     phase_of[k]));
    if (last_dump_pair[k] >= 0 && pair - last_dump_pair[k] != length_pairs()) dump_spacing_errors++;
    last_dump_pair[k] = pair;

    // Power window and rate from the second packet of slice 0
    if (k == 0 && packets_of[0] == 2 && window_packet < 0) begin
      int s;
      s = scoreboard[0].slot_of(pair);
      window_packet = packet.sequence_number;
      window_start_ns = packet.first_cross_time;
      window_end_ns = scoreboard[0].slot_end_time[s];
      rate_figure = real'(statistics_all[63:44]) * SAMPLES_PER_BEAT * 1000.0
                    / (scoreboard[0].slot_start_time[s]
                       - scoreboard[0].slot_start_time[scoreboard[0].slot_of(pair - length_pairs())]);
    end

    $display("PACKET %0d slice %0d dump pair %0d at %0.0f ns: %0d channels differ", packet.sequence_number, k, pair,
             packet.header_time, bad);
  endfunction

  // The sequencers are held while the slices are off
  always @(posedge smp_clk)
    if (slices_off && smp_rst_n && !test_mode && phase_switch !== 4'b0000)
      fail($sformatf("phase_switch 0x%h while the slices are off", phase_switch));

  // Register port rules

  logic previous_ack = 0;
  logic [31:0] held_read_data = '0;
  int   smp_reset_edges = 0;

  always @(posedge reg_clk) begin
    if (!smp_rst_n) smp_reset_edges++;
    else smp_reset_edges = 0;
    if (!reset_applied) begin
    end else if (!reg_rst_n) begin
      if (reg_ack !== 1'b0) fail("reg_ack is not low while reg_rst_n is asserted");
    end else if (!test_mode && !scan_garbage) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && !previous_ack && smp_reset_edges > 1)
        fail("reg_ack rose while smp_rst_n was asserted");
      if (reg_ack === 1'b1 && previous_ack && reg_rdata !== held_read_data)
        fail("reg_rdata changed while reg_ack was high");
    end
    previous_ack = reg_ack === 1'b1;
    held_read_data = reg_rdata;
  end

  // Resets

  task automatic reset_both(realtime length);
    // A falling edge after time 0, so that the asynchronous resets act before the first clock edge
    if ($realtime == 0)
      #1;
    smp_rst_n = 0;
    reg_rst_n = 0;
    #(length);
    smp_rst_n = 1;
    reg_rst_n = 1;
    scan_garbage = 0;
  endtask

  task automatic after_smp_reset();
    integration_pairs = 16;
    phase_of = '{0, 4, 8, 12};
    switching = 0;
    adaptation_on = 0;
    adaptation_mu = 0;
    table_address = 0;
    slices_running = 0;
    for (int k = 0; k < SLICE_COUNT; k++) begin
      last_dump_pair[k] = -1;
      expect_abort[k] = 0;
    end
  endtask

  // Power control

  task automatic wait_state(int state, int timeout_us, string what);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    read_status(status);
    while (status[3:0] != state && $realtime < limit) read_status(status);
    if (status[3:0] != state) fail($sformatf("%s: power state %0d, expected %0d", what, status[3:0], state));
    if (status[3:0] == ON && status[6:4] != 3'b111)
      fail($sformatf("%s: STATUS 0x%08h in ON, expected clamps open, accumulate_enable and power_good", what, status));
    if (status[3:0] == OFF && status[6:4] != 3'b000)
      fail($sformatf("%s: STATUS 0x%08h in OFF, expected clamps closed, no accumulate_enable, power_good low", what,
                     status));
    slices_off = status[3:0] == OFF;
  endtask

  // Traffic pauses while the slices come up, so that the first marker after
  // slice_reset is the first of a fresh sweep.
  task automatic power_up(int kind [SLICE_COUNT], string what);
    for (int k = 0; k < SLICE_COUNT; k++) stream_mode[k] = 0;
    slices_off = 0;
    reg_write_word(REG_COMMAND, 32'h1);
    wait_state(ON, 200, what);
    resume_traffic(kind);
  endtask

  // Once ON is seen, the slices hold the table as the bench knows it
  task automatic resume_traffic(int kind [SLICE_COUNT]);
    @(posedge smp_clk);
    for (int k = 0; k < SLICE_COUNT; k++) begin
      scoreboard[k].restart();
      for (int c = 0; c < CHANNELS; c++)
        scoreboard[k].set_gain(c, table_word[k * 256 + c], table_known[k * 256 + c]);
      last_dump_pair[k] = -1;
    end
    slices_running = 1;
    for (int k = 0; k < SLICE_COUNT; k++) if (kind[k] >= 0) start_traffic(k, kind[k]);
  endtask

  task automatic power_down(string what);
    reg_write_word(REG_COMMAND, 32'h2);
    wait_state(OFF, 400, what);
    slices_running = 0;
  endtask

  task automatic wait_packets(int k, int count, int timeout_us, string what);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (packets_of[k] < count && $realtime < limit) @(posedge smp_clk);
    if (packets_of[k] < count)
      fail($sformatf("%s: slice %0d sent %0d packets, expected %0d", what, k, packets_of[k], count));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge smp_clk);
  endtask

  // Stops the traffic at pair ends, lets the stream drain, and checks that
  // every dump that started was either sent or counted as dropped
  task automatic drain_and_count(string what);
    int started;
    logic [31:0] sent;
    logic [31:0] dropped;
    logic [31:0] aborted;
    for (int k = 0; k < SLICE_COUNT; k++) stop_at_sweep_end[k] = 1;
    while (stream_mode[0] == 1 || stream_mode[1] == 1 || stream_mode[2] == 1 || stream_mode[3] == 1)
      @(posedge smp_clk);
    wait_cycles(4000);
    while (in_packet) @(posedge smp_clk);
    started = 0;
    for (int k = 0; k < SLICE_COUNT; k++)
      for (int pair = phase_of[k] + length_pairs(); pair <= scoreboard[k].last_pair; pair += length_pairs())
        started++;
    reg_read_word(REG_DUMPS_SENT, sent);
    reg_read_word(REG_DUMPS_DROPPED, dropped);
    reg_read_word(REG_DUMPS_ABORTED, aborted);
    note($sformatf("%s: %0d dumps started, %0d sent, %0d dropped, %0d aborted", what, started, sent, dropped, aborted));
    if (sent != packets_checked) fail($sformatf("%s: DUMPS_SENT %0d, packets seen %0d", what, sent, packets_checked));
    if (sent + dropped != started) fail($sformatf("%s: %0d sent and %0d dropped, but %0d dumps started", what, sent, dropped, started));
    if (aborted != 0) fail($sformatf("%s: %0d collections aborted", what, aborted));
  endtask

  // Table set-up

  function automatic logic [31:0] random_gain(int magnitude);
    int re;
    int im;
    re = 16384 + random_below(2 * magnitude + 1) - magnitude;
    im = random_below(2 * magnitude + 1) - magnitude;
    return make_gain(re, im);
  endfunction

  task automatic load_table(int first_slice, int last_slice, int magnitude);
    for (int k = first_slice; k <= last_slice; k++)
      for (int c = 0; c < CHANNELS; c++) table_write(k * 256 + c, random_gain(magnitude));
  endtask

  task automatic configure(int pairs, int phase0, int phase1, int phase2, int phase3, int half_period,
                           bit adapt, int mu);
    reg_write_word(REG_INTEGRATION, pairs);
    reg_write_word(REG_PHASE_0, phase0);
    reg_write_word(REG_PHASE_1, phase1);
    reg_write_word(REG_PHASE_2, phase2);
    reg_write_word(REG_PHASE_3, phase3);
    reg_write_word(REG_SWITCHING, half_period);
    reg_write_word(REG_ADAPTATION, {23'b0, adapt, 3'b0, mu[4:0]});
  endtask

  // Case files from the reference model

  bit          case_loaded = 0;
  logic [31:0] case_config [13];
  logic [31:0] case_coefficients [1024];
  logic [35:0] case_table [1024];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(string name, output bit loaded);
    string folder;
    folder = {"tests/cases/", name, "/"};
    loaded = 0;
    if (!file_exists({folder, "config.hex"})) begin
      fail($sformatf("case %s is missing", name));
      return;
    end
    case_loaded = 1;
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "coefficients.hex"}, case_coefficients);
    $readmemh({folder, "pool.hex"}, case_pool);
    $readmemh({folder, "blocks.hex"}, case_blocks);
    $readmemh({folder, "stream.hex"}, case_stream);
    if (case_config[12] == 1) $readmemh({folder, "table.hex"}, case_table);
    case_stream_words = case_config[8];
    case_stream_index = 0;
    loaded = 1;
  endtask

  task automatic load_segment(string name, int segment);
    for (int k = 0; k < SLICE_COUNT; k++) begin
      string path;
      path = $sformatf("tests/cases/%s/segment%0d_slice%0d.hex", name, segment, k);
      for (int i = 0; i < 4096; i++) case_schedule[k * 4096 + i] = 16'hffff;
      if (!file_exists(path)) fail($sformatf("case file %s is missing", path));
      else $readmemh(path, case_schedule, k * 4096);
    end
  endtask

  task automatic play_segment(string name, int segment);
    int kind [SLICE_COUNT];
    realtime limit;
    kind = '{-1, -1, -1, -1};
    load_segment(name, segment);
    for (int k = 0; k < SLICE_COUNT; k++) stream_mode[k] = 0;
    slices_off = 0;
    reg_write_word(REG_COMMAND, 32'h1);
    wait_state(ON, 200, "case power-up");
    @(posedge smp_clk);
    for (int k = 0; k < SLICE_COUNT; k++) begin
      scoreboard[k].restart();
      for (int c = 0; c < CHANNELS; c++)
        scoreboard[k].set_gain(c, table_word[k * 256 + c], table_known[k * 256 + c]);
      last_dump_pair[k] = -1;
      schedule_index[k] = 0;
      block_offset[k] = 0;
      schedule_done[k] = case_schedule[k * 4096] == 16'hffff;
    end
    slices_running = 1;
    for (int k = 0; k < SLICE_COUNT; k++) stream_mode[k] = 2;
    limit = $realtime + 5.0e6;
    while (!(schedule_done[0] && schedule_done[1] && schedule_done[2] && schedule_done[3]) && $realtime < limit)
      @(posedge smp_clk);
    for (int k = 0; k < SLICE_COUNT; k++) stream_mode[k] = 0;
    wait_cycles(64);
  endtask

  // Runs a reference model case as its document describes, then leaves the
  // slices on so that the test can go on from there.
  task automatic run_case(string name);
    bit loaded;
    logic [31:0] value;
    load_case(name, loaded);
    if (!loaded) return;
    configure(case_config[0], case_config[1], case_config[2], case_config[3], case_config[4], case_config[5],
              case_config[6][8], case_config[6][4:0]);
    for (int i = 0; i < 1024; i++) table_write(i, case_coefficients[i]);
    case_active = 1;
    play_segment(name, 0);
    if (case_config[7] == 2) begin
      power_down({name, " power-down"});
      play_segment(name, 1);
    end
    if (case_stream_index != case_stream_words)
      fail($sformatf("case %s: %0d stream words, expected %0d", name, case_stream_index, case_stream_words));
    case_active = 0;
    expect_register(REG_DUMPS_SENT, case_config[9], '1, {name, " DUMPS_SENT"});
    expect_register(REG_DUMPS_DROPPED, case_config[10], '1, {name, " DUMPS_DROPPED"});
    expect_register(REG_DUMPS_ABORTED, case_config[11], '1, {name, " DUMPS_ABORTED"});
    if (case_config[12] == 1)
      for (int i = 0; i < 1024; i++)
        if (case_table[i][32]) begin
          reg_write_word(REG_TABLE_ADDRESS, i);
          reg_read_word(REG_TABLE_DATA, value);
          if (value !== case_table[i][31:0])
            fail($sformatf("case %s: table word %0d reads 0x%08h, expected 0x%08h", name, i, value,
                           case_table[i][31:0]));
        end
  endtask

  // Table reads that follow the adaptation passes

  bit table_reader_on = 0;
  int table_reads_done = 0;

  initial begin
    int pending_slice;
    int seen_packets;
    seen_packets = 0;
    forever begin
      @(posedge smp_clk);
      if (table_reader_on && packets_checked > seen_packets && !in_packet) begin
        pending_slice = packet.slice;
        seen_packets = packets_checked;
        for (int i = 0; i < 6; i++) begin
          int channel;
          channel = (i == 0) ? 0 : (i == 1) ? 255 : random_below(256);
          table_check(pending_slice * 256 + channel, "adaptation pass");
          table_reads_done++;
        end
      end
    end
  end

  // Tests

  // The model's workload case, with the table reads after each pass, then
  // generated full-scale noise until every slice has sent two more packets.
  task automatic test_workload();
    table_reader_on = 1;
    run_case("top_workload");
    if (!case_loaded) begin
      configure(16, 0, 4, 8, 12, 4, 1, 10);
      load_table(0, 3, 2000);
      power_up('{NOISE_FULL, NOISE_FULL, NOISE_FULL, NOISE_FULL}, "workload power-up");
    end
    for (int k = 0; k < SLICE_COUNT; k++) start_traffic(k, NOISE_FULL);
    for (int k = 0; k < SLICE_COUNT; k++) wait_packets(k, packets_of[k] + 2, 400, "workload");
    table_reader_on = 0;
    while (port_busy) @(posedge reg_clk);
    if (dump_spacing_errors != 0) fail($sformatf("%0d dumps were not one integration apart", dump_spacing_errors));
    expect_register(REG_DUMPS_DROPPED, 0, '1, "workload DUMPS_DROPPED");
    expect_register(REG_DUMPS_ABORTED, 0, '1, "workload DUMPS_ABORTED");
    if (table_reads_done == 0) fail("no table read followed an adaptation pass");
    if (rate_figure > 0) $display("FIGURE stream_msps %0.2f", rate_figure);
    else fail("no stream rate measured");
    if (window_packet >= 0) begin
      $display("FIGURE window_start_ns %0.0f", window_start_ns);
      $display("FIGURE window_end_ns %0.0f", window_end_ns);
    end else fail("no power window found");
    drain_and_count("workload");
  endtask

  task automatic check_reset_values(string what);
    expect_register(REG_ID, DESIGN_ID, '1, {what, " ID"});
    expect_register(REG_COMMAND, 0, '1, {what, " COMMAND"});
    expect_register(REG_INTEGRATION, 16, '1, {what, " INTEGRATION"});
    expect_register(REG_PHASE_0, 0, '1, {what, " PHASE0"});
    expect_register(REG_PHASE_1, 4, '1, {what, " PHASE1"});
    expect_register(REG_PHASE_2, 8, '1, {what, " PHASE2"});
    expect_register(REG_PHASE_3, 12, '1, {what, " PHASE3"});
    expect_register(REG_SWITCHING, 0, '1, {what, " SWITCHING"});
    expect_register(REG_ADAPTATION, 0, '1, {what, " ADAPTATION"});
    expect_register(REG_DUMPS_SENT, 0, '1, {what, " DUMPS_SENT"});
    expect_register(REG_DUMPS_DROPPED, 0, '1, {what, " DUMPS_DROPPED"});
    expect_register(REG_DUMPS_ABORTED, 0, '1, {what, " DUMPS_ABORTED"});
    expect_register(REG_TABLE_ADDRESS, 0, '1, {what, " TABLE_ADDRESS"});
    expect_register(REG_STATUS, 0, 32'h0000_0EB0, {what, " STATUS"});
  endtask

  task automatic check_register_map();
    logic [31:0] value;
    check_reset_values("after reset");
    reg_write_word(REG_INTEGRATION, 32'hFFFF_FFFF);
    expect_register(REG_INTEGRATION, 32'h0000_FFFF, '1, "INTEGRATION mask");
    reg_write_word(REG_ADAPTATION, 32'hFFFF_FFFF);
    expect_register(REG_ADAPTATION, 32'h0000_011F, '1, "ADAPTATION mask");
    reg_write_word(REG_TABLE_ADDRESS, 32'hFFFF_FFFF);
    expect_register(REG_TABLE_ADDRESS, 32'h0000_03FF, '1, "TABLE_ADDRESS mask");
    reg_write_word(REG_SWITCHING, 32'h0001_0003);
    expect_register(REG_SWITCHING, 32'h0000_0003, '1, "SWITCHING mask");
    for (int a = 0; a < 4; a++) begin
      reg_write_word(REG_PHASE_0 + a, 32'hABCD_0000 + a + 1);
      expect_register(REG_PHASE_0 + a, a + 1, '1, "PHASE mask");
    end
    reg_write_word(8'h0E, 32'h1234_5678);
    expect_register(8'h0E, 0, '1, "unlisted address 0x0E");
    expect_register(8'h12, 0, '1, "unlisted address 0x12");
    reg_write_word(8'hFF, 32'h1234_5678);
    expect_register(8'hFF, 0, '1, "unlisted address 0xFF");
    reg_write_word(REG_ID, 32'h0);
    expect_register(REG_ID, DESIGN_ID, '1, "ID after a write");
    configure(16, 0, 4, 8, 12, 0, 0, 0);
  endtask

  // The first access after a reset is raised in the first reg_clk cycle after
  // the release, and must complete with the right data.
  task automatic first_access_after_reset(string what);
    logic [31:0] value;
    @(posedge reg_clk);
    reg_read_word(REG_ID, value);
    if (value !== DESIGN_ID) fail($sformatf("%s: first read after the reset gives 0x%08h", what, value));
  endtask

  task automatic wait_mid_packet(int timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (!(in_packet && word_index > 300) && $realtime < limit) @(posedge smp_clk);
    if (!in_packet) fail("no packet in flight to reset");
  endtask

  task automatic test_resets();
    int kinds [SLICE_COUNT];
    int sent_before;
    logic [31:0] value;

    check_register_map();
    configure(16, 0, 4, 8, 12, 2, 0, 0);
    load_table(0, 0, 4000);
    kinds = '{NOISE_FULL, NOISE_FULL, NOISE_FULL, NOISE_FULL};
    power_up(kinds, "resets power-up");
    wait_packets(0, 1, 300, "before the resets");

    // smp_rst_n alone, while a packet streams
    wait_mid_packet(100);
    #2.1;
    smp_rst_n = 0;
    #(RESET_MINIMUM);
    smp_rst_n = 1;
    after_smp_reset();
    first_access_after_reset("smp_rst_n alone");
    if (power_request !== 1'b0) fail("power_request high after smp_rst_n");
    check_reset_values("after smp_rst_n");
    table_check(3, "master table after smp_rst_n");
    table_check(200, "master table after smp_rst_n");
    wait_state(OFF, 50, "after smp_rst_n");
    configure(16, 0, 4, 8, 12, 2, 0, 0);
    packets_of = '{0, 0, 0, 0};
    power_up(kinds, "power-up after smp_rst_n");
    wait_packets(0, 1, 300, "after smp_rst_n");

    // reg_rst_n alone, while a packet streams
    wait_mid_packet(100);
    sent_before = packets_checked;
    #2.1;
    reg_rst_n = 0;
    #(RESET_MINIMUM);
    reg_rst_n = 1;
    first_access_after_reset("reg_rst_n alone");
    expect_register(REG_SWITCHING, 2, '1, "SWITCHING kept through reg_rst_n");
    expect_register(REG_STATUS, ON, 32'hF, "power state kept through reg_rst_n");
    wait_packets(0, packets_of[0] + 1, 300, "after reg_rst_n");
    if (packets_checked <= sent_before) fail("the stream stopped after reg_rst_n");

    // Both together
    wait_mid_packet(100);
    #2.1;
    reset_both(RESET_MINIMUM);
    after_smp_reset();
    first_access_after_reset("both resets");
    check_reset_values("after both resets");
    table_check(77, "master table after both resets");
    wait_state(OFF, 50, "after both resets");
    configure(16, 0, 4, 8, 12, 0, 0, 0);
    packets_of = '{0, 0, 0, 0};
    power_up(kinds, "power-up after both resets");
    wait_packets(0, 1, 300, "after both resets");
  endtask

  int sweep_acknowledged = 0;
  int sweep_held = 0;
  int sweep_racing = 0;

  // One register write crossing to smp_clk, with a reset started in the given
  // smp_clk cycle of the transfer. The host side is reset with reg_rst_n, so
  // it drops its request then. For smp_rst_n the acknowledge tells the
  // outcome: before the reset the write was done and the reset undoes it,
  // after the release it was held and done then.
  task automatic sweep_one(bit smp_side, int offset, int value);
    longint start_cycle;
    int ack_phase;
    bit reset_started;
    bit reset_ended;
    logic [31:0] read_back;
    int waited;

    port_hold = 1;
    while (port_busy) @(posedge reg_clk);
    @(posedge reg_clk);
    reg_req <= 1;
    reg_write <= 1;
    reg_addr <= REG_INTEGRATION;
    reg_wdata <= value;
    start_cycle = cycle + 1;
    ack_phase = -1;
    reset_started = 0;
    reset_ended = 0;

    fork
      begin
        while (cycle < start_cycle + offset) @(posedge smp_clk);
        #1.0;
        reset_started = 1;
        if (smp_side) smp_rst_n = 0;
        else reg_rst_n = 0;
        #(RESET_MINIMUM);
        if (smp_side) smp_rst_n = 1;
        else reg_rst_n = 1;
        reset_ended = 1;
      end
      begin
        waited = 0;
        while (ack_phase < 0 && !(reset_started && !smp_side) && waited < ACK_TIMEOUT) begin
          @(posedge reg_clk);
          waited++;
          if (reg_ack === 1'b1) ack_phase = !reset_started ? 0 : !reset_ended ? 1 : 2;
        end
      end
    join

    reg_req <= 0;
    if (!smp_side) begin
      while (!reg_rst_n) @(posedge reg_clk);
    end else if (ack_phase < 0) begin
      fail($sformatf("write in flight at smp_rst_n (offset %0d) never acknowledged", offset));
    end
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    while (!(smp_rst_n && reg_rst_n)) @(posedge reg_clk);
    port_hold = 0;

    reg_read_word(REG_INTEGRATION, read_back);
    if (smp_side) begin
      if (ack_phase == 0) sweep_acknowledged++;
      if (ack_phase == 1) sweep_racing++;
      if (ack_phase == 2) sweep_held++;
      if (ack_phase == 0 && read_back != 16)
        fail($sformatf("smp_rst_n at offset %0d after a finished write: INTEGRATION %0d, expected 16", offset, read_back));
      if (ack_phase == 2 && read_back != value)
        fail($sformatf("smp_rst_n at offset %0d: held write not performed, INTEGRATION %0d", offset, read_back));
      if (ack_phase == 1 && read_back != 16 && read_back != value)
        fail($sformatf("smp_rst_n at offset %0d: INTEGRATION %0d", offset, read_back));
    end else begin
      if (read_back != value && read_back != 20)
        fail($sformatf("reg_rst_n at offset %0d: INTEGRATION %0d, neither old nor new", offset, read_back));
    end
    reg_write_word(REG_INTEGRATION, 20);
    expect_register(REG_INTEGRATION, 20, '1, "write after the reset sweep step");
  endtask

  task automatic test_reset_sweep();
    int length;
    int kinds [SLICE_COUNT];
    logic [31:0] value;

    kinds = '{NOISE_FULL, NOISE_FULL, NOISE_FULL, NOISE_FULL};
    for (int k = 0; k < SLICE_COUNT; k++) start_traffic(k, NOISE_FULL);
    reg_write_word(REG_INTEGRATION, 20);

    // Length of one undisturbed write, in smp_clk cycles
    length = int'(cycle);
    reg_write_word(REG_INTEGRATION, 20);
    length = int'(cycle) - length;
    note($sformatf("one register write takes %0d smp_clk cycles", length));
    if (length > 200) length = 200;

    for (int offset = 0; offset <= length; offset++) begin
      sweep_one(1, offset, 100 + offset);
      after_smp_reset();
      reg_write_word(REG_INTEGRATION, 20);
    end
    for (int offset = 0; offset <= length; offset++) sweep_one(0, offset, 300 + offset);

    note($sformatf("smp_rst_n sweep: %0d writes finished before the reset, %0d held through it, %0d acknowledged during it",
                   sweep_acknowledged, sweep_held, sweep_racing));
    if (sweep_acknowledged == 0 || sweep_held == 0) fail("the reset sweep did not cover the whole transfer");
    expect_register(REG_ID, DESIGN_ID, '1, "ID after the sweep");
    wait_state(OFF, 50, "after the reset sweep");
  endtask

  task automatic test_power();
    int kinds [SLICE_COUNT];
    logic [31:0] status;

    run_case("top_power_cycle");

    // Slow regulator
    regulator_up_ns = 8000.0;
    regulator_down_ns = 8000.0;
    power_down("slow power-down");
    configure(16, 0, 4, 8, 12, 0, 1, 6);
    if (!case_loaded) load_table(0, 3, 3000);
    kinds = '{NOISE_FULL, NOISE_FULL, NOISE_FULL, NOISE_FULL};

    // Table writes while the power-up and its reload run: slice and table
    // must agree once the reload ends, whichever was first
    for (int k = 0; k < SLICE_COUNT; k++) stream_mode[k] = 0;
    slices_off = 0;
    reg_write_word(REG_COMMAND, 32'h1);
    read_status(status);
    while (status[3:0] != RELOAD && status[3:0] != ON) read_status(status);
    if (status[3:0] != RELOAD) note("the reload ended before the table writes started");
    table_write(5, random_gain(3000));
    table_write(3 * 256 + 250, random_gain(3000));
    table_write(256 + 128, random_gain(3000));
    wait_state(ON, 200, "slow power-up");
    @(posedge smp_clk);
    for (int k = 0; k < SLICE_COUNT; k++) begin
      scoreboard[k].restart();
      for (int c = 0; c < CHANNELS; c++) scoreboard[k].set_gain(c, table_word[k * 256 + c], table_known[k * 256 + c]);
      last_dump_pair[k] = -1;
    end
    slices_running = 1;
    for (int k = 0; k < SLICE_COUNT; k++) start_traffic(k, NOISE_FULL);
    for (int k = 0; k < SLICE_COUNT; k++) wait_packets(k, packets_of[k] + 1, 400, "after the slow power-up");

    // Back-to-back requests: power-up arrives while the regulator is still on
    for (int k = 0; k < SLICE_COUNT; k++) stream_mode[k] = 0;
    reg_write_word(REG_COMMAND, 32'h2);
    #(1000.0);
    reg_write_word(REG_COMMAND, 32'h1);
    read_status(status);
    if (status[13:12] != 1 && status[3:0] != REQUEST && status[3:0] != ON)
      note($sformatf("power state %0d with pending %0d after back-to-back requests", status[3:0], status[13:12]));
    slices_running = 0;
    wait_state(ON, 400, "back-to-back power-up");
    @(posedge smp_clk);
    for (int k = 0; k < SLICE_COUNT; k++) begin
      scoreboard[k].restart();
      for (int c = 0; c < CHANNELS; c++) scoreboard[k].set_gain(c, table_word[k * 256 + c], table_known[k * 256 + c]);
      last_dump_pair[k] = -1;
    end
    slices_running = 1;
    for (int k = 0; k < SLICE_COUNT; k++) start_traffic(k, NOISE_FULL);
    for (int k = 0; k < SLICE_COUNT; k++) wait_packets(k, packets_of[k] + 1, 400, "after back-to-back requests");

    // smp_rst_n with power_good still high: power-up must wait for it to fall
    regulator_down_ns = 12000.0;
    for (int k = 0; k < SLICE_COUNT; k++) stream_mode[k] = 0;
    #2.1;
    smp_rst_n = 0;
    #(RESET_MINIMUM);
    smp_rst_n = 1;
    after_smp_reset();
    @(posedge reg_clk);
    reg_write_word(REG_COMMAND, 32'h1);
    read_status(status);
    note($sformatf("after smp_rst_n: power state %0d, pending %0d, power_good %b, power_request %b",
                   status[3:0], status[13:12], power_good, power_request));
    if (power_good && status[3:0] != WAIT_OFF)
      fail($sformatf("power state %0d while power_good is still high after smp_rst_n", status[3:0]));
    if (power_good && status[13:12] != 1) fail("power-up not held as pending while power_good is high");
    configure(16, 0, 4, 8, 12, 0, 1, 6);
    kinds = '{NOISE_FULL, NOISE_FULL, NOISE_FULL, NOISE_FULL};
    for (int k = 0; k < SLICE_COUNT; k++) stream_mode[k] = 0;
    wait_state(ON, 400, "power-up after smp_rst_n with power_good high");
    @(posedge smp_clk);
    for (int k = 0; k < SLICE_COUNT; k++) begin
      scoreboard[k].restart();
      for (int c = 0; c < CHANNELS; c++) scoreboard[k].set_gain(c, table_word[k * 256 + c], table_known[k * 256 + c]);
    end
    slices_running = 1;
    packets_of = '{0, 0, 0, 0};
    for (int k = 0; k < SLICE_COUNT; k++) start_traffic(k, NOISE_FULL);
    for (int k = 0; k < SLICE_COUNT; k++) wait_packets(k, 1, 400, "after the reset power cycle");

    // Commands that meet a sequence, with the outcomes the interface lists
    regulator_up_ns = 2000.0;
    regulator_down_ns = 2000.0;
    for (int k = 0; k < SLICE_COUNT; k++) stop_at_sweep_end[k] = 1;
    while (stream_mode[0] == 1 || stream_mode[1] == 1 || stream_mode[2] == 1 || stream_mode[3] == 1)
      @(posedge smp_clk);
    wait_cycles(3000);
    slices_running = 0;
    reg_write_word(REG_COMMAND, 32'h1);
    expect_register(REG_STATUS, ON, 32'h300F, "power-up in ON is dropped");

    reg_write_word(REG_COMMAND, 32'h2);
    reg_write_word(REG_COMMAND, 32'h1);
    reg_write_word(REG_COMMAND, 32'h3);
    wait_state(OFF, 100, "power-down with a power-up and a power-down behind it");
    wait_cycles(1000);
    expect_register(REG_STATUS, OFF, 32'h300F, "power-down replaces the power-up and is dropped in OFF");
    reg_write_word(REG_COMMAND, 32'h2);
    expect_register(REG_STATUS, OFF, 32'h300F, "power-down in OFF is dropped");

    // Power-down during REQUEST: the power-up completes to ON, then DRAIN
    begin
      bit seen_on;
      bit seen_drain;
      realtime limit;
      reg_write_word(REG_COMMAND, 32'h1);
      reg_write_word(REG_COMMAND, 32'h2);
      read_status(status);
      if (status[3:0] != REQUEST || status[13:12] != 2)
        fail($sformatf("power-down during REQUEST: STATUS 0x%08h, expected state 2 with a pending power-down", status));
      seen_on = 0;
      seen_drain = 0;
      limit = $realtime + 100000.0;
      while (status[3:0] != OFF && $realtime < limit) begin
        read_status(status);
        if (status[3:0] == RELOAD || status[3:0] == ON) seen_on = 1;
        if (seen_on && status[3:0] >= 6 && status[3:0] <= 9) seen_drain = 1;
      end
      if (!seen_on || !seen_drain) fail("power-down during REQUEST: the power-up did not complete before the power-down");
      if (status[3:0] != OFF) fail("power-down during REQUEST: OFF was never reached");
      slices_off = 1;
    end

    table_writes_around_reload();
  endtask

  // Table writes that only the reload or the coefficient bus can bring to the
  // slices: in OFF, in REQUEST and RESET with the clamps closed and the slices
  // in reset, raised during the reload (a word already copied and one not yet
  // copied, made once the reload has its last cycle), and in RELEASE.
  // Adaptation is off, so the first packet of every slice after each
  // power-up shows these gains before any later write.
  task automatic table_writes_around_reload();
    int kinds [SLICE_COUNT];
    logic [31:0] status;
    int index;

    kinds = '{NOISE_FULL, NOISE_FULL, NOISE_FULL, NOISE_FULL};
    configure(16, 0, 4, 8, 12, 0, 0, 0);
    if (!case_loaded) load_table(0, 3, 3000);
    regulator_up_ns = 8000.0;
    regulator_down_ns = 8000.0;
    table_write(0 * 256 + 17, random_gain(3000));

    for (int k = 0; k < SLICE_COUNT; k++) stream_mode[k] = 0;
    slices_off = 0;
    reg_write_word(REG_COMMAND, 32'h1);
    read_status(status);
    while (status[3:0] == OFF) read_status(status);
    table_write(1 * 256 + 33, random_gain(3000));
    read_status(status);
    if (status[3:0] != REQUEST || status[4])
      fail($sformatf("table write during REQUEST: STATUS 0x%08h after it, expected REQUEST with the clamps closed",
                     status));

    // RESET lasts 64 cycles from the third after power_good rises, and a
    // write raised at that edge is made inside it
    index = 2 * 256 + 65;
    reg_write_word(REG_TABLE_ADDRESS, index);
    @(posedge power_good);
    reg_write_word(REG_TABLE_DATA, random_gain(3000));

    read_status(status);
    while (status[3:0] != RELOAD && status[3:0] != ON) read_status(status);
    if (status[3:0] != RELOAD) fail("the reload ended before the table writes meant for it");
    table_write(0 * 256 + 1, random_gain(3000));
    table_write(3 * 256 + 254, random_gain(3000));
    wait_state(ON, 200, "power-up with table writes around the reload");
    resume_traffic(kinds);
    for (int k = 0; k < SLICE_COUNT; k++) wait_packets(k, packets_of[k] + 1, 400, "after writes around the reload");

    // Writes with the clamps closed on the way down, and in OFF
    for (int k = 0; k < SLICE_COUNT; k++) stop_at_sweep_end[k] = 1;
    while (stream_mode[0] == 1 || stream_mode[1] == 1 || stream_mode[2] == 1 || stream_mode[3] == 1)
      @(posedge smp_clk);
    reg_write_word(REG_COMMAND, 32'h2);
    read_status(status);
    while (status[3:0] != RELEASE && status[3:0] != OFF) read_status(status);
    slices_running = 0;
    table_write(1 * 256 + 200, random_gain(3000));
    read_status(status);
    if (status[4]) fail($sformatf("table write during the power-down: STATUS 0x%08h, clamps open", status));
    if (status[3:0] != RELEASE)
      note($sformatf("the power-down reached state %0d before the table write ended", status[3:0]));
    wait_state(OFF, 100, "power-down with a table write");
    table_write(3 * 256 + 3, random_gain(3000));
    regulator_up_ns = 2000.0;
    regulator_down_ns = 2000.0;
    packets_of = '{0, 0, 0, 0};
    power_up(kinds, "power-up after writes with the clamps closed");
    for (int k = 0; k < SLICE_COUNT; k++) wait_packets(k, 1, 400, "after writes with the clamps closed");
  endtask

  task automatic test_overrun();
    int kinds [SLICE_COUNT];
    logic [31:0] value;
    logic [31:0] dropped_before;
    logic [31:0] aborted_before;
    longint stop_cycle;

    run_case("top_overrun");
    power_down("after the overrun case");

    // Phases one pair closer than the minimum: every other dump is dropped
    configure(16, 0, 3, 6, 9, 0, 0, 0);
    if (!case_loaded) load_table(0, 3, 3000);
    kinds = '{NOISE_FULL, NOISE_FULL, NOISE_FULL, NOISE_FULL};
    reg_read_word(REG_DUMPS_DROPPED, dropped_before);
    packets_of = '{0, 0, 0, 0};
    power_up(kinds, "overrun power-up");
    wait_packets(0, 2, 400, "overrun");
    wait_packets(2, 2, 400, "overrun");
    reg_read_word(REG_DUMPS_DROPPED, value);
    if (value == dropped_before) fail("no dump counted as dropped with phases 3 pairs apart");
    if (packets_of[1] + packets_of[3] != 0 && value - dropped_before < 2)
      fail($sformatf("dropped dumps %0d", value - dropped_before));
    power_down("after overrun");

    // Aborts in part 0 on slices 1 to 3, each with its own timeout: the
    // samples stop 100 beats into the dump
    configure(16, 0, 4, 8, 12, 0, 0, 0);
    reg_read_word(REG_DUMPS_ABORTED, aborted_before);
    kinds = '{NOISE_FULL, NOISE_FULL, NOISE_FULL, NOISE_FULL};
    packets_of = '{0, 0, 0, 0};
    power_up(kinds, "abort power-up");
    wait_packets(0, 1, 400, "before the aborts");
    for (int k = 1; k < SLICE_COUNT; k++) begin
      while (!(scoreboard[k].last_pair % 16 == phase_of[k] && scoreboard[k].sweep % 2 == 0
               && sweep_position[k] == 100 && scoreboard[k].last_pair > phase_of[k]))
        @(posedge smp_clk);
      stream_mode[k] = 0;
      wait_cycles(900);
      reg_read_word(REG_DUMPS_ABORTED, value);
      if (value != aborted_before + k - 1)
        fail($sformatf("collection of slice %0d aborted before 1024 cycles without a dump beat", k));
      wait_cycles(500);
      reg_read_word(REG_DUMPS_ABORTED, value);
      if (value != aborted_before + k) fail($sformatf("abort in part 0 of slice %0d not counted", k));
      if (in_packet && packet.slice == k) fail("an aborted part 0 collection sent a packet");
      scoreboard[k].taint_from(0);
      start_traffic(k, NOISE_FULL);
    end

    // Abort in part 1 on slice 0: the packet goes out flagged
    begin
      int next_pair;
      next_pair = scoreboard[0].last_pair + 16 - scoreboard[0].last_pair % 16;
      while (!(scoreboard[0].last_pair == next_pair && scoreboard[0].sweep % 2 == 1 && sweep_position[0] == 100))
        @(posedge smp_clk);
    end
    expect_abort[0] = 1;
    abort_part1_beats[0] = 100;
    stream_mode[0] = 0;
    stop_cycle = cycle;
    abort_stop_cycle[0] = cycle;
    wait_packets(0, packets_of[0] + 1, 100, "abort in part 1");
    reg_read_word(REG_DUMPS_ABORTED, value);
    if (value != aborted_before + 4) fail($sformatf("aborts counted %0d, expected 4", value - aborted_before));

    // Power-down completes once the timeout has passed
    reg_write_word(REG_COMMAND, 32'h2);
    while (power_request !== 1'b0) @(posedge smp_clk);
    if (cycle < stop_cycle + 1024) fail("power_request fell before the dump timeout");
    wait_state(OFF, 100, "power-down after the aborts");
    expect_abort[0] = 0;
  endtask

  task automatic test_adaptation();
    int kinds [SLICE_COUNT];
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] middle;
    logic [31:0] previous;
    int index;

    run_case("top_adaptation_single");
    power_down("after the single pass case");

    // Saturation at both ends: slice 0 is driven toward -2, slice 1 toward +2
    configure(16, 0, 4, 8, 12, 0, 1, 0);
    if (!case_loaded) load_table(0, 3, 2000);
    for (int c = 0; c < CHANNELS; c += 8) begin
      table_write(c, make_gain(-31000 + c, 0));
      table_write(256 + c, make_gain(31000 - c, 0));
    end
    kinds = '{NOISE_FIRST_SILENT, NOISE_SECOND_SMALL, NOISE_FULL, NOISE_FULL};
    packets_of = '{0, 0, 0, 0};
    table_reader_on = 1;
    power_up(kinds, "saturation power-up");
    wait_packets(1, 2, 400, "saturation");
    table_reader_on = 0;
    while (port_busy) @(posedge reg_clk);
    for (int c = 0; c < CHANNELS; c += 40) begin
      table_check(c, "saturation at -2");
      if (table_word[c][31:16] != 16'h8000) fail($sformatf("slice 0 channel %0d did not saturate at -2", c));
      table_check(256 + c, "saturation at +2");
      if (table_word[256 + c][31:16] != 16'h7FFF) fail($sformatf("slice 1 channel %0d did not saturate at +2", c));
    end

    // Register accesses to the table during a pass on the same words
    while (!(in_packet && packet.slice == 2 && word_index > 10 && word_index < 100)) @(posedge smp_clk);
    index = 2 * 256 + 200;
    previous = table_word[index];
    written = make_gain(12345, -2345);
    reg_write_word(REG_TABLE_ADDRESS, index);
    reg_access(1, REG_TABLE_DATA, written, value);
    reg_read_word(REG_TABLE_DATA, middle);
    while (in_packet) @(posedge smp_clk);
    reg_read_word(REG_TABLE_DATA, value);

    // The write lands before the update of channel 200 reads it, or after that
    // update, never inside it; a read sees the word before or after an update
    begin
      logic [31:0] real_first;
      logic [31:0] both;
      logic [31:0] imaginary_only;
      real_first = adapt_real(written, packet.cross_real[200], adaptation_mu);
      both = adapt_imaginary(real_first, packet.cross_imaginary[200], packet.difference[200], adaptation_mu);
      imaginary_only = adapt_imaginary(written, packet.cross_imaginary[200], packet.difference[200], adaptation_mu);
      if (value !== written && value !== both && value !== imaginary_only)
        fail($sformatf("table word after a pass: 0x%08h, written 0x%08h, updated 0x%08h or 0x%08h", value,
                       written, imaginary_only, both));
      if (middle !== written && middle !== real_first && middle !== both && middle !== imaginary_only)
        fail($sformatf("table word read during a pass: 0x%08h, written 0x%08h", middle, written));
      note($sformatf("table word written during a pass ends as 0x%08h (written 0x%08h)", value, written));
    end
    table_word[index] = value;
    scoreboard[2].gain_change_untimed(200, value, 1);
    scoreboard[2].taint_from(scoreboard[2].last_pair - 2);
    wait_packets(3, packets_of[3] + 1, 400, "after the table access during a pass");
  endtask

  // The model's case converges slice 1 from a hotter chain 1; we then run
  // chain 2 at 0.8 of chain 1 on slices 0 and 1 with mu 1 and check that the
  // real gain settles near 1.25.
  task automatic test_converge();
    run_case("top_adaptation_converge");
    if (case_loaded) power_down("after the convergence case");
    configure(16, 0, 4, 8, 12, 0, 1, 1);
    for (int c = 0; c < CHANNELS; c += 37) table_write(c, 32'h4000_0000);
    if (!case_loaded) load_table(0, 3, 0);
    packets_of = '{0, 0, 0, 0};
    power_up('{NOISE_RATIO, NOISE_RATIO, NOISE_FULL, NOISE_FULL}, "convergence power-up");
    wait_packets(0, 4, 800, "convergence");
    for (int c = 0; c < CHANNELS; c += 37) begin
      int re;
      table_check(c, "converged gain");
      re = gain_part(table_word[c][31:16]);
      if (re < 19456 || re > 21504) fail($sformatf("channel %0d real gain %0d did not settle near 1.25", c, re));
    end
  endtask

  // Antenna colder than the reference on slices 0 and 1, switching every 2
  // pairs, mu 1, from gain 1.0: the difference sum is negative, so the
  // imaginary update takes the other sign and must still settle near -0.18
  task automatic test_cold();
    int kinds [SLICE_COUNT];
    configure(16, 0, 4, 8, 12, 2, 1, 1);
    load_table(0, 1, 0);
    kinds = '{NOISE_COLD_ANTENNA, NOISE_COLD_ANTENNA, -1, -1};
    packets_of = '{0, 0, 0, 0};
    power_up(kinds, "cold antenna power-up");
    wait_packets(0, 9, 1200, "cold antenna");
    wait_packets(1, 9, 1200, "cold antenna");
    for (int k = 0; k < 2; k++) begin
      int im_sum;
      im_sum = 0;
      for (int c = k; c < CHANNELS; c += 37) begin
        int re;
        int im;
        table_check(k * 256 + c, "cold antenna gain");
        re = gain_part(table_word[k * 256 + c][31:16]);
        im = gain_part(table_word[k * 256 + c][15:0]);
        im_sum += im;
        if (re < 16300 || re > 17900 || im < -4200 || im > -1500)
          fail($sformatf("slice %0d channel %0d gain %0d %0d did not settle near 17092 -3014", k, c, re, im));
      end
      note($sformatf("slice %0d mean imaginary gain %0d over 7 channels, target -3014", k, im_sum / 7));
      if (im_sum / 7 < -3600 || im_sum / 7 > -2000)
        fail($sformatf("slice %0d mean imaginary gain %0d, expected near -3014", k, im_sum / 7));
    end
  endtask

  task automatic test_phases();
    int kinds [SLICE_COUNT];
    // Phases 5 pairs apart and switching every 3 pairs, so blanked pairs fall
    // on dump pairs of slices 0, 2 and 3
    configure(20, 1, 6, 11, 16, 3, 0, 0);
    load_table(0, 3, 3000);
    gap_percent = '{0, 1, 0, 1};
    kinds = '{NOISE_FULL, NOISE_FULL, NOISE_FULL, NOISE_FULL};
    power_up(kinds, "phases power-up");
    for (int k = 0; k < SLICE_COUNT; k++) wait_packets(k, 2, 600, "phases");
    expect_register(REG_DUMPS_DROPPED, 0, '1, "phases DUMPS_DROPPED");
  endtask

  // March C- makes ten accesses a word, over two 512-word and two 256-word macros
  localparam int MARCH_CYCLES = 10 * (2 * 512 + 2 * 256);
  localparam int TOP_BIST_CYCLES = 15378;
  localparam int HELD_ACCESS_CYCLE = 5;
  localparam int TOP_BIST_DELAY = 2;

  // A top BIST command held through smp_rst_n is made in a known cycle after
  // the release, and a power-up waiting in OFF behind the run raises
  // power_request one cycle after it, so that edge gives the run's length
  // exactly. Cycle 0 is the one in which smp_rst_n rises, and every signal is
  // read in the middle of a cycle.
  task automatic timed_top_bist();
    int length;
    int waited;
    int expected;
    logic [31:0] status;

    port_hold = 1;
    while (port_busy) @(posedge reg_clk);
    @(negedge smp_clk);
    smp_rst_n = 0;
    @(posedge reg_clk);
    reg_req <= 1;
    reg_write <= 1;
    reg_addr <= REG_COMMAND;
    reg_wdata <= 32'h8;
    #(RESET_MINIMUM);
    @(negedge smp_clk);
    smp_rst_n = 1;
    after_smp_reset();
    length = 0;

    fork
      while (power_request !== 1'b1 && length < 4 * TOP_BIST_CYCLES) begin
        @(negedge smp_clk);
        length++;
      end
      begin
        waited = 0;
        while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
          @(posedge reg_clk);
          waited++;
        end
        if (reg_ack !== 1'b1) fail("top BIST command held through smp_rst_n never acknowledged");
        reg_req <= 0;
        while (reg_ack !== 1'b0) @(posedge reg_clk);
        port_hold = 0;
        read_status(status);
        if (status[11]) fail("top BIST refused after smp_rst_n");
        if (!status[10]) fail("top BIST not running after its command");
        slices_off = 0;
        reg_write_word(REG_COMMAND, 32'h1);
        read_status(status);
        if (status[3:0] != OFF || status[13:12] != 1 || !status[10])
          fail($sformatf("power-up during a top BIST run: STATUS 0x%08h, expected OFF with the power-up pending",
                         status));
      end
    join

    expected = HELD_ACCESS_CYCLE + TOP_BIST_DELAY + TOP_BIST_CYCLES + 1;
    note($sformatf("power_request rose in cycle %0d after the release", length));
    if (length != expected)
      fail($sformatf("top BIST took %0d cycles, expected exactly %0d (power_request in cycle %0d, expected %0d)",
                     length - expected + TOP_BIST_CYCLES, TOP_BIST_CYCLES, length, expected));
    if (length - expected + TOP_BIST_CYCLES < MARCH_CYCLES)
      fail($sformatf("top BIST took %0d cycles, fewer than the %0d of March C- over its four macros",
                     length - expected + TOP_BIST_CYCLES, MARCH_CYCLES));
    expect_register(REG_BIST_STATUS, 32'h200, 32'h310, "top BIST result");
    wait_state(ON, 200, "power-up after the top BIST");
    power_down("after the top BIST");
  endtask

  task automatic test_bist();
    int kinds [SLICE_COUNT];
    logic [31:0] status;

    // Top BIST before the table is written: allowed, and exactly as long as
    // the specification gives
    timed_top_bist();

    // Top BIST after a table write: refused, table kept
    configure(16, 0, 4, 8, 12, 0, 0, 0);
    load_table(0, 1, 3000);
    reg_write_word(REG_COMMAND, 32'h8);
    read_status(status);
    if (!status[11]) fail("top BIST not refused after a table write");
    if (status[10]) fail("top BIST running after a table write");
    table_check(17, "table after a refused top BIST");

    // Slice BIST in ON, then clearing and reload
    kinds = '{NOISE_FULL, NOISE_FULL, NOISE_FULL, NOISE_FULL};
    power_up(kinds, "BIST power-up");
    wait_packets(0, 1, 400, "before slice BIST");
    reg_write_word(REG_COMMAND, 32'h4);
    wait_state(ON, 400, "slice BIST");
    expect_register(REG_BIST_STATUS, 32'h100, 32'h10F, "slice BIST result");
    for (int k = 0; k < SLICE_COUNT; k++) last_dump_pair[k] = -1;
    for (int k = 0; k < SLICE_COUNT; k++) wait_packets(k, packets_of[k] + 1, 400, "after slice BIST");
  endtask

  bit stall_on = 0;

  always @(posedge smp_clk)
    if (stall_on) axis_tready <= random_below(100) < 70;
    else axis_tready <= 1;

  task automatic test_stall();
    int kinds [SLICE_COUNT];
    configure(16, 0, 4, 8, 12, 1, 1, 8);
    load_table(0, 3, 3000);
    kinds = '{NOISE_FULL, NOISE_FULL, NOISE_FULL, NOISE_FULL};
    stall_on = 1;
    power_up(kinds, "stall power-up");
    wait_packets(0, 2, 600, "stall");
    wait_packets(2, 1, 600, "stall");
    drain_and_count("stall");
    stall_on = 0;
  endtask

  task automatic shift_check(int cycles, bit clamps_closed, string what);
    logic request;
    logic [15:0] seen_one;
    request = power_request;
    seen_one = '0;
    scan_garbage = 1;
    shift_clocks = 1;
    test_mode = 1;
    @(posedge smp_clk);
    scan_en = 1;
    repeat (cycles) begin
      @(negedge smp_clk);
      scan_in = clamps_closed ? SCAN_CHAINS'(next_random()) : '1;
      @(posedge smp_clk);
      if (power_request !== request) fail($sformatf("%s: power_request changed during scan shift", what));
      if (clamps_closed && scan_out[15:0] !== 16'h0)
        fail($sformatf("%s: slice scan outputs 0x%04h through closed clamps", what, scan_out[15:0]));
      if (!clamps_closed) begin
        for (int i = 0; i < 16; i++) begin
          if (seen_one[i] && scan_out[i] !== 1'b1)
            fail($sformatf("%s: slice chain %0d output fell to %b while shifting ones", what, i, scan_out[i]));
          if (scan_out[i] === 1'b1) seen_one[i] = 1;
        end
      end
    end
    scan_en = 0;
    @(posedge smp_clk);
    test_mode = 0;
    shift_clocks = 0;
    if (!clamps_closed && seen_one != 16'hFFFF)
      note($sformatf("%s: chains 0x%04h never showed a one after %0d shifts", what, ~seen_one, cycles));
  endtask

  // Capture mode: in test_mode the reset synchronizers are bypassed, so the
  // pins must reset the logic while test_mode is high
  task automatic capture_resets();
    int waited;
    reg_write_word(REG_INTEGRATION, 20);
    test_mode = 1;
    wait_cycles(4);
    #2.1;
    smp_rst_n = 0;
    #(RESET_MINIMUM);
    smp_rst_n = 1;
    wait_cycles(4);

    // reg_rst_n while reg_ack is high; the port rules demand it low at once
    port_hold = 1;
    while (port_busy) @(posedge reg_clk);
    reg_req <= 1;
    reg_write <= 0;
    reg_addr <= REG_ID;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) fail("no reg_ack in capture mode");
    #3.0;
    reg_rst_n = 0;
    reg_req <= 0;
    #(RESET_MINIMUM);
    reg_rst_n = 1;
    test_mode = 0;
    port_hold = 0;
    wait_cycles(8);
    after_smp_reset();
    expect_register(REG_INTEGRATION, 16, '1, "INTEGRATION after smp_rst_n in capture mode");
  endtask

  task automatic test_scan();
    int kinds [SLICE_COUNT];
    capture_resets();
    wait_state(OFF, 50, "before scan");
    for (int k = 0; k < SLICE_COUNT; k++) start_traffic(k, NOISE_FULL);
    shift_check(2000, 1, "slices off");
    reset_both(RESET_MINIMUM);
    after_smp_reset();
    wait_state(OFF, 50, "after the first shift");

    configure(16, 0, 4, 8, 12, 0, 0, 0);
    load_table(0, 0, 3000);
    kinds = '{NOISE_FULL, NOISE_FULL, NOISE_FULL, NOISE_FULL};
    power_up(kinds, "scan power-up");
    slices_running = 0;
    check_switches = 0;
    shift_check(3000, 0, "slices on");
    reset_both(RESET_MINIMUM);
    after_smp_reset();
    check_switches = 1;
    while (power_good) @(posedge smp_clk);
    wait_state(OFF, 50, "after the second shift");
    packets_of = '{0, 0, 0, 0};
    power_up(kinds, "power-up after scan");
    wait_packets(0, 1, 300, "after scan");
  endtask

  // Watchdog

  realtime watchdog_us = 4000.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    if (!finished) begin
      fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
      finish_run();
    end
  end

  task automatic finish_run();
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("RUN %s: %0d packets checked, %0d errors, %0.0f ns", test_name, packets_checked, errors, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // Main sequence

  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("error_limit=%d", error_limit)) ;
    if ($value$plusargs("period_ns=%s", text)) smp_period = text.atoreal();
    smp_high = $floor(smp_period * 500.0) / 1000.0;
    smp_low = smp_period - smp_high;
    random_state = 32'h9E37_79B9 ^ seed;

    // Both resets from time 0; the resets run holds them for exactly the
    // minimum length, which with a random start state is the case to prove
    smp_rst_n = 0;
    reg_rst_n = 0;
    #(test_name == "resets" ? RESET_MINIMUM : RESET_MINIMUM + 80.0);
    smp_rst_n = 1;
    reg_rst_n = 1;
    reset_applied = 1;
    @(posedge reg_clk);

    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "power": test_power();
      "overrun": test_overrun();
      "adaptation": test_adaptation();
      "converge": test_converge();
      "phases": test_phases();
      "cold": test_cold();
      "bist": test_bist();
      "stall": test_stall();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
