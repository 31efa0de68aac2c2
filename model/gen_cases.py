#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from the reference model."""

import os
import random
import sys

import jenc_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

LUMA = 0
CB = 1
CR = 2
INTERVAL_COMPONENTS = [LUMA, LUMA, LUMA, LUMA, CB, CR]

AC_SYMBOLS = [model.EOB, model.ZRL] + [(run << 4) | size for run in range(16) for size in range(1, 13)]
STANDARD_AC_SYMBOLS = [model.EOB, model.ZRL] + [(run << 4) | size for run in range(16) for size in range(1, 11)]


# Blocks
def signed(rng, low, high):
    value = rng.randint(low, high)
    return value if rng.random() < 0.5 else -value


def dense_block(rng, limit=40):
    return [signed(rng, 1, limit) for _ in range(64)]


def sparse_block(rng, dc, positions=10, most=5):
    coefs = [0] * 64
    coefs[0] = dc
    for position in rng.sample(range(1, positions + 1), rng.randint(0, most)):
        coefs[position] = signed(rng, 1, rng.choice([1, 2, 3, 7, 20]))
    return coefs


class Walk:
    def __init__(self, rng, start=400, step=40):
        self.rng = rng
        self.step = step
        self.values = [rng.randint(-start, start) for _ in range(3)]

    def next(self, component):
        value = self.values[component] + self.rng.randint(-self.step, self.step)
        self.values[component] = max(-1000, min(1000, value))
        return self.values[component]


def sparse_interval(rng, walk):
    return [(component, sparse_block(rng, walk.next(component))) for component in INTERVAL_COMPONENTS]


def dense_interval(rng, limit=40):
    return [(component, dense_block(rng, limit)) for component in INTERVAL_COMPONENTS]


# Beats
def interval_beats(blocks, rng=None):
    beats = []
    for number, (component, coefs) in enumerate(blocks):
        nibbles = None if rng is None else [rng.randrange(16) for _ in range(64)]
        beats.extend(model.block_beats(coefs, component, number == 0, nibbles))
    return beats


def frame_beats(intervals, rng=None):
    beats = []
    for blocks in intervals:
        beats.extend(interval_beats(blocks, rng))
    beats[-1][2] = 1
    return beats


# Tables
def random_lengths(rng, symbols, fixed=None, shortest=2):
    """Random canonical code lengths (1..16) for symbols, with lengths in fixed kept as given.

    Every symbol starts at 16 bits and random symbols are shortened while the code space allows,
    leaving the all-ones code unused."""
    fixed = fixed or {}
    lengths = {symbol: fixed.get(symbol, 16) for symbol in symbols}
    free = [symbol for symbol in symbols if symbol not in fixed]
    limit = (1 << 16) - 1
    if model.kraft_units(lengths) > limit:
        raise ValueError("too many symbols for 16-bit codes")
    for _ in range(40 * len(free)):
        symbol = rng.choice(free)
        if lengths[symbol] <= shortest:
            continue
        gain = 1 << (16 - lengths[symbol])
        if model.kraft_units(lengths) + gain <= limit:
            lengths[symbol] -= 1
    return lengths


def long_tables(rng):
    """Valid canonical tables with 16-bit codes for DC 11 and 12 and for several AC symbols of size 10 to 12."""
    long_ac_luma = [0x0A, 0x0B, 0x0C, 0x1C, 0x2B, 0x5C, 0xFC, 0x3A]
    long_ac_chroma = [0x0B, 0x0C, 0x1B, 0x4C, 0xEA, 0xFB, 0xFC, 0x7C]
    ac_luma = random_lengths(rng, AC_SYMBOLS, {symbol: 16 for symbol in long_ac_luma})
    ac_chroma = random_lengths(rng, AC_SYMBOLS, {symbol: 16 for symbol in long_ac_chroma})
    dc_luma = random_lengths(rng, range(13), {11: 16, 12: 16})
    dc_chroma = random_lengths(rng, range(13), {11: 16, 12: 16})
    if ac_luma == ac_chroma or dc_luma == dc_chroma:
        raise ValueError("luma and chroma tables must differ")
    return model.table_set_from_lengths(ac_luma, ac_chroma, dc_luma, dc_chroma)


def second_tables(rng):
    ac_luma = random_lengths(rng, AC_SYMBOLS)
    ac_chroma = random_lengths(rng, AC_SYMBOLS)
    dc_luma = random_lengths(rng, range(13))
    dc_chroma = random_lengths(rng, range(13))
    return model.table_set_from_lengths(ac_luma, ac_chroma, dc_luma, dc_chroma)


def zero_length_tables():
    tables = model.standard_table_set()
    tables[0x01] &= ~0xFFFFFFFF
    tables[model.DC_BASE] &= 0xFFFFFFFF
    return tables


def empty_interval_tables():
    """Standard tables with DC category 0 and EOB at length 0 in both halves, so a zero block codes to no bits."""
    tables = model.standard_table_set()
    tables[model.EOB] = 0
    tables[model.DC_BASE] = 0
    return tables


# Cases
def case_workload():
    rng = random.Random(101)
    return frame_beats([dense_interval(rng) for _ in range(256)]), None


def case_sparse():
    rng = random.Random(202)
    walk = Walk(rng)
    beats = []
    for count in (5, 4, 7):
        beats.extend(frame_beats([sparse_interval(rng, walk) for _ in range(count)]))
    return beats, None


def edge_blocks():
    """Blocks for the range, run and end-of-block corners, grouped in intervals."""
    def block(dc, pairs=()):
        coefs = [0] * 64
        coefs[0] = dc
        for position, value in pairs:
            coefs[position] = value
        return coefs

    worst = []
    for number, component in enumerate(INTERVAL_COMPONENTS):
        dc = 2047 if number in (1, 3) else -2048
        coefs = [-2048] * 64
        coefs[0] = dc
        worst.append((component, coefs))

    runs = [
        (LUMA, block(-2048, [(1, -2048), (17, 5), (34, -3), (50, 2047), (63, -2048)])),
        (LUMA, block(2047, [(32, 1), (48, -1)])),
        (LUMA, block(-2048, [(48, 1000)])),
        (LUMA, block(-2048, [(63, 1)])),
        (CB, block(2047, [(62, -2048)])),
        (CR, block(-2048, [(16, -1), (62, 1)])),
    ]

    zeros = [
        (LUMA, block(0)),
        (LUMA, block(0)),
        (LUMA, block(-2048)),
        (LUMA, block(-2048)),
        (CB, block(0)),
        (CR, block(2047, [(63, 2047)])),
    ]

    ends = [
        (LUMA, block(2047, [(1, 2047), (2, -2047), (63, 1024)])),
        (LUMA, block(-2048, [(62, 1023), (5, -512)])),
        (LUMA, block(2047, [(15, 2047), (31, -2048), (47, 2047), (63, -1)])),
        (LUMA, block(2047)),
        (CB, block(-2048, [(16, 2047), (32, -2048), (48, 2047)])),
        (CR, block(-1, [(1, -2048), (2, -2048), (3, -2048)])),
    ]
    return [worst, runs, zeros, ends]


def case_edge():
    rng = random.Random(303)
    tables = long_tables(rng)
    fixed = edge_blocks()
    first = fixed + [dense_interval(rng, 2047) for _ in range(3)] + [sparse_interval(rng, Walk(rng, 1000, 2047))
                                                                     for _ in range(2)]
    second = [fixed[1], dense_interval(rng, 2047)]
    return frame_beats(first, rng) + frame_beats(second, rng), tables


def case_lastword():
    beats = []
    for target in range(1, 9):
        seed = 0
        while True:
            rng = random.Random(4000 + 100 * target + seed)
            blocks = sparse_interval(rng, Walk(rng))
            stream = model.frame_bytes([model.code_interval(blocks, model.standard_table_set())[0]])
            if (len(stream) - 1) % 8 + 1 == target:
                break
            seed += 1
        beats.extend(frame_beats([blocks]))
    return beats, None


def case_framing():
    rng = random.Random(505)
    walk = Walk(rng)
    beats = []

    # missing interval start on the first beat of interval 1
    frame = frame_beats([sparse_interval(rng, walk) for _ in range(3)])
    frame[96][1] &= ~1
    beats.extend(frame)

    # extra interval start in block 2 of interval 0
    frame = frame_beats([sparse_interval(rng, walk) for _ in range(3)])
    frame[2 * 16 + 8][1] |= 1
    beats.extend(frame)

    # Cb in the middle of a luma block
    frame = frame_beats([sparse_interval(rng, walk) for _ in range(2)])
    frame[16 + 7][1] = (frame[16 + 7][1] & 1) | (CB << 1)
    beats.extend(frame)

    # component 3 in place of Cr
    frame = frame_beats([sparse_interval(rng, walk) for _ in range(2)])
    for beat in frame[96 + 80:96 + 96]:
        beat[1] = (beat[1] & 1) | (3 << 1)
    beats.extend(frame)

    # tlast in mid-block, ignored
    frame = frame_beats([sparse_interval(rng, walk) for _ in range(3)])
    frame[96 + 3 * 16 + 9][2] = 1
    beats.extend(frame)

    # tlast at the end of block 3 of interval 1 ends the interval and the frame
    frame = frame_beats([sparse_interval(rng, walk) for _ in range(2)])
    frame = frame[:96 + 4 * 16]
    frame[-1][2] = 1
    beats.extend(frame)

    # a clean frame after the faults
    beats.extend(frame_beats([sparse_interval(rng, walk) for _ in range(5)]))
    return beats, None


def case_zerolen():
    rng = random.Random(606)
    intervals = []
    for _ in range(4):
        blocks = []
        for component in INTERVAL_COMPONENTS:
            coefs = [0] * 64
            if component == LUMA:
                coefs[0] = signed(rng, 0, 300)
                for position in range(1, rng.randint(3, 12)):
                    coefs[position] = signed(rng, 1, 1)
                coefs[rng.randint(14, 30)] = signed(rng, 1, 9)
            else:
                for position in rng.sample(range(1, 12), 3):
                    coefs[position] = signed(rng, 1, 6)
            blocks.append((component, coefs))
        intervals.append(blocks)
    return frame_beats(intervals), zero_length_tables()


def case_tables2():
    rng = random.Random(707)
    tables = second_tables(rng)
    walk = Walk(rng, 1000, 300)
    intervals = [dense_interval(rng, 2047), sparse_interval(rng, walk), dense_interval(rng, 200),
                 sparse_interval(rng, walk)]
    return frame_beats(intervals), tables


def case_stall():
    rng = random.Random(808)
    walk = Walk(rng)
    large = [[(component, [signed(rng, 512, 1023) for _ in range(64)]) for component in INTERVAL_COMPONENTS]
             for _ in range(4)]
    intervals = large + [sparse_interval(rng, walk) for _ in range(4)]
    return frame_beats(intervals), None


def short_frame(blocks):
    beats = interval_beats(blocks)
    beats[-1][2] = 1
    return beats


def case_orders():
    rng = random.Random(909)
    walk = Walk(rng, 600, 200)

    def interval(components):
        return [(component, sparse_block(rng, walk.next(component))) for component in components]

    beats = []

    # Short frames move the lane's block count by one block, so the intervals after them end in each
    # block slot of the stager in turn
    for short, orders in (
            ([LUMA], [[LUMA, CR, CB, CR, LUMA, CB], [CB, CR, CR, LUMA, LUMA, LUMA]]),
            ([CR], [[CR, LUMA, CR, LUMA, CB, CB], INTERVAL_COMPONENTS, [LUMA, LUMA, CB, CB, CR, CR]]),
            ([CB], [[CB, CB, CB, CR, CR, CR], [CR, CB, LUMA, CR, CB, LUMA], INTERVAL_COMPONENTS,
                    [CR, CR, LUMA, LUMA, CB, CB], [LUMA, CR, LUMA, CR, LUMA, CR], INTERVAL_COMPONENTS])):
        beats.extend(short_frame(interval(short)))
        beats.extend(frame_beats([interval(order) for order in orders]))

    # A short interval in lane 1
    frame = frame_beats([interval(INTERVAL_COMPONENTS), interval([CR, CB])])
    beats.extend(frame)
    beats.extend(frame_beats([interval([CB, LUMA, CR, CR, LUMA, CB]) for _ in range(3)]))
    return beats, None


def zero_interval():
    return [(component, [0] * 64) for component in INTERVAL_COMPONENTS]


def case_zeros():
    return frame_beats([zero_interval()]), None


def case_dense():
    rng = random.Random(1010)
    return frame_beats([dense_interval(rng) for _ in range(4)]), None


def sized_interval(size, tables, base):
    """A sparse interval whose stuffed bytes number exactly size."""
    seed = 0
    while True:
        rng = random.Random(base + seed)
        blocks = sparse_interval(rng, Walk(rng))
        if len(model.frame_bytes([model.code_interval(blocks, tables)[0]])) == size:
            return blocks
        seed += 1


def case_empty():
    tables = empty_interval_tables()
    beats = frame_beats([zero_interval() for _ in range(5)])
    beats.extend(frame_beats([sized_interval(30, tables, 11000)]))

    # A frame of no bytes between two that code bytes
    beats.extend(frame_beats([zero_interval()]))

    # A coded interval and one or two empty ones, so the frame ends on its last marker at a word boundary,
    # then a frame that ends on a marker in mid-word
    for number, (total, empty) in enumerate(((16, 1), (16, 2), (24, 1), (24, 2), (32, 1), (32, 2), (21, 1))):
        coded = sized_interval(total - 2 * empty, tables, 12000 + 1000 * number)
        beats.extend(frame_beats([coded] + [zero_interval() for _ in range(empty)]))
    beats.extend(frame_beats([sized_interval(27, tables, 20000)]))
    return beats, tables


CASES = [
    ("workload", case_workload, 0),
    ("sparse", case_sparse, 0),
    ("edge", case_edge, 0),
    ("lastword", case_lastword, 0),
    ("framing", case_framing,
     model.ERR_IVL_START | model.ERR_COMPONENT | model.ERR_TLAST_BLOCK | model.ERR_TLAST_SHORT),
    ("zerolen", case_zerolen, model.ERR_CODE_LENGTH),
    ("tables2", case_tables2, 0),
    ("stall", case_stall, 0),
    ("orders", case_orders, model.ERR_TLAST_SHORT),
    ("zeros", case_zeros, 0),
    ("dense", case_dense, 0),
    ("empty", case_empty, model.ERR_CODE_LENGTH),
]

# Output FIFO words, and the most that the merger can hold besides them
FIFO_WORDS = 512
MERGER_WORDS = 64


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_case(name, result, tables):
    """Hold each case to what it was written to exercise."""
    if name == "edge":
        longest = max(len(interval.coded) for interval in result.intervals)
        stuffed = sum(len(stream) for stream in result.frame_streams) - sum(
            len(interval.coded) for interval in result.intervals) - 2 * (len(result.intervals) - result.frames)
        if longest != 1344 or stuffed == 0:
            raise AssertionError("edge: longest interval %d bytes, %d stuffed bytes" % (longest, stuffed))
    if name == "lastword":
        counts = [bin(word[1]).count("1") for word in result.words if word[0]]
        if counts != list(range(1, 9)):
            raise AssertionError("lastword: last words hold %s bytes" % counts)
    if name == "tables2" and tables == model.standard_table_set():
        raise AssertionError("tables2 equals the standard set")
    if name == "stall":
        ends = interval_ends(result.frame_streams[0], len(result.intervals))
        if ends[0] > 8 * (FIFO_WORDS - MERGER_WORDS) or ends[3] < 8 * (FIFO_WORDS + MERGER_WORDS):
            raise AssertionError("stall: intervals end at bytes %s" % ends)
    if name == "orders":
        check_orders(result)
    if name == "zeros" and result.words != [(1, 0x0F, 0x008AA228)]:
        raise AssertionError("zeros: words %s" % result.words)
    if name == "empty":
        check_empty(result)


def interval_ends(stream, count):
    """Byte offsets at which each interval of a frame's stream ends: at its marker, or at the frame's end."""
    ends = [position for position in range(len(stream) - 1)
            if stream[position] == 0xFF and 0xD0 <= stream[position + 1] <= 0xD7]
    if len(ends) != count - 1:
        raise AssertionError("%d markers in a frame of %d intervals" % (len(ends), count))
    return ends + [len(stream)]


def check_orders(result):
    """Intervals with a second block of one chroma component after a nonzero DC, and intervals that do not
    end a frame after every residue of the lane's block count modulo 2 and 3."""
    for component in (CB, CR):
        repeated = False
        for interval in result.intervals:
            dcs = [coefs[0] for block_component, coefs in interval.blocks if block_component == component]
            repeated = repeated or (len(dcs) > 1 and dcs[0] != 0)
        if not repeated:
            raise AssertionError("orders: no interval codes a second block of component %d" % component)
    counts = [0] * model.LANES
    residues = [set() for _ in range(model.LANES)]
    for interval in result.intervals:
        if not interval.last:
            residues[interval.lane].add(counts[interval.lane] % 6)
        counts[interval.lane] += len(interval.blocks)
    if not any(len({residue % 3 for residue in seen}) == 3 and len({residue % 2 for residue in seen}) == 2
               for seen in residues):
        raise AssertionError("orders: block counts before intervals %s" % residues)


def check_empty(result):
    """Frames that end in empty intervals: the first of five empty intervals only, a frame of no bytes after
    a coded one, then frames whose last marker fills their last word, and one whose last marker ends in
    mid-word. The frame of no bytes must give no word and no count."""
    lengths = [len(stream) for stream in result.frame_streams]
    if result.frame_streams[0] != [0xFF, 0xD0, 0xFF, 0xD1, 0xFF, 0xD2, 0xFF, 0xD3]:
        raise AssertionError("empty: first frame %s" % result.frame_streams[0])
    if lengths != [8, 30, 0, 16, 16, 24, 24, 32, 32, 21, 27]:
        raise AssertionError("empty: frames of %s bytes" % lengths)
    words = sum((length + 7) // 8 for length in lengths)
    if result.frames != len(lengths) - 1 or len(result.words) != words:
        raise AssertionError("empty: %d frames and %d words counted" % (result.frames, len(result.words)))
    endings = [stream[-2:] for stream in result.frame_streams[3:10]]
    if endings != [[0xFF, 0xD0], [0xFF, 0xD1]] * 3 + [[0xFF, 0xD0]]:
        raise AssertionError("empty: frames end in %s" % endings)


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    standard = model.standard_table_set()
    write_lines(os.path.join(directory, "tables.hex"), [model.table_line(line) for line in standard])
    summary = []

    for name, build, expected_errors in CASES:
        beats, tables = build()
        result = model.encode([tuple(beat) for beat in beats], tables or standard)
        if result.errors != expected_errors:
            raise AssertionError("%s: error bits 0x%02x, expected 0x%02x" % (name, result.errors, expected_errors))
        check_case(name, result, tables)

        base = os.path.join(directory, name)
        write_lines(base + ".beats.hex", [model.beat_line(beat) for beat in beats])
        write_lines(base + ".words.hex", [model.word_line(word) for word in result.words])
        if tables:
            write_lines(base + ".tables.hex", [model.table_line(line) for line in tables])
        meta = [
            ("beats", len(beats)),
            ("words", len(result.words)),
            ("frames", result.frames),
            ("intervals", len(result.intervals)),
            ("bytes", result.byte_count),
            ("error", result.errors),
            ("code_errors", result.zero_length_uses),
        ]
        write_lines(base + ".meta", ["%s=%d" % item for item in meta])
        summary.append((name, len(beats), len(result.words), result.frames, len(result.intervals),
                        result.byte_count, result.errors))
    return summary


def main(argv):
    directory = argv[1] if len(argv) > 1 else CASES_DIR
    for name, beats, words, frames, intervals, count, errors in generate(directory):
        print("%-9s beats=%-6d words=%-6d frames=%d intervals=%-3d bytes=%-6d error=0x%02x"
              % (name, beats, words, frames, intervals, count, errors))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
