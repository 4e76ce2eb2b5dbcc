#!/usr/bin/env python3
# Routing congestion map at global route

import argparse
import re
import sys

import numpy

import layout_draw
from ir_map import colour

OVERFLOW = (255, 40, 40)

# Guides span more GCells than the wires that follow them, so the scale goes past the tracks
FULL_SCALE = 1.5
MACRO_EDGE = (200, 200, 210)


def read_guides(path):
    """Rectangles (x0, y0, x1, y1) of the route guides, by layer."""
    guides = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5:
            guides.setdefault(words[4], []).append([int(word) for word in words[:4]])
    return {layer: numpy.array(rects) for layer, rects in guides.items()}


def read_overflows(path):
    """Overflowed GCells of the congestion report: direction, capacity, usage and box in microns."""
    overflows = []
    entry = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("srcs:"):
            continue
        if text.startswith("violation type:"):
            entry = {"direction": text.split(":")[1].split()[0]}
            continue
        match = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", text)
        if match:
            entry["capacity"], entry["usage"], entry["overflow"] = (int(value) for value in match.groups())
            continue
        match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
        if match and "capacity" in entry:
            entry["box"] = tuple(float(value) for value in match.groups())
            overflows.append(entry)
            entry = {}
            continue
        sys.exit(f"congestion_map: {path}:{number}: line not understood: {text}")
    if entry:
        sys.exit(f"congestion_map: {path}: last entry incomplete")
    return overflows


def obstruction_box(rect, size, orient):
    """An obstruction of a macro in the macro's placed orientation."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "FS":
        return x0, height - y1, x1, height - y0
    if orient == "FN":
        return width - x1, y0, width - x0, y1
    if orient == "S":
        return width - x1, height - y1, width - x0, height - y0
    if orient == "N":
        return rect
    return 0.0, 0.0, width, height


def main():
    parser = argparse.ArgumentParser(description="draw GCell usage from the route guides and the overflowed GCells")
    parser.add_argument("level", choices=["head", "engine"])
    parser.add_argument("--guide", required=True, help="route guides written by global route")
    parser.add_argument("--report", required=True, help="congestion report of global route")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, for the die and the macros")
    parser.add_argument("--lef", action="append", default=[], help="technology and macro LEF, repeated")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--run", default="", help="run that made the layout, for the caption")
    arguments = parser.parse_args()

    commit = layout_draw.git_commit()
    print(f"congestion_map: {arguments.level} from {arguments.guide}, checkout {commit}")
    macros, layers = layout_draw.read_lef(arguments.lef)
    design = layout_draw.read_def(arguments.def_file)
    units = design["units"]
    die = design["die"]
    guides = read_guides(arguments.guide)
    overflows = read_overflows(arguments.report)
    if not guides:
        sys.exit(f"congestion_map: no guides in {arguments.guide}")

    # GCell grid, the most common guide width
    widths = numpy.concatenate([rects[:, 2] - rects[:, 0] for rects in guides.values()])
    gcell = int(numpy.bincount(widths[widths > 0]).argmax())
    columns = -(-(die[2] - die[0]) // gcell)
    rows = -(-(die[3] - die[1]) // gcell)
    routing = sorted((layer for layer in guides if layer in layers and layers[layer]["type"] == "ROUTING"
                      and layer != "M1"), key=lambda name: int(name[1:]))
    print(f"congestion_map: GCell {gcell / units:.2f} um, {columns} x {rows}, layers {' '.join(routing)}, "
          f"{len(overflows)} overflowed GCells in the report")

    # Nets per GCell and layer, one count for each guide over the GCell
    demand = {}
    for layer in routing:
        rects = guides[layer]
        delta = numpy.zeros((rows + 1, columns + 1), dtype=numpy.int32)
        first_column = (rects[:, 0] - die[0]) // gcell
        last_column = numpy.maximum(first_column, (rects[:, 2] - die[0] - 1) // gcell) + 1
        first_row = (rects[:, 1] - die[1]) // gcell
        last_row = numpy.maximum(first_row, (rects[:, 3] - die[1] - 1) // gcell) + 1
        numpy.add.at(delta, (first_row, first_column), 1)
        numpy.add.at(delta, (first_row, last_column), -1)
        numpy.add.at(delta, (last_row, first_column), -1)
        numpy.add.at(delta, (last_row, last_column), 1)
        demand[layer] = delta.cumsum(axis=0).cumsum(axis=1)[:rows, :columns]

    # Tracks per GCell and layer, none where a macro obstructs the layer
    capacity = {layer: numpy.full((rows, columns), gcell / units / layers[layer]["pitch"]) for layer in routing}
    blocks = []
    for name, master, x, y, orient in design["components"]:
        macro = macros.get(master)
        if not macro or macro["class"] != "BLOCK":
            continue
        blocks.append((x, y, x + macro["size"][0] * units, y + macro["size"][1] * units))
        for layer, rects in macro["obs"].items():
            if layer not in capacity:
                continue
            for rect in rects:
                x0, y0, x1, y1 = obstruction_box(rect, macro["size"], orient)
                left = int((x + x0 * units - die[0]) // gcell)
                right = int(-(-(x + x1 * units - die[0]) // gcell))
                bottom = int((y + y0 * units - die[1]) // gcell)
                top = int(-(-(y + y1 * units - die[1]) // gcell))
                capacity[layer][max(bottom, 0):top, max(left, 0):right] = 0

    # Usage of each direction, the fuller one drawn
    usage = {}
    table = []
    for direction in ("HORIZONTAL", "VERTICAL"):
        names = [layer for layer in routing if layers[layer]["direction"] == direction]
        used = sum(demand[layer] for layer in names)
        tracks = sum(capacity[layer] for layer in names)
        usage[direction] = numpy.where(tracks > 0, used / numpy.maximum(tracks, 1e-9), numpy.where(used > 0, 2.0, 0))
    for layer in routing:
        total = capacity[layer].sum()
        table.append((layer, layers[layer]["direction"][0], 100.0 * demand[layer].sum() / total if total else 0.0))
    fuller = numpy.maximum(usage["HORIZONTAL"], usage["VERTICAL"])
    print("congestion_map: guide usage by layer " + ", ".join(f"{layer} {share:.1f}%" for layer, _, share in table))
    print(f"congestion_map: GCells at or above 100% of the tracks by guides: {(fuller >= 1.0).sum()}")

    # Map of the die, one GCell sampled at each pixel
    engine = arguments.level == "engine"
    legend_size = 0 if engine else 280
    canvas = layout_draw.Canvas(die, arguments.width, legend_size)
    column_of = ((numpy.arange(canvas.die_width) + 0.5) / canvas.scale // gcell).astype(int).clip(0, columns - 1)
    row_of = ((canvas.die_height - numpy.arange(canvas.die_height) - 0.5) / canvas.scale // gcell).astype(int)
    row_of = row_of.clip(0, rows - 1)
    sampled = fuller[row_of][:, column_of]
    picture = colour(sampled / FULL_SCALE).astype(float)
    empty = sampled <= 0
    picture[empty] = layout_draw.CORE
    canvas.pixels[:canvas.die_height, :canvas.die_width] = picture.astype(numpy.uint8)
    for box in blocks:
        canvas.outline_box(box, MACRO_EDGE, 1)

    # Overflowed GCells of the report, enlarged to be seen
    for entry in overflows:
        x0, y0, x1, y1 = (value * units for value in entry["box"])
        canvas.outline_box(((x0 + x1) / 2 - 2.5 / canvas.scale, (y0 + y1) / 2 - 2.5 / canvas.scale,
                            (x0 + x1) / 2 + 2.5 / canvas.scale, (y0 + y1) / 2 + 2.5 / canvas.scale),
                           (255, 255, 255), 1)
        canvas.marker((x0 + x1) / 2, (y0 + y1) / 2, OVERFLOW, 1)

    # Legend and caption
    level = "mla_engine" if engine else "mla_head"
    run = arguments.run or "commit " + commit
    horizontal = sum(1 for entry in overflows if entry["direction"] == "Horizontal")
    lines = [f"{level} routing congestion at global route. Layout of {run}.",
             f"Colour: nets per GCell ({gcell / units:.2f} um) in the route guides over the tracks of its "
             "layers, in the fuller direction. Macro obstructions take their layers' tracks away, grid "
             "straps do not. A guide spans more GCells than its wire, so this over-counts.",
             f"Red squares in white frames: the {len(overflows)} overflowed GCells of the congestion report "
             f"({horizontal} horizontal, {len(overflows) - horizontal} vertical), which lists no other GCell.",
             "Guides over tracks by layer: " + ", ".join(f"{layer} {share:.0f}%" for layer, _, share in table) + "."]
    if engine:
        wrapped = [part for line in lines[1:] for part in wrap(line, 128)]
        legend = layout_draw.Panel(24 + 15 * len(wrapped) + 40, arguments.width)
        row = legend.text(8, 8, lines[0], layout_draw.TEXT, 2)
        for line in wrapped:
            row = legend.text(row, 8, line, layout_draw.TEXT, 1)
        scale_bar(legend, row + 4, 8)
        pixels = numpy.concatenate([canvas.pixels, legend.pixels])
    else:
        row, column = canvas.legend_origin
        row = canvas.text(row, column, f"{level} congestion", layout_draw.TEXT, 2)
        for line in lines[1:]:
            for part in wrap(line, 29):
                row = canvas.text(row, column, part, layout_draw.TEXT, 1)
            row += 4
        for part in wrap(f"At global route. Layout of {run}.", 29):
            row = canvas.text(row, column, part, layout_draw.TEXT, 1)
        scale_bar(canvas, row + 6, column)
        pixels = canvas.pixels
    layout_draw.write_png(arguments.out, pixels)
    print(f"congestion_map: wrote {arguments.out}, {pixels.shape[1]} x {pixels.shape[0]} pixels")


def scale_bar(panel, row, column):
    """Colour scale of guides over tracks."""
    values = numpy.linspace(0, 1, 240)
    panel.pixels[row:row + 12, column:column + 240] = colour(values)[None, :, :]
    panel.text(row + 15, column, "0%", layout_draw.TEXT, 1)
    panel.text(row + 15, column + 142, "100%", layout_draw.TEXT, 1)
    panel.text(row + 15, column + 200, f"{FULL_SCALE:.0%}", layout_draw.TEXT, 1)


def wrap(text, width):
    """Split a caption into lines of at most width characters."""
    lines = [""]
    for word in text.split():
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


if __name__ == "__main__":
    main()
