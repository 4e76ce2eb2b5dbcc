#!/usr/bin/env python3
# Flat timing across the engine and its heads

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SESSION = pathlib.Path(__file__).resolve().with_name("flat_timing.tcl")

# Clock tree budget at SS with the late derate, in ps
INSERTION_MAX = 590.0
SKEW_MAX = 100.0
PORT_TO_PIN_MAX = 310.0
PIN_SPREAD_MAX = 25.0
PIN_TO_FLOP_MAX = 250.0
HEAD_SPREAD_MAX = 50.0

# Cell libraries of each corner, every Vt the flow may use
LIBERTY_GROUPS = [("INVBUF", "220122", ".lib.gz"), ("SIMPLE", "211120", ".lib.gz"),
                  ("AO", "211120", ".lib.gz"), ("OA", "211120", ".lib.gz"), ("SEQ", "220123", ".lib")]
VTS = ["LVT", "RVT", "SLVT"]
MEMORIES = ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"]
FIGURE = re.compile(r"^flat: figure (.+) (-?[0-9.]+|-?inf|nan)$")
PATH = re.compile(r"^flat: path (max|min) (-?[0-9.]+) (\S+) (\S+) (\S+) (\S+)$")


class Verdict:
    def __init__(self):
        self.misses = []
        self.rows = []

    def check(self, name, value, limit, low=False):
        ok = value >= limit if low else value <= limit
        relation = ">=" if low else "<="
        self.rows.append((name, value, f"{relation} {limit:g}", "pass" if ok else "FAIL"))
        print(f"flat: {'pass' if ok else 'FAIL'}: {name} {value:.1f} (target {relation} {limit:g})", flush=True)
        if not ok:
            self.misses.append(name)

    def fail(self, text):
        print(f"flat: FAIL: {text}", flush=True)
        self.misses.append(text)


def liberty(corner):
    base = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in VTS:
        for group, date, extension in LIBERTY_GROUPS:
            files.append(base / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}{extension}")
    files += [base / f"{memory}.lib" for memory in MEMORIES]
    return files


def corner_path(path, corner):
    """A parasitics file of one corner: '{corner}' in its name stands for SS or FF."""
    return pathlib.Path(str(path).replace("{corner}", corner))


def run_session(args, mode, corner, clock_figures, log_path):
    env = dict(os.environ)
    env.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_CLOCK_FIGURES": "1" if clock_figures else "0",
        "FLAT_HEADS": " ".join(f"u_head_{k}" for k in range(args.heads)),
        "FLAT_LIBERTY": " ".join(str(path) for path in liberty(corner)),
        "FLAT_ENGINE_NETLIST": str(args.engine_netlist.resolve()),
        "FLAT_HEAD_NETLIST": str(args.head_netlist.resolve()),
        "FLAT_ENGINE_SPEF": str(corner_path(args.engine_spef, corner).resolve()),
        "FLAT_HEAD_SPEF": str(corner_path(args.head_spef, corner).resolve()),
        "FLAT_SDC": f"constraints/engine_{mode}.sdc",
        "FLAT_MEMORY_SDC": "constraints/head_memories.sdc",
    })
    command = [args.sta, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(SESSION)]
    figures = {}
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if line.startswith("flat: path"):
                match = PATH.match(line)
                if not match:
                    print(f"flat: FAIL: cannot parse '{line}'", flush=True)
                    figures["unparsed"] = True
                    continue
                figures.setdefault("paths", []).append(match.groups())
            elif line.startswith("flat: figure"):
                match = FIGURE.match(line)
                if not match:
                    print(f"flat: FAIL: cannot parse '{line}'", flush=True)
                    figures["unparsed"] = True
                    continue
                figures[match.group(1)] = float(match.group(2))
            elif line.startswith("flat:") or line.startswith("Error"):
                print(f"  {mode} {corner}: {line}", flush=True)
        process.wait()
    return process.returncode, figures


def inside_one_head(start, end):
    """True when a path starts and ends in the same head."""
    match = re.match(r"(u_head_[0-9]+)/", start)
    return bool(match) and end.startswith(match.group(1) + "/")


def path_class(start, end, start_clock, end_clock):
    """Name the kind of a timing path from its ends."""
    def level(name):
        match = re.match(r"(u_head_[0-9]+)/", name)
        return match.group(1) if match else "engine"

    if "scan_lockup" in start or "scan_lockup" in end:
        return "scan hop"
    if start_clock != end_clock and "-" not in (start_clock, end_clock):
        return "crossing"
    if end.endswith("/SI"):
        return "scan hop"
    if level(start) != level(end):
        return "head port"
    if start.startswith("u_column_") or end.startswith("u_column_"):
        return "spine pipeline"
    if "/" not in start and "." not in start or "/" not in end and "." not in end:
        return "engine port"
    if level(start) != "engine":
        return "inside a head"
    return "engine logic"


def session_checks(verdict, mode, corner, figures):
    for key in ("unannotated_nets", "partly_annotated_nets", "unconstrained_endpoints", "unclocked_registers",
                "flops_without_clock_edge", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps"):
        if key not in figures:
            verdict.fail(f"{mode} {corner}: no figure {key}")
            return
    verdict.check(f"{mode} {corner} loaded nets without parasitics", figures["unannotated_nets"], 0)
    verdict.check(f"{mode} {corner} partly annotated nets", figures["partly_annotated_nets"], 0)
    verdict.check(f"{mode} {corner} unconstrained endpoints", figures["unconstrained_endpoints"], 0)
    verdict.check(f"{mode} {corner} unclocked registers", figures["unclocked_registers"], 0)
    verdict.check(f"{mode} {corner} flops without a clock edge", figures["flops_without_clock_edge"], 0)
    verdict.check(f"{mode} {corner} setup WNS ps", figures["setup_wns_ps"], 0.0, low=True)
    verdict.check(f"{mode} {corner} setup TNS ps", figures["setup_tns_ps"], 0.0, low=True)
    verdict.check(f"{mode} {corner} hold WNS ps", figures["hold_wns_ps"], 0.0, low=True)


def clock_checks(verdict, heads, figures):
    latest = []
    earliest = []
    pins = {}
    for k in range(heads):
        head = f"u_head_{k}"
        keys = [f"{name} {head}" for name in ("head_pin_ps", "head_flops", "head_latest_ps", "head_earliest_ps")]
        if not all(key in figures for key in keys):
            verdict.fail(f"no clock figures for {head}")
            return
        pin, flops, late, early = (figures[key] for key in keys)
        pins[head] = pin
        latest.append(late)
        earliest.append(early)
        print(f"flat: {head}: pin {pin:.1f} ps, {int(flops)} flops from {early:.1f} to {late:.1f} ps", flush=True)
        verdict.check(f"{head} clock pin to flop ps", late - pin, PIN_TO_FLOP_MAX)
        verdict.check(f"{head} skew ps", late - early, HEAD_SPREAD_MAX)
    if "engine_latest_ps" in figures:
        latest.append(figures["engine_latest_ps"])
        earliest.append(figures["engine_earliest_ps"])
        print(f"flat: engine: {int(figures['engine_flops'])} flops from {figures['engine_earliest_ps']:.1f} "
              f"to {figures['engine_latest_ps']:.1f} ps", flush=True)
    else:
        verdict.fail("no engine flop on clk")
    verdict.check("port to head clock pin ps (latest)", max(pins.values()), PORT_TO_PIN_MAX)
    verdict.check("head clock pin spread ps", max(pins.values()) - min(pins.values()), PIN_SPREAD_MAX)
    verdict.check("clock insertion ps (latest flop)", max(latest), INSERTION_MAX)
    verdict.check("clock skew ps (every flop)", max(latest) - min(earliest), SKEW_MAX)


def main():
    build = pathlib.Path(os.environ.get("BUILD", ROOT / "build"))
    engine_results = build / "engine/results/asap7/engine/eco"
    head_results = build / "head/results/asap7/head/base"
    parser = argparse.ArgumentParser(description="Flat timing of the engine with every head")
    parser.add_argument("--engine-netlist", type=pathlib.Path, default=engine_results / "6_final.v")
    parser.add_argument("--head-netlist", type=pathlib.Path, default=head_results / "6_final.v")
    # One file for every corner, or one a corner where the name holds
    # '{corner}', such as sign-off's parasitics/{corner}.spef
    parser.add_argument("--engine-spef", type=pathlib.Path, default=engine_results / "6_final.spef")
    parser.add_argument("--head-spef", type=pathlib.Path, default=head_results / "6_final.spef")
    parser.add_argument("--modes", default="func,shift,bist")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--clock-mode", default="func", help="mode whose SS session measures the tree")
    parser.add_argument("--heads", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4, help="threads of each timer session")
    parser.add_argument("--jobs", type=int, default=1, help="timer sessions at once")
    parser.add_argument("--sta", default=os.environ.get("STA_EXE", "sta"))
    parser.add_argument("--out", type=pathlib.Path, default=build / "scripts/flat_timing")
    args = parser.parse_args()

    verdict = Verdict()
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    inputs = [args.engine_netlist, args.head_netlist]
    inputs += [corner_path(spef, corner) for spef in (args.engine_spef, args.head_spef) for corner in corners]
    for path in dict.fromkeys(inputs):
        if not path.is_file():
            verdict.fail(f"missing input {path}")
    if verdict.misses:
        return 1
    args.out.mkdir(parents=True, exist_ok=True)

    # Run one session per mode and corner
    if args.clock_mode not in modes or "SS" not in corners:
        verdict.fail(f"the tree is measured in mode {args.clock_mode} at SS, which this run leaves out")
        return 1
    sessions = [(mode, corner) for mode in modes for corner in corners]

    def start(mode, corner):
        log_path = args.out / f"{mode}_{corner}.log"
        print(f"flat: session {mode} {corner}, log {log_path}", flush=True)
        return run_session(args, mode, corner, mode == args.clock_mode and corner == "SS", log_path)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
        results = [pool.submit(start, mode, corner) for mode, corner in sessions]
        results = [result.result() for result in results]

    # Judge the sessions in order
    for (mode, corner), (code, figures) in zip(sessions, results):
        if code != 0 or "unparsed" in figures:
            verdict.fail(f"{mode} {corner}: the session ended with code {code}")
            continue
        session_checks(verdict, mode, corner, figures)
        if mode == args.clock_mode and corner == "SS":
            clock_checks(verdict, args.heads, figures)

    # Worst paths: setup at SS and hold at FF, each with its class, the ten
    # worst of all and the ten worst that leave or avoid the heads
    with open(args.out / "worst_paths.tsv", "w") as table:
        table.write("mode\tcorner\tcheck\tlist\trank\tslack_ps\tclass\tstartpoint\tendpoint\n")
        for (mode, corner), (code, figures) in zip(sessions, results):
            side = {"SS": "max", "FF": "min"}.get(corner)
            if not side:
                continue
            check = "setup" if side == "max" else "hold"
            # Each end once, worst first: a path can come from more than one list
            paths = {}
            for path in figures.get("paths", []):
                if path[0] == side and (path[2], path[3]) not in paths:
                    paths[(path[2], path[3])] = (*path[1:], path_class(*path[2:]))
            paths = sorted(paths.values(), key=lambda path: float(path[0]))
            if not paths:
                verdict.fail(f"{mode} {corner}: no {side} paths listed")
            lists = {"all": paths[:10], "outside heads": [path for path in paths if not inside_one_head(path[1], path[2])][:10]}
            if len(lists["outside heads"]) < 10:
                verdict.fail(f"{mode} {corner}: fewer than ten {check} paths outside the heads listed")
            for name, chosen in lists.items():
                for rank, (slack, start, end, _, _, kind) in enumerate(chosen, 1):
                    table.write(f"{mode}\t{corner}\t{check}\t{name}\t{rank}\t{slack}\t{kind}\t{start}\t{end}\n")
                    print(f"flat: {mode} {corner} {check} {name} {rank}: {slack} ps, {kind}, {start} -> {end}",
                          flush=True)

    # Summary table
    with open(args.out / "summary.tsv", "w") as summary:
        summary.write("figure\tvalue\ttarget\tresult\n")
        for name, value, target, result in verdict.rows:
            summary.write(f"{name}\t{value:.1f}\t{target}\t{result}\n")
    if verdict.misses:
        print(f"flat: FAIL: {len(verdict.misses)} targets missed or not measured", flush=True)
        return 1
    print("flat: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
