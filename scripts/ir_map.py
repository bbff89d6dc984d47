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
TAP = (255, 255, 255)


def colour(fraction):
    if fraction > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 0)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        out.write(chunk(b"IEND", b""))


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("--supply", type=float, default=1.20)
    parser.add_argument("--scale", type=float, default=1.25, help="power over that of the run")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    limit = arguments.limit_pct / 100 * arguments.supply
    taps = {}
    try:
        with open(os.path.join(arguments.ir_dir, "taps.txt")) as file:
            for line in file:
                net, *box = line.split()
                taps.setdefault(net, []).append([float(value) for value in box])
        rails = {net: read_drops(os.path.join(arguments.ir_dir, f"{net}.voltage.csv"), net, arguments.supply)
                 for net in ("VDD", "VSS")}
    except (OSError, KeyError, ValueError) as error:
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
    gap = 10
    height = 2 * panel + gap
    pixels = [EMPTY] * (width * height)
    for index, (net, drops) in enumerate(rails.items()):
        offset = index * (panel + gap)
        worst = {}
        for x, y, drop in drops:
            key = (int(x / UM_PER_PIXEL), panel - 1 - int(y / UM_PER_PIXEL))
            worst[key] = max(worst.get(key, 0.0), drop)
        for (column, row), drop in sorted(worst.items(), key=lambda item: -item[1]):
            for below in range(FILL_PIXELS + 1):
                if row + below < panel and (below == 0 or (column, row + below) not in worst):
                    index = (offset + row + below) * width + column
                    if below == 0 or pixels[index] == EMPTY:
                        pixels[index] = colour(drop * arguments.scale / limit)
        for x0, y0, x1, y1 in taps.get(net, []):
            for column in range(int(x0 / UM_PER_PIXEL) - 4, int(x1 / UM_PER_PIXEL) + 5):
                for row in range(0, 8):
                    if 0 <= column < width:
                        pixels[(offset + row) * width + column] = TAP
    write_png(arguments.png, width, height, pixels)
    print(f"map of VDD (top) and VSS (bottom) in {arguments.png}: blue no drop, red {1e3 * limit:.0f} mV at "
          f"{arguments.scale:g} times the power, magenta beyond, white the taps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
