#!/usr/bin/env python3
"""Run the kit's KLayout DRC, main and extra rules, over a whole GDS in tiles.

The kit's extra rules (its maximal deck) run on one core and would take hours over the whole die, so the die
is cut into tiles, and each tile, with a border around it, is cut out of the GDS and checked by the kit's own
runner on one core, several tiles at a time. A marker counts in the tile that holds its centre, so that each is
counted once. Cutting leaves shapes open at the edge of a cut-out, and the markers that this makes lie within a
few microns of that edge, inside the border, where they are not counted; the border is wide enough that every
bond pad whose centre lies in a tile is whole in its cut-out. The main deck's seal ring rules judge the ring
as a whole, which a cut-out breaks, so they run once more over the whole die, and count there alone.

Density rules are left out: they are judged over windows of the whole die, and the sign-off runs them.

Every marker counts, recommended rules' too, unless it is listed in a file of known markers, each entry with a
rule, a box or a cell whose instances' boxes hold the marker's centre, and its reason; known markers are counted
and printed on every run. The check fails on any other marker, and on any tile
whose run did not finish its decks or whose report can't be read.

Usage: kit_drc.py --gds FILE --out DIR [--known FILE] [--tile UM] [--border UM] [--jobs N] [--box X0,Y0,X1,Y1]
"""

import argparse
import collections
import concurrent.futures
import fnmatch
import json
import os
import pathlib
import re
import subprocess
import sys
import time
import tomllib

import klayout.db as kdb
import klayout.rdb as krdb

RUNNER = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"

# The main deck's seal ring rules judge the ring as a whole (Seal.n asks for an unbroken passivation ring round
# it), which a cut-out breaks: they run once over the whole die, and their markers in the tiles are not counted.
WHOLE_DIE_TABLE = "sealring"
WHOLE_DIE_RULES = {"Seal.k", "Seal.l", "Seal.m", "Seal.n"}

# Lines that each deck writes when it finishes
FINISHED = {
    "main": re.compile(r"KLayout DRC run for tables '.*' completed in"),
    "extra": re.compile(r"KLayout DRC run for maximum ruleSet completed in"),
}


def tiles_of(box, tile):
    """Tiles of about TILE microns that cover BOX exactly, as (column, row, DBox)."""
    columns = max(1, round(box.width() / tile))
    rows = max(1, round(box.height() / tile))
    width = box.width() / columns
    height = box.height() / rows
    for row in range(rows):
        for column in range(columns):
            x0 = box.left + column * width
            y0 = box.bottom + row * height
            x1 = box.right if column == columns - 1 else x0 + width
            y1 = box.top if row == rows - 1 else y0 + height
            yield column, row, kdb.DBox(x0, y0, x1, y1)


def cut_out(layout, top, window, path):
    """Write the part of TOP inside WINDOW as a GDS of its own, and return the name of its top cell."""
    before = {cell.cell_index() for cell in layout.each_cell()}
    clip = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
    name = layout.cell(clip).name
    options = kdb.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(clip)
    layout.write(str(path), options)
    # Only the cells that the cut made are deleted; the layout's own cells stay as read
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in before]:
        layout.delete_cell(index)
    return name


def marker_box(value):
    """Bounding box of a marker's geometry, or None for a value with no geometry."""
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def check_tile(job):
    """Run the kit's runner on one cut-out or on the whole die; return the markers that count, or the fault."""
    name, gds, top, run_dir, options, decks, (x0, y0, x1, y1), dropped = job
    start = time.time()
    log = run_dir / "runner.log"
    with open(log, "w") as stream:
        status = subprocess.call(
            [sys.executable, str(RUNNER), f"--path={gds}", f"--topcell={top}", f"--run_dir={run_dir}", "--mp=1",
             "--no_density", *options],
            stdout=stream, stderr=subprocess.STDOUT, cwd=run_dir)
    text = log.read_text(errors="replace")
    for deck_log in run_dir.glob("*.log"):
        if deck_log != log:
            text += deck_log.read_text(errors="replace")
    unfinished = [deck for deck in decks if not FINISHED[deck].search(text)]
    reports = sorted(run_dir.glob("*.lyrdb"))
    if unfinished or len(reports) != 1:
        return name, None, f"runner exit {status}, decks not finished: {unfinished or 'none'}, reports: {len(reports)}", \
            time.time() - start
    database = krdb.ReportDatabase("")
    database.load(str(reports[0]))
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        boxes = [marker_box(value) for value in item.each_value()]
        boxes = [box for box in boxes if box is not None]
        if not boxes:
            return name, None, f"a marker of {rule} has no geometry", time.time() - start
        centre = boxes[0].center()
        if rule not in dropped and x0 <= centre.x < x1 and y0 <= centre.y < y1:
            markers.append((rule, centre.x, centre.y))
    if gds.parent == run_dir:
        gds.unlink()
    return name, markers, None, time.time() - start


def read_known(path, layout, top):
    """Known markers: [[marker]] entries with a rule (a pattern), a reason, and where the marker's centre lies:
    a box [x0, y0, x1, y1] in microns, or a cell (a pattern), inside the box of any instance of that cell."""
    if path is None:
        return []
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    known = []
    for entry in data.get("marker", []):
        if set(entry) not in ({"rule", "box", "reason"}, {"rule", "cell", "reason"}) or not entry["reason"].strip():
            raise SystemExit(f"kit drc: {path}: an entry needs rule, reason, and either box or cell: {entry}")
        if "box" in entry:
            if len(entry["box"]) != 4:
                raise SystemExit(f"kit drc: {path}: a box needs four numbers: {entry}")
            boxes = [kdb.DBox(*entry["box"])]
        else:
            boxes = []
            instances = top.begin_instances_rec()
            while not instances.at_end():
                cell = instances.inst_cell()
                if fnmatch.fnmatchcase(cell.name, entry["cell"]):
                    boxes.append(cell.dbbox().transformed(instances.dtrans() * instances.inst_dtrans()))
                instances.next()
            if not boxes:
                raise SystemExit(f"kit drc: {path}: no instance of {entry['cell']} in the layout")
        known.append({"rule": entry["rule"], "boxes": boxes, "reason": entry["reason"],
                      "where": entry.get("cell", entry.get("box"))})
    return known


def known_entry(known, rule, x, y):
    """The index of the first known entry that holds a marker of RULE at (X, Y), or None."""
    point = kdb.DPoint(x, y)
    for index, entry in enumerate(known):
        if fnmatch.fnmatchcase(rule, entry["rule"]) and any(box.contains(point) for box in entry["boxes"]):
            return index
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--known")
    parser.add_argument("--tile", type=float, default=500.0)
    parser.add_argument("--border", type=float, default=40.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--box", help="check only this part of the die, X0,Y0,X1,Y1 in microns")
    args = parser.parse_args()

    if not RUNNER.is_file():
        raise SystemExit(f"kit drc: the kit's runner {RUNNER} is missing")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"kit drc: {args.gds} has {len(tops)} top cells")
    top = tops[0]
    top_name = top.name
    known = read_known(args.known, layout, top)
    die = top.dbbox()
    area = die if args.box is None else kdb.DBox(*map(float, args.box.split(",")))

    jobs = []
    for column, row, tile in tiles_of(area, args.tile):
        name = f"tile_{column}_{row}"
        run_dir = out / name
        run_dir.mkdir(exist_ok=True)
        for old in run_dir.iterdir():
            old.unlink()
        window = kdb.DBox(tile.left - args.border, tile.bottom - args.border,
                          tile.right + args.border, tile.top + args.border) & die
        gds = run_dir / f"{name}.gds"
        clip = cut_out(layout, top, window, gds)
        jobs.append((name, gds, clip, run_dir, ["--run_mode=flat"], ["main", "extra"],
                     (tile.left, tile.bottom, tile.right, tile.top), WHOLE_DIE_RULES))
    # The seal ring rules over the whole die, in the main deck alone
    run_dir = out / "whole_die"
    run_dir.mkdir(exist_ok=True)
    for old in run_dir.iterdir():
        old.unlink()
    jobs.insert(0, ("whole_die", pathlib.Path(args.gds).resolve(), top_name, run_dir,
                    [f"--table={WHOLE_DIE_TABLE}", "--disable_extra_rules"], ["main"],
                    (area.left, area.bottom, area.right + 1, area.top + 1), set()))
    print(f"kit drc: {args.gds}, {len(jobs) - 1} tile(s) of about {args.tile:g} um with a {args.border:g} um border, "
          f"{args.jobs} at a time, main and extra rules, no density; the seal ring rules over the whole die",
          flush=True)

    counted = collections.Counter()
    excused = collections.Counter()
    matched = collections.Counter()
    places = collections.defaultdict(list)
    faults = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for name, markers, fault, seconds in pool.map(check_tile, jobs):
            if fault:
                faults.append(f"{name}: {fault}")
                print(f"kit drc: {name} FAILED to run: {fault}", flush=True)
                continue
            for rule, x, y in markers:
                index = known_entry(known, rule, x, y)
                if index is not None:
                    excused[rule] += 1
                    matched[index] += 1
                else:
                    counted[rule] += 1
                    places[rule].append((round(x, 3), round(y, 3)))
            print(f"kit drc: {name} {len(markers)} markers in {seconds:.0f} s", flush=True)

    summary = {"gds": args.gds, "tiles": len(jobs) - 1, "faults": faults, "markers": dict(counted),
               "known": dict(excused), "places": {rule: spots[:20] for rule, spots in places.items()}}
    (out / "summary.json").write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")
    lines = [f"{rule:16s} {count:7d}   first at {' '.join(f'({x}, {y})' for x, y in places[rule][:3])}"
             for rule, count in sorted(counted.items())]
    lines += [f"{rule:16s} {count:7d}   known" for rule, count in sorted(excused.items())]
    lines += [f"known entry {index + 1} ({entry['rule']} in {entry['where']}): {matched[index]} markers; {entry['reason']}"
              for index, entry in enumerate(known)]
    stale = [index + 1 for index in range(len(known)) if not matched[index]]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"kit drc: {line}")
    if faults:
        print(f"kit drc: FAIL, {len(faults)} runs did not finish")
        return 1
    if counted:
        print(f"kit drc: FAIL, {sum(counted.values())} markers of {len(counted)} rules")
        return 1
    if stale and args.box is None:
        print(f"kit drc: FAIL, known entries {stale} hold no marker of the whole die: remove them")
        return 1
    print(f"kit drc: PASS, no marker in {len(jobs) - 1} tile(s) and over the whole die ({sum(excused.values())} known)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
