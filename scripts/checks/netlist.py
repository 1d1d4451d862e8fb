import re
from pathlib import Path

# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    """Yields (cell name, cell group) for every cell of a Liberty file, each
    group a dict of attributes plus a list of (kind, name, subgroup)."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            if token == ";":
                position += 1
                continue
            name = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                node["attributes"][name] = value
                continue
            if position < len(tokens) and tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append((name, arguments, group()))
                continue
        return node

    root = group()
    for kind, arguments, library in root["groups"]:
        if kind != "library":
            continue
        for cell_kind, cell_arguments, cell in library["groups"]:
            if cell_kind == "cell":
                yield cell_arguments[0], cell


class Cell:
    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clock_pins = []
        self.functions = {}
        kinds = {kind for kind, _, _ in group["groups"]}
        self.is_flop = bool(kinds & {"ff", "ff_bank"})
        self.is_latch = bool(kinds & {"latch", "latch_bank"})
        self.is_clock_gate = "clock_gating_integrated_cell" in group["attributes"]
        for kind, arguments, pin in group["groups"]:
            if kind == "bus":
                pins = [(arguments[0], pin)]
            elif kind == "pin":
                pins = [(name, pin) for name in arguments]
            else:
                continue
            for name, body in pins:
                direction = body["attributes"].get("direction")
                if direction == "input":
                    self.inputs.append(name)
                elif direction == "output":
                    self.outputs.append(name)
                if body["attributes"].get("clock") == "true":
                    self.clock_pins.append(name)
                if "function" in body["attributes"]:
                    self.functions[name] = body["attributes"]["function"].replace(" ", "")

    def single_input_function(self):
        """'buffer' or 'inverter' for a cell that only passes or inverts its
        one input, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.is_flop or self.is_latch:
            return None
        source = self.inputs[0]
        function = self.functions.get(self.outputs[0], "")
        if function in (source, f"({source})"):
            return "buffer"
        if function in (f"!{source}", f"{source}'", f"(!{source})", f"({source}')", f"!({source})"):
            return "inverter"
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        for name, group in liberty_groups(path):
            cells.setdefault(name, Cell(name, group))
    return cells


# VERILOG NETLIST
VERILOG_TOKEN = re.compile(
    r"\\\S+|//[^\n]*|/\*.*?\*/|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][A-Za-z0-9_$]*|[(){}\[\].,;:=#]",
    re.S)


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections   # pin -> list of net names, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.instances = []
        self.assigns = []


def _name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def read_verilog(paths):
    """Reads structural netlists as written by the layout tools: instances
    with named connections, port and wire declarations and plain assigns."""
    modules = {}
    for path in paths:
        tokens = [token for token in VERILOG_TOKEN.findall(Path(path).read_text())
                  if not token.startswith("//") and not token.startswith("/*")]
        position = 0
        module = None

        def expression():
            """Reads one net expression and returns its bits, most
            significant first."""
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    bits.extend(expression())
                position += 1
                return bits
            if "'" in token:
                position += 1
                return [f"const:{token}"]
            position += 1
            name = _name(token)
            if position < len(tokens) and tokens[position] == "[":
                index = []
                position += 1
                while tokens[position] != "]":
                    index.append(tokens[position])
                    position += 1
                position += 1
                if ":" in index:
                    high, low = int(index[0]), int(index[2])
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                return [f"{name}[{index[0]}]"]
            return [name]

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(_name(tokens[position + 1]))
                modules[module.name] = module
                position += 2
                if tokens[position] == "(":
                    while tokens[position] != ")":
                        if tokens[position] not in "(,":
                            module.ports.append(_name(tokens[position]))
                        position += 1
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                module = None
                position += 1
            elif token in ("input", "output", "inout", "wire", "supply0", "supply1"):
                position += 1
                width = None
                if tokens[position] == "[":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    width = (high, low)
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = _name(tokens[position])
                        if token in ("input", "output", "inout"):
                            module.directions[name] = (token, width)
                    position += 1
                position += 1
            elif token == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                module.assigns.extend(zip(left, right))
                position += 1
            elif module is not None and position + 2 < len(tokens) and tokens[position + 2] == "(":
                master = _name(token)
                name = _name(tokens[position + 1])
                position += 2
                connections = {}
                position += 1
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = _name(tokens[position + 1])
                        position += 3
                        if tokens[position] == ")":
                            connections[pin] = []
                        else:
                            connections[pin] = expression()
                        position += 1
                    else:
                        position += 1
                position += 2
                module.instances.append(Instance(master, name, connections))
            else:
                position += 1
    return modules
