#!/usr/bin/env python3
"""Hand-worked vectors for the reference model (pytest, or run directly)."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jenc_model as model

STANDARD = model.standard_table_set()


def block(dc=0, pairs=()):
    coefs = [0] * 64
    coefs[0] = dc
    for position, value in pairs:
        coefs[position] = value
    return coefs


def zero_interval():
    return [(component, block()) for component in (0, 0, 0, 0, 1, 2)]


def beats_for(intervals):
    beats = []
    for blocks in intervals:
        for number, (component, coefs) in enumerate(blocks):
            beats.extend(model.block_beats(coefs, component, number == 0))
    beats[-1][2] = 1
    return beats


def encode(beats, tables=STANDARD):
    return model.encode([tuple(beat) for beat in beats], tables)


def markers(stream):
    found = []
    for index in range(len(stream) - 1):
        if stream[index] == 0xFF and stream[index + 1] != 0x00:
            found.append(stream[index + 1])
    return found


def test_standard_codes():
    # Annex K: luma DC has one 2-bit code (category 0), luma AC starts 00, 01, 100, 1010 (EOB)
    codes = model.standard_codes()
    assert codes["dc_luma"][0] == (0b00, 2)
    assert codes["dc_luma"][11] == (0b111111110, 9)
    assert codes["dc_chroma"][0] == (0b00, 2)
    assert codes["dc_chroma"][11] == (0b11111111110, 11)
    assert codes["ac_luma"][0x01] == (0b00, 2)
    assert codes["ac_luma"][0x00] == (0b1010, 4)
    assert codes["ac_luma"][0xF0] == (0b11111111001, 11)
    assert codes["ac_luma"][0xFA] == (0xFFFE, 16)
    assert codes["ac_chroma"][0x00] == (0b00, 2)
    assert codes["ac_chroma"][0xF0] == (0b1111111010, 10)
    assert STANDARD[0x00] == (0x0002_0000 << 32) | 0x0004_000A
    assert STANDARD[model.DC_BASE + 12] == 0


def test_magnitude():
    assert model.size_of(-2048) == 12
    assert model.magnitude_bits(-2048, 12) == 0x7FF
    assert model.size_of(-4095) == 12
    assert model.magnitude_bits(-4095, 12) == 0x000
    assert model.magnitude_bits(4095, 12) == 0xFFF
    assert model.magnitude_bits(-1, 1) == 0
    assert model.magnitude_bits(-3, 2) == 0b00
    assert model.magnitude_bits(3, 2) == 0b11
    assert model.magnitude_bits(-6, 3) == 0b001


def test_zero_block():
    # DC category 0 "00", EOB "1010", padded with "11"
    assert model.code_interval([(0, block())], STANDARD) == ([0x2B], 0)


def test_negative_ac():
    # "00" DC, 0x02 "01" then -3 as "00", EOB "1010", pad "1111"
    assert model.code_interval([(0, block(0, [(1, -3)]))], STANDARD) == ([0x12, 0xBF], 0)


def test_runs_and_eob():
    symbols, _ = model.block_symbols(block(0, [(63, 1)]), 0)
    assert [symbol for _, symbol, _, _ in symbols] == [0, 0xF0, 0xF0, 0xF0, 0xE1]
    symbols, _ = model.block_symbols(block(0, [(62, -1)]), 0)
    assert [symbol for _, symbol, _, _ in symbols] == [0, 0xF0, 0xF0, 0xF0, 0xD1, 0x00]
    symbols, _ = model.block_symbols(block(7, [(17, 2)]), 7)
    assert [symbol for _, symbol, _, _ in symbols] == [0, 0xF0, 0x02, 0x00]
    symbols, _ = model.block_symbols(block(0, [(16, 1), (32, 1)]), 0)
    assert [symbol for _, symbol, _, _ in symbols] == [0, 0xF1, 0xF1, 0x00]


def test_dc_prediction():
    # within an interval Y2 predicts from Y1 and Cb from nothing; every interval starts from 0
    blocks = [(0, block(5)), (0, block(5)), (0, block(5)), (0, block(5)), (1, block(5)), (2, block(-5))]
    diffs = []
    predictors = [0, 0, 0]
    for component, coefs in blocks:
        symbols, predictors[component] = model.block_symbols(coefs, predictors[component])
        diffs.append(symbols[0][1])
    assert diffs == [3, 0, 0, 0, 3, 3]
    result = encode(beats_for([blocks, blocks]) + beats_for([blocks]))
    assert result.intervals[0].coded == result.intervals[1].coded == result.intervals[2].coded


def test_interval_word():
    # 4 x "001010" then 2 x "0000": 28 A2 8A 00, one word of 4 bytes
    result = encode(beats_for([zero_interval()]))
    assert result.intervals[0].coded == [0x28, 0xA2, 0x8A, 0x00]
    assert result.words == [(1, 0x0F, 0x008AA228)]
    assert result.errors == 0


def test_stuffing():
    # luma DC 2047: "111111110" + eleven ones + EOB "1010" is FF 7F FA
    coded, _ = model.code_interval([(0, block(2047))], STANDARD)
    assert coded == [0xFF, 0x7F, 0xFA]
    assert model.frame_bytes([coded]) == [0xFF, 0x00, 0x7F, 0xFA]
    assert model.pack_words(model.frame_bytes([coded])) == [(1, 0x0F, 0xFA7F00FF)]


def test_restart_wrap():
    # 10 intervals of 4 bytes and 9 markers: 58 bytes, 8 words, 2 bytes in the last
    result = encode(beats_for([zero_interval()] * 10) + beats_for([zero_interval()] * 2))
    first, second = result.frame_streams
    assert markers(first) == [0xD0, 0xD1, 0xD2, 0xD3, 0xD4, 0xD5, 0xD6, 0xD7, 0xD0]
    assert markers(second) == [0xD0]
    assert len(first) == 58
    assert [interval.lane for interval in result.intervals] == [0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 0, 1]
    assert [word[:2] for word in result.words] == [(0, 0xFF)] * 7 + [(1, 0x03), (0, 0xFF), (1, 0x03)]
    assert result.words[4][2] == 0x008AA228D5FF008A
    assert result.words[7][2] == 0x008A
    assert result.words[8][2] == 0xA228D0FF008AA228
    assert result.words[9][2] == 0x008A


def test_zero_length_entry():
    # luma 0x01 of length 0: "00", no code, magnitude "1", EOB "1010", pad "1"
    tables = list(STANDARD)
    tables[0x01] &= ~0xFFFFFFFF
    assert model.code_interval([(0, block(0, [(1, 1)]))], tables) == ([0x35], 1)
    result = encode(beats_for([[(0, block(0, [(1, 1), (2, -1)]))] + zero_interval()[1:]]), tables)
    assert result.zero_length_uses == 2
    assert result.errors == model.ERR_CODE_LENGTH


def test_empty_intervals():
    # DC category 0 and EOB of length 0: a zero block codes to nothing, so a frame of five zero intervals is
    # its four markers, one full word
    tables = list(STANDARD)
    tables[model.EOB] = 0
    tables[model.DC_BASE] = 0
    result = encode(beats_for([zero_interval()] * 5), tables)
    assert [interval.coded for interval in result.intervals] == [[]] * 5
    assert result.frame_streams == [[0xFF, 0xD0, 0xFF, 0xD1, 0xFF, 0xD2, 0xFF, 0xD3]]
    assert result.words == [(1, 0xFF, 0xD3FFD2FFD1FFD0FF)]
    assert result.zero_length_uses == 60
    assert result.errors == model.ERR_CODE_LENGTH

    # Y0 DC 1 is "010" "1" and Y1 steps back by -1, "010" "0", which fills one byte; an empty interval
    # after it ends the frame on FF D0
    result = encode(beats_for([[(0, block(1))] + zero_interval()[1:], zero_interval()]), tables)
    assert result.frame_streams == [[0x54, 0xFF, 0xD0]]
    assert result.words == [(1, 0x07, 0xD0FF54)]
    assert result.zero_length_uses == 22

    # A frame of one empty interval has no bytes, so it sends no word and is not counted
    coded = [(0, block(1))] + zero_interval()[1:]
    result = encode(beats_for([coded]) + beats_for([zero_interval()]) + beats_for([coded]), tables)
    assert result.frame_streams == [[0x54], [], [0x54]]
    assert result.words == [(1, 0x01, 0x54)] * 2
    assert result.frames == 2 and len(result.intervals) == 3


def test_framing_errors():
    clean = beats_for([zero_interval()] * 2)
    assert encode(clean).errors == 0

    beats = beats_for([zero_interval()] * 2)
    beats[96][1] &= ~1
    assert encode(beats).errors == model.ERR_IVL_START

    beats = beats_for([zero_interval()] * 2)
    beats[17][1] |= 1
    assert encode(beats).errors == model.ERR_IVL_START

    beats = beats_for([zero_interval()] * 2)
    beats[20][1] = 2
    assert encode(beats).errors == model.ERR_COMPONENT

    beats = beats_for([zero_interval()] * 2)
    for beat in beats[80:96]:
        beat[1] = 6 | (beat[1] & 1)
    result = encode(beats)
    assert result.errors == model.ERR_COMPONENT
    assert result.intervals[0].coded == [0x28, 0xA2, 0x8A, 0x00]

    beats = beats_for([zero_interval()] * 2)
    beats[40][2] = 1
    result = encode(beats)
    assert result.errors == model.ERR_TLAST_BLOCK
    assert result.frames == 1 and len(result.intervals) == 2

    beats = beats_for([zero_interval()] * 2)[:96 + 32]
    beats[-1][2] = 1
    result = encode(beats)
    assert result.errors == model.ERR_TLAST_SHORT
    assert len(result.intervals[1].blocks) == 2
    assert result.intervals[1].coded == [0x28, 0xAF]


def test_table_lengths():
    codes = model.codes_from_lengths({0x00: 2, 0x01: 2, 0x02: 3, 0x03: 16, 0xF0: 3})
    assert codes == {0x00: (0b00, 2), 0x01: (0b01, 2), 0x02: (0b100, 3), 0xF0: (0b101, 3), 0x03: (0b1100000000000000, 16)}
    try:
        model.codes_from_lengths({0: 1, 1: 1, 2: 1})
    except ValueError:
        pass
    else:
        raise AssertionError("an over-full code was accepted")


if __name__ == "__main__":
    failed = 0
    for name in sorted(name for name in dir() if name.startswith("test_")):
        try:
            globals()[name]()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
    print("%d failed" % failed)
    sys.exit(1 if failed else 0)
