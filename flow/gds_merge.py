#!/usr/bin/env python3
# ============================================================================
# gds_merge.py: stream a routed DEF and merge cell layouts
# ============================================================================

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def lefdef_options(technology_file, lefs):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = list(lefs)
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    return options


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True, help="design name, the GDS top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts, read in order")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="pattern of macros that have no layout and stay as their LEF abstract")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Design from DEF, cells as LEF abstracts
    layout = db.Layout()
    layout.read(args.def_file, lefdef_options(args.tech, args.lef))
    top = layout.cell(args.top)
    if top is None:
        print(f"gds_merge: no cell {args.top} in {args.def_file}", file=sys.stderr)
        return 1

    # Every abstract is set aside under another name, so that the layouts
    # come in as new cells and the abstracts' instances can be moved to them.
    # Via cells of the DEF stay as they are.
    macros = lef_macros(args.lef)
    abstracts = {}
    for cell in list(layout.each_cell()):
        name = cell.name
        if cell.cell_index() == top.cell_index() or name not in macros:
            continue
        abstracts[name] = cell.cell_index()
        layout.rename_cell(cell.cell_index(), f"{name}__abstract")

    # Cell layouts; a cell that is already there is kept, so a cell shared by
    # several files is taken from the first that holds it.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, options)

    missing = []
    kept = []
    drawn_index = {}
    for name, index in abstracts.items():
        drawn = layout.cell(name)
        if drawn is not None:
            drawn_index[index] = drawn.cell_index()
        elif any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
            layout.rename_cell(index, name)
            kept.append(name)
        else:
            missing.append(name)

    for instance in list(top.each_inst()):
        index = drawn_index.get(instance.cell_index)
        if index is not None:
            instance.cell_index = index
    for index in drawn_index:
        layout.delete_cell(index)

    if missing:
        print(f"gds_merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}", file=sys.stderr)
        return 1

    # Only the design's tree is written
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # No time stamps, so that the same database always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    cells = sum(1 for _ in top.each_inst())
    print(f"gds_merge: {args.top} with {cells} instances, {len(abstracts)} cell types, "
          f"{len(kept)} kept as abstracts ({' '.join(sorted(kept))}), written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
