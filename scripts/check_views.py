#!/usr/bin/env python3
# Corner check of a level's timing views

import argparse
import pathlib
import re
import sys

CORNERS = ("WC", "TC", "BC")
# Every clock-to-output arc of the fast view must take at most this share
# of the slow one. The kit's cells take 0.54 (DFFHQNx1 clock to output) to
# 0.66 (BUFx12f SLVT) of their SS delay at FF, and the wires add the same
# at both corners.
MAX_RATIO = 0.90


class Failure(Exception):
    pass


def output_arcs(path):
    """Late clock-to-output delay of every output pin, at the smallest clock slew and load."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    arcs = {}
    pin = None
    timing = None
    waiting_rise = False

    def close():
        if timing and timing["type"] == "rising_edge" and not timing["early"] and timing["rise"] is not None:
            arcs[(pin, timing["related"])] = timing["rise"]

    for line in lines:
        text = line.strip()
        found = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
        if found:
            close()
            pin = found.group(1)
            timing = None
            continue
        if text.startswith("timing()"):
            close()
            timing = {"related": None, "type": None, "early": False, "rise": None}
            continue
        if timing is None:
            continue
        found = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', text)
        if found:
            timing["related"] = found.group(1)
        found = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
        if found:
            timing["type"] = found.group(1)
        # The model keeps early times in the groups with an sdf_cond
        if text.startswith("sdf_cond"):
            timing["early"] = True
        if text.startswith("cell_rise("):
            waiting_rise = True
            continue
        if waiting_rise:
            found = re.match(r'values\("\s*(-?[\d.]+)', text)
            if not found:
                raise Failure(f"{path}: cannot read the delay table of {pin}")
            timing["rise"] = float(found.group(1))
            waiting_rise = False
    close()
    if not arcs:
        raise Failure(f"{path} holds no clock-to-output arc")
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Check that a level's timing views differ by corner")
    parser.add_argument("views", nargs=3, type=pathlib.Path, metavar="LIB", help="the WC, TC and BC views, in order")
    parser.add_argument("--show", action="append", default=[], help="output pin to print (default: scan_out[0])")
    parser.add_argument("--summary", type=pathlib.Path, help="file for the result lines")
    args = parser.parse_args()
    shown = args.show or ["scan_out[0]"]

    lines = []

    def say(text):
        print(f"views: {text}", flush=True)
        lines.append(text)

    try:
        # Read the clock-to-output arcs of each corner
        corners = {}
        for corner, path in zip(CORNERS, args.views):
            print(f"views: reading {corner} from {path}", flush=True)
            corners[corner] = output_arcs(path)
        shared = set(corners["WC"]) & set(corners["TC"]) & set(corners["BC"])
        if not shared:
            raise Failure("no clock-to-output arc is common to the three views")
        for corner, arcs in corners.items():
            if set(arcs) != shared:
                raise Failure(f"the {corner} view has {len(arcs)} arcs, the three share {len(shared)}")

        # Compare each arc across the corners
        failures = 0
        ratios = []
        for key in sorted(shared):
            slow, typical, fast = (corners[corner][key] for corner in CORNERS)
            ratio = fast / slow if slow > 0 else float("inf")
            ratios.append(ratio)
            if not (fast < typical < slow) or ratio > MAX_RATIO:
                failures += 1
                if failures <= 10:
                    say(f"FAIL: {key[0]} from {key[1]}: WC {slow:.1f} ps, TC {typical:.1f} ps, BC {fast:.1f} ps")
        for name in shown:
            for key in sorted(key for key in shared if key[0] == name):
                slow, typical, fast = (corners[corner][key] for corner in CORNERS)
                say(f"{name} from {key[1]}: WC {slow:.1f} ps, TC {typical:.1f} ps, BC {fast:.1f} ps, "
                    f"BC/WC {fast / slow:.2f}")
        say(f"{len(shared)} clock-to-output arcs, BC/WC from {min(ratios):.2f} to {max(ratios):.2f} "
            f"(limit {MAX_RATIO:.2f}), {failures} out of order or too close")
    except Failure as error:
        say(f"FAIL: {error}")
        failures = 1

    if args.summary:
        args.summary.write_text("".join(f"{line}\n" for line in lines))
    print(f"views: {'FAIL' if failures else 'PASS'}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
