#!/usr/bin/env python3
"""Bit-exact reference model of the Hallingdal-JENC entropy coder, from input beats to output words."""

import sys

LANES = 4
BEATS_PER_BLOCK = 16
BLOCKS_PER_INTERVAL = 6
DC_BASE = 256
DC_CATEGORIES = 13
TABLE_LINES = DC_BASE + DC_CATEGORIES
MAX_CODE_LENGTH = 16

ERR_IVL_START = 1 << 0
ERR_COMPONENT = 1 << 1
ERR_TLAST_BLOCK = 1 << 2
ERR_TLAST_SHORT = 1 << 3
ERR_TABLE_WRITE = 1 << 4
ERR_CODE_LENGTH = 1 << 5

EOB = 0x00
ZRL = 0xF0


# Standard tables, ITU-T T.81 Annex K.3 (Tables K.3 to K.6)
DC_LUMA_BITS = [0, 1, 5, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0]
DC_LUMA_VALUES = list(range(12))

DC_CHROMA_BITS = [0, 3, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0]
DC_CHROMA_VALUES = list(range(12))

AC_LUMA_BITS = [0, 2, 1, 3, 3, 2, 4, 3, 5, 5, 4, 4, 0, 0, 1, 0x7D]
AC_LUMA_VALUES = [
    0x01, 0x02, 0x03, 0x00, 0x04, 0x11, 0x05, 0x12,
    0x21, 0x31, 0x41, 0x06, 0x13, 0x51, 0x61, 0x07,
    0x22, 0x71, 0x14, 0x32, 0x81, 0x91, 0xA1, 0x08,
    0x23, 0x42, 0xB1, 0xC1, 0x15, 0x52, 0xD1, 0xF0,
    0x24, 0x33, 0x62, 0x72, 0x82, 0x09, 0x0A, 0x16,
    0x17, 0x18, 0x19, 0x1A, 0x25, 0x26, 0x27, 0x28,
    0x29, 0x2A, 0x34, 0x35, 0x36, 0x37, 0x38, 0x39,
    0x3A, 0x43, 0x44, 0x45, 0x46, 0x47, 0x48, 0x49,
    0x4A, 0x53, 0x54, 0x55, 0x56, 0x57, 0x58, 0x59,
    0x5A, 0x63, 0x64, 0x65, 0x66, 0x67, 0x68, 0x69,
    0x6A, 0x73, 0x74, 0x75, 0x76, 0x77, 0x78, 0x79,
    0x7A, 0x83, 0x84, 0x85, 0x86, 0x87, 0x88, 0x89,
    0x8A, 0x92, 0x93, 0x94, 0x95, 0x96, 0x97, 0x98,
    0x99, 0x9A, 0xA2, 0xA3, 0xA4, 0xA5, 0xA6, 0xA7,
    0xA8, 0xA9, 0xAA, 0xB2, 0xB3, 0xB4, 0xB5, 0xB6,
    0xB7, 0xB8, 0xB9, 0xBA, 0xC2, 0xC3, 0xC4, 0xC5,
    0xC6, 0xC7, 0xC8, 0xC9, 0xCA, 0xD2, 0xD3, 0xD4,
    0xD5, 0xD6, 0xD7, 0xD8, 0xD9, 0xDA, 0xE1, 0xE2,
    0xE3, 0xE4, 0xE5, 0xE6, 0xE7, 0xE8, 0xE9, 0xEA,
    0xF1, 0xF2, 0xF3, 0xF4, 0xF5, 0xF6, 0xF7, 0xF8,
    0xF9, 0xFA,
]

AC_CHROMA_BITS = [0, 2, 1, 2, 4, 4, 3, 4, 7, 5, 4, 4, 0, 1, 2, 0x77]
AC_CHROMA_VALUES = [
    0x00, 0x01, 0x02, 0x03, 0x11, 0x04, 0x05, 0x21,
    0x31, 0x06, 0x12, 0x41, 0x51, 0x07, 0x61, 0x71,
    0x13, 0x22, 0x32, 0x81, 0x08, 0x14, 0x42, 0x91,
    0xA1, 0xB1, 0xC1, 0x09, 0x23, 0x33, 0x52, 0xF0,
    0x15, 0x62, 0x72, 0xD1, 0x0A, 0x16, 0x24, 0x34,
    0xE1, 0x25, 0xF1, 0x17, 0x18, 0x19, 0x1A, 0x26,
    0x27, 0x28, 0x29, 0x2A, 0x35, 0x36, 0x37, 0x38,
    0x39, 0x3A, 0x43, 0x44, 0x45, 0x46, 0x47, 0x48,
    0x49, 0x4A, 0x53, 0x54, 0x55, 0x56, 0x57, 0x58,
    0x59, 0x5A, 0x63, 0x64, 0x65, 0x66, 0x67, 0x68,
    0x69, 0x6A, 0x73, 0x74, 0x75, 0x76, 0x77, 0x78,
    0x79, 0x7A, 0x82, 0x83, 0x84, 0x85, 0x86, 0x87,
    0x88, 0x89, 0x8A, 0x92, 0x93, 0x94, 0x95, 0x96,
    0x97, 0x98, 0x99, 0x9A, 0xA2, 0xA3, 0xA4, 0xA5,
    0xA6, 0xA7, 0xA8, 0xA9, 0xAA, 0xB2, 0xB3, 0xB4,
    0xB5, 0xB6, 0xB7, 0xB8, 0xB9, 0xBA, 0xC2, 0xC3,
    0xC4, 0xC5, 0xC6, 0xC7, 0xC8, 0xC9, 0xCA, 0xD2,
    0xD3, 0xD4, 0xD5, 0xD6, 0xD7, 0xD8, 0xD9, 0xDA,
    0xE2, 0xE3, 0xE4, 0xE5, 0xE6, 0xE7, 0xE8, 0xE9,
    0xEA, 0xF2, 0xF3, 0xF4, 0xF5, 0xF6, 0xF7, 0xF8,
    0xF9, 0xFA,
]


# Canonical codes
def canonical_codes(bits, values):
    """Return {symbol: (code, length)} from BITS/HUFFVAL lists, as in T.81 Annex C."""
    if len(bits) != MAX_CODE_LENGTH:
        raise ValueError("BITS must list 16 counts")
    if sum(bits) != len(values):
        raise ValueError("BITS counts %d symbols, HUFFVAL has %d" % (sum(bits), len(values)))
    if len(set(values)) != len(values):
        raise ValueError("HUFFVAL repeats a symbol")

    codes = {}
    code = 0
    index = 0
    for length in range(1, MAX_CODE_LENGTH + 1):
        for _ in range(bits[length - 1]):
            if code >= (1 << length):
                raise ValueError("code space overflows at length %d" % length)
            codes[values[index]] = (code, length)
            code += 1
            index += 1
        code <<= 1
    return codes


def codes_from_lengths(lengths):
    """Return canonical {symbol: (code, length)} for {symbol: length}; symbols of equal length in value order."""
    bits = [0] * MAX_CODE_LENGTH
    for symbol, length in lengths.items():
        if not 1 <= length <= MAX_CODE_LENGTH:
            raise ValueError("symbol 0x%02X has length %d" % (symbol, length))
        bits[length - 1] += 1
    values = sorted(lengths, key=lambda symbol: (lengths[symbol], symbol))
    return canonical_codes(bits, values)


def kraft_units(lengths):
    """Code space used, in units of 2^-16; a complete code uses 65536."""
    return sum(1 << (MAX_CODE_LENGTH - length) for length in lengths.values())


# Table set as loaded into the lanes
def table_entry(codes, symbol):
    if symbol not in codes:
        return 0
    code, length = codes[symbol]
    return (length << 16) | code


def build_table_set(ac_luma, ac_chroma, dc_luma, dc_chroma):
    """Return the 269 lines {chroma, luma} of a table set; symbols absent from a table get length 0."""
    lines = []
    for symbol in range(256):
        lines.append((table_entry(ac_chroma, symbol) << 32) | table_entry(ac_luma, symbol))
    for category in range(DC_CATEGORIES):
        lines.append((table_entry(dc_chroma, category) << 32) | table_entry(dc_luma, category))
    return lines


def table_set_from_lengths(ac_luma, ac_chroma, dc_luma, dc_chroma):
    """Build a table set from four {symbol: code length} maps."""
    return build_table_set(codes_from_lengths(ac_luma), codes_from_lengths(ac_chroma),
                           codes_from_lengths(dc_luma), codes_from_lengths(dc_chroma))


def standard_codes():
    return {
        "ac_luma": canonical_codes(AC_LUMA_BITS, AC_LUMA_VALUES),
        "ac_chroma": canonical_codes(AC_CHROMA_BITS, AC_CHROMA_VALUES),
        "dc_luma": canonical_codes(DC_LUMA_BITS, DC_LUMA_VALUES),
        "dc_chroma": canonical_codes(DC_CHROMA_BITS, DC_CHROMA_VALUES),
    }


def standard_table_set():
    codes = standard_codes()
    return build_table_set(codes["ac_luma"], codes["ac_chroma"], codes["dc_luma"], codes["dc_chroma"])


def split_entry(line, chroma):
    entry = (line >> 32) & 0xFFFFFFFF if chroma else line & 0xFFFFFFFF
    length = (entry >> 16) & 0x1F
    if length > MAX_CODE_LENGTH:
        raise ValueError("table entry length %d is outside 0..16" % length)
    return entry & ((1 << length) - 1), length


# Coefficient coding
def size_of(value):
    return abs(value).bit_length()


def magnitude_bits(value, size):
    if value < 0:
        value -= 1
    return value & ((1 << size) - 1)


def block_symbols(coefs, predictor):
    """Return ([(kind, symbol, size, bits)], new predictor); kind is 'dc' or 'ac'."""
    diff = coefs[0] - predictor
    category = size_of(diff)
    symbols = [("dc", category, category, magnitude_bits(diff, category))]

    run = 0
    for position in range(1, 64):
        value = coefs[position]
        if value == 0:
            run += 1
            continue
        while run > 15:
            symbols.append(("ac", ZRL, 0, 0))
            run -= 16
        size = size_of(value)
        symbols.append(("ac", (run << 4) | size, size, magnitude_bits(value, size)))
        run = 0

    if coefs[63] == 0:
        symbols.append(("ac", EOB, 0, 0))
    return symbols, coefs[0]


class BitPacker:
    def __init__(self):
        self.value = 0
        self.count = 0

    def append(self, bits, length):
        self.value = (self.value << length) | (bits & ((1 << length) - 1))
        self.count += length

    def padded_bytes(self):
        pad = -self.count % 8
        value = (self.value << pad) | ((1 << pad) - 1)
        total = (self.count + pad) // 8
        return list(value.to_bytes(total, "big")) if total else []


def table_half(component):
    return component != 0


def predictor_index(component):
    # component 3 is coded as Cr
    return min(component, 2)


def code_interval(blocks, tables):
    """Code one interval. blocks: [(component, 64 coefficients)]. Returns (bytes, length-0 symbol count)."""
    predictors = [0, 0, 0]
    packer = BitPacker()
    zero_length_uses = 0
    for component, coefs in blocks:
        index = predictor_index(component)
        symbols, predictors[index] = block_symbols(coefs, predictors[index])
        for kind, symbol, size, bits in symbols:
            line = tables[DC_BASE + symbol] if kind == "dc" else tables[symbol]
            code, length = split_entry(line, table_half(component))
            if length == 0:
                zero_length_uses += 1
            packer.append(code, length)
            packer.append(bits, size)
    return packer.padded_bytes(), zero_length_uses


def interval_chunks(coded):
    """The lane's 8-byte read chunks of one interval, byte i in bits 8*(i%8)+7:8*(i%8) of chunk i/8."""
    chunks = []
    for start in range(0, len(coded), 8):
        chunks.append(sum(byte << (8 * i) for i, byte in enumerate(coded[start:start + 8])))
    return chunks


# Distributor
def coefficient(data, slot):
    value = (data >> (16 * slot)) & 0xFFF
    return value - 0x1000 if value & 0x800 else value


class Interval:
    def __init__(self, frame, index, blocks, last):
        self.frame = frame
        self.index = index
        self.lane = index % LANES
        self.blocks = blocks
        self.last = last
        self.coded = []
        self.zero_length_uses = 0


def distribute(beats):
    """Split beats (data, user, last) into intervals by the distributor's own beat count.

    Returns (intervals, error bits)."""
    errors = 0
    intervals = []
    frame = 0
    interval_index = 0
    blocks = []
    coefs = []
    block_component = 0
    beat_in_block = 0

    for data, user, last in beats:
        start_flag = user & 1
        component = (user >> 1) & 3
        interval_first = beat_in_block == 0 and not blocks

        if start_flag != int(interval_first):
            errors |= ERR_IVL_START
        if beat_in_block == 0:
            block_component = component
        if component == 3 or component != block_component:
            errors |= ERR_COMPONENT

        coefs.extend(coefficient(data, slot) for slot in range(4))
        block_end = beat_in_block == BEATS_PER_BLOCK - 1
        if last and not block_end:
            errors |= ERR_TLAST_BLOCK

        if not block_end:
            beat_in_block += 1
            continue

        blocks.append((block_component, coefs))
        coefs = []
        beat_in_block = 0
        if last and len(blocks) < BLOCKS_PER_INTERVAL:
            errors |= ERR_TLAST_SHORT
        if last or len(blocks) == BLOCKS_PER_INTERVAL:
            intervals.append(Interval(frame, interval_index, blocks, bool(last)))
            blocks = []
            interval_index += 1
            if last:
                frame += 1
                interval_index = 0

    if beat_in_block or blocks or interval_index:
        raise ValueError("the beats end inside a frame")
    return intervals, errors


# Merger
def frame_bytes(coded_intervals):
    """Stuff each interval and put RSTn between intervals; n counts from 0 in every frame."""
    out = []
    for n, coded in enumerate(coded_intervals):
        if n:
            out.extend([0xFF, 0xD0 + (n - 1) % 8])
        for byte in coded:
            out.append(byte)
            if byte == 0xFF:
                out.append(0x00)
    return out


def pack_words(stream):
    """Return [(tlast, tkeep, tdata)] for one frame's bytes."""
    if not stream:
        raise ValueError("a frame with no bytes has no last word")
    words = []
    for start in range(0, len(stream), 8):
        chunk = stream[start:start + 8]
        tlast = int(start + 8 >= len(stream))
        tkeep = (1 << len(chunk)) - 1
        tdata = sum(byte << (8 * i) for i, byte in enumerate(chunk))
        words.append((tlast, tkeep, tdata))
    return words


class Result:
    def __init__(self):
        self.intervals = []
        self.frames = 0
        self.frame_streams = []
        self.words = []
        self.errors = 0
        self.zero_length_uses = 0

    @property
    def byte_count(self):
        return sum(len(stream) for stream in self.frame_streams)


def encode(beats, tables):
    """Run beats through distributor, lanes and merger. Returns a Result."""
    if len(tables) != TABLE_LINES:
        raise ValueError("a table set has %d lines" % TABLE_LINES)
    result = Result()
    result.intervals, result.errors = distribute(beats)

    pending = []
    for interval in result.intervals:
        interval.coded, interval.zero_length_uses = code_interval(interval.blocks, tables)
        result.zero_length_uses += interval.zero_length_uses
        pending.append(interval.coded)
        if interval.last:
            stream = frame_bytes(pending)
            result.frame_streams.append(stream)
            pending = []

            # A frame of no bytes sends no word and FRAMES does not count it
            if stream:
                result.words.extend(pack_words(stream))
                result.frames += 1

    if result.zero_length_uses:
        result.errors |= ERR_CODE_LENGTH
    return result


# Stimulus and file helpers
def beat_data(coefs, high_nibbles=None):
    """Pack four coefficients into a beat; bits 15:12 of each slot are ignored by the design."""
    data = 0
    for slot, value in enumerate(coefs):
        if not -2048 <= value <= 2047:
            raise ValueError("coefficient %d is outside 12 bits" % value)
        field = value & 0xFFFF if high_nibbles is None else (value & 0xFFF) | (high_nibbles[slot] << 12)
        data |= field << (16 * slot)
    return data


def block_beats(coefs, component, interval_start, high_nibbles=None):
    beats = []
    for beat in range(BEATS_PER_BLOCK):
        nibbles = None if high_nibbles is None else high_nibbles[4 * beat:4 * beat + 4]
        user = (component << 1) | int(interval_start and beat == 0)
        beats.append([beat_data(coefs[4 * beat:4 * beat + 4], nibbles), user, 0])
    return beats


def beat_line(beat):
    data, user, last = beat
    return "%017x" % ((last << 67) | (user << 64) | data)


def word_line(word):
    tlast, tkeep, tdata = word
    return "%019x" % ((tlast << 72) | (tkeep << 64) | tdata)


def table_line(line):
    return "%016x" % line


def read_hex(path):
    with open(path) as handle:
        return [int(text, 16) for text in handle.read().split()]


def read_beats(path):
    beats = []
    for value in read_hex(path):
        beats.append((value & ((1 << 64) - 1), (value >> 64) & 7, (value >> 67) & 1))
    return beats


def main(argv):
    if len(argv) != 3:
        sys.stderr.write("usage: jenc_model.py BEATS.hex TABLES.hex > WORDS.hex\n")
        return 2
    result = encode(read_beats(argv[1]), read_hex(argv[2]))
    for word in result.words:
        print(word_line(word))
    sys.stderr.write("frames=%d intervals=%d bytes=%d error=%d\n"
                     % (result.frames, len(result.intervals), result.byte_count, result.errors))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
