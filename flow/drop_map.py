#!/usr/bin/env python3
# ============================================================================
# drop_map.py  Picture of the static drop from the sign-off command's solver
# ============================================================================
"""Draws the static drop of VDD and VSS as a PNG, from the voltage files that
the sign-off command's drop check writes (ir/VDD.voltage.csv and
ir/VSS.voltage.csv in its output folder). Each pixel is one square micron of
the die and shows the worst cell pin in it: VDD's drop below its supply on
the left, VSS's rise above 0 V on the right, both on one scale from 0 (dark
blue) through 1% (green) to the block's 2% share (red) of the supply.
Pixels without a cell pin are grey, and a white line marks the 1% contour's
pixels. The picture needs no library beyond Python's own.

    python3 flow/drop_map.py OUT_FOLDER/ir doc/drop.png [--supply 0.7]
"""

import argparse
import csv
import struct
import sys
import zlib


def read_voltages(path):
    """Returns a list of (x, y, volts) for each cell pin of a voltage file."""
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise SystemExit(f"drop_map: no pin in {path}")
    return points


def colour(fraction):
    """Maps 0..1 of the scale to a colour from dark blue through green to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 30, 120)), (0.25, (0, 120, 220)), (0.5, (40, 180, 60)),
             (0.75, (240, 200, 0)), (1.0, (220, 20, 20))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, comment):
    """Writes rows of (r, g, b) tuples as an 8-bit RGB PNG with a comment."""
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1", "replace")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def panel(points, supply, ground, size, scale):
    """Grid of worst drop per square micron, as a fraction of the supply."""
    grid = [[None] * size for _ in range(size)]
    for x, y, volts in points:
        drop = (volts if ground else supply - volts) / supply
        i, j = int(x), int(y)
        if 0 <= i < size and 0 <= j < size:
            if grid[j][i] is None or drop > grid[j][i]:
                grid[j][i] = drop
    rows = []
    for j in reversed(range(size)):
        row = []
        for i in range(size):
            value = grid[j][i]
            if value is None:
                row.append((150, 150, 150))
                continue
            # White where the pixel is at 1% and a neighbour below it.
            edge = value >= 0.01 and any(
                0 <= j + dj < size and 0 <= i + di < size and grid[j + dj][i + di] is not None
                and grid[j + dj][i + di] < 0.01
                for di, dj in ((1, 0), (-1, 0), (0, 1), (0, -1)))
            row.append((255, 255, 255) if edge else colour(value / scale))
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("ir_folder", help="the ir folder of a sign-off run")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage of the drop check (V)")
    parser.add_argument("--size", type=int, default=194, help="die size in microns, rounded up")
    parser.add_argument("--zoom", type=int, default=2, help="pixels a micron")
    parser.add_argument("--label", default=None, help="run named in the picture's comment (default: the folder)")
    args = parser.parse_args()

    scale = 0.02
    panels = []
    for net, ground in (("VDD", False), ("VSS", True)):
        points = read_voltages(f"{args.ir_folder}/{net}.voltage.csv")
        worst = max((v if ground else args.supply - v) for _, _, v in points) / args.supply
        print(f"drop_map: {net} worst {100 * worst:.3f}% of {args.supply} V over {len(points)} pins")
        panels.append(panel(points, args.supply, ground, args.size, scale))

    gap = [(255, 255, 255)] * 8
    image = []
    for left, right in zip(*panels):
        row = left + gap + right
        zoomed = [p for p in row for _ in range(args.zoom)]
        image.extend([zoomed] * args.zoom)
    comment = (f"Generated by flow/drop_map.py from {args.label or args.ir_folder}: VDD drop (left) and VSS rise "
               f"(right) of {args.supply} V, 0 to 2% scale, 1% contour in white")
    write_png(args.png, image, comment)
    print(f"drop_map: wrote {args.png}, {len(image[0])} x {len(image)} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
