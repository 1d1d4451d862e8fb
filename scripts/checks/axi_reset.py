#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, deque
from fnmatch import fnmatchcase
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Cell, liberty_groups, read_verilog  # noqa: E402

# The synchronizer flops that make the design's crossings. A path from an
# AXI-reset flop may end on one of these when it sits in the clk domain.
SYNCHRONIZERS = [
    ("u_clock_control.u_core_reset.*", "rst_n released on clk, data input tied high"),
    ("u_clock_control.u_axi_reset.*", "axi_aresetn released on axi_clk"),
    ("u_mbist_controller.u_request_sync.*", "BIST run request from tck into the clk domain"),
    ("u_tap.u_done_sync.*", "BIST done from clk into the tck domain"),
    ("u_tap.u_refused_sync.*", "BIST refused from clk into the tck domain"),
]
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


# LIBRARY
def read_cells(paths):
    cells = {}
    for path in paths:
        for name, group in liberty_groups(path):
            if name in cells:
                continue
            cell = Cell(name, group)
            cell.clock = []
            cell.asynchronous = []
            cell.scan_in = set()
            cell.gate_clock = None
            cell.is_macro = False
            for kind, arguments, body in group["groups"]:
                attributes = body["attributes"]
                if kind in ("ff", "latch"):
                    cell.clock = IDENTIFIER.findall(attributes.get("clocked_on", attributes.get("enable", "")))
                    for key in ("clear", "preset"):
                        cell.asynchronous += IDENTIFIER.findall(attributes.get(key, ""))
                elif kind == "test_cell":
                    cell.scan_in = {pin for inner, pins, pin_body in body["groups"] for pin in pins
                                    if inner == "pin" and pin_body["attributes"].get("signal_type") == "test_scan_in"}
                elif kind == "pin" and attributes.get("clock_gate_clock_pin") == "true":
                    cell.gate_clock = arguments[0]
                elif kind == "memory":
                    cell.is_macro = True
            if cell.is_macro:
                cell.clock = cell.clock_pins
            elif cell.is_clock_gate:
                cell.clock = [cell.gate_clock]
            cell.is_mux = set(cell.inputs) == {"A0", "A1", "S"} and len(cell.outputs) == 1
            cells[name] = cell
    return cells


# NETS OF THE TOP
class Top:
    def __init__(self, module, modules, cells):
        self.cells = cells
        self.modules = modules
        self.alias = dict(module.assigns)
        self.inputs = set()
        for port, (direction, width) in module.directions.items():
            if direction == "input":
                self.inputs.update(bits(port, width))
        self.driver = {}
        self.sinks = {}
        self.instances = module.instances
        for instance in module.instances:
            directions = self.pin_directions(instance)
            for pin, nets in instance.connections.items():
                if pin not in directions:
                    raise SystemExit(f"error: {instance.master} {instance.name} has no pin {pin}")
                for index, net in enumerate(nets):
                    name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    net = self.net(net)
                    if directions[pin] == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.sinks.setdefault(net, []).append((instance, pin, name))

    def pin_directions(self, instance):
        if instance.master in self.modules:
            return {port: direction for port, (direction, _) in self.modules[instance.master].directions.items()}
        cell = self.cells.get(instance.master)
        if cell is None:
            raise SystemExit(f"error: no Liberty cell or module {instance.master}")
        directions = {pin: "input" for pin in cell.inputs}
        directions.update({pin: "output" for pin in cell.outputs})
        return directions

    def net(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def pin_net(self, instance, pin):
        nets = instance.connections.get(pin) or []
        return self.net(nets[0]) if nets else None


def bits(port, width):
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


# CLOCK AND RESET TRACES
def trace_clock(top, net, test_mode):
    """The input port that clocks a net with test_mode at 0, or a reason."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net is None:
            return "stop: unconnected clock pin"
        if net in top.inputs:
            return net
        if net.startswith("const:"):
            return "stop: constant"
        if net not in top.driver:
            return f"stop: undriven net {net}"
        instance, _ = top.driver[net]
        cell = top.cells.get(instance.master)
        if cell is None:
            return f"stop: output of partition {instance.name}"
        if cell.is_clock_gate:
            net = top.pin_net(instance, cell.gate_clock)
        elif cell.single_input_function():
            net = top.pin_net(instance, cell.inputs[0])
        elif cell.is_mux:
            select = select_value(top, top.pin_net(instance, "S"), test_mode)
            if select is None:
                return f"stop: clock mux {instance.name} not selected by {test_mode}"
            net = top.pin_net(instance, f"A{select}")
        else:
            return f"stop: {cell.name} {instance.name}"
    return f"stop: loop at {net}"


def select_value(top, net, test_mode):
    inverted = 0
    while net not in top.inputs:
        if net is None or net not in top.driver:
            return None
        instance, _ = top.driver[net]
        cell = top.cells.get(instance.master)
        kind = cell.single_input_function() if cell else None
        if kind is None:
            return None
        inverted ^= kind == "inverter"
        net = top.pin_net(instance, cell.inputs[0])
    return inverted if net == test_mode else None


def reset_ports(top, net, memo):
    """Input ports that reach a net through logic and through the
    asynchronous pins of flops and latches."""
    if net in memo:
        return memo[net]
    start = net
    found = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in top.inputs:
            found.add(net)
            continue
        if net not in top.driver:
            continue
        instance, _ = top.driver[net]
        cell = top.cells.get(instance.master)
        if cell is None or cell.is_clock_gate or cell.is_macro:
            continue
        pins = cell.asynchronous if cell.clock else cell.inputs
        stack.extend(top.pin_net(instance, pin) for pin in pins)
    memo[start] = found
    return found


# FAN-OUT CONE
def fan_out(top, sources, domain, core_clock, synchronizer_of, axi_side):
    """Breadth-first from the outputs of the sources through combinational
    cells. Returns the violations with their paths and a count of the other
    endpoints."""
    parent = {}
    queue = deque()
    for instance in sources:
        for pin in top.cells[instance.master].outputs:
            net = top.pin_net(instance, pin)
            if net is not None and net not in parent:
                parent[net] = (None, instance, pin)
                queue.append(net)

    violations = []
    endpoints = Counter()
    while queue:
        net = queue.popleft()
        for instance, pin, name in top.sinks.get(net, []):
            cell = top.cells.get(instance.master)
            if cell is None:
                violations.append((f"partition input {instance.name}/{name}", net))
                continue
            if cell.clock:
                if pin in cell.scan_in or scan_lockup(top, instance, cell):
                    endpoints["scan path, inert with scan_en at 0"] += 1
                elif core_clock not in domain[instance.name]:
                    kind = "clock gate" if cell.is_clock_gate else "flop, latch or macro"
                    endpoints[f"{kind} on {'/'.join(sorted(domain[instance.name])) or 'no clock'}"] += 1
                elif instance.name in axi_side:
                    kind = "clock gate" if cell.is_clock_gate else "flop"
                    endpoints[f"AXI-side {kind} on {core_clock}"] += 1
                elif synchronizer_of(instance.name):
                    endpoints[f"listed synchronizer {synchronizer_of(instance.name)}"] += 1
                else:
                    kind = "clock-gate pin" if cell.is_clock_gate else "clk-domain pin"
                    violations.append((f"{kind} {instance.name}/{name}", net))
                continue
            for output in cell.outputs:
                out = top.pin_net(instance, output)
                if out is not None and out not in parent:
                    parent[out] = (net, instance, f"{pin}->{output}")
                    queue.append(out)
    return violations, endpoints, parent


def scan_lockup(top, instance, cell):
    """A latch whose output feeds only scan inputs."""
    if not cell.is_latch:
        return False
    sinks = top.sinks.get(top.pin_net(instance, cell.outputs[0]), [])
    return bool(sinks) and all(pin in getattr(top.cells.get(other.master), "scan_in", ()) for other, pin, _ in sinks)


def clocked_flops(top, net):
    """Flops and latches whose clock pin a gated clock reaches through
    buffers and inverters."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin, _ in top.sinks.get(net, []):
            cell = top.cells.get(instance.master)
            if cell is None:
                found.add(instance.name)
            elif cell.clock and pin in cell.clock:
                found.add(instance.name)
            elif cell.single_input_function():
                stack.append(top.pin_net(instance, cell.outputs[0]))
            else:
                found.add(instance.name)
    return found


def path_to(parent, net):
    steps = []
    while net is not None:
        previous, instance, pins = parent[net]
        steps.append(f"{instance.name} ({instance.master} {pins}) -> {net}")
        net = previous
    return list(reversed(steps))


def main():
    parser = argparse.ArgumentParser(description="AXI-reset flops against the core clock domain.")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--axi-clock", default="axi_clk")
    parser.add_argument("--axi-reset", default="axi_aresetn")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--paths", type=int, default=20, help="paths printed in full")
    parser.add_argument("--axi-side", action="append", default=None,
                        help="instances of the AXI side that run on the core clock (default u_register_file.*)")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in args.liberty + args.netlists:
        if not Path(path).is_file():
            print(f"error: {path} is missing")
            return 1
    cells = read_cells(args.liberty)
    modules = read_verilog(args.netlists)
    if args.top not in modules:
        print(f"error: no module {args.top} in {' '.join(args.netlists)}")
        return 1
    top = Top(modules[args.top], modules, cells)
    for port in (args.core_clock, args.axi_clock, args.axi_reset, args.test_mode):
        if port not in top.inputs:
            print(f"error: {args.top} has no input {port}")
            return 1

    # CLOCK DOMAINS
    domain = {}
    unresolved = Counter()
    for instance in top.instances:
        cell = cells.get(instance.master)
        if cell is None or not cell.clock:
            continue
        roots = set()
        for pin in cell.clock:
            root = trace_clock(top, top.pin_net(instance, pin), args.test_mode)
            if root.startswith("stop:"):
                # A spare flop's clock pin is tied, as a constant is.
                if root != "stop: constant" and not root.startswith(("stop: sg13g2_tielo ", "stop: sg13g2_tiehi ")):
                    unresolved[root] += 1
            else:
                roots.add(root)
        domain[instance.name] = roots
    flops = {instance.name: instance for instance in top.instances
             if instance.master in cells and cells[instance.master].is_flop}

    # AXI SIDE ON THE CORE CLOCK
    # The register file runs on the core root clock and moves on AXI clock
    # edges only. Its flops, and the clock gates that clock nothing else,
    # belong to the AXI side as flops on axi_clk do.
    patterns = args.axi_side or ["u_register_file.*"]
    axi_side = {name for name in flops if any(fnmatchcase(name, pattern) for pattern in patterns)}
    for pattern in patterns:
        if not any(fnmatchcase(name, pattern) for name in flops):
            print(f"error: no flop matches the AXI-side pattern {pattern}")
            return 1
    for instance in top.instances:
        cell = cells.get(instance.master)
        if cell is None or not cell.is_clock_gate:
            continue
        members = clocked_flops(top, top.pin_net(instance, cell.outputs[0]))
        if members and all(member in axi_side for member in members):
            axi_side.add(instance.name)
    by_clock = Counter(root for name in flops for root in domain[name])
    print("flops by clock port: " + ", ".join(f"{root} {count}" for root, count in sorted(by_clock.items())))

    # AXI-RESET FLOPS
    memo = {}
    sources = []
    for name, instance in flops.items():
        if args.axi_clock not in domain[name] and name not in axi_side:
            continue
        cell = cells[instance.master]
        ports = set()
        for pin in cell.asynchronous:
            ports |= reset_ports(top, top.pin_net(instance, pin), memo)
        if args.axi_reset in ports:
            sources.append(instance)
    print(f"AXI-side flops on {args.core_clock}: {sum(1 for name in axi_side if name in flops)}")
    print(f"flops on {args.axi_clock} or the AXI side reset asynchronously from {args.axi_reset}: {len(sources)}")

    # LISTED SYNCHRONIZERS
    def synchronizer_of(name):
        for pattern, _ in SYNCHRONIZERS:
            if fnmatchcase(name, pattern):
                return pattern
        return None

    print("listed synchronizers:")
    for pattern, reason in SYNCHRONIZERS:
        count = sum(1 for instance in top.instances if fnmatchcase(instance.name, pattern))
        print(f"  {pattern:<40} {count:>3} flops  {reason}")

    violations, endpoints, parent = fan_out(top, sources, domain, args.core_clock, synchronizer_of, axi_side)
    print("endpoints of the fan-out cone:")
    for endpoint, count in sorted(endpoints.items()):
        print(f"  {count:>6}  {endpoint}")

    # VERDICT
    failures = []
    for reason, count in sorted(unresolved.items()):
        failures.append(f"{count} clock pins without a clock port ({reason[6:]})")
    for root in (args.axi_clock, args.core_clock):
        if not by_clock.get(root):
            failures.append(f"no flop on {root}")
    if not sources:
        failures.append(f"no flop on {args.axi_clock} is reset from {args.axi_reset}")
    for number, (endpoint, net) in enumerate(violations):
        print(f"FAIL: {endpoint} is reached from an AXI-reset flop")
        if number < args.paths:
            for step in path_to(parent, net):
                print(f"    {step}")
    if violations:
        failures.append(f"core endpoints in the fan-out of AXI-reset flops: {len(violations)}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: none of {len(sources)} AXI-reset flops reaches a {args.core_clock} flop, a partition input"
          f" or a {args.core_clock} clock-gate pin, other than through a listed synchronizer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
