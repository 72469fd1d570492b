#!/usr/bin/env python3
# IR drop map picture
#
# ir_map.py VOLTAGE_CSV OUTPUT_PNG [--supply 0.7] [--step 1.0] [--scale 2]
# Reads the voltage table that sign-off's IR check writes for one net, and draws
# the drop at every cell pin as a colour map with a scale bar on the right.
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.33, (0, 160, 200)), (0.66, (240, 220, 40)), (1.0, (200, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("output")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--step", type=float, default=1.0)
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()

    # Read the pin voltages
    points = []
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, ValueError):
                print(f"ir-map: FAIL: unparsed line in {args.voltages}: {row}")
                return 1
    if not points:
        print(f"ir-map: FAIL: no voltages in {args.voltages}")
        return 1

    # Take the drop from the rail's own level, ground nets upward from 0 V
    ground = max(v for _, _, v in points) < args.supply / 2
    drops = [(x, y, v if ground else args.supply - v) for x, y, v in points]
    worst = max(d for _, _, d in drops)
    print(f"ir-map: {len(drops)} pins, worst drop {worst * 1000:.2f} mV ({worst / args.supply * 100:.3f}%)")

    # Keep the worst drop in each bin
    width = int(max(x for x, _, _ in drops) / args.step) + 1
    height = int(max(y for _, y, _ in drops) / args.step) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column = int(x / args.step)
        row = height - 1 - int(y / args.step)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Fill single empty bins between rails from their neighbours
    for row in range(height):
        for column in range(width):
            if grid[row][column] is None:
                near = [grid[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1), (row, column + 1))
                        if 0 <= r < height and 0 <= c < width and grid[r][c] is not None]
                if len(near) >= 2:
                    grid[row][column] = max(near)

    # Draw the map and a scale bar from no drop (bottom) to the worst (top)
    scale = args.scale
    bar = 12
    pixels = []
    for row in range(height):
        line = []
        for column in range(width):
            value = grid[row][column]
            rgb = (40, 40, 40) if value is None else colour(value / worst if worst > 0 else 0.0)
            line.extend([rgb] * scale)
        line.extend([(255, 255, 255)] * 4 + [colour(1.0 - row / max(height - 1, 1))] * bar)
        pixels.extend([line] * scale)
    write_png(args.output, pixels)
    print(f"ir-map: wrote {args.output}, {width * scale + 4 + bar} x {height * scale} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
