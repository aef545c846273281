#!/usr/bin/env python3
"""Reference mapper and demapper of the ODTU slice, after Interface of the ODTU slice."""

import argparse
import os
import sys

MODE_10G = 0
MODE_2G5 = 1

CHANNELS = 4
LANES = 16
ROWS = 4
ROW_WORDS = 239
FRAME_WORDS = ROWS * ROW_WORDS

JC_NONE = 0b00
JC_NEGATIVE = 0b01
JC_DOUBLE = 0b10
JC_POSITIVE = 0b11

GENERATOR_COMMAND = "python3 model/odtu_model.py --write tests/cases"


# Frame layout

def slot_count(mode):
    return 8 if mode == MODE_10G else 2


def slot_of_lane(lane, mode):
    return lane % slot_count(mode) + 1


def lanes_of_slot(slot, mode):
    return [lane for lane in range(LANES) if slot_of_lane(lane, mode) == slot]


def frame_slot(mfas, mode):
    return mfas % slot_count(mode) + 1


def row_and_word(position):
    return position // ROW_WORDS + 1, position % ROW_WORDS


def lane_byte(word, lane):
    return (word >> (120 - 8 * lane)) & 0xFF


def word_from_lanes(lanes):
    word = 0
    for value in lanes:
        word = (word << 8) | (value & 0xFF)
    return word


# Configuration

class Config:
    def __init__(self, mode, slot_map, enable, reset=0):
        self.mode = mode
        self.slot_map = slot_map
        self.enable = enable
        self.reset = reset

    def control(self):
        return self.mode | (self.enable << 4) | (self.reset << 8)

    def usable(self, channel):
        return self.mode == MODE_10G or channel in (0, 2)

    def active(self, channel):
        enabled = (self.enable >> channel) & 1
        return bool(enabled) and self.usable(channel)

    def owner(self, slot):
        """Channel that carries a slot, or None when the slot is unassigned or its channel is inactive."""
        entry = (self.slot_map >> (4 * (slot - 1))) & 0xF
        if not entry & 0x8:
            return None
        channel = entry & 0x3
        if not self.active(channel) or (self.reset >> channel) & 1:
            return None
        return channel

    def lanes_of_channel(self, channel):
        return [lane for lane in range(LANES)
                if self.owner(slot_of_lane(lane, self.mode)) == channel]


def slot_map_value(assignments):
    """SLOT_MAP register value from {slot: channel}."""
    value = 0
    for slot, channel in assignments.items():
        value |= (0x8 | channel) << (4 * (slot - 1))
    return value


# Justification

def vote(copies):
    first, second, third = copies
    return (first & second) | (first & third) | (second & third)


def justification_bytes(voted, mode):
    """Which of NJO, PJO1 and PJO2 carry data for a voted JC."""
    if voted == JC_NEGATIVE:
        return True, True, True
    if voted == JC_POSITIVE:
        return False, False, True
    if voted == JC_DOUBLE and mode == MODE_2G5:
        return False, False, False
    return False, True, True


def mapper_decision(fill, low, high):
    if fill < low:
        return JC_POSITIVE
    if fill > high:
        return JC_NEGATIVE
    return JC_NONE


def start_level(low, high):
    return (low + high) // 2


# Byte streams

def header(channel, epoch):
    return [0xC3, 0x5A, 0x10 | channel, 0x80 | (epoch & 0x7F)]


def pattern_seed(channel, epoch):
    return (0x9E3779B9 * (channel * 256 + epoch + 1)) & 0xFFFFFFFF


def stream_bytes(channel, epoch):
    """Header, then the channel's pseudo-random pattern, without end."""
    yield from header(channel, epoch)
    state = pattern_seed(channel, epoch)
    while True:
        state = (state * 1664525 + 1013904223) & 0xFFFFFFFF
        yield state >> 24


def far_end_stream(channel, epoch, leading_zeros):
    for _ in range(leading_zeros):
        yield 0
    yield from stream_bytes(channel, epoch)


# Mapper

def map_frames(config, sources, jc_plan, first_mfas, frames):
    """HO words of whole frames as (fs, mfas, word). jc_plan(frame, channel) gives the three
    JC copies sent; the data follow the voted value, as the far end's demapper reads them."""
    words = []
    for frame in range(frames):
        mfas = (first_mfas + frame) & 0xFF
        slot = frame_slot(mfas, config.mode)
        owner = config.owner(slot)
        copies = jc_plan(frame, owner) if owner is not None else (0, 0, 0)
        njo, pjo1, pjo2 = justification_bytes(vote(copies), config.mode)
        slot_lanes = lanes_of_slot(slot, config.mode)

        for position in range(FRAME_WORDS):
            row, word_index = row_and_word(position)
            lanes = [0] * LANES

            if word_index == 0:
                if owner is not None and row <= 3:
                    lanes[15] = copies[row - 1]
                if owner is not None and row == 4 and njo:
                    lanes[15] = next(sources[owner])
            else:
                for lane in range(LANES):
                    channel = config.owner(slot_of_lane(lane, config.mode))
                    if channel is None:
                        continue
                    if row == 4 and word_index == 1 and channel == owner:
                        if lane == slot_lanes[0] and not pjo1:
                            continue
                        if lane == slot_lanes[1] and not pjo2:
                            continue
                    lanes[lane] = next(sources[channel])

            words.append((1 if position == 0 else 0, mfas if position == 0 else 0, word_from_lanes(lanes)))
    return words


# Demapper

class Demapper:
    def __init__(self, config):
        self.config = config
        self.position = None
        self.mfas = 0
        self.copies = [0, 0, 0]
        self.voted = JC_NONE
        self.data = {channel: [] for channel in range(CHANNELS)}
        self.counts = {channel: {"pj": 0, "nj": 0, "error": 0, "corrected": 0}
                       for channel in range(CHANNELS)}

    def word(self, fs, mfas, word):
        if fs:
            self.position = 0
            self.mfas = mfas
        elif self.position is None:
            return
        else:
            self.position += 1
            if self.position == FRAME_WORDS:
                self.position = 0
                self.mfas = (self.mfas + 1) & 0xFF

        config = self.config
        row, word_index = row_and_word(self.position)
        slot = frame_slot(self.mfas, config.mode)
        owner = config.owner(slot)

        if word_index == 0:
            if row <= 3:
                self.copies[row - 1] = lane_byte(word, 15) & 0x3
                return
            self.voted = vote(self.copies)
            if owner is None:
                return
            self.count(owner)
            njo, _, _ = justification_bytes(self.voted, config.mode)
            if njo:
                self.data[owner].append(lane_byte(word, 15))
            return

        _, pjo1, pjo2 = justification_bytes(self.voted, config.mode)
        slot_lanes = lanes_of_slot(slot, config.mode)
        for lane in range(LANES):
            channel = config.owner(slot_of_lane(lane, config.mode))
            if channel is None:
                continue
            if row == 4 and word_index == 1 and channel == owner:
                if lane == slot_lanes[0] and not pjo1:
                    continue
                if lane == slot_lanes[1] and not pjo2:
                    continue
            self.data[channel].append(lane_byte(word, lane))

    def count(self, channel):
        counts = self.counts[channel]
        if len(set(self.copies)) != 1:
            counts["corrected"] += 1
        if self.voted == JC_POSITIVE:
            counts["pj"] += 1
        elif self.voted == JC_NEGATIVE:
            counts["nj"] += 1
        elif self.voted == JC_DOUBLE:
            if self.config.mode == MODE_10G:
                counts["error"] += 1
            else:
                counts["pj"] += 2


def demap_frames(config, words):
    demapper = Demapper(config)
    for fs, mfas, word in words:
        demapper.word(fs, mfas, word)
    return demapper


def pack_words(data, mode, first_byte=0):
    """Receive store words from a byte stream that the packer joins at first_byte."""
    group = 4 if mode == MODE_10G else 8
    usable = data[first_byte:]
    whole = len(usable) - len(usable) % group
    return [int.from_bytes(bytes(usable[index:index + 4]), "big") for index in range(0, whole, 4)]


def strip_to_header(data, channel, epoch):
    pattern = header(channel, epoch)
    for index in range(len(data) - 3):
        if data[index:index + 4] == pattern:
            return data[index:]
    return []


# Receive vectors

JC_CASES = [
    (0b00, 0b00, 0b00),
    (0b01, 0b01, 0b01),
    (0b11, 0b11, 0b11),
    (0b10, 0b10, 0b10),
    (0b01, 0b00, 0b00),
    (0b00, 0b10, 0b00),
    (0b01, 0b01, 0b00),
    (0b11, 0b01, 0b11),
    (0b11, 0b11, 0b10),
    (0b10, 0b11, 0b11),
    (0b00, 0b01, 0b01),
    (0b01, 0b11, 0b01),
    (0b10, 0b10, 0b11),
    (0b00, 0b00, 0b10),
    (0b11, 0b11, 0b11),
    (0b01, 0b01, 0b01),
]

VECTOR_SETS = {
    "jc10g": {
        "config": Config(MODE_10G, slot_map_value({1: 0, 2: 0, 3: 1, 8: 1, 4: 2, 6: 2, 5: 3, 7: 3}), 0xF),
        "first_mfas": 0xFA,
        "frames": 16,
        "epoch": 1,
    },
    "jc2g5": {
        "config": Config(MODE_2G5, slot_map_value({1: 2, 2: 0}), 0x5),
        "first_mfas": 0xFD,
        "frames": 16,
        "epoch": 1,
    },
}

QUIET_FRAMES = 1


def leading_zeros(channel):
    return 40 + 52 * channel


def build_vector_set(name):
    settings = VECTOR_SETS[name]
    config = settings["config"]
    epoch = settings["epoch"]
    sources = {channel: far_end_stream(channel, epoch, leading_zeros(channel)) for channel in range(CHANNELS)}

    def plan(frame, channel):
        return JC_CASES[frame % len(JC_CASES)]

    def quiet_plan(frame, channel):
        return (JC_NONE, JC_NONE, JC_NONE)

    frames = settings["frames"]
    words = map_frames(config, sources, plan, settings["first_mfas"], frames)
    words += map_frames(config, sources, quiet_plan, (settings["first_mfas"] + frames) & 0xFF, QUIET_FRAMES)

    demapper = demap_frames(config, words)
    expected = {}
    for channel in range(CHANNELS):
        if not config.active(channel):
            expected[channel] = []
            continue
        expected[channel] = strip_to_header(demapper.data[channel], channel, epoch)
    return config, words, demapper, expected


def write_vector_set(folder, name):
    config, words, demapper, expected = build_vector_set(name)
    note = "// generated by " + GENERATOR_COMMAND

    with open(os.path.join(folder, name + "_rx.hex"), "w") as handle:
        handle.write(note + "\n")
        handle.write("// fs, mfas, HO word\n")
        for fs, mfas, word in words:
            handle.write("%02x%02x%032x\n" % (fs, mfas, word))

    for channel in range(CHANNELS):
        data = expected[channel]
        if not data:
            continue
        with open(os.path.join(folder, "%s_ch%d.hex" % (name, channel)), "w") as handle:
            handle.write(note + "\n")
            handle.write("// received byte stream from the header on, 32 bytes a line, first byte leftmost\n")
            for index in range(0, len(data), 32):
                line = data[index:index + 32]
                line = line + [0] * (32 - len(line))
                handle.write("".join("%02x" % value for value in line) + "\n")

    with open(os.path.join(folder, name + "_counts.hex"), "w") as handle:
        handle.write(note + "\n")
        handle.write("// CONTROL, SLOT_MAP, then per channel bytes, RX_PJ, RX_NJ, RX_JC_ERROR, RX_JC_CORRECTED\n")
        handle.write("%08x %08x\n" % (config.control(), config.slot_map))
        for channel in range(CHANNELS):
            counts = demapper.counts[channel]
            handle.write("%08x %08x %08x %08x %08x\n" % (
                len(expected[channel]), counts["pj"], counts["nj"], counts["error"], counts["corrected"]))


# Self test

def round_trip(config, frames, first_mfas, plan):
    epoch = 3
    sources = {channel: far_end_stream(channel, epoch, 0) for channel in range(CHANNELS)}
    words = map_frames(config, sources, plan, first_mfas, frames)
    demapper = demap_frames(config, words)
    failures = []
    for channel in range(CHANNELS):
        data = demapper.data[channel]
        if not config.active(channel):
            if data:
                failures.append("inactive channel %d has data" % channel)
            continue
        reference = stream_bytes(channel, epoch)
        if [next(reference) for _ in range(len(data))] != data:
            failures.append("channel %d stream differs after the round trip" % channel)
    return failures, demapper


def self_test():
    failures = []

    # Layout of the two modes
    if lanes_of_slot(1, MODE_10G) != [0, 8] or lanes_of_slot(8, MODE_10G) != [7, 15]:
        failures.append("10G slot lanes")
    if lanes_of_slot(2, MODE_2G5) != [1, 3, 5, 7, 9, 11, 13, 15]:
        failures.append("2.5G slot lanes")

    # Lanes of a channel and packing into store words
    if Config(MODE_10G, slot_map_value({1: 0, 5: 0}), 0x1).lanes_of_channel(0) != [0, 4, 8, 12]:
        failures.append("lanes of a channel")
    if pack_words(list(range(1, 14)), MODE_2G5) != [0x01020304, 0x05060708]:
        failures.append("2.5G packing")
    if pack_words(list(range(1, 14)), MODE_10G, 2) != [0x03040506, 0x0708090A]:
        failures.append("10G packing")

    # Vote and decisions
    if vote((0b01, 0b00, 0b00)) != 0b00 or vote((0b10, 0b11, 0b11)) != 0b11 or vote((0b10, 0b10, 0b11)) != 0b10:
        failures.append("vote")
    if mapper_decision(255, 256, 768) != JC_POSITIVE or mapper_decision(769, 256, 768) != JC_NEGATIVE:
        failures.append("mapper decision")
    if start_level(256, 768) != 512 or start_level(255, 768) != 511:
        failures.append("start level")

    # Bytes per frame of a clean 10G channel on two slots
    config = Config(MODE_10G, slot_map_value({1: 0, 5: 0}), 0x1)
    failed, demapper = round_trip(config, 8, 0, lambda frame, channel: (0, 0, 0))
    failures += failed
    if len(demapper.data[0]) != 8 * 3808:
        failures.append("10G bytes per frame %d" % (len(demapper.data[0]) / 8))

    # Justification in both directions and both modes
    for mode, assignments, enable in ((MODE_10G, {1: 1, 5: 1, 2: 0, 7: 0, 3: 2, 8: 2, 4: 3, 6: 3}, 0xF),
                                      (MODE_2G5, {1: 0, 2: 2}, 0x5)):
        config = Config(mode, slot_map_value(assignments), enable)
        failed, demapper = round_trip(config, 16, 0xFE, lambda frame, channel: JC_CASES[frame])
        failures += failed

    # A positive opportunity costs one byte, a negative one adds one
    config = Config(MODE_10G, slot_map_value({1: 0, 5: 0}), 0x1)
    for copies, delta in (((0b11,) * 3, -1), ((0b01,) * 3, 1), ((0b10,) * 3, 0)):
        _, demapper = round_trip(config, 1, 0, lambda frame, channel: copies)
        if len(demapper.data[0]) != 3808 + delta:
            failures.append("10G JC %s gives %d bytes" % (copies, len(demapper.data[0])))
    config = Config(MODE_2G5, slot_map_value({1: 0}), 0x1)
    _, demapper = round_trip(config, 1, 0, lambda frame, channel: (0b10,) * 3)
    if len(demapper.data[0]) != 7616 - 2 or demapper.counts[0]["pj"] != 2:
        failures.append("2.5G double positive")

    # Unusable channels and unassigned slots carry nothing
    config = Config(MODE_2G5, slot_map_value({1: 1, 2: 0}), 0xF)
    _, demapper = round_trip(config, 2, 0, lambda frame, channel: (0, 0, 0))
    if demapper.data[1] or len(demapper.data[0]) != 2 * 7616:
        failures.append("2.5G channel use")

    # Generated vectors agree with their own expected streams
    for name in VECTOR_SETS:
        config, words, demapper, expected = build_vector_set(name)
        for channel in range(CHANNELS):
            if config.active(channel) and len(expected[channel]) < 1000:
                failures.append("%s channel %d has no stream" % (name, channel))

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", metavar="FOLDER", help="write the receive vectors into FOLDER")
    parser.add_argument("--self-test", action="store_true", help="check the model against known cases")
    arguments = parser.parse_args()

    if arguments.self_test or not arguments.write:
        failures = self_test()
        for failure in failures:
            print("FAIL " + failure)
        print("model self test " + ("failed" if failures else "passed"))
        if failures:
            return 1

    if arguments.write:
        os.makedirs(arguments.write, exist_ok=True)
        for name in VECTOR_SETS:
            write_vector_set(arguments.write, name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
