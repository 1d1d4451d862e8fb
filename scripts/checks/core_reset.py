#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_right
from collections import Counter, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import VERILOG_TOKEN, Cell, liberty_groups, read_verilog  # noqa: E402

# The core flops whose values the AXI side takes in an answer. Each takes
# the core reset synchronously from the answer reset register alone. A stem
# with bits needs a flop for every bit of its RTL range.
ANSWER_FLOPS = [
    ("u_core_access.acknowledge", None, "tells the AXI side that the answer is there"),
    ("u_core_access.error", None, "chooses SLVERR or OKAY for the answer"),
    ("u_core_access.apply_refused", None, "refusal of an apply, carried by the answer"),
    ("u_core_access.response", (95, 0), "read data of the answer"),
    ("u_core_access.sum_register", (87, 0), "ADD result, loaded into the response"),
    ("u_core_access.saturated_register", None, "ADD saturation, loaded into the response"),
    ("u_status_collector.core_status", (15, 1), "STATUS bits read by the AXI side"),
    ("u_status_collector.window", (36, 0), "event window read by the AXI side"),
    ("u_calibration.correction_valid", None, "validity of the corrections in a CORRECTION read"),
    ("u_calibration.u_extractor.correction", (127, 0), "corrections in a CORRECTION read"),
    ("u_calibration.u_buffer.g_macro[0].host_word", (47, 0), "capture word of macro A in a CAPTURE_DATA read"),
    ("u_calibration.u_buffer.g_macro[1].host_word", (47, 0), "capture word of macro B in a CAPTURE_DATA read"),
]
ANSWER_REGISTER = "u_clock_control.answer_rst_n"
CORE_MUX = "u_clock_control.u_core_mux."
SYNCHRONIZER_OUTPUT = "u_clock_control.u_core_reset.rst_out_n"

# Flops whose outputs assert asynchronously with rst_n. None of them may
# reach the data input of an answer flop through logic.
RESET_SOURCES = [
    (r"u_clock_control\.u_core_reset\..*", "core reset synchronizer"),
    (r"[^/]+/u_reset_sync\..*", "a partition's synchronizer of the core reset"),
]
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
VERILOG_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
SUFFIX = r"(\$.*)?"


def flop_name(stem, bits=None):
    """Instance names of a flop: the RTL name, a bit index for a vector and
    whatever suffix synthesis appends after a dollar sign."""
    index = r"\[(\d+)\]" if bits else ""
    return re.compile(re.escape(stem) + index + SUFFIX)


# LIBRARY
def active_level(expression):
    """The level of a pin that sets a clear or preset, from expressions such
    as RESET_B' or !SET_B."""
    text = expression.replace(" ", "")
    inverted = False
    while True:
        if text.startswith("(") and text.endswith(")"):
            text = text[1:-1]
        elif text.startswith("!"):
            inverted = not inverted
            text = text[1:]
        elif text.endswith("'"):
            inverted = not inverted
            text = text[:-1]
        else:
            break
    if not IDENTIFIER.fullmatch(text):
        return None, None
    return text, 0 if inverted else 1


def read_cells(paths):
    cells = {}
    for path in paths:
        for name, group in liberty_groups(path):
            if name in cells:
                continue
            cell = Cell(name, group)
            cell.clock = []
            cell.data = None
            cell.asynchronous = []
            cell.state_outputs = set()
            cell.tie = None
            storage = {}
            test_storage = None
            gate_clock = None
            is_macro = False
            for kind, arguments, body in group["groups"]:
                if kind in ("ff", "latch"):
                    storage = dict(body["attributes"], variables=arguments, kind=kind)
                elif kind == "test_cell":
                    for inner, _, inner_body in body["groups"]:
                        if inner == "ff":
                            test_storage = inner_body["attributes"]
                elif kind == "pin" and body["attributes"].get("clock_gate_clock_pin") == "true":
                    gate_clock = arguments[0]
                elif kind == "memory":
                    is_macro = True

            if cell.is_clock_gate:
                cell.kind = "clock gate"
                cell.clock = [gate_clock] if gate_clock else []
            elif is_macro:
                cell.kind = "macro"
                cell.clock = cell.clock_pins
            elif storage:
                cell.kind = "flop" if storage["kind"] == "ff" else "latch"
                cell.clock = IDENTIFIER.findall(storage.get("clocked_on", storage.get("enable", "")))
                # A scan flop's functional data input is the next state of its
                # test_cell, with the scan enable low.
                source = (test_storage or storage).get("next_state", storage.get("data_in"))
                if source is not None:
                    pins = set(IDENTIFIER.findall(source)) - set(storage["variables"])
                    if pins and pins <= set(cell.inputs):
                        cell.data = sorted(pins)
                for key in ("clear", "preset"):
                    if key in storage:
                        cell.asynchronous.append(active_level(storage[key]))
                cell.state_outputs = {pin for pin in cell.outputs
                                      if cell.functions.get(pin) == storage["variables"][0]}
            elif not cell.inputs and len(cell.outputs) == 1 and cell.functions.get(cell.outputs[0]) in ("0", "1"):
                cell.kind = "tie"
                cell.tie = int(cell.functions[cell.outputs[0]])
            elif cell.outputs and all(pin in cell.functions for pin in cell.outputs):
                cell.kind = "logic"
            elif not cell.outputs:
                cell.kind = "physical"
            else:
                cell.kind = None
            cell.is_mux = cell.kind == "logic" and set(cell.inputs) == {"A0", "A1", "S"} and len(cell.outputs) == 1
            cells[name] = cell
    return cells


# NETLIST TEXT
class Tokens:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        self.line_starts = [0] + [match.end() for match in re.finditer("\n", text)]
        self.items = []
        self.problems = []
        position = 0
        for match in VERILOG_TOKEN.finditer(text):
            self.gap(text, position, match.start())
            position = match.end()
            if not match.group().startswith(("//", "/*")):
                self.items.append((match.group(), match.start()))
        self.gap(text, position, len(text))

    def gap(self, text, start, end):
        if text[start:end].strip():
            self.problem(start, f"cannot read {text[start:end].strip()[:40]!r}")

    def problem(self, offset, message):
        self.problems.append(f"{self.path}:{bisect_right(self.line_starts, offset)}: {message}")


def unread_statements(path):
    """Problems in a netlist that read_verilog would pass over: text that is
    no token, statements of other kinds, positional connections, and whole
    vectors and wide constants, which read_verilog takes as one bit."""
    tokens = Tokens(path)
    items = tokens.items
    index = 0
    vectors = set()
    inside = False

    def text(at):
        return items[at][0] if at < len(items) else ""

    def statement_end(at):
        while at < len(items) and items[at][0] != ";":
            at += 1
        return at

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def is_name(token):
        return token.startswith("\\") or bool(VERILOG_NAME.fullmatch(token))

    def expression_problems(start, end):
        for at in range(start, end):
            token = text(at)
            if is_name(token) and name(token) in vectors and text(at - 1) != "." and text(at + 1) != "[":
                tokens.problem(items[at][1], f"vector {name(token)} used whole")
            elif "'" in token and not token.startswith("1'"):
                tokens.problem(items[at][1], f"constant {token} wider than one bit")

    while index < len(items):
        token, offset = items[index]
        if not inside:
            if token != "module":
                tokens.problem(offset, f"{token!r} outside a module")
                index = statement_end(index) + 1
                continue
            inside = True
            vectors = set()
            index = statement_end(index) + 1
        elif token == "endmodule":
            inside = False
            index += 1
        elif token in ("input", "output", "inout", "wire", "supply0", "supply1"):
            end = statement_end(index)
            at = index + 1
            if text(at) == "[":
                bounds = [text(at + 1), text(at + 2), text(at + 3), text(at + 4)]
                if not (bounds[0].isdigit() and bounds[1] == ":" and bounds[2].isdigit() and bounds[3] == "]"):
                    tokens.problem(offset, f"cannot read the range of a {token} declaration")
                at += 5
                vectors.update(name(text(position)) for position in range(at, end) if text(position) != ",")
            if any(not is_name(text(position)) and text(position) != "," for position in range(at, end)):
                tokens.problem(offset, f"cannot read a {token} declaration")
            index = end + 1
        elif token == "assign":
            end = statement_end(index)
            if "=" not in [text(position) for position in range(index, end)]:
                tokens.problem(offset, "cannot read an assign")
            expression_problems(index + 1, end)
            index = end + 1
        elif is_name(token) and is_name(text(index + 1)) and text(index + 2) == "(":
            at = index + 3
            while text(at) not in (")", ""):
                if text(at) != "." or not is_name(text(at + 1)) or text(at + 2) != "(":
                    tokens.problem(items[at][1] if at < len(items) else offset, "cannot read a connection")
                    break
                depth = 1
                start = at + 3
                at = start
                while depth and at < len(items):
                    depth += {"(": 1, ")": -1}.get(text(at), 0)
                    at += 1
                expression_problems(start, at - 1)
                if text(at) == ",":
                    at += 1
            if text(at + 1) != ";":
                tokens.problem(offset, f"cannot read instance {name(text(index + 1))}")
            index = statement_end(index) + 1
        else:
            tokens.problem(offset, f"cannot read a statement starting {token!r}")
            index = statement_end(index) + 1
    if inside:
        tokens.problem(items[-1][1], "module without endmodule")
    return tokens.problems


# NETS OF ONE MODULE
def port_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Level:
    def __init__(self, module, modules, cells, problems):
        self.module = module
        self.alias = dict(module.assigns)
        self.inputs = set()
        for port, (direction, width) in module.directions.items():
            if direction == "input":
                self.inputs.update(port_bits(port, width))
        self.pins = {}
        self.driver = {}
        for instance in module.instances:
            pins = self.pins.setdefault(instance.name, {})
            if instance.master in modules:
                directions = modules[instance.master].directions
            elif instance.master in cells:
                cell = cells[instance.master]
                directions = {pin: ("input", None) for pin in cell.inputs}
                directions.update({pin: ("output", None) for pin in cell.outputs})
            else:
                problems.append(f"{module.name}: no Liberty cell or module {instance.master} ({instance.name})")
                continue
            for pin, nets in instance.connections.items():
                if pin not in directions:
                    problems.append(f"{module.name}: {instance.master} {instance.name} has no pin {pin}")
                    continue
                direction, width = directions[pin]
                if direction not in ("input", "output"):
                    problems.append(f"{module.name}: {instance.name}/{pin} is an {direction}")
                    continue
                if instance.master in modules:
                    names = port_bits(pin, width)
                elif len(nets) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
                if nets and len(nets) != len(names):
                    problems.append(f"{module.name}: {instance.name}/{pin} has {len(names)} bits and"
                                    f" {len(nets)} nets")
                    continue
                for bit, net in zip(names, nets):
                    net = self.net(net)
                    pins[bit] = net
                    if direction == "output":
                        if net in self.driver or net in self.inputs:
                            problems.append(f"{module.name}: net {net} has more than one driver")
                        self.driver[net] = (instance, bit)

    def net(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# THE HIERARCHY
class Design:
    def __init__(self, top, modules, cells):
        self.cells = cells
        self.modules = modules
        self.problems = []
        self.levels = {}
        self.parent = {}
        self.by_module = {}
        pending = [((), modules[top])]
        while pending:
            path, module = pending.pop()
            if len(path) > 8:
                self.problems.append(f"hierarchy deeper than 8 levels at {'/'.join(path)}")
                continue
            if module.name not in self.by_module:
                self.by_module[module.name] = Level(module, modules, cells, self.problems)
            level = self.by_module[module.name]
            self.levels[path] = level
            for instance in module.instances:
                if instance.master in modules:
                    child = path + (instance.name,)
                    self.parent[child] = (path, instance.name)
                    pending.append((child, modules[instance.master]))

    def flops(self):
        """(hierarchical name, path, instance, cell) of every instance with a
        clock, macros and clock gates included."""
        for path, level in self.levels.items():
            for instance in level.module.instances:
                cell = self.cells.get(instance.master)
                if cell is not None and cell.kind in ("flop", "latch", "clock gate", "macro"):
                    yield "/".join(path + (instance.name,)), path, instance, cell

    def driver(self, path, net):
        """('port', name), ('constant', value), ('cell', instance, pin) or
        ('problem', reason), after moving across module boundaries."""
        seen = set()
        while (path, net) not in seen:
            seen.add((path, net))
            level = self.levels[path]
            if net is None:
                return ("problem", "unconnected pin")
            if net.startswith("const:"):
                return ("constant", net[6:])
            if net in level.inputs:
                if not path:
                    return ("port", net)
                parent, name = self.parent[path]
                upper = self.levels[parent].pins[name].get(net)
                if upper is None:
                    return ("problem", f"input {'/'.join(path)}/{net} is unconnected")
                path, net = parent, upper
                continue
            if net not in level.driver:
                return ("problem", f"net {'/'.join(path + (net,))} has no driver")
            instance, pin = level.driver[net]
            if instance.master in self.modules:
                path = path + (instance.name,)
                net = self.levels[path].net(pin)
                continue
            return ("cell", path, instance, pin)
        return ("problem", f"a loop of assigns and ports at {net}")

    def pin_net(self, path, instance, pin):
        return self.levels[path].pins[instance.name].get(pin)


def hierarchical(path, instance):
    return "/".join(path + (instance.name,))


# TRACES
def constant_value(design, path, net):
    """The constant on a net through buffers and inverters, or a reason."""
    inverted = 0
    for _ in range(64):
        found = design.driver(path, net)
        if found[0] == "constant":
            literal = re.fullmatch(r"1'[bBhHdD]([01])", found[1])
            return (int(literal.group(1)) ^ inverted, None) if literal else (None, f"constant {found[1]}")
        if found[0] == "port":
            return None, f"port {found[1]}"
        if found[0] == "problem":
            return None, found[1]
        _, path, instance, _ = found
        cell = design.cells[instance.master]
        if cell.kind == "tie":
            return cell.tie ^ inverted, None
        kind = cell.single_input_function()
        if kind is None:
            return None, f"{cell.name} {hierarchical(path, instance)}"
        inverted ^= kind == "inverter"
        net = design.pin_net(path, instance, cell.inputs[0])
    return None, "more than 64 buffers"


def asynchronous_problems(design, path, instance, cell):
    problems = []
    for pin, active in cell.asynchronous:
        if pin is None:
            problems.append(f"{cell.name} has a clear or preset that cannot be read")
            continue
        value, reason = constant_value(design, path, design.pin_net(path, instance, pin))
        if value is None:
            problems.append(f"asynchronous {pin} is driven from {reason}")
        elif value == active:
            problems.append(f"asynchronous {pin} is tied active")
    return problems


def trace_clock(design, net, test_mode):
    """The port that clocks a top-level net, with the cells passed, or a
    reason. Buffers, inverters and the core clock mux with test_mode at 0
    may lie on the way."""
    passed = []
    inverted = 0
    path = ()
    for _ in range(256):
        found = design.driver(path, net)
        if found[0] == "port":
            return found[1], passed, inverted, None
        if found[0] != "cell":
            return None, passed, inverted, found[1] if found[0] == "problem" else f"constant {found[1]}"
        _, path, instance, _ = found
        name = hierarchical(path, instance)
        cell = design.cells[instance.master]
        if cell.kind == "clock gate":
            return None, passed, inverted, f"clock gate {name}"
        kind = cell.single_input_function()
        if kind is not None:
            inverted ^= kind == "inverter"
            net = design.pin_net(path, instance, cell.inputs[0])
            continue
        if cell.is_mux:
            if not name.startswith(CORE_MUX):
                return None, passed, inverted, f"clock mux {name}, not {CORE_MUX}*"
            select, reason = select_value(design, path, design.pin_net(path, instance, "S"), test_mode)
            if select is None:
                return None, passed, inverted, f"select of {name} is not {test_mode} ({reason})"
            passed.append(f"{name} A{select}")
            net = design.pin_net(path, instance, f"A{select}")
            continue
        return None, passed, inverted, f"{cell.name} {name}"
    return None, passed, inverted, "more than 256 cells"


def select_value(design, path, net, test_mode):
    inverted = 0
    for _ in range(64):
        found = design.driver(path, net)
        if found[0] == "port":
            if found[1] != test_mode:
                return None, f"port {found[1]}"
            return inverted, None
        if found[0] != "cell":
            return None, found[1]
        _, path, instance, _ = found
        cell = design.cells[instance.master]
        kind = cell.single_input_function()
        if kind is None:
            return None, f"{cell.name} {hierarchical(path, instance)}"
        inverted ^= kind == "inverter"
        net = design.pin_net(path, instance, cell.inputs[0])
    return None, "more than 64 buffers"


def trace_buffers(design, net):
    """The flop output that a top-level net carries through buffers only,
    with the buffers passed, or a reason."""
    path = ()
    passed = 0
    for _ in range(256):
        found = design.driver(path, net)
        if found[0] != "cell":
            return None, None, passed, found[1] if found[0] == "problem" else f"{found[0]} {found[1]}"
        _, path, instance, pin = found
        cell = design.cells[instance.master]
        if cell.kind == "flop":
            return hierarchical(path, instance), pin in cell.state_outputs, passed, None
        if cell.single_input_function() != "buffer":
            return None, None, passed, f"{cell.name} {hierarchical(path, instance)}"
        passed += 1
        net = design.pin_net(path, instance, cell.inputs[0])
    return None, None, passed, "more than 256 buffers"


# DATA CONE
def data_cone(design, path, instance, cell):
    """The sources of the combinational fan-in of a flop's functional data
    pins: outputs of flops, latches, clock gates and macros and the top's
    ports. Also returns the problems met and the way back to each source."""
    parent = {}
    queue = deque()
    problems = []
    for pin in cell.data:
        node = (path, design.pin_net(path, instance, pin))
        if node[1] is None:
            problems.append(f"data pin {pin} is unconnected")
        elif node not in parent:
            parent[node] = (None, f"{pin} of {hierarchical(path, instance)}")
            queue.append(node)
    sources = {}
    while queue:
        node = queue.popleft()
        found = design.driver(*node)
        if found[0] == "constant":
            continue
        if found[0] == "port":
            sources.setdefault(f"port {found[1]}", (node, "top ports"))
            continue
        if found[0] == "problem":
            problems.append(found[1])
            continue
        _, where, driver, pin = found
        driver_cell = design.cells[driver.master]
        name = hierarchical(where, driver)
        if driver_cell.kind in ("flop", "latch", "clock gate", "macro"):
            place = "partition" if where else "top"
            sources.setdefault(f"{name}/{pin}", (node, f"{place} {driver_cell.kind} outputs"))
            continue
        if driver_cell.kind == "tie":
            continue
        if driver_cell.kind != "logic":
            problems.append(f"{driver_cell.name} {name} cannot be classified")
            continue
        for input_pin in driver_cell.inputs:
            net = design.pin_net(where, driver, input_pin)
            if net is None:
                problems.append(f"{name}/{input_pin} is unconnected")
                continue
            step = (where, net)
            if step not in parent:
                parent[step] = (node, f"{driver_cell.name} {name} {input_pin}->{pin}")
                queue.append(step)
    return sources, problems, parent


def way_from(parent, node):
    steps = []
    while node is not None:
        previous, description = parent[node]
        steps.append(f"{'/'.join(node[0] + (node[1],))} -> {description}")
        node = previous
    return steps


def main():
    parser = argparse.ArgumentParser(
        description="Core reset of the flops whose values the AXI side takes in an answer.")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--paths", type=int, default=3, help="ways to a reset source printed in full")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # INPUTS
    for path in args.liberty + args.netlists:
        if not Path(path).is_file():
            print(f"FAIL: {path} is missing")
            return 1
    problems = []
    for path in args.netlists:
        problems += unread_statements(path)
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print(f"FAIL: {len(problems)} places in the netlists cannot be read")
        return 1
    cells = read_cells(args.liberty)
    modules = read_verilog(args.netlists)
    if args.top not in modules:
        print(f"FAIL: no module {args.top} in {' '.join(args.netlists)}")
        return 1
    design = Design(args.top, modules, cells)
    top = design.levels[()]
    for port in (args.core_clock, args.reset, args.test_mode):
        if port not in top.inputs:
            design.problems.append(f"{args.top} has no input {port}")
    instances = Counter(level.module.name for level in design.levels.values())
    print("modules: " + ", ".join(f"{name} x{count}" for name, count in instances.items()))
    for problem in design.problems:
        print(f"FAIL: {problem}")
    if design.problems:
        print(f"FAIL: {len(design.problems)} cells, pins or ports cannot be read")
        return 1

    failures = Counter()

    def fail(subject, reason, group):
        print(f"FAIL: {subject}: {reason}")
        failures[group] += 1

    flops = list(design.flops())
    for name, path, instance, cell in flops:
        if cell.kind in ("flop", "latch") and cell.data is None:
            fail(name, f"{cell.name} has no functional data input in its Liberty", "unread cells")

    # ANSWER RESET REGISTER
    register_name = flop_name(ANSWER_REGISTER)
    registers = [(name, path, instance, cell) for name, path, instance, cell in flops
                 if not path and register_name.fullmatch(name)]
    register_outputs = set()
    if len(registers) != 1:
        fail(ANSWER_REGISTER, f"{len(registers)} flops match, exactly one must"
             + (f" ({', '.join(name for name, *_ in registers)})" if registers else ""), "answer reset register")
    for name, path, instance, cell in registers:
        register_outputs |= {f"{name}/{pin}" for pin in cell.outputs}
        print(f"answer reset register: {name} ({cell.name})")
        if cell.kind != "flop":
            fail(name, f"is a {cell.kind}, not a flop", "answer reset register")
            continue
        for problem in asynchronous_problems(design, path, instance, cell):
            fail(name, problem, "answer reset register")

        for pin in cell.clock:
            port, passed, inverted, reason = trace_clock(design, design.pin_net(path, instance, pin), args.test_mode)
            print(f"  {pin}: {port or 'no port'} through {', '.join(passed) or 'no mux'}"
                  f"{', inverted' if inverted else ''}")
            if reason:
                fail(name, f"clock {pin} stops at {reason}", "answer reset register")
            elif port != args.core_clock:
                fail(name, f"clock {pin} comes from port {port}, not {args.core_clock}", "answer reset register")
            elif not passed:
                fail(name, f"clock {pin} does not pass the core clock mux", "answer reset register")
            elif inverted:
                fail(name, f"clock {pin} arrives inverted", "answer reset register")

        synchronizer_name = flop_name(SYNCHRONIZER_OUTPUT)
        synchronizer_outputs = [other for other, other_path, *_ in flops
                                if not other_path and synchronizer_name.fullmatch(other)]
        for pin in cell.data or []:
            source, true_output, buffers, reason = trace_buffers(design, design.pin_net(path, instance, pin))
            print(f"  {pin}: {source or 'no flop'} through {buffers} buffers")
            if reason:
                fail(name, f"data {pin} is driven by {reason}, not through buffers alone", "answer reset register")
            elif len(synchronizer_outputs) != 1 or source != synchronizer_outputs[0]:
                fail(name, f"data {pin} comes from {source}, not {SYNCHRONIZER_OUTPUT}", "answer reset register")
            elif not true_output:
                fail(name, f"data {pin} comes from an inverted output of {source}", "answer reset register")

    # RESET SOURCES
    print("reset sources that no answer flop may see in its data cone:")
    sources_forbidden = []
    for pattern, reason in RESET_SOURCES:
        expression = re.compile(pattern)
        count = sum(1 for name, *_ in flops if expression.fullmatch(name))
        print(f"  {pattern:<42} {count:>4} flops  {reason}")
        if not count:
            fail(pattern, "matches no flop", "reset sources")
        sources_forbidden.append(expression)
    print(f"  port {args.reset}")

    def forbidden(source):
        if source == f"port {args.reset}":
            return True
        return any(expression.fullmatch(source.rsplit("/", 1)[0]) for expression in sources_forbidden)

    # ANSWER FLOPS
    rows = []
    cone_sources = {}
    printed = 0
    failing = set()
    total = 0
    for stem, bits, reason in ANSWER_FLOPS:
        expression = flop_name(stem, bits)
        matches = [(name, path, instance, cell) for name, path, instance, cell in flops
                   if not path and expression.fullmatch(name)]
        expected = abs(bits[0] - bits[1]) + 1 if bits else 1
        indices = Counter(int(expression.fullmatch(name).group(1)) for name, *_ in matches) if bits else Counter()
        if not matches:
            fail(stem, "no flop matches", "answer flops")
        if bits:
            low, high = min(bits), max(bits)
            missing = [bit for bit in range(low, high + 1) if bit not in indices]
            extra = sorted(bit for bit in indices if not low <= bit <= high or indices[bit] > 1)
            if matches and missing:
                fail(stem, f"no flop for bits {compress(missing)}", "answer flops")
            if extra:
                fail(stem, f"bits outside {high}:{low} or found twice: {compress(extra)}", "answer flops")
        elif len(matches) > 1:
            fail(stem, f"{len(matches)} flops match", "answer flops")

        pattern_failing = 0
        for name, path, instance, cell in matches:
            total += 1
            reasons = []
            held = []
            if cell.kind != "flop":
                reasons.append(f"is a {cell.kind}, not a flop")
            else:
                reasons += asynchronous_problems(design, path, instance, cell)
            if cell.data is not None:
                sources, problems, parent = data_cone(design, path, instance, cell)
                reasons += [f"data cone: {problem}" for problem in problems]
                held = sorted(source for source in sources if forbidden(source))
                if held:
                    reasons.append(f"data cone holds {', '.join(held)}")
                if not register_outputs & set(sources):
                    reasons.append(f"data cone does not hold {ANSWER_REGISTER}")
                cone_sources.update(sources.items())
            for text in reasons:
                fail(name, text, "answer flops")
            if held and printed < args.paths:
                printed += 1
                for step in way_from(parent, sources[held[0]][0]):
                    print(f"    {step}")
            if reasons:
                failing.add(name)
                pattern_failing += 1
        rows.append((stem, bits, len(matches), expected, pattern_failing, reason))

    print("answer flops:")
    print(f"  {'pattern':<50} {'RTL bits':>8} {'flops':>5} {'failing':>7}  reason")
    for stem, bits, count, expected, pattern_failing, reason in rows:
        label = f"{stem}[{bits[0]}:{bits[1]}]" if bits else stem
        print(f"  {label:<50} {expected:>8} {count:>5} {pattern_failing:>7}  {reason}")

    kinds = Counter(kind for _, kind in cone_sources.values())
    print("sources of the data cones, each counted once:")
    for kind, count in sorted(kinds.items()):
        print(f"  {count:>6}  {kind}")

    # VERDICT
    if failures:
        groups = ", ".join(f"{group} {count}" for group, count in sorted(failures.items()))
        count = sum(failures.values())
        print(f"FAIL: {count} failure{'s' if count > 1 else ''} ({groups});"
              f" {len(failing)} of {total} answer flops fail")
        return 1
    register = registers[0][0]
    print(f"PASS: {total} answer flops in {len(ANSWER_FLOPS)} patterns take the core reset from {register} alone,"
          f" which is clocked from {args.core_clock} without a clock gate and loads {SYNCHRONIZER_OUTPUT}")
    return 0


def compress(numbers):
    """Ranges of a sorted list of numbers, as 0-3,7."""
    ranges = []
    for number in sorted(set(numbers)):
        if ranges and ranges[-1][1] == number - 1:
            ranges[-1][1] = number
        else:
            ranges.append([number, number])
    return ",".join(f"{low}-{high}" if high > low else f"{low}" for low, high in ranges)


if __name__ == "__main__":
    sys.exit(main())
