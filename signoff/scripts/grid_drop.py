#!/usr/bin/env python3
# Engine grid drop with each head's current spread over its feed vias

import argparse
import os
import pathlib
import re
import sys
import tomllib

import numpy
from scipy.sparse import coo_matrix
from scipy.sparse.linalg import spsolve

ROOT = pathlib.Path(__file__).resolve().parents[1].parent

# Sheet and cut resistances that the sign-off uses for ASAP7, in ohms
SHEET = {"M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
LAYERS = ["M7", "M8", "M9"]
VIA_LAYERS = {"V6": ("M6", "M7"), "V7": ("M7", "M8"), "V8": ("M8", "M9")}


def progress(message):
    print(f"grid drop: {message}", flush=True)


def read_def(path, net):
    """Straps on M7 to M9 and vias of one supply net, in um."""
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cuts = {}
    vias = text[text.index("\nVIAS"):text.index("END VIAS")]
    for match in re.finditer(r"- (\S+) .*?LAYERS \S+ (V\d) \S+ .*?ROWCOL (\d+) (\d+)", vias):
        cuts[match.group(1)] = (match.group(2), int(match.group(3)) * int(match.group(4)))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    wiring = re.search(rf"^\s*- {net} (.*?);\s*$", special, re.S | re.M)
    if not wiring:
        sys.exit(f"grid drop: no special net {net} in {path}")
    straps = {layer: [] for layer in LAYERS}
    placed = []
    pattern = re.compile(r"(M\d) (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \) (?:\( (\*|\d+) (\*|\d+) \)|(\S+))")
    for match in pattern.finditer(wiring.group(1)):
        layer, width, _, x0, y0, x1, y1, via = match.groups()
        x0, y0 = int(x0) / units, int(y0) / units
        if via:
            if via in cuts:
                placed.append((cuts[via][0], x0, y0, cuts[via][1]))
            continue
        if layer not in straps:
            continue
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        straps[layer].append((x0, y0, x1, y1, int(width) / units))
    return straps, placed


class Grid:
    """Nodes along each strap, joined by strap pieces and vias."""

    def __init__(self, straps):
        self.straps = straps
        self.points = {layer: [set() for _ in straps[layer]] for layer in LAYERS}
        self.index = {}
        self.rows = []
        self.cols = []
        self.values = []

    def find(self, layer, x, y):
        for number, (x0, y0, x1, y1, width) in enumerate(self.straps[layer]):
            half = width / 2 + 1e-6
            if x0 == x1 and abs(x - x0) <= half and min(y0, y1) - half <= y <= max(y0, y1) + half:
                return number, y
            if y0 == y1 and abs(y - y0) <= half and min(x0, x1) - half <= x <= max(x0, x1) + half:
                return number, x
        return None

    def mark(self, layer, x, y):
        found = self.find(layer, x, y)
        if found is None:
            return None
        number, position = found
        self.points[layer][number].add(round(position, 4))
        return (layer, number, round(position, 4))

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def join(self, a, b, ohms):
        i, j = self.node(a), self.node(b)
        g = 1.0 / ohms
        self.rows += [i, j, i, j]
        self.cols += [i, j, j, i]
        self.values += [g, g, -g, -g]

    def build_straps(self):
        for layer in LAYERS:
            for number, (x0, y0, x1, y1, width) in enumerate(self.straps[layer]):
                positions = sorted(self.points[layer][number])
                for low, high in zip(positions, positions[1:]):
                    if high > low:
                        self.join((layer, number, low), (layer, number, high), SHEET[layer] * (high - low) / width)

    def matrix(self):
        size = len(self.index)
        return coo_matrix((self.values, (self.rows, self.cols)), shape=(size, size)).tocsr()


def main():
    parser = argparse.ArgumentParser(description="static drop of the engine's grid with the heads' current on their feed vias")
    build = pathlib.Path(os.environ.get("BUILD", ROOT / "build"))
    parser.add_argument("--def", dest="def_path", type=pathlib.Path,
                        default=build / "engine/results/asap7/engine/eco/6_final.def")
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "signoff/engine.toml")
    parser.add_argument("--head-report", type=pathlib.Path, default=build / "signoff/head/report.json")
    parser.add_argument("--head-mw", type=float, help="power of one head, in place of its run's figure")
    parser.add_argument("--engine-mw", type=float, required=True, help="the engine's whole power, heads included")
    parser.add_argument("--heads", nargs="*", default=[f"u_head_{k}" for k in range(8)])
    parser.add_argument("--head-size", type=float, default=197.64)
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--limit-pct", type=float, default=1.4)
    parser.add_argument("--nets", nargs="*", default=["VDD", "VSS"])
    parser.add_argument("--nodes-out", type=pathlib.Path, help="folder for each net's node drops, as NET.drop.csv")
    args = parser.parse_args()

    # Power of a head and of the engine's own cells
    if args.head_mw is None:
        import json
        if not args.head_report.is_file():
            sys.exit(f"grid drop: FAIL: no head report {args.head_report}")
        args.head_mw = json.loads(args.head_report.read_text())["figures"]["power_mw"]
    own_mw = args.engine_mw - len(args.heads) * args.head_mw
    if own_mw < 0:
        sys.exit("grid drop: FAIL: the heads draw more than the engine's whole power")
    progress(f"head {args.head_mw:.2f} mW each, engine's own cells {own_mw:.2f} mW, {args.volts} V")

    # Head outlines from the DEF
    text = args.def_path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    outlines = {}
    for name in args.heads:
        place = re.search(rf"- {name} mla_head \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
        if not place:
            sys.exit(f"grid drop: FAIL: no head {name} in {args.def_path}")
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        outlines[name] = (x, y, x + args.head_size, y + args.head_size)

    # Feed points from the configuration or the files it includes
    config = tomllib.loads(args.config.read_text())
    included = config.get("include", [])
    sources = config.get("power", {}).get("sources", {})
    for name in [included] if isinstance(included, str) else included:
        sources.update(tomllib.loads((ROOT / name).read_text()).get("power", {}).get("sources", {}))
    if not sources:
        sys.exit(f"grid drop: FAIL: no power sources in {args.config} or its includes")
    worst_pct = 0.0
    for net in args.nets:
        straps, placed = read_def(args.def_path, net)
        progress(f"{net}: {sum(len(s) for s in straps.values())} straps on M7 to M9, {len(placed)} vias")
        grid = Grid(straps)

        # Vias between the straps, and the feed vias into the heads' M6 pins
        links = []
        feeds = {name: [] for name in args.heads}
        spine = []
        for cut, x, y, count in placed:
            if cut not in VIA_LAYERS:
                continue
            lower, upper = VIA_LAYERS[cut]
            top = grid.mark(upper, x, y)
            if top is None:
                continue
            if cut == "V6":
                owner = next((name for name, (x0, y0, x1, y1) in outlines.items() if x0 <= x <= x1 and y0 <= y <= y1), None)
                (feeds[owner] if owner else spine).append((top, CUT[cut] / count))
                continue
            bottom = grid.mark(lower, x, y)
            if bottom is not None:
                links.append((bottom, top, CUT[cut] / count))
        for name, found in feeds.items():
            if not found:
                sys.exit(f"grid drop: FAIL: {net} has no feed via into {name}")

        # Bump points on M9, held at the supply
        fixed = set()
        for layer, x, y in sources[net]:
            key = grid.mark(layer, x, y)
            if key is not None:
                fixed.add(key)
        if not fixed:
            sys.exit(f"grid drop: FAIL: no {net} source lies on a strap")

        # Conductances
        grid.build_straps()
        for bottom, top, ohms in links:
            grid.join(bottom, top, ohms)
        loads = {}
        for name, found in feeds.items():
            amps = args.head_mw / 1000 / args.volts / len(found)
            for top, ohms in found:
                pin = ("pin", name, top)
                grid.join(top, pin, ohms)
                loads[grid.node(pin)] = loads.get(grid.node(pin), 0.0) + amps
        if spine and own_mw > 0:
            amps = own_mw / 1000 / args.volts / len(spine)
            for top, ohms in spine:
                loads[grid.node(top)] = loads.get(grid.node(top), 0.0) + amps

        # Solve for the drop, sources at zero
        matrix = grid.matrix()
        size = matrix.shape[0]
        held = numpy.zeros(size, dtype=bool)
        for key in fixed:
            held[grid.index[key]] = True
        free = numpy.flatnonzero(~held)
        current = numpy.zeros(size)
        for node, amps in loads.items():
            current[node] += amps
        drop = numpy.zeros(size)
        drop[free] = spsolve(matrix[free][:, free].tocsc(), current[free])
        if not numpy.all(numpy.isfinite(drop)):
            sys.exit(f"grid drop: FAIL: {net} has loads with no path to a source")

        # Node drops for a map, in volts
        if args.nodes_out:
            args.nodes_out.mkdir(parents=True, exist_ok=True)
            with (args.nodes_out / f"{net}.drop.csv").open("w") as handle:
                handle.write("Layer,X location,Y location,Voltage\n")
                for key, number in grid.index.items():
                    layer, position = (key[2][0], key[2]) if key[0] == "pin" else (key[0], key)
                    _, strap, along = position
                    x0, y0, x1, y1, _ = straps[layer][strap]
                    x, y = (x0, along) if x0 == x1 else (along, y0)
                    handle.write(f"{'pin' if key[0] == 'pin' else layer},{x:.3f},{y:.3f},{drop[number]:.6f}\n")
            progress(f"{net}: node drops in {args.nodes_out / f'{net}.drop.csv'}")

        # Worst drop on each layer
        for layer in LAYERS + ["pin"]:
            nodes = [number for key, number in grid.index.items() if key[0] == layer]
            progress(f"{net} {layer}: worst {1000 * max(drop[nodes]):.2f} mV over {len(nodes)} nodes")

        # Worst feed of each head
        for name in args.heads:
            nodes = [grid.index[key] for key in grid.index if key[0] == "pin" and key[1] == name]
            keys = [key for key in grid.index if key[0] == "pin" and key[1] == name]
            worst_key = max(keys, key=lambda key: drop[grid.index[key]])
            worst = drop[grid.index[worst_key]]
            layer, number, position = worst_key[2]
            x0, y0, x1, y1, _ = straps[layer][number]
            at = (x0, position) if x0 == x1 else (position, y0)
            pct = 100 * worst / args.volts
            worst_pct = max(worst_pct, pct)
            progress(f"{net} {name}: {len(keys)} feed vias, worst {1000 * worst:.2f} mV ({pct:.3f}%) at ({at[0]:.1f}, {at[1]:.1f})")

    # Verdict
    if worst_pct > args.limit_pct:
        print(f"grid drop: FAIL: worst drop {worst_pct:.3f}% (target <= {args.limit_pct}%)")
        return 1
    print(f"grid drop: PASS: worst drop {worst_pct:.3f}% (target <= {args.limit_pct}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
