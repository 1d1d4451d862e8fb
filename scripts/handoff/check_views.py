#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
SESSION = Path(__file__).with_name("check_views.tcl")
ANNOTATION = Path(__file__).with_name("annotation.tcl")


def arguments():
    parser = argparse.ArgumentParser(description="Check one level's hand-off views, a timing session a corner.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--tool", required=True, help="layout tool command line, without the script")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--cell-liberty", required=True, action="append", metavar="CORNER=FILE")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro in the level's netlist")
    parser.add_argument("--macro-liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty of a macro in the level's netlist")
    parser.add_argument("--timed", default="", help="port patterns that must carry arcs")
    parser.add_argument("--modes", default="func shift bist")
    return parser.parse_args()


def check_files(args, failures):
    level = args.level
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in args.modes.split()]
    for name in names:
        path = args.views / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{level}: missing view {path}")
    for name in args.macro_lef + [entry.split("=", 1)[1] for entry in args.macro_liberty]:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{level}: missing macro view {path}")


# Each mode's SDC must stand alone: no sourced file and no helper.
def check_constraints(args, failures):
    for mode in args.modes.split():
        path = args.views / f"{args.level}.{mode}.sdc"
        if not path.is_file():
            continue
        text = path.read_text()
        if re.search(r"^\s*source\s", text, re.M) or "/opt/signoff" in text:
            failures.append(f"{args.level}: {path.name} sources another file")
        if not re.search(r"^\s*create_(generated_)?clock\s", text, re.M):
            failures.append(f"{args.level}: {path.name} defines no clock")


# The SPEF files are one extraction scaled for each corner, in the values or
# in the capacitance unit, so the first net's total capacitance must fall
# from slow to typ to fast.
def check_parasitics(args, failures):
    totals = {}
    for corner in CORNERS:
        path = args.views / f"{args.level}_{corner}.spef"
        if not path.is_file():
            continue
        design = None
        unit = None
        with path.open() as spef:
            for line in spef:
                if line.startswith("*DESIGN "):
                    design = line.split(None, 1)[1].strip().strip('"')
                elif line.startswith("*C_UNIT "):
                    words = line.split()
                    scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper()) if len(words) == 3 else None
                    try:
                        unit = float(words[1]) * scale
                    except (TypeError, ValueError):
                        failures.append(f"{args.level}: {path.name} has an unreadable line: {line.strip()}")
                        break
                elif line.startswith("*D_NET "):
                    if unit is None:
                        failures.append(f"{args.level}: {path.name} gives no capacitance unit before its nets")
                        break
                    totals[corner] = float(line.split()[-1]) * unit
                    break
        if design != args.level:
            failures.append(f"{args.level}: {path.name} is the SPEF of design {design}")
        if corner not in totals:
            failures.append(f"{args.level}: {path.name} has no net")
    if len(totals) == len(CORNERS) and not totals["slow"] > totals["typ"] > totals["fast"]:
        values = ", ".join(f"{corner} {totals[corner]:g}" for corner in CORNERS)
        failures.append(f"{args.level}: the SPEF corners are not ordered by capacitance ({values})")


def run_annotation(args, corner, liberty, failures):
    report = args.out / f"{corner}.annotation"
    log = args.out / f"{corner}.annotation.log"
    lefs = [args.tech_lef, args.cell_lef] + args.macro_lef
    libraries = [liberty] + [entry.split("=", 1)[1] for entry in args.macro_liberty if entry.startswith(f"{corner}=")]
    environment = dict(os.environ, HANDOFF_LEVEL=args.level, HANDOFF_CORNER=corner, HANDOFF_VIEWS=str(args.views),
                       HANDOFF_REPORT=str(report), HANDOFF_LEFS=" ".join(lefs), HANDOFF_LIBERTY=" ".join(libraries))
    command = shlex.split(args.tool) + [str(ANNOTATION)]
    with log.open("w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    found = re.search(rf"^HANDOFF PARASITICS {re.escape(args.level)} {corner} PASS (.*)$", text, re.M)
    if result.returncode == 0 and found:
        return dict(field.split("=", 1) for field in found.group(1).split())
    messages = re.findall(r"^FAIL: (.*)$", text, re.M)
    if not messages:
        tail = " | ".join(text.strip().splitlines()[-3:])
        messages = [f"{args.level} {corner}: the parasitics session ended with exit code {result.returncode}"
                    f" and no result: {tail}"]
    failures.extend(messages)
    return None


def run_session(args, corner, liberty, failures):
    work = args.out / "work"
    report = args.out / f"{corner}.rpt"
    log = args.out / f"{corner}.log"
    environment = dict(os.environ, HANDOFF_LEVEL=args.level, HANDOFF_CORNER=corner, HANDOFF_VIEWS=str(args.views),
                       HANDOFF_WORK=str(work), HANDOFF_REPORT=str(report), HANDOFF_TECH_LEF=args.tech_lef,
                       HANDOFF_CELL_LEF=args.cell_lef, HANDOFF_CELL_LIBERTY=liberty, HANDOFF_TIMED=args.timed)
    command = shlex.split(args.tool) + [str(SESSION)]
    with log.open("w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    found = re.search(rf"^HANDOFF CHECK {re.escape(args.level)} {corner} PASS (.*)$", text, re.M)
    if result.returncode == 0 and found:
        return dict(field.split("=", 1) for field in found.group(1).split())
    messages = re.findall(r"^FAIL: (.*)$", text, re.M)
    if not messages:
        tail = " | ".join(text.strip().splitlines()[-3:])
        messages = [f"{args.level} {corner}: the session ended with exit code {result.returncode} and no result: {tail}"]
    failures.extend(messages)
    return None


def main():
    args = arguments()
    args.out.mkdir(parents=True, exist_ok=True)
    libraries = dict(entry.split("=", 1) for entry in args.cell_liberty)
    failures = []

    check_files(args, failures)
    check_constraints(args, failures)
    check_parasitics(args, failures)

    results = {}
    annotations = {}
    for corner in CORNERS:
        if corner not in libraries:
            failures.append(f"{args.level}: no kit Liberty given for the {corner} corner")
            continue
        result = run_session(args, corner, libraries[corner], failures)
        if result:
            results[corner] = result
        annotation = run_annotation(args, corner, libraries[corner], failures)
        if annotation:
            annotations[corner] = annotation

    # A view written with another corner loaded keeps that corner's
    # clock-to-output, so the latest clock-to-output must fall from slow to
    # typ to fast.
    if len(results) == len(CORNERS):
        latest = [float(results[corner]["clock_to_output"].split(":")[1]) for corner in CORNERS]
        if not latest[0] > latest[1] > latest[2]:
            values = ", ".join(f"{corner} {value:.3f}" for corner, value in zip(CORNERS, latest))
            failures.append(f"{args.level}: the latest clock-to-output does not fall from slow to fast ({values} ns)")

    header = ("corner", "library", "inputs", "outputs", "setup", "hold", "clk-to-out", "setup only", "untimed",
              "unannotated")
    rows = [header]
    for corner, result in results.items():
        annotation = annotations.get(corner)
        unannotated = f"{annotation['unannotated']} of {annotation['drivers']}" if annotation else "-"
        rows.append((corner, result["library"], result["inputs"], result["outputs"], result["setup"], result["hold"],
                     result["clock_to_output"].replace(":", " to "), result["setup_only"], result["untimed"],
                     unannotated))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines = [f"{args.level}: views in {args.views}, sessions in {args.out}"]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [f"FAIL: {failure}" for failure in failures]
    if failures:
        lines.append(f"HANDOFF CHECK FAIL: {args.level}, {len(failures)} faults")
    else:
        lines.append(f"HANDOFF CHECK PASS: {args.level}, {len(results)} corners, every driver annotated")
    summary = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(summary)
    sys.stdout.write(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
