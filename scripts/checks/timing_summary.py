#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def slack(logs):
    rows = []
    failures = []
    for log in logs:
        lines = Path(log).read_text().splitlines()
        results = [line.split() for line in lines if line.startswith("TIMING ")]
        errors = [line for line in lines if line.startswith("TIMING ERROR") or line.startswith("Error")]
        if errors or len(results) != 1:
            failures.append(f"{log}: {errors[0] if errors else 'no TIMING line'}")
            continue
        _, mode, corner, _, setup, _, hold, _, unannotated = results[0]
        rows.append((mode, corner, float(setup), float(hold)))
        if int(unannotated):
            failures.append(f"{mode} {corner}: {unannotated} drivers without parasitics")

    print(f"{'mode':<6} {'corner':<6} {'setup ns':>9} {'hold ns':>9}")
    for mode, corner, setup, hold in rows:
        print(f"{mode:<6} {corner:<6} {setup:>9.3f} {hold:>9.3f}")
    for mode, corner, setup, hold in rows:
        print(f"FIGURE setup_slack_{mode}_{corner}_ns {setup:.3f}")
        print(f"FIGURE hold_slack_{mode}_{corner}_ns {hold:.3f}")
        if setup < 0:
            failures.append(f"negative setup slack in {mode} at {corner}")
        if hold < 0:
            failures.append(f"negative hold slack in {mode} at {corner}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: setup and hold met across the hierarchy in {len(rows)} mode and corner sessions")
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
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    for log in args.logs:
        if not Path(log).is_file():
            print(f"FAIL: {log} is missing")
            return 1
    return clock_slew(args.logs) if args.clock_slew else slack(args.logs)


if __name__ == "__main__":
    sys.exit(main())
