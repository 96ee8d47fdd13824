#!/usr/bin/env python3
# ----------------------------------------------------------------
# ir_map.py  static IR drop map of one rail as a picture
# ----------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib

# Blue to red by drop as a share of the limit; bins over the limit are magenta
PALETTE = [(49, 54, 149), (69, 117, 180), (116, 173, 209), (171, 217, 233), (254, 224, 144),
           (253, 174, 97), (244, 109, 67), (215, 48, 39), (165, 0, 38)]
OVER = (230, 0, 230)
EMPTY = (255, 255, 255)


def colour(share):
    if share > 1.0:
        return OVER
    position = share * (len(PALETTE) - 1)
    low = int(position)
    high = min(low + 1, len(PALETTE) - 1)
    weight = position - low
    return tuple(round(a + (b - a) * weight) for a, b in zip(PALETTE[low], PALETTE[high]))


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("output")
    parser.add_argument("--rail", choices=["power", "ground"], required=True)
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--scale", type=int, default=2, help="pixels a bin")
    args = parser.parse_args()

    points = []
    with open(args.voltages, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = args.supply - volts if args.rail == "power" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"no pin voltages in {args.voltages}")

    columns = int(max(x for x, _, _ in points) / args.bin_um) + 1
    lines = int(max(y for _, y, _ in points) / args.bin_um) + 1
    worst = [[None] * columns for _ in range(lines)]
    for x, y, drop in points:
        column, line = int(x / args.bin_um), int(y / args.bin_um)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop

    limit = args.supply * args.limit_pct / 100.0
    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            value = worst[line][column]
            pixel = EMPTY if value is None else colour(max(value, 0.0) / limit)
            row.extend([pixel] * args.scale)
        rows.extend([row] * args.scale)

    # scale bar under the map, from no drop to the limit, then over it
    bar_height = 6 * args.scale
    width = len(rows[0])
    bar = [colour(column / (0.9 * width)) for column in range(width)]
    rows.append([EMPTY] * width)
    rows.extend([bar] * bar_height)
    write_png(args.output, rows)

    peak = max(drop for _, _, drop in points)
    print(f"wrote {args.output}: {len(points)} pins, worst {1000 * peak:.2f} mV "
          f"({100 * peak / args.supply:.3f}%), limit {args.limit_pct}%")


if __name__ == "__main__":
    main()
