#!/usr/bin/env python3
# ============================================================================
# ir_picture.py  Static drop map of both rails from sign-off
# ============================================================================
"""Usage:
    ir_picture.py IR_FOLDER PNG [--vdd VOLTS]

IR_FOLDER holds the sign-off ir check's VDD.voltage.csv and VSS.voltage.csv.
Each rail is drawn over the die, every pixel coloured by the worst drop of
the cell pins under it, from white (none) through yellow to red (the
largest drop of either rail), VDD on the left and VSS on the right.
"""

import argparse
import csv
import os
import struct
import sys
import zlib

WIDTH_PX = 600
GAP_PX = 20


def read_rail(path, nominal):
    if not os.path.exists(path):
        sys.exit(f"ir_picture: no {path}")
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = nominal - volts if nominal else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir_picture: {path} has no rows")
    return points


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    if fraction < 0.5:
        return (255, 255, int(255 * (1 - 2 * fraction)))
    return (255, int(255 * (2 - 2 * fraction)), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("png")
    parser.add_argument("--vdd", type=float, default=0.7)
    args = parser.parse_args()

    rails = {
        "VDD": read_rail(os.path.join(args.folder, "VDD.voltage.csv"), args.vdd),
        "VSS": read_rail(os.path.join(args.folder, "VSS.voltage.csv"), 0.0),
    }
    width_um = max(x for points in rails.values() for x, _, _ in points)
    height_um = max(y for points in rails.values() for _, y, _ in points)
    worst = max(drop for points in rails.values() for _, _, drop in points)
    scale = WIDTH_PX / width_um
    height_px = int(height_um * scale) + 1

    # worst drop per pixel
    panels = []
    for name in ("VDD", "VSS"):
        grid = [[None] * WIDTH_PX for _ in range(height_px)]
        for x, y, drop in rails[name]:
            column = min(WIDTH_PX - 1, int(x * scale))
            row = height_px - 1 - min(height_px - 1, int(y * scale))
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        panels.append(grid)
        rail_worst = max(drop for _, _, drop in rails[name])
        print(f"ir_picture: {name} worst drop {1000 * rail_worst:.2f} mV "
              f"({100 * rail_worst / args.vdd:.2f}% of {args.vdd} V), {len(rails[name])} pins")

    blank = (255, 255, 255)
    rows = []
    for index in range(height_px):
        row = []
        for panel_index, grid in enumerate(panels):
            if panel_index:
                row.extend([(120, 120, 120)] * GAP_PX)
            row.extend(blank if value is None else colour(value / worst) for value in grid[index])
        rows.append(row)

    width_total = 2 * WIDTH_PX + GAP_PX
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(args.png, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_total, height_px, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))
    print(f"ir_picture: red is {1000 * worst:.2f} mV; wrote {args.png}")


main()
