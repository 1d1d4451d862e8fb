#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

WRITE = re.compile(r"(\b(\w+)\[((\w*)ADDR_MUX)\]\s*<=\s*)(\([^;]*\))\s*;")

STUCK = """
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

COUPLING = """
// PLANTED COUPLING FAULT
// A write through port {ports} that takes bit {bit} of word {aggressor} from 1 to 0 sets
// bit {bit} of word {victim}, in the instance whose path holds every given text.
reg planted_coupling;
initial begin : plant_coupling
  string path;
  path = $sformatf("%m");
  planted_coupling = 1'b1;
{conditions}
  if (planted_coupling)
    $display("planted fault: word {aggressor} bit {bit} written from 1 to 0 through port {ports} sets word {victim} in %m");
end

function automatic planted_couples(input integer port, input [P_ADDR_WIDTH-1:0] address,
                                   input [P_DATA_WIDTH-1:0] held, input [P_DATA_WIDTH-1:0] written);
  planted_couples = planted_coupling && {port_test} && address == {aggressor} && held[{bit}] === 1'b1
                    && written[{bit}] === 1'b0;
endfunction

"""

# Each BIST read of the victim is noted with the BIST cycle and the bit read,
# so that the log shows which march element first sees the fault.
VICTIM_READS = """
integer planted_cycle_{port};
integer planted_reads_{port};
initial begin
  planted_cycle_{port} = 0;
  planted_reads_{port} = 0;
end

always @(posedge {prefix}CLK_MUX) begin
  planted_cycle_{port} <= {port}_BIST_EN === 1'b1 ? planted_cycle_{port} + 1 : 0;
  if ({port}_BIST_EN !== 1'b1) begin
    planted_reads_{port} <= 0;
  end else if (planted_coupling && {prefix}MEN_MUX === 1'b1 && {prefix}REN_MUX === 1'b1 && {prefix}WEN_MUX !== 1'b1
               && {prefix}ADDR_MUX == {victim}) begin
    planted_reads_{port} <= planted_reads_{port} + 1;
    $display("fault trace: %m BIST cycle %0d, port {port} read %0d of word {victim}, bit {bit} reads %b",
             planted_cycle_{port}, planted_reads_{port} + 1, {memory}[{victim}][{bit}]);
  end
end

"""

FIRED = """if (planted_couples({index}, {address}, {memory}[{address}], {data})) begin
      {memory}[{victim}][{bit}] <= 1'b1;
      $display("fault trace: %m BIST cycle %0d, port {port} write of 0 to word {aggressor} sets word {victim} bit {bit}, which held %b",
               planted_cycle_{port}, {memory}[{victim}][{bit}]);
    end"""

CONDITION = """  begin : has_{flag}_{index}
    bit found;
    found = 1'b0;
    for (int start = 0; start + {length} <= path.len(); start++)
      if (path.substr(start, start + {length} - 1) == "{text}")
        found = 1'b1;
    if (!found)
      {flag} = 1'b0;
  end"""


def conditions(flag, texts):
    return "\n".join(CONDITION.format(flag=flag, index=index, length=len(text), text=text)
                     for index, text in enumerate(texts))


def main():
    parser = argparse.ArgumentParser(description="Copies a behavioural SRAM core of the kit with planted faults: "
                                     "one cell stuck at 1, a coupling fault between two words, or both.")
    parser.add_argument("model", help="the kit's behavioural core")
    parser.add_argument("output")
    parser.add_argument("--instance", action="append", default=[],
                        help="text that the path of the instance with the stuck cell holds")
    parser.add_argument("--address", type=int, default=17)
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("--couple-instance", action="append", default=[],
                        help="text that the path of the instance with the coupling fault holds")
    parser.add_argument("--aggressor", type=int, default=254)
    parser.add_argument("--victim", type=int, default=255)
    parser.add_argument("--couple-bit", type=int, default=0)
    parser.add_argument("--couple-port", choices=["A", "B", "any"], default="any",
                        help="port whose writes to the aggressor set the victim bit")
    args = parser.parse_args()
    if not args.instance and not args.couple_instance:
        print("error: no fault to plant; give --instance, --couple-instance or both")
        return 1

    text = Path(args.model).read_text()
    ports = []

    def plant_write(match):
        prefix = match.group(4)
        port = "B" if prefix == "B_" else "A"
        ports.append((port, prefix, match.group(2)))
        statement = match.group(1) + match.group(5)
        if args.instance:
            statement += f" | planted_stuck({match.group(3)})"
        statement += ";"
        if args.couple_instance:
            statement += "\n    " + FIRED.format(index=int(port == "B"), address=match.group(3), memory=match.group(2),
                                                 data=match.group(5), victim=args.victim, bit=args.couple_bit,
                                                 port=port, aggressor=args.aggressor)
        return statement

    patched, writes = WRITE.subn(plant_write, text)
    if writes == 0 or patched.count("endmodule") != 1:
        print(f"error: {args.model} does not have the writes and single module expected")
        return 1
    if args.couple_port == "B" and all(port != "B" for port, _, _ in ports):
        print(f"error: {args.model} has no port B to couple through")
        return 1

    planted = []
    if args.instance:
        stuck = STUCK.format(conditions=conditions("planted", args.instance), address=args.address, bit=args.bit)
        patched = patched.replace("endmodule", stuck + "endmodule")
        planted.append(f"cell {args.address} bit {args.bit} stuck at 1 where the path holds "
                       f"{' and '.join(args.instance)}")

    # The coupling's flag and counters go ahead of the first always block,
    # since the writes use them.
    if args.couple_instance:
        port_test = {"A": "port == 0", "B": "port == 1", "any": "1'b1"}[args.couple_port]
        coupling = COUPLING.format(conditions=conditions("planted_coupling", args.couple_instance),
                                   ports=args.couple_port, bit=args.couple_bit, aggressor=args.aggressor,
                                   victim=args.victim, port_test=port_test)
        for port, prefix, memory in ports:
            coupling += VICTIM_READS.format(port=port, prefix=prefix, memory=memory, victim=args.victim,
                                            bit=args.couple_bit)
        first_always = patched.find("always @(")
        patched = patched[:first_always] + coupling.lstrip("\n") + "\n" + patched[first_always:]
        planted.append(f"word {args.aggressor} coupled into word {args.victim} bit {args.couple_bit} through port "
                       f"{args.couple_port} where the path holds {' and '.join(args.couple_instance)}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(patched)
    print(f"{args.output}: {'; '.join(planted)}, in {writes} write ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
