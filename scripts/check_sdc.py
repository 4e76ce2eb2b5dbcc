#!/usr/bin/env python3
# Load check of stand-alone constraints

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

SOURCE = re.compile(r"^\s*source\b")
PROBLEM = re.compile(r"\b(error|warning)\b", re.IGNORECASE)
MARKER = "check sdc: reading constraints"
DONE = "check sdc: done"


def tcl_word(value):
    return "{" + str(value) + "}"


def session(args):
    """Tcl of a fresh timing session on the netlist, then the constraints and reports."""
    lines = [f"read_liberty {tcl_word(lib)}" for lib in args.lib]
    lines.append(f"read_verilog {tcl_word(args.netlist)}")
    lines.append(f"link_design {args.top}")
    if args.spef:
        lines.append(f"read_spef {tcl_word(args.spef)}")
    lines.append(f'puts "{MARKER}"')
    lines.append(f"if {{[catch {{read_sdc {tcl_word(args.sdc)}}} message]}} {{")
    lines.append('  puts "check sdc: read_sdc stopped: $message"')
    lines.append("  exit 1")
    lines.append("}")
    lines.append("report_checks -path_delay max -digits 1")
    lines.append("report_checks -path_delay min -digits 1")
    lines.append("report_worst_slack -max -digits 1")
    lines.append("report_worst_slack -min -digits 1")
    lines.append(f'puts "{DONE}"')
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Load a stand-alone constraint file in a fresh timing session")
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--lib", action="append", default=[], type=pathlib.Path, help="Liberty file, once each")
    parser.add_argument("--spef", type=pathlib.Path)
    parser.add_argument("--sta", default="sta", help="timing tool that runs the session (default sta)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--corner", default="", help="corner of the Liberty files, for the result line")
    parser.add_argument("--summary", type=pathlib.Path, help="file for the result line")
    args = parser.parse_args()

    problems = []
    worst = {}
    try:
        # Refuse a file that reaches outside itself
        print(f"check sdc: {args.sdc} on {args.netlist}", flush=True)
        text = args.sdc.read_text()
        for number, line in enumerate(text.splitlines(), 1):
            if SOURCE.match(line.split("#", 1)[0]):
                problems.append(f"line {number} sources another file: {line.strip()}")
        for path in [args.netlist, *args.lib] + ([args.spef] if args.spef else []):
            if not path.is_file():
                problems.append(f"missing input {path}")
        if not args.lib:
            problems.append("no Liberty given")

        # Load and report in a fresh session
        if not problems:
            with tempfile.TemporaryDirectory() as folder:
                script = pathlib.Path(folder) / "check.tcl"
                script.write_text(session(args))
                command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
                print(f"check sdc: running {' '.join(command)}", flush=True)
                result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            output = (result.stdout + result.stderr).splitlines()
            after = False
            for line in output:
                found = re.match(r"worst slack (max|min) (-?[\d.]+)", line)
                if line.startswith("check sdc:") or found:
                    print(line, flush=True)
                if line == MARKER:
                    after = True
                    continue
                if found:
                    worst[found.group(1)] = float(found.group(2))
                if line.startswith("check sdc: read_sdc stopped"):
                    problems.append(line.split(": ", 1)[1])
                elif after and PROBLEM.search(line):
                    problems.append(line.strip())
            if not after:
                problems.append("the session ended before the constraints were read: "
                                + " | ".join(output[-5:]))
            elif DONE not in output:
                problems.append(f"the session ended before its reports (exit code {result.returncode})")
            elif len(worst) != 2:
                problems.append("no worst slack was reported")
    except subprocess.TimeoutExpired:
        problems.append(f"the session ran past {args.timeout} s")
    except (OSError, UnicodeDecodeError) as error:
        problems.append(str(error))

    for problem in problems[:20]:
        print(f"check sdc: FAIL: {problem}", flush=True)
    if problems:
        line = f"{args.sdc.name}: FAIL, {len(problems)} problems, first: {problems[0]}"
    else:
        views = f"{args.corner} views" if args.corner else "views"
        line = (f"{args.sdc.name}: loads on the netlist{', its SPEF' if args.spef else ''} and {len(args.lib)} "
                f"{views} with no warning or error, worst slack {worst['max']:+.1f} ps setup, "
                f"{worst['min']:+.1f} ps hold")
    if args.summary:
        args.summary.write_text(line + "\n")
    print(f"check sdc: {'FAIL' if problems else 'PASS'}: {line}", flush=True)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
