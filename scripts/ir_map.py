#!/usr/bin/env python3
# IR drop map of one supply net

import argparse
import csv
import json
import pathlib
import struct
import sys
import zlib

import numpy

# Glyphs of ASCII 32 to 126, five columns by eight rows, each row a base-32
# digit whose bit 4 is the left column
GLYPHS = (
    "00000000 44444040 aaa00000 aavavaa0 4fke5u40 op248j30 8kk8lid0 66480000 "
    "24888420 84222480 4level40 044v4400 00006648 000v0000 00000660 01248g00 "
    "ehjlphe0 4c4444e0 eh1eggv0 v1261he0 26aiv220 vgu11he0 78guhhe0 v11248g0 "
    "ehhehhe0 ehhf12s0 00404000 00404480 12484210 00v0v000 84212480 eh164040 "
    "ehlnmgf0 4ahhvhh0 uhhuhhu0 ehggghe0 uhhhhhu0 vgguggv0 vgguggg0 fhggjhf0 "
    "hhhvhhh0 e44444e0 72222ic0 hikokih0 ggggggv0 hrlllhh0 hhpljhh0 ehhhhhe0 "
    "uhhuggg0 ehhhlid0 uhhukih0 ehge1he0 vl444440 hhhhhhe0 hhhhha40 hhhllla0 "
    "hha4ahh0 hha44440 v12e8gv0 f88888f0 0g842100 f11111f0 4ah00000 000000v0 "
    "cc420000 00c2eif0 ggmphpm0 00ehghe0 11djhjd0 00ehvge0 254e4440 00ejjd1e "
    "ggmphhh0 40c444e0 20222ic0 ggikoki0 c44444e0 00qllll0 00mphhh0 00ehhhe0 "
    "00mppmgg 00djjd11 00mpggg0 00fge1u0 44v44520 00hhhjd0 00hhha40 00hhlla0 "
    "00ha4ah0 00hhf1he 00v248v0 24484420 44404440 84424480 8l200000"
).split()

BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
EMPTY = (224, 224, 224)


def glyph(character):
    """Rows of one character as an 8 x 5 array of booleans."""
    code = ord(character) - 32
    rows = GLYPHS[code] if 0 <= code < len(GLYPHS) else GLYPHS[ord("?") - 32]
    values = [int(digit, 32) for digit in rows]
    return numpy.array([[(value >> (4 - column)) & 1 for column in range(5)] for value in values], dtype=bool)


def draw_text(pixels, x, y, text, scale=2, colour=INK):
    """Write text with its top left corner at (x, y)."""
    for character in text:
        mask = numpy.kron(glyph(character), numpy.ones((scale, scale), dtype=bool))
        rows, columns = mask.shape
        area = pixels[y:y + rows, x:x + columns]
        area[mask[:area.shape[0], :area.shape[1]]] = colour
        x += 6 * scale
    return x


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


def read_nodes(source, skip):
    """Drops in mV of a voltage report given as FILE@SUPPLY, with each node's name."""
    path, _, supply = source.rpartition("@")
    if not path:
        sys.exit(f"ir map: FAIL: {source} names no supply (FILE@VOLTS)")
    nodes = []
    with open(path) as handle:
        for record in csv.DictReader(handle):
            instance = record.get("Instance", "")
            if skip and instance.startswith(tuple(skip)):
                continue
            name = instance or {"pin": "head feed via"}.get(record["Layer"], record["Layer"])
            drop = abs(float(record["Voltage"]) - float(supply)) * 1000
            nodes.append((float(record["X location"]), float(record["Y location"]), drop, name))
    print(f"ir map: {len(nodes)} nodes from {path}")
    return nodes


def main():
    parser = argparse.ArgumentParser(description="draw the static drop of a net from voltage reports")
    parser.add_argument("sources", nargs="+", help="voltage reports as FILE@VOLTS, the net's ideal voltage (0 for ground)")
    parser.add_argument("--skip", nargs="*", default=[], help="instance name prefixes to leave out")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop drawn in red")
    parser.add_argument("--volts", type=float, default=0.63, help="supply for the percentages")
    parser.add_argument("--pixels", type=int, default=300, help="bins across the die")
    parser.add_argument("--zoom", type=int, default=2, help="picture pixels per bin")
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", type=pathlib.Path, help="the sign-off report whose window and power are drawn")
    parser.add_argument("--window", default="virus", help="window of the workload run, by its FIGURE name")
    parser.add_argument("--run", default="workload", help="bench run that the window belongs to")
    parser.add_argument("--window-ns", nargs=2, type=float, metavar=("START", "END"),
                        help="bounds of the window, for a run whose figures the report lacks")
    parser.add_argument("--line", action="append", default=[], help="a further line of text under the title")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    # Worst drop in each bin
    nodes = []
    for source in args.sources:
        nodes += read_nodes(source, args.skip)
    if not nodes:
        sys.exit("ir map: FAIL: no node in the reports")
    columns = args.pixels
    rows = max(1, round(columns * args.height / args.width))
    drop = numpy.full((rows, columns), numpy.nan)
    for x, y, value, _ in nodes:
        column = min(columns - 1, max(0, int(x / args.width * columns)))
        row = min(rows - 1, max(0, rows - 1 - int(y / args.height * rows)))
        if numpy.isnan(drop[row, column]) or value > drop[row, column]:
            drop[row, column] = value
    worst_x, worst_y, worst, worst_name = max(nodes, key=lambda node: node[2])
    worst_pct = 100 * worst / 1000 / args.volts
    print(f"ir map: {len(nodes)} nodes, worst {worst:.2f} mV ({worst_pct:.3f}%) at {worst_name} "
          f"({worst_x:.3f}, {worst_y:.3f}), red at {args.scale_mv} mV")

    # Name the window and the power from the sign-off report
    lines = [args.title]
    if args.report:
        if not args.report.is_file():
            sys.exit(f"ir map: FAIL: no report {args.report}")
        figures = json.loads(args.report.read_text())["figures"]
        names = ["power_mw"]
        if not args.window_ns:
            names += [f"bench_{args.window}_start_ns", f"bench_{args.window}_end_ns"]
        missing = [name for name in names if name not in figures]
        if missing:
            sys.exit(f"ir map: FAIL: {args.report} lacks {', '.join(missing)}")
        power = figures["power_mw"]
        start, end = args.window_ns or (figures[name] for name in names[1:])
        lines.append(f"window: {args.window} of the {args.run} run, {start:.3f} to {end:.3f} ns, drawn at {power:.2f} mW")
    lines += args.line

    # Lay out text, map and colour bar
    columns *= args.zoom
    rows *= args.zoom
    margin = 12
    line_height = 20
    lines.append(f"worst {worst:.2f} mV ({worst_pct:.3f}% of {args.volts} V) at {worst_name} ({worst_x:.3f}, {worst_y:.3f}) um")
    text_width = max(len(line) for line in lines) * 12
    top = margin + line_height * len(lines) + margin
    bar_x = margin + columns + 24
    label_x = bar_x + 30
    width = max(margin + text_width + margin, label_x + 17 * 12 + margin)
    map_height = max(rows, 220)
    height = top + map_height + 3 * margin
    pixels = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)
    for number, line in enumerate(lines):
        draw_text(pixels, margin, margin + line_height * number, line)

    # Draw the map, with bins that hold no node left grey
    area = colour(numpy.nan_to_num(drop, nan=0.0) / args.scale_mv)
    area[numpy.isnan(drop)] = EMPTY
    area = area.repeat(args.zoom, axis=0).repeat(args.zoom, axis=1)
    pixels[top:top + rows, margin:margin + columns] = area
    pixels[top - 1, margin - 1:margin + columns + 1] = INK
    pixels[top + rows, margin - 1:margin + columns + 1] = INK
    pixels[top - 1:top + rows + 1, margin - 1] = INK
    pixels[top - 1:top + rows + 1, margin + columns] = INK

    # Mark the worst node with a ring
    centre_column = margin + min(columns - 1, max(0, int(worst_x / args.width * columns)))
    centre_row = top + min(rows - 1, max(0, rows - 1 - int(worst_y / args.height * rows)))
    grid_rows, grid_columns = numpy.ogrid[:height, :width]
    distance = numpy.hypot(grid_rows - centre_row, grid_columns - centre_column)
    pixels[(distance >= 7) & (distance < 10)] = INK
    pixels[(distance >= 10) & (distance < 12)] = BACKGROUND
    label = "worst"
    label_column = centre_column + 14 if centre_column + 14 + len(label) * 12 < margin + columns else centre_column - 14 - len(label) * 12
    label_row = min(max(top, centre_row - 8), top + rows - 16)
    pixels[label_row - 2:label_row + 18, label_column - 2:label_column + len(label) * 12 + 1] = BACKGROUND
    draw_text(pixels, label_column, label_row, label)

    # Draw the colour bar, labelled in mV and in percent of the supply
    levels = numpy.linspace(1.0, 0.0, map_height)[:, None].repeat(20, axis=1)
    pixels[top:top + map_height, bar_x:bar_x + 20] = colour(levels)
    for tick in range(5):
        fraction = tick / 4
        row = top + round((1 - fraction) * (map_height - 1))
        pixels[row, bar_x + 20:bar_x + 26] = INK
        value = fraction * args.scale_mv
        text = f"{value:.2f} mV {100 * value / 1000 / args.volts:.2f}%"
        draw_text(pixels, label_x, min(max(top, row - 7), top + map_height - 16), text)

    write_png(args.out, pixels)
    print(f"ir map: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
