#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from provenance import commit, require_current, signoff_run, table, view_table, wrap

GROUPS = ("sequential", "combinational", "clock", "macro", "pad")
GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
LEVEL_LINE = re.compile(r"^LEVEL (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")
TOLERANCE = 1e-3
TITLES = {"sustained": "Sustained (peak)", "partial": "Partial", "idle": "Idle"}


def read_figures(path):
    figures = {}
    lines = Path(path).read_text().splitlines()
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures.setdefault(words[1], []).append(float(words[2]))
    passed = "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
    return figures, passed


def read_report(path):
    """Groups of the whole block and of each level, in W: internal,
    switching, leakage and total."""
    groups = {}
    levels = {}
    annotation = {}
    for line in Path(path).read_text().splitlines():
        match = GROUP_LINE.match(line)
        if match:
            groups[match.group(1).lower()] = [float(value) for value in match.groups()[1:]]
            continue
        match = LEVEL_LINE.match(line)
        if match:
            if match.group(2) not in GROUPS:
                raise SystemExit(f"error: {path}: unknown group in {line}")
            levels.setdefault(match.group(1), {})[match.group(2)] = [float(value) for value in match.groups()[2:]]
            continue
        match = re.match(r"^Found (\d+) unannotated drivers", line)
        if match:
            annotation["drivers"] = int(match.group(1))
        match = re.match(r"^(saif|vcd|unannotated)\s+(\d+)\s*$", line)
        if match:
            annotation[match.group(1)] = int(match.group(2))
    if "total" not in groups or not levels:
        raise SystemExit(f"error: {path} has no power report or no power by level")
    if "drivers" not in annotation or "unannotated" not in annotation:
        raise SystemExit(f"error: {path} does not say how much of the design was annotated")

    # The levels must add up to the report's own groups.
    for group in GROUPS:
        expected = groups.get(group, [0.0] * 4)[3]
        found = sum(level.get(group, [0.0] * 4)[3] for level in levels.values())
        if abs(found - expected) > TOLERANCE * max(abs(expected), 1e-6):
            raise SystemExit(f"error: {path}: the levels give {found:.6e} W of {group}, the report {expected:.6e} W")
    return groups, levels, annotation


def level_sums(by_group):
    return [sum(power[index] for power in by_group.values()) for index in range(4)]


def milliwatts(value):
    return f"{1000 * value:.3f}"


def microwatts(value):
    return f"{1e6 * value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Writes the power tables of the three workloads.")
    parser.add_argument("--run", nargs=5, action="append", required=True,
                        metavar=("NAME", "LOG", "REPORT", "BEGIN", "END"))
    parser.add_argument("--ratios", required=True, help="output of the power ratio check")
    parser.add_argument("--view", action="append", required=True)
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--partial-limit", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    require_current(run for run in map(signoff_run, args.view) if run)

    runs = {}
    for name, log, report, begin, end in args.run:
        figures, passed = read_figures(log)
        for figure in (begin, end):
            if len(figures.get(figure, [])) != 1:
                raise SystemExit(f"error: {log} gives FIGURE {figure} {len(figures.get(figure, []))} times, not once")
        groups, levels, annotation = read_report(report)
        runs[name] = {"begin": figures[begin][0], "end": figures[end][0], "passed": passed,
                      "groups": groups, "levels": levels, "annotation": annotation}
    for name in ("sustained", "partial", "idle"):
        if name not in runs:
            raise SystemExit(f"error: no --run {name}")

    ratio_text = Path(args.ratios).read_text().splitlines()
    shares = {}
    for line in ratio_text:
        match = re.match(r"^FIGURE (idle|partial)_power_percent (\S+)$", line)
        if match:
            shares[match.group(1)] = float(match.group(2))
    verdicts = [line for line in ratio_text if line.startswith(("PASS:", "FAIL:"))]
    if set(shares) != {"idle", "partial"} or not verdicts:
        raise SystemExit(f"error: {args.ratios} has no ratios or no verdict")
    limits = {"idle": args.idle_limit, "partial": args.partial_limit}

    out = ["Power", "=====", ""]
    out += [
        "Kerguelen-DLA runs four ``dla_pair`` partitions and the top's own logic from",
        "one 1.2 V supply. The three bench workloads are simulated on the final",
        "netlists and read their power at the typical corner (1.20 V, 25 C) with the",
        "extracted parasitics of each level, the partition's under each of",
        "``u_pair0`` to ``u_pair3``.",
        "",
    ]
    out += wrap(f"This file is generated by ``make power-reports`` (``scripts/reports/power_tables.py``) from "
                f"{commit()}, on these views:")
    out += [""]
    out += view_table(args.view)
    out += [""]

    # SUMMARY
    out += ["Workloads", "---------", ""]
    out += [
        "Each window is the part of the run whose activity is read, as the bench",
        "prints it. The sustained run's window is its peak, with every channel",
        "streaming during a capture, a correlation and two coefficient updates.",
        "Partial streams channels 0 and 1, and idle has every link stopped and",
        "every channel timed out. The shares are standard-cell power (the total",
        "less the macros) against the sustained run, as ``make check-power``",
        "computes them, and the limits are the specification's.",
        "",
    ]
    rows = []
    for name in ("sustained", "partial", "idle"):
        run = runs[name]
        groups = run["groups"]
        cells = groups["total"][3] - groups.get("macro", [0.0] * 4)[3] - groups.get("pad", [0.0] * 4)[3]
        if name == "sustained":
            share, limit = "100%", "n/a"
        else:
            share = f"{shares[name]:.1f}%"
            limit = f"{limits[name]:g}%" + (" (met)" if shares[name] <= limits[name] else " (missed)")
        rows.append([TITLES[name], f"{run['begin']:.0f}", f"{run['end']:.0f}", milliwatts(groups["total"][3]),
                     milliwatts(groups.get("macro", [0.0] * 4)[3]), milliwatts(cells), share, limit,
                     "pass" if run["passed"] else "FAIL"])
    out += table(["Workload", "Start (ns)", "End (ns)", "Total (mW)", "Macros (mW)", "Cells (mW)",
                  "Share", "Limit", "Bench"], rows, ["<", ">", ">", ">", ">", ">", ">", "<", "<"])
    out += ["", "The ratio check printed::", ""]
    out += [f"    {line}" for line in ratio_text if line.strip()]
    out += [""]

    # BY LEVEL
    out += ["By level", "--------", ""]
    out += [
        "Each leaf cell counts under its partition or under the top, in the group",
        "that the power report gives it. Clock tree is the report's clock group:",
        "the buffers, gates and muxes whose outputs all carry a clock. The flops'",
        "own clock pins count with the flops. Macros are the SRAMs, two in each",
        "partition and four in the top. Internal, switching and total include the",
        "macros and the clock tree.",
        "",
    ]
    for name in ("sustained", "partial", "idle"):
        run = runs[name]
        out += [f"{TITLES[name]}, {run['begin']:.0f} to {run['end']:.0f} ns:", ""]
        rows = []
        names = sorted(level for level in run["levels"] if level != "top") + ["top"]
        for level in names:
            by_group = run["levels"][level]
            sums = level_sums(by_group)
            title = "top, own logic" if level == "top" else f"``{level}``"
            rows.append([title, milliwatts(sums[0]), milliwatts(sums[1]), microwatts(sums[2]), milliwatts(sums[3]),
                         milliwatts(by_group.get("clock", [0.0] * 4)[3]),
                         milliwatts(by_group.get("macro", [0.0] * 4)[3])])
        groups = run["groups"]
        rows.append(["block", milliwatts(groups["total"][0]), milliwatts(groups["total"][1]),
                     microwatts(groups["total"][2]), milliwatts(groups["total"][3]),
                     milliwatts(groups.get("clock", [0.0] * 4)[3]), milliwatts(groups.get("macro", [0.0] * 4)[3])])
        out += table(["Level", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)",
                      "Clock tree (mW)", "Macros (mW)"], rows, ["<", ">", ">", ">", ">", ">", ">"])
        out += [""]

    # LIMITS OF THE FIGURES
    annotated = {name: run["annotation"] for name, run in runs.items()}
    pins = ", ".join(f"{name} {value.get('saif', 0) + value.get('vcd', 0)} of "
                     f"{value.get('saif', 0) + value.get('vcd', 0) + value['unannotated']}"
                     for name, value in annotated.items())
    drivers = sum(value["drivers"] for value in annotated.values())
    out += ["What the figures leave out", "--------------------------", ""]
    out += [
        "- Glitches. The simulation has no cell delays, so a net toggles at most",
        "  once for each clock edge.",
        "- The slow and fast corners. Only the typical Liberty is read, for the",
        "  kit's cells and for the SRAMs, so the macro figures rest on the SRAMs'",
        "  typical model alone and are estimates.",
        "- Any start state but the bench's. Each workload is one run with seed 1,",
        "  and pins that stay unknown through the window count as quiet.",
        "- The supply grid's own loss, which the IR report covers.",
        "",
    ]
    out += wrap(f"Pins with activity from the dump: {pins}. Drivers without parasitics: {drivers}.")
    out += [""]
    Path(args.output).write_text("\n".join(out))
    print(f"{args.output}: {', '.join(verdicts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
