#!/usr/bin/env python3
# Static drop map of a supply net

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, supply):
    drops = []
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            drop = supply - volts if supply > 0 else volts
            drops.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        sys.exit(f"ir_map: no nodes in {path}")
    return drops


def colour(fraction):
    # Run from dark blue through green and yellow to red
    stops = [(0.0, (20, 30, 90)), (0.35, (40, 150, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for rgb in row for channel in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Tile map and worst tiles of a PSM voltage file")
    parser.add_argument("voltages", help="voltage file of analyze_power_grid -voltage_file")
    parser.add_argument("--supply", type=float, default=0.7, help="net voltage in V, 0 for a ground net")
    parser.add_argument("--nominal", type=float, default=0.0, help="voltage that percentages refer to, default the supply or 0.7 V")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), default=(446.688, 235.170))
    parser.add_argument("--tile", type=float, default=5.4, help="tile edge in um")
    parser.add_argument("--scale-mv", type=float, default=0.0, help="drop at full red, default the worst")
    parser.add_argument("--pixels", type=int, default=3, help="pixels per tile")
    parser.add_argument("--worst", type=int, default=10, help="tiles listed")
    parser.add_argument("--png", help="map to write")
    args = parser.parse_args()

    drops = read_drops(args.voltages, args.supply)
    nominal = args.nominal or args.supply or 0.7
    columns = int(args.die[0] / args.tile) + 1
    rows = int(args.die[1] / args.tile) + 1
    tiles = {}
    for name, x, y, drop in drops:
        key = (min(int(x / args.tile), columns - 1), min(int(y / args.tile), rows - 1))
        if key not in tiles or drop > tiles[key][0]:
            tiles[key] = (drop, name)
    worst = max(drop for _, _, _, drop in drops)
    print(f"ir_map: {len(drops)} nodes in {len(tiles)} tiles of {args.tile} um, worst {worst * 1e3:.2f} mV")

    # List the worst tiles
    print(f"{'x um':>8} {'y um':>8} {'mV':>6} {'%':>6}  worst node")
    ranked = sorted(tiles.items(), key=lambda item: -item[1][0])[:args.worst]
    for (column, row), (drop, name) in ranked:
        print(f"{column * args.tile:8.1f} {row * args.tile:8.1f} {drop * 1e3:6.2f} {drop / nominal * 100:6.3f}  {name}")

    # Draw the map, north up, tiles without nodes in grey
    if args.png:
        scale = args.scale_mv / 1e3 if args.scale_mv > 0 else worst
        pixels = []
        for row in reversed(range(rows)):
            line = []
            for column in range(columns):
                rgb = colour(tiles[(column, row)][0] / scale) if (column, row) in tiles else (90, 90, 90)
                line.extend([rgb] * args.pixels)
            pixels.extend([line] * args.pixels)
        write_png(args.png, columns * args.pixels, rows * args.pixels, pixels)
        print(f"ir_map: {args.png}, full red at {scale * 1e3:.2f} mV")


if __name__ == "__main__":
    main()
