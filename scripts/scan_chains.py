#!/usr/bin/env python3
# Scan chain lists of a level

import argparse
import csv
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "signoff/scripts"))

import netlist  # noqa: E402
import scan_shift  # noqa: E402

CLOCK_OUTPUTS = ("Y", "GCLK")
CLOCK_INPUTS = ("A", "CLK")


class Failure(Exception):
    pass


def clock_port(connectivity, instance, ports):
    """Clock port that reaches an element's clock pin through buffers, inverters and clock gates."""
    net = connectivity.net_of(instance, "CLK")
    for _ in range(64):
        if net is None:
            return None
        for port in ports:
            if net == connectivity.find(port):
                return port
        drivers = [(name, pin) for _, name, pin in connectivity.loads.get(net, []) if pin in CLOCK_OUTPUTS]
        if len(drivers) != 1:
            return None
        driver = drivers[0][0]
        net = next((connectivity.net_of(driver, pin) for pin in CLOCK_INPUTS
                    if connectivity.net_of(driver, pin) is not None), None)
    return None


def chain_count(module):
    width = module.widths.get("scan_in")
    if "scan_in" not in module.ports:
        raise Failure(f"{module.name} has no scan_in port")
    return 1 if width is None else abs(width[0] - width[1]) + 1


def main():
    parser = argparse.ArgumentParser(description="List the scan chains of a final netlist")
    parser.add_argument("level", choices=["head", "engine"])
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--head-netlist", type=pathlib.Path, help="the head's netlist, for the engine's chains")
    parser.add_argument("--out-dir", required=True, type=pathlib.Path)
    args = parser.parse_args()
    top = f"mla_{args.level}"

    try:
        # Trace the head's chains, which the engine's chains pass through
        head_path = args.netlist if args.level == "head" else args.head_netlist
        if head_path is None:
            raise Failure("the engine's chains need --head-netlist")
        print(f"chains: reading {head_path}", flush=True)
        head_modules = netlist.read(head_path)
        if "mla_head" not in head_modules:
            raise Failure(f"{head_path} defines no mla_head")
        head_connectivity = netlist.Connectivity(head_modules["mla_head"])
        head_chains = []
        for index in range(chain_count(head_modules["mla_head"])):
            chain = scan_shift.trace_chain(head_connectivity, index)
            head_chains.append((chain["length"], chain["polarity"]))

        # Trace the level's own chains
        if args.level == "head":
            module, connectivity = head_modules["mla_head"], head_connectivity
        else:
            print(f"chains: reading {args.netlist}", flush=True)
            modules = netlist.read(args.netlist)
            if top not in modules:
                raise Failure(f"{args.netlist} defines no {top}")
            module = modules[top]
            connectivity = netlist.Connectivity(module)
        ports = [name for name, direction in module.ports.items() if direction == "input" and "clk" in name]
        summary = []
        order = []
        for index in range(chain_count(module)):
            chain = scan_shift.trace_chain(connectivity, index, head_chains if args.level == "engine" else None)
            elements = chain["elements"]
            if not elements:
                raise Failure(f"chain {index} holds no element")
            clocks = sorted({clock_port(connectivity, name, ports) or "unknown"
                             for kind, name in elements if kind in ("flop", "latch")})
            if "unknown" in clocks:
                raise Failure(f"chain {index}: an element's clock reaches no clock port")
            latches = [name for kind, name in elements if kind == "latch"]
            heads = [name[0] for kind, name in elements if kind == "head"]
            summary.append({
                "chain": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                "clock": " ".join(clocks), "length": chain["length"], "own_flops": chain["own"],
                "heads": " ".join(heads), "lockup_latches": " ".join(latches),
                "output": "inverted" if chain["polarity"] else "upright",
            })
            for position, (kind, name) in enumerate(elements, 1):
                if kind == "head":
                    head_length = head_chains[name[1]][0]
                    order.append([index, position, kind, name[0], name[1], head_length])
                else:
                    order.append([index, position, kind, name, "", 1 if kind == "flop" else 0])
            print(f"chains: chain {index}: {chain['length']} flops ({chain['own']} own, {len(heads)} heads), "
                  f"{len(latches)} lockup latches, clock {' '.join(clocks)}, "
                  f"{'inverted' if chain['polarity'] else 'upright'} at scan_out[{index}]", flush=True)

        # Write the summary and the order of elements
        args.out_dir.mkdir(parents=True, exist_ok=True)
        summary_path = args.out_dir / f"{top}_scan_chains.csv"
        with open(summary_path, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(summary[0]))
            writer.writeheader()
            writer.writerows(summary)
        order_path = args.out_dir / f"{top}_scan_order.csv"
        with open(order_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["chain", "position", "kind", "instance", "head_chain", "flops"])
            writer.writerows(order)
    except (Failure, scan_shift.Failure, netlist.Failure) as error:
        print(f"chains: FAIL: {error}", flush=True)
        return 1
    print(f"chains: wrote {summary_path} and {order_path}, {len(order)} elements", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
