#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# TARGETS
PARTITION_UTILIZATION = (0.52, 0.54)
PARTITION_ASPECT = 1.4
TOP_ASPECT = 2.2
ASPECT_TOLERANCE = 0.005
PLACED_UTILIZATION_MAX = 0.70
LANE_CHANNEL = (80.0, 120.0)
PARTITION_CHANNEL_MAX = 25.0
LINK_BAND_MAX = 15.0
LINK_BUFFER_OFFSET = 1.0
MIN_HALO = 5.0
TM2_WIDE = 5.0
TM2_RUN = 50.0
TM2_SPACING = 5.0

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
SYNC_FIRST_STAGE = re.compile(r"stage_1")

PIN_SIDES = {
    "dla_pair": [(r"link_", "N"), (r".*", "S")],
    "dla_top": [
        (r"link_", "N"),
        (r"(out_|clk$)", "S"),
        (r"(s_axi_|axi_clk|axi_aresetn|irq|rst_n|ref_pulse)", "W"),
        (r"(tck|tms|tdi|tdo|trst_n|test_mode|scan_)", "E"),
    ],
}
SETTINGS = {
    "dla_pair": {
        "min_routing_layer": "Metal2",
        "max_routing_layer": "Metal5",
        "supply_pin_layer": "TopMetal1",
        "utilization": "0.53",
        "aspect": "1.4",
        "scan_chain_indices": "{0 1 2 3}",
    },
    "dla_top": {
        "min_routing_layer": "Metal2",
        "max_routing_layer": "TopMetal1",
        "supply_pin_layer": "TopMetal2",
        "scan_chain_indices": "{16 17 18 19}",
        "scan_excluded_clocks": "{tck}",
    },
}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = die
        rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        boxes = []
        for _, x, y, count, _, step, _ in rows:
            x, y = float(x) / self.units, float(y) / self.units
            boxes.append((x, y, x + int(count) * float(step) / self.units))
        self.row_boxes = boxes
        self.components = {}
        for body in self.section(text, "COMPONENTS"):
            name, master = re.match(r"- (\S+) (\S+)", body).groups()
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            x, y, orient = place.groups() if place else (0, 0, "")
            self.components[name] = (master, float(x) / self.units, float(y) / self.units, orient)
        self.pins = {}
        for body in self.section(text, "PINS"):
            if "USE POWER" in body or "USE GROUND" in body:
                continue
            name = re.match(r"- (\S+)", body).group(1)
            layer = re.search(r"\+ LAYER (\S+)", body)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
            if layer and place:
                self.pins[name] = (layer.group(1), float(place.group(1)) / self.units,
                                   float(place.group(2)) / self.units)
        self.nets = {}
        self.net_layers = {}
        for body in self.section(text, "NETS"):
            name = re.match(r"- (\S+)", body).group(1)
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", body))
        self.special = []
        for body in self.section(text, "SPECIALNETS"):
            for layer, width, points in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ ((?:\( [-\d*]+ [-\d*]+ \) ?){2})", body):
                coords = re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", points)
                (x1, y1), (x2, y2) = coords
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                self.special.append((layer, float(width) / self.units,
                                     float(x1) / self.units, float(y1) / self.units,
                                     float(x2) / self.units, float(y2) / self.units))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]

    def core(self, sizes):
        """Rows and fixed blocks together span the core, since rows under blocks are cut."""
        xs = [box[0] for box in self.row_boxes] + [box[2] for box in self.row_boxes]
        ys = [box[1] for box in self.row_boxes]
        row_height = sorted({round(b - a, 3) for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:])})[0]
        ys.append(max(ys) + row_height)
        for name, (master, x, y, orient) in self.components.items():
            if master.startswith("RM_") or master == "dla_pair":
                box = box_of(self, sizes, name)
                xs += [box[0], box[2]]
                ys += [box[1], box[3]]
        return min(xs), min(ys), max(xs), max(ys)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_lef_link_pins(paths):
    """Centre of each link pin of a block, from its first shape."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            for name, pin in re.findall(r"^  PIN (link_\S+)\n(.*?)^  END \1", body, re.M | re.S):
                rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin)
                if rect:
                    x1, y1, x2, y2 = (float(value) for value in rect.groups())
                    pins.setdefault(macro, {})[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return pins


def read_settings(flow_dir, design):
    settings = {}
    for path in sorted((Path(flow_dir) / design).glob("*.tcl")):
        for name, value in re.findall(r"^set (\w+) (\S.*?)\s*$", path.read_text(), re.M):
            settings.setdefault(name, value)
    return settings


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"in": words[1], "out": words[2], "cells": []})
        else:
            chains[-1]["cells"].append((words[0], words[1], words[2] if len(words) > 2 else ""))
    return chains


def side(die, x, y):
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def box_of(layout, sizes, name):
    master, x, y, orient = layout.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"FAIL {message}")


def check_settings(check, design, settings):
    for name, value in SETTINGS[design].items():
        check.expect(settings.get(name) == value,
                     f"setting {name} is {settings.get(name)}, the floorplan asks for {value}")
    halo = settings.get("macro_halo", "0")
    check.expect(float(halo) >= MIN_HALO, f"macro halo of {halo} um is under {MIN_HALO} um")
    if design == "dla_top":
        width, spacing = float(settings["ring_width"]), float(settings["ring_spacing"])
        check.expect(width <= TM2_WIDE or spacing >= TM2_SPACING,
                     f"ring of {width} um wide lines at {spacing} um breaks TM2.bR")


def check_outline(check, design, floorplan, sizes):
    core = floorplan.core(sizes)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = floorplan.die[2] - floorplan.die[0], floorplan.die[3] - floorplan.die[1]
    if design == "dla_pair":
        aspect = core_height / core_width
        check.expect(abs(aspect - PARTITION_ASPECT) <= ASPECT_TOLERANCE * PARTITION_ASPECT,
                     f"partition core is 1:{aspect:.3f}, not 1:{PARTITION_ASPECT}")
        area = sum(sizes[master][0] * sizes[master][1] for master, *_ in floorplan.components.values())
        utilization = area / (core_width * core_height)
        print(f"utilization entering placement {100 * utilization:.1f}%")
        check.expect(PARTITION_UTILIZATION[0] <= utilization <= PARTITION_UTILIZATION[1],
                     f"utilization entering placement is {100 * utilization:.1f}%")
    else:
        aspect = die_width / die_height
        check.expect(abs(aspect - TOP_ASPECT) <= ASPECT_TOLERANCE * TOP_ASPECT,
                     f"block outline is {aspect:.3f}:1, not {TOP_ASPECT}:1")
    print(f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")


def check_macros(check, design, layout, sizes, settings):
    core = layout.core(sizes)
    if design == "dla_pair":
        lanes = sorted((name for name, c in layout.components.items() if c[0].startswith("RM_IHPSG13_2P")),
                       key=lambda name: -layout.components[name][2])
        check.expect(len(lanes) == 2, f"{len(lanes)} lane buffers, not 2")
        if len(lanes) != 2:
            return
        upper, lower = (box_of(layout, sizes, name) for name in lanes)
        check.expect(layout.components[lanes[0]][3] == "N", f"upper lane buffer is {layout.components[lanes[0]][3]}, not R0")
        check.expect(layout.components[lanes[1]][3] == "FS", f"lower lane buffer is {layout.components[lanes[1]][3]}, not MX")
        check.expect(abs(upper[0] - core[0]) < 1 and abs(lower[0] - core[0]) < 1 and abs(upper[3] - core[3]) < 1,
                     "lane buffers are not in the north-west corner of the core")
        channel = upper[1] - lower[3]
        check.expect(LANE_CHANNEL[0] <= channel <= LANE_CHANNEL[1], f"lane buffer channel is {channel:.1f} um")
    else:
        memories = sorted((name for name, c in layout.components.items() if c[0].startswith("RM_IHPSG13_1P")),
                          key=lambda name: layout.components[name][1])
        check.expect(len(memories) == 4, f"{len(memories)} top memories, not 4")
        for name in memories:
            box = box_of(layout, sizes, name)
            check.expect(layout.components[name][3] == "FS", f"{name} is {layout.components[name][3]}, not MX")
            check.expect(abs(box[1] - core[1]) < 1, f"{name} is not on the south edge of the core")
        outputs = output_drivers(layout)
        capture = [any(source_of(layout, net) in outputs for net in pins_of(layout, name)) for name in memories]
        check.expect(capture == [False, False, True, True], "south strip order is not coefficient, coefficient, capture, capture")
        if capture == [False, False, True, True]:
            gap = (box_of(layout, sizes, memories[2])[2], box_of(layout, sizes, memories[3])[0])
            outside = [name for name in outputs if not gap[0] <= layout.components[name][1] <= gap[1]]
            check.expect(not outside, f"{len(outside)} output flops outside the output gap")
        partitions = sorted((name for name, c in layout.components.items() if c[0] == "dla_pair"),
                            key=lambda name: layout.components[name][1])
        check.expect(len(partitions) == 4, f"{len(partitions)} partitions, not 4")
        boxes = [box_of(layout, sizes, name) for name in partitions]
        band = band_rows(layout, boxes)
        check.expect(bool(band), "no row band between the partitions and the north edge of the core")
        band_bottom = min((row[1] for row in band), default=core[3])
        for row in band:
            check.expect(row[0] - core[0] < 1 and core[2] - row[2] < 1,
                         f"band row at y = {row[1]:.2f} um does not span the core")
        for name, box in zip(partitions, boxes):
            check.expect(layout.components[name][3] == "N", f"{name} is {layout.components[name][3]}, not R0")
            check.expect(box[3] <= band_bottom + 0.001 and 0 < core[3] - box[3] <= LINK_BAND_MAX,
                         f"{name} is not within {LINK_BAND_MAX} um of the north edge of the core, under the band")
        for left, right in zip(boxes, boxes[1:]):
            check.expect(0 < right[0] - left[2] < PARTITION_CHANNEL_MAX,
                         f"channel of {right[0] - left[2]:.2f} um between partitions")


def band_rows(layout, partition_boxes):
    """Rows above the partitions' north edge."""
    top = max((box[3] for box in partition_boxes), default=None)
    if top is None:
        return []
    return [row for row in layout.row_boxes if row[1] >= top - 0.001]


def check_link_buffers(check, layout, sizes, link_pins):
    """Every link port drives one buffer in the band, centred over the partition pin that it feeds."""
    partitions = [box_of(layout, sizes, name) for name, c in layout.components.items() if c[0] == "dla_pair"]
    band = band_rows(layout, partitions)
    band_bottom = min((row[1] for row in band), default=layout.die[3])
    pin_net = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    off = []
    for port in (name for name in layout.pins if name.startswith("link_")):
        loads = [(instance, pin) for instance, pin in layout.nets.get(pin_net.get(("PIN", port)), [])
                 if instance != "PIN"]
        buffer = loads[0][0] if len(loads) == 1 else None
        master = layout.components.get(buffer, ("",))[0]
        if not BUFFERS.match(master) or layout.components[buffer][2] < band_bottom - 0.001:
            off.append(port)
            continue
        targets = [(instance, pin) for instance, pin in layout.nets.get(pin_net.get((buffer, "X")), [])
                   if layout.components.get(instance, ("",))[0] == "dla_pair"]
        if len(targets) != 1 or targets[0][1] not in link_pins.get("dla_pair", {}):
            off.append(port)
            continue
        partition, pin = targets[0]
        pin_x = layout.components[partition][1] + link_pins["dla_pair"][pin][0]
        centre = layout.components[buffer][1] + sizes[master][0] / 2
        if abs(centre - pin_x) > LINK_BUFFER_OFFSET:
            off.append(port)
    check.expect(not off, f"{len(off)} link ports without a buffer in the band over their partition pin, such as {off[:3]}")


DRIVER_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


def pins_of(layout, name):
    return [net for net, connections in layout.nets.items() if any(inst == name for inst, _ in connections)]


def source_of(layout, net, depth=0):
    """The first cell that is no buffer upstream of a net."""
    for instance, pin in layout.nets.get(net, []):
        if instance in layout.components and pin in DRIVER_PINS:
            if BUFFERS.match(layout.components[instance][0]) and depth < 16:
                for upstream, connections in layout.nets.items():
                    if (instance, "A") in connections:
                        return source_of(layout, upstream, depth + 1)
            return instance
    return None


def output_drivers(layout):
    drivers = set()
    for net, connections in layout.nets.items():
        if any(inst == "PIN" and pin.startswith("out_") for inst, pin in connections):
            drivers.add(source_of(layout, net))
    drivers.discard(None)
    return drivers


def check_keepouts(check, layout, sizes, settings):
    halo = float(settings.get("macro_halo", "0")) - 0.01
    # A partition keeps no keep-out on its north edge, where the link band lies.
    blocks = [(box_of(layout, sizes, name), 0.0 if c[0] == "dla_pair" else halo)
              for name, c in layout.components.items()
              if c[0] in sizes and (c[0].startswith("RM_") or c[0] == "dla_pair")]
    intruders = 0
    for name, (master, x, y, orient) in layout.components.items():
        if master.startswith("RM_") or master == "dla_pair" or master not in sizes:
            continue
        cell = box_of(layout, sizes, name)
        for box, north in blocks:
            if cell[0] < box[2] + halo and cell[2] > box[0] - halo and cell[1] < box[3] + north and cell[3] > box[1] - halo:
                intruders += 1
                break
    check.expect(intruders == 0, f"{intruders} cells inside a macro keep-out")
    # Partitions count as neither cells nor free area at the top.
    core = layout.core(sizes)
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in layout.components.values() if c[0] in sizes)
    blocked = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in layout.components.values() if c[0] == "dla_pair")
    utilization = (area - blocked) / ((core[2] - core[0]) * (core[3] - core[1]) - blocked)
    print(f"utilization after placement {100 * utilization:.1f}%")
    check.expect(utilization <= PLACED_UTILIZATION_MAX, f"placed utilization is {100 * utilization:.1f}%")


def check_pins(check, design, layout, settings):
    rules = [(re.compile(pattern), wanted) for pattern, wanted in PIN_SIDES[design]]
    top = LAYERS.index(settings.get("max_routing_layer", "Metal5"))
    for name, (layer, x, y) in layout.pins.items():
        wanted = next(wanted for pattern, wanted in rules if pattern.match(name))
        found = side(layout.die, x, y)
        check.expect(found == wanted, f"pin {name} is on the {found} edge, not {wanted}")
        check.expect(layer in LAYERS and LAYERS.index(layer) <= top, f"pin {name} is on {layer}")
    if design == "dla_pair":
        macro_east = max((c[1] for c in layout.components.values() if c[0].startswith("RM_")), default=0.0)
        west_links = [name for name, pin in layout.pins.items() if name.startswith("link_") and pin[1] < macro_east]
        check.expect(not west_links, f"{len(west_links)} link pins west of the lane buffers")


def check_routing(check, layout, settings):
    top = LAYERS.index(settings.get("max_routing_layer", "Metal5"))
    high = [name for name, layers in layout.net_layers.items()
            if any(layer in LAYERS and LAYERS.index(layer) > top for layer in layers)]
    check.expect(not high, f"{len(high)} signal nets above {LAYERS[top]}")


def check_tm2_spacing(check, layout):
    lines = []
    for layer, width, x1, y1, x2, y2 in layout.special:
        if layer != "TopMetal2" or width == 0:
            continue
        if y1 == y2:
            lines.append(("h", y1 - width / 2, y1 + width / 2, min(x1, x2), max(x1, x2), width))
        else:
            lines.append(("v", x1 - width / 2, x1 + width / 2, min(y1, y2), max(y1, y2), width))
    faults = 0
    for index, first in enumerate(lines):
        for second in lines[index + 1:]:
            if first[0] != second[0] or max(first[5], second[5]) <= TM2_WIDE:
                continue
            run = min(first[4], second[4]) - max(first[3], second[3])
            gap = max(first[1], second[1]) - min(first[2], second[2])
            if run > TM2_RUN and 0 < gap < TM2_SPACING - 0.001:
                faults += 1
    check.expect(faults == 0, f"{faults} TopMetal2 pairs closer than {TM2_SPACING} um (TM2.bR)")


def check_chains(check, design, layout, chains, settings):
    indices = settings.get("scan_chain_indices", "{}").strip("{}").split()
    check.expect(len(chains) == len(indices), f"{len(chains)} scan chains, not {len(indices)}")
    lengths = [sum(1 for kind, *_ in chain["cells"] if kind == "flop") for chain in chains]
    print(f"scan chains {lengths}")
    check.expect(lengths and max(lengths) - min(lengths) <= 1, f"scan chains are not balanced: {lengths}")

    pin_net = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    # A chain may pass buffers and pairs of inverters that repairs put in.
    def reaches(net, target, inverted=False, depth=0):
        if net == target and not inverted:
            return True
        if depth > 16 or net is None:
            return False
        for instance, pin in layout.nets.get(net, []):
            master = layout.components.get(instance, ("",))[0]
            if BUFFERS.match(master) and pin == "A":
                if reaches(pin_net.get((instance, "X")), target, inverted, depth + 1):
                    return True
            elif INVERTERS.match(master) and pin == "A":
                if reaches(pin_net.get((instance, "Y")), target, not inverted, depth + 1):
                    return True
        return False

    chained = set()
    for chain in chains:
        net = pin_net.get(("PIN", chain["in"]))
        domain = None
        for kind, name, cell_domain in chain["cells"]:
            if kind == "latch":
                check.expect(reaches(net, pin_net.get((name, "D"))), f"lock-up latch {name} is not in its chain")
                net = pin_net.get((name, "Q"))
                domain = None
                continue
            check.expect(domain in (None, cell_domain), f"{name} changes clock branch without a lock-up latch")
            check.expect(reaches(net, pin_net.get((name, "SCD"))), f"{name} is not wired into {chain['in']}")
            net = pin_net.get((name, "Q"))
            domain = cell_domain
            chained.add(name)
        last = [name for kind, name, _ in chain["cells"] if kind == "flop"][-1:]
        check.expect(not (last and SYNC_FIRST_STAGE.search(last[0])),
                     f"{chain['in']} ends on a synchronizer's first stage")
        check.expect(reaches(net, pin_net.get(("PIN", chain["out"]))), f"{chain['out']} is not driven by its chain")

    excluded = settings.get("scan_excluded_clocks", "{}").strip("{}").split()
    loose = [name for name, c in layout.components.items() if SCAN_FLOP.match(c[0]) and name not in chained]
    if excluded:
        loose = [name for name in loose if not re.search(r"u_tap", name)]
    # Spare flops join a chain only when a change uses them.
    spares = [name for name in loose if re.match(r"spare_\d+_", name)]
    loose = [name for name in loose if name not in spares]
    check.expect(not loose, f"{len(loose)} scan flops on no chain, such as {loose[:3]}")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed level and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("design", choices=sorted(SETTINGS))
    parser.add_argument("build", help="folder with 1_floorplan.def, 3_place.def and scan_chains.txt")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2"))
    sram = Path(os.environ.get("SRAM_DIR", f"{os.environ.get('PDK_ROOT', '')}/ihp-sg13g2/libs.ref/sg13g2_sram"))
    lefs = [platform / "lef/sg13g2_stdcell.lef",
            sram / "lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef",
            sram / "lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"] + args.lef
    build = Path(args.build)
    sizes = read_lef_sizes(lefs)
    settings = read_settings(args.flow, args.design)
    floorplan = Def(build / "1_floorplan.def")
    placed = Def(build / "3_place.def")
    chains = read_chains(build / "scan_chains.txt")

    check = Checker()
    check_settings(check, args.design, settings)
    check_outline(check, args.design, floorplan, sizes)
    check_macros(check, args.design, placed, sizes, settings)
    check_keepouts(check, placed, sizes, settings)
    check_pins(check, args.design, placed, settings)
    check_routing(check, placed, settings)
    if args.design == "dla_top":
        check_tm2_spacing(check, placed)
        check_link_buffers(check, placed, sizes, read_lef_link_pins(args.lef))
    check_chains(check, args.design, placed, chains, settings)

    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
