# Kit cell models and Verilator builds for netlist runs

import os
import pathlib
import re
import subprocess
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
MEMORY_MODELS = sorted((ROOT / "tb/models").glob("fakeram*.sv"))
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SUFFIXES = ["R", "L", "SL"]


class Failure(Exception):
    pass


def kit_models(folder):
    """Copies of the kit's RVT models renamed for each Vt, written into folder."""
    # The kit models RVT cells alone, and the netlists use LVT and SLVT cells
    # too, the clock gates among them. Its primitives are guarded by defines,
    # so they are read once from the three copies.
    source = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for name in KIT_FILES:
        path = source / name
        if not path.is_file():
            raise Failure(f"missing cell models {path}")
        text = path.read_text()
        if "_ASAP7_75t_R" not in text:
            raise Failure(f"{path} names no RVT cell")
        for suffix in SUFFIXES:
            target = folder / name.replace("RVT", f"{suffix}VT").replace(".v", f"_{suffix}.v")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            written.append(target)
    for model in MEMORY_MODELS:
        written.append(model)
    if len(MEMORY_MODELS) < 3:
        raise Failure("the memory models of tb/models are missing")
    return written


def verilator_build(folder, top, files, jobs=4, extra=()):
    """Verilator binary of top from files; returns its path."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "sim"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs),
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--top-module", top, "--Mdir", str(folder / "obj"), "-o", str(binary),
               *extra, *[str(path) for path in files]]
    for path in files:
        if not pathlib.Path(path).is_file():
            raise Failure(f"missing input {path}")
    start = time.time()
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not binary.is_file():
        tail = (folder / "build.log").read_text().splitlines()[-15:]
        for line in tail:
            print(f"  {line}")
        raise Failure(f"Verilator build of {top} failed, see {folder / 'build.log'}")
    print(f"built {top} in {time.time() - start:.0f} s", flush=True)
    return binary


def run_command(command, log_path, timeout):
    """Run a command from the project root; returns its exit code and output lines."""
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([str(item) for item in command], stdout=log, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{pathlib.Path(command[0]).name} ran past {timeout} s, see {log_path}")
    return result.returncode, pathlib.Path(log_path).read_text().splitlines()
