"""Transaction-level model of the top: sequencer, collection, packets, adaptation."""

from slice_model import CHANNELS, MASK32, Slice, gain_parts, gain_word, signed

SLICES = 4
HEADER_SYNC = 0xA5

# Timing assumptions of the collection, in cycles at the sample pins. The
# stream's cross blocks take two cycles a word, the other blocks one.
COLLECT_MARGIN = 200
DROP_MARGIN = 20
SETTLE_MARGIN = 512
ABORT_GAP_LIMIT = 512

# A dump beat this many lines or more before the fault's line has passed the
# clamps before they close; a later one may or may not have.
FAULT_MARGIN = 40


def sat16(value):
    return min(max(value, -32768), 32767)


def switching_period(switching):
    return 2 if switching == 1 else switching


def sequencer(pair, switching):
    """Return (phase_state, phase_blank) that the slice latches at pair start `pair`."""
    period = switching_period(switching)
    if period == 0 or pair == 0:
        return 0, 0
    previous = pair - 1
    toggles = previous // period
    blank = 1 if previous % period == period - 1 else 0
    return toggles % 2, blank


def adapt_slice(words, cross_re, difference, cross_im, mu, imaginary=True):
    """Update one slice's gain words from one packet's blocks.

    The real part follows the cross real word, the imaginary part the cross
    imaginary word, signed by the difference word.
    """
    result = []
    for channel, word in enumerate(words):
        g_re, g_im = gain_parts(word)
        xr = signed(cross_re[channel], 32)
        d = signed(difference[channel], 32)
        xi = signed(cross_im[channel], 32)
        g_re = sat16(g_re + (xr >> mu))
        if imaginary:
            step = xi >> mu
            g_im = sat16(g_im - step if d >= 0 else g_im + step)
        result.append(gain_word(g_re, g_im))
    return result


def adapt(table, packet, mu):
    """new_table = adapt(old_table, packet, mu) for one received packet.

    table: the master words at {slice, channel}. packet: its words, four
    blocks of one word a channel between the header and the three trailer
    words, so that its length gives the channel count. An aborted packet
    updates the real parts only.
    """
    channels = (len(packet) - 4) // 4
    slice_index = (packet[0] >> 16) & 3
    aborted = packet[-1] & 1
    base = slice_index * channels
    new_table = list(table)
    blocks = [packet[1 + n * channels:1 + (n + 1) * channels] for n in range(4)]
    new_table[base:base + channels] = adapt_slice(
        table[base:base + channels], blocks[0], blocks[1], blocks[2], mu, imaginary=not aborted)
    return new_table


class Configuration:
    def __init__(self, integration=16, phases=(0, 4, 8, 12), switching=0, mu=0, adaptation=False,
                 channels=CHANNELS):
        self.channels = channels
        self.integration = integration
        self.phases = tuple(phases)
        self.switching = switching
        self.mu = mu
        self.adaptation = adaptation

    def adaptation_register(self):
        return (self.mu & 31) | (int(self.adaptation) << 8)

    def registers(self):
        return [self.integration, *self.phases, self.switching, self.adaptation_register()]


class GainTimeline:
    """Gains of one slice channel by line, with windows where a change may or may not have landed."""

    def __init__(self, word, known):
        self.initial = gain_parts(word)
        self.initial_known = known
        self.changes = ([], [])

    def add(self, part, start, value, known):
        change = [start, None, value, known]
        self.changes[part].append(change)
        return change

    def value(self, line):
        values = list(self.initial)
        knowns = [self.initial_known, self.initial_known]
        for part in (0, 1):
            for start, end, value, known in self.changes[part]:
                if line <= start:
                    break
                values[part] = value
                knowns[part] = known if end is not None and line >= end else False
        return gain_word(*values), knowns[0] and knowns[1]


class Dump:
    def __init__(self, slice_index, pair, channels=CHANNELS):
        self.slice_index = slice_index
        self.pair = pair
        self.channels = channels
        self.beats = []
        self.collected = None
        self.cut = None

    def lines(self, part):
        return [beat.line for beat in self.beats if beat.part == part]

    def timing(self):
        part_0 = self.lines(0)
        part_1 = self.lines(1) or [part_0[-1] + 1]
        return part_0[0], part_1[0], part_1[-1]

    def timing_lines(self):
        return [beat.line for beat in self.beats]

    def busy_end(self):
        """Header, cross real and difference blocks, then cross imaginary and total power."""
        _, first_1, last_1 = self.timing()
        channels = self.channels
        return max(first_1 + 1 + 3 * channels, last_1 + 1) + 3 * channels

    def settle_end(self):
        _, first_1, last_1 = self.timing()
        channels = self.channels
        return max(last_1 + 2 * channels, first_1 + 5 * channels + 1) + SETTLE_MARGIN

    def cut_part(self):
        """The part that the fault cut, or None for a whole dump."""
        if self.cut is None:
            return None
        return 0 if not self.lines(1) else 1

    def check(self):
        parts = [[beat for beat in self.beats if beat.part == part] for part in (0, 1)]
        if self.cut is not None:
            if self.lines(0)[0] >= self.cut - FAULT_MARGIN:
                raise ValueError(f"slice {self.slice_index} pair {self.pair}: dump starts too close to the fault")
            return
        for part, beats in enumerate(parts):
            channels = sorted(beat.channel for beat in beats)
            if channels != list(range(self.channels)):
                raise ValueError(f"slice {self.slice_index} pair {self.pair}: part {part} "
                                 "does not carry every channel exactly once")
        lines = [beat.line for beat in self.beats]
        if max(b - a for a, b in zip(lines, lines[1:])) >= ABORT_GAP_LIMIT:
            raise ValueError(f"slice {self.slice_index} pair {self.pair}: gap near the abort limit")

    def blocks(self):
        """Return the four blocks of (value, exact) pairs and the statistics."""
        cross_re = [None] * self.channels
        difference = [None] * self.channels
        cross_im = [None] * self.channels
        total = [None] * self.channels
        statistics = 0
        for beat in self.beats:
            c = beat.channel
            if beat.part == 0:
                difference[c] = (beat.data & MASK32, beat.exact)
                total[c] = ((beat.data >> 32) & MASK32, beat.exact)
                cross_re[c] = ((beat.data >> 64) & MASK32, beat.exact)
            else:
                cross_im[c] = (beat.data & MASK32, beat.exact)
                statistics = beat.data >> 32
        return cross_re, difference, cross_im, total, statistics


def expand_schedule(schedule, blocks, pool):
    lines = []
    for block in schedule:
        length, start = blocks[block]
        lines.extend(pool[start:start + length])
    return lines


def run_segment(configuration, table, known, streams, adaptation_hooks):
    """Run the four slices of one segment.

    streams: per slice a list of (valid, sweep, channel, data) lines.
    adaptation_hooks: None for the timing pass, else a dict of the collected
    dumps by (slice, pair) that adapts the table as the stream would.
    Returns per slice the list of dumps.
    """
    channels = configuration.channels
    results = []
    for index in range(SLICES):
        model = Slice(configuration.integration, configuration.phases[index], channels=channels)
        base = index * channels
        timelines = [GainTimeline(table[base + c], known[base + c]) for c in range(channels)]
        model.gain_lookup = lambda channel, line, timelines=timelines: timelines[channel].value(line)

        dumps = []
        current = None
        pending_real = []
        for line, (valid, sweep, channel, data) in enumerate(streams[index]):
            # only read by the slice when this beat starts a pair
            state, blank = sequencer(model.pair + 1, configuration.switching)
            _, beat = model.step(line, valid, sweep, channel, data, 1, state, blank)
            if beat is None:
                continue
            if current is None or current.pair != model.pair:
                current = Dump(index, model.pair, channels)
                dumps.append(current)
            current.beats.append(beat)
            if adaptation_hooks is None:
                continue
            collected = adaptation_hooks.get((index, model.pair))
            if not collected:
                continue
            part_1 = [b for b in current.beats if b.part == 1]
            if beat.part == 1 and len(part_1) == 1:
                pending_real = start_real_pass(current, configuration, table, known, base, timelines, line)
            if beat.part == 1 and len(part_1) == channels:
                finish_pass(current, configuration, table, known, base, timelines, line, pending_real)
        results.append(dumps)
    return results


def start_real_pass(dump, configuration, table, known, base, timelines, first_line):
    """Real updates from the cross real block, landing after each channel's own part 1 slot."""
    cross_re, _, _, _, _ = dump.blocks()
    changes = []
    for c in range(dump.channels):
        value, exact = cross_re[c]
        g_re, g_im = gain_parts(table[base + c])
        new_re = sat16(g_re + (signed(value, 32) >> configuration.mu))
        new_known = known[base + c] and exact
        table[base + c] = gain_word(new_re, g_im)
        known[base + c] = new_known
        if new_re != g_re or not new_known:
            changes.append(timelines[c].add(0, first_line + c, new_re, new_known))
    return changes


def finish_pass(dump, configuration, table, known, base, timelines, last_line, pending_real):
    """Imaginary updates once part 1 is complete; every update has landed by the settle line."""
    _, difference, cross_im, _, _ = dump.blocks()
    end = dump.settle_end()
    changes = list(pending_real)
    for c in range(dump.channels):
        d, d_exact = difference[c]
        xi, xi_exact = cross_im[c]
        g_re, g_im = gain_parts(table[base + c])
        step = signed(xi, 32) >> configuration.mu
        new_im = sat16(g_im - step if signed(d, 32) >= 0 else g_im + step)
        new_known = known[base + c] and d_exact and xi_exact
        table[base + c] = gain_word(g_re, new_im)
        known[base + c] = new_known
        if new_im != g_im or not new_known:
            changes.append(timelines[c].add(1, last_line, new_im, new_known))
    for change in changes:
        change[1] = end


def decide_collection(segment_dumps):
    """Mark each dump collected or dropped from its timing, in arrival order."""
    # on a tie the lower slice number is collected
    ordered = sorted((dump for dumps in segment_dumps for dump in dumps),
                     key=lambda d: (d.timing()[0], d.slice_index))
    busy_end = None
    for dump in ordered:
        dump.check()
        start = dump.timing()[0]
        if busy_end is None or start >= busy_end + COLLECT_MARGIN:
            dump.collected = True
            busy_end = dump.busy_end()
        elif start < busy_end - DROP_MARGIN:
            dump.collected = False
        else:
            raise ValueError(f"slice {dump.slice_index} pair {dump.pair}: buffer timing too close to call")
    return ordered


def packet_words(dump, sequence):
    """Return the packet as (exact, tuser, tlast, word) tuples.

    A packet cut in part 1 by a fault carries the aborted flag. Its cross
    imaginary rows are exact only for beats well before the fault, since the
    others hold whatever the buffer held before.
    """
    cross_re, difference, cross_im, total, statistics = dump.blocks()
    aborted = dump.cut_part() == 1
    if aborted:
        early = {beat.channel for beat in dump.beats if beat.part == 1 and beat.line < dump.cut - FAULT_MARGIN}
        cross_im = [(value, exact) if channel in early and value is not None else (0, False)
                    for channel, (value, exact) in enumerate((entry or (0, False)) for entry in cross_im)]
    header = (HEADER_SYNC << 24) | (dump.slice_index << 16) | (sequence & 0xFFFF)
    words = [(True, 1, 0, header)]
    for block in (cross_re, difference, cross_im, total):
        words.extend((exact, 0, 0, value) for value, exact in block)
    words.append((True, 0, 0, statistics & MASK32))
    words.append((True, 0, 0, statistics >> 32))
    words.append((True, 0, 1, int(aborted)))
    return words


def cut_at_fault(segment_dumps, fault_line):
    """Mark the dumps that a fault at the given line cuts."""
    cut = []
    for dumps in segment_dumps:
        for dump in dumps:
            complete = len(dump.lines(0)) == dump.channels and len(dump.lines(1)) == dump.channels
            if not complete and dump.timing_lines()[-1] >= fault_line - ABORT_GAP_LIMIT:
                dump.cut = fault_line
                cut.append(dump)
    return cut


def run_top_case(configuration, table, segments, faults=None):
    """Run a top case.

    table: the initial master words, configuration.channels a slice.
    segments: per segment, per slice, a list of (valid, sweep, channel, data)
    lines. faults: per segment the line at which power_good falls, or None.
    The lines from there on are not played, and the collection in flight is
    aborted as the clamps close.
    Returns (stream words, (sent, dropped, aborted), final table, known flags).
    """
    table = list(table)
    known = [True] * len(table)
    stream = []
    sent = 0
    dropped = 0
    aborted = 0
    faults = faults or [None] * len(segments)
    for streams, fault in zip(segments, faults):
        if fault is not None:
            streams = [lines[:fault] for lines in streams]
        timing = run_segment(configuration, table, known, streams, None)
        if fault is not None:
            cut_at_fault(timing, fault)
        ordered = decide_collection(timing)
        collected = {(dump.slice_index, dump.pair): dump.collected for dump in ordered}
        hooks = collected if configuration.adaptation else {}
        result = run_segment(configuration, table, known, streams, hooks)
        if fault is not None:
            cut_at_fault(result, fault)
        dumps = sorted((dump for dumps in result for dump in dumps),
                       key=lambda d: (d.timing()[0], d.slice_index))
        for dump in dumps:
            if not collected[(dump.slice_index, dump.pair)]:
                dropped += 1
                continue
            if dump.cut_part() is not None:
                aborted += 1
            if dump.cut_part() == 0:
                continue
            stream.extend(packet_words(dump, sent))
            sent += 1
    return stream, (sent, dropped, aborted), table, known
