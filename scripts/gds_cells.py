#!/usr/bin/env python3
# One definition of each cell in a streamed GDS
#
# The layout writer copies every cell of every GDS that it is given, and where two of them hold
# a cell of the same name it appends the second copy to the first. The kit's cells then hold
# their instances and shapes several times over, down the memories' hierarchy, and the router's
# via cells, which the partition's GDS and the top's own layout both hold, hold their cut and
# metal shapes twice. This gives every cell that one of the source files holds the content of
# that file, once: kit cells are read again from the kit, and any other cell that holds a whole
# number of copies of a source's content is cut back to one copy. It then fails when a cell of
# a source file holds anything else, when a source file holds the design's top cell, or when
# the written file defines a cell name twice. With --check it changes nothing and fails on a
# cell that differs from its sources or a name that the file defines twice. Where the kit's files differ in a shared cell, the
# last file read gives the cell. A GDS whose cells already hold their sources' content is left
# as it is, byte for byte.

import argparse
import os
import struct
import sys
from collections import Counter

import klayout.db as db


def log(message):
    print(f"gds_cells: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


def content(layout, cell):
    """What a cell holds: its instances by child name and placement, and its shapes by layer."""
    instances = Counter()
    for inst in cell.each_inst():
        array = inst.cell_inst
        instances[(layout.cell(inst.cell_index).name, str(array.trans), array.na, array.nb,
                   str(array.a), str(array.b))] += 1
    shapes = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, shape.to_s())] += 1
    return instances, shapes


def versions_of(paths):
    """Each source cell's content in each source file that holds it."""
    versions = {}
    for path in paths:
        source = db.Layout()
        source.read(path)
        for cell in source.each_cell():
            versions.setdefault(cell.name, []).append((path, content(source, cell)))
    return versions


def copies(held, version):
    """How many whole copies of a version a cell holds, or 0 if it holds anything else."""
    counts = []
    for kind in range(2):
        if set(held[kind]) != set(version[kind]):
            return 0
        for key, count in version[kind].items():
            if held[kind][key] % count:
                return 0
            counts.append(held[kind][key] // count)
    if not counts or len(set(counts)) != 1:
        return 0
    return counts[0]


def cut_to_one(layout, cell, times):
    """Keep one of every `times` equal instances and shapes of a cell."""
    seen = Counter()
    doomed = []
    for inst in cell.each_inst():
        array = inst.cell_inst
        key = (inst.cell_index, str(array.trans), array.na, array.nb, str(array.a), str(array.b))
        seen[key] += 1
        if seen[key] % times:
            doomed.append(inst)
    for inst in doomed:
        inst.delete()
    for index in layout.layer_indexes():
        seen = Counter()
        doomed = []
        for shape in cell.shapes(index).each():
            seen[shape.to_s()] += 1
            if seen[shape.to_s()] % times:
                doomed.append(shape)
        for shape in doomed:
            cell.shapes(index).erase(shape)


def structure_names(path):
    """Names of the structures that a GDS file defines, in order, from its records."""
    names = []
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            fail(f"{path}: record of length {length} at byte {offset}")
        if kind == 0x06:
            names.append(data[offset + 4:offset + length].rstrip(b"\0").decode("ascii"))
        if kind == 0x04:
            return names
        offset += length
    fail(f"{path}: no end of library record")


def mismatched(layout, versions):
    """Source cells of the layout whose content is none of their sources', and the number
    compared."""
    bad = []
    compared = 0
    for name, found in versions.items():
        if not layout.has_cell(name):
            continue
        compared += 1
        held = content(layout, layout.cell(name))
        if all(held != version for _, version in found):
            bad.append(name)
    return sorted(bad), compared


def main():
    parser = argparse.ArgumentParser(description="Give each cell of a GDS its source's content, once")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's GDS files")
    parser.add_argument("--block", nargs="*", default=[], help="GDS files of the level's blocks")
    parser.add_argument("--check", action="store_true",
                        help="change nothing; fail on a cell that differs from its sources or a name defined twice")
    args = parser.parse_args()

    for path in [args.gds] + args.kit + args.block:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Count the structures from the records, since the reader refuses a name defined twice
    if args.check:
        names = Counter(structure_names(args.gds))
        twice = sorted(name for name, count in names.items() if count > 1)
        if twice:
            fail(f"{args.gds} defines {len(twice)} cell names more than once, such as {', '.join(twice[:4])}")
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        fail(f"no cell {args.top} in {args.gds}")
    before = {layout.cell(i.cell_index).name for i in layout.cell(args.top).each_inst()}

    kit = versions_of(args.kit)
    blocks = versions_of(args.block)
    if args.top in kit or args.top in blocks:
        fail(f"a source file holds the design's cell {args.top}")
    versions = {name: kit.get(name, []) + blocks.get(name, []) for name in set(kit) | set(blocks)}
    bad, compared = mismatched(layout, versions)
    if not compared:
        fail(f"no cell of the source files in {args.gds}")
    if args.check:
        if bad:
            fail(f"{len(bad)} of {compared} cells of {args.gds} differ from their sources, such as {', '.join(bad[:4])}")
        log(f"PASS {args.gds} defines each of its {len(names)} cells once, and its {compared} source cells as their sources do")
        return
    if not bad:
        log(f"{compared} cells of {args.gds} hold their sources' content once; left as it is")
    else:
        log(f"{len(bad)} of {compared} cells hold more than their sources' content, such as {', '.join(bad[:4])}")

        # Read the kit again in place of its cells, then drop what the design does not use
        if any(name in kit for name in bad):
            options = db.LoadLayoutOptions()
            options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
            for path in args.kit:
                layout.read(path, options)
            top = layout.cell(args.top)
            for cell in list(layout.top_cells()):
                if cell.cell_index() != top.cell_index():
                    layout.prune_cell(cell.cell_index(), -1)

        # Cut the other cells that hold several copies of a source's content back to one
        for name in bad:
            if name in kit or not layout.has_cell(name):
                continue
            cell = layout.cell(name)
            held = content(layout, cell)
            for path, version in versions[name]:
                times = copies(held, version)
                if times > 1:
                    cut_to_one(layout, cell, times)
                    log(f"{name} held {times} copies of its content in {path}; one is kept")
                    break

        bad, compared = mismatched(layout, versions)
        after = {layout.cell(i.cell_index).name for i in layout.cell(args.top).each_inst()}
        if bad or after != before or len(layout.top_cells()) != 1:
            fail(f"after the rewrite {len(bad)} cells differ from their sources ({', '.join(bad[:4])}), "
                 f"{len(layout.top_cells())} top cells")
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(args.gds + ".new", options)
        os.replace(args.gds + ".new", args.gds)
        log(f"{compared} cells now hold their sources' content once; {args.gds} written")

    names = Counter(structure_names(args.gds))
    twice = sorted(name for name, count in names.items() if count > 1)
    if twice:
        fail(f"{args.gds} defines {len(twice)} cell names more than once, such as {', '.join(twice[:4])}")
    log(f"PASS {args.gds} defines each of its {len(names)} cells once")


if __name__ == "__main__":
    main()
