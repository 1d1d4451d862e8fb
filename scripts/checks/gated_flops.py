#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_liberty, read_verilog  # noqa: E402


def port_bits(module, port):
    direction, width = module.directions[port]
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


class Level:
    """One module of the hierarchy with the drivers of its nets."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.aliases = dict(module.assigns)
        self.inputs = set()
        for port, (direction, _) in module.directions.items():
            if direction == "input":
                self.inputs.update(port_bits(module, port))
        for instance in module.instances:
            if instance.master in cells:
                outputs = cells[instance.master].outputs
            elif instance.master in modules:
                sub = modules[instance.master]
                outputs = [port for port, (direction, _) in sub.directions.items() if direction == "output"]
            else:
                raise SystemExit(f"error: {module.name}: no Liberty cell or module {instance.master}")
            for pin in outputs:
                for net in instance.connections.get(pin, []):
                    self.drivers[net] = instance

    def trace(self, net):
        """Follows a clock net back through buffers and inverters. Returns
        ('gate', instance), ('port', port bit) or ('stop', reason)."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            instance = self.drivers.get(net)
            if instance is None:
                if net in self.inputs:
                    return ("port", net)
                if net.startswith("const:"):
                    return ("stop", "a constant")
                return ("stop", f"undriven net {net}")
            cell = self.cells.get(instance.master)
            if cell is None:
                return ("stop", f"an output of {instance.master}")
            if cell.is_clock_gate:
                return ("gate", instance.name)
            if cell.single_input_function():
                net = instance.connections[cell.inputs[0]][0]
                continue
            return ("stop", f"{cell.name} {instance.name}")
        return ("stop", f"a loop at {net}")


def walk(module, modules, cells, path, resolve, records, latches):
    level = Level(module, modules, cells)
    for instance in module.instances:
        cell = cells.get(instance.master)
        if cell is None:
            continue
        if cell.is_latch:
            latches.append(path + instance.name)
            continue
        if not cell.is_flop:
            continue
        if not cell.clock_pins or not instance.connections.get(cell.clock_pins[0]):
            records.append((path + instance.name, module.name, ("stop", "no clock pin"), ("stop", "no clock pin")))
            continue
        local = level.trace(instance.connections[cell.clock_pins[0]][0])
        flat = resolve(local[1]) if local[0] == "port" else local
        records.append((path + instance.name, module.name, local, flat))

    for instance in module.instances:
        if instance.master not in modules:
            continue
        sub = modules[instance.master]
        bit_nets = {}
        for port in sub.ports:
            nets = instance.connections.get(port, [])
            bits = port_bits(sub, port)
            if len(nets) == len(bits):
                bit_nets.update(zip(bits, nets))

        def resolve_below(bit, level=level, bit_nets=bit_nets, resolve=resolve):
            if bit not in bit_nets:
                return ("stop", f"unconnected port {bit}")
            result = level.trace(bit_nets[bit])
            return resolve(result[1]) if result[0] == "port" else result

        walk(sub, modules, cells, f"{path}{instance.name}/", resolve_below, records, latches)


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates, across the hierarchy.")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, required=True, help="least share in percent")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in args.liberty + args.netlists:
        if not Path(path).is_file():
            print(f"error: {path} is missing")
            return 1
    cells = read_liberty(args.liberty)
    modules = read_verilog(args.netlists)
    if args.top not in modules:
        print(f"error: no module {args.top} in {' '.join(args.netlists)}")
        return 1

    records = []
    latches = []
    walk(modules[args.top], modules, cells, "", lambda bit: ("port", bit), records, latches)
    if not records:
        print("error: no flops found")
        return 1

    # LEVELS ALONE
    # Each level counted on its own, with its clock pin as an ungated root,
    # as synthesis counts it.
    print(f"{'level':<12} {'flops':>7} {'gated':>7} {'share':>7}")
    by_level = Counter(record[1] for record in records)
    for name in sorted(by_level):
        gated = sum(1 for record in records if record[1] == name and record[2][0] == "gate")
        print(f"{name:<12} {by_level[name]:>7} {gated:>7} {100.0 * gated / by_level[name]:>6.1f}%")
    alone = sum(1 for record in records if record[2][0] == "gate")
    print(f"{'all':<12} {len(records):>7} {alone:>7} {100.0 * alone / len(records):>6.1f}%")

    # WHOLE BLOCK
    gated = sum(1 for record in records if record[3][0] == "gate")
    share = 100.0 * gated / len(records)
    stops = Counter()
    for name, _, _, flat in records:
        if flat[0] == "gate":
            continue
        if re.match(r"^spare_\d+_", name.rsplit("/", 1)[-1]):
            stops["spare flops, clock pin tied low"] += 1
        else:
            stops[f"{flat[0]} {flat[1]}"] += 1
    print()
    print("ungated flops by where their clock comes from:")
    for stop, count in stops.most_common():
        print(f"  {count:>6}  {stop}")
    print(f"lock-up latches left out: {len(latches)}")
    print()
    print(f"FIGURE gated_flops_percent {share:.1f}")
    verdict = "PASS" if share >= args.limit else "FAIL"
    print(f"{verdict}: {gated} of {len(records)} flops behind clock gates ({share:.1f}%, least {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
