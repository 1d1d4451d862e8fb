#!/usr/bin/env python3
import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "lib"))
from def_wiring import entries, layer_shapes, net_at, read_def, read_nets, read_technology, rules  # noqa: E402


def section_entries(lines, name):
    if not any(line.startswith(name + " ") for line in lines):
        return {}
    return {key: " ".join(" ".join(lines[start:end]).split()) for key, start, end in entries(lines, name)}


def components(lines):
    """Master, placement and orientation of every component."""
    found = {}
    for name, text in section_entries(lines, "COMPONENTS").items():
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        place = ""
        for status in ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED"):
            if status in words:
                at = words.index(status)
                place = " ".join(words[at:at + 6]) if status != "UNPLACED" else status
        found[name] = (words[2], place)
    return found


def fills(lines):
    by_layer = defaultdict(Counter)
    if not any(line.startswith("FILLS ") for line in lines):
        return by_layer
    layer = None
    for text in section_entries_list(lines, "FILLS"):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            elif word == "RECT":
                by_layer[layer][tuple(words[index + 1:index + 9])] += 1
    return by_layer


def section_entries_list(lines, name):
    return [" ".join(lines[start:end]) for _, start, end in entries(lines, name)]


def pins_of(text):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    pins = set()
    for index, word in enumerate(words):
        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
            pins.add((words[index + 1], words[index + 2]))
        if word == "+":
            break
    return pins


def main():
    parser = argparse.ArgumentParser(description="Compare the cells, pins, supplies, wiring and metal fill of two DEFs.")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--nets", help="nets that may change: the patch session's list, or one name a line")
    parser.add_argument("--layers", help="layers whose wiring and fill may change, one a line")
    parser.add_argument("--list", type=int, default=20, help="changed nets to list by name")
    args = parser.parse_args()

    start = read_def(args.start)
    final = read_def(args.final)
    technology = read_technology(args.lef, start)
    technology_final = read_technology(args.lef, final)
    allowed_nets = set()
    if args.nets:
        for line in Path(args.nets).read_text().splitlines():
            words = line.split()
            if words[:1] in (["net"], ["removed"]):
                allowed_nets.add(words[1])
            elif len(words) == 1:
                allowed_nets.add(words[0])
    allowed_layers = set(Path(args.layers).read_text().split()) if args.layers else set()
    faults = []

    # COMPONENTS
    before, after = components(start), components(final)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    print(f"components: {len(before)} and {len(after)}, {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} with another master, {len(moved)} moved or turned")
    for label, names in (("added", added), ("removed", removed), ("master", resized), ("moved", moved)):
        for name in names[:args.list]:
            print(f"  {label}: {name}")
        if names:
            faults.append(f"{len(names)} components {label}")

    # PORTS AND SUPPLIES
    for name in ("PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS"):
        old, new = section_entries(start, name), section_entries(final, name)
        differ = sorted(key for key in set(old) | set(new) if old.get(key) != new.get(key))
        print(f"{name.lower()}: {len(old)} entries, {len(differ)} differ")
        for key in differ[:args.list]:
            print(f"  differs: {key}")
        if differ:
            faults.append(f"{len(differ)} entries of {name} differ")

    # NETS
    old_spans, new_spans = read_nets(start), read_nets(final)
    old_rules, new_rules = rules(start), rules(final)
    changed = {}
    reconnected = []
    for name in sorted(set(old_spans) | set(new_spans)):
        if name not in old_spans or name not in new_spans:
            net = net_at(final, new_spans[name]) if name in new_spans else net_at(start, old_spans[name])
            shapes = layer_shapes(net, technology_final if name in new_spans else technology,
                                  new_rules if name in new_spans else old_rules)
            changed[name] = {layer for layer, keys in shapes.items() if keys}
            reconnected.append(name)
            continue
        old_text = " ".join(start[old_spans[name][0]:old_spans[name][1]])
        new_text = " ".join(final[new_spans[name][0]:new_spans[name][1]])
        if old_text == new_text:
            continue
        old_net, new_net = net_at(start, old_spans[name]), net_at(final, new_spans[name])
        if pins_of(old_text) != pins_of(new_text):
            reconnected.append(name)
        old_shapes = layer_shapes(old_net, technology, old_rules)
        new_shapes = layer_shapes(new_net, technology_final, new_rules)
        layers = {layer for layer in set(old_shapes) | set(new_shapes) if old_shapes.get(layer) != new_shapes.get(layer)}
        if layers or old_net.header != new_net.header:
            changed[name] = layers
    by_layer = Counter(layer for layers in changed.values() for layer in layers)
    print(f"nets: {len(old_spans)} and {len(new_spans)}, {len(changed)} changed, {len(reconnected)} with other pins")
    for layer in sorted(by_layer, key=lambda layer: technology.order.get(layer, 0)):
        print(f"  {layer:<10} {by_layer[layer]:6d} nets rewired")
    listed = 0
    for name, layers in changed.items():
        mark = "" if name in allowed_nets else "  (not in the patch)"
        if name not in old_spans or name not in new_spans:
            mark = (" (new)" if name in new_spans else " (removed)") + mark
        if listed < args.list or mark:
            print(f"  net {name}: {' '.join(sorted(layers, key=lambda layer: technology.order.get(layer, 0))) or 'pins only'}{mark}")
            listed += 1
    unexpected = sorted(name for name in changed if name not in allowed_nets)
    if unexpected:
        faults.append(f"{len(unexpected)} nets outside the patch changed")
    outside = sorted(layer for layer in by_layer if layer not in allowed_layers)
    if args.layers and outside:
        faults.append(f"wiring changed on {' '.join(outside)}, outside the allowed layers")

    # METAL FILL
    old_fill, new_fill = fills(start), fills(final)
    print("fill:")
    for layer in sorted(set(old_fill) | set(new_fill), key=lambda layer: technology.order.get(layer, 0)):
        old, new = old_fill.get(layer, Counter()), new_fill.get(layer, Counter())
        gone, come = sum((old - new).values()), sum((new - old).values())
        state = "same" if not gone and not come else f"{gone} removed, {come} added"
        print(f"  {layer:<10} {sum(old.values()):7d} and {sum(new.values()):7d} shapes, {state}")
        if (gone or come) and layer not in allowed_layers:
            faults.append(f"fill changed on {layer}, outside the allowed layers")

    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        sys.exit(1)
    print("PASS: only the patched nets changed" + (f", on {' '.join(sorted(by_layer))}" if by_layer else ""))


if __name__ == "__main__":
    main()
