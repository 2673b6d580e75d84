#!/usr/bin/env python3
# ============================================================================
# make_cases.py : writes the bench's expected files from the model
# ============================================================================

import os
import random
import sys

import fxr_model as fm

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
NOTE = "// Written by model/make_cases.py from the reference model; regenerate with\n" \
       "// python3 model/make_cases.py\n"

SCHEDULE_CYCLES = 40
DIGEST_MULTIFRAMES = 24
LANE_RECORD_WORDS = 16


def spread_map(count, seed):
    chosen = random.Random(seed).sample(range(fm.SLICES * fm.SLOTS), count)
    slot_map = [0] * fm.SLICES
    for item in chosen:
        slot_map[item // fm.SLOTS] |= 1 << (item % fm.SLOTS)
    return tuple(slot_map)


def without(slots):
    slot_map = [0xFFFFF] * fm.SLICES
    for s, t in slots:
        slot_map[s] &= ~(1 << t)
    return tuple(slot_map)


# Index order is fixed: the bench names these maps by number
MAPS = [
    ("full80",    (0xFFFFF, 0xFFFFF, 0xFFFFF, 0xFFFFF)),
    ("spread40",  spread_map(40, 200)),
    ("spread60",  spread_map(60, 300)),
    ("low15",     (0x07FFF, 0x07FFF, 0x07FFF, 0x07FFF)),
    ("pair01",    (0xFFFFF, 0xFFFFF, 0x00000, 0x00000)),
    ("sweep_a",   without([(0, 3), (1, 9), (2, 14), (3, 19)])),
    ("sweep_b",   without([(0, 0), (0, 1), (2, 7), (3, 7)])),
    ("even40",    (0x55555, 0x55555, 0x55555, 0x55555)),
    ("odd40",     (0xAAAAA, 0xAAAAA, 0xAAAAA, 0xAAAAA)),
    ("refused50", (0xFFFFF, 0xFFFFF, 0x003FF, 0x00000)),
    ("refused79", without([(1, 11)])),
]

# Lane word samples: instance, frame start delay, first frame
LANE_RECORDS = [(0, 0, 1), (1, 37, 2), (2, 159, 3), (3, 96, 4), (1, 1, 7)]


def write(name, lines):
    with open(os.path.join(CASES, name), "w") as handle:
        handle.write(NOTE)
        for line in lines:
            handle.write(line + "\n")


def main():
    os.makedirs(CASES, exist_ok=True)

    # Maps, slice 3 in the top bits
    lines = []
    for name, slot_map in MAPS:
        value = 0
        for s in range(fm.SLICES):
            value |= slot_map[s] << (fm.SLOTS * s)
        lines.append("%020x  // %s, %d slots" % (value, name, fm.map_count(slot_map)))
    write("maps.hex", lines)

    accepted = [(name, m) for name, m in MAPS if fm.accepted_count(fm.map_count(m))]

    # First output cycles: start, fill bits and k of each slice (ffff for fill)
    lines = []
    for name, slot_map in accepted:
        lines.append("// %s" % name)
        for number, (slot, fill, ks) in enumerate(fm.output_schedule(slot_map)[:SCHEDULE_CYCLES]):
            value = ((1 if number == 0 else 0) << 68) | (fill << 64)
            for s in range(fm.SLICES):
                value |= (ks[s] & 0xFFFF) << (16 * s)
            lines.append("%018x" % value)
    write("schedule.hex", lines)

    # Digest of each multiframe's whole output
    lines = []
    for name, slot_map in accepted:
        lines.append("// %s" % name)
        for multiframe in range(DIGEST_MULTIFRAMES):
            lines.append("%08x" % fm.multiframe_digest(slot_map, multiframe))
    write("digests.hex", lines)

    # Lane words around a frame start: a parameter line, then the words
    lines = []
    for instance, delay, frame in LANE_RECORDS:
        start = frame * fm.FRAME_WORDS - 3
        lines.append("// instance %d, delay %d, frame %d" % (instance, delay, frame))
        lines.append("%040x" % ((instance << 48) | (delay << 32) | start))
        for word in fm.lane_stream(instance, start, LANE_RECORD_WORDS, delay):
            lines.append("%040x" % word)
    write("lane_words.hex", lines)

    return 0


if __name__ == "__main__":
    sys.exit(main())
