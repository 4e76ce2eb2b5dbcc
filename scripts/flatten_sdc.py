#!/usr/bin/env python3
# Stand-alone constraints of one mode

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
HELPER = "/opt/signoff/sdc.tcl"
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
UNRESOLVED = re.compile(r"\b(source|at_mean_arrival|mean_clock_arrival)\b|/opt/signoff")


class Failure(Exception):
    pass


def read_references(path):
    """Reference register clock pin of each clock, one 'clock pin' line each."""
    references = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        references[fields[0]] = fields[1]
    if not references:
        raise Failure(f"{path} names no clock")
    return references


def inline(path, references, depth=0):
    """Lines of a constraint file with every sourced file in place."""
    if depth > 8:
        raise Failure(f"{path}: files source each other too deeply")
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    lines = []
    for line in text.splitlines():
        found = SOURCE.match(line)
        if found and found.group(1) == HELPER:
            # The helper propagates every clock once the tree is built
            lines += ["# Clocks as built, and port budgets from a register nearest each clock's mean arrival",
                      "set_propagated_clock [all_clocks]"]
            continue
        if found:
            if lines and lines[-1].strip():
                lines.append("")
            lines += inline(ROOT / found.group(1), references, depth + 1)
            continue

        def reference(match):
            clock = match.group(1)
            if clock not in references:
                raise Failure(f"{path}: no reference register for clock {clock}")
            return f"[list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]"

        lines.append(ARRIVAL.sub(reference, line))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints as one file with no source line")
    parser.add_argument("sdc", type=pathlib.Path, help="the mode's constraint file")
    parser.add_argument("--references", required=True, type=pathlib.Path,
                        help="each clock's reference register pin, from flow/common/mode_sdc.tcl")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        print(f"flatten: {args.sdc} with the references in {args.references}", flush=True)
        references = read_references(args.references)
        lines = inline(args.sdc.resolve(), references)

        # Refuse anything that still reaches outside the file
        for number, line in enumerate(lines, 1):
            code = line.split("#", 1)[0]
            if UNRESOLVED.search(code):
                raise Failure(f"line {number} still reaches outside the file: {line.strip()}")

        title = lines[0] if lines and lines[0].startswith("#") else f"# {args.sdc.stem}"
        header = [f"{title}, stand-alone",
                  f"# Written by scripts/flatten_sdc.py from {args.sdc} and the files it sources,",
                  "# with each clock's reference register taken from the routed level"]
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(header + lines[1:]) + "\n")
    except Failure as error:
        print(f"flatten: FAIL: {error}", flush=True)
        return 1
    print(f"flatten: wrote {args.out}, {len(lines) + 2} lines, clocks {' '.join(sorted(references))}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
