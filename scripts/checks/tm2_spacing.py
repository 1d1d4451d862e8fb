#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACING_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines with a long parallel run (TM2.bR).")
    parser.add_argument("gds")
    parser.add_argument("--report", help="text file listing each fault")
    parser.add_argument("--top", help="top cell, if the file has more than one")
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        print(f"error: {args.gds} is missing")
        return 1

    # TOPMETAL2 ONLY
    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    layers.map(db.LayerInfo(*TOPMETAL2), 0)
    options.layer_map = layers
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(args.gds, options)
    tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
    if len(tops) != 1:
        print(f"error: {args.gds} has top cells {[cell.name for cell in layout.top_cells()]}")
        return 1
    top = tops[0]
    unit = layout.dbu
    layer = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    metal = db.Region(top.begin_shapes_rec(layer)) if layer is not None else db.Region()
    metal.merge()
    if metal.is_empty():
        print(f"error: {args.gds} has no TopMetal2 in {top.name}")
        return 1

    # WIDE LINES
    # Opening by half the width keeps the parts of every shape wider than
    # the limit. A line of exactly 5 um vanishes, as the rule asks.
    half = int(round(WIDE_UM / 2 / unit))
    wide = metal.sized(-half).sized(half) & metal

    # PARALLEL NEIGHBOURS
    # Edge pairs closer than the spacing that face each other for more than
    # the run length, of which one edge lies on a wide line.
    spacing = int(round(SPACING_UM / unit))
    run = int(round(RUN_UM / unit)) + 1
    pairs = metal.space_check(spacing, False, db.Metrics.Projection, None, run)
    faults = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            probe = db.Region(edge.bbox().enlarged(1, 1))
            if not (probe & wide).is_empty():
                faults.append(pair)
                break

    lines = []
    for pair in faults:
        box = pair.bbox()
        gap = pair.distance() * unit
        run_um = max(pair.first.length(), pair.second.length()) * unit
        lines.append(f"{gap:6.2f} um apart over {run_um:7.1f} um at "
                     f"({box.left * unit:.1f}, {box.bottom * unit:.1f}) to ({box.right * unit:.1f}, {box.top * unit:.1f})")
    if args.report:
        Path(args.report).write_text("".join(line + "\n" for line in lines))
    for line in lines[:20]:
        print(line)

    area = metal.area() * unit * unit
    print(f"{top.name}: TopMetal2 {metal.count()} shapes, {area:.0f} um2, {wide.count()} parts wider than {WIDE_UM:g} um")
    print(f"FIGURE tm2_spacing_faults {len(faults)}")
    if faults:
        print(f"FAIL: TM2.bR faults: {len(faults)} (a TopMetal2 line wider than {WIDE_UM:g} um within "
              f"{SPACING_UM:g} um of a neighbour for over {RUN_UM:g} um)")
        return 1
    print(f"PASS: every TopMetal2 line wider than {WIDE_UM:g} um keeps {SPACING_UM:g} um from neighbours "
          f"that run beside it for over {RUN_UM:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
