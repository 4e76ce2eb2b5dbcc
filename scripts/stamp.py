#!/usr/bin/env python3
# Content stamp for a flow stage

import argparse
import hashlib
import os
import pathlib
import re
import sys

STAGES = ["synth", "floorplan", "place", "cts", "route", "final", "gds", "views"]
FLOW_STAGES = {"grt": "route", "generate_abstract": "views", "test": "final"}


def variable_stages(flow_home):
    import yaml

    table = yaml.safe_load((pathlib.Path(flow_home) / "scripts" / "variables.yaml").read_text())
    first = {}
    for name, entry in table.items():
        stages = [FLOW_STAGES.get(s, s) for s in entry.get("stages", [])]
        stages = [s for s in stages if s in STAGES]
        if "All stages" in entry.get("stages", []) or not stages:
            first[name] = "synth"
        else:
            first[name] = min(stages, key=STAGES.index)
    return first


def config_lines(config, stage, flow_home):
    """Settings of a config.mk whose first stage is this one."""
    first = variable_stages(flow_home)
    lines = []
    for line in pathlib.Path(config).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:+?]?=", line)
        if match and first.get(match.group(1), "synth") == stage:
            lines.append(line.strip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("--config")
    parser.add_argument("--after", help="stamp of the stage before")
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    if args.after:
        digest.update(pathlib.Path(args.after).read_bytes())
    if args.config:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        for line in config_lines(args.config, args.stage, flow_home):
            digest.update(line.encode() + b"\n")
    for text in args.text:
        digest.update(text.encode() + b"\n")
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} is missing")
        digest.update(name.encode() + b"\0" + path.read_bytes())

    stamp = pathlib.Path(args.stamp)
    value = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {args.stage} inputs changed")


if __name__ == "__main__":
    main()
