#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from netlist import read_liberty, read_verilog  # noqa: E402

# NAMING RULES
# Synthesis names cells after their module, and each layout step gives the
# cells that it inserts a prefix of its own. A hold cell's round comes from
# the first stage database that holds it; the ECO stage's shift round made
# its first hold cells, as many as its log gives. The rules go in order, and
# an instance that none of them names fails the report.
RULES = [
    ("physical", r"^FILLER_"),
    ("spare", r"^spare_\d+_"),
    ("diode", r"^(partition_diode_|ANTENNA_|antenna_)"),
    ("crossing", r"^crossing_hold\d+$"),
    ("hold", r"^hold\d+$"),
    ("pin hold", r"^pin_hold\d+$"),
    ("clock tree", r"^(clkbuf_|clkload|port_clock_pad|axi_clock_delay|axi_test_clock_delay|partition_clock_delay|macro_clock_tap)"),
    ("reset tree", r"^(core_reset_tree_|axi_reset_tree_|reset_tree_)"),
    ("port buffer", r"^(input|output|link_buffer|link_buffered)\d+$"),
    ("port buffer", r"^link_buffer(ed)?_"),
    ("repair", r"^(rebuffer|fanout|load_slew|max_length|max_cap|remap|split|wire|gain|clone|buffer)\d+$"),
    ("repair", r"^clone_\d+_"),
    ("scan", r"^scan_(lockup|out_buffer)_"),
    ("partition", r"^u_pair\d+$"),
    ("synthesis", r"^(u_|g_|clockgate\$|\$|_)"),
    ("synthesis", r"\$_(DFF|SDFF|DLATCH)"),
]

DELAY_MASTER = re.compile(r"^sg13g2_dlygate")
HOLD_CLASSES = ["crossing", "general hold", "shift round", "ECO round", "link nets", "delay cells of other repair"]


def def_components(path):
    names = set()
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                names.add(words[1].replace("\\", ""))
    if not names:
        raise SystemExit(f"{path}: no components")
    return names


def shift_round_counts(log):
    """Cells of the ECO stage's shift round, which the stage reports as
    6_eco_shift and runs before any other repair: the general repair's hold
    buffers from the log lines ahead of that report. A stage without the
    shift round gives none."""
    text = Path(log).read_text()
    if "6_eco_shift" not in text:
        return {"hold": 0}
    head = text[:text.index("6_eco_shift:")]
    counts = re.findall(r"Inserted (\d+) hold buffers", head)
    if len(counts) != 1:
        raise SystemExit(f"{log}: {len(counts)} hold insertion lines before the shift round's report")
    return {"hold": int(counts[0])}


def hold_number(name):
    return int(re.search(r"(\d+)$", name).group(1))


def main():
    parser = argparse.ArgumentParser(description="Hold-repair cells of one level, by the flow step that made them.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty for pin directions")
    parser.add_argument("--stage", action="append", required=True,
                        help="NAME=DEF of each stage in flow order, the ECO stage last")
    parser.add_argument("--eco-log", required=True, help="the ECO stage's log")
    parser.add_argument("--shift-cells", help="the cells that the ECO stage's shift round added, one a line; "
                        "without it the round is read from the log")
    parser.add_argument("--link-ports", default="link_", help="prefix of the link input ports")
    parser.add_argument("--source", required=True, help="what the figures come from, for the report's title")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cells", help="also write each hold cell with its class and master")
    parser.add_argument("--most", type=int, help="fail above this many hold cells")
    args = parser.parse_args()

    for path in [args.netlist, args.eco_log] + [s.split("=", 1)[1] for s in args.stage]:
        if not Path(path).is_file():
            raise SystemExit(f"missing: {path}")

    cells = read_liberty(args.liberty)
    modules = read_verilog([args.netlist])
    tops = [m for m in modules.values() if m.instances]
    if len(tops) != 1:
        raise SystemExit(f"{args.netlist}: expected one flat module, found {len(tops)}")
    top = tops[0]

    stages = []
    for entry in args.stage:
        name, path = entry.split("=", 1)
        stages.append((name, def_components(path)))
    eco_stage = stages[-1][0]

    # Class of every instance by its name.
    kinds = {}
    unnamed = []
    for inst in top.instances:
        for kind, pattern in RULES:
            if re.search(pattern, inst.name):
                kinds[inst.name] = kind
                break
        else:
            unnamed.append(inst.name)
    if unnamed:
        for name in unnamed[:20]:
            print(f"no rule names instance {name}", file=sys.stderr)
        raise SystemExit(f"{len(unnamed)} instances that no rule names")

    # Nets: driver and loads.
    drivers = {}
    loads = defaultdict(list)
    masters = {}
    for inst in top.instances:
        masters[inst.name] = inst.master
        cell = cells.get(inst.master)
        for pin, bits in inst.connections.items():
            for net in bits:
                if net.startswith("const:"):
                    continue
                if cell is not None and pin in cell.outputs:
                    drivers[net] = (inst.name, pin)
                else:
                    loads[net].append((inst.name, pin))
    outputs_of = defaultdict(list)
    inputs_of = defaultdict(list)
    for inst in top.instances:
        cell = cells.get(inst.master)
        for pin, bits in inst.connections.items():
            for net in bits:
                if cell is not None and pin in cell.outputs:
                    outputs_of[inst.name].append(net)
                elif cell is not None and pin in cell.inputs:
                    inputs_of[inst.name].append(net)

    def first_stage(name):
        for stage, names in stages:
            if name in names:
                return stage
        return None

    def is_hold_cell(name):
        return kinds[name] in ("crossing", "hold", "pin hold") or (kinds[name] == "repair" and DELAY_MASTER.match(masters[name]))

    def chain_source(name):
        """The first driver ahead of a string of hold cells."""
        seen = set()
        while name not in seen:
            seen.add(name)
            nets = inputs_of.get(name, [])
            if len(nets) != 1:
                return ("instance", name)
            net = nets[0]
            if net not in drivers:
                return ("port", net)
            driver = drivers[net][0]
            if not is_hold_cell(driver):
                return ("instance", driver)
            name = driver
        return ("instance", name)

    def chain_ends(name):
        """Instance pins that a string of hold cells ends on."""
        ends = []
        queue = [name]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in outputs_of.get(current, []):
                for load, pin in loads.get(net, []):
                    if is_hold_cell(load):
                        queue.append(load)
                    else:
                        ends.append((load, pin))
        return ends

    # ECO stage: the shift round's cells of each kind are the first that it
    # made.
    before_eco = set().union(*[names for stage, names in stages[:-1]])
    shift_cells = set()
    if args.shift_cells:
        shift_cells = set(Path(args.shift_cells).read_text().split())
        missing = [name for name in shift_cells if name not in kinds and not name.startswith("FILLER_")]
        if missing:
            raise SystemExit(f"{args.shift_cells}: {len(missing)} cells are not in the final netlist, "
                             f"such as {missing[0]}")
    for kind, shift in ({} if args.shift_cells else shift_round_counts(args.eco_log)).items():
        eco_new = sorted((n for n in kinds if kinds[n] == kind and n in stages[-1][1] and n not in before_eco),
                         key=hold_number)
        if shift > len(eco_new):
            raise SystemExit(f"the ECO log gives {shift} shift-round cells of {kind}, "
                             f"the netlist has {len(eco_new)} new ones")
        shift_cells |= set(eco_new[:shift])

    classes = {}
    link_sources = set()
    for name in kinds:
        if not is_hold_cell(name):
            continue
        kind, source = chain_source(name)
        source_name = source
        on_link = False
        if kind == "port" and source.startswith(args.link_ports):
            on_link = True
        elif kind == "instance" and re.match(r"^(link_buffer|input)", source):
            nets = inputs_of.get(source, [])
            on_link = any(net.startswith(args.link_ports) for net in nets)
        if on_link:
            classes[name] = "link nets"
            link_sources.add(source_name)
            continue
        if kinds[name] == "crossing":
            classes[name] = "crossing"
        elif kinds[name] == "repair":
            classes[name] = "delay cells of other repair"
        else:
            stage = first_stage(name)
            if stage is None:
                raise SystemExit(f"hold cell {name} is in no stage database before the final netlist")
            if stage != eco_stage:
                classes[name] = "general hold"
            elif name in shift_cells:
                classes[name] = "shift round"
            else:
                classes[name] = "ECO round"

    counts = Counter(classes.values())
    masters_by_class = defaultdict(Counter)
    endpoints_by_class = defaultdict(Counter)
    for name, kind in classes.items():
        masters_by_class[kind][masters[name]] += 1
        labels = set()
        for load, pin in chain_ends(name):
            label = f"{masters[load]}/{pin}"
            if kinds.get(load) == "synthesis":
                label = f"{load.split('.')[0]} {label}"
            labels.add(label)
        for label in labels:
            endpoints_by_class[kind][label] += 1

    if args.cells:
        with open(args.cells, "w") as out:
            for name in sorted(classes):
                ends = sorted({f"{load}/{pin}" for load, pin in chain_ends(name)})
                out.write(f"{name} {masters[name]} {classes[name].replace(' ', '_')} {' '.join(ends[:3])}\n")

    total_instances = Counter(kinds.values())
    with open(args.output, "w") as out:
        out.write(f"Hold-repair cells of {args.level} ({args.source})\n")
        out.write("Written by scripts/reports/hold_cells.py\n\n")
        out.write(f"{'class':30s} {'cells':>6s}\n")
        for kind in HOLD_CLASSES:
            out.write(f"{kind:30s} {counts.get(kind, 0):6d}\n")
        out.write(f"{'total':30s} {sum(counts.values()):6d}\n\n")
        out.write("Instances of the final netlist by the step that made them:\n")
        for kind, count in sorted(total_instances.items()):
            out.write(f"  {kind:28s} {count:6d}\n")
        for kind in HOLD_CLASSES:
            if not counts.get(kind):
                continue
            out.write(f"\n{kind}: cells\n")
            for master, count in masters_by_class[kind].most_common():
                out.write(f"  {master:28s} {count:6d}\n")
            out.write(f"{kind}: where the strings end (cells that reach each kind of endpoint)\n")
            for label, count in endpoints_by_class[kind].most_common(12):
                out.write(f"  {label:44s} {count:6d}\n")
    print(Path(args.output).read_text())

    total = sum(counts.values())
    if args.most is None:
        return 0
    if total > args.most:
        print(f"FAIL: {args.level}: {total} hold-repair cells, more than {args.most}")
        return 1
    print(f"PASS: {args.level}: {total} hold-repair cells, at most {args.most}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
