#!/usr/bin/env python3
# Layout picture by unit

import argparse
import re
import sys

import numpy

import layout_draw

# Units of each level by instance name prefix, in drawing order
UNITS = {
    "engine": [
        ("u_input", "u_input, input port", (70, 140, 255)),
        ("u_output", "u_output, output FIFO", (60, 200, 220)),
        ("u_sched", "u_sched, scheduler", (170, 120, 255)),
        ("u_ahb", "u_ahb, AHB-Lite port", (255, 130, 200)),
        ("u_bridge", "u_bridge, register bridge", (200, 90, 150)),
        ("u_bist", "u_bist, memory BIST", (150, 200, 80)),
        ("u_reset", "u_reset, reset control", (170, 170, 170)),
        ("u_column_0", "u_column_0, spine stage 0", (255, 70, 50)),
        ("u_column_1", "u_column_1, spine stage 1", (255, 150, 30)),
        ("u_column_2", "u_column_2, spine stage 2", (255, 225, 40)),
        ("u_column_3", "u_column_3, spine stage 3", (110, 230, 90)),
        ("u_head_", "tie cells at head pins", (130, 110, 90)),
        ("scan_lockup_", "scan_lockup_*, lockup latches", (255, 0, 255)),
        ("clkbuf_", "clkbuf_*, clock buffers", (255, 255, 255)),
        ("clktrunk_", "clktrunk_*, head clock trunk", (0, 200, 200)),
    ],
    "head": [
        ("u_mem", "u_mem, memory wrappers", (120, 120, 200)),
        ("u_ctrl", "u_ctrl, tile control", (200, 200, 200)),
        ("u_expand", "u_expand, expansion feed", (70, 140, 255)),
        ("u_lanes", "u_lanes, lane array", (255, 70, 50)),
        ("u_requant", "u_requant, requantizer", (60, 200, 220)),
        ("u_attend", "u_attend, attend sequencer", (170, 120, 255)),
        ("u_score", "u_score, score and row max", (255, 150, 30)),
        ("u_softmax", "u_softmax, softmax", (255, 225, 40)),
        ("u_flush", "u_flush, PV flush, row sums", (255, 130, 200)),
        ("u_acc", "u_acc, output accumulator", (110, 230, 90)),
        ("u_drain", "u_drain, output drain", (150, 200, 80)),
        ("clkbuf_", "clkbuf_*, clock buffers", (255, 255, 255)),
    ],
}
UNASSIGNED = ("", "not reached from a unit", (95, 95, 105))
PHYSICAL = re.compile(r"^(FILLER|TAP_|PHY_|DECAP|FILL)")
MACRO_FILL = (52, 52, 64)
MACRO_EDGE = (200, 200, 210)
TRUNK = (0, 255, 255)

# Nets wider than this carry resets, enables or test controls, which tie every unit together
FANOUT_LIMIT = 40


def assign_units(names, masters, macros, nets, units):
    """Unit index of each component, by name, else from the units of the cells it shares nets with."""
    index = {name: number for number, name in enumerate(names)}
    labels = numpy.full(len(names), -1, dtype=int)
    for number, name in enumerate(names):
        for unit, (prefix, _, _) in enumerate(units):
            if name.startswith(prefix):
                labels[number] = unit
                break
    blocks = numpy.array([macros.get(master, {}).get("class") == "BLOCK" for master in masters], dtype=bool)
    physical = numpy.array([bool(PHYSICAL.match(name)) for name in names], dtype=bool)
    labels[blocks | physical] = -2

    # Pins of the signal nets between cells
    pin_net = []
    pin_cell = []
    for number, (connections, clock) in enumerate(nets.values()):
        cells = [index[instance] for instance, _ in connections if instance in index]
        if clock or len(cells) > FANOUT_LIMIT:
            continue
        pin_net.extend([number] * len(cells))
        pin_cell.extend(cells)
    pin_net = numpy.array(pin_net, dtype=int)
    pin_cell = numpy.array(pin_cell, dtype=int)

    # Spread the units one net at a time until no cell changes
    count = len(units)
    for _ in range(200):
        known = labels[pin_cell] >= 0
        votes = numpy.zeros((len(nets), count), dtype=numpy.int32)
        numpy.add.at(votes, (pin_net[known], labels[pin_cell][known]), 1)
        open_pins = labels[pin_cell] == -1
        cell_votes = numpy.zeros((len(names), count), dtype=numpy.int32)
        numpy.add.at(cell_votes, pin_cell[open_pins], votes[pin_net[open_pins]])
        reached = (labels == -1) & (cell_votes.sum(axis=1) > 0)
        if not reached.any():
            break
        labels[reached] = cell_votes[reached].argmax(axis=1)
    return labels


def clock_trees(design, sinks_prefix, sink_pins):
    """Clock nets from the clk port to the sinks that match (the trunk), and the other clock nets."""
    driven = {}
    for name, (connections, clock) in design["nets"].items():
        for instance, pin in connections:
            driven.setdefault(instance, []).append((name, pin))

    # Walk from the port through the clock buffers
    parent = {"clk": None}
    order = ["clk"]
    for net in order:
        for instance, pin in design["nets"][net][0]:
            if not instance.startswith(("clkbuf_", "clktrunk_")):
                continue
            for name, out_pin in driven.get(instance, []):
                if name not in parent and out_pin not in ("A", "CLK"):
                    parent[name] = net
                    order.append(name)
    trunk = set()
    for net in order:
        if any(instance.startswith(sinks_prefix) and pin in sink_pins for instance, pin in design["nets"][net][0]):
            while net is not None and net not in trunk:
                trunk.add(net)
                net = parent[net]
    clocks = {name for name, (_, clock) in design["nets"].items() if clock}
    return trunk, (clocks | set(order)) - trunk


def main():
    parser = argparse.ArgumentParser(description="draw a placed or routed level with its cells coloured by unit")
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, repeated")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--stage", default="placed", help="stage named in the caption, placed or routed")
    parser.add_argument("--run", default="", help="run that made the layout, for the caption")
    arguments = parser.parse_args()

    commit = layout_draw.git_commit()
    print(f"layout_picture: {arguments.level} {arguments.stage} from {arguments.def_file}, checkout {commit}")
    units = UNITS[arguments.level]
    macros, _ = layout_draw.read_lef(arguments.lef)
    routed = arguments.stage == "routed"
    design = layout_draw.read_def(arguments.def_file,
                                  routed=(lambda name, connections, clock: clock or name == "clk") if routed else None)
    names, masters, boxes = layout_draw.component_boxes(design, macros)
    missing = sorted({master for master in masters if master not in macros})
    if missing:
        sys.exit(f"layout_picture: no LEF for {', '.join(missing[:5])}")
    print(f"layout_picture: read {len(names)} components and {len(design['nets'])} nets")

    # Units of the cells
    labels = assign_units(names, masters, macros, design["nets"], units)
    named = sum(1 for number, name in enumerate(names) if labels[number] >= 0
                and name.startswith(units[labels[number]][0]))
    print(f"layout_picture: {(labels != -2).sum()} cells, {named} named by unit, "
          f"{(labels == -1).sum()} not reached from a unit")

    # Trunk of the clock, which the routed level has
    engine = arguments.level == "engine"
    trunk, rest = clock_trees(design, "u_head_" if engine else "clkbuf_leaf_", ("clk", "A"))
    if routed:
        print(f"layout_picture: clock trunk of {len(trunk)} nets, {len(rest)} other clock nets not drawn")
    wires = [segment for net in sorted(trunk) for segment in design["wires"].get(net, [])] if routed else []
    palette = [colour for _, _, colour in units] + [UNASSIGNED[2]]
    drawing = {"boxes": boxes, "labels": labels, "names": names, "units": units, "palette": palette,
               "blocks": [number for number, master in enumerate(masters) if macros[master]["class"] == "BLOCK"],
               "wires": wires, "port": design["pins"].get("clk"), "engine": engine}

    # Caption and legend entries
    level = "mla_engine" if engine else "mla_head"
    stage = "routed, final DEF" if routed else "placed, DEF after detailed placement"
    run = arguments.run or "commit " + commit
    notes = ["Cells coloured by unit (instance name); unnamed cells take the unit they share most nets with.",
             "Grey outlines: " + ("the eight hardened heads" if engine else "the twelve SRAMs") +
             ". Power grid not drawn."]
    if routed:
        notes.append("Cyan: clock trunk from the clk port (square) to " +
                     ("the eight head clk pins." if engine else "the leaf clock buffers."))
    else:
        notes.append("Cyan square: the clk port. The clock tree is built after placement.")
    entries = [(colour, text) for _, text, colour in units] + [(UNASSIGNED[2], UNASSIGNED[1])]

    if engine:
        # Whole die, then the spine at twice the scale in two halves, then the legend
        whole = layout_draw.Canvas(design["die"], arguments.width)
        draw(whole, drawing, names_on_macros=True)
        parts = [whole.pixels]
        spine = spine_band(boxes, labels, design["die"])
        middle = (design["die"][0] + design["die"][2]) / 2
        for side, (x0, x1) in (("west", (design["die"][0], middle)), ("east", (middle, design["die"][2]))):
            strip = layout_draw.Panel(20, arguments.width)
            strip.text(4, 8, f"Spine, {side} half, twice the scale (y {spine[1] / 1000:.0f} to "
                       f"{spine[3] / 1000:.0f} um)", layout_draw.TEXT, 1)
            part = layout_draw.Canvas((x0, spine[1], x1, spine[3]), arguments.width)
            draw(part, drawing, names_on_macros=False)
            parts += [strip.pixels, part.pixels]
        columns = 4
        per_column = (len(entries) + columns - 1) // columns
        legend = layout_draw.Panel(16 + 18 + 15 * len(notes) + 15 * per_column + 10, arguments.width)
        row = legend.text(8, 8, f"{level} {stage}. Layout of {run}.", layout_draw.TEXT, 2)
        for note in notes:
            row = legend.text(row, 8, note, layout_draw.TEXT, 1)
        for number, (colour, text) in enumerate(entries):
            x = 8 + (number // per_column) * (arguments.width // columns)
            y = row + 2 + (number % per_column) * 15
            legend.swatch(y, x, colour)
            legend.text(y - 1, x + 16, text, layout_draw.TEXT, 1)
        pixels = numpy.concatenate(parts + [legend.pixels])
    else:
        # Die with the legend to its right
        canvas = layout_draw.Canvas(design["die"], arguments.width, 280)
        draw(canvas, drawing, names_on_macros=True)
        row, column = canvas.legend_origin
        row = canvas.text(row, column, f"{level} {'routed' if routed else 'placed'}", layout_draw.TEXT, 2)
        for line in wrap(f"{stage}. Layout of {run}.", 29):
            row = canvas.text(row, column, line, layout_draw.TEXT, 1)
        row += 6
        for colour, text in entries:
            canvas.swatch(row + 1, column, colour)
            row = canvas.text(row, column + 16, text, layout_draw.TEXT, 1) + 1
        row += 6
        for note in notes:
            for line in wrap(note, 29):
                row = canvas.text(row, column, line, layout_draw.TEXT, 1)
        pixels = canvas.pixels
    layout_draw.write_png(arguments.out, pixels)
    print(f"layout_picture: wrote {arguments.out}, {pixels.shape[1]} x {pixels.shape[0]} pixels")


def draw(canvas, drawing, names_on_macros):
    """Cells by unit, macros, clock trunk and clk port on a canvas."""
    boxes = drawing["boxes"]
    labels = drawing["labels"]
    units = drawing["units"]
    engine = drawing["engine"]

    # Cells by unit, with the unreached ones grey
    cells = labels != -2
    drawn = labels.copy()
    drawn[drawn == -1] = len(units)
    coverage = canvas.coverage(boxes[cells], drawn[cells], len(drawing["palette"]))
    canvas.paint_cells(coverage, drawing["palette"])

    # Small units on top, so that one spine register or lockup latch stays visible
    for unit, (prefix, _, colour) in enumerate(units):
        if prefix in ("u_column_0", "u_column_1", "u_column_2", "u_column_3", "scan_lockup_", "clkbuf_",
                      "clktrunk_"):
            for box in boxes[labels == unit]:
                canvas.fill_box(box, colour, 0.9)

    # Macros as outlines with their names
    for number in drawing["blocks"]:
        canvas.fill_box(boxes[number], MACRO_FILL, 0.55 if engine else 0.85)
        canvas.outline_box(boxes[number], MACRO_EDGE, 2 if engine else 1)
        if names_on_macros:
            left, top = canvas.to_pixel(boxes[number][0], boxes[number][3])
            right, bottom = canvas.to_pixel(boxes[number][2], boxes[number][1])
            name = drawing["names"][number]
            label = name if engine else name.replace("u_mem.u_", "").replace(".u_ram", "")
            canvas.text(int((top + bottom) / 2), int((left + right) / 2), label, MACRO_EDGE, 2 if engine else 1,
                        centre=True)

    # Clock trunk and port
    for _, x0, y0, x1, y1 in drawing["wires"]:
        canvas.line(x0, y0, x1, y1, TRUNK, 2 if engine else 1)
    if drawing["port"]:
        canvas.marker(*drawing["port"], TRUNK, 4)


def spine_band(boxes, labels, die):
    """Rows of the die that hold nearly all the standard cells, with a margin."""
    cells = boxes[labels >= 0]
    low = numpy.percentile(cells[:, 1], 0.5)
    high = numpy.percentile(cells[:, 3], 99.5)
    margin = 4000
    return die[0], max(die[1], low - margin), die[2], min(die[3], high + margin)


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
