#!/usr/bin/env python3
import argparse
import itertools
import math
import re
import sys
from pathlib import Path


TIMING = re.compile(r"^TIMING (\S+) (\S+) (\S+) setup (\S+) hold (\S+) unannotated (\d+) revision (\S+)$")

# A session with no timed path reports an infinite slack.
NO_PATH = 1e6


# The platform's cells keep the figure names that the sign-off records use.
def figure_suffix(cells):
    return "" if cells == "platform" else f"_{cells}"


def slack(logs, expected, least):
    rows = []
    failures = []
    for log in logs:
        lines = Path(log).read_text().splitlines()
        results = [line for line in lines if line.startswith("TIMING ") and not line.startswith("TIMING ERROR")]
        errors = [line for line in lines if line.startswith("TIMING ERROR") or line.startswith("Error")]
        if errors or len(results) != 1:
            failures.append(f"{log}: " + (errors[0] if errors else f"{len(results) or 'no'} TIMING lines"))
            continue
        found = TIMING.match(results[0])
        try:
            mode, corner, cells, setup, hold, unannotated, revision = found.groups()
            setup, hold, unannotated = float(setup), float(hold), int(unannotated)
            if math.isnan(setup) or math.isnan(hold):
                raise ValueError
        except (AttributeError, ValueError):
            failures.append(f"{log}: unparsed line: {results[0]}")
            continue
        rows.append(((cells, mode, corner), revision, setup, hold))
        if unannotated:
            failures.append(f"{mode} {corner} with the {cells} cells: {unannotated} drivers without parasitics")

    if expected:
        sessions = [row[0] for row in rows]
        for cells, mode, corner in expected:
            count = sessions.count((cells, mode, corner))
            if count != 1:
                failures.append(f"{mode} at {corner} has {count or 'no'} session{'s' * (count > 1)} with the {cells} cells")
        for cells, mode, corner in sorted(set(sessions) - set(expected)):
            failures.append(f"{mode} at {corner} with the {cells} cells is not an expected session")
        rows.sort(key=lambda row: expected.index(row[0]) if row[0] in expected else len(expected))

    print(f"{'cells':<9} {'revision':<9} {'mode':<6} {'corner':<6} {'setup ns':>9} {'hold ns':>9}")
    for (cells, mode, corner), revision, setup, hold in rows:
        print(f"{cells:<9} {revision:<9} {mode:<6} {corner:<6} {setup:>9.3f} {hold:>9.3f}")
    for (cells, mode, corner), revision, setup, hold in rows:
        suffix = figure_suffix(cells)
        print(f"FIGURE setup_slack_{mode}_{corner}{suffix}_ns {setup:.3f}")
        print(f"FIGURE hold_slack_{mode}_{corner}{suffix}_ns {hold:.3f}")
        for check, value in (("setup", setup), ("hold", hold)):
            if abs(value) >= NO_PATH:
                failures.append(f"no {check} path timed in {mode} at {corner} with the {cells} cells")
            elif value < 0:
                failures.append(f"negative {check} slack in {mode} at {corner} with the {cells} cells ({revision})")
            elif value < least[check]:
                failures.append(f"{check} slack {value:.3f} ns in {mode} at {corner} with the {cells} cells "
                                f"({revision}), under {least[check]:.3f} ns")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: setup and hold met across the hierarchy in {len(rows)} sessions, "
          f"setup at least {least['setup']:.3f} ns and hold at least {least['hold']:.3f} ns")
    return 0


def clock_slew(logs):
    failures = []
    limited = 0
    print(f"{'mode':<6} {'corner':<6} {'pins':>7} {'worst ns':>9} {'limit ns':>9} {'over':>6}  worst pin")
    for log in logs:
        results = [line.split() for line in Path(log).read_text().splitlines() if line.startswith("CLOCK SLEW ")]
        if len(results) != 1:
            failures.append(f"{log}: no CLOCK SLEW line")
            continue
        words = results[0]
        mode, corner = words[2], words[3]
        if words[4] == "not":
            print(f"{mode:<6} {corner:<6} no clock-path limit in this mode")
            continue
        limited += 1
        pins, worst, pin, over, limit = int(words[5]), float(words[7]), words[9], int(words[11]), float(words[13])
        print(f"{mode:<6} {corner:<6} {pins:>7} {worst:>9.3f} {limit:>9.3f} {over:>6}  {pin}")
        print(f"FIGURE clock_slew_{mode}_{corner}_ns {worst:.3f}")
        if pins == 0:
            failures.append(f"{mode} {corner}: no clock pin found")
        if over:
            failures.append(f"{mode} {corner}: {over} clock pins over {limit:.3f} ns")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: clock-path slew within its limit in {limited} limited sessions")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Sums up the flat timing sessions.")
    parser.add_argument("--clock-slew", action="store_true", help="the clock-path slew instead of slack")
    parser.add_argument("--revisions", nargs="+", default=[], metavar="CELLS", help="cell libraries expected")
    parser.add_argument("--modes", nargs="+", default=[], help="modes expected")
    parser.add_argument("--corners", nargs="+", default=[], help="corners expected")
    parser.add_argument("--setup-least", type=float, help="least setup slack in ns")
    parser.add_argument("--hold-least", type=float, help="least hold slack in ns")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    grid = (args.revisions, args.modes, args.corners)
    if any(grid) and not all(grid):
        parser.error("--revisions, --modes and --corners go together")
    for log in args.logs:
        if not Path(log).is_file():
            print(f"FAIL: {log} is missing")
            return 1
    if args.clock_slew:
        return clock_slew(args.logs)
    if args.setup_least is None or args.hold_least is None:
        parser.error("--setup-least and --hold-least are needed for slack")
    return slack(args.logs, list(itertools.product(*grid)) if all(grid) else [],
                 {"setup": args.setup_least, "hold": args.hold_least})


if __name__ == "__main__":
    sys.exit(main())
