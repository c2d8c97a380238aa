#!/usr/bin/env python3
# Give each of the kit's cells in a streamed GDS the kit's own content, once.
#
# The layout writer copies every cell of every GDS that it is given, and where two of them hold
# a cell of the same name (the memories' shared bitcell cells, or the standard cells in the top's
# GDS and again in the partition's), it appends the second copy to the first. Each kit cell then
# holds its instances and shapes several times over, and those repeats multiply down the
# memories' hierarchy. This reads each kit GDS into the layout again in place of the cells of
# the same name, drops the kit's cells that the design does not use, and checks that each kit
# cell then holds what one of the kit's files holds for it (where the files differ, the last
# file read gives the cell). A GDS whose kit cells are already the kit's is left
# as it is, byte for byte.

import argparse
import os
import sys
from collections import Counter

import klayout.db as db


def log(message):
    print(f"gds_kit_cells: {message}", flush=True)


def content(layout, cell):
    """What a cell holds: its instances by child name and placement, and its shapes per layer."""
    instances = Counter()
    for inst in cell.each_inst():
        array = inst.cell_inst
        instances[(layout.cell(inst.cell_index).name, str(array.trans), array.na, array.nb,
                   str(array.a), str(array.b))] += 1
    shapes = Counter()
    for li in layout.layer_indexes():
        count = cell.shapes(li).size()
        if count:
            info = layout.get_info(li)
            shapes[(info.layer, info.datatype)] = count
    return instances, shapes


def kit_versions(kits):
    """Each kit cell's content in each kit file that holds it. Several files hold the memories'
    shared cells, at times with sub-cells of other names but the same shapes."""
    versions = {}
    for path in kits:
        kit = db.Layout()
        kit.read(path)
        for kit_cell in kit.each_cell():
            versions.setdefault(kit_cell.name, []).append(content(kit, kit_cell))
    return versions


def differing(layout, versions):
    """Kit cells of the layout whose content is none of the kit's, and the number compared."""
    bad = []
    compared = 0
    for name, contents in versions.items():
        if not layout.has_cell(name):
            continue
        compared += 1
        if content(layout, layout.cell(name)) not in contents:
            bad.append(name)
    return sorted(bad), compared


def main():
    parser = argparse.ArgumentParser(description="Give a GDS's kit cells the kit's content")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("kits", nargs="+", help="the kit's GDS files")
    args = parser.parse_args()

    for path in [args.gds] + args.kits:
        if not os.path.isfile(path):
            log(f"FAIL no file {path}")
            sys.exit(1)
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        log(f"FAIL no cell {args.top} in {args.gds}")
        sys.exit(1)
    top = layout.cell(args.top)
    before = {layout.cell(i.cell_index).name for i in top.each_inst()}

    versions = kit_versions(args.kits)
    if args.top in versions:
        log(f"FAIL a kit file holds the design's cell {args.top}")
        sys.exit(1)
    bad, compared = differing(layout, versions)
    if not compared:
        log(f"FAIL no cell of the kit's files in {args.gds}")
        sys.exit(1)
    if not bad:
        log(f"{compared} kit cells of {args.gds} hold the kit's content; left as it is")
        return
    log(f"{len(bad)} of {compared} kit cells hold more than the kit's content, such as {', '.join(bad[:4])}")

    # Read the kit again in place of those cells, then drop what the design does not use
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.kits:
        layout.read(path, options)
    top = layout.cell(args.top)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    bad, compared = differing(layout, versions)
    after = {layout.cell(i.cell_index).name for i in top.each_inst()}
    if bad or after != before or len(layout.top_cells()) != 1:
        log(f"FAIL after the rewrite {len(bad)} kit cells still differ ({', '.join(bad[:4])}), "
            f"{len(layout.top_cells())} top cells")
        sys.exit(1)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds + ".new", options)
    os.replace(args.gds + ".new", args.gds)
    log(f"{compared} kit cells now hold the kit's content; {args.gds} written")


if __name__ == "__main__":
    main()
