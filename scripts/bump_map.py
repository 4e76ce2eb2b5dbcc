#!/usr/bin/env python3
# Bump map of the engine

import argparse
import csv
import importlib.util
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
SPEC = importlib.util.spec_from_file_location("floorplan", ROOT / "flow/common/floorplan.py")
floorplan = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(floorplan)


class Failure(Exception):
    pass


def def_die(path):
    """Die corners of a DEF in um, read from its header."""
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                return [int(value) / units for value in found.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise Failure(f"{path} gives no DIEAREA")


def bumps(die, core):
    """Bump centres and nets, and the M9 feed points of each, as the floorplan lays them."""
    pitch = floorplan.BUMP_PITCH
    pad = floorplan.BUMP_PAD
    straps = [(x, net) for x, net in floorplan.strap_centres(core[0], core[2], core[0], floorplan.ENGINE_M9)
              if core[0] <= x <= core[2]]
    columns = int((die[2] - die[0] - pad) // pitch) + 1
    rows = int((die[3] - die[1] - pad) // pitch) + 1
    x0 = die[0] + ((die[2] - die[0]) - (columns - 1) * pitch) / 2
    y0 = die[1] + ((die[3] - die[1]) - (rows - 1) * pitch) / 2
    found = []
    for i in range(columns):
        for j in range(rows):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            x = x0 + i * pitch
            y = y0 + j * pitch
            feeds = {(net, round(sx, 3), round(y + dy, 3)) for sx, strap_net in straps
                     if strap_net == net and abs(sx - x) <= pad / 2 for dy in (-pad / 4, pad / 4)}
            found.append({"column": i, "row": j, "x": x, "y": y, "net": net, "feeds": feeds})
    return found, columns, rows


def feed_points(path):
    """Feed points of the floorplan's IR sources, as (net, x, y)."""
    try:
        data = tomllib.loads(pathlib.Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    sources = data.get("power", data).get("sources")
    if not sources:
        raise Failure(f"{path} holds no sources")
    points = set()
    for net, entries in sources.items():
        for layer, x, y in entries:
            if layer != "M9":
                raise Failure(f"{path}: feed point of {net} on {layer}, not M9")
            points.add((net, round(x, 3), round(y, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Write the engine's bump map and check it against its feed points")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path, help="the engine's final DEF")
    parser.add_argument("--config", default=ROOT / "flow/engine/config.mk", type=pathlib.Path)
    parser.add_argument("--sources", required=True, type=pathlib.Path,
                        help="the feed points that the floorplan wrote for the IR analysis")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        # Lay out the bumps on the built die
        die = def_die(args.def_file)
        planned = floorplan.read_make_var(args.config, "DIE_AREA")
        core = floorplan.read_make_var(args.config, "CORE_AREA")
        if any(abs(a - b) > 0.001 for a, b in zip(die, planned)):
            raise Failure(f"the DEF's die {die} is not the configured {planned}")
        array, columns, rows = bumps(die, core)
        print(f"bumps: {columns} columns by {rows} rows on a {floorplan.BUMP_PITCH:g} um pitch, "
              f"{floorplan.BUMP_PAD:g} um pads", flush=True)

        # Check every bump against the feed points, so the two cannot drift apart
        points = feed_points(args.sources)
        expected = set().union(*(bump["feeds"] for bump in array))
        bare = [bump for bump in array if not bump["feeds"]]
        if bare:
            raise Failure(f"{len(bare)} bumps have no strap of their net under them, "
                          f"first at {bare[0]['x']:.2f} {bare[0]['y']:.2f}")
        missing = expected - points
        extra = points - expected
        if missing or extra:
            raise Failure(f"{len(missing)} feed points of the map are not in {args.sources} "
                          f"and {len(extra)} there belong to no bump")
        print(f"bumps: all {len(points)} feed points in {args.sources} match the map", flush=True)

        # Write the map
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["bump", "column", "row", "x_um", "y_um", "net", "pad_width_um", "pad_height_um"])
            for bump in array:
                writer.writerow([f"B{bump['column']}_{bump['row']}", bump["column"], bump["row"],
                                 f"{bump['x']:.3f}", f"{bump['y']:.3f}", bump["net"],
                                 f"{floorplan.BUMP_PAD:g}", f"{floorplan.BUMP_PAD:g}"])
    except Failure as error:
        print(f"bumps: FAIL: {error}", flush=True)
        return 1
    nets = [bump["net"] for bump in array]
    print(f"bumps: wrote {args.out}, {nets.count('VDD')} VDD and {nets.count('VSS')} VSS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
