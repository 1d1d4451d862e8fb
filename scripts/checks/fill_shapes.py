#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Fill shapes of a GDS top cell as rectangles, for the layout tool.")
    parser.add_argument("gds")
    parser.add_argument("--layer", action="append", required=True, metavar="LAYER/DATATYPE",
                        help="fill layer; several are merged into one footprint")
    parser.add_argument("--out", required=True, help="text file: a units line, then one rectangle a line")
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        print(f"FAIL: {args.gds} is missing")
        return 1

    # FILL LAYERS ONLY
    layers = [tuple(int(number) for number in text.split("/")) for text in args.layer]
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(layers):
        layer_map.map(db.LayerInfo(layer, datatype), index)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(args.gds, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL: {args.gds} has top cells {[cell.name for cell in tops]}")
        return 1
    top = tops[0]

    # The flow draws its fill into the top cell itself. Shapes of the same
    # layers in cells below belong to their own level and are left out.
    footprint = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(db.LayerInfo(layer, datatype))
        shapes = db.Region() if index is None else db.Region(top.shapes(index))
        if shapes.is_empty():
            print(f"FAIL: {args.gds} has no fill on {layer}/{datatype} in {top.name}")
            return 1
        print(f"{top.name} {layer}/{datatype}: {shapes.count()} shapes, {shapes.area() * layout.dbu ** 2:.0f} um2")
        footprint += shapes

    # Overlapping layers are merged, and the cross shapes that the merge
    # leaves are cut into rectangles, which is all that the database's fill
    # can hold.
    footprint.merge()
    rectangles = footprint.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
    lines = [f"units_per_micron {round(1 / layout.dbu)}"]
    for polygon in rectangles.each():
        if not polygon.is_box():
            print(f"FAIL: fill shape {polygon} is not a rectangle")
            return 1
        box = polygon.bbox()
        lines.append(f"{box.left} {box.bottom} {box.right} {box.top}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    area = rectangles.area() * layout.dbu ** 2
    print(f"{top.name}: {len(lines) - 1} rectangles, {area:.0f} um2, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
