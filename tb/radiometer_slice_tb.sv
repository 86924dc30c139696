`timescale 1ns / 1ps

// Slice testbench: reference model cases, BIST, clearing and a full-rate workload
module radiometer_slice_tb;
  import radiometer_pkg::*;
  import radiometer_tb_pkg::*;

  localparam int MAX_LINES = 16384;
  localparam int MAX_DUMPS = 8192;
  localparam int RESET_CYCLES = 64;
  localparam int FIRST_LINE_DELAY = 520;
  localparam int BIST_TIMEOUT = 200000;

  // March C- makes ten accesses a word, over three 256-word macros and one of 512
  localparam int MARCH_CYCLES = 10 * (3 * 256 + 512);

  string   test_name = "basic";
  int      seed = 1;
  realtime smp_period = 8.695;
  realtime smp_high = 4.347;
  realtime smp_low = 4.348;
  int      errors = 0;
  int      error_limit = 40;
  bit      finished = 0;

  // Clock

  logic   smp_clk = 0;
  longint cycle = 0;

  initial begin
    #1.3;
    forever begin
      #(smp_low) smp_clk = 1;
      #(smp_high) smp_clk = 0;
    end
  end

  always @(posedge smp_clk) cycle <= cycle + 1;

  // Ports

  logic        slice_reset = 1;
  logic [47:0] sample_data = '0;
  logic [7:0]  sample_channel = '0;
  logic        sample_sweep = 0;
  logic        sample_valid = 0;
  logic        accumulate_enable = 1;
  logic [15:0] integration_sweeps = 16'd2;
  logic [15:0] integration_phase = 16'd0;
  logic        phase_state = 0;
  logic        phase_blank = 0;
  logic        coef_write = 0;
  logic [7:0]  coef_channel = '0;
  logic [31:0] coef_data = '0;
  logic        bist_start = 0;
  logic        dump_valid;
  logic        dump_part;
  logic [7:0]  dump_channel;
  logic [95:0] dump_data;
  logic        pair_start;
  logic        bist_done;
  logic        bist_fail;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  radiometer_slice dut (
    .smp_clk            (smp_clk),
    .slice_reset        (slice_reset),
    .sample_data        (sample_data),
    .sample_channel     (sample_channel),
    .sample_sweep       (sample_sweep),
    .sample_valid       (sample_valid),
    .accumulate_enable  (accumulate_enable),
    .integration_sweeps (integration_sweeps),
    .integration_phase  (integration_phase),
    .phase_state        (phase_state),
    .phase_blank        (phase_blank),
    .coef_write         (coef_write),
    .coef_channel       (coef_channel),
    .coef_data          (coef_data),
    .bist_start         (bist_start),
    .dump_valid         (dump_valid),
    .dump_part          (dump_part),
    .dump_channel       (dump_channel),
    .dump_data          (dump_data),
    .pair_start         (pair_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors == error_limit) $display("ERROR further errors are counted only");
  endfunction

  // Case files

  logic [31:0]  case_config [6];
  logic [31:0]  case_coefficients [CHANNELS];
  logic [59:0]  case_samples [MAX_LINES];
  logic [43:0]  case_control [MAX_LINES];
  logic [107:0] case_dump [MAX_DUMPS];
  int           case_lines = 0;
  int           case_dumps = 0;
  int           case_pair_starts = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(string name, output bit loaded);
    string folder;
    folder = {"tests/cases/slice_", name, "/"};
    loaded = 0;
    if (!file_exists({folder, "config.hex"})) begin
      fail($sformatf("case slice_%s is missing", name));
      return;
    end
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "coefficients.hex"}, case_coefficients);
    $readmemh({folder, "samples.hex"}, case_samples);
    $readmemh({folder, "control.hex"}, case_control);
    $readmemh({folder, "dump.hex"}, case_dump);
    case_lines = case_config[2];
    case_dumps = case_config[3];
    case_pair_starts = case_config[4];
    if (case_config[5] != SAMPLES_PER_BEAT)
      fail($sformatf("case slice_%s is for %0d samples a beat, the package has %0d", name, case_config[5],
                     SAMPLES_PER_BEAT));
    if (case_lines > MAX_LINES || case_dumps > MAX_DUMPS) fail("case larger than the bench's arrays");
    loaded = 1;
  endtask

  // Dump monitor: compares every dump beat with the case, in order

  bit     compare_on = 0;
  int     dump_index = 0;
  int     pair_starts = 0;
  int     pair_start_width = 0;
  bit     own_model_on = 0;

  always @(posedge smp_clk) begin
    if (!slice_reset && !test_mode) begin
      if ($isunknown({dump_valid, pair_start})) fail("dump_valid or pair_start is unknown");
      if (pair_start === 1'b1) begin
        pair_starts++;
        pair_start_width++;
        if (pair_start_width > 1) fail("pair_start high for more than one cycle");
      end else begin
        pair_start_width = 0;
      end
      if (dump_valid === 1'b1 && compare_on) begin
        logic [104:0] observed;
        observed = {dump_part, dump_channel, dump_data};
        if (dump_index >= case_dumps) begin
          fail($sformatf("dump beat %0d beyond the case's %0d", dump_index, case_dumps));
        end else if (observed !== case_dump[dump_index][104:0]) begin
          fail($sformatf("dump beat %0d: part %0d channel %0d data %024h, expected part %0d channel %0d data %024h",
                         dump_index, dump_part, dump_channel, dump_data, case_dump[dump_index][104],
                         case_dump[dump_index][103:96], case_dump[dump_index][95:0]));
        end
        dump_index++;
      end
      if (dump_valid === 1'b1 && own_model_on) check_own_dump();
    end
  end

  // Reset and coefficient load, as the top does it

  task automatic reset_slice();
    @(posedge smp_clk);
    slice_reset <= 1;
    sample_valid <= 0;
    sample_sweep <= 0;
    coef_write <= 0;
    phase_state <= 0;
    phase_blank <= 0;
    accumulate_enable <= 1;
    repeat (RESET_CYCLES) @(posedge smp_clk);
    slice_reset <= 0;
  endtask

  task automatic load_coefficients(logic [31:0] words [CHANNELS]);
    for (int c = 0; c < CHANNELS; c++) begin
      @(posedge smp_clk);
      coef_write <= 1;
      coef_channel <= c;
      coef_data <= words[c];
    end
    @(posedge smp_clk);
    coef_write <= 0;
  endtask

  // Plays lines first .. last of the case, one a cycle
  task automatic play_case(int first, int last);
    for (int i = first; i <= last; i++) begin
      @(posedge smp_clk);
      sample_valid <= case_samples[i][57];
      sample_sweep <= case_samples[i][56];
      sample_channel <= case_samples[i][55:48];
      sample_data <= case_samples[i][47:0];
      accumulate_enable <= case_control[i][43];
      phase_state <= case_control[i][42];
      phase_blank <= case_control[i][41];
      coef_write <= case_control[i][40];
      coef_channel <= case_control[i][39:32];
      coef_data <= case_control[i][31:0];
    end
    @(posedge smp_clk);
    sample_valid <= 0;
    sample_sweep <= 0;
    coef_write <= 0;
  endtask

  task automatic finish_case(string what);
    repeat (600) @(posedge smp_clk);
    if (dump_index != case_dumps)
      fail($sformatf("%s: %0d dump beats, expected %0d", what, dump_index, case_dumps));
    if (pair_starts != case_pair_starts)
      fail($sformatf("%s: %0d pair starts, expected %0d", what, pair_starts, case_pair_starts));
    $display("CASE %s: %0d dump beats, %0d pair starts", what, dump_index, pair_starts);
  endtask

  // Runs a case from reset, as the reference model document describes
  task automatic run_case(string name, bit bist_first);
    bit loaded;
    load_case(name, loaded);
    if (!loaded) return;
    integration_sweeps <= case_config[0][15:0];
    integration_phase <= case_config[1][15:0];
    reset_slice();
    if (bist_first) begin
      @(negedge smp_clk);
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail($sformatf("bist_done %b bist_fail %b after slice_reset, expected both low", bist_done, bist_fail));
      run_bist(0);
      run_bist(1);
    end
    fork
      load_coefficients(case_coefficients);
      repeat (FIRST_LINE_DELAY - 1) @(posedge smp_clk);
    join
    dump_index = 0;
    pair_starts = 0;
    compare_on = 1;
    play_case(0, case_lines - 1);
    finish_case(name);
    compare_on = 0;
  endtask

  // BIST

  // Cycles from the one with bist_start high to the first with bist_done
  // high. bist_start is driven and bist_done read at the falling edge,
  // because at the rising edge the simulator may let the start race the
  // BIST's gated clock and count one cycle fewer.
  localparam int BIST_LENGTH = 12842;

  // With a second bist_start in the middle of the run, which must be ignored
  task automatic run_bist(bit restart_in_middle);
    int length;
    bit fell;
    @(negedge smp_clk);
    bist_start = 1;
    @(negedge smp_clk);
    bist_start = 0;
    length = 1;
    fell = 0;
    forever begin
      if (bist_done === 1'b0) fell = 1;
      if (bist_done === 1'b1 && fell) break;
      if (bist_done === 1'b1 && length > 8) begin
        fail("bist_done did not fall at the start of a run");
        break;
      end
      if (length >= BIST_TIMEOUT) break;
      @(negedge smp_clk);
      length++;
      bist_start = restart_in_middle && length == 3000;
    end
    if (bist_done !== 1'b1) fail("BIST did not finish");
    else if (bist_fail !== 1'b0) fail("BIST reports a failure");
    $display("BIST done after %0d cycles, fail %b", length, bist_fail);
    if (length < MARCH_CYCLES)
      fail($sformatf("BIST took %0d cycles, fewer than the %0d of March C- over every macro", length, MARCH_CYCLES));
    if (length != BIST_LENGTH)
      fail($sformatf("BIST took %0d cycles, expected exactly %0d%s", length, BIST_LENGTH,
                     restart_in_middle ? " with a second bist_start in the middle" : ""));
    repeat (16) begin
      @(negedge smp_clk);
      if (bist_done !== 1'b1 || bist_fail !== 1'b0)
        fail($sformatf("bist_done %b bist_fail %b after the run", bist_done, bist_fail));
    end
    repeat (FIRST_LINE_DELAY) @(posedge smp_clk);
  endtask

  // Clearing: a case is cut by slice_reset in mid-traffic, then played again
  // from the start; the second run must match the case exactly.
  task automatic test_clear();
    bit loaded;
    load_case("basic", loaded);
    if (!loaded) return;
    integration_sweeps <= case_config[0][15:0];
    integration_phase <= case_config[1][15:0];
    reset_slice();
    fork
      load_coefficients(case_coefficients);
      repeat (FIRST_LINE_DELAY - 1) @(posedge smp_clk);
    join
    play_case(0, case_lines * 3 / 4);
    reset_slice();
    fork
      load_coefficients(case_coefficients);
      repeat (FIRST_LINE_DELAY - 1) @(posedge smp_clk);
    join
    dump_index = 0;
    pair_starts = 0;
    compare_on = 1;
    play_case(0, case_lines - 1);
    finish_case("clear");
    compare_on = 0;
  endtask

  // Full-rate workload with the bench's own model

  slice_scoreboard scoreboard;
  logic [31:0]     gains [CHANNELS];
  int              dump_pair = -1;
  int              own_beats = 0;
  int              own_dumps = 0;
  realtime         rate_figure = -1;
  realtime         window_start_ns = -1;
  realtime         window_end_ns = -1;
  int unsigned     random_state = 1;

  function automatic int unsigned next_random();
    random_state = random_state * 1664525 + 1013904223;
    return random_state;
  endfunction

  function automatic void check_own_dump();
    slice_scoreboard::sums_t observed;
    slice_scoreboard::sums_t expected;
    logic [63:0] statistics_all;
    logic [63:0] statistics_open;
    bit checkable;
    int c;
    int length;

    length = integration_sweeps == 0 ? 1 : integration_sweeps;
    c = dump_channel;
    // Part 0 beats leave while their own pair is still the newest one
    if (dump_part == 0 && dump_pair != scoreboard.last_pair) begin
      dump_pair = scoreboard.last_pair;
      own_dumps++;
      if (own_dumps == 2) begin
        window_start_ns = scoreboard.slot_start_time[scoreboard.slot_of(dump_pair)];
        window_end_ns = window_start_ns + 512 * smp_period;
      end
    end
    if (dump_pair < 0) return;
    observed.difference = word_signed(dump_data[31:0]);
    observed.total = longint'(dump_data[63:32]);
    observed.cross_real = word_signed(dump_data[95:64]);
    observed.cross_imaginary = word_signed(dump_data[31:0]);
    if (dump_part == 0) begin
      void'(scoreboard.sums_match(dump_pair - length, dump_pair - 1, c, observed, 0, expected, checkable));
      if (observed.difference != expected.difference || observed.total != expected.total
          || observed.cross_real != expected.cross_real)
        fail($sformatf("pair %0d channel %0d part 0: D %0d T %0d XR %0d, expected %0d %0d %0d", dump_pair, c,
                       observed.difference, observed.total, observed.cross_real, expected.difference,
                       expected.total, expected.cross_real));
    end else begin
      void'(scoreboard.sums_match(dump_pair - length, dump_pair - 1, c, observed, 1, expected, checkable));
      if (observed.cross_imaginary != expected.cross_imaginary)
        fail($sformatf("pair %0d channel %0d part 1: XI %0d, expected %0d", dump_pair, c,
                       observed.cross_imaginary, expected.cross_imaginary));
      scoreboard.statistics(dump_pair - length, dump_pair - 1, statistics_all, statistics_open);
      if (dump_data[95:32] !== statistics_all)
        fail($sformatf("pair %0d statistics 0x%016h, expected 0x%016h", dump_pair, dump_data[95:32],
                       statistics_all));
      if (own_dumps == 2 && c == 255 && rate_figure < 0)
        rate_figure = real'(statistics_all[63:44]) * SAMPLES_PER_BEAT * 1000.0
                      / (scoreboard.slot_start_time[scoreboard.slot_of(dump_pair)]
                         - scoreboard.slot_start_time[scoreboard.slot_of(dump_pair - length)]);
    end
    own_beats++;
  endfunction

  task automatic test_workload();
    int order [CHANNELS];
    scoreboard = new(0);
    for (int c = 0; c < CHANNELS; c++) begin
      logic [15:0] re;
      logic [15:0] im;
      re = 16'(14000 + (next_random() >> 20) % 5000);
      im = 16'((next_random() >> 20) % 4000 - 2000);
      gains[c] = {re, im};
      scoreboard.set_gain(c, gains[c], 1);
    end
    integration_sweeps <= 4;
    integration_phase <= 1;
    reset_slice();
    fork
      load_coefficients(gains);
      repeat (FIRST_LINE_DELAY - 1) @(posedge smp_clk);
    join
    own_model_on = 1;

    // Ten integrations of full-scale noise, one beat a cycle
    for (int sweep = 0; sweep < 2 * 4 * 10 + 4; sweep++) begin
      for (int c = 0; c < CHANNELS; c++) order[c] = c;
      for (int c = CHANNELS - 1; c > 0; c--) begin
        int j;
        int t;
        j = int'((next_random() >> 8) % (c + 1));
        t = order[c];
        order[c] = order[j];
        order[j] = t;
      end
      for (int position = 0; position < CHANNELS; position++) begin
        logic [47:0] data;
        data = {next_random(), next_random()} >> 16;
        @(posedge smp_clk);
        sample_valid <= 1;
        sample_sweep <= position == 0;
        sample_channel <= order[position];
        sample_data <= data;
        scoreboard.add_beat(cycle, $realtime, position == 0, order[position], data, 0, 0);
      end
    end
    @(posedge smp_clk);
    sample_valid <= 0;
    sample_sweep <= 0;
    repeat (600) @(posedge smp_clk);
    own_model_on = 0;
    if (own_dumps < 9) fail($sformatf("%0d dumps in the workload, expected 9 or more", own_dumps));
    $display("WORKLOAD %0d dump beats checked in %0d dumps", own_beats, own_dumps);
    if (rate_figure > 0) $display("FIGURE stream_msps %0.2f", rate_figure);
    else fail("no stream rate measured");
    $display("FIGURE window_start_ns %0.0f", window_start_ns);
    $display("FIGURE window_end_ns %0.0f", window_end_ns);
  endtask

  // Watchdog

  realtime watchdog_us = 1500.0;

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
    $display("RUN %s: %0d errors, %0.0f ns", test_name, errors, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("error_limit=%d", error_limit)) ;
    if ($value$plusargs("period_ns=%s", text)) smp_period = text.atoreal();
    smp_high = $floor(smp_period * 500.0) / 1000.0;
    smp_low = smp_period - smp_high;
    random_state = 32'h9E37_79B9 ^ seed;

    case (test_name)
      "basic", "hazard", "phase", "gain", "statistics", "restart": run_case(test_name, 0);
      "bist": run_case("basic", 1);
      "clear": test_clear();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
