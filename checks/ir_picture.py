#!/usr/bin/env python3
import argparse
import csv
import struct
import zlib

# A 3 x 5 font for the legend
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "%": "101001010100101", "-": "000000111000000", "V": "101101101101010", "D": "110101101101110",
    "S": "011100010001110", "M": "101111111101101", "A": "010101111101101", "X": "101101010101101",
}

# Blue through green and yellow to red, from no drop to the limit
RAMP = [(0.0, (40, 60, 200)), (0.25, (0, 170, 220)), (0.5, (40, 190, 70)), (0.75, (240, 210, 0)), (1.0, (220, 30, 30))]
OVER = (120, 0, 120)
EMPTY = (235, 235, 235)
INK = (0, 0, 0)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(0.0, fraction)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, pixels, width, height):
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    raw = bytearray()
    for row in range(height - 1, -1, -1):
        raw.append(0)
        for column in range(width):
            raw.extend(pixels[row * width + column])
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid", help="CSV of x0,y0,x1,y1 and the drop in mV, from the solver's heat map")
    parser.add_argument("outline", help="CSV of kind,x0,y0,x1,y1 from ir_map.tcl")
    parser.add_argument("png")
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    with open(args.outline) as stream:
        shapes = [(row[0], *map(float, row[1:5])) for row in csv.reader(stream) if row and row[0] != "kind"]
    die = next(shape for shape in shapes if shape[0] == "die")
    legend_height = 24
    width = round((die[3] - die[1]) * args.scale)
    height = round((die[4] - die[2]) * args.scale) + legend_height
    pixels = [EMPTY] * (width * height)

    def fill(x0, y0, x1, y1, rgb):
        for row in range(max(0, y0), min(height, y1)):
            base = row * width
            for column in range(max(0, x0), min(width, x1)):
                pixels[base + column] = rgb

    def to_pixel(x, y):
        return round((x - die[1]) * args.scale), round((y - die[2]) * args.scale) + legend_height

    # DROP
    # The solver has nodes only on the straps of the map layer, so an empty bin takes the nearest filled bin of its
    # row, or else of its column, up to three bins away.
    values = {}
    with open(args.grid) as stream:
        reader = csv.reader(stream)
        next(reader)
        rows = [[float(field) for field in row] for row in reader]
    if not rows:
        raise SystemExit(f"{args.grid} holds no bins")
    step_x, step_y = rows[0][2] - rows[0][0], rows[0][3] - rows[0][1]
    for x0, y0, x1, y1, value in rows:
        values[(round(x0 / step_x), round(y0 / step_y))] = value
    worst = max(values.values())
    columns = round((die[3] - die[1]) / step_x)
    rows = round((die[4] - die[2]) / step_y)
    for axis in (0, 1):
        filled = dict(values)
        for column in range(columns):
            for row in range(rows):
                if (column, row) in values:
                    continue
                for distance in range(1, 4):
                    for sign in (-1, 1):
                        near = (column + sign * distance, row) if axis == 0 else (column, row + sign * distance)
                        if near in values and (column, row) not in filled:
                            filled[(column, row)] = values[near]
        values = filled
    for (column, row), value in values.items():
        x0, y0 = to_pixel(column * step_x, row * step_y)
        x1, y1 = to_pixel((column + 1) * step_x, (row + 1) * step_y)
        fill(x0, y0, x1, y1, colour(value / args.limit_mv))

    # MACRO OUTLINES AND BUMPS
    for kind, x0, y0, x1, y1 in shapes:
        if kind in ("tile", "sram"):
            left, bottom = to_pixel(x0, y0)
            right, top = to_pixel(x1, y1)
            fill(left, bottom, right + 1, bottom + 1, INK)
            fill(left, top, right + 1, top + 1, INK)
            fill(left, bottom, left + 1, top + 1, INK)
            fill(right, bottom, right + 1, top + 1, INK)
        elif kind in ("VDD", "VSS"):
            column, row = to_pixel((x0 + x1) / 2, (y0 + y1) / 2)
            mark = (255, 255, 255) if kind == "VDD" else INK
            fill(column - 2, row - 2, column + 3, row + 3, mark)

    # LEGEND
    # A colour bar from no drop to the limit, then the label and the worst drop in text.
    bar_width = width // 3
    for column in range(bar_width):
        fill(4 + column, 4, 5 + column, 20, colour(column / (bar_width - 1)))
    text = f"{args.label} 0-{args.limit_mv:.1f} MV  MAX {worst:.2f} MV".upper()
    cursor = bar_width + 12
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                column, row = index % 3, 4 - index // 3
                fill(cursor + 3 * column, 5 + 3 * row, cursor + 3 * column + 3, 8 + 3 * row, INK)
        cursor += 12

    write_png(args.png, pixels, width, height)


if __name__ == "__main__":
    main()
