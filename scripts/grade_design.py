#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib
from pathlib import Path


# The design file of a speed grade is the level's own with each clock's
# period and target taken from the grade's locked limits.
def main():
    parser = argparse.ArgumentParser(description="Writes a level's design file for a speed grade.")
    parser.add_argument("design", help="the level's design file")
    parser.add_argument("limits", help="the grade's limits file")
    parser.add_argument("output")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    limits = tomllib.loads(Path(args.limits).read_text())
    periods = {clock["name"]: clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if "period_ns" in clock}
    for clock in design["clocks"]:
        if clock["port"] not in periods:
            sys.exit(f"FAIL: {args.limits} gives no period for {clock['port']}")
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
