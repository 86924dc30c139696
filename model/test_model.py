#!/usr/bin/env python3
"""Self-test of the reference model against values worked out by hand from the specification."""

import copy
import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from hexfiles import control_line, sample_line
from slice_model import (SIGNED_MAX, UNSIGNED_MAX, Slice, beat_products, gain_word, pack_lane,
                         round_sum, run_slice_case)
from top_model import Configuration, FAULT_MARGIN, adapt, adapt_slice, run_top_case, sequencer
import generate
import power_model as power
import sizes

UNITY = 0x4000_0000

# h1 = 3 - 2j, h2 = 1 + 4j in lane 0, lane 1 zero
SMALL_BEAT = pack_lane(3, -2, 1, 4)
# With g = 1: u = 4 + 16j, a = 16 + 8j, r = 8 - 24j, pa = 320, pr = 640, xr = -64, xi = 448
SMALL_PRODUCTS = (-20, 60, -4, 28)


def signed32(value):
    return value - (1 << 32) if value >> 31 else value


class Arithmetic(unittest.TestCase):
    def test_rounding(self):
        # (v + 8) >>> 4 rounds halves up, also below zero
        cases = {7: 0, 8: 1, 24: 2, -8: 0, -9: -1, -24: -1, -25: -2, -320: -20, -64: -4, -56: -3}
        for value, expected in cases.items():
            self.assertEqual(round_sum(value), expected, value)

    def test_unity_gain(self):
        products = beat_products(SMALL_BEAT, UNITY)
        self.assertEqual(products[:4], SMALL_PRODUCTS)
        self.assertEqual(products[4:], (0, 0))

    def test_largest_gain(self):
        # g = (2 - 2^-14)(1 + j), h1 = -32 + 31j, h2 = 31 - 32j, one lane:
        # p = 2,064,321 - 32,767j, u = 503 - 8j, a = 375 + 116j, r = -631 + 132j
        # pa = 154,081, pr = 415,585, xr = -221,313, xi = -122,696
        beat = pack_lane(-32, 31, 31, -32)
        products = beat_products(beat, gain_word(0x7FFF, 0x7FFF), lanes=1)
        self.assertEqual(products, (-16344, 35604, -13832, -7668, 1, 1))

    def test_most_negative_gain(self):
        # g = -2 - 2j, h1 = 0, h2 = -32 - 32j: p = 2,097,152j, u = 512j, a = 512j, r = -512j
        # pa = pr = 262,144, xr = -262,144, xi = 0; two equal lanes
        lane = pack_lane(0, 0, -32, -32)
        beat = lane | (lane << 24)
        products = beat_products(beat, gain_word(-32768, -32768))
        self.assertEqual(products, (0, 65536, -32768, 0, 0, 2))

    def test_second_lane_ignored_with_one_sample(self):
        beat = SMALL_BEAT | (pack_lane(31, 31, 31, 31) << 24)
        self.assertEqual(beat_products(beat, UNITY, lanes=1)[:4], SMALL_PRODUCTS)


def two_pair_run(states=((0, 0), (0, 0)), odd_repeat=False):
    """Slice with one-pair integrations fed channel 0 once a sweep for two pairs."""
    samples = []
    controls = []
    for pair, (state, blank) in enumerate(states):
        for odd in (0, 1):
            samples.append((1, 1, 0, SMALL_BEAT))
            controls.append((1, state, blank, 0, 0, 0))
            if odd and odd_repeat and pair == 0:
                samples.append((1, 0, 0, SMALL_BEAT))
                controls.append((1, state, blank, 0, 0, 0))
    samples.append((1, 1, 0, SMALL_BEAT))
    controls.append((1, 0, 0, 0, 0, 0))
    samples.append((1, 1, 0, SMALL_BEAT))
    controls.append((1, 0, 0, 0, 0, 0))
    return run_slice_case(1, 0, [UNITY] * 256, samples, controls)


def fields(dump):
    return [signed32((dump.data >> shift) & 0xFFFFFFFF) for shift in (0, 32, 64)]


class SliceControl(unittest.TestCase):
    def test_silent_dump_then_dump(self):
        # pair 0 is silent, pair 1 dumps pair 0 and pair 2 dumps pair 1
        dumps, pair_starts = two_pair_run()
        self.assertEqual(pair_starts, 3)
        self.assertEqual([(d.part, d.channel) for d in dumps], [(0, 0), (1, 0), (0, 0), (1, 0)])
        d, t, xr, xi = SMALL_PRODUCTS
        self.assertEqual(fields(dumps[0]), [2 * d, 2 * t, xr])
        self.assertEqual(fields(dumps[1]), [xi, 0, 2 << 12])

    def test_phase_sign(self):
        # state 1 negates the difference and the odd-sweep cross product only
        dumps, _ = two_pair_run(states=((1, 0), (0, 0)))
        d, t, xr, xi = SMALL_PRODUCTS
        self.assertEqual(fields(dumps[0]), [-2 * d, 2 * t, xr])
        self.assertEqual(fields(dumps[1])[0], -xi)

    def test_blanked_pair(self):
        dumps, _ = two_pair_run(states=((0, 1), (0, 0)))
        self.assertEqual(fields(dumps[0]), [0, 0, 0])
        self.assertEqual(fields(dumps[1]), [0, 2 << 24, 2 << 12])

    def test_repeat_in_silent_dump_restarts(self):
        # the repeat in the odd sweep of the silent pair restarts cross imaginary
        # and adds to difference and total power
        dumps, _ = two_pair_run(odd_repeat=True)
        d, t, xr, xi = SMALL_PRODUCTS
        self.assertEqual(fields(dumps[0]), [3 * d, 3 * t, xr])
        self.assertEqual(fields(dumps[1]), [xi, 0, 3 << 12])

    def test_write_applies_to_same_cycle(self):
        def run(write_line):
            # silent pair 0 with one beat a sweep, then two beats of channel 0 in
            # the even sweep of pair 1; the write sets a zero gain
            samples = [(1, 1, 0, SMALL_BEAT), (1, 1, 0, SMALL_BEAT), (1, 1, 0, SMALL_BEAT),
                       (1, 0, 0, SMALL_BEAT)]
            controls = [(1, 0, 0, 0, 0, 0)] * 4
            if write_line is not None:
                controls[write_line] = (1, 0, 0, 1, 0, 0)
            model = Slice(2, 0)
            model.write_coefficient(0, UNITY)
            for line, (sample, control) in enumerate(zip(samples, controls)):
                if control[3]:
                    model.write_coefficient(control[4], control[5])
                model.step(line, *sample)
            return model.difference[0]

        # a zero gain gives u = 0, a = r and a zero difference product
        d = SMALL_PRODUCTS[0]
        self.assertEqual([run(2), run(3), run(None)], [2 * d, 3 * d, 4 * d])

    def test_saturation(self):
        model = Slice(2, 0)
        model.write_coefficient(0, UNITY)
        for line in range(3):
            model.step(line, 1, 1, 0, SMALL_BEAT)
        model.difference[0] = -(1 << 31) + 5
        model.cross[256] = SIGNED_MAX - 5
        model.total[0] = UNSIGNED_MAX - 5
        model.step(3, 1, 1, 0, SMALL_BEAT)
        self.assertEqual(model.difference[0], -(1 << 31))
        self.assertEqual(model.total[0], UNSIGNED_MAX)
        self.assertEqual(model.cross[256], SIGNED_MAX)

    def test_clip_count_saturates(self):
        clipped = pack_lane(31, 0, 0, -32)
        beat = clipped | (clipped << 24)
        model = Slice(8, 0)
        model.write_coefficient(0, UNITY)
        for line in range(2100):
            model.step(line, 1, 1 if line == 0 else 0, 0, beat)
        self.assertEqual((model.clips_1, model.clips_2, model.accumulated), (4095, 4095, 2100))


class Top(unittest.TestCase):
    def test_sequencer(self):
        expected = [(0, 0), (0, 0), (0, 0), (0, 0), (0, 1), (1, 0), (1, 0), (1, 0), (1, 1), (0, 0)]
        self.assertEqual([sequencer(pair, 4) for pair in range(10)], expected)
        self.assertEqual([sequencer(pair, 1) for pair in range(4)], [(0, 0), (0, 0), (0, 1), (1, 0)])
        self.assertEqual({sequencer(pair, 0) for pair in range(10)}, {(0, 0)})

    def test_adaptation_update(self):
        words = [UNITY, UNITY, gain_word(32760, -32760), gain_word(0, 100)]
        cross_re = [100, -7, 100, 0]
        difference = [-5, 5, 0, -1]
        cross_im = [40, 40, 1000, 0xFFFF_FFF0]
        result = adapt_slice(words, cross_re, difference, cross_im, 2)
        self.assertEqual(result, [gain_word(16409, 10), gain_word(16382, -10),
                                  gain_word(32767, -32768), gain_word(0, 96)])


def powered_bench():
    bench = power.Bench()
    bench.power_up()
    return bench


class PowerSequence(unittest.TestCase):
    def test_power_cycle_without_fault(self):
        # request three cycles after the write, CLAMP and SLICE_RESET one cycle each
        bench = power.Bench()
        bench.pin = 0
        bench.run_until(lambda m: m.state == power.OFF)
        write = bench.cycle
        bench.write(power.REG_COMMAND, 1)
        self.assertEqual(bench.run_until(lambda m: m.power_request), write + 3)
        bench.pin = 1
        reset = bench.run_until(lambda m: m.state == power.RESET)
        self.assertEqual(bench.run_until(lambda m: m.state == power.RELOAD), reset + 64)
        bench.run_until(lambda m: m.state == power.ON)
        bench.write(power.REG_COMMAND, 2)
        clamp = bench.run_until(lambda m: m.state == power.CLAMP)
        self.assertEqual(bench.run_until(lambda m: not m.power_request), clamp + 2)
        self.assertEqual(bench.trace[clamp - 1][2], 1)
        bench.pin = 0
        low = bench.cycle
        # without a fault RELEASE leaves as soon as the synchronizer shows the low
        self.assertEqual(bench.run_until(lambda m: m.state == power.OFF), low + 3)
        self.assertEqual(bench.model.faults, 0)
        self.assertEqual(bench.model.fault_ended, 0)

    def test_fault_in_every_state_closes_clamps_in_three_edges(self):
        for state in power.FAULT_STATES:
            row = generate.fault_scenario(state)
            self.assertEqual(row[2], 5, power.STATE_NAMES[state])
            self.assertEqual(row[3], 262, power.STATE_NAMES[state])
            self.assertLessEqual(row[7], 3, power.STATE_NAMES[state])
            self.assertEqual(row[4] & 0x700F, 0x5009)

    def test_fault_wins_over_every_transition(self):
        bench = powered_bench()
        bench.pin = 0
        bench.wait(2)
        # the fault's cycle: a power-down arriving now is dropped
        bench.model.commands = (False, True, False)
        bench.tick()
        self.assertEqual(bench.model.state, power.CLAMP)
        self.assertEqual(bench.model.pending, power.PENDING_NONE)
        self.assertEqual(bench.model.power_request, 1)
        self.assertEqual(bench.model.clamp_open, 0)
        bench.tick()
        self.assertEqual(bench.model.state, power.SLICE_RESET)
        # a command arriving after the fault's cycle is held
        bench.write(power.REG_COMMAND, 1)
        self.assertEqual(bench.model.state, power.RELEASE)
        bench.tick()
        self.assertEqual(bench.model.pending, power.PENDING_UP)

    def test_release_waits_for_256_low_cycles(self):
        bench = powered_bench()
        bench.pin = 0
        fault = bench.cycle
        bench.run_until(lambda m: m.state == power.RELEASE)
        # a high synchronizer output restarts the count
        bench.wait(100)
        bench.pin = 1
        bench.wait(3)
        bench.pin = 0
        restart = bench.cycle
        off = bench.run_until(lambda m: m.state == power.OFF)
        self.assertEqual(off, restart + 2 + 256)
        self.assertGreater(off - fault, 256)

    def test_release_waits_for_279_low_cycles_at_125_mhz(self):
        # the 125 MHz grade keeps the time of the wait: 279 cycles of 8.000 ns
        bench = power.Bench(release_low_cycles=power.RELEASE_LOW_CYCLES_125)
        bench.power_up()
        bench.pin = 0
        bench.run_until(lambda m: m.state == power.RELEASE)
        bench.wait(100)
        bench.pin = 1
        bench.wait(3)
        bench.pin = 0
        restart = bench.cycle
        off = bench.run_until(lambda m: m.state == power.OFF)
        self.assertEqual(off, restart + 2 + 279)
        self.assertGreaterEqual(279 * 8.000, 2226.0)

    def test_timeout_counts_from_request(self):
        for units, expected in ((1, 256), (3, 768)):
            bench = power.Bench()
            bench.pin = 0
            bench.run_until(lambda m: m.state == power.OFF)
            bench.write(power.REG_POWER_TIMEOUT, units)
            bench.write(power.REG_COMMAND, 1)
            request = bench.run_until(lambda m: m.power_request)
            fall = bench.run_until(lambda m: not m.power_request)
            self.assertEqual(fall - request, expected)
            self.assertEqual(bench.read(power.REG_POWER_FAULTS), 1 << 16)
            self.assertEqual(bench.model.status() >> 14 & 1, 1)

    def test_timeout_written_while_waiting(self):
        # the wait keeps the value taken on entering REQUEST
        bench = power.Bench()
        bench.pin = 0
        bench.run_until(lambda m: m.state == power.OFF)
        bench.write(power.REG_POWER_TIMEOUT, 4)
        bench.write(power.REG_COMMAND, 1)
        request = bench.run_until(lambda m: m.power_request)
        bench.wait(300)
        bench.write(power.REG_POWER_TIMEOUT, 1)
        self.assertEqual(bench.run_until(lambda m: not m.power_request), request + 1024)
        self.assertEqual(bench.model.timeouts, 1)

        # the next wait takes the new value
        bench.write(power.REG_COMMAND, 1)
        request = bench.run_until(lambda m: m.power_request)
        self.assertEqual(bench.run_until(lambda m: not m.power_request), request + 256)

    def test_zero_timeout_waits_for_ever(self):
        bench = power.Bench()
        bench.pin = 0
        bench.run_until(lambda m: m.state == power.OFF)
        bench.write(power.REG_COMMAND, 1)
        bench.wait(200000)
        self.assertEqual(bench.model.state, power.REQUEST)
        self.assertEqual(bench.model.timeouts, 0)

    def test_power_good_wins_the_race(self):
        outcomes = [generate.timeout_scenario(offset) for offset in (253, 254, 255)]
        self.assertEqual([row[2] for row in outcomes], [0, 256, 256])
        self.assertEqual([row[4] for row in outcomes], [0, 1 << 16, 1 << 16])
        # the stale synchronizer output does not end RELEASE early
        self.assertEqual(outcomes[1][3], 256 + 230 + 2 + 256 + 1)

    def test_slice_bist_command_meeting_the_fault(self):
        values = {offset: generate.access_scenario(offset, generate.ACCESS_SLICE_BIST)[3]
                  for offset in generate.ACCESS_OFFSETS}
        # done cleared and no refusal up to the cycle after the fault, refused later
        self.assertEqual(values, {-2: 1, -1: 1, 0: 1, 1: 2, 2: 2, 3: 2})

    def test_fault_counter_saturates(self):
        model = power.PowerSequencer()
        model.faults = power.COUNT_MAX
        model.state = power.ON
        model.sync = [0, 0]
        model.step(0)
        self.assertEqual(model.faults, power.COUNT_MAX)

    def test_reset_clears_fault_registers(self):
        bench = powered_bench()
        bench.write(power.REG_POWER_TIMEOUT, 9)
        bench.pin = 0
        bench.wait(100)
        bench.model.reset()
        self.assertEqual([bench.model.read(address) for address in (power.REG_POWER_FAULTS,
                                                                      power.REG_POWER_TIMEOUT)], [0, 0])
        self.assertEqual(bench.model.status() & 0x400F, power.WAIT_OFF)


def test_mode_bench(**settings):
    """Slices on, then test mode entered with power_good high."""
    bench = power.Bench(**settings)
    bench.power_up()
    bench.test_mode = True
    bench.wait(10)
    return bench


class Release13(unittest.TestCase):
    def test_id_by_release(self):
        self.assertEqual(power.Bench().read(power.REG_ID), 0x5244_4231)
        bench = power.Bench(**power.RELEASE_1_3)
        self.assertEqual(bench.read(power.REG_ID), 0x5244_4232)
        bench.reset()
        self.assertEqual(bench.read(power.REG_ID), 0x5244_4232)

    def test_shift_with_power_good_high_keeps_the_clamps(self):
        # a 710-flop chain takes 710 shift cycles a pattern
        bench = test_mode_bench(**power.RELEASE_1_3)
        bench.wait(710)
        self.assertEqual([entry[1:3] for entry in bench.trace[-720:]], [(1, 1)] * 720)

    def test_trip_in_test_mode_clears_the_clamps_with_the_clock_stopped(self):
        release_1_2 = test_mode_bench(release_low_cycles=power.RELEASE_LOW_CYCLES_125)
        release_1_3 = test_mode_bench(**power.RELEASE_1_3)
        for bench in (release_1_2, release_1_3):
            bench.pin = 0
            bench.model.drive(bench.pin, bench.test_mode)
        self.assertEqual(release_1_2.model.clamp_open, 1)
        self.assertEqual(release_1_3.model.clamp_open, 0)

        # power_good back high in test mode: D is the register's own output, so
        # the clamps stay closed, and power_request keeps its hold throughout
        for bench in (release_1_2, release_1_3):
            bench.wait(20)
            bench.pin = 1
            bench.wait(300)
            bench.reset()
            bench.wait(20)
        self.assertEqual({entry[1:3] for entry in release_1_3.trace[-340:]}, {(1, 0)})
        self.assertEqual({entry[1:3] for entry in release_1_2.trace[-340:]}, {(1, 1)})

    def test_without_test_mode_nothing_changes(self):
        traces = []
        for settings in ({"release_low_cycles": power.RELEASE_LOW_CYCLES_125}, power.RELEASE_1_3):
            bench = power.Bench(**settings)
            bench.power_up()
            bench.wait(100)
            bench.pin = 0
            bench.run_until(lambda m: m.state == power.OFF)
            bench.write(power.REG_COMMAND, 1)
            bench.run_until(lambda m: m.power_request)
            bench.wait(230)
            bench.pin = 1
            bench.run_until(lambda m: m.state == power.ON)
            bench.reset()
            bench.wait(50)
            traces.append(bench.trace)
        self.assertEqual(traces[0], traces[1])

    def test_leaving_test_mode_after_a_trip(self):
        bench = test_mode_bench(**power.RELEASE_1_3)
        bench.pin = 0
        bench.wait(100)
        # what the last scan load leaves: ON, with both synchronizer stages at 1
        bench.model.state = power.ON
        bench.model.sync = [1, 1]

        # with smp_rst_n high the clamps open at the next edge on a dead rail
        unsafe = copy.deepcopy(bench)
        unsafe.test_mode = False
        unsafe.tick()
        self.assertEqual(unsafe.model.clamp_open, 1)

        # test_mode falls inside the reset: the clamps stay closed, the request
        # falls and the sequencer starts from WAIT_OFF
        start = len(bench.trace)
        bench.reset()
        bench.test_mode = False
        bench.reset()
        self.assertEqual(bench.model.state, power.WAIT_OFF)
        bench.run_until(lambda m: m.state == power.OFF)
        bench.wait(100)
        self.assertEqual({entry[1:3] for entry in bench.trace[start:]}, {(0, 0)})


def ascending_sweeps(count, channels=256):
    lines = []
    for _ in range(count):
        lines.extend((1, 1 if channel == 0 else 0, channel, SMALL_BEAT) for channel in range(channels))
    return lines + [(0, 0, 0, 0)] * 64


class FaultCollection(unittest.TestCase):
    # one-pair integrations on slice 0: pair 1 dumps pair 0 from line 512
    configuration = Configuration(1, (0, 0, 0, 0))

    def run_case(self, fault):
        lines = ascending_sweeps(6)
        idle = [(0, 0, 0, 0)] * len(lines)
        return run_top_case(self.configuration, [UNITY] * 1024, [[lines, idle, idle, idle]], [fault])

    def test_without_fault(self):
        # the second dump comes while the first is still in the buffer
        stream, counters, _, _ = self.run_case(None)
        self.assertEqual(counters, (1, 1, 0))
        self.assertTrue(all(word[0] for word in stream))

    def test_fault_in_part_0_sends_nothing(self):
        stream, counters, _, _ = self.run_case(512 + 100)
        self.assertEqual((stream, counters), ([], (0, 0, 1)))

    def test_fault_in_part_1_sends_the_packet_flagged(self):
        fault = 768 + 100
        stream, counters, _, _ = self.run_case(fault)
        self.assertEqual(counters, (1, 0, 1))
        self.assertEqual(len(stream), 1028)
        self.assertEqual(stream[-1], (True, 0, 1, 1))
        # only rows collected well before the fault are known
        imaginary = stream[1 + 512:1 + 768]
        self.assertEqual([word[0] for word in imaginary],
                         [channel < 100 - FAULT_MARGIN for channel in range(256)])
        self.assertTrue(all(word[0] for word in stream[:1 + 512] + stream[1 + 768:]))


# h1 = -5 + 7j, h2 = 2 - 3j in lane 0
OTHER_BEAT = pack_lane(-5, 7, 2, -3)


def sweep_lines(channels, beats):
    """One sweep: a line for each channel, the sweep marker on the first."""
    return [(1, int(n == 0), channel, beat) for n, (channel, beat) in enumerate(zip(channels, beats))]


def run_lines(model, lines):
    dumps = []
    for line, sample in enumerate(lines):
        _, dump = model.step(line, *sample)
        if dump is not None:
            dumps.append(dump)
    return dumps


class Channels512(unittest.TestCase):
    def test_channels_0_and_511(self):
        # one-pair integrations: pair 0 is silent, pair 1 dumps it. Channels
        # 255 and 256 sit beside 511 and 0 and must not alias them.
        model = Slice(1, 0, channels=512)
        for channel in range(512):
            model.write_coefficient(channel, UNITY)
        order = [0, 255, 256, 511]
        beats = [SMALL_BEAT, 0, 0, OTHER_BEAT]
        dumps = run_lines(model, sweep_lines(order, beats) * 4)
        self.assertEqual([(d.part, d.channel) for d in dumps],
                         [(part, channel) for part in (0, 1) for channel in order])

        d, t, xr, xi = SMALL_PRODUCTS
        od, ot, oxr, oxi = beat_products(OTHER_BEAT, UNITY)[:4]
        self.assertEqual(fields(dumps[0]), [2 * d, 2 * t, xr])
        self.assertEqual(fields(dumps[1]), [0, 0, 0])
        self.assertEqual(fields(dumps[3]), [2 * od, 2 * ot, oxr])
        self.assertEqual(fields(dumps[7]), [oxi, 0, 8 << 12])

        # cross imaginary of channel 511 lives at {1, 511}, the last word of the 1024x32 RAM
        self.assertEqual(len(model.cross), 1024)
        self.assertEqual(signed32(model.cross[1023] & 0xFFFFFFFF), oxi)

        # dump line {2'b0, part, channel[8:0], data[95:0]}
        self.assertEqual(dumps[7].word(9) >> 96, (1 << 9) | 511)

    def test_one_channel_on_consecutive_beats(self):
        # pair 0 silent, pair 1 carries channel 400 on three and then two
        # consecutive beats, pair 2 dumps both pairs
        model = Slice(2, 0, channels=512)
        model.write_coefficient(400, UNITY)
        lines = sweep_lines([400], [SMALL_BEAT]) * 2
        lines += sweep_lines([400] * 3, [SMALL_BEAT] * 3) + sweep_lines([400] * 2, [SMALL_BEAT] * 2)
        lines += sweep_lines([400], [SMALL_BEAT]) * 2
        dumps = run_lines(model, lines)
        d, t, xr, xi = SMALL_PRODUCTS
        self.assertEqual([(dump.part, dump.channel) for dump in dumps], [(0, 400), (1, 400)])
        self.assertEqual(fields(dumps[0]), [7 * d, 7 * t, 4 * xr])
        self.assertEqual(fields(dumps[1]), [3 * xi, 0, 7 << 12])

    def test_random_channel_order(self):
        # two-pair integrations over full sweeps in a new random order each
        # sweep; the dump is checked against sums taken directly from the beats
        rng = np.random.default_rng(512)
        gains = [gain_word(int(re), int(im)) for re, im in rng.integers(-32768, 32768, size=(512, 2))]
        model = Slice(2, 0, channels=512)
        for channel, word in enumerate(gains):
            model.write_coefficient(channel, word)

        expected = {channel: [0, 0, 0, 0] for channel in range(512)}
        lines = []
        dump_orders = []
        for sweep in range(6):
            order = [int(c) for c in rng.permutation(512)]
            beats = [int(b) for b in rng.integers(0, 1 << 48, 512)]
            lines += sweep_lines(order, beats)
            if sweep < 4:
                for channel, beat in zip(order, beats):
                    difference, total, cross_re, cross_im = beat_products(beat, gains[channel])[:4]
                    sums = expected[channel]
                    sums[0] += difference
                    sums[1] += total
                    sums[2 + sweep % 2] += cross_im if sweep % 2 else cross_re
            else:
                dump_orders.append(order)

        dumps = run_lines(model, lines)
        self.assertEqual([d.channel for d in dumps], dump_orders[0] + dump_orders[1])
        for dump in dumps[:512]:
            sums = expected[dump.channel]
            self.assertEqual(fields(dump), [sums[0], sums[1], sums[2]], dump.channel)
        for dump in dumps[512:]:
            self.assertEqual(fields(dump)[0], expected[dump.channel][3], dump.channel)
            self.assertEqual(fields(dump)[2], 2048 << 12)

    def test_id_wait_and_test_mode_clear(self):
        bench = power.Bench(**power.RELEASE_2_0)
        self.assertEqual(bench.read(power.REG_ID), 0x5244_3531)
        bench.reset()
        self.assertEqual(bench.read(power.REG_ID), 0x5244_3531)

        # the 115 MHz line's wait: the request falls five cycles after the
        # pin, and RELEASE then counts 256 cycles with power_good low
        bench.power_up()
        bench.pin = 0
        pin = bench.cycle
        self.assertEqual(bench.run_until(lambda m: not m.power_request), pin + 5)
        self.assertEqual(bench.run_until(lambda m: m.state == power.OFF), pin + 5 + 256)

        # release 1.3's clamp clear from power_good in test mode
        bench = test_mode_bench(**power.RELEASE_2_0)
        bench.pin = 0
        bench.model.drive(bench.pin, bench.test_mode)
        self.assertEqual((bench.model.clamp_open, bench.model.power_request), (0, 1))

    def test_packet_length_and_block_order(self):
        lines = ascending_sweeps(6, 512)
        idle = [(0, 0, 0, 0)] * len(lines)
        configuration = Configuration(1, (0, 0, 0, 0), channels=512)
        stream, counters, _, _ = run_top_case(configuration, [UNITY] * 2048, [[lines, idle, idle, idle]])

        # the second dump starts 1,024 lines after the first, inside its 3,585-cycle busy time
        self.assertEqual(counters, (1, 1, 0))
        self.assertEqual(len(stream), 2052)
        self.assertEqual(stream[0], (True, 1, 0, 0xA500_0000))
        self.assertEqual(stream[-1], (True, 0, 1, 0))
        self.assertEqual([word[2] for word in stream].count(1), 1)

        d, t, xr, xi = SMALL_PRODUCTS
        blocks = [stream[1 + 512 * n:1 + 512 * (n + 1)] for n in range(4)]
        for block, value in zip(blocks, (xr, 2 * d, xi, 2 * t)):
            self.assertEqual({word[3] for word in block}, {value & 0xFFFFFFFF})
        self.assertEqual(stream[2050][3] >> 12, 1024)

    def test_adaptation_of_a_512_channel_packet(self):
        rng = np.random.default_rng(2052)
        table = [int(word) for word in rng.integers(0, 1 << 32, 2048)]
        blocks = [[int(word) for word in rng.integers(-4000, 4000, 512) & 0xFFFFFFFF] for _ in range(4)]
        header = 0xA500_0000 | (2 << 16) | 7
        packet = [header] + blocks[0] + blocks[1] + blocks[2] + blocks[3] + [0, 0, 0]
        result = adapt(table, packet, 3)
        self.assertEqual(result[:1024], table[:1024])
        self.assertEqual(result[1536:], table[1536:])
        self.assertEqual(result[1024:1536], adapt_slice(table[1024:1536], *blocks[:3], 3))

    def test_table_address(self):
        # {slice[1:0], channel[8:0]}; the macro is slice[1], the word {slice[0], channel}
        self.assertEqual(sizes.table_address(0, 511, 512), 0x1FF)
        self.assertEqual(sizes.table_address(1, 0, 512), 0x200)
        self.assertEqual(sizes.table_address(3, 511, 512), 0x7FF)
        self.assertEqual(sizes.table_macro(0x7FF, 512), (1, 0x3FF))
        self.assertEqual(sizes.table_macro(0x3FF, 512), (0, 0x3FF))
        self.assertEqual(sizes.table_macro(0x400, 512), (1, 0))
        self.assertEqual(sizes.table_address(3, 255), 0x3FF)
        self.assertEqual(sizes.table_macro(0x3FF), (1, 0x1FF))
        # the model's table index is the same number
        for slice_index, channel in ((0, 0), (1, 300), (2, 17), (3, 511)):
            self.assertEqual(sizes.table_address(slice_index, channel, 512), slice_index * 512 + channel)

    def test_derived_figures(self):
        # releases 1.x, then release 2.0
        self.assertEqual([sizes.packet_words(c) for c in (256, 512)], [1028, 2052])
        self.assertEqual([sizes.slot_cycles(c) for c in (256, 512)], [1796, 3588])
        self.assertEqual([sizes.phase_spacing_pairs(c) for c in (256, 512)], [4, 4])
        self.assertEqual([sizes.clearing_end(c) for c in (256, 512)], [520, 1032])
        self.assertEqual([sizes.slice_bist_cycles(c) for c in (256, 512)], [12842, 25642])
        self.assertEqual([sizes.top_bist_cycles(c) for c in (256, 512)], [15378, 30738])
        self.assertEqual([sizes.saturating_pairs(c) for c in (256, 512)], [2048, 1024])
        self.assertLessEqual(sizes.slot_cycles(512) + sizes.STREAM_OFFSET, 4 * 1024)
        self.assertGreater(sizes.slot_cycles(512) + sizes.STREAM_OFFSET, 3 * 1024)

    def test_case_lines(self):
        # samples {1'b0, valid, sweep, channel[8:0], data[47:0]} in 15 hex digits
        line = sample_line(1, 1, 511, (1 << 48) - 1, channel_bits=9)
        self.assertEqual(line, (1 << 59) - 1)
        self.assertEqual(sample_line(1, 1, 255, 5), (1 << 57) | (1 << 56) | (255 << 48) | 5)
        # controls {enable, state, blank, coef_write, coef_channel[8:0], coef_data} in 45 bits
        self.assertEqual(control_line(1, 1, 1, 1, 511, 0xFFFF_FFFF, channel_bits=9), (1 << 45) - 1)
        self.assertEqual(control_line(1, 1, 1, 1, 255, 0xFFFF_FFFF), (1 << 44) - 1)


if __name__ == "__main__":
    unittest.main(verbosity=1)
