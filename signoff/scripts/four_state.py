#!/usr/bin/env python3
# Four-state reset check of the engine's control outputs

import argparse
import glob
import json
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cell_models  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
SIMULATE = ROOT / "tools/simulate.sh"
CORE_OUTPUTS = ["in_ready", "out_valid", "out_last", "mbist_done", "mbist_fail"]
FABRIC_OUTPUTS = ["hreadyout", "hresp"]
RESET_CYCLES = 16
CHECK_CYCLES = 64

BENCH = """\
// Four-state reset testbench
`timescale 1ns/1ps
module four_state_tb;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic [2:0] in_kind = '0;
  logic [2:0] in_head = '0;
  logic [8:0] in_addr = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic [2:0] out_head;
  logic out_last;
  logic scan_en = 1'b0;
  logic mbist_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic mbist_done;
  logic mbist_fail;
  int unknown = 0;
  bit reported [string];

  mla_engine dut (.*);

  // clocks, 1111 ps and 2000 ps
  always #0.5555 clk = ~clk;
  initial begin
    #0.3;
    forever #1.0 hclk = ~hclk;
  end

  // report each control output that is unknown at an edge
  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("four-state: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // reset both domains from an unknown start, then watch the outputs
  initial begin
    $display("four-state: resets low for @RESET@ cycles");
    repeat (@RESET@) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("four-state: resets released at %0.3f ns", $realtime);
    repeat (@CHECK@) begin
      @(negedge clk);
@CORE@
    end
    $display("four-state: checked @CHECK@ cycles, %0d unknown values", unknown);
    if (unknown > 0) begin
      $error("control outputs unknown after reset");
    end else begin
      $display("four-state: no unknown control output");
    end
    $finish;
  end

  // fabric outputs at each hclk edge after release
  always @(negedge hclk) begin
    if (hresetn === 1'b1) begin
@FABRIC@
    end
  end
endmodule
"""


class Failure(Exception):
    pass


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for pattern in design["files"]:
        found = sorted(glob.glob(str(ROOT / pattern)))
        if not found:
            raise Failure(f"design.json names {pattern}, which matches no file")
        files += found
    return files


def main():
    build = pathlib.Path(os.environ.get("BUILD", ROOT / "build"))
    parser = argparse.ArgumentParser(description="Reset the engine from X and look for unknown control outputs")
    parser.add_argument("--source", choices=["auto", "netlist", "rtl"], default="auto",
                        help="auto takes the final netlists once both exist, else the RTL")
    parser.add_argument("--netlist", type=pathlib.Path, default=build / "engine/results/asap7/engine/eco/6_final.v")
    parser.add_argument("--head-netlist", type=pathlib.Path,
                        default=build / "head/results/asap7/head/base/6_final.v")
    parser.add_argument("--rtl", type=pathlib.Path, nargs="*", help="RTL files in place of design.json's")
    parser.add_argument("--out", type=pathlib.Path, default=build / "scripts/four_state")
    args = parser.parse_args()

    try:
        # Pick the design files
        source = args.source
        if source == "auto":
            source = "netlist" if args.netlist.is_file() and args.head_netlist.is_file() else "rtl"
            if source == "rtl":
                print("four-state: no final netlists yet, so the RTL is simulated", flush=True)
        args.out.mkdir(parents=True, exist_ok=True)
        if source == "netlist":
            for path in (args.netlist, args.head_netlist):
                if not path.is_file():
                    raise Failure(f"missing netlist {path}")
            files = [str(args.netlist), str(args.head_netlist)]
            files += [str(path) for path in cell_models.kit_models(args.out / "models")]
        else:
            files = [str(path) for path in args.rtl] if args.rtl else rtl_files()
            files += [str(path) for path in cell_models.kit_models(args.out / "models")]
        for path in files:
            if not pathlib.Path(path).is_file():
                raise Failure(f"missing input {path}")
        print(f"four-state: simulating the engine's {source} ({len(files)} files)", flush=True)

        # Write the testbench and the file list
        core = "\n".join(f'      check("{name}", {name});' for name in CORE_OUTPUTS)
        fabric = "\n".join(f'      check("{name}", {name});' for name in FABRIC_OUTPUTS)
        bench = BENCH.replace("@RESET@", str(RESET_CYCLES)).replace("@CHECK@", str(CHECK_CYCLES))
        bench = bench.replace("@CORE@", core).replace("@FABRIC@", fabric)
        (args.out / "four_state_tb.sv").write_text(bench)
        file_list = args.out / "files.f"
        file_list.write_text("\n".join(files + [str(args.out / "four_state_tb.sv")]) + "\n")

        # Run in the project simulator
        if not SIMULATE.is_file():
            raise Failure(f"missing {SIMULATE}")
        log_path = args.out / "sim.log"
        with open(log_path, "w") as log:
            process = subprocess.Popen([str(SIMULATE), str(file_list), "four_state_tb"], cwd=ROOT,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            lines = []
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith("four-state:"):
                    print(f"  {line.rstrip()}", flush=True)
            process.wait()
        summary = [line for line in lines if re.match(r"^four-state: checked \d+ cycles", line)]
        if process.returncode != 0:
            errors = [line for line in lines if re.search(r"\berror\b", line, re.I)]
            for line in (errors or lines)[-10:]:
                print(f"  {line}")
            if errors:
                print(f"four-state: {len(errors)} errors in the run", flush=True)
            raise Failure(f"the simulation ended with code {process.returncode}, see {log_path}")
        if not summary or not any(line == "four-state: no unknown control output" for line in lines):
            raise Failure(f"the simulation did not report its check, see {log_path}")
    except (Failure, cell_models.Failure) as error:
        print(f"four-state: FAIL: {error}", flush=True)
        return 1
    print("four-state: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
