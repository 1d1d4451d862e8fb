#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_wiring import (layer_shapes, net_at, overlap, read_def, read_nets,  # noqa: E402
                        read_technology, rules, section)


def read_touched(path):
    """Touched nets with the pin shapes that they keep and lose, and the nets
    that the patch removed or renamed away."""
    nets = {}
    removed = []
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "net":
                current = nets[words[1]] = {"keep": [], "drop": []}
            elif words[0] == "removed":
                removed.append(words[1])
            else:
                current[words[0]].append((words[1], tuple(int(value) for value in words[2:6])))
    return nets, removed


# STUBS
# A statement is cut when it touches a pin that left the net or a statement
# already cut, touches no pin that stays, and what it still touches is all
# joined together, so that cutting it parts nothing else. Wiring above the
# top layer of the ECO is never cut: a stub that climbs there is left open
# at its end rather than changing that layer.
def prune(statements, keep, drop, held):
    count = len(statements)

    def touches(a, b):
        return any(la == lb and overlap(ba, bb) for la, _, _, ba in a for lb, _, _, bb in b)

    def on_pins(shapes, pins):
        return any(layer == pin_layer and overlap(box, pin_box) for layer, _, _, box in shapes for pin_layer, pin_box in pins)

    near = [[j for j in range(count) if j != i and touches(statements[i], statements[j])] for i in range(count)]
    kept_pin = [on_pins(shapes, keep) or any(shape[0] in held for shape in shapes) for shapes in statements]
    seed = [on_pins(shapes, drop) for shapes in statements]
    cut = set()
    changed = True
    while changed:
        changed = False
        for i in range(count):
            if i in cut or kept_pin[i]:
                continue
            if not seed[i] and not any(j in cut for j in near[i]):
                continue
            left = [j for j in near[i] if j not in cut]
            if all(b in near[a] for a in left for b in left if a != b):
                cut.add(i)
                changed = True
    return cut


def write_net(net, statements):
    lines = [("    - " + net.name + " " + net.header).rstrip()]
    if not statements:
        lines[0] += " ;"
        return lines
    for index, tokens in enumerate(statements):
        lead = "      + " + net.status + " " if index == 0 else "      NEW "
        lines.append(lead + " ".join(tokens))
    lines[-1] += " ;"
    return lines


def command_prune(args):
    lines = read_def(args.patched)
    technology = read_technology(args.lef, lines)
    widths = rules(lines)
    touched, _ = read_touched(args.nets)
    spans = read_nets(lines)
    top = technology.order[args.top_layer]
    held = {layer for layer, order in technology.order.items() if order > top}
    replaced = {}
    report = []
    for name, pins in touched.items():
        if name not in spans:
            raise SystemExit(f"metal ECO: net {name} is not in {args.patched}")
        net = net_at(lines, spans[name])
        statements = net.shapes(technology, widths)
        # A net that lost a pin and has no wiring above the ECO's layers is
        # routed again whole, since a stub left on a pin that now belongs to
        # another net would short it. Longer nets lose only the stubs.
        if pins["drop"] and not any(shape[0] in held for shapes in statements for shape in shapes):
            cut = set(range(len(statements)))
        else:
            cut = prune(statements, pins["keep"], pins["drop"], held) if pins["drop"] else set()
        kept = [tokens for index, tokens in enumerate(net.statements) if index not in cut and tokens]
        replaced[name] = write_net(net, kept)
        report.append(f"{name}: {len(net.statements)} routing statements, {len(cut)} cut from pins that left it")
    with open(args.out, "w") as out:
        index = 0
        starts = {span[0]: (name, span[1]) for name, span in spans.items() if name in replaced}
        while index < len(lines):
            if index in starts:
                name, end = starts[index]
                out.write("\n".join(replaced[name]) + "\n")
                index = end
                continue
            out.write(lines[index] + ("\n" if index < len(lines) - 1 else ""))
            index += 1
    print("\n".join(report))


def command_splice(args):
    start = read_def(args.start)
    routed = read_def(args.routed)
    technology = read_technology(args.lef, start)
    widths = rules(start)
    touched, removed = read_touched(args.nets)
    start_spans = read_nets(start)
    routed_spans = read_nets(routed)
    first, last = section(start, "NETS")

    # Wiring of the touched nets from the routed session, everything else
    # from the start, in the start's order with new nets at the end.
    changed_layers = set()
    new_entries = {}
    for name in touched:
        if name not in routed_spans:
            raise SystemExit(f"metal ECO: net {name} is missing from {args.routed}")
        span = routed_spans[name]
        new_entries[name] = routed[span[0]:span[1]]
        after = layer_shapes(net_at(routed, span), technology, widths)
        before = layer_shapes(net_at(start, start_spans[name]), technology, widths) if name in start_spans else {}
        for layer in set(after) | set(before):
            if after.get(layer) != before.get(layer):
                changed_layers.add(layer)
    for name in removed:
        if name in start_spans:
            before = layer_shapes(net_at(start, start_spans[name]), technology, widths)
            changed_layers.update(layer for layer, shapes in before.items() if shapes)

    body = []
    count = 0
    spans = sorted((span[0], span[1], name) for name, span in start_spans.items())
    for begin, end, name in spans:
        if name in removed and name not in touched:
            continue
        body.extend(new_entries.pop(name) if name in new_entries else start[begin:end])
        count += 1
    for name in sorted(new_entries):
        body.extend(new_entries[name])
        count += 1
    header = start[first - 1].split()
    header[1] = str(count)
    text = start[:first - 1] + [" ".join(header)] + body + start[last:]
    with open(args.out, "w") as out:
        out.write("\n".join(text))

    ordered = sorted(changed_layers, key=lambda layer: technology.order.get(layer, 0))
    with open(args.layers, "w") as out:
        out.write("\n".join(ordered) + "\n")

    # Fill rules of the changed metal layers alone, for the final stage.
    with open(args.fill_rules) as stream:
        fill = json.load(stream)
    fill["layers"] = {name: rule for name, rule in fill["layers"].items() if name in changed_layers}
    with open(args.fill_out, "w") as out:
        json.dump(fill, out, indent=2)
    with open(Path(args.fill_out).with_suffix(".layers"), "w") as out:
        out.write("\n".join(fill["layers"]) + "\n")
    print(f"metal ECO: {len(touched)} nets spliced, {len(removed)} removed, wiring changed on {' '.join(ordered)}")


def main():
    parser = argparse.ArgumentParser(description="Wiring steps of the metal-only ECO on DEF files.")
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("prune", help="cut the wiring that led to pins which left their nets")
    cut.add_argument("--patched", required=True, help="DEF with the patched netlist and the start's wiring")
    cut.add_argument("--nets", required=True, help="touched nets and their pins, from the patch session")
    cut.add_argument("--lef", required=True, help="technology LEF")
    cut.add_argument("--top-layer", required=True, help="highest layer that the ECO may change")
    cut.add_argument("--out", required=True)
    join = commands.add_parser("splice", help="put the touched nets' new wiring into the start DEF")
    join.add_argument("--start", required=True)
    join.add_argument("--routed", required=True)
    join.add_argument("--nets", required=True)
    join.add_argument("--lef", required=True)
    join.add_argument("--out", required=True)
    join.add_argument("--layers", required=True, help="file that gets the layers whose wiring changed")
    join.add_argument("--fill-rules", required=True, help="the flow's metal fill rules")
    join.add_argument("--fill-out", required=True,
                      help="file that gets the fill rules of the changed metal layers; their names go beside it in NAME.layers")
    args = parser.parse_args()
    {"prune": command_prune, "splice": command_splice}[args.command](args)


if __name__ == "__main__":
    main()
