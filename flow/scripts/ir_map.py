#!/usr/bin/env python3
"""Map of static IR drop from sign-off's node voltages, as a PNG."""

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, nominal):
    drops = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = nominal - voltage if nominal > 0 else voltage
            drops.append((float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        sys.exit(f"ir_map: no node in {path}")
    return drops


# blue through green and yellow to red
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 160)), (0.33, (40, 170, 90)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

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
    parser.add_argument("voltages", help="RAIL.voltage.csv from sign-off's ir check")
    parser.add_argument("png")
    parser.add_argument("--nominal", type=float, required=True, help="rail voltage, 0 for ground")
    parser.add_argument("--full-scale-mv", type=float, required=True, help="drop shown in red")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--scale", type=int, default=4, help="pixels per bin")
    args = parser.parse_args()

    drops = read_drops(args.voltages, args.nominal)
    width_um = max(x for x, _, _ in drops)
    height_um = max(y for _, y, _ in drops)
    columns = int(width_um / args.bin_um) + 1
    lines = int(height_um / args.bin_um) + 1

    # worst drop in each bin
    worst = [[None] * columns for _ in range(lines)]
    for x, y, drop in drops:
        column = int(x / args.bin_um)
        line = int(y / args.bin_um)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop

    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            value = worst[line][column]
            rgb = (255, 255, 255) if value is None else colour(value * 1000.0 / args.full_scale_mv)
            row.extend(rgb * args.scale)
        rows.extend([row] * args.scale)
    write_png(args.png, columns * args.scale, lines * args.scale, rows)

    peak = max(drop for _, _, drop in drops)
    print(f"{args.png}: {len(drops)} nodes in {columns} x {lines} bins of {args.bin_um} um, "
          f"worst {peak * 1000:.2f} mV, red at {args.full_scale_mv} mV")


if __name__ == "__main__":
    main()
