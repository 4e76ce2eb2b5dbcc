#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import collections
import os
import pathlib
import re
import sys

# Targets of the plan
HEAD_UTILIZATION = (54.0, 6.0)
CHAIN_SPREAD = 0.10
HEAD_LAYERS = ("M2", "M6")
ENGINE_LAYERS = ("M2", "M7")
MAX_CHANNEL = 12.0
HEAD_COLUMNS = {
    "FN": ["u_lat0", "u_lat1", "u_wgt0", "u_wgt1"],
    "N": ["u_wgt2", "u_wgt3", "u_kv0", "u_kv1", "u_acc0", "u_acc1", "u_wscale", "u_qry"],
}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FILL = re.compile(r"^(FILLER|DECAP)")


class Def:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
        for entry in (section.group(1).split(";") if section else []):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"LAYER (\S+)", entry)
            place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            net = re.search(r"\+\s+NET\s+(\S+)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            if name and place:
                self.pins[name.group(1)] = (layer.group(1) if layer else None,
                                            int(place.group(2)) / self.units,
                                            int(place.group(3)) / self.units,
                                            net.group(1) if net else name.group(1),
                                            use.group(1) if use else "SIGNAL")
        self.nets = collections.defaultdict(list)
        self.pin_net = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        for entry in (section.group(1).split(";") if section else []):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
                self.nets[name.group(1)].append((inst, pin))
                self.pin_net[(inst, pin)] = name.group(1)
        self.special = []
        section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        for entry in (section.group(1).split(";") if section else []):
            name = re.search(r"-\s+(\S+)", entry)
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)[^)]*\)",
                    entry):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                self.special.append((name.group(1) if name else "", layer, int(width) / self.units,
                                     int(x0) / self.units, int(y0) / self.units,
                                     int(x1) / self.units, int(y1) / self.units))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def make_vars(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()

    # A value given to make on its command line reaches us through the environment
    for name in ("DIE_AREA", "CORE_AREA"):
        if os.environ.get(name):
            values[name] = os.environ[name]
    return values


def bbox(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}: {text}")
        if not ok:
            self.failures += 1


def check_utilization(report, design, sizes, core, target):
    area = 0.0
    for master, *_ in design.components.values():
        if FILL.match(master):
            continue
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * area / core_area
    low = target[0] - target[1]
    high = target[0] + target[1]
    report.check(low <= utilization <= high,
                 f"utilization {utilization:.1f}% of the core, target {target[0]:.0f} +- {target[1]:.0f}")


def check_keepouts(report, design, sizes, halo_x, halo_y):
    macros = [(name, bbox(c, sizes)) for name, c in design.components.items()
              if sizes[c[0]][1] > 5.0]
    intruders = 0
    for name, component in design.components.items():
        if sizes[component[0]][1] > 5.0:
            continue
        x0, y0, x1, y1 = bbox(component, sizes)
        for macro, (mx0, my0, mx1, my1) in macros:
            if x1 > mx0 - halo_x + 1e-3 and x0 < mx1 + halo_x - 1e-3 and \
                    y1 > my0 - halo_y + 1e-3 and y0 < my1 + halo_y - 1e-3:
                intruders += 1
                if intruders <= 5:
                    print(f"  {name} lies in the keep-out of {macro}")
    report.check(intruders == 0, f"no cell in a macro keep-out of {halo_x} x {halo_y} um ({intruders} found)")


def check_layers(report, config, layers):
    low = config.get("MIN_ROUTING_LAYER")
    high = config.get("MAX_ROUTING_LAYER")
    report.check((low, high) == layers, f"routing layers {low} to {high}, target {layers[0]} to {layers[1]}")


def next_element(design, net, stop, head_master, depth=0):
    """The scan element a net feeds, looking through buffers that repair added."""
    if any(inst == "PIN" and pin == stop for inst, pin in design.nets[net]):
        return "stop", None
    buffers = []
    for inst, pin in design.nets[net]:
        master = design.components.get(inst, ("",))[0]
        if SCAN_FLOP.match(master) and pin == "SI":
            return ("flop", inst), design.pin_net.get((inst, "QN"))
        if master.startswith("DLL") and pin == "D":
            return "latch", design.pin_net.get((inst, "Q"))
        if head_master and master == head_master and pin.startswith("scan_in"):
            return "head", design.pin_net.get((inst, pin.replace("scan_in", "scan_out")))
        if master.startswith(("BUF", "INV", "HB")) and pin == "A":
            buffers.append(design.pin_net.get((inst, "Y")))
    if depth < 64:
        for following in buffers:
            if following:
                kind, after = next_element(design, following, stop, head_master, depth + 1)
                if kind:
                    return kind, after
    return None, None


def walk_chain(design, start_net, stop, head_master=None):
    """Flops and heads from a scan input to a scan output, and the last flop."""
    flops = 0
    heads = 0
    last = None
    net = start_net
    seen = set()
    while net and net not in seen:
        seen.add(net)
        kind, net = next_element(design, net, stop, head_master)
        if kind == "stop":
            return flops, heads, True, last
        if isinstance(kind, tuple):
            flops += 1
            last = kind[1]
        elif kind == "head":
            heads += 1
            last = None
    return flops, heads, False, last


def check_end(report, k, last):
    # Synchronizers name their stages first_stage and second_stage
    report.check(last is None or "first_stage" not in last,
                 f"chain {k} ends on {last or 'a head'}, not on a synchronizer's first stage")


def check_chains(report, design, count, head_master=None, heads_each=0):
    lengths = []
    for k in range(count):
        pin = f"scan_in[{k}]"
        if pin not in design.pins:
            report.check(False, f"chain {k}: no {pin} port")
            continue
        flops, heads, closed, last = walk_chain(design, design.pins[pin][3], f"scan_out[{k}]", head_master)
        report.check(closed, f"chain {k} runs from scan_in[{k}] to scan_out[{k}] through {flops} flops")
        check_end(report, k, last)
        if heads_each:
            report.check(heads == heads_each, f"chain {k} passes {heads} heads, target {heads_each}")
        lengths.append(flops)
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        report.check(spread <= CHAIN_SPREAD,
                     f"chains balanced within {100 * spread:.1f}%, target {100 * CHAIN_SPREAD:.0f}%")
    elif lengths:
        report.check(False, "chains balanced: a chain is empty")
    scanned = sum(1 for c in design.components.values() if SCAN_FLOP.match(c[0]))
    plain = [n for n, c in design.components.items() if re.match(r"^DFF[HL]Q", c[0])]
    report.check(not plain, f"{scanned} scan flops and {len(plain)} flops without scan")


def head(args, design, sizes, config):
    report = Report()
    die = design.die
    core = [float(v) for v in config["CORE_AREA"].split()]
    width = die[2] - die[0]
    height = die[3] - die[1]
    planned = [float(v) for v in config["DIE_AREA"].split()]
    report.check(abs(width - height) < 0.01 and all(abs(a - b) < 0.01 for a, b in zip(die, planned)),
                 f"die {width:.2f} x {height:.2f} um, square and as set ({planned[2]:.2f})")
    check_utilization(report, design, sizes, core, HEAD_UTILIZATION)
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    check_keepouts(report, design, sizes, halo_x, halo_y)

    # Macro columns, orientation and far edge
    macros = {name: c for name, c in design.components.items() if c[0].startswith("fakeram")}
    report.check(len(macros) == 12, f"{len(macros)} SRAMs, target 12")
    for orient, tokens in HEAD_COLUMNS.items():
        for token in tokens:
            found = [n for n in macros if re.search(rf"(^|[./\\]){token}([./\\]|$)", n)]
            if len(found) != 1:
                report.check(False, f"{token}: {len(found)} SRAMs match")
                continue
            component = macros[found[0]]
            report.check(component[3] == orient, f"{token} placed {component[3]}, target {orient}")
    tops = {}
    for name, component in macros.items():
        x0, y0, x1, y1 = bbox(component, sizes)
        tops.setdefault(round(x0, 2), []).append(y1)
    # Macros drop by less than one M4 track to put their pins on tracks
    for x, column_tops in sorted(tops.items()):
        report.check(abs(max(column_tops) - core[3]) < 0.05,
                     f"column at x {x} reaches the far edge of the core")

    # Pins on the spine edge, clock mid-edge
    wrong = [n for n, p in design.pins.items()
             if p[4] == "SIGNAL" and (abs(p[2] - die[1]) > 1.0 or p[0] not in ("M3", "M5"))]
    report.check(not wrong, f"every signal pin on the south edge on M3 or M5 ({len(wrong)} not)")
    clock = design.pins.get("clk")
    centre = (die[0] + die[2]) / 2
    report.check(clock is not None and abs(clock[1] - centre) < 1.0,
                 f"clock pin at x {clock[1] if clock else '-'}, mid-edge {centre:.2f}")

    check_layers(report, config, HEAD_LAYERS)
    check_chains(report, design, 8)
    return report


def engine(args, design, sizes, config):
    report = Report()
    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.check(1.9 <= width / height <= 2.1, f"die {width:.1f} x {height:.1f} um, ratio {width / height:.2f}")

    # Heads in two rows, north R0 and south mirrored
    heads = sorted(((n, c) for n, c in design.components.items() if c[0] == "mla_head"),
                   key=lambda item: int(re.search(r"(\d+)", item[0]).group(1)))
    report.check(len(heads) == 8, f"{len(heads)} heads, target 8")
    middle = (die[1] + die[3]) / 2
    rows = {"N": [], "FS": []}
    for name, component in heads:
        x0, y0, x1, y1 = bbox(component, sizes)
        side = "N" if y0 > middle else "FS"
        report.check(component[3] == side, f"{name} placed {component[3]}, target {side}")
        rows[side].append((x0, x1))
    for side, spans in rows.items():
        spans.sort()
        for (a0, a1), (b0, b1) in zip(spans, spans[1:]):
            report.check(0 < b0 - a1 <= MAX_CHANNEL, f"channel of {b0 - a1:.2f} um in row {side}")

    # Every pin on the west edge
    wrong = [n for n, p in design.pins.items() if p[4] == "SIGNAL" and abs(p[1] - die[0]) > 1.0]
    report.check(not wrong, f"every signal pin on the west edge ({len(wrong)} not)")
    check_layers(report, config, ENGINE_LAYERS)

    # M7 straps at the same offsets over every head
    offsets = []
    for name, component in heads:
        x0, y0, x1, y1 = bbox(component, sizes)
        over = sorted(round(s[3] - x0, 3) for s in design.special
                      if s[1] == "M7" and s[3] == s[5] and x0 <= s[3] <= x1
                      and min(max(s[4], s[6]), y1) - max(min(s[4], s[6]), y0) >= 0.9 * (y1 - y0))
        offsets.append((name, over))
    if offsets:
        reference = offsets[0][1]
        report.check(len(reference) > 0, f"{len(reference)} M7 straps across {offsets[0][0]}")
        for name, over in offsets[1:]:
            report.check(over == reference, f"M7 offsets over {name} equal those over {offsets[0][0]}")

    check_chains(report, design, 8, "mla_head", 8)
    flops, _, closed, last = walk_chain(design, design.pins.get("scan_in[8]", (0, 0, 0, None))[3], "scan_out[8]")
    report.check(closed, f"chain 8 runs from scan_in[8] to scan_out[8] through {flops} flops")
    check_end(report, 8, last)
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["head", "engine"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} from {args.def_file}")
    design = Def(args.def_file)
    sizes = lef_sizes(args.lef)
    missing = {c[0] for c in design.components.values()} - set(sizes)
    if missing:
        sys.exit(f"check_floorplan: no LEF for {sorted(missing)[:5]}")
    config = make_vars(args.config)
    report = (head if args.level == "head" else engine)(args, design, sizes, config)
    print(f"check_floorplan: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
