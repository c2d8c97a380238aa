#!/usr/bin/env python3
# Windowed DRC of the routed top

import argparse
import hashlib
import json
import os
import signal
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

import psutil
import klayout.db as db
import klayout.rdb as rdb

DECK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
KIT_MACRO = "RM_IHPSG13_1P_"
MATRIX = "RM_IHPSG13_1P_MATRIX_"

# Layers kept in the bitcell matrices: Metal4 and above, where the top's grid lands, and
# the boundary. Everything under Metal4 in the matrices is dropped, because their
# repeated bitcells make the deck run for hours and take over 40 GB.
MATRIX_KEPT = {50, 66, 67, 125, 126, 133, 134, 189, 235}
MATRIX_DROPPED = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2",
                  14: "pSD", 19: "Via1", 29: "Via2", 30: "Metal3", 31: "NWell", 49: "Via3"}

# Design shapes on the dropped layers within this distance of a matrix are listed. It is above
# every spacing of those layers (NW.b1 is 1.8 um) but the latch-up distances, where a dropped
# tap can only add a marker.
MATRIX_CLEARANCE = 2.0

# A frame of this width along each matrix's outline keeps every layer, so that the spacing of
# the design's shapes near a matrix to the matrix's own shapes is checked. It is wider than the
# clearance above; the markers at its inner, cut edge lie inside a kit memory and are not counted.
MATRIX_FRAME = 3.0


def log(message):
    print(f"own_drc: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser(description="Windowed run of the kit's DRC deck on a large GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", default="sigchk_top")
    parser.add_argument("--out", default="build/own_drc")
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--halo", type=float, default=50.0, help="um around each window")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cpus", default="", help="CPU list to pin the jobs to, e.g. 11-14")
    parser.add_argument("--memory-gb", type=float, default=16.0, help="for all jobs together")
    parser.add_argument("--timeout-min", type=float, default=60.0, help="per window")
    parser.add_argument("--windows", default="", help="run only these windows, e.g. r0c1,r2c5")
    parser.add_argument("--extra-rules", action="store_true", help="also the kit's extra rules")
    return parser.parse_args()


def cpu_list(text):
    cpus = []
    for part in filter(None, text.split(",")):
        first, _, last = part.partition("-")
        cpus += range(int(first), int(last or first) + 1)
    return cpus


def placements(layout, top, targets):
    """Flat transformations of every instance of the target cells, in database units."""
    callers = set()
    for target in targets:
        callers.update(layout.cell(target).caller_cells())
    found = []

    def descend(index, trans):
        for inst in layout.cell(index).each_inst():
            child = inst.cell_index
            if child not in targets and child not in callers:
                continue
            for member in inst.cell_inst.each_cplx_trans():
                if child in targets:
                    found.append((child, trans * member))
                else:
                    descend(child, trans * member)

    descend(top.cell_index(), db.ICplxTrans())
    return found


def cell_boxes(layout, top, targets):
    region = db.Region()
    for index, trans in placements(layout, top, targets):
        region.insert(layout.cell(index).bbox().transformed(trans))
    return region


def add_frame(layout, source, copy, layers):
    """Every shape of the dropped layers of a matrix that lies within MATRIX_FRAME of its outline."""
    box = source.bbox()
    width = int(MATRIX_FRAME / layout.dbu)
    inner = box.enlarged(-width, -width)
    frame = db.Region(box) - db.Region(inner)
    strips = [db.Box(box.left, box.bottom, inner.left, box.top), db.Box(inner.right, box.bottom, box.right, box.top),
              db.Box(box.left, box.bottom, box.right, inner.bottom), db.Box(box.left, inner.top, box.right, box.top)]
    count = 0
    for li in layers:
        shapes = db.Region()
        for strip in strips:
            shapes += db.Region(source.begin_shapes_rec_touching(li, strip))
        shapes = shapes & frame
        count += shapes.count()
        copy.shapes(li).insert(shapes)
    return count


def stub_matrices(layout):
    kept_layers = [li for li in layout.layer_indexes() if layout.get_info(li).layer in MATRIX_KEPT]
    dropped_layers = [li for li in layout.layer_indexes()
                      if layout.get_info(li).layer not in MATRIX_KEPT]
    copies = {}

    def copy_tree(index):
        if index in copies:
            return copies[index]
        source = layout.cell(index)
        copy = layout.create_cell(source.name + "_STUB")
        copies[index] = copy.cell_index()
        for li in kept_layers:
            copy.shapes(li).insert(source.shapes(li))
        for inst in source.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = copy_tree(inst.cell_index)
            copy.insert(array)
        return copy.cell_index()

    matrices = [c.cell_index() for c in layout.each_cell() if c.name.startswith(MATRIX)]
    for index in matrices:
        stub = copy_tree(index)
        count = add_frame(layout, layout.cell(index), layout.cell(stub), dropped_layers)
        log(f"{layout.cell(index).name}: {count} shapes in its {MATRIX_FRAME} um frame kept")
        for parent in list(layout.cell(index).each_parent_cell()):
            for inst in list(layout.cell(parent).each_inst()):
                if inst.cell_index == index:
                    inst.cell_index = stub
    return matrices


def matrix_clearance(layout, top, matrix_area):
    """Shapes of the design (not of a kit macro) on a dropped layer near a matrix."""
    zone = matrix_area.sized(int(MATRIX_CLEARANCE / layout.dbu))
    design = layout.dup()
    design_top = design.cell(top.name)
    for cell in design.each_cell():
        if cell.name.startswith(KIT_MACRO):
            cell.clear()
    hits = []
    for layer, name in MATRIX_DROPPED.items():
        li = design.find_layer(layer, 0)
        if li is None:
            continue
        shapes = db.Region()
        for box in zone.each():
            shapes += db.Region(design_top.begin_shapes_rec_touching(li, box.bbox()))
        for polygon in (shapes & zone).each():
            over = shapes.interacting(db.Region(polygon)) & matrix_area
            hits.append((name, polygon.bbox().to_dtype(layout.dbu), not over.is_empty()))
    return hits


def window_boxes(die, columns, rows, halo_dbu):
    windows = {}
    width = die.width() / columns
    height = die.height() / rows
    for row in range(rows):
        for column in range(columns):
            core = db.Box(int(die.left + column * width), int(die.bottom + row * height),
                          int(die.left + (column + 1) * width), int(die.bottom + (row + 1) * height))
            windows[f"r{row}c{column}"] = (core, core.enlarged(halo_dbu, halo_dbu) & die)
    return windows


def deck_command(window_gds, cell, run_dir, extra_rules):
    command = [sys.executable, str(DECK_DIR / "run_drc.py"), f"--path={window_gds}",
               f"--topcell={cell}", f"--run_dir={run_dir}", "--mp=1", "--density_thr=1",
               "--run_mode=deep", "--no_density"]
    if not extra_rules:
        command.append("--disable_extra_rules")
    return command


def tree_rss(process):
    total = 0
    try:
        for member in [process] + process.children(recursive=True):
            total += member.memory_info().rss
    except psutil.Error:
        pass
    return total


def run_windows(jobs, args):
    """Run the deck on each window, at most args.jobs at once, each on its own CPU."""
    cpus = cpu_list(args.cpus)
    limit = args.memory_gb * 2**30 / args.jobs
    free_cpus = list(cpus) if cpus else [None] * args.jobs
    waiting = list(jobs)
    running = {}

    # Stop the deck runs with the script, since each runs in a session of its own
    def stop(signum, frame):
        for job in running.values():
            os.killpg(job["process"].pid, signal.SIGKILL)
        fail(f"stopped by signal {signum}")

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    while waiting or running:
        while waiting and free_cpus:
            job = waiting.pop(0)
            cpu = free_cpus.pop(0)
            command = job["command"]
            if cpu is not None:
                command = ["taskset", "-c", str(cpu)] + command
            job["log"] = open(job["dir"] / "drc.out", "w")
            job["process"] = subprocess.Popen(command, stdout=job["log"], stderr=subprocess.STDOUT,
                                              start_new_session=True, cwd=job["dir"])
            job["watch"] = psutil.Process(job["process"].pid)
            job["start"] = time.time()
            job["peak"] = 0
            job["cpu"] = cpu
            running[job["name"]] = job
            log(f"{job['name']} started on cpu {cpu}")
        time.sleep(5)
        for name, job in list(running.items()):
            job["peak"] = max(job["peak"], tree_rss(job["watch"]))
            elapsed = time.time() - job["start"]
            code = job["process"].poll()
            reason = None
            if code is None and job["peak"] > limit:
                reason = f"memory above {limit / 2**30:.1f} GB"
            elif code is None and elapsed > args.timeout_min * 60:
                reason = f"no end after {args.timeout_min:.0f} min"
            if reason:
                os.killpg(job["process"].pid, signal.SIGKILL)
                job["process"].wait()
                code = -9
            if code is None:
                continue
            job["log"].close()
            job["seconds"] = elapsed
            job["code"] = code
            job["killed"] = reason
            del running[name]
            free_cpus.append(job["cpu"])
            log(f"{name} ended with exit code {code} after {elapsed / 60:.1f} min, "
                f"peak {job['peak'] / 2**30:.2f} GB" + (f" ({reason})" if reason else ""))


def deck_finished(job, args):
    """Reasons why a window's deck run cannot be trusted, empty when it ran to its end."""
    problems = []
    if job.get("killed"):
        problems.append(job["killed"])
    if job["code"] not in (0, 1):
        problems.append(f"exit code {job['code']}")
    text = (job["dir"] / "drc.out").read_text(errors="replace")
    if "Total DRC Run time" not in text:
        problems.append("the runner did not reach its end")
    if "completed in" not in text:
        problems.append("the main deck did not reach its end")
    if args.extra_rules and "maximum ruleSet completed" not in text:
        problems.append("the extra rules did not reach their end")
    for line in text.splitlines():
        if line.startswith("ERROR:") or "Traceback" in line:
            problems.append(line.strip()[:120])
            break
    reports = sorted((job["dir"] / "drc").glob("*.lyrdb"))
    if len(reports) != 1:
        problems.append(f"{len(reports)} report files")
    else:
        job["report"] = reports[0]
    if job["code"] == 1 and "Violated rules" not in text:
        problems.append("exit code 1 without violations")
    return problems


def to_micron(trans, dbu):
    return db.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(),
                         db.DVector(trans.disp.x * dbu, trans.disp.y * dbu))


def value_shapes(value):
    if value.is_edge_pair():
        return value.edge_pair()
    if value.is_polygon():
        return value.polygon()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge()
    return None


def read_markers(job):
    """Markers of one window in the top's coordinates: (rule, shape, cell) and unplaced ones."""
    report = rdb.ReportDatabase("")
    report.load(str(job["report"]))
    window = db.Layout()
    window.read(str(job["gds"]))
    window_top = window.cell(job["cell"])
    dbu = window.dbu
    cache = {}

    # Place a cell of the report through the window's hierarchy, or through the references
    # that the report gives for the cell variants that the deck made
    def flat(cell):
        name = cell.layout_name() or cell.name()
        if name not in cache:
            if name == job["cell"]:
                cache[name] = [db.DCplxTrans()]
            elif window.has_cell(name):
                index = window.cell(name).cell_index()
                cache[name] = [to_micron(t, dbu) for _, t in placements(window, window_top, {index})]
            else:
                found = []
                for reference in cell.each_reference():
                    above = flat(report.cell_by_id(reference.parent_cell_id))
                    if above is None:
                        found = None
                        break
                    found += [trans * reference.trans for trans in above]
                cache[name] = found or None
        return cache[name]

    markers = []
    unplaced = []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name().strip("'")
        cell = report.cell_by_id(item.cell_id())
        name = cell.layout_name() or cell.name()
        transforms = flat(cell)
        for value in item.each_value():
            shape = value_shapes(value)
            if shape is None:
                continue
            if transforms is None:
                unplaced.append((rule, name, str(shape)))
                continue
            for trans in transforms:
                markers.append((rule, shape.transformed(trans), name))
    return markers, unplaced


def main():
    args = parse_args()
    start = time.time()
    out = Path(args.out).resolve()
    gds = Path(args.gds)

    # Check inputs
    if not gds.is_file():
        fail(f"no GDS at {gds}")
    for deck in ("run_drc.py", "ihp-sg13g2.drc"):
        if not (DECK_DIR / deck).is_file():
            fail(f"kit deck file {DECK_DIR / deck} is missing")
    digest = hashlib.sha256(gds.read_bytes()).hexdigest()[:16]
    log(f"reading {gds} (sha256 {digest})")
    layout = db.Layout()
    layout.read(str(gds))
    if not layout.has_cell(args.top):
        fail(f"no cell {args.top} in {gds}")
    top = layout.cell(args.top)
    die = top.bbox()
    dbu = layout.dbu

    # Locate kit macros and their bitcell matrices
    macro_cells = {c.cell_index() for c in layout.each_cell()
                   if c.name.startswith(KIT_MACRO) and c.name.endswith("_bm_bist")}
    matrix_cells = {c.cell_index() for c in layout.each_cell() if c.name.startswith(MATRIX)}
    macro_area = cell_boxes(layout, top, macro_cells)
    matrix_area = cell_boxes(layout, top, matrix_cells)
    log(f"{macro_area.count()} kit memories, {len(placements(layout, top, matrix_cells))} bitcell matrices")

    # Check that nothing of the design comes near a matrix on a dropped layer
    near_hits = matrix_clearance(layout, top, matrix_area)
    clearance_hits = [hit for hit in near_hits if hit[2]]
    log(f"{len(near_hits)} design shapes on dropped layers within {MATRIX_CLEARANCE} um of a matrix, "
        f"{len(clearance_hits)} over one")

    # Replace the matrices and cut the windows
    stub_matrices(layout)
    windows = window_boxes(die, args.columns, args.rows, int(args.halo / dbu))
    chosen = [w for w in args.windows.split(",") if w] or list(windows)
    for name in chosen:
        if name not in windows:
            fail(f"no window {name}")
    jobs = []
    for name in chosen:
        core, clip = windows[name]
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        cell_name = f"{args.top}_{name}"
        window_gds = folder / "window.gds"
        index = layout.clip(top.cell_index(), clip)
        layout.cell(index).name = cell_name
        options = db.SaveLayoutOptions()
        options.select_cell(index)
        options.gds2_write_timestamps = False
        layout.write(str(folder / "window.new.gds"), options)
        layout.prune_cell(index, -1)
        job = {"name": name, "dir": folder, "gds": window_gds, "cell": cell_name,
               "core": core, "clip": clip,
               "command": deck_command(window_gds, cell_name, folder / "drc", args.extra_rules)}

        # Keep an earlier run of the same window and deck, so that after a change only the
        # windows that it reaches run again
        stamp = folder / "window.json"
        window_digest = hashlib.sha256((folder / "window.new.gds").read_bytes()).hexdigest()
        job["sha256"] = window_digest
        same = window_gds.is_file() and stamp.is_file()
        if same:
            earlier = json.loads(stamp.read_text())
            same = earlier.get("command") == job["command"] and earlier.get("sha256") == window_digest
        if same:
            job.update(seconds=earlier["seconds"], peak=earlier["peak"], code=earlier["code"],
                       killed=earlier["killed"], reused=True)
            (folder / "window.new.gds").unlink()
        else:
            stamp.unlink(missing_ok=True)
            (folder / "window.new.gds").replace(window_gds)
            for old in (folder / "drc").glob("*"):
                old.unlink()
        jobs.append(job)
    log(f"cut {len(jobs)} windows of {args.columns} x {args.rows} with a {args.halo} um halo "
        f"in {time.time() - start:.0f} s")

    # Run the deck
    fresh = [job for job in jobs if not job.get("reused")]
    log(f"{len(jobs) - len(fresh)} windows unchanged since their last run, {len(fresh)} to run")
    run_windows(fresh, args)
    for job in fresh:
        (job["dir"] / "window.json").write_text(json.dumps(
            {key: job[key] for key in ("command", "sha256", "seconds", "peak", "code", "killed")}))

    # Collect markers that touch a window's core
    kept = {}
    in_macro = {}
    halo_only = 0
    unfinished = []
    unplaced = []
    for job in jobs:
        problems = deck_finished(job, args)
        if problems:
            unfinished.append((job["name"], "; ".join(problems)))
            continue
        markers, lost = read_markers(job)
        unplaced += [(job["name"],) + entry for entry in lost]
        core = job["core"].to_dtype(dbu)
        clip = job["clip"].to_dtype(dbu)
        die_um = die.to_dtype(dbu)
        cut_sides = [side for side, edge in (("left", clip.left > die_um.left), ("right", clip.right < die_um.right),
                                             ("bottom", clip.bottom > die_um.bottom), ("top", clip.top < die_um.top)) if edge]
        for rule, shape, cell in markers:
            box = shape.bbox()
            if not box.touches(core):
                halo_only += 1
                continue
            key = (rule, str(shape))
            cut = any(abs(getattr(box, side) - getattr(clip, side)) < 0.002 for side in cut_sides)
            inside = (db.Region(box.enlarged(0.001, 0.001).to_itype(dbu)) - macro_area).is_empty()
            entry = {"rule": rule, "box": box, "window": job["name"], "cell": cell, "clip_edge": cut}
            (in_macro if inside else kept).setdefault(key, entry)

    # Write the report
    def by_rule(markers):
        counts = {}
        for entry in markers.values():
            counts[entry["rule"]] = counts.get(entry["rule"], 0) + 1
        return dict(sorted(counts.items()))

    lines = [f"own DRC of {args.top} in {gds} (sha256 {digest})",
             f"{len(jobs)} windows of {args.columns} x {args.rows}, halo {args.halo} um, "
             f"deck {DECK_DIR}, main rules{' and extra rules' if args.extra_rules else ''}, deep mode, "
             f"no density, bitcell matrices below Metal4 left out but for a {MATRIX_FRAME} um frame", ""]
    lines.append("window  minutes  peak GB  result")
    for job in jobs:
        result = next((p for n, p in unfinished if n == job["name"]), "finished")
        lines.append(f"{job['name']:7} {job.get('seconds', 0) / 60:8.1f} {job.get('peak', 0) / 2**30:8.2f}  {result}"
                     + ("  (earlier run)" if job.get("reused") else ""))
    lines.append("")
    lines.append(f"markers in halos only, dropped: {halo_only}")
    lines.append(f"markers inside kit memories, not counted: {len(in_macro)}")
    for rule, count in by_rule(in_macro).items():
        lines.append(f"  {rule:24} {count}")
    lines.append(f"kept markers: {len(kept)}")
    for rule, count in by_rule(kept).items():
        lines.append(f"  {rule:24} {count}")
    for entry in sorted(kept.values(), key=lambda e: (e["rule"], e["box"].left, e["box"].bottom)):
        box = entry["box"]
        lines.append(f"  {entry['rule']:24} ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})"
                     f"  {entry['window']} {entry['cell']}" + ("  at clip edge" if entry["clip_edge"] else ""))
    lines.append(f"design shapes on dropped layers within {MATRIX_CLEARANCE} um of a matrix, "
                 f"checked against its {MATRIX_FRAME} um frame: {len(near_hits)}")
    for layer, count in sorted(Counter(hit[0] for hit in near_hits).items()):
        lines.append(f"  {layer:10} {count}")
    lines.append(f"design shapes on dropped layers over a matrix: {len(clearance_hits)}")
    for name, box, _ in clearance_hits[:50]:
        lines.append(f"  {name:10} {box}")
    lines.append(f"markers in cells that could not be placed: {len(unplaced)}")
    for entry in unplaced[:50]:
        lines.append("  " + " ".join(entry))
    verdict = not (kept or unfinished or unplaced or clearance_hits)
    lines.append(f"own DRC {'PASS' if verdict else 'FAIL'}: {len(kept)} kept markers, "
                 f"{len(unfinished)} windows unfinished, {len(unplaced)} unplaced, "
                 f"{len(clearance_hits)} over matrices, {(time.time() - start) / 60:.1f} min")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    (out / "summary.json").write_text(json.dumps({
        "gds": str(gds), "sha256": digest, "windows": len(jobs), "unfinished": unfinished,
        "kept": by_rule(kept), "in_macro": by_rule(in_macro), "halo_only": halo_only,
        "unplaced": len(unplaced), "near_matrices": len(near_hits), "over_matrices": len(clearance_hits),
        "minutes": (time.time() - start) / 60,
        "peak_gb": max([j.get("peak", 0) for j in jobs] + [0]) / 2**30}, indent=1))
    print("\n".join(lines[-60:]))
    log(f"report in {out / 'report.txt'}")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
