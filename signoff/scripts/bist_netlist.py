#!/usr/bin/env python3
# Memory BIST runs of the testbench on the final netlists

import argparse
import json
import os
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cell_models  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
SIMULATE = ROOT / "tools/simulate.sh"
RUNS = ["bist", "bist_fault", "bist_fault_all"]


def main():
    build = pathlib.Path(os.environ.get("BUILD", ROOT / "build"))
    parser = argparse.ArgumentParser(description="Run the bench's BIST runs on the engine and head netlists")
    parser.add_argument("--netlist", type=pathlib.Path, default=build / "engine/results/asap7/engine/eco/6_final.v")
    parser.add_argument("--head-netlist", type=pathlib.Path,
                        default=build / "head/results/asap7/head/base/6_final.v")
    parser.add_argument("--out", type=pathlib.Path, default=build / "scripts/bist_netlist")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    failed = []
    try:
        # Bench files and clock from the design file
        design = json.loads((ROOT / "design.json").read_text())
        bench = design["bench"]
        bench_files = [ROOT / name for name in bench["files"]]
        period = design["clocks"][0]["period_ns"]
        timescale = bench.get("timescale", "1ns/1ps")

        # Take each BIST run's plusargs from the bench's list
        runs = {}
        for entry in bench["plusargs"]:
            words = entry.split()
            if words and words[0].startswith("+test=") and words[0][6:] in RUNS:
                runs[words[0][6:]] = words
        missing = [name for name in RUNS if name not in runs]
        if missing:
            raise cell_models.Failure(f"design.json lists no bench run {', '.join(missing)}")
        for path in (args.netlist, args.head_netlist):
            if not path.is_file():
                raise cell_models.Failure(f"missing netlist {path}")

        # List the netlists, the kit's models and the bench
        args.out.mkdir(parents=True, exist_ok=True)
        models = cell_models.kit_models(args.out / "models")
        file_list = args.out / "files.f"
        file_list.write_text("\n".join(str(path) for path in [*models, args.netlist, args.head_netlist,
                                                               *bench_files]) + "\n")
        if not SIMULATE.is_file():
            raise cell_models.Failure(f"missing {SIMULATE}")
        print(f"bist: {bench['top']} on {args.netlist} and {args.head_netlist}", flush=True)

        # Run each BIST run in four states and read its verdict
        for name in RUNS:
            plusargs = runs[name]
            log_path = args.out / f"{name}.log"
            print(f"bist: run {' '.join(plusargs)}", flush=True)
            command = [str(SIMULATE), str(file_list), bench["top"], *plusargs, f"+period_ns={period}",
                       "--timescale", timescale]
            code, lines = cell_models.run_command(command, log_path, args.timeout)
            for line in lines:
                if "BIST done" in line or "ERROR" in line:
                    print(f"  {line}", flush=True)
            printed = [line.strip() for line in lines if line.strip()]
            verdict = printed[-1] if printed else ""
            if code != 0 or verdict != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
                print(f"bist: FAIL: {name} (exit {code}, last line '{verdict}'), see {log_path}", flush=True)
                failed.append(name)
            else:
                print(f"bist: pass: {name}", flush=True)
    except cell_models.Failure as error:
        print(f"bist: FAIL: {error}", flush=True)
        return 1

    if failed:
        print(f"bist: FAIL: {', '.join(failed)}", flush=True)
        return 1
    print("bist: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
