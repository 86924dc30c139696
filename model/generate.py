#!/usr/bin/env python3
"""Regenerate every reference case under tests/cases/ from fixed seeds."""

import os
import sys
from functools import partial
from pathlib import Path

# one thread, whatever the BLAS build would pick
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

from hexfiles import (control_line, fresh_folder, sample_line, stream_line, table_line,
                     write_hex)
from signals import (clipping_beats, extreme_beats, gain_to_word, random_gains,
                     receiver_beats)
from slice_model import CHANNELS, SAMPLES_PER_BEAT, Slice, gain_parts, run_slice_case
from top_model import SLICES, Configuration, expand_schedule, run_segment, run_top_case
import power_model as power
from sizes import channel_bits, packet_words, table_words

ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"
NO_FAULT = 0xFFFFFFFF
CONTROL_GUARD = 64
IDLE_BLOCK = 64
TAIL_LINES = 2560
DERIVATIVE_CHANNELS = 512


# Slice cases

class SliceStimulus:
    def __init__(self, rng):
        self.rng = rng
        self.samples = []
        self.controls = []
        self.enable = 1
        self.state = 0
        self.blank = 0

    def line(self, valid, sweep, channel, data):
        self.samples.append((valid, sweep, channel, data))
        self.controls.append([self.enable, self.state, self.blank, 0, 0, 0])

    def idle(self, count):
        for _ in range(count):
            self.line(0, 0, int(self.rng.integers(CHANNELS)), int(self.rng.integers(1 << 48)))

    def set_control(self, enable=None, state=None, blank=None):
        self.enable = self.enable if enable is None else enable
        self.state = self.state if state is None else state
        self.blank = self.blank if blank is None else blank

    def sweep(self, order, datas, gap_probability=0.0, controls=None, marker=True):
        """Add one sweep. controls maps a beat index to set_control arguments."""
        for index, (channel, data) in enumerate(zip(order, datas)):
            if controls and index in controls:
                self.set_control(**controls[index])
            if index > 0 and self.rng.random() < gap_probability:
                self.idle(int(self.rng.integers(1, 4)))
            self.line(1, 1 if (index == 0 and marker) else 0, int(channel), int(data))

    def write(self, line, channel, word):
        """Coefficient write presented with stimulus line `line`; False if that line has one."""
        if not 0 <= line < len(self.controls) or self.controls[line][3]:
            return False
        self.controls[line][3:6] = [1, int(channel), int(word)]
        return True

    def beat_lines(self, channel=None):
        return [n for n, sample in enumerate(self.samples)
                if sample[0] and (channel is None or sample[2] == channel)]


def ordered(rng, prefix=(), suffix=()):
    """Every channel once, with the given channels first and last."""
    fixed = set(prefix) | set(suffix)
    rest = [c for c in rng.permutation(CHANNELS) if c not in fixed]
    return list(prefix) + rest + list(suffix)


def pair_start_lines(case):
    model = Slice(case["integration"], case["phase"])
    starts = []
    for line, (sample, control) in enumerate(zip(case["stimulus"].samples, case["stimulus"].controls)):
        pair_start, _ = model.step(line, *sample, enable=control[0], state=control[1], blank=control[2])
        if pair_start:
            starts.append(line)
    return starts


def finish_slice_case(name, seed, description, integration, phase, coefficients, stimulus):
    case = {"integration": integration, "phase": phase, "stimulus": stimulus}
    controls = stimulus.controls
    for start in pair_start_lines(case):
        window = {tuple(controls[n][:3]) for n in range(max(0, start - CONTROL_GUARD),
                                                         min(len(controls), start + CONTROL_GUARD + 1))}
        if len(window) != 1:
            raise ValueError(f"{name}: control changes within {CONTROL_GUARD} lines of the pair start at {start}")

    dumps, pair_starts = run_slice_case(integration, phase, coefficients, stimulus.samples,
                                        [tuple(control) for control in controls])
    if not all(dump.exact for dump in dumps):
        raise ValueError(f"{name}: a dump beat is not predictable")

    folder = fresh_folder(ROOT, name, seed, description)
    write_hex(folder / "config.hex",
              [integration, phase, len(stimulus.samples), len(dumps), pair_starts, SAMPLES_PER_BEAT], 8)
    write_hex(folder / "coefficients.hex", coefficients, 8)
    write_hex(folder / "samples.hex", [sample_line(*sample) for sample in stimulus.samples], 15)
    write_hex(folder / "control.hex", [control_line(*control) for control in controls], 11)
    write_hex(folder / "dump.hex", [dump.word() for dump in dumps], 27)
    print(f"{name}: {len(stimulus.samples)} lines, {len(dumps)} dump beats, {pair_starts} pair starts")


def noise(rng, count):
    return receiver_beats(rng, count, 9.0, 6.0, 1.0, 1.1 * np.exp(0.2j))


def slice_basic():
    seed = 101
    rng = np.random.default_rng(seed)
    coefficients = random_gains(rng, CHANNELS, 0.7, 1.3, 0.5)
    stimulus = SliceStimulus(rng)

    # beats before the first sweep marker are ignored
    stimulus.idle(20)
    stimulus.sweep(rng.integers(0, CHANNELS, 7), noise(rng, 7), marker=False)
    stimulus.idle(3)

    for _ in range(5 * 2):
        stimulus.sweep(rng.permutation(CHANNELS), noise(rng, CHANNELS), gap_probability=0.1)
    stimulus.sweep(rng.permutation(CHANNELS)[:20], noise(rng, 20))
    stimulus.idle(16)
    finish_slice_case("slice_basic", seed, "Two integrations of 2 pairs, random channel order, valid gaps.",
                      2, 0, coefficients, stimulus)


def slice_hazard():
    seed = 102
    rng = np.random.default_rng(seed)
    coefficients = random_gains(rng, CHANNELS, 0.6, 1.4, 0.6)
    stimulus = SliceStimulus(rng)
    stimulus.idle(4)

    # one channel repeated, and short cycles through a few channels
    patterns = [[5, 5, 5, 5], [7, 8, 9, 7, 8, 9, 7], [10, 11, 10, 11], [7, 7, 8, 7],
                [12, 13, 14, 15, 12], [3, 4, 3]]

    def busy_sweep(tail=()):
        order = []
        for pattern in patterns:
            order.extend(pattern)
        order.extend(rng.permutation(CHANNELS))
        order.extend(rng.choice(16, 48))
        order.extend(tail)
        return order

    sweeps = [
        ordered(rng, suffix=(7, 8)),                        # pair 0, silent
        ordered(rng, prefix=(9, 7), suffix=(5,)),
        [5, 5] + busy_sweep(),                               # pair 1
        busy_sweep(tail=(100, 101, 102, 100, 100)),
        # dump sweeps: repeats are dumped again and restart the sum
        ordered(rng, prefix=(100, 101, 102, 7, 8, 9, 7), suffix=(20, 20, 8)),  # pair 2, dump
        ordered(rng, prefix=(8, 9, 7, 9), suffix=(42,)),
        [42, 42, 42] + busy_sweep(),                         # pair 3
        busy_sweep(tail=(200,)),
        ordered(rng, prefix=(200, 201, 200), suffix=(50, 51)),  # pair 4, dump
        ordered(rng, prefix=(51, 50, 51, 51)),
        [int(c) for c in rng.choice(8, 24)],                 # pair 5, a few beats
    ]
    for number, order in enumerate(sweeps):
        # gaps only in the busy sweeps, so most repeats are on consecutive cycles
        gap = 0.05 if number in (2, 7) else 0.0
        stimulus.sweep(order, noise(rng, len(order)), gap_probability=gap)
    stimulus.idle(8)

    # writes to the channel being read: same cycle, one before, one after, two apart
    beats = stimulus.beat_lines()
    for line in beats:
        if rng.random() < 0.12:
            channel = stimulus.samples[line][2]
            offset = int(rng.choice([-2, -1, 0, 0, 1, 2]))
            stimulus.write(line + offset, channel, random_gains(rng, 1, 0.5, 1.5, 0.8)[0])

    # a new gain on every cycle of a run of one channel
    for run_channel in (5, 7):
        for line in stimulus.beat_lines(run_channel)[:12]:
            for offset in (-1, 0, 1):
                stimulus.write(line + offset, run_channel, random_gains(rng, 1, 0.5, 1.5, 0.8)[0])
    finish_slice_case("slice_hazard", seed,
                      "Repeated and closely spaced channels, coefficient writes next to the beats they affect.",
                      2, 0, coefficients, stimulus)


def slice_phase():
    seed = 103
    rng = np.random.default_rng(seed)
    coefficients = random_gains(rng, CHANNELS, 0.8, 1.2, 0.3)
    stimulus = SliceStimulus(rng)
    stimulus.idle(4)

    # (phase_state, phase_blank) latched at each pair start; pair 0 does not accumulate
    targets = [(0, 0), (1, 0), (0, 1), (1, 1), (1, 0), (1, 0), (0, 0), (0, 1), (0, 0)]
    for pair, (state, blank) in enumerate(targets):
        if pair == len(targets) - 1:
            stimulus.sweep(rng.permutation(CHANNELS)[:40], noise(rng, 40))
            break
        next_state, next_blank = targets[pair + 1]
        distract_even = {"state": int(rng.integers(2)), "blank": int(rng.integers(2))}
        distract_odd = {"state": int(rng.integers(2)), "blank": int(rng.integers(2))}
        stimulus.sweep(rng.permutation(CHANNELS), noise(rng, CHANNELS), 0.05,
                       controls={100: distract_even})
        stimulus.sweep(rng.permutation(CHANNELS), noise(rng, CHANNELS), 0.05,
                       controls={70: distract_odd, 160: {"state": next_state, "blank": next_blank}})
    stimulus.idle(8)
    finish_slice_case("slice_phase", seed,
                      "Phase state and blank latched at pair starts, toggled inside dump sweeps, blanked dump pair.",
                      2, 1, coefficients, stimulus)


def slice_gain():
    seed = 104
    rng = np.random.default_rng(seed)
    extremes = [0x7FFF, 0x8000, 0x0000, 0x4000, 0xC000, 0x7FFE, 0x8001]
    coefficients = [((extremes[c % 7] << 16) | extremes[(c // 7) % 7]) for c in range(49)]
    above_one = rng.uniform(1.0, 2.0, 79) * np.exp(1j * rng.uniform(-0.6, 0.6, 79))
    coefficients += [gain_to_word(value) for value in above_one]
    coefficients += [int(word) for word in rng.integers(0, 1 << 32, CHANNELS - len(coefficients))]
    stimulus = SliceStimulus(rng)
    stimulus.idle(4)

    for _ in range(3 * 2):
        stimulus.sweep(rng.permutation(CHANNELS), extreme_beats(rng, CHANNELS), 0.05)
    stimulus.idle(8)

    # swap the extreme words around during the first dump pair
    lines = stimulus.beat_lines()
    for channel in range(49):
        word = (extremes[(channel + 3) % 7] << 16) | extremes[(channel + 5) % 7]
        stimulus.write(lines[3 * CHANNELS + 4 * channel], channel, word)
    finish_slice_case("slice_gain", seed, "Gains above 1 and at -2 and 2 - 2^-14, full-scale samples.",
                      1, 0, coefficients, stimulus)


def slice_statistics():
    seed = 105
    rng = np.random.default_rng(seed)
    coefficients = random_gains(rng, CHANNELS)
    stimulus = SliceStimulus(rng)
    stimulus.idle(4)

    # pair 2 blanked, pair 4 with the phase state set, one dump at pair 5
    targets = {2: (0, 1), 3: (0, 0), 4: (1, 0), 5: (1, 0), 6: (0, 0)}
    for pair in range(6):
        after = targets.get(pair + 1, (0, 0))
        stimulus.sweep(rng.permutation(CHANNELS), clipping_beats(rng, CHANNELS, 0.85, 0.3), 0.05)
        stimulus.sweep(rng.permutation(CHANNELS), clipping_beats(rng, CHANNELS, 0.85, 0.3), 0.05,
                       controls={160: {"state": after[0], "blank": after[1]}})
    stimulus.sweep(rng.permutation(CHANNELS)[:16], clipping_beats(rng, 16, 0.85, 0.3))
    stimulus.idle(8)
    finish_slice_case("slice_statistics", seed,
                      "Clipped samples on both outputs, clip count of output 1 saturating, blanked pair.",
                      5, 0, coefficients, stimulus)


def slice_restart():
    seed = 106
    rng = np.random.default_rng(seed)
    coefficients = random_gains(rng, CHANNELS)
    stimulus = SliceStimulus(rng)
    stimulus.idle(4)

    # pairs by size: short pairs do not accumulate, full ones are silent or dump pairs
    sizes = ["short", "short", "full", "part", "part", "full",
             "short", "short", "full", "part", "part", "full"]
    enable_after = {5: 0, 6: 1}
    for pair, size in enumerate(sizes):
        count = {"short": 80, "part": 128, "full": CHANNELS}[size]
        controls = {}
        if pair in enable_after:
            middle = 0 if size == "short" else count // 2
            controls = {middle: {"enable": enable_after[pair]}}
        stimulus.sweep(rng.permutation(CHANNELS)[:count], noise(rng, count), 0.05)
        stimulus.sweep(rng.permutation(CHANNELS)[:count], noise(rng, count), 0.05, controls=controls)
    stimulus.sweep(rng.permutation(CHANNELS)[:16], noise(rng, 16))
    stimulus.idle(8)
    finish_slice_case("slice_restart", seed,
                      "Stop at a pair start with the enable low, restart at the phase with a silent dump.",
                      3, 2, coefficients, stimulus)


# Top cases

def case_name(name, channels):
    return name if channels == CHANNELS else f"{name}_{channels}"


def case_about(description, channels):
    return description if channels == CHANNELS else f"{description}\n{channels} channels a sweep."


def tail_lines(channels):
    """Idle lines after a schedule, long enough for the last packet to leave."""
    return TAIL_LINES * channels // CHANNELS


class Pool:
    def __init__(self):
        self.lines = []
        self.blocks = []
        self.idle = self.add([(0, 0, 0, 0)] * IDLE_BLOCK)

    def add(self, lines):
        self.blocks.append((len(lines), len(self.lines)))
        self.lines.extend(lines)
        return len(self.blocks) - 1

    def sweep(self, order, datas):
        lines = [(1, 1 if index == 0 else 0, int(channel), int(data))
                 for index, (channel, data) in enumerate(zip(order, datas))]
        return self.add(lines)

    def idle_blocks(self, lines):
        if lines % IDLE_BLOCK:
            raise ValueError("idle stretches are whole idle blocks")
        return [self.idle] * (lines // IDLE_BLOCK)


def finish_top_case(name, seed, description, configuration, table, pool, schedules, compare_table=True,
                    faults=None, cuts=None):
    for segment in schedules:
        for schedule in segment:
            if len(schedule) >= 4095:
                raise ValueError(f"{name}: schedule too long")
    if len(pool.lines) > 65536 or len(pool.blocks) > 4095:
        raise ValueError(f"{name}: pool too large")

    channels = configuration.channels
    segments = [[expand_schedule(schedule, pool.blocks, pool.lines) for schedule in segment]
                for segment in schedules]
    stream, counters, final_table, known = run_top_case(configuration, table, segments, faults)

    # a fault case adds, for each segment, the fault's line and the slice and part it cuts
    fault_lines = []
    if faults is not None:
        for fault, cut in zip(faults, cuts):
            fault_lines.append(NO_FAULT if fault is None else fault)
            fault_lines.append(NO_FAULT if cut is None else (cut[0] << 8) | cut[1])
    folder = fresh_folder(ROOT, name, seed, description)
    write_hex(folder / "config.hex",
              configuration.registers() + [len(schedules), len(stream), *counters, int(compare_table)]
              + fault_lines, 8)
    write_hex(folder / "coefficients.hex", table, 8)
    bits = channel_bits(channels)
    write_hex(folder / "pool.hex", [sample_line(*line, channel_bits=bits) for line in pool.lines], 15)
    write_hex(folder / "blocks.hex", [(length << 16) | start for length, start in pool.blocks], 8)
    for number, segment in enumerate(schedules):
        for index, schedule in enumerate(segment):
            write_hex(folder / f"segment{number}_slice{index}.hex", schedule + [0xFFFF], 4)
    write_hex(folder / "stream.hex", [stream_line(*word) for word in stream], 9)
    write_hex(folder / "table.hex", [table_line(*entry) for entry in zip(known, final_table)], 9)

    cycles = [max(len(lines) for lines in segment) for segment in segments]
    exact = sum(word[0] for word in stream)
    print(f"{name}: {'+'.join(map(str, cycles))} cycles, {len(stream) // packet_words(channels)} packets, "
          f"counters {counters}, {exact}/{len(stream)} words exact, "
          f"{sum(known)}/{table_words(channels)} table words exact")
    return stream, counters, final_table, known


def noise_library(pool, rng, count, sigma_antenna=13.0, sigma_reference=9.0, ascending=False,
                  channels=CHANNELS):
    library = []
    for _ in range(count):
        order = range(channels) if ascending else rng.permutation(channels)
        library.append(pool.sweep(order, receiver_beats(rng, channels, sigma_antenna, sigma_reference,
                                                        1.0, np.exp(0.1j))))
    return library


def sweeps_of(rng, library, pairs):
    return [int(block) for block in rng.choice(library, 2 * pairs)]


def top_workload(channels=CHANNELS):
    seed = 201
    rng = np.random.default_rng(seed)
    configuration = Configuration(16, (0, 4, 8, 12), switching=3, mu=6, adaptation=True, channels=channels)
    table = random_gains(rng, SLICES * channels)
    pool = Pool()
    library = noise_library(pool, rng, 12, channels=channels)
    schedules = [[sweeps_of(rng, library, 34) + pool.idle_blocks(tail_lines(channels)) for _ in range(SLICES)]]
    finish_top_case(case_name("top_workload", channels), seed,
                    case_about("Full-scale noise on every slice, 16 pairs, phases 0, 4, 8, 12, "
                               "switching and adaptation on.", channels),
                    configuration, table, pool, schedules)


def staggered_segment(rng, pool, library, channels):
    """Slice k starts 3 pairs after slice k - 1, so the first dumps are 4 pairs apart."""
    segment = []
    for index in range(SLICES):
        leading_idle = pool.idle_blocks(index * 3 * 2 * channels)
        segment.append(leading_idle + sweeps_of(rng, library, index + 5) + pool.idle_blocks(tail_lines(channels)))
    return segment


def top_power_cycle(channels=CHANNELS):
    seed = 202
    rng = np.random.default_rng(seed)
    configuration = Configuration(4, (0, 1, 2, 3), switching=2, mu=5, adaptation=True, channels=channels)
    table = random_gains(rng, SLICES * channels)
    pool = Pool()
    library = noise_library(pool, rng, 10, channels=channels)
    schedules = [staggered_segment(rng, pool, library, channels) for _ in range(2)]
    finish_top_case(case_name("top_power_cycle", channels), seed,
                    case_about("One packet a slice, power-down and power-up, one packet a slice "
                               "with the reloaded gains.", channels),
                    configuration, table, pool, schedules)


def fault_line(configuration, table, streams, slice_index, part, beat):
    """Line of the given beat of a part of the slice's first dump."""
    dumps = run_segment(configuration, list(table), [True] * len(table), streams, None)[slice_index]
    return dumps[0].lines(part)[beat]


def top_fault_collection(channels=CHANNELS):
    seed = 206
    rng = np.random.default_rng(seed)
    configuration = Configuration(4, (0, 1, 2, 3), switching=2, mu=5, adaptation=True, channels=channels)
    table = random_gains(rng, SLICES * channels)
    pool = Pool()
    library = noise_library(pool, rng, 10, channels=channels)

    # as top_power_cycle, in four segments; the fault cuts part 0 of slice 1's
    # dump in the first and part 1 of slice 2's dump in the third
    schedules = [staggered_segment(rng, pool, library, channels) for _ in range(4)]
    cuts = [(1, 0), None, (2, 1), None]
    faults = []
    for segment, cut in zip(schedules, cuts):
        if cut is None:
            faults.append(None)
            continue
        streams = [expand_schedule(schedule, pool.blocks, pool.lines) for schedule in segment]
        faults.append(fault_line(configuration, table, streams, cut[0], cut[1], 100))
    finish_top_case(case_name("top_fault_collection", channels), seed,
                    case_about("power_good falls in part 0 of a dump of slice 1 and in part 1 of one of slice 2, "
                               "each followed by a power cycle.", channels),
                    configuration, table, pool, schedules, faults=faults, cuts=cuts)


def top_overrun(channels=CHANNELS):
    seed = 203
    rng = np.random.default_rng(seed)
    configuration = Configuration(15, (0, 4, 8, 12), switching=5, mu=0, adaptation=False, channels=channels)
    table = random_gains(rng, SLICES * channels)
    pool = Pool()
    library = noise_library(pool, rng, 10, channels=channels)
    schedules = [[sweeps_of(rng, library, 46) + pool.idle_blocks(tail_lines(channels)) for _ in range(SLICES)]]
    finish_top_case(case_name("top_overrun", channels), seed,
                    case_about("15 pairs with phases 0, 4, 8, 12: slice 0 dumps 3 pairs after slice 3 "
                               "and is dropped.", channels),
                    configuration, table, pool, schedules)


def top_adaptation_single(channels=CHANNELS):
    seed = 204
    rng = np.random.default_rng(seed)
    configuration = Configuration(4, (0, 1, 2, 3), switching=0, mu=3, adaptation=True, channels=channels)
    table = random_gains(rng, SLICES * channels)

    # slice 2: near-saturated gains on some channels, so the update clips both ways
    base = 2 * channels
    for channel in range(0, 64, 4):
        table[base + channel] = 0x7FF0_0000 | (0x7FF8 if channel % 8 else 0x8008)
        table[base + channel + 1] = 0x8008_0000 | 0x0100
    # there the weak second chain and its phase put the ideal gain beyond the range
    numbers = np.arange(channels)
    weak = (numbers % 4 == 0) & (numbers < 64)
    chain_1 = np.where(weak, 1.0, 0.9)
    phase = np.where(weak, np.where(numbers % 8 == 0, 1.2, -1.2), 0.3)
    chain_2 = np.where(weak, 0.3, 0.8) * np.exp(1j * phase)

    pool = Pool()
    library = []
    for _ in range(8):
        order = rng.permutation(channels)
        beats = receiver_beats(rng, channels, 12.0, 5.0, chain_1[order], chain_2[order])
        library.append(pool.sweep(order, beats))
    quiet = pool.idle_blocks(tail_lines(channels))
    schedules = [[quiet, quiet, sweeps_of(rng, library, 7) + quiet, quiet]]
    finish_top_case(case_name("top_adaptation_single", channels), seed,
                    case_about("One packet of slice 2 and its table update with mu 3.", channels),
                    configuration, table, pool, schedules)


def top_adaptation_converge(channels=CHANNELS):
    seed = 205
    rng = np.random.default_rng(seed)
    configuration = Configuration(4, (0, 1, 2, 3), switching=0, mu=0, adaptation=True, channels=channels)
    table = random_gains(rng, SLICES * channels)
    table[channels:2 * channels] = [0x4000_0000] * channels

    # chain 1 0.5 dB hotter, chain 2 10 degrees late: the gains must settle near 1.06
    hotter = 10 ** (0.5 / 20)
    late = np.exp(1j * np.radians(10))
    pool = Pool()
    random_order = []
    ascending = []
    for _ in range(6):
        random_order.append(pool.sweep(rng.permutation(channels),
                                       receiver_beats(rng, channels, 18.0, 2.0, hotter, late)))
        ascending.append(pool.sweep(range(channels), receiver_beats(rng, channels, 18.0, 2.0, hotter, late)))

    # every dump pair sends part 1 in channel order and then pauses until the pass has landed
    packets = 8
    pause = pool.idle_blocks(1600 * channels // CHANNELS)
    schedule = []
    for pair in range(1 + 4 * packets + 1):
        schedule.append(int(rng.choice(random_order)))
        dump_pair = pair >= 5 and (pair - 1) % 4 == 0
        schedule.append(int(rng.choice(ascending if dump_pair else random_order)))
        if dump_pair:
            schedule.extend(pause)
    quiet = pool.idle_blocks(tail_lines(channels))
    schedules = [[quiet, schedule + quiet, quiet, quiet]]
    _, _, final_table, _ = finish_top_case(
        case_name("top_adaptation_converge", channels), seed,
        case_about("Slice 1 with chain 1 hotter and a phase error, gains converging above 1 "
                   "over eight packets.", channels),
        configuration, table, pool, schedules)
    gains = np.array([gain_parts(word) for word in final_table[channels:2 * channels]]) / 16384
    print(f"  slice 1 mean gain after {packets} packets: {gains[:, 0].mean():.4f} "
          f"{gains[:, 1].mean():+.4f}j, target {hotter / late:.4f}")


# Power sequence cases

SCENARIO_WORDS = 8
FAULT_SCENARIO = 1
TIMEOUT_SCENARIO = 2
ACCESS_SCENARIO = 3
CALIBRATION_SCENARIO = 4
LATCH_SCENARIO = 5
NEVER = 0xFFFF

# The bench's actions after a fault, in cycles from the pin
COMMAND_AFTER_FAULT = 40
STATUS_AFTER_FAULT = 150
REGULATOR_CYCLES = 230
ACCESS_LEAD = 50

ACCESS_STATUS = 1
ACCESS_FAULTS = 2
ACCESS_SLICE_BIST = 3
ACCESS_POWER_UP = 4
ACCESS_TABLE_WRITE = 5


# The grade whose wait in RELEASE the power scenarios use; the case of the
# 125 MHz grade sets it to that grade's wait
power_release_low_cycles = power.RELEASE_LOW_CYCLES


def new_power_bench():
    return power.Bench(release_low_cycles=power_release_low_cycles)


def bench_on_with_bist_done():
    bench = new_power_bench()
    bench.power_up(REGULATOR_CYCLES)
    bench.write(power.REG_COMMAND, 4)
    bench.run_until(lambda m: m.state == power.BIST_DRAIN)
    bench.run_until(lambda m: m.state == power.ON)
    assert bench.model.slice_bist_done
    return bench


def reach_state(bench, state):
    model = bench.model
    if state in (power.RESET, power.RELOAD):
        bench.pin = 0
        bench.write(power.REG_COMMAND, 2)
        bench.run_until(lambda m: m.state == power.OFF)
        bench.write(power.REG_COMMAND, 1)
        bench.run_until(lambda m: m.power_request)
        bench.wait(REGULATOR_CYCLES)
        bench.pin = 1
        bench.run_until(lambda m: m.state == state)
        bench.wait(20 if state == power.RESET else 500)
    elif state == power.ON:
        bench.wait(100)
    else:
        command = 2 if state == power.DRAIN else 4
        bench.write(power.REG_COMMAND, command)
        bench.run_until(lambda m: m.state == state)
        bench.wait(1000 if state == power.BIST else 100)
    assert model.state == state


def finish_scenario(bench, start, kept=None):
    """Let the sequence reach ON again, with the regulator answering the request."""
    model = bench.model
    bench.run_until(lambda m: m.state == power.OFF or (m.power_request and m.state == power.REQUEST))
    if model.state == power.OFF:
        bench.wait(50)
    if model.state == power.OFF and not model.power_request:
        bench.write(power.REG_COMMAND, 1)
    bench.run_until(lambda m: m.power_request)
    bench.wait(REGULATOR_CYCLES)
    bench.pin = 1
    bench.run_until(lambda m: m.state == power.ON)


def fault_scenario(state):
    bench = bench_on_with_bist_done()
    reach_state(bench, state)
    model = bench.model
    faults = model.faults
    pin = bench.cycle
    bench.pin = 0
    bench.wait(COMMAND_AFTER_FAULT)
    bench.write(power.REG_COMMAND, 1)
    bench.wait(pin + STATUS_AFTER_FAULT - bench.cycle)
    status = bench.read(power.REG_STATUS)
    bench.run_until(lambda m: m.power_request)
    fall, rise = bench.request_edges(pin)
    closed = next(c for c in range(pin, len(bench.trace)) if not bench.trace[c][2])
    done_cleared = int(not model.slice_bist_done)
    return [FAULT_SCENARIO, state, fall - pin, rise - pin, status, model.faults - faults, done_cleared,
            closed - pin]


def timeout_scenario(rise_offset):
    bench = new_power_bench()
    model = bench.model
    bench.pin = 0
    bench.run_until(lambda m: m.state == power.OFF)
    bench.write(power.REG_POWER_TIMEOUT, 1)
    bench.write(power.REG_COMMAND, 1)
    request = bench.run_until(lambda m: m.power_request)

    # the regulator raises the pin at the given cycle, and drops it once it has seen the request low
    seen_low = None
    while bench.cycle < request + 1200 and model.state != power.ON:
        if bench.cycle == request + rise_offset:
            bench.pin = 1
        if seen_low is None and not model.power_request:
            seen_low = bench.cycle
        if seen_low is not None and bench.cycle == seen_low + REGULATOR_CYCLES:
            bench.pin = 0
        if bench.cycle == request + 300 and seen_low is not None:
            bench.write(power.REG_COMMAND, 1)
            continue
        bench.tick()
        if seen_low is not None and model.state == power.REQUEST:
            break
    status = bench.read(power.REG_POWER_FAULTS)
    fall, rise = bench.request_edges(request)
    if seen_low is None:
        fall = rise = request
    else:
        finish_scenario(bench, request)
    return [TIMEOUT_SCENARIO, rise_offset, fall - request, rise - request, status, model.timeouts,
            model.state, model.fault_ended]


def access_scenario(offset, access):
    """An access made in cycle W, with the fault's cycle W - offset."""
    bench = bench_on_with_bist_done()
    model = bench.model
    faults = model.faults
    access_cycle = bench.cycle + ACCESS_LEAD
    pin = access_cycle - offset - 2
    value = 0
    while bench.cycle <= access_cycle:
        if bench.cycle == pin:
            bench.pin = 0
        if bench.cycle < access_cycle:
            bench.tick()
            continue
        if access == ACCESS_STATUS:
            value = bench.read(power.REG_STATUS)
        elif access == ACCESS_FAULTS:
            value = bench.read(power.REG_POWER_FAULTS) - faults
        elif access == ACCESS_SLICE_BIST:
            bench.write(power.REG_COMMAND, 4)
        elif access == ACCESS_POWER_UP:
            bench.write(power.REG_COMMAND, 1)
        else:
            bench.tick()
    bench.run_until(lambda m: m.state in (power.OFF, power.REQUEST))
    bench.wait(50)
    kept = int(bool(model.power_request))
    if access == ACCESS_SLICE_BIST:
        value = (model.bist_refused << 1) | int(not model.slice_bist_done)
    elif access == ACCESS_POWER_UP:
        value = kept
    finish_scenario(bench, pin)
    return [ACCESS_SCENARIO, offset & 0xFF, access, value, model.faults - faults, 0, 0, 0]


def calibration_scenario():
    bench = new_power_bench()
    bench.pin = 0
    bench.run_until(lambda m: m.state == power.OFF)
    bench.wait(10)
    write = bench.cycle
    bench.write(power.REG_COMMAND, 1)
    rise = bench.run_until(lambda m: m.power_request)
    return [CALIBRATION_SCENARIO, 0, rise - write, 0, 0, 0, 0, 0]


def latch_scenario():
    bench = bench_on_with_bist_done()
    pin = bench.cycle
    bench.pin = 0
    bench.wait(COMMAND_AFTER_FAULT)
    bench.write(power.REG_COMMAND, 1)
    bench.run_until(lambda m: m.power_request)
    fall, rise = bench.request_edges(pin)
    return [LATCH_SCENARIO, 0, fall - pin, rise - fall, 0, 0, 0, 0]


ACCESS_OFFSETS = (-2, -1, 0, 1, 2, 3)
TIMEOUT_RISES = (253, 254, 255, NEVER)


def power_fault_rows():
    rows = [calibration_scenario()]
    rows += [fault_scenario(state) for state in power.FAULT_STATES]
    rows += [timeout_scenario(offset) for offset in TIMEOUT_RISES]
    rows += [access_scenario(offset, access)
             for access in (ACCESS_STATUS, ACCESS_FAULTS, ACCESS_SLICE_BIST, ACCESS_POWER_UP)
             for offset in ACCESS_OFFSETS]
    rows.append(latch_scenario())
    return rows


def write_power_faults(name, about):
    rows = power_fault_rows()
    folder = fresh_folder(ROOT, name, 0, about)
    write_hex(folder / "scenarios.hex", [word & 0xFFFFFFFF for row in rows for word in row], 8)
    write_hex(folder / "config.hex", [len(rows), SCENARIO_WORDS, COMMAND_AFTER_FAULT, STATUS_AFTER_FAULT,
                                      REGULATOR_CYCLES, ACCESS_LEAD], 8)
    for row in rows:
        print("  " + " ".join(f"{word & 0xFFFFFFFF:x}" for word in row))
    print(f"{name}: {len(rows)} scenarios")


def top_power_faults():
    global power_release_low_cycles
    power_release_low_cycles = power.RELEASE_LOW_CYCLES
    write_power_faults("top_power_faults",
                       "Cycle timing of the power sequencer around a power_good fault and a time-out.")


def top_power_faults_125():
    global power_release_low_cycles
    power_release_low_cycles = power.RELEASE_LOW_CYCLES_125
    try:
        write_power_faults("top_power_faults_125",
                           "Cycle timing of the power sequencer around a power_good fault and a time-out,\n"
                           "125 MHz grade: the wait in RELEASE is 279 cycles.")
    finally:
        power_release_low_cycles = power.RELEASE_LOW_CYCLES


CASES = {case.__name__: case for case in
         [slice_basic, slice_hazard, slice_phase, slice_gain, slice_statistics, slice_restart,
          top_workload, top_power_cycle, top_overrun, top_adaptation_single, top_adaptation_converge,
          top_fault_collection, top_power_faults, top_power_faults_125]}

# The top cases again at release 2.0's channel count, named with it
CASES.update({case_name(case.__name__, DERIVATIVE_CHANNELS): partial(case, DERIVATIVE_CHANNELS) for case in
              [top_workload, top_power_cycle, top_overrun, top_adaptation_single, top_adaptation_converge,
               top_fault_collection]})


def main(names):
    for name, case in CASES.items():
        if not names or name in names:
            case()


if __name__ == "__main__":
    main(sys.argv[1:])
