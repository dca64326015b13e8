"""GDS merge of a routed DEF with the layouts of its cells."""

import argparse
import os
import sys

import klayout.db as db


def shape_count(cell):
    layout = cell.layout()
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="GDS of cells, pads, SRAMs or partitions")
    parser.add_argument("--map", required=True, help="layer map of the platform")
    parser.add_argument("--out", required=True, help="merged GDS")
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths
    # A technology file's LEF paths would count from the DEF's folder, and a missing LEF drops the vias
    # with only a warning, so every LEF is named here and must exist.
    for path in args.lef + args.gds + [args.def_file, args.map]:
        if not os.path.isfile(path):
            sys.exit(f"merge: FAIL: {path} does not exist")
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = os.path.abspath(args.map)
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge: read {args.def_file}, top cell {top.name}, {sum(1 for cell in layout.each_cell())} cells")

    # Fill the cells that the DEF places from their own layouts
    # A cell that an earlier file already gave is kept, so the kit's cells inside a partition's GDS are not
    # drawn twice. Such a cell must be the same in both files, or the merge stops.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        other = db.Layout()
        other.read(path)
        for cell in other.each_cell():
            if not layout.has_cell(cell.name):
                continue
            kept = layout.cell(cell.name)
            if kept.is_ghost_cell() or kept.is_empty():
                continue
            if kept.dbbox() != cell.dbbox() or shape_count(kept) != shape_count(cell):
                sys.exit(f"merge: FAIL: cell {cell.name} of {path} differs from the one read before")
        before = sum(1 for cell in layout.each_cell() if cell.is_ghost_cell())
        layout.read(path, gds_options)
        after = sum(1 for cell in layout.each_cell() if cell.is_ghost_cell())
        print(f"merge: {path} filled {before - after} cells")

    # Drop what the files brought beyond the cells that the DEF uses
    before = sum(1 for cell in layout.each_cell())
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()
    after = sum(1 for cell in layout.each_cell())
    print(f"merge: {before - after} unused cells dropped, {after} left")

    # Stop on a cell that no file gave, or a placed cell that came empty
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or
                     (cell.name in placed and cell.is_empty()))
    if missing:
        sys.exit(f"merge: FAIL: {len(missing)} cells have no layout: {', '.join(missing[:10])}")

    # Write the merged layout with the DEF's top as its only top cell
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        sys.exit(f"merge: FAIL: top cells {', '.join(tops)}, not {top.name} alone")
    layout.write(args.out)
    box = top.dbbox()
    print(f"merge: wrote {args.out}, {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()
