#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_liberty, read_verilog  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_")
TIES = {"sg13g2_tielo", "sg13g2_tiehi"}


def read_lef_sizes(paths):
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


def read_def_components(path):
    """Returns {name: (master, status, x, y, orient)} in microns."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise SystemExit(f"error: {path}: no units or no COMPONENTS section")
    scale = float(units.group(1))
    components = {}
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"^- (\S+) (\S+)(.*)$", entry)
        if not match:
            raise SystemExit(f"error: {path}: unread component '{entry[:80]}'")
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            components[name] = (match.group(2), place.group(1), int(place.group(2)) / scale,
                                int(place.group(3)) / scale, place.group(4))
        else:
            components[name] = (match.group(2), "UNPLACED", None, None, None)
    return components


def main():
    parser = argparse.ArgumentParser(description="Spare cells of one level: ties, placement, cover and share.")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--placed", required=True, help="the layout where the spares were placed")
    parser.add_argument("--radius", type=float, required=True, help="largest distance of a cell to a cluster, um")
    parser.add_argument("--share", type=float, nargs=2, required=True, help="least and most share, percent")
    parser.add_argument("--fanout", type=int, default=8, help="most loads on one tie")
    args = parser.parse_args()

    for path in args.liberty + args.lef + [args.netlist, args.def_file, args.placed]:
        if not Path(path).is_file():
            print(f"error: {path} is missing")
            return 1
    cells = read_liberty(args.liberty)
    sizes = read_lef_sizes(args.lef)
    modules = read_verilog([args.netlist])
    if args.top not in modules:
        print(f"error: no module {args.top} in {args.netlist}")
        return 1
    module = modules[args.top]
    final = read_def_components(args.def_file)
    placed = read_def_components(args.placed)
    faults = []

    # CONNECTIONS
    drivers = {}
    loads = Counter()
    for instance in module.instances:
        cell = cells.get(instance.master)
        if cell is None:
            continue
        for pin, nets in instance.connections.items():
            for net in nets:
                if pin in cell.outputs:
                    drivers[net] = instance
                elif pin in cell.inputs:
                    loads[net] += 1
    spares = [instance for instance in module.instances if SPARE.match(instance.name)]
    if not spares:
        print(f"error: no spare cells in {args.netlist}")
        return 1

    used = []
    unused = []
    for instance in spares:
        cell = cells.get(instance.master)
        if cell is None:
            faults.append(f"{instance.name}: no Liberty cell {instance.master}")
            continue
        if instance.master in TIES:
            continue
        outputs = [net for pin in cell.outputs for net in instance.connections.get(pin, [])]
        if any(loads[net] for net in outputs):
            used.append(instance)
            continue
        unused.append(instance)
        for pin in cell.inputs:
            nets = instance.connections.get(pin, [])
            driver = drivers.get(nets[0]) if len(nets) == 1 else None
            if driver is None or driver.master != "sg13g2_tielo":
                faults.append(f"{instance.name}/{pin}: not tied low")
    for instance in spares:
        if instance.master == "sg13g2_tielo":
            for net in instance.connections.get("L_LO", []):
                if loads[net] > args.fanout:
                    faults.append(f"{instance.name}: {loads[net]} loads, most {args.fanout}")

    # PLACEMENT
    # Every spare of the placement stage stands in the final layout as it was
    # placed, with the same cell.
    placed_spares = {name: entry for name, entry in placed.items() if SPARE.match(name)}
    if not placed_spares:
        faults.append(f"{args.placed}: no spare cells")
    for name, entry in sorted(placed_spares.items()):
        now = final.get(name)
        if now is None:
            faults.append(f"{name}: removed")
        elif now[0] != entry[0]:
            faults.append(f"{name}: {entry[0]} became {now[0]}")
        elif now[2:] != entry[2:]:
            faults.append(f"{name}: moved from ({entry[2]}, {entry[3]}) to ({now[2]}, {now[3]})")
        elif now[1] != "FIXED":
            faults.append(f"{name}: {now[1]}, not FIXED")
    for instance in spares:
        if instance.name not in placed_spares:
            faults.append(f"{instance.name}: not placed with the spares")

    # CLUSTERS AND COVER
    boxes = defaultdict(lambda: [math.inf, math.inf, -math.inf, -math.inf])
    for name, (master, _, x, y, _) in final.items():
        match = SPARE.match(name)
        if match and x is not None:
            width, height = sizes[master]
            box = boxes[match.group(1)]
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    centres = {key: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for key, box in boxes.items()}
    farthest = (0.0, None)
    logic = 0
    for name, (master, _, x, y, _) in final.items():
        if SPARE.match(name) or PHYSICAL.match(master) or not master.startswith("sg13g2_") or x is None:
            continue
        logic += 1
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        distance = min(math.hypot(cx - px, cy - py) for px, py in centres.values())
        if distance > farthest[0]:
            farthest = (distance, name)
    if farthest[0] > args.radius:
        faults.append(f"{farthest[1]}: {farthest[0]:.1f} um from the nearest cluster, most {args.radius:g}")

    # INVENTORY
    by_type = Counter(instance.master for instance in spares)
    area = sum(sizes[master][0] * sizes[master][1] * count for master, count in by_type.items())
    share = 100.0 * len(spares) / logic if logic else 0.0
    print(f"{'cell':<24} {'spares':>7} {'used':>5}")
    used_by_type = Counter(instance.master for instance in used)
    for master, count in sorted(by_type.items()):
        print(f"{master:<24} {count:>7} {used_by_type[master]:>5}")
    print(f"{'total':<24} {len(spares):>7} {len(used):>5}")
    for instance in sorted(used, key=lambda item: item.name):
        print(f"used: {instance.name} ({instance.master})")
    print(f"FIGURE spare_clusters {len(centres)}")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_area_um2 {area:.1f}")
    print(f"FIGURE spare_share_percent {share:.2f}")
    print(f"FIGURE spare_farthest_um {farthest[0]:.1f}")
    if not args.share[0] <= share <= args.share[1]:
        faults.append(f"{len(spares)} spares of {logic} cells ({share:.2f}%), outside {args.share[0]:g} to {args.share[1]:g}%")
    for fault in faults[:40]:
        print(f"fault: {fault}")
    if len(faults) > 40:
        print(f"fault: {len(faults) - 40} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}: {args.top}: {len(centres)} clusters, {len(spares)} spares ({share:.2f}% of {logic} cells), "
          f"{len(used)} used, farthest cell {farthest[0]:.1f} um, {len(faults)} faults")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
