#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path
from xml.sax.saxutils import escape

SPARE = re.compile(r"^spare_(\d+)_")
REVISION = re.compile(r"^u_revision\d+\.u_cell_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Map of a level's spare clusters as SVG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--radius", type=float, default=150.0)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--source", required=True, help="what the picture was drawn from, for its title")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sizes = lef_sizes(args.lef)
    macros = []
    cells = []
    clusters = defaultdict(list)
    revision = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text, re.M):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in sizes:
            print(f"error: no LEF size of {master}")
            return 1
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, width, height)
        if SPARE.match(name):
            clusters[SPARE.match(name).group(1)].append(box)
        elif REVISION.match(name):
            revision.append(box)
        elif not master.startswith("sg13g2_"):
            macros.append((name, box))
        elif not PHYSICAL.match(master):
            cells.append(box)
    if not clusters:
        print(f"error: no spare cells in {args.def_file}")
        return 1

    factor = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * factor)

    def rect(box, style):
        x, y, width, height_box = box
        return (f'<rect x="{(x - die[0]) * factor:.1f}" y="{(die[3] - y - height_box) * factor:.1f}" '
                f'width="{max(width * factor, 0.5):.1f}" height="{max(height_box * factor, 0.5):.1f}" {style}/>')

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}" '
             f'viewBox="0 0 {args.width} {height}">',
             f"<title>{escape(f'Spare clusters, drawn from {args.source}')}</title>",
             f'<rect width="{args.width}" height="{height}" fill="white" stroke="black"/>']
    for name, box in macros:
        lines.append(rect(box, 'fill="#d0d0d0" stroke="#808080"'))
    # Standard cells are drawn as the tiles of 20 um that hold any.
    tiles = {(int((box[0] - die[0]) // 20), int((box[1] - die[1]) // 20)) for box in cells}
    for column, row in sorted(tiles):
        lines.append(rect((die[0] + 20 * column, die[1] + 20 * row, 20, 20), 'fill="#9ab8d8"'))
    for key, boxes in sorted(clusters.items()):
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[0] + box[2] for box in boxes)
        y1 = max(box[1] + box[3] for box in boxes)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        lines.append(f'<circle cx="{(cx - die[0]) * factor:.1f}" cy="{(die[3] - cy) * factor:.1f}" '
                     f'r="{args.radius * factor:.1f}" fill="none" stroke="#d04040" stroke-dasharray="4 3"/>')
        lines.append(rect((x0, y0, x1 - x0, y1 - y0), 'fill="#d04040" stroke="#800000"'))
        lines.append(f'<text x="{(cx - die[0]) * factor + 4:.1f}" y="{(die[3] - cy) * factor - 4:.1f}" '
                     f'font-family="sans-serif" font-size="11" fill="#800000">{key}</text>')
    for box in revision:
        lines.append(rect(box, 'fill="#20a020" stroke="#006000"'))
    lines.append("</svg>")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {len(clusters)} clusters, {len(cells)} cells, {len(macros)} macros, "
          f"{len(revision)} revision cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
