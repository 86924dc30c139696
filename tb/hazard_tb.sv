`timescale 1ns / 1ps

// Port tests of the drain, the silence abort, mixed commands and reg_rst_n
module hazard_tb;
  import radiometer_pkg::*;

  localparam int SLICE_COUNT = 4;
  localparam realtime REG_PERIOD = 40.0;
  localparam realtime RESET_MINIMUM = 320.0;
  localparam realtime ACK_TIMEOUT = 40000.0;
  localparam realtime STATE_TIMEOUT = 60000.0;
  localparam realtime REGULATOR_DELAY = 300.0;

  // Power states
  localparam logic [3:0] OFF = 4'd1;
  localparam logic [3:0] REQUEST = 4'd2;
  localparam logic [3:0] RESET = 4'd3;
  localparam logic [3:0] RELOAD = 4'd4;
  localparam logic [3:0] ON = 4'd5;

  // Beats: h1_i of each lane at 1, or of lane 0 at 31 for one clipped sample
  localparam logic [47:0] PLAIN_BEAT = 48'h000001_000001;
  localparam logic [47:0] CLIPPED_BEAT = 48'h000001_00001F;

  string   test_name = "";
  int      seed = 1;
  realtime smp_period = 8.695;
  realtime smp_high = 4.347;
  realtime smp_low = 4.348;
  int      errors = 0;
  string   first_error = "";
  int unsigned random_state = 1;

  // Clocks

  logic    smp_clk = 0;
  logic    reg_clk = 0;
  realtime smp_edge = 0.0;
  realtime reg_fall = 0.0;
  longint  cycles = 0;

  initial begin
    #1.3;
    forever begin
      #(smp_low) smp_clk = 1;
      #(smp_high) smp_clk = 0;
    end
  end

  initial begin
    #7.1;
    forever begin
      #(REG_PERIOD / 2) reg_clk = 1;
      #(REG_PERIOD / 2) reg_clk = 0;
    end
  end

  // Every input is driven at a falling clock edge. A reg_req driven at a
  // rising edge was seen taken by the port at that same edge in Verilator.
  always @(posedge smp_clk) begin
    smp_edge = $realtime;
    cycles++;
  end

  always @(negedge reg_clk) reg_fall = $realtime;

  // Ports

  logic                    smp_rst_n = 1;
  logic                    reg_rst_n = 1;
  logic [47:0]             sample_data [SLICE_COUNT];
  logic [CHANNEL_BITS-1:0] sample_channel [SLICE_COUNT];
  logic                    sample_sweep [SLICE_COUNT];
  logic                    sample_valid [SLICE_COUNT];
  logic [31:0]             axis_tdata;
  logic                    axis_tvalid;
  logic                    axis_tlast;
  logic                    axis_tuser;
  logic                    axis_tready = 1;
  logic                    reg_req = 0;
  logic                    reg_write = 0;
  logic [7:0]              reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic [3:0]              phase_switch;
  logic                    power_request;
  logic                    power_good = 0;
  logic [SCAN_CHAINS-1:0]  scan_out;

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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out)
  );

  // Reporting

  function automatic void fail(string reason);
    errors++;
    if (errors == 1) first_error = reason;
    $display("ERROR %0.1f ns: %s", $realtime, reason);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int random_below(int limit);
    random_state = random_state * 1664525 + 1013904223;
    return int'((random_state >> 8) % limit);
  endfunction

  // Edge arithmetic. Both clocks run at fixed periods, so a future edge can be
  // named by its time.

  function automatic realtime next_smp_edge(realtime after);
    return smp_edge + smp_period * ($floor((after - smp_edge) / smp_period) + 1.0);
  endfunction

  function automatic realtime next_reg_fall(realtime at_or_after);
    return reg_fall + REG_PERIOD * $ceil((at_or_after - reg_fall) / REG_PERIOD);
  endfunction

  // Register port

  function automatic string access_kind(bit write);
    string kind;
    kind = "read";
    if (write) kind = "write";
    return kind;
  endfunction

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input realtime start = 0.0);
    do @(negedge reg_clk); while ($realtime < start - 0.001);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    finish_access(write, address, read_data);
  endtask

  task automatic finish_access(input bit write, input logic [7:0] address, output logic [31:0] read_data);
    realtime limit;
    limit = $realtime + ACK_TIMEOUT;
    do @(negedge reg_clk); while (reg_ack !== 1'b1 && $realtime < limit);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for the %s of address 0x%02h", access_kind(write), address));
    reg_req = 1'b0;
    limit = $realtime + ACK_TIMEOUT;
    do @(negedge reg_clk); while (reg_ack !== 1'b0 && $realtime < limit);
    if (reg_ack !== 1'b0) fail("reg_ack stays high after reg_req fell");
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, realtime start = 0.0);
    logic [31:0] unused;
    reg_access(1, address, data, unused, start);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    reg_access(0, address, '0, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic wait_state(logic [3:0] state, string what);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + STATE_TIMEOUT;
    read_register(REG_STATUS, status);
    while (status[3:0] != state && $realtime < limit) read_register(REG_STATUS, status);
    if (status[3:0] != state) fail($sformatf("%s: power state %0d, expected %0d", what, status[3:0], state));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge smp_clk);
  endtask

  task automatic smp_reset();
    @(negedge smp_clk);
    #1.1;
    smp_rst_n = 0;
    #(RESET_MINIMUM + 40.0);
    smp_rst_n = 1;
    wait_cycles(8);
  endtask

  int integration_pairs = 16;

  task automatic set_integration(int pairs);
    write_register(REG_INTEGRATION, pairs);
    integration_pairs = pairs;
  endtask

  // Regulator: power_good follows power_request after a delay

  initial
    forever begin
      @(posedge power_request);
      #(REGULATOR_DELAY);
      if (power_request === 1'b1) power_good = 1'b1;
      wait (power_request !== 1'b1);
      #(REGULATOR_DELAY);
      power_good = 1'b0;
    end

  realtime request_rise = 0.0;

  always @(posedge power_request) request_rise = $realtime;

  // Slice 0 samples, played from a queue of beats. A marked beat records the
  // time of the rising edge that samples it at the pins.

  typedef struct packed {
    logic                    valid;
    logic                    marker;
    logic                    clipped;
    logic [CHANNEL_BITS-1:0] channel;
    logic [7:0]              mark;
  } beat_t;

  beat_t   beat_queue [$];
  realtime mark_time [256];

  initial for (int m = 0; m < 256; m++) mark_time[m] = 0.0;

  always @(negedge smp_clk) begin
    beat_t beat;
    beat = '0;
    if (beat_queue.size() > 0) beat = beat_queue.pop_front();
    sample_valid[0] = beat.valid;
    sample_sweep[0] = beat.marker;
    sample_channel[0] = beat.channel;
    sample_data[0] = beat.clipped ? CLIPPED_BEAT : PLAIN_BEAT;
    if (beat.mark != 0) mark_time[beat.mark] = $realtime + smp_low;
  end

  // Edge that will sample a beat pushed now, between a rising and a falling edge
  function automatic realtime first_free_edge();
    return smp_edge + (beat_queue.size() + 1) * smp_period;
  endfunction

  function automatic void push_idle(int count);
    for (int i = 0; i < count; i++) beat_queue.push_back('0);
  endfunction

  // Sweep positions first to first + count - 1, the first ones clipped
  function automatic void push_beats(int first, int count, bit marker, int clipped, int first_mark,
                                     int last_mark);
    for (int i = 0; i < count; i++) begin
      beat_t beat;
      beat.valid = 1;
      beat.marker = marker && i == 0;
      beat.clipped = i < clipped;
      beat.channel = CHANNEL_BITS'(first + i);
      beat.mark = (i == 0) ? 8'(first_mark) : (i == count - 1) ? 8'(last_mark) : 8'd0;
      beat_queue.push_back(beat);
    end
  endfunction

  function automatic void push_pair(int clipped, int part1_mark, int end_mark);
    push_beats(0, CHANNELS, 1, clipped, 0, 0);
    push_beats(0, CHANNELS, 1, 0, part1_mark, end_mark);
  endfunction

  task automatic wait_mark(int mark);
    while (mark_time[mark] == 0.0 || $realtime < mark_time[mark]) @(posedge smp_clk);
  endtask

  // Stream monitor. It can hold a packet a few words before its end, where the
  // last buffer rows are not yet read.

  localparam int STALL_LEFT = 16;

  typedef struct {
    realtime     header_time;
    int          slice;
    int          sequence_number;
    int          words;
    logic [63:0] statistics;
    logic [31:0] status;
  } packet_t;

  packet_t packets [$];
  packet_t current;
  bit      in_packet = 0;
  bit      stall_armed = 0;
  realtime stall_from = 0.0;
  bit      stalled = 0;

  // A word valid and ready at the falling edge moves at the next rising edge
  always @(negedge smp_clk) begin
    if (stall_armed && in_packet && current.header_time >= stall_from
        && current.words >= PACKET_WORDS - STALL_LEFT) begin
      axis_tready = 1'b0;
      stalled = 1;
    end else begin
      axis_tready = 1'b1;
    end

    if (!smp_rst_n) begin
      in_packet = 0;
    end else if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
      if (axis_tuser === 1'b1) begin
        if (in_packet) begin
          fail($sformatf("packet of slice %0d cut after %0d words by a header", current.slice, current.words));
          packets.push_back(current);
        end
        if (axis_tdata[31:24] !== HEADER_SYNC || axis_tdata[23:18] !== '0)
          fail($sformatf("header 0x%08h has a wrong sync field", axis_tdata));
        current.header_time = $realtime + smp_low;
        current.slice = axis_tdata[17:16];
        current.sequence_number = axis_tdata[15:0];
        current.words = 0;
        current.statistics = 'x;
        current.status = 'x;
        in_packet = 1;
      end
      if (!in_packet) begin
        fail("stream word outside a packet");
      end else begin
        current.words++;
        if (current.words == PACKET_WORDS - 2) current.statistics[31:0] = axis_tdata;
        if (current.words == PACKET_WORDS - 1) current.statistics[63:32] = axis_tdata;
        if (current.words == PACKET_WORDS) current.status = axis_tdata;
        if (axis_tlast === 1'b1) begin
          if (current.words != PACKET_WORDS)
            fail($sformatf("packet of slice %0d has %0d words, expected %0d", current.slice, current.words,
                           PACKET_WORDS));
          packets.push_back(current);
          in_packet = 0;
        end
      end
    end
  end

  // A whole normal dump of slice 0 over the last integration: no blanked beat,
  // no clipped sample of hybrid output 2
  function automatic void check_packet(packet_t packet, int sequence_number, int clipped, string what);
    logic [63:0] expected;
    expected = {20'(2 * CHANNELS * integration_pairs), 20'd0, 12'd0, 12'(clipped)};
    if (packet.slice != 0) fail($sformatf("%s: packet of slice %0d, expected slice 0", what, packet.slice));
    if (packet.words != PACKET_WORDS)
      fail($sformatf("%s: packet of %0d words, expected %0d", what, packet.words, PACKET_WORDS));
    if (packet.sequence_number != sequence_number)
      fail($sformatf("%s: sequence %0d, expected %0d", what, packet.sequence_number, sequence_number));
    if (packet.status !== 32'd0) fail($sformatf("%s: status word 0x%08h, expected 0", what, packet.status));
    if (packet.statistics !== expected)
      fail($sformatf("%s: statistics 0x%016h, expected 0x%016h", what, packet.statistics, expected));
  endfunction

  // drain_pipeline
  // A power-down enters DRAIN a chosen number of cycles after the first beat
  // of a dump pair. The offset counts from the cycle in which that beat is at
  // slice 0's pins to the first cycle in DRAIN. At offset 1 accumulate_enable
  // falls at the edge that samples the beat, so the pair is still a dump pair.
  // At offset 0 it has fallen a cycle earlier and no dump is due, so a packet
  // there would show a command latency measured wrong.
  //
  // Each try powers up from OFF. The power-up command is timed at the ports:
  // from the first smp_clk edge after the port takes the request to the edge
  // at which power_request rises. A power-down taken in ON changes the state,
  // and accumulate_enable, after the same number of edges. With INTEGRATION 1
  // the first pair after ON is a silent dump and the second a dump pair.

  int command_latency = -1;
  logic [31:0] dropped_total = 0;
  logic [31:0] aborted_total = 0;

  // Falling reg_clk edge at which to raise a request. The port takes it at the
  // next rising edge, which is kept clear of smp_clk edges, and anchor is the
  // first smp_clk edge after that.
  function automatic realtime request_edge(realtime at_or_after, output realtime anchor);
    realtime start;
    realtime taken;
    start = next_reg_fall(at_or_after);
    taken = start + REG_PERIOD / 2;
    anchor = next_smp_edge(taken);
    for (int i = 0; i < 64 && (anchor - taken < 0.5 || taken - (anchor - smp_period) < 0.5); i++) begin
      start = start + REG_PERIOD;
      taken = start + REG_PERIOD / 2;
      anchor = next_smp_edge(taken);
    end
    return start;
  endfunction

  task automatic timed_power_up(string what);
    realtime start;
    realtime anchor;
    realtime limit;
    int latency;

    @(posedge smp_clk);
    #1.0;
    start = request_edge($realtime + 100.0, anchor);
    request_rise = 0.0;
    write_register(REG_COMMAND, 32'h1, start);
    limit = $realtime + 2000.0;
    while (request_rise == 0.0 && $realtime < limit) @(posedge smp_clk);
    if (request_rise == 0.0) begin
      fail($sformatf("%s: power_request did not rise", what));
    end else begin
      latency = int'($floor((request_rise - anchor) / smp_period + 0.5));
      if (command_latency < 0) begin
        command_latency = latency;
        note($sformatf("a power command takes effect %0d smp_clk edges after the first edge that samples it",
                       latency));
      end else if (latency != command_latency) begin
        fail($sformatf("%s: command latency %0d edges, earlier %0d", what, latency, command_latency));
      end
    end
    wait_state(ON, what);
  endtask

  task automatic drain_try(int offset, int number);
    realtime start;
    realtime anchor;
    realtime first_free;
    realtime drain_edge;
    realtime limit;
    int idle;
    int clipped;
    int packets_before;
    logic [31:0] dropped;
    logic [31:0] aborted;
    string what;

    what = $sformatf("DRAIN entered at cycle +%0d from the dump pair's first beat", offset);
    timed_power_up({what, ", power-up"});
    packets_before = packets.size();
    clipped = 1 + number % 7;
    for (int m = 1; m <= 2; m++) mark_time[m] = 0.0;

    // Silent dump pair, then the dump pair placed against the command
    push_pair(clipped, 0, 0);
    @(posedge smp_clk);
    #1.0;
    first_free = first_free_edge();
    start = request_edge(first_free + offset * smp_period, anchor);
    drain_edge = anchor + command_latency * smp_period;
    idle = int'($floor((drain_edge - (offset - 1) * smp_period - first_free) / smp_period + 0.5));
    push_idle(idle);
    push_pair(0, 1, 2);
    write_register(REG_COMMAND, 32'h2, start);

    wait_mark(2);
    limit = $realtime + (6 * CHANNELS + 400) * smp_period;
    while (packets.size() == packets_before && $realtime < limit) @(posedge smp_clk);
    wait_state(OFF, {what, ", power-down"});
    read_register(REG_DUMPS_DROPPED, dropped);
    read_register(REG_DUMPS_ABORTED, aborted);

    if (offset < 1) begin
      if (packets.size() != packets_before)
        fail($sformatf("%s: a packet from a pair that began with accumulate_enable low", what));
      else
        note($sformatf("%s: no dump pair, as expected", what));
    end else if (packets.size() == packets_before) begin
      fail($sformatf("%s: dump lost, no packet, DUMPS_DROPPED %0d, DUMPS_ABORTED %0d", what, dropped, aborted));
    end else begin
      if (packets[packets_before].header_time <= mark_time[1])
        fail($sformatf("%s: header before the dump pair's part 1", what));
      check_packet(packets[packets_before], packets_before, clipped, what);
      note($sformatf("%s: packet %0d sent", what, packets[packets_before].sequence_number));
    end
    if (dropped != dropped_total || aborted != aborted_total)
      fail($sformatf("%s: DUMPS_DROPPED went from %0d to %0d and DUMPS_ABORTED from %0d to %0d", what,
                     dropped_total, dropped, aborted_total, aborted));
    dropped_total = dropped;
    aborted_total = aborted;
  endtask

  task automatic test_drain_pipeline();
    int offsets [$];
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 20};
    wait_state(OFF, "OFF after reset");
    set_integration(1);
    foreach (offsets[i]) drain_try(offsets[i], i);
    expect_register(REG_DUMPS_SENT, offsets.size() - 1, "DUMPS_SENT after the power-downs");
  endtask

  // silent_part0
  // Pairs 0 to 16 of slice 0 at INTEGRATION 4, so pairs 4, 8, 12 and 16 dump.
  // Pair 4's part 0 pauses for 1,400 cycles halfway, so its collection is
  // aborted. Pair 8's packet is held a few words before its end, so pair 12
  // is dropped, and pair 12's part 0 pauses for 1,100 cycles across the
  // moment that packet is let go and the buffer frees. Pair p carries p
  // clipped samples, so a packet's statistics tell the pairs it covers.

  localparam int GAP_ABORTED = 1400;
  localparam int GAP_DROPPED = 1100;
  localparam int RELEASE_AFTER = 300;

  function automatic int part1_mark(int pair);
    return 10 + pair;
  endfunction

  function automatic int end_mark(int pair);
    return 40 + pair;
  endfunction

  function automatic int gap_mark(int pair);
    return 70 + pair;
  endfunction

  task automatic test_silent_part0();
    int origin [int];
    logic [31:0] sent;
    logic [31:0] dropped;
    logic [31:0] aborted;
    realtime limit;

    wait_state(OFF, "OFF after reset");
    set_integration(4);
    write_register(REG_COMMAND, 32'h1);
    wait_state(ON, "power-up");

    for (int pair = 0; pair <= 16; pair++) begin
      int gap;
      gap = (pair == 4) ? GAP_ABORTED : (pair == 12) ? GAP_DROPPED : 0;
      if (gap > 0) begin
        push_beats(0, CHANNELS / 2, 1, pair, 0, gap_mark(pair));
        push_idle(gap);
        push_beats(CHANNELS / 2, CHANNELS - CHANNELS / 2, 0, 0, 0, 0);
      end else begin
        push_beats(0, CHANNELS, 1, pair, 0, 0);
      end
      push_beats(0, CHANNELS, 1, 0, part1_mark(pair), end_mark(pair));
    end

    fork
      begin
        wait_mark(part1_mark(8));
        stall_from = mark_time[part1_mark(8)];
        stall_armed = 1;
        wait_mark(gap_mark(12));
        wait_cycles(RELEASE_AFTER);
        if (!stalled) fail("bench: pair 8's packet was not held when pair 12 paused");
        stall_armed = 0;
      end
    join_none

    wait_mark(end_mark(16));
    limit = $realtime + (6 * CHANNELS + 400) * smp_period;
    while ((packets.size() == 0 || packets[packets.size() - 1].header_time < mark_time[part1_mark(16)]
            || in_packet) && $realtime < limit)
      @(posedge smp_clk);

    // A packet comes from the last dump pair whose part 1 began before its header
    foreach (packets[i]) begin
      int pair;
      pair = -1;
      for (int p = 4; p <= 16; p += 4)
        if (mark_time[part1_mark(p)] != 0.0 && packets[i].header_time > mark_time[part1_mark(p)]) pair = p;
      note($sformatf("packet %0d of slice %0d at %0.0f ns, %0d words, status %0d, from dump pair %0d",
                     packets[i].sequence_number, packets[i].slice, packets[i].header_time, packets[i].words,
                     packets[i].status, pair));
      if (origin.exists(pair)) fail($sformatf("two packets from dump pair %0d", pair));
      origin[pair] = i;
      case (pair)
        4: fail("packet from pair 4, whose collection was aborted in part 0");
        12: fail("packet from pair 12, dropped while the buffer was busy");
        8: check_packet(packets[i], 0, 4 + 5 + 6 + 7, "packet of pair 8");
        16: check_packet(packets[i], 1, 12 + 13 + 14 + 15, "packet of pair 16");
        default: fail($sformatf("packet %0d from no dump pair", packets[i].sequence_number));
      endcase
    end
    if (!origin.exists(8)) fail("no packet from pair 8, the dump pair after the aborted one");
    if (!origin.exists(16)) fail("no packet from pair 16, the dump pair after the dropped one");

    read_register(REG_DUMPS_SENT, sent);
    read_register(REG_DUMPS_DROPPED, dropped);
    read_register(REG_DUMPS_ABORTED, aborted);
    note($sformatf("DUMPS_SENT %0d, DUMPS_DROPPED %0d, DUMPS_ABORTED %0d", sent, dropped, aborted));
    if (aborted != 1) fail($sformatf("DUMPS_ABORTED %0d, expected 1 (pair 4)", aborted));
    if (dropped != 1) fail($sformatf("DUMPS_DROPPED %0d, expected 1 (pair 12)", dropped));
    if (sent != 2) fail($sformatf("DUMPS_SENT %0d, expected 2 (pairs 8 and 16)", sent));
  endtask

  // power_bist_command
  // COMMAND writes that set a power bit and a BIST bit. Each starts after
  // smp_rst_n, so STATUS[11] is 0 before it and the master table has not been
  // written since.

  task automatic command_in_on(logic [31:0] command);
    logic [31:0] status;
    smp_reset();
    wait_state(OFF, "OFF after smp_rst_n");
    write_register(REG_COMMAND, 32'h1);
    wait_state(ON, "power-up");
    write_register(REG_COMMAND, command);
    wait_cycles(40);
    read_register(REG_STATUS, status);
    if (status[3:0] != ON || status[9] || status[10] || !status[11] || status[13:12] != 0)
      fail($sformatf("COMMAND 0x%0h in ON: STATUS 0x%08h, expected ON, no BIST running, refused, nothing pending",
                     command, status));
  endtask

  task automatic test_power_bist_command();
    logic [31:0] status;
    realtime limit;

    // 0xA in OFF
    wait_state(OFF, "OFF after reset");
    write_register(REG_COMMAND, 32'hA);
    wait_cycles(40);
    read_register(REG_STATUS, status);
    if (status !== 32'h801) fail($sformatf("COMMAND 0xA in OFF: STATUS 0x%08h, expected 0x00000801", status));
    if (power_request !== 1'b0) fail("COMMAND 0xA in OFF: power_request rose");

    // 0x9 in OFF
    smp_reset();
    wait_state(OFF, "OFF after smp_rst_n");
    write_register(REG_COMMAND, 32'h9);
    limit = $realtime + 64 * smp_period;
    while (power_request !== 1'b1 && $realtime < limit) @(posedge smp_clk);
    if (power_request !== 1'b1) fail("COMMAND 0x9 in OFF: power_request did not rise at once");
    read_register(REG_STATUS, status);
    if (status[10] || !status[11] || !(status[3:0] inside {REQUEST, RESET, RELOAD}))
      fail($sformatf("COMMAND 0x9 in OFF: STATUS 0x%08h, expected a power-up under way, no top BIST, refused",
                     status));

    // 0x5 and 0xD in ON
    command_in_on(32'h5);
    command_in_on(32'hD);
  endtask

  // port_reset
  // A TABLE_DATA access waits behind the reload, reg_rst_n cuts it with
  // reg_req low, and a TABLE_ADDRESS write is raised as reg_rst_n rises, so
  // the first rising reg_clk edge after the release sees it. Both addresses
  // fit in ten bits, the field of releases 1.x.

  localparam logic [31:0] OLD_ADDRESS = 32'h378;
  localparam logic [31:0] NEW_ADDRESS = 32'h25A;

  task automatic port_reset_try(int number, realtime length, bit cut_write, realtime release_phase);
    logic [31:0] status;
    logic [31:0] value;
    realtime limit;
    string what;

    what = $sformatf("reg_rst_n of %0.0f ns across a waiting TABLE_DATA %s", length, access_kind(cut_write));
    write_register(REG_COMMAND, 32'h1);
    limit = $realtime + STATE_TIMEOUT;
    read_register(REG_STATUS, status);
    while (status[3:0] != RELOAD && status[3:0] != ON && $realtime < limit) read_register(REG_STATUS, status);
    if (status[3:0] != RELOAD) fail({"bench: the reload was not seen before the table access, ", what});
    write_register(REG_TABLE_ADDRESS, OLD_ADDRESS + number);

    // Access held behind the reload
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = cut_write;
    reg_addr = REG_TABLE_DATA;
    reg_wdata = 32'h4000_0000;
    wait_cycles(300);
    if (reg_ack !== 1'b0) fail({"bench: the TABLE_DATA access ended before reg_rst_n, ", what});

    // Cut, then the write
    @(posedge reg_clk);
    #(release_phase);
    reg_req = 1'b0;
    reg_rst_n = 0;
    #(length);
    reg_rst_n = 1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_TABLE_ADDRESS;
    reg_wdata = NEW_ADDRESS + number;
    finish_access(1, REG_TABLE_ADDRESS, value);

    read_register(REG_TABLE_ADDRESS, value);
    if (value !== NEW_ADDRESS + number)
      fail($sformatf("%s: TABLE_ADDRESS reads 0x%03h after the write of 0x%03h raised at the release", what, value,
                     NEW_ADDRESS + number));
    expect_register(REG_ID, DESIGN_ID, {"ID after ", what});

    wait_state(ON, {"power-up of ", what});
    write_register(REG_COMMAND, 32'h2);
    wait_state(OFF, {"power-down after ", what});
  endtask

  // The release lands off the reg_clk edges: 320 ns is eight periods, and the
  // half-nanosecond phases keep any length in steps of 20 ns off them.
  task automatic test_port_reset();
    wait_state(OFF, "OFF after reset");
    port_reset_try(0, RESET_MINIMUM, 0, 3.0);
    port_reset_try(1, RESET_MINIMUM + 20.0 * random_below(30), 1, 1.5 + random_below(37));
    port_reset_try(2, 900.0, 0, 37.0);
  endtask

  always @(negedge reg_clk)
    if (!reg_rst_n && reg_ack !== 1'b0) fail("reg_ack is not low while reg_rst_n is asserted");

  // port_reset_held
  // reg_rst_n asserts in the first or second cycle of a TABLE_ADDRESS write,
  // and reg_req stays high through the reset and for a few rising reg_clk
  // edges after its release. It then falls for one cycle, and a second write
  // is raised. The held write may be made or not, but it must not be taken
  // after the release, so the acknowledge that follows is the second write's
  // and TABLE_ADDRESS reads its value. Values fit in ten bits.

  task automatic port_reset_held_try(int held_edges, realtime length, realtime assert_phase);
    logic [31:0] old_value;
    logic [31:0] cut_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int rising;
    int first_ack;
    string what;

    old_value = random_below(1024);
    do cut_value = random_below(1024); while (cut_value == old_value);
    do new_value = random_below(1024); while (new_value == old_value || new_value == cut_value);
    what = $sformatf("reg_req held %0d edges after reg_rst_n of %0.0f ns asserted %0.1f ns into the write",
                     held_edges, length, assert_phase);
    write_register(REG_TABLE_ADDRESS, old_value);

    // Write cut by reg_rst_n
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_TABLE_ADDRESS;
    reg_wdata = cut_value;
    #(assert_phase);
    reg_rst_n = 0;
    #(length);
    reg_rst_n = 1;

    // Held after the release
    rising = 0;
    first_ack = -1;
    while (rising < held_edges) begin
      @(reg_clk);
      if (reg_clk === 1'b1) rising++;
      if (reg_ack !== 1'b0 && first_ack < 0) first_ack = rising;
    end

    // One cycle low
    @(negedge reg_clk);
    if (reg_ack !== 1'b0 && first_ack < 0) first_ack = rising;
    reg_req = 1'b0;
    @(posedge reg_clk);
    if (reg_ack !== 1'b0 && first_ack < 0) first_ack = rising + 1;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0 && first_ack < 0) first_ack = rising + 1;
    if (first_ack >= 0)
      fail($sformatf("%s: reg_ack high by rising edge %0d after the release, before the next request", what,
                     first_ack));

    // Next write
    reg_req = 1'b1;
    reg_wdata = new_value;
    finish_access(1, REG_TABLE_ADDRESS, value);

    read_register(REG_TABLE_ADDRESS, value);
    if (value !== new_value)
      fail($sformatf("%s: TABLE_ADDRESS reads 0x%03h, expected 0x%03h (held write 0x%03h, before it 0x%03h)", what,
                     value, new_value, cut_value, old_value));
    else
      note($sformatf("%s: TABLE_ADDRESS reads the next write", what));
  endtask

  // Each held length is tried with the reset asserted in the write's first
  // and second cycle. The phases end in half a nanosecond, so the release
  // stays off the reg_clk edges at any length in steps of 20 ns.
  task automatic test_port_reset_held();
    int tries;
    realtime length;
    wait_state(OFF, "OFF after reset");
    tries = 0;
    for (int held_edges = 1; held_edges <= 6; held_edges++)
      for (int cycle = 0; cycle < 2; cycle++) begin
        length = RESET_MINIMUM + 20.0 * random_below(30);
        if (tries == 0) length = RESET_MINIMUM;
        if (tries == 11) length = 900.0;
        port_reset_held_try(held_edges, length, 40.0 * cycle + 1.5 + random_below(38));
        tries++;
      end
  endtask

  // Watchdog

  localparam realtime WATCHDOG = 3.0e6;

  initial begin
    #1;
    #(WATCHDOG);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, WATCHDOG / 1000.0));
    finish_run();
  end

  task automatic finish_run();
    $display("RUN %s: %0d errors, %0d smp_clk cycles, %0.0f ns", test_name, errors, cycles, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // Main sequence

  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%s", text)) smp_period = text.atoreal();
    smp_high = $floor(smp_period * 500.0) / 1000.0;
    smp_low = smp_period - smp_high;
    random_state = 32'h9E37_79B9 ^ seed;

    #0.5;
    smp_rst_n = 0;
    reg_rst_n = 0;
    #(RESET_MINIMUM + 80.0);
    smp_rst_n = 1;
    reg_rst_n = 1;
    @(posedge reg_clk);

    case (test_name)
      "drain_pipeline": test_drain_pipeline();
      "silent_part0": test_silent_part0();
      "power_bist_command": test_power_bist_command();
      "port_reset": test_port_reset();
      "port_reset_held": test_port_reset_held();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
