#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

WRITE = re.compile(r"(\b\w+\[(\w*ADDR_MUX)\]\s*<=\s*)(\([^;]*\))\s*;")

FAULT = """
// PLANTED FAULT
// One cell stuck at 1, in the instance whose path holds every given text.
reg planted;
initial begin : plant
  string path;
  path = $sformatf("%m");
  planted = 1'b1;
{conditions}
  if (planted)
    $display("planted fault: cell {address} bit {bit} stuck at 1 in %m");
end

function automatic [P_DATA_WIDTH-1:0] planted_stuck(input [P_ADDR_WIDTH-1:0] address);
  planted_stuck = {{P_DATA_WIDTH{{1'b0}}}};
  if (planted && address == {address})
    planted_stuck[{bit}] = 1'b1;
endfunction

"""

CONDITION = """  begin : has_{index}
    bit found;
    found = 1'b0;
    for (int start = 0; start + {length} <= path.len(); start++)
      if (path.substr(start, start + {length} - 1) == "{text}")
        found = 1'b1;
    if (!found)
      planted = 1'b0;
  end"""


def main():
    parser = argparse.ArgumentParser(description="Copies a behavioural SRAM core of the kit with one cell stuck at 1.")
    parser.add_argument("model", help="the kit's behavioural core")
    parser.add_argument("output")
    parser.add_argument("--instance", action="append", required=True, help="text that the faulty instance's path holds")
    parser.add_argument("--address", type=int, default=17)
    parser.add_argument("--bit", type=int, default=5)
    args = parser.parse_args()

    text = Path(args.model).read_text()
    patched, writes = WRITE.subn(r"\1\3 | planted_stuck(\2);", text)
    if writes == 0 or patched.count("endmodule") != 1:
        print(f"error: {args.model} does not have the writes and single module expected")
        return 1
    conditions = "\n".join(CONDITION.format(index=index, length=len(part), text=part)
                           for index, part in enumerate(args.instance))
    patched = patched.replace("endmodule", FAULT.format(conditions=conditions, address=args.address,
                                                        bit=args.bit) + "endmodule")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(patched)
    print(f"{args.output}: cell {args.address} bit {args.bit} stuck at 1 in {writes} write ports,"
          f" where the path holds {' and '.join(args.instance)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
