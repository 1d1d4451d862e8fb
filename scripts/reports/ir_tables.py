#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from ir_common import BIN_UM, analysis_settings, read_log, read_voltages, worst_row
from power_tables import read_report
from provenance import commit, require_current, table, wrap

RAILS = ("VDD", "VSS")
PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_signoff(run):
    report = json.loads((Path(run) / "report.json").read_text())
    checks = report.get("checks", {})
    for name in ("ir", "power"):
        if name not in checks:
            raise SystemExit(f"error: {run}/report.json has no {name} check")
    return report


def pin_layer(lef, pin):
    inside = False
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:1] == ["LAYER"]:
            return words[1]
        elif inside and words[:1] == ["END"] and words[1:2] == [pin]:
            break
    raise SystemExit(f"error: {lef} has no layer for pin {pin}")


def placements(def_path, cell):
    units = None
    found = {}
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = PLACEMENT.match(line)
        if match and match.group(2) == cell:
            found[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
        if line.startswith("END COMPONENTS"):
            break
    if not units or not found:
        raise SystemExit(f"error: {def_path} places no {cell}")
    return units, found


def rounded(points):
    return sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in points)


def worst(run, rail):
    log = read_log(Path(run) / "ir" / f"{rail}.log")
    supply, rows = read_voltages(Path(run) / "ir" / f"{rail}.log", Path(run) / "ir" / f"{rail}.voltage.csv")
    row, drop = worst_row(rows, rail, supply)
    count = sum(1 for other in rows if other.volts == row.volts)
    # The log rounds to three places.
    if abs(drop - log["Worstcase IR drop"]) > 0.006 * log["Worstcase IR drop"] + 1e-6:
        raise SystemExit(f"error: {run}/ir/{rail}: worst terminal {drop:.6f} V, log {log['Worstcase IR drop']} V")
    return row, drop, log, count


def main():
    parser = argparse.ArgumentParser(description="Writes the peak IR report from the sign-off runs of both levels.")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--partition", required=True, help="the partition's sign-off folder")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--feed-points", required=True, help="the layout's report of its taps")
    parser.add_argument("--power", required=True, help="power by level of the sustained run")
    parser.add_argument("--scale", type=float, required=True, help="power against peak at which the limit holds")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply, both levels together")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    require_current([args.top, args.partition])
    top_report = read_signoff(args.top)
    pair_report = read_signoff(args.partition)

    # TAPS
    # The taps come from the run itself. They must be the layout's, while the
    # configuration may already hold those of a layout still to be made.
    units, pairs = placements(Path(args.top) / "layout" / "final.def", "dla_pair")
    partition_layer = pin_layer(args.partition_lef, "VDD")
    laid = tomllib.loads(Path(args.feed_points).read_text()).get("sources", {})
    configured = tomllib.loads(Path(args.config).read_text()).get("power", {}).get("sources", {})
    taps = {}
    tap_size = set()
    for rail in RAILS:
        ohms, sources = analysis_settings(Path(args.top) / "ir" / f"{rail}.tcl")
        taps[rail] = [[layer, round((x0 + x1) / 2 / units, 2), round((y0 + y1) / 2 / units, 2)]
                      for layer, x0, y0, x1, y1 in sources]
        tap_size |= {round((x1 - x0) / units, 2) for _, x0, _, x1, _ in sources}
        if rounded(taps[rail]) != rounded(laid.get(rail, [])):
            raise SystemExit(f"error: the {rail} taps of the sign-off run are not those of {args.feed_points}")
    configured_same = all(rounded(taps[rail]) == rounded(configured.get(rail, [])) for rail in RAILS)
    _, pair_sources = analysis_settings(Path(args.partition) / "ir" / "VDD.tcl")

    # WORST POINTS
    results = {}
    for rail in RAILS:
        results[rail] = {"top": worst(args.top, rail), "partition": worst(args.partition, rail)}
    supply = results["VDD"]["top"][2]["Supply voltage"]
    if supply <= 0:
        raise SystemExit("error: the VDD analysis gives no supply voltage")

    # POWER IN THE ANALYSIS AND IN CONTEXT
    _, levels, _ = read_report(args.power)
    top_figures = top_report["figures"]
    pair_power = pair_report["figures"]["power_mw"]
    analysis_power = results["VDD"]["top"][2]["Total power"] * 1000
    if abs(analysis_power - top_figures["power_mw"]) > 0.01 * top_figures["power_mw"]:
        raise SystemExit(f"error: the top's IR analysis draws {analysis_power:.1f} mW, its power check "
                         f"{top_figures['power_mw']:.1f} mW")
    flat = {level: sum(power[3] for power in groups.values()) * 1000 for level, groups in levels.items()}
    count = len(pairs)
    top_own = top_figures["power_mw"] - count * pair_power

    out = ["Peak IR drop", "============", ""]
    out += [
        "Kerguelen-DLA takes VDD and VSS at its TopMetal2 taps, and each ``dla_pair``",
        "partition takes them from the top on its TopMetal1 pins. The",
        "drop is analysed level by level in the whole sign-off runs, statically, at",
        "the average power of the sustained workload's peak window. This report adds",
        "the two levels' worst drops and scales the sum to 1.25 times peak power.",
        "",
    ]
    out += wrap(f"This file is generated by ``make ir-report`` (``scripts/reports/ir_tables.py``) from "
                f"{commit()}. It reads the sign-off runs in ``{args.top}`` and ``{args.partition}``, both made "
                "on the layout files that the build folder holds now (GDS files aside, which the analyses do "
                "not read), and the sustained power report of ``make power-reports``.")
    out += [""]

    # RESULT
    out += ["Result", "------", ""]
    out += [
        "The drop grows in proportion to the current, and the current in proportion",
        "to power at a fixed supply, so the scaled sum is the sum at peak times",
        f"{args.scale:g}. This linear scaling is ours and was not run as an analysis.",
        "",
    ]
    rows = []
    for rail in RAILS:
        top_drop = results[rail]["top"][1] * 1000
        pair_drop = results[rail]["partition"][1] * 1000
        total = top_drop + pair_drop
        scaled = 100 * args.scale * total / 1000 / supply
        rows.append([rail, f"{top_drop:.2f}", f"{pair_drop:.3f}", f"{total:.2f}", f"{100 * total / 1000 / supply:.2f}",
                     f"{scaled:.2f}", f"{args.limit:g}", "met" if scaled <= args.limit else "MISSED"])
    summary = rows
    out += table(["Rail", "Top (mV)", "Partition (mV)", "Sum (mV)", "Sum (%)", f"x{args.scale:g} (%)",
                  "Limit (%)", "Verdict"], rows, ["<", ">", ">", ">", ">", ">", ">", "<"])
    out += [
        "",
        f"Percentages are of the {supply:.2f} V supply. The sign-off runs hold each level",
        "to its share of the same budget at peak power:",
        "",
    ]
    for name, report in (("dla_top", top_report), ("dla_pair", pair_report)):
        for item in report["checks"]["ir"]["items"]:
            out.append(f"- ``{name}`` {item['name']}: {item['status']}, {item['text']}")
    out += [""]

    # WORST POINTS
    out += ["Worst points", "------------", ""]
    out += [
        "The analysis gives one voltage for each terminal of each instance. In the",
        "top, a partition is one instance with one node for each rail, placed at",
        "the centre of its pin shapes and tied to the top's grid where its",
        f"{partition_layer} pins lie, so its layer is that of its pins. Partition",
        "coordinates are in the partition's own frame.",
        "",
    ]
    rows = []
    tied = []
    for rail in RAILS:
        for level, frame in (("top", "dla_top"), ("partition", "dla_pair")):
            row, drop, _, ties = results[rail][level]
            if ties > 1:
                tied.append(f"In {frame}, {ties} terminals share the worst {rail} voltage to the six places that "
                            "the analysis writes, and the table names the first that it lists.")
            layer = partition_layer if level == "top" and row.instance in pairs else row.layer
            rows.append([rail, frame, f"{drop * 1000:.3f}", f"``{row.instance}`` {row.terminal}",
                         f"{row.x:.2f}", f"{row.y:.2f}", layer])
    out += table(["Rail", "Level", "Drop (mV)", "Terminal", "x (um)", "y (um)", "Layer"], rows,
                 ["<", "<", ">", "<", ">", ">", "<"])
    origins = ", ".join(f"``{name}`` at ({x / units:.2f}, {y / units:.2f}) {orient}"
                        for name, (x, y, orient) in sorted(pairs.items()))
    out += [""] + wrap(f"The partitions lie in the top at {origins}. " + " ".join(tied)) + [""]
    out += [f".. image:: ../{args.picture}", "   :width: 100%", ""]
    out += wrap(f"The picture (``{args.picture}``) is drawn by ``scripts/reports/ir_map.py`` in the same make "
                f"target, from the top's terminal voltages in the sign-off run. Each bin of {BIN_UM:g} um shows "
                "the worst terminal in it. Each partition and each SRAM is one node of the analysis and is drawn "
                "in that node's colour, and bins without a terminal are left white.")
    out += [""]

    # TAPS
    out += ["Taps", "----", ""]
    out += [
        "The top's sources are the taps that the sign-off run analysed, which agree",
        f"with ``{args.feed_points}``. Each is a",
        f"{'/'.join(f'{size:g}' for size in sorted(tap_size))} um square on TopMetal2 in the analysis.",
    ]
    if configured_same:
        out += [f"``[power] sources`` in ``{args.config}`` lists the same taps."]
    else:
        out += [
            f"``[power] sources`` in ``{args.config}`` now lists other taps, which",
            "the next sign-off run will take. This report then follows once the",
            "layout and its sign-off run are made again.",
        ]
    out += [""]
    rows = []
    for rail in RAILS:
        for layer, x, y in taps[rail]:
            rows.append([rail, layer, f"{x:.2f}", f"{y:.2f}"])
    out += table(["Rail", "Layer", "x (um)", "y (um)"], rows, ["<", "<", ">", ">"])
    out += [""]

    # MODEL
    layers = ", ".join(f"{name} {value:g}" for name, value in ohms.items() if not re.match(r"^(Cont|.*Via\d*)$", name))
    cuts = ", ".join(f"{name} {value:g}" for name, value in ohms.items() if re.match(r"^(Cont|.*Via\d*)$", name))
    out += ["What the analysis models", "------------------------", ""]
    out += wrap(f"The routed supply wires and vias of each level's final database, with the sign-off's "
                f"resistances: {layers} ohm per square, and {cuts} ohm per cut.", "- ")
    out += [
        f"- Sources. In the top, the {len(taps['VDD'])} taps of each rail held ideal at their",
        f"  voltage. In the partition, its {len(pair_sources)} {partition_layer} pin shapes of each rail",
        "  held ideal, so that the partition's figure is the drop from its pins.",
        "- Currents. Every instance draws its average power over the peak window",
        "  of ``test=sustained`` at the typical corner, with activity from the",
        "  sign-off's own simulation of that run.",
        f"- Partition currents. In the top, each of the {count} partitions draws the",
        f"  {pair_power:.2f} mW of the partition's own run on its one node. In the",
        "  partition's analysis the same power is spread over its cells and its",
        "  two SRAMs.",
        "- Macro currents. Each SRAM draws the power of the kit's typical Liberty",
        "  for the run's activity, at its supply pins. The top's four SRAMs draw",
        f"  {top_figures['macro_power_mw'] - count * pair_power:.2f} mW together.",
        "",
        "The top's analysis draws these totals, against the flat power report of",
        "the same workload from ``make power-reports``:",
        "",
    ]
    rows = []
    for level in sorted(name for name in flat if name != "top"):
        rows.append([f"``{level}``", f"{pair_power:.2f}", f"{flat[level]:.2f}"])
    rows.append(["top, own logic", f"{top_own:.2f}", f"{flat['top']:.2f}"])
    rows.append(["block", f"{top_figures['power_mw']:.2f}", f"{sum(flat.values()):.2f}"])
    out += table(["Level", "IR analysis (mW)", "Flat report (mW)"], rows, ["<", ">", ">"])
    difference = 100 * (top_figures["power_mw"] / sum(flat.values()) - 1)
    out += [
        "",
        f"For the block, the analysis draws {abs(difference):.0f}% {'more' if difference > 0 else 'less'} than the flat report.",
        "The partition's own run takes its activity from ``u_pair0`` in the top's",
        "bench. The sign-off runs simulate their netlists in Verilator from a random",
        "start, while the flat report's simulation starts from unknown values and",
        "counts pins that stay unknown as quiet, so the two differ. Neither is",
        "scaled to the other here.",
        "",
    ]

    out += ["What it leaves out", "------------------", ""]
    out += [
        "- The chip's grid and the package up to the taps. The taps are ideal,",
        "  and the chip must feed every one of them.",
        "- Dynamic drop. The currents are averages over the window, so the peaks",
        "  at clock edges, the rate of change of current and on-die decoupling",
        "  are not modelled.",
        "- Where the worst points lie against each other. The sum adds the top's",
        "  worst node and the partition's worst cell although they need not fall",
        "  together, so the sum can overstate the drop.",
        "- The grids inside the SRAMs, whose current enters at their pins.",
        "- Glitch power, since the activity comes from a simulation without cell",
        "  delays, and every corner but the typical one.",
        "- Electromigration. The sign-off runs also write the current of every",
        "  grid segment, which this report does not judge.",
        "",
    ]
    Path(args.output).write_text("\n".join(out))
    print(f"{args.output}: " + ", ".join(f"{row[0]} {row[3]} mV at peak, {row[5]}% at x{args.scale:g}"
                                         for row in summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
