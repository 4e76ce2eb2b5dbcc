#!/usr/bin/env python3
# Hand-off folder and its manifest

import argparse
import hashlib
import pathlib
import shutil
import subprocess
import sys


class Failure(Exception):
    pass


def commit_now():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True, check=True)
        return result.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_list(path):
    """Entries of 'destination|source|record|command', one a line."""
    entries = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 4 or not all(fields):
            raise Failure(f"{path}:{number}: expected destination|source|record|command, found '{line}'")
        entries.append(fields)
    if not entries:
        raise Failure(f"{path} lists no file")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views into one folder and write its manifest")
    parser.add_argument("list", type=pathlib.Path, help="file of destination|source|record|command lines")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--note", action="append", default=[], metavar="TITLE=FILE",
                        help="a section of the manifest, from a file of result lines")
    args = parser.parse_args()

    try:
        entries = read_list(args.list)
        missing = [source for _, source, _, _ in entries if not pathlib.Path(source).is_file()]
        if missing:
            raise Failure(f"{len(missing)} views are missing, first {missing[0]}")
        notes = []
        for entry in args.note:
            title, _, path = entry.partition("=")
            if not pathlib.Path(path).is_file():
                raise Failure(f"missing result file {path}")
            notes.append((title, pathlib.Path(path).read_text().splitlines()))

        # Copy each view and note its size, digest and commit
        rows = []
        for destination, source, record, command in entries:
            target = args.out / destination
            target.parent.mkdir(parents=True, exist_ok=True)
            print(f"handoff: {destination} from {source}", flush=True)
            digest = sha256(source)
            shutil.copyfile(source, target)
            if sha256(target) != digest:
                raise Failure(f"{target} differs from {source} after the copy")
            record_file = pathlib.Path(record + ".commit")
            commit = record_file.read_text().strip() if record_file.is_file() else "unrecorded"
            rows.append((destination, str(target.stat().st_size), digest, commit, command))

        # Write the manifest
        widths = [max(len(row[column]) for row in rows) for column in range(4)]
        lines = ["IORA-MLA hand-off views",
                 "",
                 f"Assembled by make handoff at {commit_now()}. Each line gives a file, its size in",
                 "bytes, its sha256, the commit of the checkout that made it and the command that",
                 "made it. A commit shown as unrecorded belongs to a stage that ran before the",
                 "stages kept their commit. The checks at the end ran on the files as built, and",
                 "each copy here was compared with its file.",
                 ""]
        for row in rows:
            lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[4])
        for title, body in notes:
            lines += ["", title] + [f"  {line}" for line in body]
        (args.out / "MANIFEST").write_text("\n".join(lines) + "\n")
    except (Failure, OSError) as error:
        print(f"handoff: FAIL: {error}", flush=True)
        return 1
    print(f"handoff: wrote {args.out / 'MANIFEST'}, {len(rows)} files", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
