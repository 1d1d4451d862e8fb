import argparse
import random
import re
import sys

from replay_ports import fail, module_ports


def chain_lengths(path, copies, per_copy):
    """Chain number and flop count of each chain in a layout's chain list."""
    chains = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("chain "):
                match = re.fullmatch(r"chain scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line.strip())
                if not match or match.group(1) != match.group(2):
                    fail(f"{path}: unread line {line.strip()}")
                chains.append((int(match.group(1)), int(match.group(3))))
    if not chains:
        fail(f"{path} lists no chains")
    return [(copy * per_copy + number, length) for copy in range(copies) for number, length in chains]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1")
    parser.add_argument("--chains", action="append", required=True, help="LIST[:COPIES]")
    parser.add_argument("--shifts", type=int, default=0, help="random shift patterns after the chain test")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    ports = module_ports(arguments.netlist, arguments.module)
    held = {item.partition("=")[0] for item in arguments.hold} | {arguments.clock}
    pis = [name for name, direction in ports.items() if direction == "input" and name not in held]
    pos = [name for name, direction in ports.items() if direction == "output" and not name.startswith("scan_out[")]
    chains = []
    for item in arguments.chains:
        path, _, copies = item.partition(":")
        chains += chain_lengths(path, int(copies or 1), 4)
    chains.sort()
    longest = max(length for _, length in chains)
    for number, _ in chains:
        if f"scan_in[{number}]" not in pis:
            fail(f"chain {number} has no scan_in[{number}] input")

    # PATTERNS
    # A shift pattern moves every cell one place on: the unload is the load
    # less its first bit, followed by the bit forced on scan_in.
    generator = random.Random(arguments.seed)
    lines = ["patterns 1", f"level {arguments.level}", "period_ns 40", f"chains {len(chains)} {longest}"]
    lines += [f"chain {number} scan_in[{number}] scan_out[{number}] {length}" for number, length in chains]
    lines += [f"pi {len(pis)} {' '.join(pis)}", f"po {len(pos)} {' '.join(pos)}"]
    for pattern in range(arguments.shifts + 1):
        force = {name: (generator.choice("01") if pattern else "0") for name in pis}
        force["scan_en"] = "1"
        lines.append(f"pattern {pattern} shift")
        unloads = []
        for number, length in chains:
            if pattern == 0:
                load = ("0011" * (length // 4 + 1))[:length]
            else:
                load = "".join(generator.choice("01") for _ in range(length))
            lines.append(f"load {number} {load}")
            unloads.append(f"unload {number} {load[1:]}{force[f'scan_in[{number}]']}")
        lines.append(f"force {''.join(force[name] for name in pis)}")
        lines.append(f"measure {'X' * len(pos)}")
        lines += unloads
        lines.append("end")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"chain patterns: {arguments.output}, {len(chains)} chains, longest {longest}, "
          f"{arguments.shifts + 1} patterns, seed {arguments.seed}")


if __name__ == "__main__":
    sys.exit(main())
