#!/usr/bin/env python3
# Bad copies of a level's final GDS for the cell check

import argparse
import os
import struct
import subprocess
import sys

import klayout.db as db


def log(message):
    print(f"bad gds: {message}", flush=True)


def records(data):
    """Split a GDS stream into its records."""
    offset = 0
    while offset + 4 <= len(data):
        length = struct.unpack(">H", data[offset:offset + 2])[0]
        yield data[offset:offset + length]
        offset += length


def add_shape(source, target, cell_name):
    """Add one Metal1 rectangle to a via cell that a block's GDS also holds."""
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 100, 100))
    layout.write(target)


def define_twice(source, target, cell_name):
    """Write the structure of one cell a second time, just before the end of the library."""
    with open(source, "rb") as stream:
        data = stream.read()
    parts = list(records(data))
    copy = []
    inside = False
    for record in parts:
        kind = record[2]
        if kind == 0x05:
            start = [record]
            inside = False
        elif kind == 0x06:
            inside = record[4:].rstrip(b"\0").decode("ascii") == cell_name
            if inside:
                copy = start + [record]
        elif inside:
            copy.append(record)
            if kind == 0x07:
                inside = False
                break
    if not copy:
        sys.exit(f"no cell {cell_name} in {source}")
    out = b"".join(parts[:-1]) + b"".join(copy) + parts[-1]
    with open(target, "wb") as stream:
        stream.write(out)


def main():
    parser = argparse.ArgumentParser(description="Run the cell check on bad copies of a GDS",
                                     usage="%(prog)s GDS --out DIR --via CELL -- CHECK_ARGUMENTS")
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--via", required=True, help="a via cell that a block's GDS holds too")
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    check = argv[split + 1:]
    os.makedirs(args.out, exist_ok=True)

    cases = {
        "different": lambda target: add_shape(args.gds, target, args.via),
        "twice": lambda target: define_twice(args.gds, target, args.via),
    }
    failures = 0
    for name, make in cases.items():
        target = os.path.join(args.out, f"{name}.gds")
        make(target)
        run = subprocess.run([sys.executable, "scripts/gds_cells.py", target, *check, "--check"],
                             capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if "FAIL" in line]
        print(run.stdout, end="")
        if run.returncode == 0 or not lines:
            log(f"{name}: the check passed a bad copy")
            failures += 1
        else:
            log(f"{name}: the check failed as it must ({lines[-1]})")
    log(f"{len(cases) - failures} of {len(cases)} bad copies failed the check")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
