#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
DRIVERS = re.compile(r"^Found (\d+) unannotated drivers")
ACTIVITY = re.compile(r"^(saif|vcd|unannotated)\s+(\d+)\s*$")
LEAST_ANNOTATED = 0.95


def read_report(path):
    """Standard-cell power in W of one report, with the reasons it can't
    be trusted."""
    groups = {}
    problems = []
    pins = {}
    for line in Path(path).read_text().splitlines():
        match = GROUP.match(line)
        if match:
            groups[match.group(1)] = float(match.group(5))
        match = DRIVERS.match(line)
        if match and int(match.group(1)):
            problems.append(f"{match.group(1)} drivers without parasitics")
        match = ACTIVITY.match(line)
        if match:
            pins[match.group(1)] = int(match.group(2))
        if line.startswith("Error") or "[ERROR" in line:
            problems.append(line.strip())
    if "Total" not in groups:
        problems.append("no power report")
        return None, problems
    annotated = pins.get("saif", 0) + pins.get("vcd", 0)
    total_pins = annotated + pins.get("unannotated", 0)
    if not total_pins or annotated < LEAST_ANNOTATED * total_pins:
        problems.append(f"activity on {annotated} of {total_pins} pins")
    return groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0), problems


def bench_verdict(path):
    lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    return "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)


def main():
    parser = argparse.ArgumentParser(description="Idle and partial standard-cell power against full load.")
    parser.add_argument("--full", nargs=2, metavar=("LOG", "REPORT"), required=True)
    parser.add_argument("--idle", nargs=2, metavar=("LOG", "REPORT"), required=True)
    parser.add_argument("--partial", nargs=2, metavar=("LOG", "REPORT"), required=True)
    parser.add_argument("--idle-limit", type=float, required=True, help="percent of full load")
    parser.add_argument("--partial-limit", type=float, required=True, help="percent of full load")
    args = parser.parse_args()

    power = {}
    failures = []
    for name in ("full", "idle", "partial"):
        log, report = getattr(args, name)
        for path in (log, report):
            if not Path(path).is_file():
                print(f"error: {path} is missing")
                return 1
        if not bench_verdict(log):
            failures.append(f"the {name} run did not end in BENCH PASS ({log})")
        power[name], problems = read_report(report)
        failures.extend(f"{name}: {problem}" for problem in problems)
    if power["full"] is None or power["full"] <= 0.0:
        failures.append("no full-load power to compare with")
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1

    print(f"{'run':<8} {'cells mW':>9} {'of full':>8} {'limit':>7}")
    print(f"{'full':<8} {1000 * power['full']:>9.3f} {100.0:>7.1f}%")
    verdicts = []
    for name, limit in (("idle", args.idle_limit), ("partial", args.partial_limit)):
        if power[name] is None:
            continue
        share = 100.0 * power[name] / power["full"]
        print(f"{name:<8} {1000 * power[name]:>9.3f} {share:>7.1f}% {limit:>6.0f}%")
        print(f"FIGURE {name}_power_percent {share:.1f}")
        if share > limit:
            failures.append(f"{name} power is {share:.1f}% of full load, over {limit:g}%")
        verdicts.append(f"{name} {share:.1f}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {', '.join(verdicts)} of full load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
