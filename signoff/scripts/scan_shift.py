#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cell_models  # noqa: E402
import netlist  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
BALANCE_MAX = 0.10
HEAD_CHAINS = 8
ENGINE_CHAINS = 9
HEAD_ORDER = [0, 1, 2, 3, 7, 6, 5, 4]
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^DLLx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
MATCH_WINDOW = 64


class Failure(Exception):
    pass


def next_element(connectivity, net, end_net, depth=0):
    """The scan element that a net feeds, through buffers and inverters, with the inversions on the way."""
    if net == end_net:
        return "end", None, None, 0
    loads = connectivity.loads.get(net, [])
    for master, instance, pin in loads:
        if SCAN_FLOP.match(master) and pin == "SI":
            return "flop", instance, connectivity.net_of(instance, "QN"), 1
        if LATCH.match(master) and pin == "D":
            return "latch", instance, connectivity.net_of(instance, "Q"), 0
        if master == "mla_head" and pin.startswith("scan_in["):
            return "head", (instance, int(pin[8:-1])), connectivity.net_of(instance, pin.replace("scan_in", "scan_out")), 0
    if depth < 16:
        for master, instance, pin in loads:
            if pin != "A" or not (BUFFER.match(master) or INVERTER.match(master)):
                continue
            inverted = 1 if INVERTER.match(master) else 0
            kind, name, after, inversions = next_element(connectivity, connectivity.net_of(instance, "Y"),
                                                         end_net, depth + 1)
            if kind:
                return kind, name, after, inversions + inverted
    return None, None, None, 0


def trace_chain(connectivity, index, head_chains=None):
    """Flops, latches, heads and inversions from scan_in[index] to scan_out[index]."""
    start = connectivity.find(f"scan_in[{index}]")
    end_net = connectivity.find(f"scan_out[{index}]")
    flops = latches = own = 0
    inversions = 0
    heads = []
    elements = []
    net = start
    seen = set()
    while True:
        if net is None or net in seen:
            raise Failure(f"chain {index} breaks after {flops} flops ({len(heads)} heads)")
        seen.add(net)
        kind, name, after, inverted = next_element(connectivity, net, end_net)
        inversions += inverted
        if kind == "end":
            break
        if kind is None:
            raise Failure(f"chain {index} breaks after {flops} flops ({len(heads)} heads): "
                          f"net {net} reaches no scan element")
        elements.append((kind, name))
        if kind == "flop":
            flops += 1
            own += 1
        elif kind == "latch":
            latches += 1
        elif kind == "head":
            if head_chains is None:
                raise Failure(f"chain {index} enters head {name[0]}, but no head netlist was given")
            length, polarity = head_chains[name[1]]
            heads.append(name[0])
            flops += length
            inversions += polarity
        net = after
    return {"length": flops, "own": own, "latches": latches, "heads": heads, "polarity": inversions % 2,
            "elements": elements}


def latch_ahead_of_heads(elements):
    """Whether every head of a chain comes straight after a lockup latch."""
    return all(position > 0 and elements[position - 1][0] == "latch"
               for position, (kind, _) in enumerate(elements) if kind == "head")


def ends_on_tied_flop(connectivity, elements):
    """Whether a chain ends on an engine scan flop whose D is tied high."""
    if not elements or elements[-1][0] != "flop":
        return False
    net = connectivity.net_of(elements[-1][1], "D")
    if net is None:
        return False
    if net == "const1":
        return True
    return any(master.startswith("TIEHI") and pin == "H" for master, _, pin in connectivity.loads.get(net, []))


def testbench(path, top, ports, chains, cycles, seed):
    """Testbench that shifts random bits through every chain with scan_en high."""
    lines = ["// Scan shift testbench", "`timescale 1ns/1ps", "module scan_tb;", "  logic clk = 1'b0;"]
    connections = []
    for name, (direction, width) in ports.items():
        declared = "" if width == 1 else f" [{width - 1}:0]"
        if name != "clk":
            lines.append(f"  logic{declared} {name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  bit [{cycles - 1}:0] shifted_in [{chains}];")
    lines.append(f"  bit [{cycles - 1}:0] shifted_out [{chains}];")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // clocks")
    lines.append("  always #5 clk = ~clk;")
    for name in ("clk", "hclk"):
        if name in ports and name != "clk":
            lines.append(f"  assign {name} = clk;")
    lines.append("")
    lines.append("  // shift with scan_en high")
    lines.append("  initial begin")
    lines.append(f"    int seed = {seed};")
    lines.append("    bit value;")
    for name, (direction, width) in ports.items():
        if direction != "input" or name in ("clk", "hclk"):
            continue
        if name == "scan_en":
            lines.append("    scan_en = 1'b1;")
        elif name in ("rst_n", "hresetn"):
            lines.append(f"    {name} = 1'b1;")
        else:
            lines.append(f"    {name} = '0;")
    lines.append("    void'($urandom(seed));")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      @(negedge clk);")
    lines.append(f"      for (int chain = 0; chain < {chains}; chain++) begin")
    lines.append("        shifted_out[chain][cycle] = scan_out[chain];")
    lines.append("        value = 1'($urandom);")
    lines.append("        shifted_in[chain][cycle] = value;")
    lines.append("        scan_in[chain] = value;")
    lines.append("      end")
    lines.append("    end")
    lines.append(f"    for (int chain = 0; chain < {chains}; chain++) begin")
    lines.append("      $display(\"scan: chain %0d in %b\", chain, shifted_in[chain]);")
    lines.append("      $display(\"scan: chain %0d out %b\", chain, shifted_out[chain]);")
    lines.append("    end")
    lines.append("    $display(\"scan: shifted %0d cycles\", " + str(cycles) + ");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def measured_delay(shifted_in, shifted_out, expected):
    """Delay and polarity at which the output repeats the input; the expected one is tried first."""
    cycles = len(shifted_in)
    value_in = int("".join("1" if bit == "1" else "0" for bit in reversed(shifted_in)), 2)
    value_out = int("".join("1" if bit == "1" else "0" for bit in reversed(shifted_out)), 2)
    known_out = int("".join("1" if bit in "01" else "0" for bit in reversed(shifted_out)), 2)
    candidates = [expected] + [delay for delay in range(cycles) if delay != expected]
    for delay in candidates:
        window = cycles - delay
        if delay < 0 or window < MATCH_WINDOW:
            continue
        mask = (1 << window) - 1
        if (known_out >> delay) & mask != mask:
            continue
        difference = ((value_out >> delay) ^ value_in) & mask
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None, None


def main():
    build = pathlib.Path(os.environ.get("BUILD", ROOT / "build"))
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("level", choices=["head", "engine"])
    parser.add_argument("--netlist", type=pathlib.Path, help="the level's netlist (default: its final one)")
    parser.add_argument("--head-netlist", type=pathlib.Path,
                        default=build / "head/results/asap7/head/base/6_final.v")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "project"], default="project",
                        help="the project's four-state simulator (default), or Verilator with random starts, whose zero-delay build shifts some chains early")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.netlist is None:
        variant = "eco" if args.level == "engine" else "base"
        args.netlist = build / f"{args.level}/results/asap7/{args.level}/{variant}/6_final.v"
    out = args.out or build / f"scripts/scan_shift/{args.level}"
    top = f"mla_{args.level}"
    chains = HEAD_CHAINS if args.level == "head" else ENGINE_CHAINS

    misses = []

    def check(ok, text):
        print(f"scan: {'pass' if ok else 'FAIL'}: {text}", flush=True)
        if not ok:
            misses.append(text)

    try:
        # Trace the head's chains, alone or inside the engine
        print(f"scan: reading {args.head_netlist if args.level == 'engine' else args.netlist}", flush=True)
        head_path = args.head_netlist if args.level == "engine" else args.netlist
        head_modules = netlist.read(head_path)
        if "mla_head" not in head_modules:
            raise Failure(f"{head_path} defines no mla_head")
        head_connectivity = netlist.Connectivity(head_modules["mla_head"])
        head_chains = []
        for index in range(HEAD_CHAINS):
            chain = trace_chain(head_connectivity, index)
            head_chains.append((chain["length"], chain["polarity"]))
            print(f"scan: head chain {index}: {chain['length']} flops, "
                  f"{'inverting' if chain['polarity'] else 'not inverting'}", flush=True)
        lengths = [length for length, _ in head_chains]
        spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
        check(spread <= BALANCE_MAX, f"head chains from {min(lengths)} to {max(lengths)} flops, "
              f"spread {100 * spread:.1f}% (target <= {100 * BALANCE_MAX:g}%)")

        # Trace the level's chains
        if args.level == "engine":
            print(f"scan: reading {args.netlist}", flush=True)
            modules = netlist.read(args.netlist)
            if top not in modules:
                raise Failure(f"{args.netlist} defines no {top}")
            connectivity = netlist.Connectivity(modules[top])
            expected = []
            for index in range(chains):
                chain = trace_chain(connectivity, index, head_chains)
                expected.append(chain)
                heads = chain["heads"]
                print(f"scan: chain {index}: {chain['length']} flops ({chain['own']} in the engine, "
                      f"{len(heads)} heads, {chain['latches']} lockup latches)", flush=True)
                if index < HEAD_CHAINS:
                    order = [f"u_head_{k}" for k in HEAD_ORDER]
                    found = " ".join(head.rsplit("_", 1)[-1] for head in heads)
                    check(heads == order and latch_ahead_of_heads(chain["elements"]),
                          f"chain {index} passes heads {found} behind a lockup latch each "
                          f"(expected {' '.join(str(k) for k in HEAD_ORDER)})")
                else:
                    check(not heads, "chain 8 stays in the engine")
                check(ends_on_tied_flop(connectivity, chain["elements"]),
                      f"chain {index} ends on an engine scan flop with D tied high")
            ports = {name: (direction, modules[top].widths.get(name, (0, 0))[0] + 1)
                     for name, direction in modules[top].ports.items()}
            sources = [args.netlist, head_path]
        else:
            expected = [{"length": length, "polarity": polarity} for length, polarity in head_chains]
            ports = {name: (direction, head_modules[top].widths.get(name, (0, 0))[0] + 1)
                     for name, direction in head_modules[top].ports.items()}
            sources = [head_path]
        for name in ("scan_en", "scan_in", "scan_out", "clk"):
            if name not in ports:
                raise Failure(f"{top} has no port {name}")
        if ports["scan_in"][1] != chains or ports["scan_out"][1] != chains:
            raise Failure(f"{top} has {ports['scan_in'][1]} scan inputs, expected {chains}")

        # Write the testbench and the kit's models
        longest = max(chain["length"] for chain in expected)
        cycles = longest + max(256, longest // 4)
        out.mkdir(parents=True, exist_ok=True)
        bench = out / "scan_tb.sv"
        testbench(bench, top, ports, chains, cycles, args.seed)
        models = cell_models.kit_models(out / "models")
        files = [bench, *sources, *models]

        # Shift in Verilator, or in four states in the simulator
        if args.simulator == "verilator":
            print(f"scan: building {top} in Verilator, {cycles} shift cycles", flush=True)
            extra = []
            if args.level == "engine":
                # Build the head once for its eight copies
                config = out / "hierarchy.vlt"
                config.write_text('`verilator_config\nhier_block -module "mla_head"\n')
                extra = ["--hierarchical", str(config)]
            binary = cell_models.verilator_build(out / "sim", "scan_tb", files, args.jobs, extra)
            command = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
        else:
            file_list = out / "files.f"
            file_list.write_text("\n".join(str(path) for path in files) + "\n")
            command = [ROOT / "tools/simulate.sh", file_list, "scan_tb"]
        print(f"scan: shifting {cycles} cycles", flush=True)
        code, lines = cell_models.run_command(command, out / "shift.log", args.timeout)
        if code != 0:
            raise Failure(f"the simulation ended with code {code}, see {out / 'shift.log'}")
        streams = {}
        for line in lines:
            found = re.match(r"^scan: chain (\d+) (in|out) ([01xXzZ]+)$", line)
            if found:
                streams[(int(found.group(1)), found.group(2))] = list(reversed(found.group(3).lower()))
        for index, chain in enumerate(expected):
            if (index, "in") not in streams or (index, "out") not in streams:
                raise Failure(f"no shift record of chain {index}")
            delay, polarity = measured_delay(streams[(index, "in")], streams[(index, "out")], chain["length"])
            if delay is None:
                check(False, f"chain {index}: the pattern never emerges at scan_out[{index}]")
                continue
            inversion = "inverted" if polarity else "upright"
            check(delay == chain["length"] and polarity == chain["polarity"],
                  f"chain {index}: pattern emerges after {delay} cycles, {inversion} "
                  f"(netlist: {chain['length']} flops, {'inverted' if chain['polarity'] else 'upright'})")
    except (Failure, netlist.Failure, cell_models.Failure) as error:
        print(f"scan: FAIL: {error}", flush=True)
        return 1

    if misses:
        print(f"scan: FAIL: {len(misses)} checks failed", flush=True)
        return 1
    print("scan: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
