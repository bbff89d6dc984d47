#!/usr/bin/env python3
import argparse
import csv
import os
import struct
import sys
import zlib

UM_PER_PIXEL = 3.0
# rows of one rail lie 7.56 um apart, so each node also colours the pixels up to that far below it
FILL_PIXELS = 2
EMPTY = (40, 40, 40)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
TAP = (255, 255, 255)
OVER = (255, 0, 255)

# picture layout in pixels
TITLE_HEIGHT = 30
TAP_HEIGHT = 12
PANEL_GAP = 16
SIDE_WIDTH = 150
BAR_WIDTH = 22
BAR_HEIGHT = 320
TEXT_SCALE = 2

# 5 by 7 glyphs, rows top down
GLYPHS = {
    " ": "...................................",
    "0": ".###.#...##..###.#.###..##...#.###.",
    "1": "..#...##....#....#....#....#...###.",
    "2": ".###.#...#....#...#...#...#...#####",
    "3": "#####...#...#.....#.....##...#.###.",
    "4": "...#...##..#.#.#..#.#####...#....#.",
    "5": "######....####.....#....##...#.###.",
    "6": "..##..#...#....####.#...##...#.###.",
    "7": "#####....#...#...#...#....#....#...",
    "8": ".###.#...##...#.###.#...##...#.###.",
    "9": ".###.#...##...#.####....#...#..##..",
    ".": "..........................##...##..",
    "%": "##...##..#...#...#...#...#..##...##",
    "-": "................###................",
    "D": "###..#..#.#...##...##...##..#.###..",
    "S": ".#####....#.....###.....#....#####.",
    "V": "#...##...##...##...##...#.#.#...#..",
    "a": "...........###.....#.#####...#.####",
    "c": "...........###.#....#....#...#.###.",
    "d": "....#....#.##.##..###...##...#.####",
    "e": "...........###.#...#######.....###.",
    "f": "..##..#..#.#...###...#....#....#...",
    "i": "..#........##....#....#....#...###.",
    "l": ".##....#....#....#....#....#...###.",
    "m": "..........##.#.#.#.##.#.##...##...#",
    "o": "...........###.#...##...##...#.###.",
    "p": "..........####.#...#####.#....#....",
    "r": "..........#.##.##..##....#....#....",
    "s": "...........#####.....###.....#####.",
    "t": ".#....#...###...#....#....#..#..##.",
    "u": "..........#...##...##...##..##.##.#",
    "v": "..........#...##...##...#.#.#...#..",
    "w": "..........#...##...##.#.##.#.#.#.#.",
}


def colour(fraction):
    if fraction > 1.0:
        return OVER
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 0)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [BACKGROUND] * (width * height)

    def put(self, column, row, rgb):
        if 0 <= column < self.width and 0 <= row < self.height:
            self.pixels[row * self.width + column] = rgb

    def get(self, column, row):
        return self.pixels[row * self.width + column]

    def box(self, column, row, width, height, rgb):
        for y in range(row, row + height):
            for x in range(column, column + width):
                self.put(x, y, rgb)

    def text(self, column, row, string, rgb=INK, scale=TEXT_SCALE):
        for index, character in enumerate(string):
            for bit, mark in enumerate(GLYPHS[character]):
                if mark == "#":
                    x = column + (index * 6 + bit % 5) * scale
                    y = row + (bit // 5) * scale
                    self.box(x, y, scale, scale, rgb)

    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(value for pixel in self.pixels[row * self.width:(row + 1) * self.width]
                                        for value in pixel)
                        for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            out.write(chunk(b"IEND", b""))


def marker(picture, column, row):
    for step in range(TAP_HEIGHT - 2):
        half = (TAP_HEIGHT - 2 - step) // 2
        picture.box(column - half, row + step, 2 * half + 1, 1, INK)


def cross(picture, column, row):
    for rgb, size in ((TAP, 4), (INK, 2)):
        for step in range(-6, 7):
            picture.box(column + step - size // 2, row + step - size // 2, size, size, rgb)
            picture.box(column + step - size // 2, row - step - size // 2, size, size, rgb)


def read_drops(path, net, supply):
    drops = []
    with open(path) as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        raise ValueError(f"{path} holds no nodes")
    return drops


def read_taps(path):
    taps = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ("VDD", "VSS"):
                raise ValueError(f"{path} line {number} is not a net and a box: {line.strip()!r}")
            taps.setdefault(fields[0], []).append([float(value) for value in fields[1:]])
    return taps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("--supply", type=float, default=1.20)
    parser.add_argument("--scale", type=float, default=1.25, help="power over that of the run")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    limit = arguments.limit_pct / 100 * arguments.supply
    try:
        taps = read_taps(os.path.join(arguments.ir_dir, "taps.txt"))
        rails = {net: read_drops(os.path.join(arguments.ir_dir, f"{net}.voltage.csv"), net, arguments.supply)
                 for net in ("VDD", "VSS")}
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    # static drop is linear in the current, so the drop at the higher power is the run's drop scaled
    failed = False
    for net, drops in rails.items():
        worst = max(drops, key=lambda node: node[2])
        mean = sum(node[2] for node in drops) / len(drops)
        scaled = worst[2] * arguments.scale
        print(f"{net}: {len(drops)} nodes, {len(taps.get(net, []))} taps, worst drop {1e3 * worst[2]:.2f} mV at "
              f"({worst[0]:.1f}, {worst[1]:.1f}) um, mean {1e3 * mean:.2f} mV; at {arguments.scale:g} times the power "
              f"{1e3 * scaled:.2f} mV ({100 * scaled / arguments.supply:.2f}%)")
        print(f"FIGURE ir_{net.lower()}_drop_mv {1e3 * worst[2]:.2f}")
        print(f"FIGURE ir_{net.lower()}_drop_scaled_pct {100 * scaled / arguments.supply:.3f}")
        verdict = "PASS" if scaled <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {net} drop at {arguments.scale:g} times full-load power is {1e3 * scaled:.2f} mV, "
              f"at most {1e3 * limit:.1f} mV ({arguments.limit_pct:g}% of {arguments.supply:g} V)")

    # one panel a rail, north up, coloured from no drop to the limit at the scaled power
    right = max(max(node[0] for node in drops) for drops in rails.values())
    top = max(max(node[1] for node in drops) for drops in rails.values())
    width = int(right / UM_PER_PIXEL) + 1
    panel = int(top / UM_PER_PIXEL) + 1
    block = TAP_HEIGHT + panel
    picture = Picture(width + SIDE_WIDTH, TITLE_HEIGHT + 2 * block + PANEL_GAP)
    picture.text(4, 8, f"static drop at {arguments.scale:g} times full-load power")

    for index, (net, drops) in enumerate(rails.items()):
        offset = TITLE_HEIGHT + index * (block + PANEL_GAP) + TAP_HEIGHT
        picture.box(0, offset, width, panel, EMPTY)
        worst = {}
        for x, y, drop in drops:
            key = (int(x / UM_PER_PIXEL), panel - 1 - int(y / UM_PER_PIXEL))
            worst[key] = max(worst.get(key, 0.0), drop)
        for (column, row), drop in sorted(worst.items(), key=lambda item: -item[1]):
            for below in range(FILL_PIXELS + 1):
                if row + below < panel and (below == 0 or (column, row + below) not in worst):
                    if below == 0 or picture.get(column, offset + row + below) == EMPTY:
                        picture.put(column, offset + row + below, colour(drop * arguments.scale / limit))

        # taps as white boxes on the edge, each with a marker above the panel, and a cross on the worst node
        for x0, _, x1, _ in taps.get(net, []):
            first = int(x0 / UM_PER_PIXEL)
            last = int(x1 / UM_PER_PIXEL)
            picture.box(first - 4, offset, last - first + 9, 8, TAP)
            marker(picture, (first + last) // 2, offset - TAP_HEIGHT + 1)
        x, y, drop = max(drops, key=lambda node: node[2])
        cross(picture, int(x / UM_PER_PIXEL), offset + panel - 1 - int(y / UM_PER_PIXEL))
        picture.text(width + 12, offset, net, scale=4)

    # colour bar beside the VDD panel, in mV and in percent of the supply at the scaled power
    bar_left = width + 14
    bar_top = TITLE_HEIGHT + TAP_HEIGHT + 110
    labels = bar_left + BAR_WIDTH + 12
    for row in range(BAR_HEIGHT):
        picture.box(bar_left, bar_top + row, BAR_WIDTH, 1, colour(1.0 - row / (BAR_HEIGHT - 1)))
    picture.box(bar_left, bar_top - 36, BAR_WIDTH, 18, OVER)
    picture.text(labels, bar_top - 34, "over")
    picture.text(labels, bar_top - 64, "mV")
    picture.text(labels + 48, bar_top - 64, "%")
    for tick in range(5):
        share = tick / 4
        row = bar_top + round((1.0 - share) * (BAR_HEIGHT - 1))
        picture.box(bar_left + BAR_WIDTH, row, 5, 2, INK)
        picture.text(labels, row - 7, f"{1e3 * limit * share:g}")
        picture.text(labels + 48, row - 7, f"{arguments.limit_pct * share:.1f}")
    legend = bar_top + BAR_HEIGHT + 30
    marker(picture, bar_left + 11, legend)
    picture.text(labels, legend - 2, "tap")
    cross(picture, bar_left + 11, legend + 30)
    picture.text(labels, legend + 23, "worst")

    picture.write_png(arguments.png)
    print(f"map of VDD (top) and VSS (bottom) in {arguments.png}: blue no drop, red {1e3 * limit:.0f} mV at "
          f"{arguments.scale:g} times the power, magenta beyond, white the taps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
