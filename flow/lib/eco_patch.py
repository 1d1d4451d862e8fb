#!/usr/bin/env python3
import argparse
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "checks"))
from netlist import read_liberty, read_verilog  # noqa: E402

SEGMENT = 1 << 14
PATTERNS = 5 * SEGMENT
MASK = (1 << PATTERNS) - 1
SPARE = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
REVISION = re.compile(r"^u_revision(\d+)\.u_cell_(high|low)$")
DELAY = re.compile(r"^sg13g2_(dlygate|dlyb)")
SPARE_GATES = ("inv_1", "nand2_1", "nor2_1", "o21ai_1", "a21oi_1", "a22oi_1", "xnor2_1", "buf_2")


# LIBERTY FUNCTIONS
# A function such as "!((A1*A2)+B1)" becomes a Python expression over
# integers that hold one bit per pattern.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|0|1", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M^{primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(M^{result})"
        return result

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "&".join(terms)

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "^".join(f"({term})" for term in terms)

    def expression():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return "|".join(f"({term})" for term in terms)

    body = expression()
    return eval(f"lambda v, M: {body}")


class Design:
    """One flat netlist with the driver of each net and its signature."""

    def __init__(self, module, cells, label):
        self.module = module
        self.cells = cells
        self.label = label
        self.instances = {instance.name: instance for instance in module.instances}
        self.aliases = {}
        for left, right in module.assigns:
            self.aliases[left] = right
        self.drivers = {}
        self.loads = defaultdict(list)
        for instance in module.instances:
            cell = cells.get(instance.master)
            outputs = cell.outputs if cell else [pin for pin in instance.connections]
            for pin, nets in instance.connections.items():
                for net in nets:
                    if cell is not None and pin in cell.outputs:
                        self.drivers[net] = (instance, pin)
                    elif cell is not None:
                        self.loads[net].append((instance, pin))
                    elif net not in self.drivers:
                        self.loads[net].append((instance, pin))
        self.values = {}
        self.renames = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# Sources are drawn in five segments with a one in 2, 8, 32 and seven in 8
# and 31 in 32, so that decodes of a dozen bits still show ones.
def source_value(key):
    generator = random.Random(key)
    value = 0
    for terms, dense in ((1, False), (3, False), (3, True), (5, False), (5, True)):
        word = generator.getrandbits(SEGMENT)
        for _ in range(terms - 1):
            word = (word | generator.getrandbits(SEGMENT)) if dense else (word & generator.getrandbits(SEGMENT))
        value = (value << SEGMENT) | word
    return value


def register_key(name):
    return name.split("$", 1)[0]


def is_sequential(cell):
    return cell is None or cell.is_flop or cell.is_latch or cell.is_clock_gate or not cell.functions


def evaluate(design, net, functions):
    """The signature of a net, with every flop, latch, macro, clock gate and
    input port as a source keyed by its name."""
    stack = [net]
    values = design.values
    while stack:
        current = design.resolve(stack[-1])
        if current in values:
            values[stack.pop()] = values[current]
            continue
        if current.startswith("const:"):
            values[current] = MASK if current.endswith("1") else 0
            continue
        driver = design.drivers.get(current)
        if driver is None:
            values[current] = source_value(f"port {current}")
            continue
        instance, pin = driver
        cell = design.cells.get(instance.master)
        if is_sequential(cell) or pin not in cell.functions:
            key = register_key(design.renames.get(instance.name, instance.name)) \
                if cell is not None and (cell.is_flop or cell.is_latch) else instance.name
            values[current] = source_value(f"{key}/{pin}")
            continue
        missing = []
        inputs = {}
        for input_pin in cell.inputs:
            nets = instance.connections.get(input_pin)
            if not nets:
                inputs[input_pin] = 0
                continue
            source = design.resolve(nets[0])
            if source in values:
                inputs[input_pin] = values[source]
            else:
                missing.append(source)
        if missing:
            stack.extend(missing)
            continue
        function = functions.setdefault((cell.name, pin), compile_function(cell.functions[pin]))
        values[current] = function(inputs, MASK)
        if stack[-1] != current:
            values[stack[-1]] = values[current]
        stack.pop()
    return values[design.resolve(net)]


def location(components, name):
    entry = components.get(name)
    return (entry[1], entry[2]) if entry else None


def read_def_places(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / scale,
                                                    int(match.group(4)) / scale)
    return places


def read_def_layers(path):
    """The routing layers of each net's wiring in a DEF."""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"error: {path} has no NETS section")
    layers = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            layers[match.group(1).replace("\\", "")] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
    return layers


def main():
    parser = argparse.ArgumentParser(description="Maps a functional change onto the spare cells of a routed level.")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="dla_top")
    parser.add_argument("--base", required=True, help="the routed level's netlist")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--chains", required=True, help="the routed level's scan chains")
    parser.add_argument("--new", required=True, help="the new RTL's synthesized netlist")
    parser.add_argument("--patch", required=True, help="Tcl edits to write")
    parser.add_argument("--chains-out", required=True, help="scan chains after the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top-layer", default="Metal4", help="highest layer that the change may rewire")
    args = parser.parse_args()
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    upper_layers = set(order[order.index(args.top_layer) + 1:])

    cells = read_liberty(args.liberty)
    base = Design(read_verilog([args.base])[args.top], cells, "base")
    new = Design(read_verilog([args.new])[args.top], cells, "new")
    places = read_def_places(args.base_def)
    net_layers = read_def_layers(args.base_def)

    def upper(net):
        return bool(net_layers.get(base.resolve(net), set()) & upper_layers)
    functions = {}
    edits = []
    report = []

    # REVISION BITS
    # The bit's net moves to the other tie cell of its pair.
    def revision_choice(design):
        chosen = {}
        for instance in design.module.instances:
            match = REVISION.match(instance.name)
            if match:
                net = instance.connections.get("L_HI" if match.group(2) == "high" else "L_LO", [None])[0]
                if net and design.loads.get(net):
                    chosen[int(match.group(1))] = (match.group(2), net)
        return chosen

    base_revision = revision_choice(base)
    new_revision = revision_choice(new)
    if sorted(base_revision) != sorted(new_revision) or not base_revision:
        raise SystemExit(f"error: revision cells differ: {base_revision} against {new_revision}")
    for bit in sorted(base_revision):
        side, net = base_revision[bit]
        if new_revision[bit][0] == side:
            continue
        other = "low" if side == "high" else "high"
        old_pin = "L_HI" if side == "high" else "L_LO"
        new_pin = "L_LO" if side == "high" else "L_HI"
        edits.append(f"eco_disconnect u_revision{bit}.u_cell_{side} {old_pin}")
        edits.append(f"eco_connect u_revision{bit}.u_cell_{other} {new_pin} {net}")
        instance = base.instances[f"u_revision{bit}.u_cell_{other}"]
        stale = instance.connections.get(new_pin, [None])[0]
        if stale:
            # The cell that lets go of the bit takes over its partner's open
            # net, so that no net is left without a pin.
            edits.append(f"eco_connect u_revision{bit}.u_cell_{side} {old_pin} {stale}")
        base.drivers[net] = (instance, new_pin)
        if stale:
            base.drivers.pop(stale, None)
        report.append(f"revision bit {bit}: {net} from u_revision{bit}.u_cell_{side} to u_revision{bit}.u_cell_{other}")

    # REGISTERS
    def flops(design):
        found = {}
        for instance in design.module.instances:
            cell = cells.get(instance.master)
            if cell is not None and cell.is_flop and not SPARE.match(instance.name):
                found[register_key(instance.name)] = instance
        return found

    base_flops = flops(base)
    new_flops = flops(new)
    added = sorted(set(new_flops) - set(base_flops))
    removed = sorted(set(base_flops) - set(new_flops))
    if removed:
        raise SystemExit(f"error: registers gone from the new netlist: {' '.join(removed[:10])}")
    # A register behind a clock gate keeps its value while the gate is shut,
    # so its next state is the gate's enable choosing between D and Q.
    def clock_enable(design, instance):
        net = instance.connections.get("CLK", [None])[0]
        enable = MASK
        for _ in range(64):
            if net is None:
                break
            driver = design.drivers.get(design.resolve(net))
            if driver is None:
                break
            gate_instance, pin = driver
            cell = cells.get(gate_instance.master)
            if cell is None or cell.is_flop:
                break
            if cell.is_clock_gate:
                enable &= evaluate(design, gate_instance.connections["GATE"][0], functions)
                net = gate_instance.connections["CLK"][0]
            elif cell.single_input_function():
                net = gate_instance.connections[cell.inputs[0]][0]
            else:
                break
        return enable

    def next_state(design, instance):
        enable = clock_enable(design, instance)
        data = evaluate(design, instance.connections["D"][0], functions)
        held = source_value(f"{register_key(design.renames.get(instance.name, instance.name))}/Q")
        return (enable & data) | ((MASK ^ enable) & held), enable

    changed = []
    for key in sorted(set(new_flops) & set(base_flops)):
        new_next, new_enable = next_state(new, new_flops[key])
        base_next, base_enable = next_state(base, base_flops[key])
        for pin in ("RESET_B",):
            new_net = new_flops[key].connections.get(pin, [None])[0]
            base_net = base_flops[key].connections.get(pin, [None])[0]
            if new_net and base_net and evaluate(new, new_net, functions) != evaluate(base, base_net, functions):
                raise SystemExit(f"error: {key}/{pin} changed, which a metal change can't follow")
        if new_next != base_next:
            if new_enable != base_enable:
                raise SystemExit(f"error: {key} changed behind a clock gate whose enable changed too")
            changed.append(key)
    report.append(f"registers added: {' '.join(added) or 'none'}")
    report.append(f"registers whose next state changed: {' '.join(changed) or 'none'}")
    print("\n".join(report[-2:]), flush=True)

    # BASE SIGNATURES
    # Every net of the base with a logic driver, by signature. Delay and hold
    # cells, spares and clock nets are not offered for reuse, nor a net that
    # the patch would take over the fanout limit of 8. Of several nets with
    # one signature, the one whose driver is nearest the register being
    # patched is taken.
    added_loads = defaultdict(int)
    context = {"point": (0.0, 0.0)}

    def driver_point(net):
        driver = base.drivers.get(base.resolve(net))
        if driver and driver[0].name in places:
            return places[driver[0].name][1:]
        return None

    # A net with wiring above the change's layers is not tapped either: the
    # router would route it again up there.
    def room(net):
        return len(base.loads.get(base.resolve(net), [])) + added_loads[net] < 8 and not upper(net)

    class Offer:
        def __init__(self):
            self.nets = defaultdict(list)

        def __contains__(self, value):
            return any(room(net) for net in self.nets.get(value, []))

        def __getitem__(self, value):
            choices = [net for net in self.nets[value] if room(net)]
            return min(choices, key=lambda net: math.dist(driver_point(net) or (1e9, 1e9), context["point"]))

        def items(self):
            for value, nets in self.nets.items():
                choices = [net for net in nets if room(net)]
                if choices:
                    yield value, choices[0]

    offered = Offer()
    for net, (instance, pin) in base.drivers.items():
        cell = cells.get(instance.master)
        if cell is None or SPARE.match(instance.name) or instance.name.startswith("u_revision"):
            continue
        if cell.is_clock_gate or DELAY.match(instance.master) or net.startswith("clknet"):
            continue
        value = evaluate(base, net, functions)
        if value in (0, MASK):
            continue
        offered.nets[value].append(net)

    # PATCH LOGIC
    # A net of the new netlist is taken from the base where a base net has
    # its signature or the inverse of it; otherwise its driver becomes patch
    # gates of the spare kinds.
    gates = []
    patch_nets = {}
    counter = [0]

    def new_net_name():
        counter[0] += 1
        return f"eco_net_{counter[0]}"

    # A base net whose driver is far from the register being patched is
    # tapped through a spare buffer beside its driver, so that the patch's
    # long wire does not load a path of the base.
    taps = {}
    anchors = {}
    reserved = {}
    spare_buffers = [name for name in places if SPARE.match(name) and SPARE.match(name).group(2) == "buf_2"]

    def tap(handle):
        if handle in values_of_patch:
            return handle
        point = driver_point(handle)
        if point is None or math.dist(point, context["point"]) < 60:
            return handle
        if handle in taps:
            return taps[handle]
        free = [name for name in spare_buffers if name not in reserved.values()
                and math.dist(places[name][1:], point) < 100]
        if not free:
            return handle
        output = new_net_name()
        reserved[output] = min(free, key=lambda name: math.dist(places[name][1:], point))
        gates.append(("buf_2", [handle], output))
        values_of_patch[output] = value_of(handle)
        added_loads[handle] += 1
        anchors[output] = point
        taps[handle] = output
        return output

    def gate(kind, inputs):
        inputs = [tap(handle) for handle in inputs]
        value = kind_value(kind, [value_of(handle) for handle in inputs])
        constant = value in (0, MASK)
        if value in patch_nets and not constant:
            return patch_nets[value]
        if value in offered:
            return offered[value]
        output = new_net_name()
        gates.append((kind, list(inputs), output))
        for handle in inputs:
            added_loads[handle] += 1
        if not constant:
            patch_nets[value] = output
        values_of_patch[output] = value
        return output

    values_of_patch = {}

    def value_of(handle):
        if handle in values_of_patch:
            return values_of_patch[handle]
        return evaluate(base, handle, functions)

    def kind_value(kind, values):
        a = values
        if kind == "inv_1":
            return MASK ^ a[0]
        if kind == "nand2_1":
            return MASK ^ (a[0] & a[1])
        if kind == "nor2_1":
            return MASK ^ (a[0] | a[1])
        if kind == "o21ai_1":
            return MASK ^ ((a[0] | a[1]) & a[2])
        if kind == "a21oi_1":
            return MASK ^ ((a[0] & a[1]) | a[2])
        if kind == "a22oi_1":
            return MASK ^ ((a[0] & a[1]) | (a[2] & a[3]))
        if kind == "xnor2_1":
            return MASK ^ a[0] ^ a[1]
        raise ValueError(kind)

    def invert(handle):
        value = MASK ^ value_of(handle)
        if value in (0, MASK):
            return gate("inv_1", [handle])
        if value in patch_nets:
            return patch_nets[value]
        if value in offered:
            return offered[value]
        return gate("inv_1", [handle])

    flop_outputs = {}

    def realize(net):
        net = new.resolve(net)
        value = evaluate(new, net, functions)
        constant = value in (0, MASK)
        if value in patch_nets and not constant:
            return patch_nets[value]
        if value in offered:
            return offered[value]
        if not constant and ((MASK ^ value) in offered or (MASK ^ value) in patch_nets):
            return invert(offered[MASK ^ value] if (MASK ^ value) in offered else patch_nets[MASK ^ value])
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"error: {net} has no driver in the new netlist and no match in the base")
        instance, pin = driver
        cell = cells[instance.master]
        if cell.is_flop:
            key = register_key(instance.name)
            if key in flop_outputs:
                return flop_outputs[key]
            raise SystemExit(f"error: {net} comes from register {key}, which the base lacks")
        function = cell.functions[pin].replace(" ", "")
        pins = {name: realize(instance.connections[name][0]) for name in cell.inputs}
        result = template(function, pins)
        if value_of(result) != value:
            raise SystemExit(f"error: the patch for {net} ({instance.master}) is not equal to it")
        if not constant:
            patch_nets.setdefault(value, result)
        return result

    # A level whose clusters hold no xnor2 builds it from four nand2 and an
    # inverter.
    def xnor(a, b):
        if spares.get("xnor2_1"):
            return gate("xnor2_1", [a, b])
        both = gate("nand2_1", [a, b])
        return invert(gate("nand2_1", [gate("nand2_1", [a, both]), gate("nand2_1", [b, both])]))

    def template(function, p):
        families = {
            "!(A)": lambda: gate("inv_1", [p["A"]]),
            "A": lambda: p["A"],
            "!(A*B)": lambda: gate("nand2_1", [p["A"], p["B"]]),
            "!(A+B)": lambda: gate("nor2_1", [p["A"], p["B"]]),
            "(A*B)": lambda: invert(gate("nand2_1", [p["A"], p["B"]])),
            "(A+B)": lambda: invert(gate("nor2_1", [p["A"], p["B"]])),
            "!(A^B)": lambda: xnor(p["A"], p["B"]),
            "(A^B)": lambda: invert(xnor(p["A"], p["B"])),
            "!((A1*A2)+B1)": lambda: gate("a21oi_1", [p["A1"], p["A2"], p["B1"]]),
            "((A1*A2)+B1)": lambda: invert(gate("a21oi_1", [p["A1"], p["A2"], p["B1"]])),
            "!((A1+A2)*B1)": lambda: gate("o21ai_1", [p["A1"], p["A2"], p["B1"]]),
            "!((A1*A2)+(B1*B2))": lambda: gate("a22oi_1", [p["A1"], p["A2"], p["B1"], p["B2"]]),
            "!(!A_N*B)": lambda: gate("nand2_1", [invert(p["A_N"]), p["B"]]),
            "!(A+!B_N)": lambda: gate("nor2_1", [p["A"], invert(p["B_N"])]),
            "!(A*B*C)": lambda: gate("nand2_1", [invert(gate("nand2_1", [p["A"], p["B"]])), p["C"]]),
            "(A*B*C)": lambda: invert(gate("nand2_1", [invert(gate("nand2_1", [p["A"], p["B"]])), p["C"]])),
            "!(A+B+C)": lambda: gate("nor2_1", [invert(gate("nor2_1", [p["A"], p["B"]])), p["C"]]),
            "(A+B+C)": lambda: invert(gate("nor2_1", [invert(gate("nor2_1", [p["A"], p["B"]])), p["C"]])),
            "!(A*B*C*D)": lambda: gate("nand2_1", [invert(gate("nand2_1", [p["A"], p["B"]])),
                                                  invert(gate("nand2_1", [p["C"], p["D"]]))]),
            "!(A+B+C+D)": lambda: gate("nor2_1", [invert(gate("nor2_1", [p["A"], p["B"]])),
                                                 invert(gate("nor2_1", [p["C"], p["D"]]))]),
            "!(!A_N*B*C)": lambda: gate("nand2_1", [invert(gate("nand2_1", [invert(p["A_N"]), p["B"]])), p["C"]]),
            "((S*A1)+(!S*A0))": lambda: invert(gate("a22oi_1", [p["S"], p["A1"], invert(p["S"]), p["A0"]])),
            "!((A1*A2)+(B1*B2)+C1)": lambda: gate("nor2_1", [invert(gate("a22oi_1", [p["A1"], p["A2"], p["B1"], p["B2"]])),
                                                            p["C1"]]),
        }
        if function not in families:
            raise SystemExit(f"error: no spare mapping for the function {function}")
        return families[function]()

    # New registers take spare flops first, so that logic reading them can
    # name their outputs.
    spares = defaultdict(list)
    for instance in base.module.instances:
        match = SPARE.match(instance.name)
        if match and instance.name in places:
            spares[match.group(2)].append(instance.name)
    used = set()

    def nearest(kind, point):
        choices = [name for name in spares[kind] if name not in used]
        if not choices:
            raise SystemExit(f"error: no spare {kind} left")
        best = min(choices, key=lambda name: math.dist(places[name][1:], point))
        used.add(best)
        return best

    def siblings_point(key):
        stem = re.sub(r"\[\d+\]$", "", key)
        points = [places[instance.name][1:] for other, instance in base_flops.items()
                  if re.sub(r"\[\d+\]$", "", other) == stem and instance.name in places]
        if not points:
            raise SystemExit(f"error: no placed register like {key} in the base")
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    new_spare_flops = {}
    for key in added:
        instance = new_flops[key]
        point = siblings_point(key)
        spare = nearest("sdfrbpq_1", point)
        new_spare_flops[key] = spare
        net = instance.connections["Q"][0]
        flop_outputs[key] = net
        values_of_patch[net] = evaluate(new, net, functions)
        patch_nets[values_of_patch[net]] = net
        report.append(f"register {key}: {spare} at ({places[spare][1]:.1f}, {places[spare][2]:.1f})")

    # A changed register first tries its old next state with one net of the
    # new cone ORed or ANDed in, plain or inverted, which keeps the rest of
    # its old logic. The net whose own patch is smallest wins.
    def cone_nets(net):
        seen = []
        stack = [new.resolve(net)]
        while stack:
            current = new.resolve(stack.pop())
            if current in seen:
                continue
            seen.append(current)
            driver = new.drivers.get(current)
            if driver is None:
                continue
            instance, pin = driver
            cell = cells.get(instance.master)
            if is_sequential(cell):
                continue
            stack.extend(instance.connections[name][0] for name in cell.inputs if name in instance.connections)
        return seen

    def trial_cost(net):
        saved = (list(gates), dict(patch_nets), dict(values_of_patch), counter[0], dict(added_loads), dict(taps),
                 dict(anchors), dict(reserved))
        try:
            realize(net)
            cost = len(gates) - len(saved[0])
        except SystemExit:
            cost = None
        gates[:], counter[0] = saved[0], saved[3]
        added_loads.clear()
        added_loads.update(saved[4])
        taps.clear()
        taps.update(saved[5])
        anchors.clear()
        anchors.update(saved[6])
        reserved.clear()
        reserved.update(saved[7])
        patch_nets.clear()
        patch_nets.update(saved[1])
        values_of_patch.clear()
        values_of_patch.update(saved[2])
        return cost

    # CLOCK DOMAINS
    # Each base register's clock comes from the scan chains. A new register
    # takes the clock of a base register that shares its clock net in the
    # new netlist.
    chains = []
    for line in Path(args.chains).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append([words, []])
        elif words and words[0] in ("flop", "latch"):
            chains[-1][1].append(words)
    clock_of = {}
    for _, entries in chains:
        for entry in entries:
            if entry[0] == "flop":
                clock_of[register_key(entry[1].replace("\\", ""))] = entry[2]
    for key in added:
        clock_net = new.resolve(new_flops[key].connections["CLK"][0])
        for other, instance in new_flops.items():
            if other in clock_of and new.resolve(instance.connections["CLK"][0]) == clock_net:
                clock_of[key] = clock_of[other]
                break

    def cone_sources(net):
        sources = set()
        for current in cone_nets(net):
            driver = new.drivers.get(current)
            if driver and cells.get(driver[0].master) is not None and cells[driver[0].master].is_flop:
                sources.add(register_key(driver[0].name))
        return sources

    # A new register whose next state reads a register of the other clock
    # keeps hold margin on the crossing with a spare delay cell ahead of D, as
    # the flow gives every crossing endpoint.
    def delay(handle):
        output = new_net_name()
        gates.append(("dlygate4sd3_1", [handle], output))
        values_of_patch[output] = value_of(handle)
        added_loads[handle] += 1
        return output

    targets = {}
    for key in added:
        context["point"] = places[new_spare_flops[key]][1:]
        targets[key] = realize(new_flops[key].connections["D"][0])
        print(f"{key}: {len(gates)} gates so far", flush=True)
    # The old next state of a changed register often reaches D through a
    # chain of hold delay cells, on a path between the clocks. Where the
    # chain has two or more, the patch takes the old value ahead of the last
    # one, whose delay the patch's own gates then stand in for, so that the
    # change costs the crossing no setup slack.
    def ahead_of_last_delay(net):
        driver = base.drivers.get(base.resolve(net))
        if driver is None or not DELAY.match(driver[0].master):
            return net
        before = driver[0].connections["A"][0]
        previous = base.drivers.get(base.resolve(before))
        if previous is None or not DELAY.match(previous[0].master):
            return net
        report.append(f"bypass: {driver[0].name} ({driver[0].master}) left without a load")
        return before

    for key in changed:
        context["point"] = places[base_flops[key].name][1:]
        new_data = new_flops[key].connections["D"][0]
        base_data = ahead_of_last_delay(base_flops[key].connections["D"][0])
        enable = clock_enable(base, base_flops[key])
        wanted = evaluate(new, new_data, functions) & enable
        old = evaluate(base, base_data, functions)
        # Cheapest first: an existing net ANDed with a new register's output,
        # ORed into the old next state, which is one AND-OR-invert and an
        # inverter.
        resub = None
        for key_new, q in sorted(flop_outputs.items()):
            q_value = values_of_patch[q]
            for q_handle, q_term in ((q, q_value), (None, MASK ^ q_value)):
                for value, net in offered.items():
                    if (old | (value & q_term)) & enable == wanted:
                        resub = (net, q_handle if q_handle else invert(q))
                        break
                if resub:
                    break
            if resub:
                break
        # Then two existing nets and a new register's output.
        pair = None
        needed = wanted & (MASK ^ old)
        if not resub and needed and not (old & enable & (MASK ^ wanted)):
            for key_new, q in sorted(flop_outputs.items()):
                q_value = values_of_patch[q]
                for q_handle, q_term in ((q, q_value), (None, MASK ^ q_value)):
                    if needed & (MASK ^ q_term):
                        continue
                    covering = sorted(((value.bit_count(), net, value) for value, net in offered.items()
                                       if not needed & (MASK ^ value)))[:400]
                    for i, (_, first, first_value) in enumerate(covering):
                        for _, second, second_value in covering[i + 1:]:
                            if not (first_value & second_value & q_term & enable & (MASK ^ wanted)):
                                pair = (first, second, q_handle if q_handle else invert(q))
                                break
                        if pair:
                            break
                    if pair:
                        break
                if pair:
                    break
        if pair:
            first, second, q_handle = pair
            both = invert(gate("nand2_1", [first, second]))
            targets[key] = invert(gate("a21oi_1", [both, q_handle, base_data]))
            report.append(f"register {key}: old next state or {first} and {second} and {q_handle}")
            print(report[-1], len(gates), flush=True)
            continue
        if resub:
            net, q_handle = resub
            targets[key] = invert(gate("a21oi_1", [net, q_handle, base_data]))
            report.append(f"register {key}: old next state or {net} and {q_handle}")
            print(report[-1], len(gates), flush=True)
            continue
        best = None
        for net in cone_nets(new_data):
            value = evaluate(new, net, functions)
            for form, result in (("or", old | value), ("and", old & value),
                                 ("or_not", old | (MASK ^ value)), ("and_not", old & (MASK ^ value))):
                if result & enable != wanted:
                    continue
                cost = trial_cost(net)
                if cost is not None and (best is None or cost < best[0]):
                    best = (cost, form, net)
        if best is None:
            targets[key] = realize(new_data)
            report.append(f"register {key}: next state rebuilt from the new netlist")
            print(report[-1], len(gates), flush=True)
            continue
        _, form, net = best
        term = realize(net)
        if form.endswith("_not"):
            term = invert(term)
        if form.startswith("or"):
            targets[key] = invert(gate("nor2_1", [base_data, term]))
        else:
            targets[key] = invert(gate("nand2_1", [base_data, term]))
        report.append(f"register {key}: old next state {form.replace('_not', ' not')} {net} of the new netlist")
        print(report[-1], len(gates), flush=True)

    # A changed register keeps its old next state, whose crossings already
    # carry the flow's delay cells, so only new registers are looked at.
    for key in added:
        clock = clock_of.get(key)
        foreign = sorted(source for source in cone_sources(new_flops[key].connections["D"][0])
                         if clock_of.get(source) not in (None, clock))
        if clock and foreign:
            targets[key] = delay(targets[key])
            report.append(f"register {key}: delay cell on D, crossing from {foreign[0]} ({clock_of[foreign[0]]})")

    # SPARE GATES
    # Each gate takes the nearest free spare of its kind to the registers that
    # its output reaches.
    live = set(targets.values())
    for kind, inputs, output in reversed(gates):
        if output in live:
            live.update(inputs)
    gates[:] = [entry for entry in gates if entry[2] in live]
    consumers = defaultdict(list)
    for key, net in targets.items():
        point = places[new_spare_flops[key]][1:] if key in new_spare_flops else places[base_flops[key].name][1:]
        consumers[net].append(point)
    for kind, inputs, output in reversed(gates):
        points = [anchors[output]] if output in anchors else consumers[output]
        point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for handle in inputs:
            consumers[handle].append(point)
    assigned = {}
    for output, name in reserved.items():
        if output in live:
            assigned[output] = name
            used.add(name)
    for kind, inputs, output in reversed(gates):
        if output in assigned:
            continue
        points = [anchors[output]] if output in anchors else consumers[output]
        point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        assigned[output] = nearest(kind, point)
    pin_names = {"inv_1": ["A"], "buf_2": ["A"], "dlygate4sd3_1": ["A"], "nand2_1": ["A", "B"], "nor2_1": ["A", "B"],
                 "xnor2_1": ["A", "B"], "o21ai_1": ["A1", "A2", "B1"], "a21oi_1": ["A1", "A2", "B1"],
                 "a22oi_1": ["A1", "A2", "B1", "B2"]}
    output_pins = {"buf_2": "X", "dlygate4sd3_1": "X"}
    for kind, inputs, output in gates:
        spare = assigned[output]
        for pin, handle in zip(pin_names[kind], inputs):
            edits.append(f"eco_disconnect {spare} {pin}")
            edits.append(f"eco_connect {spare} {pin} {handle}")
        edits.append(f"eco_connect {spare} {output_pins.get(kind, 'Y')} {output}")
        report.append(f"gate {output}: {kind} {spare} from {' '.join(inputs)}")

    # REGISTERS IN PLACE
    # A changed register takes its new next state. A new register's clock and
    # reset come from the nearest register that shares them in the new
    # netlist; a reset tied high takes the cluster's spare tie-high.
    def sibling_net(key, pin, point):
        net = new.resolve(new_flops[key].connections[pin][0])
        best = None
        for other, instance in new_flops.items():
            if other == key or other not in base_flops:
                continue
            if new.resolve(instance.connections.get(pin, [""])[0]) != net:
                continue
            name = base_flops[other].name
            if name not in places or not room(base_flops[other].connections[pin][0]):
                continue
            distance = math.dist(places[name][1:], point)
            if best is None or distance < best[0]:
                best = (distance, base_flops[other].connections[pin][0])
        if best:
            added_loads[best[1]] += 1
        return best[1] if best else None

    for key in changed:
        instance = base_flops[key]
        edits.append(f"eco_disconnect {instance.name} D")
        edits.append(f"eco_connect {instance.name} D {targets[key]}")
    for key in added:
        spare = new_spare_flops[key]
        point = places[spare][1:]
        edits.append(f"eco_disconnect {spare} D")
        edits.append(f"eco_connect {spare} D {targets[key]}")
        clock = sibling_net(key, "CLK", point)
        if clock is None:
            raise SystemExit(f"error: no register shares the clock of {key}")
        edits.append(f"eco_disconnect {spare} CLK")
        edits.append(f"eco_connect {spare} CLK {clock}")
        reset_net = new.resolve(new_flops[key].connections["RESET_B"][0])
        driver = new.drivers.get(reset_net)
        edits.append(f"eco_disconnect {spare} RESET_B")
        if reset_net == "const:1" or (driver and driver[0].master == "sg13g2_tiehi"):
            cluster = SPARE.match(spare).group(1)
            edits.append(f"eco_connect spare_{cluster}_tiehi_0 L_HI eco_tie_{cluster}")
            edits.append(f"eco_connect {spare} RESET_B eco_tie_{cluster}")
        else:
            reset = sibling_net(key, "RESET_B", point)
            if reset is None:
                raise SystemExit(f"error: no register shares the reset of {key}")
            edits.append(f"eco_connect {spare} RESET_B {reset}")
        edits.append(f"eco_connect {spare} Q {flop_outputs[key]}")

    # SCAN CHAINS
    # Each new register joins its clock's chain after the nearest register of
    # that clock, and takes that register's scan enable.
    for key in added:
        spare = new_spare_flops[key]
        point = places[spare][1:]
        clock_net = new.resolve(new_flops[key].connections["CLK"][0])
        clock_name = clock_of.get(key)
        best = None
        for chain_index, chain in enumerate(chains):
            entries = chain[1]
            for index, entry in enumerate(entries[:-1]):
                after = entries[index + 1]
                if entry[0] != "flop" or after[0] != "flop" or entry[2] != clock_name or after[2] != clock_name:
                    continue
                if entry[1].startswith("spare_") or after[1].startswith("spare_"):
                    continue
                # The chain is cut where neither net has wiring above the
                # change's layers, which a lost pin would make it rewire.
                before_instance = base.instances.get(entry[1].replace("\\", ""))
                after_instance = base.instances.get(after[1].replace("\\", ""))
                if before_instance is None or after_instance is None:
                    continue
                if upper(before_instance.connections["Q"][0]) or upper(after_instance.connections["SCD"][0]):
                    continue
                distance = math.dist((float(entry[4]), float(entry[5])), point)
                if best is None or distance < best[0]:
                    best = (distance, chain_index, index)
        if best is None:
            raise SystemExit(f"error: no chain of clock {clock_name} for {key}")
        _, chain_index, index = best
        entries = chains[chain_index][1]
        before = base.instances[entries[index][1].replace("\\", "")]
        after = base.instances[entries[index + 1][1].replace("\\", "")]
        before_q = before.connections["Q"][0]
        after_scd = after.connections["SCD"][0]
        scan_enable = before.connections["SCE"][0]
        # The next flop's scan input may come through hold buffers of the
        # previous one's output. The new flop goes ahead of them, so that the
        # shift path keeps its delay.
        feed = (after.name, "SCD")
        net = base.resolve(after_scd)
        while net != base.resolve(before_q):
            driver = base.drivers.get(net)
            cell = cells.get(driver[0].master) if driver else None
            if cell is None or not cell.single_input_function():
                raise SystemExit(f"error: {after.name}/SCD is not fed from {before.name}/Q through buffers")
            feed = (driver[0].name, cell.inputs[0])
            net = base.resolve(driver[0].connections[cell.inputs[0]][0])
        edits.append(f"eco_disconnect {spare} SCD")
        edits.append(f"eco_connect {spare} SCD {before_q}")
        edits.append(f"eco_disconnect {spare} SCE")
        edits.append(f"eco_connect {spare} SCE {scan_enable}")
        edits.append(f"eco_disconnect {feed[0]} {feed[1]}")
        edits.append(f"eco_connect {feed[0]} {feed[1]} {flop_outputs[key]}")
        entries.insert(index + 1, ["flop", spare, clock_name, "0", f"{point[0]:.2f}", f"{point[1]:.2f}"])
        chains[chain_index][0][3] = str(int(chains[chain_index][0][3]) + 1)
        report.append(f"scan: {spare} ({key}) joins {chains[chain_index][0][1]} after {before.name}, "
                      f"ahead of {feed[0]}/{feed[1]}")

    with open(args.chains_out, "w") as stream:
        for header, entries in chains:
            stream.write(" ".join(header) + "\n")
            for entry in entries:
                stream.write(" ".join(entry) + "\n")

    # LOST PINS
    # A net that loses a pin is rewired, so it must have no wiring above the
    # change's layers. A revision bit loses only the stub to one of two cells
    # side by side, and keeps the rest of its wiring.
    for edit in edits:
        words = edit.split()
        if words[0] != "eco_disconnect":
            continue
        net = base.instances[words[1]].connections.get(words[2], [None])[0]
        if net and upper(net) and not SPARE.match(words[1]) and not REVISION.match(words[1]):
            raise SystemExit(f"error: {words[1]}/{words[2]} leaves {net}, which has wiring above {args.top_layer}")

    # CHECK
    # The base netlist with the edits applied must give every register of the
    # new netlist its next state, reset and clock enable, over every pattern.
    patched = Design(read_verilog([args.base])[args.top], cells, "patched")
    for edit in dict.fromkeys(edits):
        words = edit.split()
        instance = patched.instances[words[1]]
        if words[0] == "eco_disconnect":
            instance.connections.pop(words[2], None)
        else:
            instance.connections[words[2]] = [words[3]]
    patched = Design(patched.module, cells, "patched")
    patched.renames = {spare: key for key, spare in new_spare_flops.items()}
    patched_flops = flops(patched)
    for key, spare in new_spare_flops.items():
        patched_flops[key] = patched.instances[spare]
    mismatches = []
    for key, instance in sorted(new_flops.items()):
        mine = patched_flops[key]
        if next_state(patched, mine) != next_state(new, instance):
            mismatches.append(f"{key} next state")
        for pin in ("RESET_B",):
            if evaluate(patched, mine.connections[pin][0], functions) != evaluate(new, instance.connections[pin][0], functions):
                mismatches.append(f"{key} {pin}")
    for port in new.module.ports:
        if new.module.directions[port][0] != "output":
            continue
        width = new.module.directions[port][1]
        bits = [port] if width is None else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            if bit.startswith("scan_out"):
                continue
            if evaluate(patched, bit, functions) != evaluate(new, bit, functions):
                mismatches.append(f"output {bit}")
    if mismatches:
        raise SystemExit(f"error: the patched netlist differs from the new one: {' '.join(mismatches[:20])}")
    report.append(f"check: {len(new_flops)} registers and every output equal to the new netlist over {PATTERNS} patterns")

    # PATCH FILE
    with open(args.patch, "w") as stream:
        stream.write("# Written by flow/lib/eco_patch.py from the base layout's netlist and the new\n")
        stream.write("# RTL's synthesized netlist.\n")
        for edit in dict.fromkeys(edits):
            command, *names = edit.split()
            stream.write(" ".join([command] + [f"{{{name}}}" for name in names]) + "\n")
    kinds = defaultdict(int)
    for kind, _, _ in gates:
        kinds[kind] += 1
    report.append("spare gates used: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    report.append(f"spare flops used: {len(added)}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
