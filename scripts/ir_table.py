#!/usr/bin/env python3
# Drop budget of both levels, added up per window

import argparse
import csv
import json
import pathlib
import sys

VIRUS_SCALE = 1.25


def progress(message):
    print(f"ir table: {message}", file=sys.stderr, flush=True)


def worst(path, supply, keep):
    """Worst drop in mV of a voltage report, over the nodes that keep() accepts."""
    if not path.is_file():
        sys.exit(f"ir table: FAIL: no voltage report {path}")
    found = None
    with path.open() as handle:
        for record in csv.DictReader(handle):
            if not keep(record):
                continue
            drop = abs(float(record["Voltage"]) - supply) * 1000
            if found is None or drop > found[0]:
                found = (drop, record.get("Instance") or record["Layer"], float(record["X location"]), float(record["Y location"]))
    if found is None:
        sys.exit(f"ir table: FAIL: no node in {path}")
    return found


def power(folder):
    report = folder / "report.json"
    if not report.is_file():
        sys.exit(f"ir table: FAIL: no report {report}")
    figures = json.loads(report.read_text())["figures"]
    if "power_mw" not in figures:
        sys.exit(f"ir table: FAIL: {report} has no power figure")
    return figures["power_mw"]


def main():
    parser = argparse.ArgumentParser(description="add up the head's and the engine's static drops for each window")
    parser.add_argument("--window", nargs=4, action="append", required=True,
                        metavar=("NAME", "HEAD_RUN", "ENGINE_RUN", "GRID_NODES"),
                        help="window, by its FIGURE name, the head's and the engine's sign-off folders on it, "
                             "and the grid check's node folder")
    parser.add_argument("--figures", type=pathlib.Path, required=True,
                        help="report of a sign-off run whose bench printed the windows")
    parser.add_argument("--span", nargs=3, action="append", default=[], metavar=("NAME", "START_NS", "END_NS"),
                        help="bounds of a window that the figures report lacks, such as the virus run's")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    limit_mv = args.limit_pct / 100 * args.volts * 1000
    if not args.figures.is_file():
        sys.exit(f"ir table: FAIL: no report {args.figures}")
    figures = json.loads(args.figures.read_text())["figures"]
    rows = []
    for name, head_run, engine_run, grid_nodes in args.window:
        spans = {span_name: (float(start), float(end)) for span_name, start, end in args.span}
        bounds = [f"bench_{name}_start_ns", f"bench_{name}_end_ns"]
        if name in spans:
            start, end = spans[name]
        elif all(bound in figures for bound in bounds):
            start, end = figures[bounds[0]], figures[bounds[1]]
        else:
            sys.exit(f"ir table: FAIL: {args.figures} has no {name} window")
        span = f"{start:.3f} to {end:.3f} ns"
        head_run, engine_run, grid_nodes = pathlib.Path(head_run), pathlib.Path(engine_run), pathlib.Path(grid_nodes)
        head_mw = power(head_run)
        engine_mw = power(engine_run)
        progress(f"{name}: head {head_mw:.2f} mW, engine {engine_mw:.2f} mW")
        for net, supply in (("VDD", args.volts), ("VSS", 0.0)):
            # Head from its crossings, engine grid to the feed vias, spine cells
            head = worst(head_run / "ir" / f"{net}.voltage.csv", supply, lambda record: True)
            grid = worst(grid_nodes / f"{net}.drop.csv", 0.0, lambda record: record["Layer"] == "pin")
            spine = worst(engine_run / "ir" / f"{net}.voltage.csv", supply,
                          lambda record: not record["Instance"].startswith("u_head_"))
            path = head[0] + grid[0]
            progress(f"{name} {net}: head {head[0]:.2f} mV at {head[1]}, grid {grid[0]:.2f} mV at "
                     f"({grid[2]:.1f}, {grid[3]:.1f}), spine {spine[0]:.2f} mV at {spine[1]}")
            rows.append((name, span, head_mw, engine_mw, net, head, grid, path, spine))

    def cell(mv):
        return f"{mv:.2f} mV ({100 * mv / 1000 / args.volts:.2f}%)"

    # Write the table
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["Window", "Rail", "Head, M7 crossings to cells", "Engine, bumps to head feed vias",
              "Sum to a head's cells", f"Sum at {VIRUS_SCALE} x", "Engine, bumps to spine cells",
              f"Spine at {VIRUS_SCALE} x", f"Limit ({args.limit_pct:g}%)"]
    for index, text in enumerate(header):
        print(f"   {'*' if index == 0 else ' '} - {text}")
    for name, span, head_mw, engine_mw, net, head, grid, path, spine in rows:
        values = [f"{name} ({span}), head {head_mw:.2f} mW, engine {engine_mw:.2f} mW", net,
                  cell(head[0]), cell(grid[0]), cell(path), cell(VIRUS_SCALE * path),
                  cell(spine[0]), cell(VIRUS_SCALE * spine[0]), f"{limit_mv:.2f} mV"]
        for index, text in enumerate(values):
            print(f"   {'*' if index == 0 else ' '} - {text}")
    print()

    # Name the binding window and check the limit
    binding = max(rows, key=lambda row: max(row[7], row[8][0]))
    worst_mv = VIRUS_SCALE * max(binding[7], binding[8][0])
    verdict = "PASS" if worst_mv <= limit_mv else "FAIL"
    print(f"Binding: the {binding[0]} window on {binding[4]}, {cell(worst_mv)} at {VIRUS_SCALE} times its power "
          f"against {limit_mv:.2f} mV ({verdict}).")
    progress(f"{verdict}: worst {worst_mv:.2f} mV at {VIRUS_SCALE} x, {binding[0]} window, {binding[4]}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
