"""Sizes and cycle counts of the block that follow the channel count."""

from slice_model import CHANNELS

SLICES = 4
STREAM_OFFSET = 200
CLEARING_MARGIN = 8
STATISTICS_COUNT_MAX = (1 << 20) - 1

# March C- makes ten accesses a word. The controllers add fixed cycles around
# each macro's BIST_EN changes and at the start and end of a run.
MARCH_ACCESSES = 10
SLICE_BIST_FIXED = 42
TOP_BIST_FIXED = 18


def channel_bits(channels=CHANNELS):
    return (channels - 1).bit_length()


def packet_words(channels=CHANNELS):
    return 1 + 4 * channels + 3


def table_words(channels=CHANNELS):
    return SLICES * channels


def table_address(slice_index, channel, channels=CHANNELS):
    """TABLE_ADDRESS of a gain, {slice[1:0], channel}."""
    return (slice_index << channel_bits(channels)) | channel


def table_macro(address, channels=CHANNELS):
    """Macro and macro address of a table word: slices 0 and 1 in macro 0, at {slice[0], channel}."""
    bits = channel_bits(channels) + 1
    return address >> bits, address & ((1 << bits) - 1)


def slot_cycles(channels=CHANNELS):
    """One dump in the buffer at full axis_tready, from its first part 0 beat to its last word.

    Part 0, then the header, cross real at two cycles a word, difference,
    cross imaginary at two cycles a word, total power and three trailer words.
    """
    return channels + 1 + 2 * channels + channels + 2 * channels + channels + 3


def phase_spacing_pairs(channels=CHANNELS):
    """Fewest pairs between two slices' phases that hold a slot and the streams' offset."""
    pair = 2 * channels
    return -(-(slot_cycles(channels) + STREAM_OFFSET) // pair)


def clearing_cycles(channels=CHANNELS):
    """One port B write a cycle over the cross RAM, the deepest accumulator."""
    return 2 * channels


def clearing_end(channels=CHANNELS):
    return clearing_cycles(channels) + CLEARING_MARGIN


def slice_bist_cycles(channels=CHANNELS):
    """Coefficient, difference and total power RAMs of one word a channel, cross RAM of two."""
    return MARCH_ACCESSES * (3 * channels + 2 * channels) + SLICE_BIST_FIXED


def top_bist_cycles(channels=CHANNELS):
    """Two table macros of two slices each, two buffer macros of one row a channel."""
    return MARCH_ACCESSES * (2 * 2 * channels + 2 * channels) + TOP_BIST_FIXED


def saturating_pairs(channels=CHANNELS):
    """Shortest integration, in pairs, at which the accumulated-beats count saturates."""
    return -(-STATISTICS_COUNT_MAX // (2 * channels))
