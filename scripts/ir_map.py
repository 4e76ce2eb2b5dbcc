#!/usr/bin/env python3
# IR drop map of one supply net

import argparse
import csv
import pathlib
import struct
import sys
import zlib

import numpy


def write_png(path, pixels):
    """Write an RGB array (rows, columns, 3) of uint8 as a PNG."""
    rows, columns, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def colour(values):
    """Blue for no drop through green and yellow to red for the largest."""
    stops = numpy.array([[0, 0, 128], [0, 128, 255], [0, 200, 0], [255, 220, 0], [220, 0, 0]], dtype=float)
    scaled = numpy.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(scaled).astype(int).clip(0, len(stops) - 2)
    fraction = (scaled - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser(description="draw the static drop of a net from the sign-off's voltage report")
    parser.add_argument("voltages", type=pathlib.Path, help="NET.voltage.csv of the sign-off's ir folder")
    parser.add_argument("--supply", type=float, required=True, help="the net's ideal voltage, 0 for ground")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop drawn in red")
    parser.add_argument("--pixels", type=int, default=600, help="width of the picture")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    # Worst drop in each pixel
    columns = args.pixels
    rows = max(1, round(columns * args.height / args.width))
    drop = numpy.full((rows, columns), numpy.nan)
    count = 0
    with args.voltages.open() as handle:
        for record in csv.DictReader(handle):
            x = float(record["X location"])
            y = float(record["Y location"])
            value = abs(float(record["Voltage"]) - args.supply) * 1000
            column = min(columns - 1, max(0, int(x / args.width * columns)))
            row = min(rows - 1, max(0, rows - 1 - int(y / args.height * rows)))
            if numpy.isnan(drop[row, column]) or value > drop[row, column]:
                drop[row, column] = value
            count += 1
    if count == 0:
        sys.exit(f"ir map: FAIL: no node in {args.voltages}")
    worst = numpy.nanmax(drop)
    print(f"ir map: {count} nodes, worst {worst:.2f} mV, red at {args.scale_mv} mV")

    # Colour, with pixels that hold no node left dark
    pixels = colour(numpy.nan_to_num(drop, nan=0.0) / args.scale_mv)
    pixels[numpy.isnan(drop)] = (24, 24, 24)
    write_png(args.out, pixels)
    print(f"ir map: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
