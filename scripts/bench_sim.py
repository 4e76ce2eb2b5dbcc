#!/usr/bin/env python3
# Bench runs in the four-state simulator

import argparse
import glob
import json
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "signoff/scripts"))

import cell_models  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="run the bench's runs in the four-state simulator")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/bench_sim")
    parser.add_argument("--only", nargs="*", help="runs whose plusargs contain one of these words")
    parser.add_argument("--skip", nargs="*", default=[], help="runs whose plusargs contain one of these words are left out")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of a run outside the design's list, run in place of the list")
    parser.add_argument("--define", nargs="*", default=[], help="macros defined for the bench, such as VIRUS_CENSUS")
    parser.add_argument("--plusargs", nargs="*", default=[],
                        help="plusargs put ahead of every selected run's own, so that they take precedence")
    parser.add_argument("--swap", action="append", default=[], metavar="DESIGN=MODEL",
                        help="replace a design file of the list by a simulation model, such as "
                             "rtl/common/mla_sync.sv=tb/models/mla_sync_jitter.sv")
    args = parser.parse_args()

    # Collect the sources, the memory models and the kit's cells
    design = json.loads((ROOT / args.design).read_text())
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    sources = []
    for pattern in [*design["files"], *design["bench"]["files"]]:
        matches = sorted(glob.glob(str(ROOT / pattern)))
        if not matches:
            print(f"bench_sim: no file matches {pattern}")
            return 1
        sources += [pathlib.Path(name) for name in matches]

    # Put each model in the place of the design file it stands for
    for swap in args.swap:
        design_name, _, model_name = swap.partition("=")
        design_file = (ROOT / design_name).resolve()
        model_file = (ROOT / model_name).resolve()
        listed = [path.resolve() for path in sources]
        if design_file not in listed:
            print(f"bench_sim: cannot swap {design_name}: it is not in the file list")
            return 1
        if not model_name or not model_file.is_file():
            print(f"bench_sim: cannot swap {design_name}: no model file {model_name}")
            return 1
        sources[listed.index(design_file)] = model_file
        print(f"bench_sim: {design_name} replaced by {model_name}", flush=True)
    files = [path for path in cell_models.kit_models(out / "cells") if "empty" not in path.name] + sources
    listing = out / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))

    # Run each entry, as the sign-off bench does, with the core period last
    period = design["clocks"][0]["period_ns"]
    runs = args.run or design["bench"]["plusargs"]
    if args.only:
        runs = [run for run in runs if any(word in run for word in args.only)]
    runs = [run for run in runs if not any(word in run for word in args.skip)]
    if not runs:
        print("bench_sim: no run selected")
        return 1
    failed = []
    for number, plusargs in enumerate(runs):
        log = out / f"run{number}.log"
        start = time.time()
        command = [str(ROOT / "tools/simulate.sh"), str(listing), design["bench"]["top"],
                   *[f"+define+{name}" for name in args.define], *args.plusargs, *plusargs.split(),
                   f"+period_ns={period}"]
        with open(log, "w") as stream:
            done = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
        lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
        passed = done.returncode == 0 and any(line.startswith("BENCH PASS") for line in lines[-5:])
        verdict = "pass" if passed else "FAIL"
        print(f"bench_sim: {' '.join([*args.plusargs, plusargs])}: {verdict} in {time.time() - start:.1f} s ({log})", flush=True)
        if not passed:
            failed.append(plusargs)
    print(f"{len(runs) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
