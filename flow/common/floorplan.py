#!/usr/bin/env python3
# Floorplan generator

import argparse
import math
import os
import pathlib
import re
import sys

SITE = 0.054
ROW = 0.27
M4_TRACK = (0.012, 0.048)
M5_TRACK = (0.012, 0.048)

# Head grid, in um from the core origin
HEAD_M5 = {"width": 0.216, "pitch": 5.4, "offset": 1.35}
HEAD_M6 = {"width": 0.288, "pitch": 5.4, "offset": 1.35}

# Engine grid above the heads, in um from each head's origin
ENGINE_M7 = {"width": 0.544, "pitch": 5.4, "offset": 2.43}
ENGINE_M8 = {"width": 1.68, "pitch": 5.4, "offset": 2.7}
ENGINE_M9 = {"width": 3.8, "pitch": 10.0, "offset": 2.5}
BUMP_PITCH = 50.0
BUMP_PAD = 20.0

# Head macro columns, west to east, each listed north to south
HEAD_COLUMNS = [
    {"name": "west outer", "orient": "MY", "macros": ["u_lat0", "u_lat1"]},
    {"name": "west inner", "orient": "MY", "macros": ["u_wgt0", "u_wgt1"]},
    {"name": "east inner", "orient": "R0", "macros": ["u_wgt2", "u_wgt3"]},
    {"name": "east outer", "orient": "R0", "macros": ["u_kv0", "u_kv1", "u_acc0", "u_acc1"]},
]
HEAD_SHORT_COLUMN = {"name": "short", "orient": "R0", "macros": ["u_wscale", "u_qry"]}
HEAD_CHANNEL = 20.0
# Stacked SRAMs stand two M4 tracks apart, since the metal at their edges
# breaks M4 spacing where they abut
MACRO_GAP = 0.096
HEAD_MASTERS = {
    "u_lat": "fakeram_256x128",
    "u_wgt": "fakeram_256x128",
    "u_kv": "fakeram_256x64",
    "u_acc": "fakeram_256x64",
    "u_wscale": "fakeram7_128x64",
    "u_qry": "fakeram7_128x64",
}

# Pin order outward from the clock pin
HEAD_WEST = ["bc_data", "bc_addr", "bc_kind", "bc_head", "bc_valid", "bc_pair_valid",
             "bc_pair_first", "bc_pair_last", "bc_pair_diag", "bc_credit_valid",
             "bc_credit_head", "bist_en", "bist_start", "bist_elem", "bist_bg",
             "rst_n", "head_id", "scan_en", "scan_in"]
HEAD_EAST = ["res_data", "res_valid", "res_last", "lat_free", "qry_free", "act_phase",
             "bist_done", "bist_fail", "scan_out"]
ENGINE_NORTH = ["in_data", "in_valid", "in_kind", "in_head", "in_addr", "in_ready",
                "hclk", "hresetn", "hsel", "hready", "htrans", "hwrite", "hsize",
                "haddr", "hwdata", "hrdata", "hreadyout", "hresp"]
ENGINE_SOUTH = ["out_data", "out_valid", "out_ready", "out_head", "out_last",
                "rst_n", "mbist_en", "mbist_done", "mbist_fail", "scan_en",
                "scan_in", "scan_out"]

HEAD_PIN_PITCH = 0.144
ENGINE_PIN_PITCH = 0.192
ENGINE_HEAD_CHANNEL = 10.0
ENGINE_SPINE = 40.0
ENGINE_COLUMN = 40.0


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 4)


def read_make_var(path, name):
    # A value given to make on its command line reaches us through the environment
    if os.environ.get(name):
        return [float(v) for v in os.environ[name].split()]
    text = pathlib.Path(path).read_text()
    match = re.search(rf"^export\s+{name}\s*[:?]?=\s*(.+)$", text, re.M)
    if not match:
        sys.exit(f"floorplan: {name} not set in {path}")
    return [float(v) for v in match.group(1).split()]


def lef_size(lef_dir, master):
    text = (pathlib.Path(lef_dir) / f"{master}.lef").read_text()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(match.group(1)), float(match.group(2))


def netlist_ports(path, top):
    text = pathlib.Path(path).read_text()
    start = re.search(rf"^module\s+{top}\s*\(", text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                             body, re.M):
        direction = match.group(1)
        names = [n.strip() for n in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high = int(match.group(3))
                low = int(match.group(4))
                step = 1 if high >= low else -1
                bits = [f"{name}[{i}]" for i in range(low, high + step, step)]
            else:
                bits = [name]
            ports.append((name, direction, bits))
    return ports


def order_ports(ports, groups, clock):
    """Split ports into the two sides of the clock pin, each ordered outward."""
    by_name = {name: (direction, bits) for name, direction, bits in ports}
    sides = []
    used = {clock}
    for group in groups:
        side = []
        for name in group:
            if name in by_name:
                side += by_name[name][1]
                used.add(name)
        sides.append(side)
    leftover = [p for p in ports if p[0] not in used]
    for name, direction, bits in leftover:
        sides[0 if direction == "input" else 1] += bits
    return sides


def strap_centres(start, stop, origin, strap):
    """Centre lines of VDD and VSS straps; the grid's offset is to a centre line."""
    centres = []
    k = math.floor((start - origin - strap["offset"]) / strap["pitch"]) - 1
    while True:
        centre = origin + strap["offset"] + k * strap["pitch"]
        if centre > stop + strap["pitch"]:
            break
        centres.append((centre, "VDD"))
        centres.append((centre + strap["pitch"] / 2, "VSS"))
        k += 1
    return centres


def pin_slots(centre, count_low, count_high, pitch, track, keep_out):
    """Track positions, spreading out from centre, clear of the straps."""
    def free(x):
        return all(abs(x - s) > k for s, k in keep_out)

    low = []
    high = []
    x = snap(centre, track[1]) + (track[0] % track[1])
    step = pitch
    probe = x - step
    while len(low) < count_low:
        if free(probe):
            low.append(round(probe, 4))
        probe -= step
    probe = x + step
    while len(high) < count_high:
        if free(probe):
            high.append(round(probe, 4))
        probe += step
    return round(x, 4), low, high


def tcl_list(values):
    return "{" + " ".join(values) + "}"


def head(args):
    die = read_make_var(args.config, "DIE_AREA")
    core = read_make_var(args.config, "CORE_AREA")
    files = {"macros": ["# Head macros, generated"], "grid": ["# Head grid settings, generated"],
             "pins": ["# Head pins, generated"]}

    # Column geometry
    sizes = {role: lef_size(args.lef_dir, master) for role, master in HEAD_MASTERS.items()}
    width = sizes["u_lat"][0]
    left, bottom, right, top = core
    columns_x = [
        left,
        left + width + HEAD_CHANNEL,
        right - 2 * width - HEAD_CHANNEL,
        right - width,
    ]
    columns_x = [snap_down(x - left, SITE) + left for x in columns_x]
    columns_x[3] = max(columns_x[3], right - width - SITE)
    placements = []
    column_bottom = top
    for column, x in zip(HEAD_COLUMNS, columns_x):
        y = top + MACRO_GAP
        for macro in column["macros"]:
            role = re.sub(r"\d+$", "", macro)
            height = sizes[role][1]
            y -= height + MACRO_GAP
            placements.append((macro, HEAD_MASTERS[role], x, y, column["orient"], column["name"]))
        gaps = MACRO_GAP * (len(column["macros"]) - 1)
        if abs(top - y - gaps - 168.0) > 0.01:
            sys.exit(f"floorplan: column {column['name']} holds {top - y - gaps:.2f} um of SRAMs, not 168")
        column_bottom = min(column_bottom, y)
    lane_left = columns_x[1] + width
    lane_right = columns_x[2]
    short_x = snap_down((lane_left + lane_right - width) / 2 - left, SITE) + left
    y = top + MACRO_GAP
    for macro in HEAD_SHORT_COLUMN["macros"]:
        height = sizes[macro][1]
        y -= height + MACRO_GAP
        placements.append((macro, HEAD_MASTERS[macro], short_x, y,
                           HEAD_SHORT_COLUMN["orient"], HEAD_SHORT_COLUMN["name"]))

    # Macros by query
    lines = files["macros"]
    for macro, master, x, y, orient, column in placements:
        lines.append(f"place_macro_by_query {master} {macro} {x:.3f} {y:.3f} {orient}")

    # Corridors run from an outer column's pins over the inner column, as high as the columns
    column_bottom -= 1.08
    corridors = [
        f"{{{left + width:.3f} {column_bottom:.3f} {columns_x[1] + width + 2.0:.3f} {top:.3f}}}",
        f"{{{columns_x[2] - 2.0:.3f} {column_bottom:.3f} {columns_x[3]:.3f} {top:.3f}}}",
    ]
    lines = files["grid"]
    lines.append(f"set ::floorplan_m5 {tcl_list(str(HEAD_M5[k]) for k in ('width', 'pitch', 'offset'))}")
    lines.append(f"set ::floorplan_m6 {tcl_list(str(HEAD_M6[k]) for k in ('width', 'pitch', 'offset'))}")
    lines.append(f"set ::floorplan_corridors {tcl_list(corridors)}")

    # Pins on the spine edge
    ports = netlist_ports(args.netlist, "mla_head")
    west, east = order_ports(ports, [HEAD_WEST, HEAD_EAST], "clk")
    keep = [(c, HEAD_M5["width"] / 2 + 0.09) for c, _ in strap_centres(die[0], die[2], left, HEAD_M5)]
    centre = (die[0] + die[2]) / 2
    clock_x, low, high = pin_slots(centre, len(west), len(east), HEAD_PIN_PITCH, M5_TRACK, keep)
    lines = files["pins"]
    pin_y = die[1] + 0.2
    lines.append(f"place_pin -pin_name clk -layer M5 -location {{{clock_x} {pin_y}}} -pin_size {{0.024 0.4}}")
    for name, x in list(zip(west, low)) + list(zip(east, high)):
        lines.append(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x} {pin_y}}} -pin_size {{0.024 0.4}}")
    return files


def engine(args):
    die = read_make_var(args.config, "DIE_AREA")
    core = read_make_var(args.config, "CORE_AREA")
    head_width, head_height = lef_size(args.lef_dir, "mla_head")
    files = {"macros": ["# Engine heads, generated"], "grid": ["# Engine grid settings, generated"],
             "pins": ["# Engine pins, generated"]}

    # Heads in two rows around the spine
    mid = (die[1] + die[3]) / 2
    north_y = snap(mid + ENGINE_SPINE / 2, 0.001)
    south_y = snap(mid - ENGINE_SPINE / 2 - head_height, 0.001)
    # Heads k and k + 4 share the spine stage of column k mod 4
    heads = []
    for index in range(8):
        column = index % 4
        x = die[0] + ENGINE_COLUMN + column * (head_width + ENGINE_HEAD_CHANNEL)
        x = snap_down(x, SITE)
        if index < 4:
            heads.append((index, x, north_y, "R0"))
        else:
            heads.append((index, x, south_y, "MX"))
    for index, x, y, orient in heads:
        files["macros"].append(f"place_head_by_query mla_head {index} {x:.3f} {y:.3f} {orient}")
    if heads[3][1] + head_width > core[2]:
        sys.exit("floorplan: heads do not fit the engine's width")

    # Grid settings
    lines = files["grid"]
    for name, strap in (("m7", ENGINE_M7), ("m8", ENGINE_M8), ("m9", ENGINE_M9)):
        lines.append(f"set ::floorplan_{name} {tcl_list(str(strap[k]) for k in ('width', 'pitch', 'offset'))}")

    # Pins on the west edge, clock at the spine
    ports = netlist_ports(args.netlist, "mla_engine")
    north, south = order_ports(ports, [ENGINE_NORTH, ENGINE_SOUTH], "clk")
    clock_y, low, high = pin_slots(mid, len(south), len(north), ENGINE_PIN_PITCH, M4_TRACK, [])
    lines = files["pins"]
    pin_x = die[0] + 0.2
    lines.append(f"place_pin -pin_name clk -layer M4 -location {{{pin_x} {clock_y}}} -pin_size {{0.4 0.024}}")
    for name, y in list(zip(north, high)) + list(zip(south, low)):
        lines.append(f"place_pin -pin_name {{{name}}} -layer M4 -location {{{pin_x} {y}}} -pin_size {{0.4 0.024}}")

    # Bumps as source points on the M9 straps under each pad
    sources = {"VDD": [], "VSS": []}
    straps = [(x, net) for x, net in strap_centres(core[0], core[2], core[0], ENGINE_M9)
              if core[0] <= x <= core[2]]
    # As many bumps as fit with every pad inside the die
    columns = int((die[2] - die[0] - BUMP_PAD) // BUMP_PITCH) + 1
    rows = int((die[3] - die[1] - BUMP_PAD) // BUMP_PITCH) + 1
    x0 = die[0] + ((die[2] - die[0]) - (columns - 1) * BUMP_PITCH) / 2
    y0 = die[1] + ((die[3] - die[1]) - (rows - 1) * BUMP_PITCH) / 2
    for i in range(columns):
        for j in range(rows):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            bx = x0 + i * BUMP_PITCH
            by = y0 + j * BUMP_PITCH
            for sx, snet in straps:
                if snet == net and abs(sx - bx) <= BUMP_PAD / 2:
                    for dy in (-BUMP_PAD / 4, BUMP_PAD / 4):
                        sources[net].append((round(sx, 3), round(by + dy, 3)))
    toml = ["# Bump feed points on M9, one pair of points per strap under each pad"]
    for net, points in sources.items():
        body = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
        toml.append(f"sources.{net} = [{body}]")
    (pathlib.Path(args.out) / "sources.toml").write_text("\n".join(toml) + "\n")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["head", "engine"])
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = head(args) if args.level == "head" else engine(args)
    for name, lines in files.items():
        (out / f"{name}.tcl").write_text("\n".join(lines) + "\n")
        print(f"floorplan: wrote {out / name}.tcl, {len(lines) - 1} commands")


if __name__ == "__main__":
    main()
