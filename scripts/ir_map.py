#!/usr/bin/env python3
"""Picture of a rail's static drop from sign-off's ir/NET.voltage.csv."""
import argparse
import csv
import struct
import zlib


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 90)), (0.7, (240, 220, 40)), (1.0, (200, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows, comment):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    chunks = [
        (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
        (b"tEXt", b"Comment\x00" + comment.encode()),
        (b"IDAT", zlib.compress(raw, 9)),
        (b"IEND", b""),
    ]
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            stream.write(struct.pack(">I", len(data)) + kind + data)
            stream.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("image")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage, 0 for a ground")
    parser.add_argument("--full-scale", type=float, required=True, help="drop in volts drawn red")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--step", type=float, default=1.0, help="um a pixel")
    parser.add_argument("--block", action="append", default=[], help="instance drawn as a 9 um square")
    parser.add_argument("--source", default="", help="run named in the picture's comment")
    args = parser.parse_args()

    columns = int(args.width / args.step) + 1
    lines = int(args.height / args.step) + 1
    drop = [[None] * columns for _ in range(lines)]
    worst = (0.0, "")
    count = 0
    with open(args.voltages) as stream:
        for row in csv.DictReader(stream):
            value = abs(float(row["Voltage"]) - args.supply)
            x = float(row["X location"])
            y = float(row["Y location"])
            reach = 4 if row["Instance"] in args.block else 0
            for dx in range(-reach, reach + 1):
                for dy in range(-reach, reach + 1):
                    column = int(x / args.step) + dx
                    line = lines - 1 - int(y / args.step) - dy
                    if 0 <= column < columns and 0 <= line < lines:
                        if drop[line][column] is None or value > drop[line][column]:
                            drop[line][column] = value
            if value > worst[0]:
                worst = (value, row["Instance"])
            count += 1
    if count == 0:
        raise SystemExit(f"no pins in {args.voltages}")

    # scale bar on the right, full scale at the top
    bar = 12
    rows = []
    for line in range(lines):
        pixels = []
        for column in range(columns):
            value = drop[line][column]
            pixels.extend((235, 235, 235) if value is None else colour(value / args.full_scale))
        pixels.extend((255, 255, 255) * 4)
        pixels.extend(colour(1.0 - line / (lines - 1)) * bar)
        rows.append(pixels)
    comment = f"Written by scripts/ir_map.py from {args.source or args.voltages}"
    write_png(args.image, columns + 4 + bar, lines, rows, comment)
    print(f"{args.image}: {count} pins, worst {worst[0] * 1000:.2f} mV at {worst[1]}, "
          f"full scale {args.full_scale * 1000:.1f} mV")


if __name__ == "__main__":
    main()
