"""Chip fill in tiles."""

import argparse
import fnmatch
import multiprocessing
import sys
import time

import klayout.db as db

# Fill of each layer: fill layer, passes of (shapes in a grid cell, pitch, clearance to drawn shapes, inset of
# the shapes written), and the layers that the fill keeps clear of, all in um. The sizes and clearances are the
# kit's filler rules with some margin. Each Activ square lies under a GatPoly square that overhangs it by
# 0.2 um, which the kit's filler rules ask for (GFil.j, end cap of 0.18 um), and the squares stand 1.0 um
# apart (GFil.c, 0.8 um). Both layers are placed from the GatPoly square with the same keep-outs, so they
# take the same grid cells. The second pass of each metal puts squares of the least fill width, 2 um, between
# the wires that the first pass leaves, which over the partition's cells is most of the room.
METAL_PASSES = [([(0.0, 0.0, 5.0, 2.0)], (6.2, 3.2), 1.0, 0.0), ([(0.0, 0.0, 2.0, 2.0)], (2.6, 2.6), 0.45, 0.0)]
TOP_PASSES = [([(0.0, 0.0, 5.0, 10.0)], (8.0, 13.0), 3.5, 0.0)]
DEVICE_CLEAR_OF = [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (26, 0), (28, 0), (31, 0), (32, 0)]
FILL = [
    ("Activ", (1, 22), [([(0.0, 0.0, 3.8, 3.8)], (4.8, 4.8), 1.2, 0.2)], DEVICE_CLEAR_OF),
    ("GatPoly", (5, 22), [([(0.0, 0.0, 3.8, 3.8)], (4.8, 4.8), 1.2, 0.0)], DEVICE_CLEAR_OF),
    ("Metal1", (8, 22), METAL_PASSES, [(8, 0), (8, 2), (8, 22), (8, 23)]),
    ("Metal2", (10, 22), METAL_PASSES, [(10, 0), (10, 2), (10, 22), (10, 23)]),
    ("Metal3", (30, 22), METAL_PASSES, [(30, 0), (30, 2), (30, 22), (30, 23)]),
    ("Metal4", (50, 22), METAL_PASSES, [(50, 0), (50, 2), (50, 22), (50, 23)]),
    ("Metal5", (67, 22), METAL_PASSES, [(67, 0), (67, 2), (67, 22), (67, 23)]),
    ("TopMetal1", (126, 22), TOP_PASSES, [(126, 0), (126, 2), (126, 22), (126, 23)]),
    ("TopMetal2", (134, 22), TOP_PASSES, [(134, 0), (134, 2), (134, 22), (134, 23)]),
]

# Device layers are filled only outside every cell, since fill must not lie over a cell
DEVICE_LAYERS = {"Activ", "GatPoly"}

# Clearance between the fill of two passes, in um
PASS_CLEARANCE = 0.6

# Global density limits of the kit, in percent, for the report
LIMITS = {"Activ": (35, 55), "GatPoly": (15, 100), "TopMetal1": (25, 70), "TopMetal2": (25, 70)}
METAL_LIMITS = (35, 60)


def fill_layer(task):
    """Fill one layer of the GDS and return its fill boxes and global density."""
    args, name, target, passes, clear_of = task
    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    # Fill area: inside the seal ring, clear of the pads
    die = top.bbox()
    area = db.Region(die.enlarged(-units(args.margin), -units(args.margin)))
    patterns = args.pad_cells.split()
    pads = db.Region()
    outlines = db.Region()
    for inst in top.each_inst():
        if fnmatch.fnmatch(inst.cell.name, args.seal_cell):
            continue
        outlines.insert(inst.bbox())
        if any(fnmatch.fnmatch(inst.cell.name, pattern) for pattern in patterns):
            pads.insert(inst.bbox())
    area -= pads.sized(units(args.pad_clearance))

    # Fill tile by tile, on one grid for the whole die
    keep = [layout.find_layer(*key) for key in clear_of]
    keep = [index for index in keep if index is not None]
    tile = units(args.tile)
    fill = db.Region()
    for x0 in range(die.left, die.right, tile):
        for y0 in range(die.bottom, die.top, tile):
            box = db.Box(x0, y0, min(x0 + tile, die.right), min(y0 + tile, die.top))
            room = area & db.Region(box)
            if room.is_empty():
                continue

            # Device layers keep clear of every cell outline, which holds all the cells' devices, and of the top
            # cell's own shapes, so the cells' contents need not be read
            search = box.enlarged(units(4.0), units(4.0))
            drawn = db.Region()
            if name in DEVICE_LAYERS:
                drawn += outlines & db.Region(search)
                for index in keep:
                    drawn += db.Region(top.shapes(index))
            else:
                for index in keep:
                    drawn += db.Region(top.begin_shapes_rec_touching(index, search))
            drawn.merge()

            placed = db.Region()
            for boxes, pitch, clearance, inset in passes:
                free = room - drawn.sized(units(clearance)) - placed.sized(units(PASS_CLEARANCE))
                if free.is_empty():
                    continue
                step_x, step_y = units(pitch[0]), units(pitch[1])
                candidates = db.Region()
                first_x = (box.left - die.left) // step_x * step_x + die.left
                first_y = (box.bottom - die.bottom) // step_y * step_y + die.bottom
                for x in range(first_x, box.right, step_x):
                    for y in range(first_y, box.top, step_y):
                        for left, bottom, right, top_edge in boxes:
                            candidates.insert(db.Box(x + units(left), y + units(bottom),
                                                     x + units(right), y + units(top_edge)))
                chosen = candidates.inside(free)
                placed += chosen
                fill += chosen.sized(-units(inset)) if inset else chosen

    # Global density of the layer with its fill and the partition's own
    drawn = db.Region(top.begin_shapes_rec(layout.layer(target[0], 0))) + fill
    if name not in DEVICE_LAYERS:
        own_fill = layout.find_layer(target[0], 22)
        if own_fill is not None:
            drawn += db.Region(top.begin_shapes_rec(own_fill))
    density = 100.0 * drawn.merged().area() / die.area()
    boxes = [(shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top) for shape in fill.each()]
    return name, boxes, density, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="sealed GDS of the chip")
    parser.add_argument("--out", required=True, help="filled GDS")
    parser.add_argument("--report", required=True, help="density report")
    parser.add_argument("--margin", type=float, default=45.0, help="room left to the seal ring at each die edge, um")
    parser.add_argument("--pad-cells", default="sg13g2_IOPad* bondpad_*",
                        help="pads and bond pads, kept clear of fill; the pad ring's fillers and corners get metal fill")
    parser.add_argument("--pad-clearance", type=float, default=10.0, help="clearance to the pad ring's cells, um")
    parser.add_argument("--seal-cell", default="sealring*", help="seal ring cell, whose outline is the die")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size, um")
    parser.add_argument("--jobs", type=int, default=4, help="layers filled at once")
    args = parser.parse_args()
    start = time.time()

    # Fill the layers side by side, each from its own copy of the layout
    tasks = [(args, name, target, passes, clear_of) for name, target, passes, clear_of in FILL]
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    lines = []
    with multiprocessing.Pool(args.jobs) as pool:
        for name, boxes, density, seconds in pool.imap(fill_layer, tasks):
            target = next(entry[1] for entry in FILL if entry[0] == name)
            shapes = top.shapes(layout.layer(*target))
            for box in boxes:
                shapes.insert(db.Box(*box))
            low, high = LIMITS.get(name, METAL_LIMITS)
            verdict = "within" if low <= density <= high else "OUTSIDE"
            line = (f"fill: {name:<10} {len(boxes):>8} shapes, density {density:5.1f}% "
                    f"({verdict} {low} to {high}%), {seconds:.0f} s")
            print(line, flush=True)
            lines.append(line)

    layout.write(args.out)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"fill: wrote {args.out} in {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    sys.exit(main())
