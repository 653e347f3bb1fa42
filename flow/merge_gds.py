"""Stream a routed DEF to GDS with the platform's layer map, and put in the cells' own layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no file {path}")

    # The technology file names its LEF relative to a flow's folder, and a DEF read without
    # it loses its vias with no more than a warning, so the LEF files are given in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.paths_relative_to_cwd = True
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: the DEF gives {len(tops)} top cells")
    top = tops[0]
    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        sys.exit("merge_gds: the DEF was read without vias")

    # Cells as the LEF drew them are emptied, then filled from the cells' layouts
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            placed.add(cell.name)
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)

    allowed = re.compile(args.allow_empty)
    missing = sorted(name for name in placed
                     if layout.cell(name).is_empty() and not allowed.search(name))
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

    # Cells of the libraries that the design does not use go
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    if len(layout.top_cells()) != 1:
        sys.exit("merge_gds: more than one top cell is left")

    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    # No timestamps, so that the same layout streams to the same bytes
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: {args.out} with top cell {top.name}, {len(placed)} cell masters, "
          f"{vias} via cells; without a layout: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
