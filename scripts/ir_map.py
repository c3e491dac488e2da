#!/usr/bin/env python3
"""Picture of the static drop from sign-off's voltage files (ir/NET.voltage.csv)."""

import argparse
import csv
import struct
import sys
import zlib


def read_drop(path, supply):
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {path} does not start with the voltage file's header")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_map: unreadable line in {path}: {row}")
            points.append((x, y, abs(supply - volts)))
    if not points:
        sys.exit(f"ir_map: {path} holds no pins")
    return points


# 0 is green, the limit is red, and anything above it is drawn white.
def colour(drop, limit):
    if drop > limit:
        return (255, 255, 255)
    share = drop / limit
    if share < 0.5:
        return (int(510 * share), 200, 0)
    return (255, int(200 * (2 - 2 * share)), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="VDD.voltage.csv")
    parser.add_argument("--vss", required=True, help="VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.5)
    parser.add_argument("--width-um", type=float, required=True)
    parser.add_argument("--height-um", type=float, required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limit = args.supply * args.limit_pct / 100
    maps = []
    for path, supply in ((args.vdd, args.supply), (args.vss, 0.0)):
        points = read_drop(path, supply)
        width = int(args.width_um * args.scale) + 1
        height = int(args.height_um * args.scale) + 1
        worst = [[None] * width for _ in range(height)]
        for x, y, drop in points:
            column = min(max(int(x * args.scale), 0), width - 1)
            row = min(max(height - 1 - int(y * args.scale), 0), height - 1)
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
        maps.append(worst)
        print(f"ir_map: {path}: {len(points)} pins, worst {1000 * max(p[2] for p in points):.1f} mV "
              f"({100 * max(p[2] for p in points) / args.supply:.2f}%)")

    # VDD on the left, VSS on the right, 4 pixels apart, empty bins in grey
    gap = 4
    width = len(maps[0][0])
    height = len(maps[0])
    pixels = []
    for row in range(height):
        line = []
        for index, worst in enumerate(maps):
            if index:
                line.extend([(0, 0, 0)] * gap)
            line.extend(colour(value, limit) if value is not None else (90, 90, 90) for value in worst[row])
        pixels.append(line)
    write_png(args.out, 2 * width + gap, height, pixels)
    print(f"ir_map: wrote {args.out}")


if __name__ == "__main__":
    main()
