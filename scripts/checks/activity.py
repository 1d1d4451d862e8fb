#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Characters that a SAIF identifier must escape.
SPECIAL = re.compile(r"([^A-Za-z0-9_])")
TIMESCALES = {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 10 ** 3, "ps": 1, "fs": 10 ** -3}


def escape(name):
    return SPECIAL.sub(r"\\\1", name)


class Scope:
    def __init__(self, name):
        self.name = name
        self.children = {}
        self.nets = []   # (name, signal index)


def read_header(lines):
    """Reads the declarations of a VCD. Returns the root scope, the signal
    index of every (code, bit) and the time unit in ps."""
    root = Scope("")
    stack = [root]
    signals = {}
    unit = 1
    text = []
    for line in lines:
        text.append(line)
        if "$end" not in line:
            continue
        words = " ".join(text).split()
        text = []
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:-1]))
            unit = int(match.group(1)) * TIMESCALES[match.group(2)]
        elif words[0] == "$scope":
            scope = stack[-1].children.setdefault(words[2], Scope(words[2]))
            stack.append(scope)
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            if kind in ("parameter", "real", "event", "string"):
                continue
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                low = int(bounds[-1])
                high = int(bounds[0])
            for bit in range(width):
                key = (code, bit)
                if key not in signals:
                    signals[key] = len(signals)
                if width == 1 and len(words) <= 6:
                    net = name
                else:
                    index = high - bit if high >= low else high + bit
                    net = f"{name}[{index}]"
                stack[-1].nets.append((net, signals[key]))
        elif words[0] == "$enddefinitions":
            return root, signals, unit
    raise SystemExit("error: the dump ends inside its declarations")


def main():
    parser = argparse.ArgumentParser(description="Writes the activity of a VCD between two times as SAIF.")
    parser.add_argument("vcd")
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="dump scope of the design, such as dla_tb.dut")
    parser.add_argument("--log", required=True, help="the run's log, with its FIGURE lines")
    parser.add_argument("--begin", required=True, help="FIGURE that gives the window's start in ns")
    parser.add_argument("--end", required=True, help="FIGURE that gives the window's end in ns")
    args = parser.parse_args()

    figures = {}
    for line in Path(args.log).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures.setdefault(words[1], []).append(float(words[2]))
    for name in (args.begin, args.end):
        if len(figures.get(name, [])) != 1:
            raise SystemExit(f"error: {args.log} gives FIGURE {name} {len(figures.get(name, []))} times, not once")
    args.begin_ns = figures[args.begin][0]
    args.end_ns = figures[args.end][0]

    with open(args.vcd) as dump:
        root, signals, unit = read_header(dump)
        begin = int(args.begin_ns * 1000 / unit)
        end = int(args.end_ns * 1000 / unit)
        if end <= begin:
            raise SystemExit("error: the window is empty")

        count = len(signals)
        value = ["x"] * count
        since = [0] * count
        high = [0] * count
        low = [0] * count
        unknown = [0] * count
        toggles = [0] * count
        scalars = {code: index for (code, bit), index in signals.items() if bit == 0}
        vectors = {}
        for (code, bit), index in signals.items():
            vectors.setdefault(code, []).append((bit, index))
        vectors = {code: [index for _, index in sorted(bits)] for code, bits in vectors.items() if len(bits) > 1}
        now = 0
        last = 0

        def change(index, new):
            old = value[index]
            if old == new:
                return
            start = since[index] if since[index] > begin else begin
            stop = now if now < end else end
            if stop > start:
                if old == "1":
                    high[index] += stop - start
                elif old == "0":
                    low[index] += stop - start
                else:
                    unknown[index] += stop - start
            if begin < now <= end and old in "01" and new in "01":
                toggles[index] += 1
            value[index] = new
            since[index] = now

        # VALUE CHANGES
        # Reading stops at the first time stamp past the window.
        for line in dump:
            first = line[0]
            if first == "#":
                now = int(line[1:])
                last = now
                if now > end:
                    break
            elif first == "0" or first == "1":
                index = scalars.get(line[1:].rstrip())
                if index is not None and value[index] != first:
                    change(index, first)
            elif first in "xzXZ":
                index = scalars.get(line[1:].rstrip())
                if index is not None:
                    change(index, "x")
            elif first in "bB":
                bits, code = line[1:].split()
                indices = vectors.get(code) or ([scalars[code]] if code in scalars else [])
                width = len(indices)
                bits = bits.lower()
                fill = bits[0] if bits[0] in "xz" else "0"
                bits = bits.rjust(width, fill)[-width:]
                for bit, index in enumerate(indices):
                    state = bits[width - 1 - bit]
                    change(index, state if state in "01" else "x")
        if last < end:
            raise SystemExit(f"error: the dump ends at {last * unit / 1000:.0f} ns, before the window ends")
        now = end
        for index in range(count):
            change(index, "flush")

    # SCOPE OF THE DESIGN
    scope = root
    for part in args.scope.split("."):
        if part not in scope.children:
            raise SystemExit(f"error: no scope {args.scope} in {args.vcd}")
        scope = scope.children[part]

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{args.scope.split(".")[0]}")',
             '(DATE "")', '(VENDOR "")', '(PROGRAM_NAME "activity.py")', '(VERSION "1")', "(DIVIDER / )",
             f"(TIMESCALE {unit} ps)", f"(DURATION {end - begin})"]

    def write(node, depth):
        indent = "  " * depth
        lines.append(f"{indent}(INSTANCE {escape(node.name)}")
        if node.nets:
            lines.append(f"{indent}  (NET")
            for net, index in node.nets:
                lines.append(f"{indent}    ({escape(net)} (T0 {low[index]}) (T1 {high[index]})"
                             f" (TX {unknown[index]}) (TC {toggles[index]}))")
            lines.append(f"{indent}  )")
        for child in node.children.values():
            write(child, depth + 1)
        lines.append(f"{indent})")

    parents = args.scope.split(".")
    for depth, name in enumerate(parents[:-1]):
        lines.append("  " * depth + f"(INSTANCE {escape(name)}")
    write(scope, len(parents) - 1)
    for depth in reversed(range(len(parents) - 1)):
        lines.append("  " * depth + ")")
    lines.append(")")
    Path(args.saif).write_text("\n".join(lines) + "\n")
    print(f"{args.saif}: {count} signals between {args.begin_ns:g} and {args.end_ns:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
