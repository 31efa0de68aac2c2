"""Colour maps of a value over the layout, written as PNG with a legend, for the IR pictures."""

import struct
import zlib

import numpy

# 3x5 glyphs, rows top to bottom, three bits a row
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "-": "000000111000000",
    " ": "000000000000000", "%": "101001010100101", "_": "000000000000111", "m": "000000111111101",
    "V": "101101101101010", "D": "110101101101110", "E": "111100110100111", "N": "101111111111101",
    "C": "111100100100111", "A": "010101111101101", "O": "111101101101111", "S": "111100111001111",
    "X": "101101010101101", "M": "101111111101101", "I": "111010010010111", "L": "100100100100111",
    "T": "111010010010010", "P": "111101111100100", "W": "101101111111101", "R": "110101110101101",
}


def colour(levels):
    """Blue through green and yellow to red for levels from 0 to 1."""
    stops = numpy.array([[0.0, 0, 0, 160], [0.25, 0, 120, 255], [0.5, 0, 200, 80], [0.75, 255, 220, 0],
                         [1.0, 220, 0, 0]])
    levels = numpy.clip(levels, 0.0, 1.0)
    rgb = [numpy.interp(levels, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)]
    return numpy.stack(rgb, axis=-1).astype(numpy.uint8)


def text(image, x, y, string, scale=2, ink=(0, 0, 0)):
    for index, char in enumerate(string):
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for row in range(5):
            for column in range(3):
                if glyph[row * 3 + column] == "1":
                    top = y + row * scale
                    left = x + (index * 4 + column) * scale
                    image[top:top + scale, left:left + scale] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, die, points, values, title, unit_scale, unit, marks=(), pixels_per_um=1.0):
    """Largest value of the points in each pixel over the die, a colour bar from 0 to the largest value, and marks."""
    x0, y0, x1, y1 = die
    width = max(int((x1 - x0) * pixels_per_um), 1)
    height = max(int((y1 - y0) * pixels_per_um), 1)
    largest = numpy.full((height, width), -numpy.inf)
    columns = numpy.clip(((points[:, 0] - x0) * pixels_per_um).astype(int), 0, width - 1)
    rows = numpy.clip(((y1 - points[:, 1]) * pixels_per_um).astype(int), 0, height - 1)
    numpy.maximum.at(largest, (rows, columns), values)
    top = max(float(values.max()), 1e-12)
    plot = numpy.full((height, width, 3), 235, dtype=numpy.uint8)
    filled = numpy.isfinite(largest)
    plot[filled] = colour(largest[filled] / top)
    for x, y in marks:
        column = int((x - x0) * pixels_per_um)
        row = int((y1 - y) * pixels_per_um)
        plot[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = (0, 0, 0)

    margin = 12
    legend = 40
    image = numpy.full((height + 2 * margin + legend, width + 2 * margin, 3), 255, dtype=numpy.uint8)
    image[margin:margin + height, margin:margin + width] = plot
    bar_top = margin + height + 8
    bar_width = min(width, 400)
    image[bar_top:bar_top + 10, margin:margin + bar_width] = colour(numpy.linspace(0, 1, bar_width))[None, :, :]
    text(image, margin, bar_top + 14, "0")
    label = f"{top * unit_scale:.2f} {unit}"
    text(image, margin + bar_width - len(label) * 8, bar_top + 14, label)
    text(image, margin + bar_width + 16, bar_top, title.upper())
    write_png(path, image)
