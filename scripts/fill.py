#!/usr/bin/env python3
# Metal and active fill

import argparse
import math
import sys
import time
import tomllib

import klayout.db as db

DRAWING, PIN, FILLER, SLIT = 0, 2, 22, 24
BOUNDARY = (189, 4)
NET_PROPERTY = 1
WINDOW_UM, STEP_UM = 800.0, 400.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

started = time.time()


def say(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


# Supply and clock nets of the routed database
def read_nets(def_path):
    supply, clock = set(), set()
    section, name = None, None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("SPECIALNETS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                name = words[1]
                if section == "SPECIALNETS":
                    supply.add(name)
            if section == "NETS" and "USE" in words:
                use = words.index("USE")
                if use + 1 < len(words) and words[use + 1] == "CLOCK":
                    clock.add(name)
    if not supply:
        fail(f"no supply net in {def_path}")
    if not clock:
        fail(f"no clock net in {def_path}")
    return supply, clock


# Wires of the clock nets in the level's own cell, on one layer
def clock_wires(layout, top, number, clock):
    wires = db.Region()
    index = layout.find_layer(number, DRAWING)
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.property(NET_PROPERTY) in clock:
                wires.insert(shape.polygon)
    return wires


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index if index is not None else layout.layer(layer, datatype)


# Shapes of the given cells on a layer, inside the search area only
def shapes_below(layout, top, index, cells, search):
    iterator = db.RecursiveShapeIterator(layout, top, index, search, True)
    iterator.unselect_all_cells()
    iterator.select_cells(cells)
    return db.Region(iterator)


def instance_boxes(layout, top, names):
    boundary = layout.find_layer(*BOUNDARY)
    boxes = db.Region()
    for instance in top.each_inst():
        if instance.cell.name not in names:
            continue
        outline = instance.cell.bbox_per_layer(boundary) if boundary is not None else db.Box()
        if outline.empty():
            outline = instance.cell.bbox()
        boxes.insert(outline.transformed(instance.cplx_trans))
    return boxes


def tiles(area_box, pitch, size):
    grid = db.Region()
    for x in range(area_box.left, area_box.right, pitch):
        for y in range(area_box.bottom, area_box.top, pitch):
            grid.insert(db.Box(x, y, x + size, y + size))
    return grid


# Pieces of the free area, cut by the tile grid, without slivers under the smallest width. Taking
# off a sliver can leave a notch or a gap narrower than the rules, so the pieces that still break
# the width or the space of their layer are dropped whole.
def fill_pieces(free, die, rule, dbu):
    width = int(round(rule["width"] / dbu))
    space = int(round(rule["gap"] / dbu))
    half = width // 2
    if free.is_empty():
        return free
    size = int(round(rule["tile"] / dbu))
    pitch = size + space
    pieces = free & tiles(free.bbox() & die.bbox(), pitch, size)
    pieces = pieces.sized(-half).sized(half) & pieces
    smallest = int(round(rule["area"] / dbu / dbu))
    pieces = pieces.with_area(smallest, None, False)
    for attempt in range(4):
        faults = pieces.width_check(width, False, db.Metrics.Euclidian).polygons(1)
        faults += pieces.space_check(space, False, db.Metrics.Euclidian).polygons(1)
        if faults.is_empty():
            return pieces
        pieces -= pieces.interacting(faults)
    fail(f"fill pieces still break width or space after {attempt + 1} rounds")


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(ix, iy)] = value


# Layer area of each tile; with step-aligned tiles, every 800 um window is a block of tiles
def tile_areas(layout, top, layers, die_box, tile_um, origin, counts, threads):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.tile_origin(*origin)
    processor.tiles(*counts)
    receivers = {}
    for name, number in layers.items():
        for kind, datatype in (("drawn", DRAWING), ("filler", FILLER), ("slit", SLIT)):
            processor.input(f"{name}_{kind}", layout, top.cell_index(),
                            layer_index(layout, number, datatype))
        receivers[name] = TileAreas()
        processor.output(f"{name}_area", receivers[name])
        processor.queue(f"_output({name}_area, (({name}_drawn + {name}_filler) - {name}_slit).area(_tile.bbox))")
    processor.execute("density")
    return {name: receiver.areas for name, receiver in receivers.items()}


def window_starts(low, high, window, step):
    count = max(1 + math.floor((high - low - window) / step + 1e-9), 1)
    starts = [low + step * index for index in range(count)]
    if high > starts[-1] + window + 1e-6:
        starts.append(max(high - window, low))
    return starts


# Global and worst-window density of each layer over the die. Tiles are aligned so that each
# window is a block of whole tiles: one grid when the window edges share one of 10 um or more,
# else 400 um tiles from the lower-left corner and from the upper-right corner.
def measure(layout, top, layers, threads):
    dbu = layout.dbu
    die = top.dbbox()
    width, height = die.width(), die.height()
    xs = window_starts(die.left, die.right, WINDOW_UM, STEP_UM)
    ys = window_starts(die.bottom, die.top, WINDOW_UM, STEP_UM)
    grid_nm = 0
    for low, starts, high in ((die.left, xs, die.right), (die.bottom, ys, die.top)):
        for start in starts:
            grid_nm = math.gcd(grid_nm, int(round((start - low) * 1000)))
            grid_nm = math.gcd(grid_nm, int(round((min(start + WINDOW_UM, high) - low) * 1000)))
    tile_um = grid_nm / 1000.0 if grid_nm >= 10000 else STEP_UM

    def origin_of(start, low, high):
        for origin in (low, high - math.ceil(round((high - low) / tile_um, 6)) * tile_um):
            if abs((start - origin) / tile_um - round((start - origin) / tile_um)) < 1e-6:
                return origin
        fail(f"window at {start} fits no tile grid")

    passes = {}
    windows = []
    for x in xs:
        for y in ys:
            origin = (origin_of(x, die.left, die.right), origin_of(y, die.bottom, die.top))
            passes.setdefault(origin, None)
            windows.append((x, y, origin))
    for origin in passes:
        counts = (math.ceil(round((die.right - origin[0]) / tile_um, 6)),
                  math.ceil(round((die.top - origin[1]) / tile_um, 6)))
        say(f"density tiles of {tile_um} um from ({origin[0]:.2f}, {origin[1]:.2f}), {counts[0]} x {counts[1]}")
        passes[origin] = (counts, tile_areas(layout, top, layers, die, tile_um, origin, counts, threads))

    results = {}
    first = (die.left, die.bottom)
    if first not in passes:
        fail("no tile pass from the lower-left corner")
    for name in layers:
        for counts, areas in passes.values():
            if len(areas[name]) != counts[0] * counts[1]:
                fail(f"{name}: {len(areas[name])} of {counts[0] * counts[1]} tiles measured")
        total = sum(passes[first][1][name].values()) * dbu * dbu
        densities = []
        for x, y, origin in windows:
            areas = passes[origin][1][name]
            x_end, y_end = min(x + WINDOW_UM, die.right), min(y + WINDOW_UM, die.top)
            i0, i1 = round((x - origin[0]) / tile_um), math.ceil(round((x_end - origin[0]) / tile_um, 6))
            j0, j1 = round((y - origin[1]) / tile_um), math.ceil(round((y_end - origin[1]) / tile_um, 6))
            inside = sum(areas[(i, j)] for i in range(i0, i1) for j in range(j0, j1)) * dbu * dbu
            densities.append((100.0 * inside / ((x_end - x) * (y_end - y)), x, y))
        results[name] = (100.0 * total / (width * height), min(densities), max(densities), len(densities))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--plan", default="flow/fill.toml")
    parser.add_argument("--partition-gds", help="filled layout of the partition, whose fill the top takes")
    parser.add_argument("--out")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--measure-only", action="store_true", help="measure a filled layout and write nothing")
    arguments = parser.parse_args()

    plan = tomllib.load(open(arguments.plan, "rb"))
    level = plan["level"][arguments.level]
    rules = plan["layer"]

    # Read the final layout
    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    top = layout.cell(arguments.level)
    if top is None:
        fail(f"no cell {arguments.level} in {arguments.gds}")
    die = db.Region(top.bbox())
    if top.bbox() != layout.top_cell().bbox() or len(layout.top_cells()) != 1:
        fail(f"{arguments.level} is not the only top cell")
    say(f"read {arguments.gds}, die {top.dbbox()}")
    if arguments.measure_only:
        level = dict(level, fill=[])
    else:
        for name in level["fill"] + level["measure"]:
            index = layout.find_layer(rules[name]["gds"], FILLER)
            if index is not None and not db.Region(top.begin_shapes_rec(index)).is_empty():
                fail(f"{arguments.gds} already holds {name} fill")

    # Take the partition's fill into the partition cell
    partition_name = level.get("partition")
    if partition_name and not arguments.measure_only:
        if not arguments.partition_gds:
            fail("the top needs --partition-gds")
        source = db.Layout()
        source.read(arguments.partition_gds)
        filled = source.cell(partition_name)
        target = layout.cell(partition_name)
        if filled is None or target is None:
            fail(f"no cell {partition_name} in both layouts")
        for index in source.layer_indexes():
            info = source.get_info(index)
            count = filled.shapes(index).size()
            if info.datatype == FILLER:
                target.shapes(layout.layer(info.layer, FILLER)).insert(filled.shapes(index))
                say(f"partition fill {info.layer}/{info.datatype}: {count} shapes")
            elif target.shapes(layout.layer(info.layer, info.datatype)).size() != count:
                fail(f"partition layer {info.layer}/{info.datatype} differs from the top's copy")
        if filled.child_instances() != target.child_instances():
            fail("partition instances differ from the top's copy")

    supply, clock = read_nets(arguments.def_path)
    say(f"{len(supply)} supply nets, {len(clock)} clock nets")

    # Cells by kind
    cells = {"standard": [], "via": [], "memory": [], "partition": [], "pll": []}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("sg13g2_"):
            cells["standard"].append(cell.cell_index())
        elif cell.name.startswith("VIA"):
            cells["via"].append(cell.cell_index())
        elif cell.name.startswith("RM_IHPSG13"):
            cells["memory"].append(cell.cell_index())
        elif cell.name == partition_name:
            cells["partition"].append(cell.cell_index())
        elif cell.name == "pll130":
            cells["pll"].append(cell.cell_index())
    names = {kind: {layout.cell(index).name for index in indices} for kind, indices in cells.items()}

    # Keep-outs
    keepout = plan["keepout"]
    inner = die.sized(-int(round(keepout["edge"] / dbu)))
    boundary = layer_index(layout, *BOUNDARY)
    outlines = shapes_below(layout, top, boundary, cells["standard"], die).merged()
    blocked_by = {"cells": outlines.sized(int(round(keepout["cells"]["margin"] / dbu)))}
    blocked_by["memories"] = instance_boxes(layout, top, names["memory"]).sized(
        int(round(keepout["memories"]["margin"] / dbu)))
    blocked_by["partitions"] = instance_boxes(layout, top, names["partition"]).sized(
        int(round(keepout["partitions"]["margin"] / dbu)))
    pll = db.Region()
    width, height = keepout["pll"]["size"]
    for instance in top.each_inst():
        if instance.cell.name in names["pll"]:
            body = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
            pll.insert(body.transformed(instance.cplx_trans))
    pll = pll.sized(int(round(keepout["pll"]["margin"] / dbu)))
    say(f"keep-outs: {outlines.count()} cell outline polygons, {len(names['memory'])} memory kinds, "
        f"{pll.count()} PLL")

    # Fill each layer
    report = []
    for name in level["fill"]:
        rule = rules[name]
        number = rule["gds"]
        blocked = pll.dup()
        for kind, entry in keepout.items():
            if isinstance(entry, dict) and "layers" in entry and name in entry["layers"]:
                blocked += blocked_by[kind]

        # Search for metal outside the memories and partitions that block this layer whole
        search = die.dup()
        for kind in ("memories", "partitions"):
            if name in keepout[kind]["layers"]:
                search -= blocked_by[kind].sized(-2 * int(round(keepout[kind]["margin"] / dbu)))
        if name == "Activ":
            for other in ((31, 0), (32, 0)):
                index = layout.find_layer(*other)
                if index is not None:
                    wells = db.Region(db.RecursiveShapeIterator(layout, top, index, search, True))
                    blocked += wells.sized(int(round(1.0 / dbu)))
        else:
            # Own wires by net kind, and the vias' metal by the wires that it lands on
            wires = {"supply": db.Region(), "clock": db.Region(), "signal": db.Region()}
            for datatype in (DRAWING, PIN):
                index = layout.find_layer(number, datatype)
                if index is None:
                    continue
                for shape in top.shapes(index).each():
                    net = shape.property(NET_PROPERTY)
                    kind = "supply" if net in supply else "clock" if net in clock else "signal"
                    wires[kind].insert(shape.polygon)
            index = layout.find_layer(number, DRAWING)
            vias = shapes_below(layout, top, index, cells["via"], search) if index is not None else db.Region()
            on_supply = vias.interacting(wires["supply"])
            on_clock = vias.interacting(wires["clock"])
            wires["supply"] += on_supply
            wires["clock"] += on_clock
            wires["signal"] += (vias - on_supply) - on_clock
            wires["cell"] = db.Region()
            wires["other"] = db.Region()
            if index is not None:
                wires["cell"] = shapes_below(layout, top, index, cells["standard"], search)
                known = set(cells["standard"] + cells["via"])
                others = [cell.cell_index() for cell in layout.each_cell()
                          if cell.cell_index() != top.cell_index() and cell.cell_index() not in known]
                wires["other"] = shapes_below(layout, top, index, others, search)
            spacing = {kind: dict(values, **level.get("spacing", {}).get(kind, {}))
                       for kind, values in plan["spacing"].items()}
            for kind, region in wires.items():
                gap = spacing["supply" if kind == "other" else kind][name]
                blocked += region.sized(int(round(gap / dbu)))
            # Keep fill from under and over the clock wires of the layers next to this one too
            if level.get("clock_shadow"):
                position = METALS.index(name)
                for neighbour in METALS[max(position - 1, 0):position] + METALS[position + 1:position + 2]:
                    blocked += clock_wires(layout, top, rules[neighbour]["gds"], clock).sized(
                        int(round(spacing["clock"][name] / dbu)))
            say(f"{name}: {sum(region.count() for region in wires.values())} shapes, "
                f"{wires['clock'].count()} on clock nets")
        free = inner - blocked
        pieces = fill_pieces(free, die, rule, dbu)
        top.shapes(layout.layer(number, FILLER)).insert(pieces)
        report.append(f"fill {name}: {pieces.count()} shapes, {pieces.area() * dbu * dbu:.0f} um2")
        say(report[-1])

    # Write the filled layout
    if not arguments.measure_only:
        # Leave the dates out, so that a rerun writes the same bytes
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(arguments.out, options)
        say(f"wrote {arguments.out}")

    # Measure the filled layout
    layers = {name: rules[name]["gds"] for name in level["measure"]}
    results = measure(layout, top, layers, arguments.threads)
    failures = 0
    lines = [f"{'layer':10} {'global %':>9} {'aim':>13} {'min window %':>13} {'max window %':>13} {'aim':>13} verdict"]
    for name in level["measure"]:
        overall, lowest, highest, count = results[name]
        aim = plan["aim"][name]
        low, high = aim["global"]
        ok = low <= overall <= high
        window = aim.get("window")
        if window:
            ok = ok and window[0] <= lowest[0] and highest[0] <= window[1]
        failures += not ok
        window_text = f"{window[0]:.0f}-{window[1]:.0f}" if window else "-"
        lines.append(f"{name:10} {overall:9.2f} {low:6.1f}-{high:<6.1f} {lowest[0]:13.2f} {highest[0]:13.2f} "
                     f"{window_text:>13} {'pass' if ok else 'FAIL'}")
    lines.append(f"{results[level['measure'][0]][3]} windows of {WINDOW_UM:.0f} um at a step of {STEP_UM:.0f} um")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report + [""] + lines) + "\n")
    print("\n".join(lines), flush=True)

    if failures:
        fail(f"{failures} layers miss their density aim")
    print("PASS: every layer within its density aim")


if __name__ == "__main__":
    main()
