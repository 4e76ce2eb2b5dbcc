#!/usr/bin/env python3
# Merge check of a level's GDS

import argparse
import pathlib
import re
import sys

import klayout.db as kdb


class Failure(Exception):
    pass


def lef_size(path, macro):
    """Width and height of a macro in a LEF file, in um."""
    text = pathlib.Path(path).read_text()
    found = re.search(rf"MACRO\s+{re.escape(macro)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        raise Failure(f"{path} gives no SIZE for {macro}")
    return float(found.group(1)), float(found.group(2))


def shape_count(layout, cell):
    """Shapes drawn in a cell and in the cells below it, each cell counted once."""
    cells = [cell] + [layout.cell(index) for index in cell.called_cells()]
    return sum(each.shapes(layer).size() for each in cells for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description="Check that a level's GDS holds the layout of its hardened blocks")
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=COUNT",
                        help="hardened block that must be merged, with its number of placements")
    parser.add_argument("--lef", type=pathlib.Path, help="abstract of the blocks, for their size")
    parser.add_argument("--abstract", default="fakeram", help="prefix of cells that are abstract views only")
    parser.add_argument("--summary", type=pathlib.Path)
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        print(f"gds: reading {args.gds}", flush=True)
        if not args.gds.is_file():
            raise Failure(f"missing {args.gds}")
        layout = kdb.Layout()
        layout.read(str(args.gds))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [args.top]:
            raise Failure(f"top cells {tops}, expected {args.top}")
        top = layout.cell(args.top)
        lines.append(f"top cell {args.top}, {shape_count(layout, top)} shapes in its cells")

        # Each block holds its own layout, at its abstract's size
        for entry in args.block:
            name, _, count = entry.partition("=")
            cell = layout.cell(name)
            if cell is None:
                raise Failure(f"no cell {name}")
            placed = sum(1 for instance in top.each_inst() if instance.cell.name == name
                         for _ in range(instance.size()))
            shapes = shape_count(layout, cell)
            box = cell.bbox().to_dtype(layout.dbu)
            problems = []
            if cell.is_ghost_cell() or shapes == 0:
                problems.append("no layout")
            if count and placed != int(count):
                problems.append(f"{placed} placements, expected {count}")
            if args.lef:
                width, height = lef_size(args.lef, name)
                if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
                    problems.append(f"{box.width():.3f} x {box.height():.3f} um, the abstract is "
                                    f"{width:.3f} x {height:.3f}")
            text = (f"{name} merged, {placed} placements of {box.width():.2f} x {box.height():.2f} um, "
                    f"{shapes} shapes in its cells")
            if problems:
                failed = True
                text = f"FAIL: {name}: {', '.join(problems)}"
            lines.append(text)

        # Abstract cells carry no layout here and must be merged before a full DRC
        for cell in layout.each_cell():
            if cell.name.startswith(args.abstract):
                state = "no layout (abstract)" if cell.is_ghost_cell() or shape_count(layout, cell) == 0 \
                    else "with layout"
                lines.append(f"{cell.name}: {state}")
    except (Failure, OSError, RuntimeError) as error:
        failed = True
        lines.append(f"FAIL: {error}")

    for line in lines:
        print(f"gds: {line}", flush=True)
    if args.summary:
        args.summary.write_text("".join(f"{line}\n" for line in lines))
    print(f"gds: {'FAIL' if failed else 'PASS'}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
