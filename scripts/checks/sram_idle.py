#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_verilog  # noqa: E402

# Write and read enables are left out, because port A of a lane buffer only
# writes and port B only reads. A_WEN and B_REN are tied high and act only
# with MEN.
ENABLES = {
    "RM_IHPSG13_2P_256x16_c2_bm_bist": ["A_MEN", "B_MEN", "A_BIST_EN", "B_BIST_EN", "A_BIST_MEN", "B_BIST_MEN"],
    "RM_IHPSG13_1P_256x48_c2_bm_bist": ["A_MEN", "A_BIST_EN", "A_BIST_MEN"],
}
MACRO = re.compile(r"^RM_IHPSG13_")
NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
HEADER = re.compile(r"^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE|DURATION)"
                    r"(?: (.*))?\)$")
TIMESCALES = {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 10 ** 3, "ps": 1}


def macros(modules, module, path):
    """(scope path, master) of every macro below a module."""
    found = []
    for instance in module.instances:
        if instance.master in modules:
            found += macros(modules, modules[instance.master], path + (instance.name,))
        elif MACRO.match(instance.master):
            found.append((path + (instance.name,), instance.master))
    return found


def read_saif(path, wanted):
    """Header values and the nets of the wanted scopes, from the SAIF that
    activity.py writes. Any other line layout is an error."""
    header = {}
    nets = {scope: {} for scope in wanted}
    stack = []
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            line = line.strip()
            match = NET.match(line)
            if match and stack and stack[-1] is None:
                scope = tuple(stack[:-1])
                if scope in nets:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    nets[scope][name] = tuple(int(value) for value in match.group(2, 3, 4, 5))
                continue
            if line.startswith("(INSTANCE "):
                stack.append(re.sub(r"\\(.)", r"\1", line[len("(INSTANCE "):]))
            elif line == "(NET":
                stack.append(None)
            elif line == ")" and stack:
                stack.pop()
            elif line == "(SAIFILE" and number == 1:
                continue
            elif line == ")" and not stack:
                header["end"] = True
            elif HEADER.match(line) and not stack:
                key, value = HEADER.match(line).groups()
                header[key] = value or ""
            else:
                raise SystemExit(f"error: {path}:{number}: unread line: {line[:80]}")
    if "end" not in header:
        raise SystemExit(f"error: {path} ends inside a scope")
    return header, nets


def main():
    parser = argparse.ArgumentParser(description="Every SRAM enable low over the idle window.")
    parser.add_argument("saif")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="SAIF scope of the design, such as dla_tb/dut")
    parser.add_argument("--log", required=True, help="the idle run's log, with its FIGURE lines")
    parser.add_argument("--begin", required=True, help="FIGURE that gives the window's start in ns")
    parser.add_argument("--end", required=True, help="FIGURE that gives the window's end in ns")
    parser.add_argument("--macros", type=int, required=True, help="macros the block must have")
    args = parser.parse_args()

    for path in [args.saif, args.log] + args.netlists:
        if not Path(path).is_file():
            print(f"error: {path} is missing")
            return 1
    failures = []

    # IDLE RUN AND WINDOW
    log = Path(args.log).read_text().splitlines()
    if "BENCH PASS" not in log or any("BENCH FAIL" in line for line in log):
        failures.append(f"{args.log} does not end in BENCH PASS")
    figures = {}
    for line in log:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures.setdefault(words[1], []).append(float(words[2]))
    for name in (args.begin, args.end):
        if len(figures.get(name, [])) != 1:
            print(f"FAIL: {args.log} gives FIGURE {name} {len(figures.get(name, []))} times, not once")
            return 1
    begin_ns, end_ns = figures[args.begin][0], figures[args.end][0]

    # MACROS OF THE NETLISTS
    modules = read_verilog(args.netlists)
    if args.top not in modules:
        print(f"error: no module {args.top} in {' '.join(args.netlists)}")
        return 1
    scope = tuple(args.scope.split("/"))
    found = macros(modules, modules[args.top], scope)
    if len(found) != args.macros:
        failures.append(f"{len(found)} macros in the netlists, not {args.macros}")
    for path, master in found:
        if master not in ENABLES:
            failures.append(f"{'/'.join(path)}: no enable pins known for {master}")

    # ACTIVITY
    header, nets = read_saif(args.saif, [path for path, _ in found])
    match = re.fullmatch(r"(\d+) ?(\w+)", header.get("TIMESCALE", ""))
    if not match or match.group(2) not in TIMESCALES or not header.get("DURATION", "").isdigit():
        print(f"FAIL: {args.saif} has no window (TIMESCALE {header.get('TIMESCALE')}, DURATION {header.get('DURATION')})")
        return 1
    unit = int(match.group(1)) * TIMESCALES[match.group(2)]
    duration = int(header["DURATION"])
    window = int(end_ns * 1000 / unit) - int(begin_ns * 1000 / unit)
    print(f"idle window {begin_ns:g} to {end_ns:g} ns, {duration * unit} ps in the activity")
    if duration != window or duration <= 0:
        failures.append(f"the activity covers {duration * unit} ps, the window {window * unit} ps")

    print(f"{'macro':<62} {'enables':>7} {'low':>4}")
    pins = 0
    low = 0
    for path, master in found:
        name = "/".join(path[len(scope):])
        enables = ENABLES.get(master, [])
        values = nets[path]
        if not values:
            failures.append(f"{name}: no activity in {args.saif}")
        quiet = 0
        for pin in enables:
            if pin not in values:
                failures.append(f"{name} {pin}: not in the activity")
                continue
            zero, one, unknown, toggles = values[pin]
            if zero == duration and one == unknown == toggles == 0:
                quiet += 1
            else:
                failures.append(f"{name} {pin}: high {one * unit} ps, unknown {unknown * unit} ps, {toggles} toggles")
        print(f"{name:<62} {len(enables):>7} {quiet:>4}")
        pins += len(enables)
        low += quiet

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {low} of {pins} enable pins of {len(found)} macros low from {begin_ns:g} to {end_ns:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
