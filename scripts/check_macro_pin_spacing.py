#!/usr/bin/env python3
# ============================================================================
# check_macro_pin_spacing.py: M4 tip spacing at register-file pin edges
# ============================================================================
# The register file's abstract puts each signal pin (0 to 24 nm from the
# edge) 24 nm from its own M4 supply strips, so the kit's deck finds M4
# tip-to-tip spacing under 40 nm inside every bank. This check looks at a
# band along each bank's pin edge and fails on any such spacing that a
# shape outside the bank takes part in.
import argparse
import sys

import klayout.db as db

M4_LAYERS = [(40, 0), (40, 251)]
TIP_SPACE_NM = 40
BAND_UM = 0.5


def flat_region(layout, cell, layers, box=None):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        if box is None:
            region.insert(cell.begin_shapes_rec(index))
        else:
            region.insert(cell.begin_shapes_rec_touching(index, box))
    return region


def macro_shapes(layout, macro, transform):
    region = db.Region()
    for layer, datatype in M4_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in macro.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                region.insert(shape.polygon.transformed(transform))
    return region


def pin_edge_bands(macro, transform, band):
    # Mirrored banks have their pins on the other edge, so both vertical
    # edges get a band.
    box = macro.bbox().transformed(transform)
    return [db.Box(box.left - band, box.bottom, box.left + band, box.top),
            db.Box(box.right - band, box.bottom, box.right + band, box.top)]


def main():
    parser = argparse.ArgumentParser(description="M4 tip spacing at register-file pin edges")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", default="fakeregfile_")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL no cell {args.top} in {args.gds}")
        return 1

    space = int(round(TIP_SPACE_NM / 1000.0 / layout.dbu))
    band = int(round(BAND_UM / layout.dbu))

    instances = []
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        if cell.name.startswith(args.macro):
            instances.append((cell, iterator.trans() * iterator.inst_trans()))
        iterator.next()
    if not instances:
        print(f"FAIL no instance of {args.macro}* under {args.top}")
        return 1

    inside = 0
    outside = []
    for cell, transform in instances:
        own = macro_shapes(layout, cell, transform)
        if own.is_empty():
            print(f"FAIL {cell.name} has no M4 shapes to judge")
            return 1
        own_edges = own.edges()
        for box in pin_edge_bands(cell, transform, band):
            metal = flat_region(layout, top, M4_LAYERS, box) & db.Region(box)
            pairs = metal.space_check(space, False, db.Metrics.Projection)
            for pair in pairs.each():
                if pair.first.dx() != 0 or pair.second.dx() != 0:
                    continue
                first = db.Edges([pair.first]) - own_edges
                second = db.Edges([pair.second]) - own_edges
                if first.is_empty() and second.is_empty():
                    inside += 1
                else:
                    outside.append(pair)

    dbu = layout.dbu
    print(f"check_macro_pin_spacing: {len(instances)} {args.macro}* instances, "
          f"{inside} spacings under {TIP_SPACE_NM} nm between a bank's own shapes")
    for pair in outside[:20]:
        box = pair.bbox()
        print(f"FAIL M4 spacing under {TIP_SPACE_NM} nm with a shape outside the bank at "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f})")
    if outside:
        print(f"FAIL {len(outside)} spacings involve shapes outside the banks")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
