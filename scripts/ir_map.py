#!/usr/bin/env python3
"""Map of static IR drop from the sign-off command's voltage file, as a PNG."""

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("--supply", type=float, required=True, help="the net's ideal voltage")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bin", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--scale", type=int, default=3, help="screen pixels per bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = int(args.width / args.bin) + 1
    rows = int(args.height / args.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    with open(args.voltages, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"ir_map: {args.voltages} has no columns {sorted(needed)}")
        for line, record in enumerate(reader, start=2):
            try:
                x = float(record["X location"])
                y = float(record["Y location"])
                drop = abs(args.supply - float(record["Voltage"]))
            except (TypeError, ValueError):
                sys.exit(f"ir_map: line {line} of {args.voltages} can't be read")
            column = min(columns - 1, max(0, int(x / args.bin)))
            row = min(rows - 1, max(0, int(y / args.bin)))
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            count += 1
    if count == 0:
        sys.exit(f"ir_map: {args.voltages} holds no voltages")

    peak = max(value for row in worst for value in row if value is not None)
    pixels = []
    for row in reversed(worst):
        line = []
        for value in row:
            rgb = (45, 45, 45) if value is None else colour(value / peak)
            line.extend([rgb] * args.scale)
        pixels.extend([line] * args.scale)
    write_png(args.out, pixels)
    print(f"ir_map: {count} cell pins, worst drop {peak * 1000:.2f} mV "
          f"({100 * peak / args.supply if args.supply else 0:.2f}% of {args.supply} V), map in {args.out}")


if __name__ == "__main__":
    main()
