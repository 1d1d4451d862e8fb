#!/usr/bin/env python3
import argparse
from pathlib import Path

# One string of delay cells from an input to an output, every cell named as
# the general hold repair names it and first placed at the clock stage.
parser = argparse.ArgumentParser(description="A level whose hold repair made the given number of cells.")
parser.add_argument("--level", required=True)
parser.add_argument("--cells", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
names = [f"hold{number}" for number in range(1, args.cells + 1)]

netlist = [f"module {args.level} (a, y);", "  input a;", "  output y;"]
netlist += [f"  wire n{number};" for number in range(1, args.cells)]
for number, name in enumerate(names, 1):
    source = "a" if number == 1 else f"n{number - 1}"
    sink = "y" if number == args.cells else f"n{number}"
    netlist.append(f"  sg13g2_dlygate4sd3_1 {name} (.A({source}), .X({sink}));")
netlist.append("endmodule")
(out / f"{args.level}.v").write_text("\n".join(netlist) + "\n")

for stage in ("4_clock", "5_route", "6_eco"):
    lines = ["VERSION 5.8 ;", f"DESIGN {args.level} ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {args.cells} ;"]
    lines += [f"    - {name} sg13g2_dlygate4sd3_1 + PLACED ( {960 * number} 0 ) N ;" for number, name in enumerate(names)]
    lines += ["END COMPONENTS", "END DESIGN"]
    (out / f"{stage}.def").write_text("\n".join(lines) + "\n")
(out / "6_eco.log").write_text("6_eco: worst setup slack 0.100 ns, worst hold slack 0.050 ns\n")
