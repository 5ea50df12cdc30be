#!/usr/bin/env python3
"""Heat map of the static IR drop in sign-off's ir/NET.voltage.csv, one PNG a net."""

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# Header that OpenROAD's analyze_power_grid -voltage_file writes: one row a
# supply pin of an instance, at its grid node, in um and volts.
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 01010 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "j": "00010 00000 00110 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000",
    "q": "00000 00000 01101 10011 01111 00001 00001",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 01111 00001 01110",
    "z": "00000 00000 11111 00010 00100 01000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "[": "01110 01000 01000 01000 01000 01000 01110",
    "]": "01110 00010 00010 00010 00010 00010 01110",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}

COLOUR_STOPS = [
    (0.00, (20, 40, 170)),
    (0.25, (0, 150, 235)),
    (0.50, (20, 190, 80)),
    (0.75, (250, 205, 0)),
    (1.00, (205, 20, 20)),
]
NO_PIN = (215, 215, 215)
INK = (0, 0, 0)
PAPER = (255, 255, 255)


def fail(message):
    sys.exit(f"ir_map: {message}")


def die_from_def(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    units = None
    with open(path, errors="replace") as stream:
        for line in stream:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    fail(f"{path}: cannot read UNITS or DIEAREA")
                xs = [x / units for x, _ in points]
                ys = [y / units for _, y in points]
                return min(xs), min(ys), max(xs), max(ys)
            if line.lstrip().startswith("COMPONENTS"):
                break
    fail(f"{path}: no DIEAREA ahead of COMPONENTS")


def read_voltages(path):
    if not path.is_file():
        fail(f"{path} does not exist; it comes from sign-off's ir check on the routed layout")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if header != HEADER:
            fail(f"{path}: header {header} is not the voltage file's {HEADER}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(HEADER):
                fail(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: location or voltage is not a number: {row[3:]}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path}:{number}: location or voltage is not finite: {row[3:]}")
            rows.append((row[0].replace("\\", ""), row[1], row[2], x, y, volts))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return COLOUR_STOPS[-1][1]


def draw_text(image, text, left, top, scale=2):
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS["_"])
        for row, bits in enumerate(glyph.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + column * scale
                    image[y:y + scale, x:x + scale] = INK
        left += 6 * scale
    return left


def text_width(text, scale=2):
    return len(text) * 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def render(net, drops, xs, ys, die, bin_um, scale_mv, worst, supply):
    x0, y0, x1, y1 = die
    columns = max(1, math.ceil((x1 - x0) / bin_um))
    rows = max(1, math.ceil((y1 - y0) / bin_um))

    # Worst drop in each bin; bins without a supply pin stay empty
    grid = np.full((rows, columns), -np.inf)
    column_index = np.clip(((xs - x0) / bin_um).astype(int), 0, columns - 1)
    row_index = np.clip(((ys - y0) / bin_um).astype(int), 0, rows - 1)
    np.maximum.at(grid, (row_index, column_index), drops * 1e3)

    pixels = max(1, round(720 / max(columns, rows)))
    map_width, map_height = columns * pixels, rows * pixels
    margin, border = 24, 2
    title_height = 64
    bar_width = 22
    label_width = text_width("000.00") + 10
    width = margin + map_width + 2 * border + 30 + bar_width + label_width + margin
    height = title_height + map_height + 2 * border + 44

    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = PAPER

    # Map, north up
    palette = np.array([colour(i / 255) for i in range(256)], dtype=np.uint8)
    filled = np.isfinite(grid)
    levels = np.zeros(grid.shape, dtype=int)
    levels[filled] = np.clip(np.round(grid[filled] / scale_mv * 255), 0, 255).astype(int)
    tiles = palette[levels]
    tiles[~filled] = NO_PIN
    tiles = np.repeat(np.repeat(tiles[::-1], pixels, axis=0), pixels, axis=1)
    map_left, map_top = margin + border, title_height + border
    image[map_top:map_top + map_height, map_left:map_left + map_width] = tiles

    # Die outline
    image[map_top - border:map_top, map_left - border:map_left + map_width + border] = INK
    image[map_top + map_height:map_top + map_height + border, map_left - border:map_left + map_width + border] = INK
    image[map_top - border:map_top + map_height + border, map_left - border:map_left] = INK
    image[map_top - border:map_top + map_height + border, map_left + map_width:map_left + map_width + border] = INK

    # Worst point
    worst_x = map_left + round((worst[3] - x0) / (x1 - x0) * map_width)
    worst_y = map_top + map_height - round((worst[4] - y0) / (y1 - y0) * map_height)
    for offset in range(-9, 10):
        for thickness in (-1, 0, 1):
            for y, x in ((worst_y + offset, worst_x + thickness), (worst_y + thickness, worst_x + offset)):
                if map_top <= y < map_top + map_height and map_left <= x < map_left + map_width:
                    image[y, x] = INK

    # Scale in mV
    bar_left = map_left + map_width + border + 30
    for y in range(map_height):
        image[map_top + y, bar_left:bar_left + bar_width] = colour(1 - y / max(1, map_height - 1))
    image[map_top - 1, bar_left - 1:bar_left + bar_width + 1] = INK
    image[map_top + map_height, bar_left - 1:bar_left + bar_width + 1] = INK
    image[map_top - 1:map_top + map_height + 1, bar_left - 1] = INK
    image[map_top - 1:map_top + map_height + 1, bar_left + bar_width] = INK
    for step in range(5):
        y = map_top + map_height - round(step / 4 * (map_height - 1)) - 1
        image[y, bar_left + bar_width:bar_left + bar_width + 6] = INK
        draw_text(image, f"{scale_mv * step / 4:.2f}", bar_left + bar_width + 10, min(max(y - 7, map_top), map_top + map_height - 14))
    draw_text(image, "mV", bar_left, map_top + map_height + border + 8)

    # Titles
    # Titles, smaller where a long instance name would not fit
    share = 100 * worst[6] / supply
    lines = [
        (f"{net} static IR drop, worst {worst[6] * 1e3:.2f} mV ({share:.2f}% of {supply:g} V)", 10),
        (f"at {worst[0]} {worst[1]} ({worst[3]:.2f}, {worst[4]:.2f}) um", 34),
        (f"Die {x1 - x0:.1f} x {y1 - y0:.1f} um, {bin_um:g} um bins, grey: no supply pin", map_top + map_height + border + 8),
    ]
    for text, top in lines:
        draw_text(image, text, margin, top, 2 if text_width(text, 2) <= width - 2 * margin else 1)
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", nargs="+", type=Path, help="NET.voltage.csv files of one run")
    outline = parser.add_mutually_exclusive_group(required=True)
    outline.add_argument("--def", dest="def_file", type=Path, help="DEF that gives the die outline")
    outline.add_argument("--die", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="die outline in um")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage of the power nets")
    parser.add_argument("--bin", type=float, default=2.0, help="bin edge in um (2)")
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale; default the worst drop of all nets")
    parser.add_argument("--out", type=Path, help="folder for the pictures; default that of each file")
    parser.add_argument("--region", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="also print the worst drop inside this box, in um (repeatable)")
    arguments = parser.parse_args()

    regions = []
    for name, *corners in arguments.region:
        try:
            box = tuple(float(value) for value in corners)
        except ValueError:
            fail(f"--region {name}: corners must be numbers, not {corners}")
        if box[2] <= box[0] or box[3] <= box[1]:
            fail(f"--region {name}: empty box {box}")
        regions.append((name, box))

    if arguments.volts <= 0 or arguments.bin <= 0:
        fail("--volts and --bin must be positive")
    die = die_from_def(arguments.def_file) if arguments.def_file else tuple(arguments.die)
    if die[2] <= die[0] or die[3] <= die[1]:
        fail(f"empty die outline {die}")

    nets = []
    for path in arguments.voltages:
        if not path.name.endswith(".voltage.csv"):
            fail(f"{path}: expected a file named NET.voltage.csv")
        net = path.name[:-len(".voltage.csv")]
        rows = read_voltages(path)
        xs = np.array([row[3] for row in rows])
        ys = np.array([row[4] for row in rows])
        volts = np.array([row[5] for row in rows])
        outside = (xs < die[0] - 1) | (xs > die[2] + 1) | (ys < die[1] - 1) | (ys > die[3] + 1)
        if outside.any():
            first = rows[int(np.argmax(outside))]
            fail(f"{path}: {int(outside.sum())} pins lie outside the die {die} (first {first[0]} at {first[3]}, {first[4]}), "
                 "so the locations are not in um or the outline is another layout's")

        # A ground net sits near 0 V and drops upwards.
        ground = float(np.median(volts)) < arguments.volts / 2
        drops = volts if ground else arguments.volts - volts
        worst_index = int(np.argmax(drops))
        worst = rows[worst_index] + (float(drops[worst_index]),)
        nets.append((net, path, drops, xs, ys, worst, ground))

    scale_mv = arguments.scale_mv or max(net[5][6] for net in nets) * 1e3
    if scale_mv <= 0:
        scale_mv = 1.0

    for net, path, drops, xs, ys, worst, ground in nets:
        image = render(net, drops, xs, ys, die, arguments.bin, scale_mv, worst, arguments.volts)
        folder = arguments.out or path.parent
        folder.mkdir(parents=True, exist_ok=True)
        picture = folder / f"{net}.ir.png"
        write_png(picture, image)
        print(f"{net}: worst drop {worst[6] * 1e3:.3f} mV ({100 * worst[6] / arguments.volts:.3f}% of {arguments.volts:g} V) "
              f"at {worst[0]} {worst[1]} on {worst[2]} ({worst[3]:.3f}, {worst[4]:.3f}) um, "
              f"{len(drops)} pins{', ground' if ground else ''}, {picture.name}")
        for name, box in regions:
            inside = (xs >= box[0]) & (xs <= box[2]) & (ys >= box[1]) & (ys <= box[3])
            if not inside.any():
                fail(f"--region {name}: no supply pin of {net} inside {box}")
            index = int(np.flatnonzero(inside)[int(np.argmax(drops[inside]))])
            print(f"{net} {name}: worst drop {drops[index] * 1e3:.3f} mV ({100 * drops[index] / arguments.volts:.3f}%) "
                  f"at ({xs[index]:.3f}, {ys[index]:.3f}) um, {int(inside.sum())} pins in {box}")


if __name__ == "__main__":
    main()
