"""Bit-exact model of one radiometer slice, beat by beat."""

CHANNELS = 256
SAMPLES_PER_BEAT = 2

SIGNED_MIN = -(1 << 31)
SIGNED_MAX = (1 << 31) - 1
UNSIGNED_MAX = (1 << 32) - 1
MASK32 = UNSIGNED_MAX

CLIP_COUNT_MAX = (1 << 12) - 1
BEAT_COUNT_MAX = (1 << 20) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat_signed(value):
    return min(max(value, SIGNED_MIN), SIGNED_MAX)


def sat_unsigned(value):
    return min(max(value, 0), UNSIGNED_MAX)


def gain_parts(word):
    return signed(word >> 16, 16), signed(word, 16)


def gain_word(real, imaginary):
    return ((real & 0xFFFF) << 16) | (imaginary & 0xFFFF)


def lane_samples(data, lane):
    """Return (h1_i, h1_q, h2_i, h2_q) of one lane of a 48-bit beat."""
    bits = data >> (24 * lane)
    return tuple(signed(bits >> (6 * n), 6) for n in range(4))


def pack_lane(h1_i, h1_q, h2_i, h2_q):
    return sum((value & 63) << (6 * n) for n, value in enumerate((h1_i, h1_q, h2_i, h2_q)))


def lane_products(h1_i, h1_q, h2_i, h2_q, g_re, g_im):
    """Products of one lane in units of 1/16.

    Works on Python integers and on NumPy int64 arrays alike, because both
    shift right arithmetically.
    """
    # correction, 14 fraction bits down to 2
    u_re = (g_re * h2_i - g_im * h2_q) >> 12
    u_im = (g_re * h2_q + g_im * h2_i) >> 12

    # sum and difference in units of 1/4
    a_re = 4 * h1_i + u_re
    a_im = 4 * h1_q + u_im
    r_re = 4 * h1_i - u_re
    r_im = 4 * h1_q - u_im

    power_a = a_re * a_re + a_im * a_im
    power_r = r_re * r_re + r_im * r_im
    cross_re = a_re * r_re + a_im * r_im
    cross_im = a_im * r_re - a_re * r_im
    return power_a - power_r, power_a + power_r, cross_re, cross_im


def round_sum(value):
    return (value + 8) >> 4


def beat_products(data, word, lanes=SAMPLES_PER_BEAT):
    """Return (D, T, XR, XI, clips of output 1, clips of output 2) of a beat."""
    g_re, g_im = gain_parts(word)
    totals = [0, 0, 0, 0]
    clips_1 = 0
    clips_2 = 0
    for lane in range(lanes):
        h1_i, h1_q, h2_i, h2_q = lane_samples(data, lane)
        for index, value in enumerate(lane_products(h1_i, h1_q, h2_i, h2_q, g_re, g_im)):
            totals[index] += value
        clips_1 += h1_i in (-32, 31) or h1_q in (-32, 31)
        clips_2 += h2_i in (-32, 31) or h2_q in (-32, 31)
    difference, total, cross_re, cross_im = (round_sum(value) for value in totals)
    return difference, total, cross_re, cross_im, clips_1, clips_2


def pack_statistics(clips_1, clips_2, blanked, accumulated):
    return clips_1 | (clips_2 << 12) | (blanked << 24) | (accumulated << 44)


class DumpBeat:
    __slots__ = ("line", "part", "channel", "data", "exact")

    def __init__(self, line, part, channel, data, exact):
        self.line = line
        self.part = part
        self.channel = channel
        self.data = data
        self.exact = exact

    def word(self, channel_bits=8):
        return (self.part << (96 + channel_bits)) | (self.channel << 96) | self.data


class Slice:
    """One slice from the release of slice_reset.

    Call step() once a cycle with that cycle's pins. A gain lookup can replace
    the coefficient RAM, so that the top can say which gains are uncertain.
    Accumulator words carry a flag that is False once an uncertain product has
    reached them.
    """

    def __init__(self, integration_sweeps, integration_phase, lanes=SAMPLES_PER_BEAT, channels=CHANNELS):
        self.length = max(1, integration_sweeps)
        self.phase = integration_phase
        self.lanes = lanes
        self.channels = channels
        self.coefficients = [0] * channels
        self.gain_lookup = None

        self.difference = [0] * channels
        self.total = [0] * channels
        self.cross = [0] * (2 * channels)
        self.difference_known = [True] * channels
        self.total_known = [True] * channels
        self.cross_known = [True] * (2 * channels)

        self.started = False
        self.sweep = -1
        self.pair = -1
        self.accumulating = False
        self.mode = None
        self.state = 0
        self.blank = 0
        self.pair_starts = 0

        self.clips_1 = 0
        self.clips_2 = 0
        self.blanked = 0
        self.accumulated = 0
        self.snapshot = 0

    def write_coefficient(self, channel, word):
        self.coefficients[channel] = word

    def gain(self, channel, line):
        if self.gain_lookup is not None:
            return self.gain_lookup(channel, line)
        return self.coefficients[channel], True

    def counter(self):
        return self.pair % self.length

    def start_pair(self, enable, state, blank):
        self.pair += 1
        self.pair_starts += 1
        self.state = state
        self.blank = blank
        at_phase = self.counter() == self.phase
        if self.accumulating:
            if not enable:
                self.accumulating = False
                self.mode = None
            else:
                self.mode = "dump" if at_phase else "normal"
        elif enable and at_phase:
            self.accumulating = True
            self.mode = "silent"
        else:
            self.mode = None

        if self.mode in ("dump", "silent"):
            self.snapshot = pack_statistics(self.clips_1, self.clips_2, self.blanked, self.accumulated)
            self.clips_1 = 0
            self.clips_2 = 0
            self.blanked = 0
            self.accumulated = 0

    def step(self, line, valid, sweep, channel, data, enable=1, state=0, blank=0):
        """Process one cycle. Returns (pair_start, dump beat or None)."""
        if not valid:
            return False, None
        if not self.started:
            if not sweep:
                return False, None
            self.started = True

        pair_start = False
        if sweep:
            self.sweep += 1
            if self.sweep % 2 == 0:
                self.start_pair(enable, state, blank)
                pair_start = True

        if not self.accumulating:
            return pair_start, None
        return pair_start, self.accumulate(line, channel, data)

    def accumulate(self, line, channel, data):
        word, known = self.gain(channel, line)
        difference, total, cross_re, cross_im, clips_1, clips_2 = beat_products(data, word, self.lanes)
        sign = -1 if self.state else 1
        odd = self.sweep % 2
        if self.blank:
            d = t = x = 0
        else:
            d = sign * difference
            t = total
            x = sign * cross_im if odd else cross_re

        # every beat of a dump or silent dump pair restarts its sums, repeats included
        restart = self.mode in ("dump", "silent")
        cross_address = odd * self.channels + channel
        dump = None

        if not odd:
            old = (self.difference[channel], self.total[channel], self.cross[cross_address])
            old_known = (self.difference_known[channel] and self.total_known[channel]
                         and self.cross_known[cross_address])
            if restart:
                self.difference[channel] = sat_signed(d)
                self.total[channel] = sat_unsigned(t)
                self.cross[cross_address] = sat_signed(x)
                self.difference_known[channel] = known
                self.total_known[channel] = known
                self.cross_known[cross_address] = known
            else:
                self.add_difference_total(channel, d, t, known)
                self.cross[cross_address] = sat_signed(self.cross[cross_address] + x)
                self.cross_known[cross_address] &= known
            if self.mode == "dump":
                value = ((old[2] & MASK32) << 64) | (old[1] << 32) | (old[0] & MASK32)
                dump = DumpBeat(line, 0, channel, value, old_known)
        else:
            old = self.cross[cross_address]
            old_known = self.cross_known[cross_address]
            self.add_difference_total(channel, d, t, known)
            if restart:
                self.cross[cross_address] = sat_signed(x)
                self.cross_known[cross_address] = known
            else:
                self.cross[cross_address] = sat_signed(old + x)
                self.cross_known[cross_address] &= known
            if self.mode == "dump":
                value = (self.snapshot << 32) | (old & MASK32)
                dump = DumpBeat(line, 1, channel, value, old_known)

        self.clips_1 = min(self.clips_1 + clips_1, CLIP_COUNT_MAX)
        self.clips_2 = min(self.clips_2 + clips_2, CLIP_COUNT_MAX)
        self.blanked = min(self.blanked + (1 if self.blank else 0), BEAT_COUNT_MAX)
        self.accumulated = min(self.accumulated + 1, BEAT_COUNT_MAX)
        return dump

    def add_difference_total(self, channel, d, t, known):
        self.difference[channel] = sat_signed(self.difference[channel] + d)
        self.total[channel] = sat_unsigned(self.total[channel] + t)
        self.difference_known[channel] &= known
        self.total_known[channel] &= known


def run_slice_case(integration_sweeps, integration_phase, coefficients, samples, controls,
                   lanes=SAMPLES_PER_BEAT):
    """Run a slice bench case.

    coefficients: one word a channel, so their number sets the channel count.
    samples: (valid, sweep, channel, data) per line.
    controls: (enable, state, blank, coef_write, coef_channel, coef_data) per line.
    Returns (dump beats, pair_start count).
    """
    model = Slice(integration_sweeps, integration_phase, lanes, len(coefficients))
    for channel, word in enumerate(coefficients):
        model.write_coefficient(channel, word)
    dumps = []
    for line, (sample, control) in enumerate(zip(samples, controls)):
        enable, state, blank, coef_write, coef_channel, coef_data = control
        if coef_write:
            model.write_coefficient(coef_channel, coef_data)
        _, dump = model.step(line, *sample, enable=enable, state=state, blank=blank)
        if dump is not None:
            dumps.append(dump)
    return dumps, model.pair_starts
