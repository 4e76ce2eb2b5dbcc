#!/usr/bin/env python3
# Threshold-voltage mix and head utilization

import argparse
import collections
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

SLVT_SHARE_MAX = 32.0
CORE_TOLERANCE = 0.3
HEAD_COPIES = 8
MACROS = {"fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "mla_head"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
NO_AREA = re.compile(r"^(FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify"}


class Failure(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def verilog_cells(path, top):
    """Leaf cells under the top module, expanding modules that the file defines."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            found = re.match(r"^([A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
            if not found or found.group(1) in KEYWORDS:
                continue
            instances.append(found.group(1))
        modules[name] = instances
    if top not in modules:
        raise Failure(f"{path} defines no module {top}")
    counts = collections.Counter()

    def expand(name, copies, depth):
        if depth > 64:
            raise Failure(f"{path}: module {name} instantiates itself")
        for master in modules[name]:
            if master in modules:
                expand(master, copies, depth + 1)
            else:
                counts[master] += copies

    expand(top, 1, 0)
    return counts, None


def def_cells(path):
    """Cells of a DEF by master, and its core rows."""
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise Failure(f"{path} has no UNITS or COMPONENTS section")
    units = int(units.group(1))
    counts = collections.Counter()
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"^-\s+(\S+)\s+(\S+)", entry)
        if not found:
            raise Failure(f"{path}: cannot parse component '{entry[:60]}'")
        counts[found.group(2)] += 1
    if sum(counts.values()) != int(section.group(1)):
        raise Failure(f"{path}: COMPONENTS says {section.group(1)}, found {sum(counts.values())}")
    rows = []
    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = found.groups()
        rows.append((site, int(x) / units, int(y) / units, int(count_x), int(count_y),
                     int(step_x) / units, int(step_y) / units))
    return counts, rows


def cells_of(path, top):
    if str(path).endswith(".def"):
        return def_cells(path)
    return verilog_cells(path, top)


def vt_split(counts, path):
    """Standard cells by Vt, leaving out macros, blocks and physical cells."""
    split = collections.Counter()
    for master, count in counts.items():
        if master in MACROS or PHYSICAL.match(master):
            continue
        found = VT_SUFFIX.search(master)
        if not found:
            raise Failure(f"{path}: cannot tell the Vt of cell {master}")
        split[found.group(1)] += count
    return split


def lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
        for name, width, height in re.findall(r"^SITE (\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sites[name] = (float(width), float(height))
    return sizes, sites


def core_area(config, rows, sites):
    """Core as the box around the DEF's rows, held against the flow's CORE_AREA."""
    if not rows:
        raise Failure("the DEF has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise Failure(f"no size for site {site}")
        width, height = sites[site]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    if config:
        for line in read_text(config).splitlines():
            found = re.match(r"\s*export\s+CORE_AREA\s*[:?]?=\s*([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                planned = tuple(float(value) for value in found.groups())
                if max(abs(a - b) for a, b in zip(planned, box)) > CORE_TOLERANCE:
                    raise Failure(f"the rows span {box}, but CORE_AREA of {config} is {planned}: "
                                  "the DEF is not from the current settings")
    return box


def main():
    build = pathlib.Path(os.environ.get("BUILD", ROOT / "build"))
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    parser = argparse.ArgumentParser(description="SLVT share of each level and the head's utilization")
    parser.add_argument("--head", type=pathlib.Path, default=build / "head/results/asap7/head/base/6_final.def",
                        help="netlist (.v) or DEF of the head")
    parser.add_argument("--engine", type=pathlib.Path,
                        default=build / "engine/results/asap7/engine/eco/6_final.def",
                        help="netlist (.v) or DEF of the engine")
    parser.add_argument("--head-def", type=pathlib.Path, help="DEF for the head's utilization (default: --head)")
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "flow/head/config.mk")
    parser.add_argument("--lef", type=pathlib.Path, nargs="*",
                        default=[platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
                        + [platform / "lef" / f"{name}.lef" for name in sorted(MACROS - {"mla_head"})])
    parser.add_argument("--utilization", type=float, default=54.0, help="planned head utilization, percent")
    parser.add_argument("--tolerance", type=float, default=6.0, help="allowed distance from the plan, points")
    parser.add_argument("--no-utilization", action="store_true", help="measure the Vt mix alone")
    args = parser.parse_args()

    misses = []

    def check(ok, text):
        print(f"vt: {'pass' if ok else 'FAIL'}: {text}", flush=True)
        if not ok:
            misses.append(text)

    try:
        # Count cells of each level
        splits = {}
        for level, path, top in (("head", args.head, "mla_head"), ("engine", args.engine, "mla_engine")):
            print(f"vt: reading {level} from {path}", flush=True)
            counts, _ = cells_of(path, top)
            split = vt_split(counts, path)
            total = sum(split.values())
            if total == 0:
                raise Failure(f"{path} holds no standard cell")
            splits[level] = split
            share = 100.0 * split["SL"] / total
            macros = sum(count for master, count in counts.items() if master in MACROS)
            print(f"vt: {level}: {total} cells, LVT {split['L']}, RVT {split['R']}, SLVT {split['SL']}, "
                  f"other {split['SRAM']}, {macros} macros or blocks", flush=True)
            check(share <= SLVT_SHARE_MAX, f"{level} SLVT share {share:.1f}% (target <= {SLVT_SHARE_MAX:g}%)")
            if level == "engine" and counts.get("mla_head", 0) not in (0, HEAD_COPIES):
                raise Failure(f"{path} holds {counts['mla_head']} heads, expected {HEAD_COPIES}")

        # Both levels with every head copy
        slvt = splits["engine"]["SL"] + HEAD_COPIES * splits["head"]["SL"]
        total = sum(splits["engine"].values()) + HEAD_COPIES * sum(splits["head"].values())
        check(100.0 * slvt / total <= SLVT_SHARE_MAX,
              f"all levels SLVT share {100.0 * slvt / total:.1f}% of {total} cells (target <= {SLVT_SHARE_MAX:g}%)")

        # Head utilization: cells and taps plus macros over the core
        if not args.no_utilization:
            head_def = args.head_def or args.head
            if not str(head_def).endswith(".def"):
                raise Failure(f"the head's utilization needs a DEF, got {head_def}")
            counts, rows = def_cells(head_def)
            sizes, sites = lef_sizes(args.lef)
            area = 0.0
            for master, count in counts.items():
                if NO_AREA.match(master):
                    continue
                if master not in sizes:
                    raise Failure(f"no LEF size for {master}")
                width, height = sizes[master]
                area += count * width * height
            box = core_area(args.config, rows, sites)
            core = (box[2] - box[0]) * (box[3] - box[1])
            utilization = 100.0 * area / core
            print(f"vt: head core {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, "
                  f"cells, taps and macros {area:.0f} um2", flush=True)
            check(abs(utilization - args.utilization) <= args.tolerance,
                  f"head utilization {utilization:.1f}% (target {args.utilization:g} +- {args.tolerance:g})")
    except Failure as error:
        print(f"vt: FAIL: {error}", flush=True)
        return 1

    if misses:
        print(f"vt: FAIL: {len(misses)} targets missed", flush=True)
        return 1
    print("vt: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
