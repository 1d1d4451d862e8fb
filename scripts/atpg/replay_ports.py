import argparse
import re
import sys


def fail(message):
    print(f"REPLAY FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def module_ports(path, module):
    """The module's ports as {bit name: direction}, in declaration order."""
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        fail(f"{path} has no module {module}")
    end = text.find("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                             text[start.end():end], re.M):
        direction, bus, left, right = match.group(1), match.group(2), match.group(3), match.group(4)
        for name in (word.strip() for word in match.group(5).split(",")):
            if bus:
                low, high = sorted((int(left), int(right)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        fail(f"{path}: module {module} declares no ports")
    return ports


def pattern_header(path):
    header = {"chains": [], "pi": None, "po": None, "level": None}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "pattern":
                break
            if words[0] == "patterns":
                if words[1:] != ["1"]:
                    fail(f"{path}:{number}: format {' '.join(words[1:])} is not 1")
            elif words[0] == "level":
                header["level"] = words[1]
            elif words[0] == "chain" and len(words) == 5:
                header["chains"].append((int(words[1]), words[2], words[3], int(words[4])))
            elif words[0] in ("pi", "po"):
                count = int(words[1])
                if len(words) != count + 2:
                    fail(f"{path}:{number}: {words[0]} lists {len(words) - 2} names, not {count}")
                header[words[0]] = words[2:]
            elif words[0] not in ("period_ns", "chains"):
                fail(f"{path}:{number}: unread header line: {line.strip()}")
    for key in ("level", "pi", "po"):
        if header[key] is None:
            fail(f"{path}: no {key} record before the first pattern")
    if not header["chains"]:
        fail(f"{path}: no chain records")
    return header


def model_constants(path):
    constants = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "const":
                constants[words[2]] = words[3]
    return constants


def signal(name):
    """A port bit as an expression of the bench."""
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)(\[\d+\])?", name)
    if not match:
        fail(f"port name {name} cannot be wired")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1")
    parser.add_argument("--model", help="test model whose const records must agree with --hold")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    ports = module_ports(arguments.netlist, arguments.module)
    header = pattern_header(arguments.patterns)
    hold = {}
    for item in arguments.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {item} is not PORT=0 or PORT=1")
        hold[name] = value
    if arguments.model:
        for name, value in model_constants(arguments.model).items():
            if hold.get(name, value) != value:
                fail(f"the model holds {name} at {value}, the bench at {hold[name]}")
            hold[name] = value

    # PORT CHECKS
    inputs = [name for name, direction in ports.items() if direction == "input"]
    outputs = [name for name, direction in ports.items() if direction == "output"]
    if any(direction == "inout" for direction in ports.values()):
        fail(f"{arguments.module} has inout ports, which the bench does not drive")
    for name in header["pi"]:
        if name not in inputs:
            fail(f"pi {name} is not an input of {arguments.module}")
        if name in hold or name == arguments.clock:
            fail(f"pi {name} is also a held port or the clock")
    for name in header["po"]:
        if name not in outputs:
            fail(f"po {name} is not an output of {arguments.module}")
    for name in list(hold) + [arguments.clock]:
        if name not in inputs:
            fail(f"held port {name} is not an input of {arguments.module}")
    if "scan_en" not in header["pi"]:
        fail("scan_en is not a pi of the pattern file")
    for number, scan_in, scan_out, length in header["chains"]:
        if scan_in not in header["pi"] or ports.get(scan_out) != "output":
            fail(f"chain {number}: {scan_in} must be a pi and {scan_out} an output")
    low = [name for name in inputs if name not in header["pi"] and name not in hold and name != arguments.clock]

    # BENCH TEXT
    buses = {}
    for name, direction in ports.items():
        base, _, bit = name.partition("[")
        width = int(bit[:-1]) + 1 if bit else 0
        buses[base] = max(buses.get(base, 0), width)
    lines = [f'localparam string LEVEL = "{header["level"]}";',
             f"localparam int CHAINS = {len(header['chains'])};",
             f"localparam int PIS = {len(header['pi'])};",
             f"localparam int POS = {len(header['po'])};",
             f"localparam int SCAN_ENABLE = {header['pi'].index('scan_en')};", ""]
    for base, width in buses.items():
        lines.append(f"logic {f'[{width - 1}:0] ' if width else ''}{base};")
    lines.append("")
    connections = ",\n  ".join(f".{base}({base})" for base in buses)
    lines.append(f"{arguments.module} dut (\n  {connections});\n")

    def quoted(names):
        return "'{" + ", ".join(f'"{name}"' for name in names) + "}"

    lines.append(f"string pi_names [PIS] = {quoted(header['pi'])};")
    lines.append(f"string po_names [POS] = {quoted(header['po'])};")
    lines.append(f"int chain_numbers [CHAINS] = '{{{', '.join(str(chain[0]) for chain in header['chains'])}}};")
    lines.append(f"int chain_lengths [CHAINS] = '{{{', '.join(str(chain[3]) for chain in header['chains'])}}};")
    lines.append("")

    lines.append("// HELD INPUTS")
    lines.append(f"// Inputs low because neither the patterns nor the test conditions set them: {' '.join(low) or 'none'}")
    lines.append("task automatic hold_inputs();")
    for name in inputs:
        if name == arguments.clock:
            lines.append(f"  {signal(name)} = 1'b0;")
        elif name in hold:
            lines.append(f"  {signal(name)} = 1'b{hold[name]};")
        elif name in low:
            lines.append(f"  {signal(name)} = 1'b0;")
    lines.append("endtask\n")
    lines.append("task automatic drive_clock(input logic value);")
    lines.append(f"  {signal(arguments.clock)} = value;")
    lines.append("endtask\n")

    lines.append("task automatic drive_pi(input int index, input logic value);")
    lines.append("  case (index)")
    lines.extend(f"    {index}: {signal(name)} = value;" for index, name in enumerate(header["pi"]))
    lines.append('    default: $fatal(1, "REPLAY FAIL: no pi %0d", index);')
    lines.append("  endcase")
    lines.append("endtask\n")

    lines.append("function automatic logic read_po(input int index);")
    lines.append("  case (index)")
    lines.extend(f"    {index}: return {signal(name)};" for index, name in enumerate(header["po"]))
    lines.append("    default: return 1'bz;")
    lines.append("  endcase")
    lines.append("endfunction\n")

    lines.append("task automatic drive_scan_in(input int chain, input logic value);")
    lines.append("  case (chain)")
    lines.extend(f"    {index}: {signal(chain[1])} = value;" for index, chain in enumerate(header["chains"]))
    lines.append('    default: $fatal(1, "REPLAY FAIL: no chain %0d", chain);')
    lines.append("  endcase")
    lines.append("endtask\n")

    lines.append("function automatic logic read_scan_out(input int chain);")
    lines.append("  case (chain)")
    lines.extend(f"    {index}: return {signal(chain[2])};" for index, chain in enumerate(header["chains"]))
    lines.append("    default: return 1'bz;")
    lines.append("  endcase")
    lines.append("endfunction")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"replay ports: {arguments.module} level {header['level']}, {len(header['chains'])} chains, "
          f"{len(header['pi'])} pis, {len(header['po'])} pos, held {len(hold)}, clock {arguments.clock}, "
          f"low {len(low)}{': ' + ' '.join(low) if low else ''}")


if __name__ == "__main__":
    main()
