#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy
import klayout.db as db
import klayout.lay as lay

from ir_common import BIN_UM, analysis_settings, read_voltages, worst_row

GAP_UM = 260.0
# Colours from no drop to the scale's top, close to viridis.
PALETTE = [(0.0, 0x440154), (0.25, 0x3B528B), (0.5, 0x21918C), (0.75, 0x5EC962), (1.0, 0xFDE725)]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_sizes(lefs):
    """Sizes of the blocks, the LEF macros of class BLOCK."""
    sizes = {}
    for path in lefs:
        name = None
        block = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                block = False
            elif name and len(words) >= 2 and words[0] == "CLASS":
                block = words[1].rstrip(";") == "BLOCK"
            elif name and block and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise SystemExit("error: no LEF given has a block")
    return sizes


def read_def(path, sizes):
    """Database units, die box and the boxes of the blocks (partitions and
    memories) in um."""
    units = None
    die = None
    blocks = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = float(match.group(3)) / units
                y = float(match.group(4)) / units
                blocks[match.group(1).replace("\\", "")] = (match.group(2), x, y, x + width, y + height)
    if units is None or die is None:
        raise SystemExit(f"error: no units or die area in {path}")
    die = [value / units for value in die]
    return units, (die[0], die[1], die[-2], die[-1]), blocks


def drop_grid(rows, rail, supply, die, blocks):
    """Worst drop in mV in each bin of the die. A block is one node of the
    analysis, so its whole box takes that node's value."""
    columns = int(numpy.ceil((die[2] - die[0]) / BIN_UM))
    lines = int(numpy.ceil((die[3] - die[1]) / BIN_UM))
    grid = numpy.full((lines, columns), numpy.nan)
    block_drop = {}
    for row in rows:
        drop = 1000.0 * ((supply - row.volts) if rail == "VDD" else (row.volts - supply))
        if row.instance in blocks:
            block_drop[row.instance] = max(block_drop.get(row.instance, 0.0), drop)
            continue
        column = min(columns - 1, int((row.x - die[0]) / BIN_UM))
        line = min(lines - 1, int((row.y - die[1]) / BIN_UM))
        if numpy.isnan(grid[line, column]) or drop > grid[line, column]:
            grid[line, column] = drop
    for name, drop in block_drop.items():
        _, x0, y0, x1, y1 = blocks[name]
        grid[int((y0 - die[1]) / BIN_UM):int(numpy.ceil((y1 - die[1]) / BIN_UM)),
             int((x0 - die[0]) / BIN_UM):int(numpy.ceil((x1 - die[0]) / BIN_UM))] = drop
    return grid


def colour_map():
    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    for value, colour in PALETTE:
        mapping.add_colormap_entry(value, colour)
    return mapping


def add_image(view, grid, origin, pixel, top):
    lines, columns = grid.shape
    data = numpy.nan_to_num(grid, nan=0.0).flatten().tolist()
    image = lay.Image(columns, lines, data)
    image.data_mapping = colour_map()
    image.min_value = 0.0
    image.max_value = top
    image.trans = db.DCplxTrans(pixel, 0, False, db.DVector(*origin))
    for line in range(lines):
        for column in range(columns):
            if numpy.isnan(grid[line, column]):
                image.set_mask(column, line, False)
    view.insert_image(image)


def layer(view, layout, index, colour, width, hollow=True):
    number = layout.layer(index, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return number


def main():
    parser = argparse.ArgumentParser(description="Draws the top's static drop of each rail from the sign-off run.")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the sizes of partitions and memories")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # DROP OF EACH RAIL
    top = Path(args.top)
    sizes = read_sizes(args.lef)
    units, die, blocks = read_def(top / "layout" / "final.def", sizes)
    rails = {}
    taps = {}
    for rail in ("VDD", "VSS"):
        supply, rows = read_voltages(top / "ir" / f"{rail}.log", top / "ir" / f"{rail}.voltage.csv")
        rails[rail] = (supply, rows)
        _, sources = analysis_settings(top / "ir" / f"{rail}.tcl")
        taps[rail] = [db.Box(x0, y0, x1, y1) for _, x0, y0, x1, y1 in sources]
    grids = {rail: drop_grid(rows, rail, supply, die, blocks) for rail, (supply, rows) in rails.items()}
    scale = max(float(numpy.nanmax(grid)) for grid in grids.values())
    scale = float(numpy.ceil(scale))

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "48")
    view.set_config("text-font", "0")
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    view.show_layout(layout, False)
    outline = layer(view, layout, 1, 0x000000, 2)
    block = layer(view, layout, 2, 0xFFFFFF, 1)
    tap = layer(view, layout, 3, 0xE8000B, 2, hollow=False)
    worst = layer(view, layout, 4, 0xE8000B, 3)
    label = layer(view, layout, 5, 0x000000, 1)

    # ONE PANEL A RAIL
    height = die[3] - die[1]
    for index, rail in enumerate(("VDD", "VSS")):
        offset = (0.0, -index * (height + GAP_UM))
        add_image(view, grids[rail], (die[0] + offset[0], die[1] + offset[1]), BIN_UM, scale)
        move = db.DVector(*offset)
        cell.shapes(outline).insert(db.DBox(*die).moved(move))
        for _, x0, y0, x1, y1 in blocks.values():
            cell.shapes(block).insert(db.DBox(x0, y0, x1, y1).moved(move))
        for box in taps[rail]:
            centre = db.DPoint(box.center().x / units, box.center().y / units)
            cell.shapes(tap).insert(db.DBox(centre.x - 12, centre.y - 12, centre.x + 12, centre.y + 12).moved(move))
        supply, rows = rails[rail]
        row, drop = worst_row(rows, rail, supply)
        cell.shapes(worst).insert(db.DBox(row.x - 45, row.y - 45, row.x + 45, row.y + 45).moved(move))
        name = "VDD drop" if rail == "VDD" else "VSS rise"
        text = f"{name}: worst {1000 * drop:.1f} mV at {row.instance} (open red square), taps in red"
        cell.shapes(label).insert(db.DText(text, db.DTrans(db.DVector(die[0], die[3] + 40) + move)))

    # COLOUR SCALE
    bar_x = die[2] + 120
    bar_bottom = -(height + GAP_UM) + die[1]
    bar_top = die[3]
    steps = 256
    pixel = (bar_top - bar_bottom) / steps
    bar = numpy.repeat(numpy.linspace(0.0, scale, steps).reshape(steps, 1), int(60 / pixel) + 1, axis=1)
    add_image(view, bar, (bar_x, bar_bottom), pixel, scale)
    for tick in range(0, int(scale) + 1, max(1, int(scale) // 7)):
        y = bar_bottom + (bar_top - bar_bottom) * tick / scale
        cell.shapes(label).insert(db.DText(f"{tick} mV", db.DTrans(db.DVector(bar_x + 90, y))))

    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 60, bar_bottom - 80, bar_x + 420, die[3] + 160))
    ratio = (die[3] + 160 - bar_bottom + 80) / (bar_x + 420 - die[0] + 60)
    view.save_image(args.output, args.width, int(args.width * ratio))
    print(f"{args.output}: drop scale 0 to {scale:g} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
