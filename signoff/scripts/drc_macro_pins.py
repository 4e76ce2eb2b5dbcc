#!/usr/bin/env python3
# DRC markers of the engine that lie on the supply pins of the memories
# inside the heads
#
# At the head, the sign-off's DRC draws each memory's LEF pins, since the
# memories have no layout, and the head's M4-M5 grid vias merge into those
# pins. In the engine's merged GDS the memories sit one level down, inside
# each head's GDS, with no pins drawn, so each via's M4 landing stands
# alone and breaks rules that the pin would cover (M4.W.3 on its 96 nm
# height, V4.M4.EN.1 on its enclosure). This check takes each marker of
# the named rules from the engine's violations list and passes only if
# every one lies inside a supply pin of a memory, on the pin's layer, once
# mapped through the head's and the memory's placements. It reads no
# layout itself and says nothing of other rules.

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1].parent
TOLERANCE = 0.0005  # um


def fail(message):
    print(f"drc macro pins: FAIL: {message}", flush=True)
    sys.exit(1)


def read_placements(path, master=None):
    """Instances of a DEF: name -> (master, x, y, orientation), in um."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS" not in text:
        fail(f"{path} has no units or no components")
    scale = int(units.group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", body):
        name, cell, x, y, orientation = match.groups()
        if master is None or re.fullmatch(master, cell):
            places[name] = (cell, int(x) / scale, int(y) / scale, orientation)
    return places


def read_lef(path):
    """Size and supply pin rectangles of each macro of a LEF: name -> (w, h, [(layer, box)])."""
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", pathlib.Path(path).read_text(), re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if not size:
            fail(f"macro {name} in {path} has no size")
        rects = []
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
                continue
            layer = None
            for line in pin.group(2).splitlines():
                found = re.match(r"\s*LAYER (\S+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                if found and layer:
                    rects.append((layer, tuple(float(value) for value in found.groups())))
        macros[name] = (float(size.group(1)), float(size.group(2)), rects)
    return macros


def to_local(x, y, place, width, height):
    """A point of the parent in the coordinates of a placed child."""
    _, px, py, orientation = place
    dx, dy = x - px, y - py
    if orientation == "N":
        return dx, dy
    if orientation == "FS":
        return dx, height - dy
    if orientation == "FN":
        return width - dx, dy
    if orientation == "S":
        return width - dx, height - dy
    fail(f"orientation {orientation} is not handled")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--violations", default="build/signoff/engine/drc/violations.txt")
    parser.add_argument("--engine-def", default="build/engine/results/asap7/engine/eco/6_final.def")
    parser.add_argument("--head-def", default="build/head/results/asap7/head/base/6_final.def")
    parser.add_argument("--lef", nargs="+", default=[
        "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef",
        "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef",
        "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"])
    parser.add_argument("--head-master", default="mla_head")
    parser.add_argument("--rules", nargs="+", default=["M4.W.3", "V4.M4.EN.1"])
    parser.add_argument("--layer", default="M4", help="layer of the pins that the markers must lie in")
    args = parser.parse_args()

    flow_home = __import__("os").environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [pathlib.Path(name.replace("$FLOW_HOME", flow_home)) for name in args.lef]
    for path in [pathlib.Path(args.violations), pathlib.Path(args.engine_def), pathlib.Path(args.head_def), *lefs]:
        if not path.is_file():
            fail(f"no file {path}")

    macros = {}
    for path in lefs:
        macros.update(read_lef(path))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pathlib.Path(args.head_def).read_text())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", pathlib.Path(args.head_def).read_text()).group(1))
    if not die:
        fail(f"no die area in {args.head_def}")
    head_w = (int(die.group(3)) - int(die.group(1))) / units
    head_h = (int(die.group(4)) - int(die.group(2))) / units
    heads = read_placements(args.engine_def, args.head_master)
    memories = {name: place for name, place in read_placements(args.head_def).items() if place[0] in macros}
    if not heads or not memories:
        fail(f"{len(heads)} heads in {args.engine_def}, {len(memories)} memories with a LEF in {args.head_def}")

    # Markers of the named rules
    markers = []
    for number, line in enumerate(pathlib.Path(args.violations).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            fail(f"{args.violations}:{number}: cannot read '{line}'")
        if fields[0] in args.rules:
            markers.append((fields[0], *(float(value) for value in fields[1:])))

    inside = {rule: 0 for rule in args.rules}
    outside = []
    for rule, x0, y0, x1, y1 in markers:
        where = None
        for head, place in heads.items():
            hx0, hy0 = to_local(x0, y0, place, head_w, head_h)
            hx1, hy1 = to_local(x1, y1, place, head_w, head_h)
            if not (min(hx0, hx1) >= -TOLERANCE and max(hx0, hx1) <= head_w + TOLERANCE
                    and min(hy0, hy1) >= -TOLERANCE and max(hy0, hy1) <= head_h + TOLERANCE):
                continue
            for memory, mplace in memories.items():
                width, height, rects = macros[mplace[0]]
                mx0, my0 = to_local(hx0, hy0, mplace, width, height)
                mx1, my1 = to_local(hx1, hy1, mplace, width, height)
                lo_x, hi_x, lo_y, hi_y = min(mx0, mx1), max(mx0, mx1), min(my0, my1), max(my0, my1)
                for layer, (rx0, ry0, rx1, ry1) in rects:
                    if (layer == args.layer and lo_x >= rx0 - TOLERANCE and hi_x <= rx1 + TOLERANCE
                            and lo_y >= ry0 - TOLERANCE and hi_y <= ry1 + TOLERANCE):
                        where = f"{head}/{memory}"
                        break
                if where:
                    break
            if where:
                break
        if where:
            inside[rule] += 1
        else:
            outside.append((rule, x0, y0, x1, y1))

    for rule in args.rules:
        print(f"drc macro pins: {rule}: {inside[rule]} markers inside a memory's {args.layer} supply pin", flush=True)
    for rule, x0, y0, x1, y1 in outside[:20]:
        print(f"drc macro pins: {rule} at ({x0}, {y0}) ({x1}, {y1}) lies on no memory supply pin")
    if outside:
        fail(f"{len(outside)} of {len(markers)} markers lie outside the memories' supply pins")
    print(f"drc macro pins: PASS: all {len(markers)} markers of {', '.join(args.rules)} lie on memory supply pins "
          f"(read {args.violations})")


if __name__ == "__main__":
    main()
