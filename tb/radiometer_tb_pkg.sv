// Slice arithmetic and dump scoreboard for the testbenches
package radiometer_tb_pkg;
  import radiometer_pkg::*;

  localparam int RING_PAIRS = 64;
  localparam longint SIGNED_MAX = 64'sd2147483647;
  localparam longint SIGNED_MIN = -64'sd2147483648;
  localparam longint UNSIGNED_MAX = 64'sd4294967295;

  // Number helpers

  function automatic int sample_value(logic [5:0] bits);
    return bits[5] ? int'(bits) - 64 : int'(bits);
  endfunction

  function automatic int gain_part(logic [15:0] bits);
    return bits[15] ? int'(bits) - 65536 : int'(bits);
  endfunction

  function automatic longint saturate_signed(longint value);
    if (value > SIGNED_MAX) return SIGNED_MAX;
    if (value < SIGNED_MIN) return SIGNED_MIN;
    return value;
  endfunction

  function automatic longint saturate_unsigned(longint value);
    if (value > UNSIGNED_MAX) return UNSIGNED_MAX;
    if (value < 0) return 0;
    return value;
  endfunction

  function automatic int saturate_gain(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic longint word_signed(logic [31:0] word);
    return longint'(signed'(word));
  endfunction

  function automatic logic [31:0] make_gain(int real_part, int imaginary_part);
    logic [15:0] re;
    logic [15:0] im;
    re = real_part[15:0];
    im = imaginary_part[15:0];
    return {re, im};
  endfunction

  // Beat products D, T, XR, XI before the phase sign

  function automatic void beat_products(
    input  logic [47:0] data,
    input  logic [31:0] gain,
    output longint      difference,
    output longint      total,
    output longint      cross_real,
    output longint      cross_imaginary
  );
    longint g_re;
    longint g_im;
    longint sum_d;
    longint sum_t;
    longint sum_xr;
    longint sum_xi;

    g_re = gain_part(gain[31:16]);
    g_im = gain_part(gain[15:0]);
    sum_d = 0;
    sum_t = 0;
    sum_xr = 0;
    sum_xi = 0;

    for (int lane = 0; lane < SAMPLES_PER_BEAT; lane++) begin
      longint h1_i, h1_q, h2_i, h2_q;
      longint p_re, p_im, u_re, u_im;
      longint a_re, a_im, r_re, r_im;
      longint pa, pr;

      h1_i = sample_value(data[24*lane +: 6]);
      h1_q = sample_value(data[24*lane+6 +: 6]);
      h2_i = sample_value(data[24*lane+12 +: 6]);
      h2_q = sample_value(data[24*lane+18 +: 6]);

      p_re = g_re * h2_i - g_im * h2_q;
      p_im = g_re * h2_q + g_im * h2_i;
      u_re = p_re >>> 12;
      u_im = p_im >>> 12;

      a_re = 4 * h1_i + u_re;
      a_im = 4 * h1_q + u_im;
      r_re = 4 * h1_i - u_re;
      r_im = 4 * h1_q - u_im;

      pa = a_re * a_re + a_im * a_im;
      pr = r_re * r_re + r_im * r_im;
      sum_d += pa - pr;
      sum_t += pa + pr;
      sum_xr += a_re * r_re + a_im * r_im;
      sum_xi += a_im * r_re - a_re * r_im;
    end

    difference = (sum_d + 8) >>> 4;
    total = (sum_t + 8) >>> 4;
    cross_real = (sum_xr + 8) >>> 4;
    cross_imaginary = (sum_xi + 8) >>> 4;
  endfunction

  // Clipped samples of each hybrid output over the lanes of a beat

  function automatic bit is_clipped(logic [5:0] bits);
    return bits == 6'b100000 || bits == 6'b011111;
  endfunction

  function automatic void beat_clips(input logic [47:0] data, output int clips_1, output int clips_2);
    clips_1 = 0;
    clips_2 = 0;
    for (int lane = 0; lane < SAMPLES_PER_BEAT; lane++) begin
      if (is_clipped(data[24*lane +: 6]) || is_clipped(data[24*lane+6 +: 6])) clips_1++;
      if (is_clipped(data[24*lane+12 +: 6]) || is_clipped(data[24*lane+18 +: 6])) clips_2++;
    end
  endfunction

  // The products a beat adds, after phase sign and blanking

  function automatic void beat_contribution(
    input  logic [47:0] data,
    input  logic [31:0] gain,
    input  bit          odd_sweep,
    input  bit          state,
    input  bit          blank,
    output longint      difference,
    output longint      total,
    output longint      cross_product
  );
    longint d, t, xr, xi;
    beat_products(data, gain, d, t, xr, xi);
    if (blank) begin
      difference = 0;
      total = 0;
      cross_product = 0;
    end else begin
      difference = state ? -d : d;
      total = t;
      cross_product = odd_sweep ? (state ? -xi : xi) : xr;
    end
  endfunction

  // Gain update of one adaptation pass

  function automatic logic [31:0] adapt_real(logic [31:0] gain, logic [31:0] cross_real, int mu);
    longint step;
    step = word_signed(cross_real) >>> mu;
    return make_gain(saturate_gain(gain_part(gain[31:16]) + step), gain_part(gain[15:0]));
  endfunction

  function automatic logic [31:0] adapt_imaginary(logic [31:0] gain, logic [31:0] cross_imaginary,
                                                  logic [31:0] difference, int mu);
    longint step;
    longint im;
    step = word_signed(cross_imaginary) >>> mu;
    im = gain_part(gain[15:0]);
    im = (word_signed(difference) >= 0) ? im - step : im + step;
    return make_gain(gain_part(gain[31:16]), saturate_gain(im));
  endfunction

  // Phase state and blank that the top's sequencer gives pair j, with P pairs a half period
  function automatic bit pair_state(int pair, int half_period);
    int p;
    if (half_period == 0 || pair == 0) return 0;
    p = (half_period == 1) ? 2 : half_period;
    return ((pair - 1) / p) % 2;
  endfunction

  function automatic bit pair_blank(int pair, int half_period);
    int p;
    if (half_period == 0 || pair == 0) return 0;
    p = (half_period == 1) ? 2 : half_period;
    return (pair % p) == 0;
  endfunction

  function automatic bit switch_level(int pair, int half_period);
    int p;
    if (half_period == 0) return 0;
    p = (half_period == 1) ? 2 : half_period;
    return (pair / p) % 2;
  endfunction

  // Expected sums of one slice, kept per pair so that a dump can be checked
  // against any dump pair. A gain change whose arrival at the slice is known only
  // within a window makes the beats of that channel inside the window ambiguous;
  // each such beat keeps the difference between its two possible products, and a
  // dump passes when one ordering of old and new gain matches.
  class slice_scoreboard;

    typedef struct {
      int     group;
      int     pair;
      bit     post;
      longint difference;
      longint total;
      longint cross_even;
      longint cross_odd;
    } ambiguous_beat_t;

    typedef struct {
      longint     cycle;
      int         pair;
      bit         odd;
      bit         state;
      bit         blank;
      logic [47:0] data;
    } recent_beat_t;

    typedef struct {
      longint difference;
      longint total;
      longint cross_real;
      longint cross_imaginary;
    } sums_t;

    int slice;

    longint sum_difference[RING_PAIRS][CHANNELS];
    longint sum_total[RING_PAIRS][CHANNELS];
    longint sum_cross_even[RING_PAIRS][CHANNELS];
    longint sum_cross_odd[RING_PAIRS][CHANNELS];
    bit     tainted[RING_PAIRS][CHANNELS];
    int     slot_pair[RING_PAIRS];
    longint slot_start_cycle[RING_PAIRS];
    longint slot_odd_start_cycle[RING_PAIRS];
    longint slot_end_cycle[RING_PAIRS];
    realtime slot_start_time[RING_PAIRS];
    realtime slot_odd_start_time[RING_PAIRS];
    realtime slot_end_time[RING_PAIRS];

    longint stat_clips_1[RING_PAIRS];
    longint stat_clips_2[RING_PAIRS];
    longint stat_clips_1_open[RING_PAIRS];
    longint stat_clips_2_open[RING_PAIRS];
    longint stat_blanked[RING_PAIRS];
    longint stat_accumulated[RING_PAIRS];

    logic [31:0] gain[CHANNELS];
    bit          gain_known[CHANNELS];

    ambiguous_beat_t ambiguous[CHANNELS][$];
    recent_beat_t    recent[CHANNELS][$];
    longint          window_end[CHANNELS];
    int              window_group[CHANNELS];
    logic [31:0]     window_old_gain[CHANNELS];
    int              next_group;

    int sweep;
    int last_pair;

    function new(int slice_number);
      slice = slice_number;
      next_group = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        gain[c] = '0;
        gain_known[c] = 0;
        window_end[c] = -1;
        window_group[c] = -1;
        window_old_gain[c] = '0;
      end
      restart();
    endfunction

    // A slice_reset: sweeps count again from the next marker
    function void restart();
      sweep = -1;
      last_pair = -1;
      for (int s = 0; s < RING_PAIRS; s++) slot_pair[s] = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        ambiguous[c].delete();
        recent[c].delete();
      end
    endfunction

    function void set_gain(int channel, logic [31:0] value, bit known);
      gain[channel] = value;
      gain_known[channel] = known;
    endfunction

    function int slot_of(int pair);
      return pair % RING_PAIRS;
    endfunction

    function bit pair_present(int pair);
      return pair >= 0 && slot_pair[slot_of(pair)] == pair;
    endfunction

    function void open_pair(int pair, longint cycle, realtime now);
      int s;
      s = slot_of(pair);
      slot_pair[s] = pair;
      slot_start_cycle[s] = cycle;
      slot_odd_start_cycle[s] = -1;
      slot_end_cycle[s] = cycle;
      slot_start_time[s] = now;
      slot_odd_start_time[s] = now;
      slot_end_time[s] = now;
      stat_clips_1[s] = 0;
      stat_clips_2[s] = 0;
      stat_clips_1_open[s] = 0;
      stat_clips_2_open[s] = 0;
      stat_blanked[s] = 0;
      stat_accumulated[s] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        sum_difference[s][c] = 0;
        sum_total[s][c] = 0;
        sum_cross_even[s][c] = 0;
        sum_cross_odd[s][c] = 0;
        tainted[s][c] = 0;
      end
      for (int c = 0; c < CHANNELS; c++)
        while (ambiguous[c].size() > 0 && ambiguous[c][0].pair <= pair - RING_PAIRS + 1)
          void'(ambiguous[c].pop_front());
    endfunction

    // One accepted beat, presented in the given cycle
    function void add_beat(longint cycle, realtime now, bit marker, int channel, logic [47:0] data,
                           bit state, bit blank);
      int pair;
      bit odd;
      int s;
      longint d, t, x;
      int clips_1, clips_2;

      if (marker) begin
        sweep++;
        if (sweep % 2 == 0) open_pair(sweep / 2, cycle, now);
        else begin
          if (pair_present(sweep / 2)) begin
            slot_odd_start_cycle[slot_of(sweep / 2)] = cycle;
            slot_odd_start_time[slot_of(sweep / 2)] = now;
          end
        end
      end
      if (sweep < 0) return;
      pair = sweep / 2;
      odd = sweep % 2;
      if (!pair_present(pair)) open_pair(pair, cycle, now);
      s = slot_of(pair);
      last_pair = pair;
      slot_end_cycle[s] = cycle;
      slot_end_time[s] = now;

      beat_clips(data, clips_1, clips_2);
      stat_clips_1[s] += clips_1;
      stat_clips_2[s] += clips_2;
      if (!blank) begin
        stat_clips_1_open[s] += clips_1;
        stat_clips_2_open[s] += clips_2;
      end
      stat_blanked[s] += blank;
      stat_accumulated[s] += 1;

      if (!gain_known[channel]) tainted[s][channel] = 1;
      beat_contribution(data, gain[channel], odd, state, blank, d, t, x);
      sum_difference[s][channel] += d;
      sum_total[s][channel] += t;
      if (odd) sum_cross_odd[s][channel] += x;
      else sum_cross_even[s][channel] += x;

      if (cycle <= window_end[channel])
        note_ambiguous(channel, window_group[channel], pair, odd, state, blank, data,
                       window_old_gain[channel], gain[channel], 1);

      recent[channel].push_back('{cycle, pair, odd, state, blank, data});
      if (recent[channel].size() > 2) void'(recent[channel].pop_front());
    endfunction

    // Record the product difference of a beat between two gains
    function void note_ambiguous(int channel, int group, int pair, bit odd, bit state, bit blank,
                                 logic [47:0] data, logic [31:0] old_gain, logic [31:0] new_gain,
                                 bit post);
      longint d_old, t_old, x_old, d_new, t_new, x_new;
      ambiguous_beat_t entry;
      beat_contribution(data, old_gain, odd, state, blank, d_old, t_old, x_old);
      beat_contribution(data, new_gain, odd, state, blank, d_new, t_new, x_new);
      entry.group = group;
      entry.pair = pair;
      entry.post = post;
      entry.difference = d_new - d_old;
      entry.total = t_new - t_old;
      entry.cross_even = odd ? 0 : x_new - x_old;
      entry.cross_odd = odd ? x_new - x_old : 0;
      ambiguous[channel].push_back(entry);
    endfunction

    // A gain change that reaches the slice somewhere in [anchor - lead, anchor + after]
    function void gain_change(int channel, logic [31:0] value, longint anchor, int lead, int lag);
      int group;
      if (anchor - lead <= window_end[channel]) begin
        for (int i = 0; i < recent[channel].size(); i++)
          if (recent[channel][i].cycle >= anchor - lead - 256 && pair_present(recent[channel][i].pair))
            tainted[slot_of(recent[channel][i].pair)][channel] = 1;
        if (pair_present(last_pair)) tainted[slot_of(last_pair)][channel] = 1;
      end
      group = next_group++;
      for (int i = 0; i < recent[channel].size(); i++)
        if (recent[channel][i].cycle >= anchor - lead)
          note_ambiguous(channel, group, recent[channel][i].pair, recent[channel][i].odd,
                         recent[channel][i].state, recent[channel][i].blank, recent[channel][i].data,
                         gain[channel], value, 0);
      window_old_gain[channel] = gain[channel];
      window_group[channel] = group;
      window_end[channel] = anchor + lag;
      gain[channel] = value;
    endfunction

    // A gain change of unknown timing: the channel is unchecked until its sums are replaced
    function void gain_change_untimed(int channel, logic [31:0] value, bit known);
      if (pair_present(last_pair)) tainted[slot_of(last_pair)][channel] = 1;
      if (pair_present(last_pair - 1)) tainted[slot_of(last_pair - 1)][channel] = 1;
      window_end[channel] = -1;
      gain[channel] = value;
      gain_known[channel] = known;
    endfunction

    function void taint_from(int pair);
      for (int p = pair; p <= last_pair; p++)
        if (pair_present(p))
          for (int c = 0; c < CHANNELS; c++) tainted[slot_of(p)][c] = 1;
    endfunction

    // Sums over pairs first .. last, or 0 where a pair had no beat
    function void base_sums(int first, int last, int channel, output sums_t sums, output bit checkable);
      sums = '{0, 0, 0, 0};
      checkable = 1;
      for (int p = first; p <= last; p++) begin
        int s;
        s = slot_of(p);
        if (slot_pair[s] == p) begin
          if (tainted[s][channel]) checkable = 0;
          sums.difference = sums.difference + sum_difference[s][channel];
          sums.total = sums.total + sum_total[s][channel];
          sums.cross_real = sums.cross_real + sum_cross_even[s][channel];
          sums.cross_imaginary = sums.cross_imaginary + sum_cross_odd[s][channel];
        end
      end
    endfunction

    // Does some ordering of the ambiguous beats give the observed sums?
    function bit sums_match(int first, int last, int channel, sums_t observed, bit check_cross_odd,
                            output sums_t expected, output bit checkable);
      sums_t candidates[$];
      sums_t base;
      int groups[$];

      base_sums(first, last, channel, base, checkable);
      expected = base;
      if (!checkable) return 1;

      for (int i = 0; i < ambiguous[channel].size(); i++)
        if (ambiguous[channel][i].pair >= first && ambiguous[channel][i].pair <= last) begin
          bit seen;
          seen = 0;
          foreach (groups[g]) if (groups[g] == ambiguous[channel][i].group) seen = 1;
          if (!seen) groups.push_back(ambiguous[channel][i].group);
        end

      candidates.push_back(base);
      foreach (groups[g]) begin
        ambiguous_beat_t members[$];
        sums_t next[$];
        for (int i = 0; i < ambiguous[channel].size(); i++)
          if (ambiguous[channel][i].group == groups[g]) members.push_back(ambiguous[channel][i]);
        for (int h = 0; h <= members.size(); h++) begin
          sums_t delta;
          delta = '{0, 0, 0, 0};
          foreach (members[i]) begin
            bit in_range;
            in_range = members[i].pair >= first && members[i].pair <= last;
            if (in_range && !members[i].post && i >= h) begin
              delta.difference += members[i].difference;
              delta.total += members[i].total;
              delta.cross_real += members[i].cross_even;
              delta.cross_imaginary += members[i].cross_odd;
            end
            if (in_range && members[i].post && i < h) begin
              delta.difference -= members[i].difference;
              delta.total -= members[i].total;
              delta.cross_real -= members[i].cross_even;
              delta.cross_imaginary -= members[i].cross_odd;
            end
          end
          foreach (candidates[i]) begin
            sums_t sum;
            sum.difference = candidates[i].difference + delta.difference;
            sum.total = candidates[i].total + delta.total;
            sum.cross_real = candidates[i].cross_real + delta.cross_real;
            sum.cross_imaginary = candidates[i].cross_imaginary + delta.cross_imaginary;
            if (next.size() < 64) next.push_back(sum);
          end
        end
        candidates = next;
      end

      foreach (candidates[i]) begin
        sums_t sat;
        sat.difference = saturate_signed(candidates[i].difference);
        sat.total = saturate_unsigned(candidates[i].total);
        sat.cross_real = saturate_signed(candidates[i].cross_real);
        sat.cross_imaginary = saturate_signed(candidates[i].cross_imaginary);
        if (i == 0) expected = sat;
        if (sat.difference == observed.difference && sat.total == observed.total
            && sat.cross_real == observed.cross_real
            && (!check_cross_odd || sat.cross_imaginary == observed.cross_imaginary)) begin
          expected = sat;
          return 1;
        end
      end
      return 0;
    endfunction

    // Statistics over pairs first .. last; the clip counts of blanked beats are
    // returned both ways because the specification leaves them open
    function void statistics(int first, int last, output logic [63:0] all_beats,
                             output logic [63:0] open_beats);
      longint c1, c2, c1o, c2o, blanked, accumulated;
      c1 = 0;
      c2 = 0;
      c1o = 0;
      c2o = 0;
      blanked = 0;
      accumulated = 0;
      for (int p = first; p <= last; p++) begin
        int s;
        s = slot_of(p);
        if (slot_pair[s] == p) begin
          c1 = c1 + stat_clips_1[s];
          c2 = c2 + stat_clips_2[s];
          c1o = c1o + stat_clips_1_open[s];
          c2o = c2o + stat_clips_2_open[s];
          blanked = blanked + stat_blanked[s];
          accumulated = accumulated + stat_accumulated[s];
        end
      end
      if (c1 > 4095) c1 = 4095;
      if (c2 > 4095) c2 = 4095;
      if (c1o > 4095) c1o = 4095;
      if (c2o > 4095) c2o = 4095;
      if (blanked > 1048575) blanked = 1048575;
      if (accumulated > 1048575) accumulated = 1048575;
      all_beats = (64'(accumulated) << 44) | (64'(blanked) << 24) | (64'(c2) << 12) | 64'(c1);
      open_beats = (64'(accumulated) << 44) | (64'(blanked) << 24) | (64'(c2o) << 12) | 64'(c1o);
    endfunction

    // The pair whose odd sweep started last at or before the given cycle
    function int pair_of_odd_sweep(longint cycle);
      int best;
      best = -1;
      for (int p = last_pair; p >= 0 && p > last_pair - RING_PAIRS + 2; p--)
        if (pair_present(p) && slot_odd_start_cycle[slot_of(p)] >= 0
            && slot_odd_start_cycle[slot_of(p)] <= cycle) begin
          best = p;
          break;
        end
      return best;
    endfunction

  endclass

endpackage
