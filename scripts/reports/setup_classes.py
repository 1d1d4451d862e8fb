#!/usr/bin/env python3

import argparse
import re
import sys

CLASSES = [
    ("partition internal", "between registers of a partition, lane buffer and FIR aside"),
    ("lane buffer", "from or to a partition's lane buffer macro"),
    ("FIR", "into a partition's FIR window, products or sum"),
    ("partition ports", "between the top and a partition"),
    ("top internal", "between the top's own registers on one clock"),
    ("crossings", "between clk and axi_clk"),
    ("top macros", "from or to a capture or coefficient macro"),
    ("ports", "from an input or to an output of the top"),
]


def place(name):
    if re.match(r"u_pair\d/", name):
        return "partition"
    return "top" if "/" in name else "port"


def classify(start, end, start_clock, end_clock):
    start_place, end_place = place(start), place(end)
    if "port" in (start_place, end_place):
        return "ports"
    if {start_clock, end_clock} == {"clk", "axi_clk"}:
        return "crossings"
    if start_place == end_place == "partition":
        if "u_lane_buffer" in start or "u_lane_buffer" in end:
            return "lane buffer"
        if "u_fir_" in end:
            return "FIR"
        return "partition internal"
    if start_place != end_place:
        return "partition ports"
    if "u_macro" in start or "u_macro" in end:
        return "top macros"
    return "top internal"


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack of each class of paths.")
    parser.add_argument("endpoints", nargs="+", help="label=file, one for each grade")
    arguments = parser.parse_args()

    tables = []
    for entry in arguments.endpoints:
        label, path = entry.split("=", 1)
        worst = {}
        lines = open(path).read().splitlines()
        if len(lines) < 2:
            sys.exit(f"FAIL: {path} lists no endpoint")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 5:
                sys.exit(f"FAIL: {path}: cannot read '{line}'")
            slack, start, end, start_clock, end_clock = fields
            name = classify(start, end, start_clock, end_clock)
            if name not in worst or float(slack) < worst[name][0]:
                worst[name] = (float(slack), start, end, start_clock, end_clock)
        tables.append((label, lines[0].lstrip("# "), worst))

    for label, header, worst in tables:
        print(f"{label}: {header}")
        for name, meaning in CLASSES:
            if name in worst:
                slack, start, end, start_clock, end_clock = worst[name]
                print(f"  {name:18s} {slack:+.3f} ns  {start} -> {end} ({start_clock} to {end_clock})")
            else:
                print(f"  {name:18s} no endpoint within the window ({meaning})")
        print()


if __name__ == "__main__":
    main()
