#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402

LEVELS = {
    'pair': dict(top='dla_pair', pulse=['clk'], held=[], const={'rst_n': 1}, partition=None, flatten=False),
    'top': dict(top='dla_top', pulse=['tck'], held=['clk', 'axi_clk'],
                const={'test_mode': 1, 'rst_n': 1, 'axi_aresetn': 1, 'trst_n': 0}, partition='dla_pair',
                flatten=False),
    'block': dict(top='dla_top', pulse=['tck'], held=['clk', 'axi_clk'],
                  const={'test_mode': 1, 'rst_n': 1, 'axi_aresetn': 1, 'trst_n': 0}, partition='dla_pair',
                  flatten=True),
}
SCAN_IN = re.compile(r'^scan_in\[(\d+)\]$')
SCAN_OUT = re.compile(r'^scan_out\[(\d+)\]$')


class ModelError(Exception):
    pass


# DESIGN

class Instance:
    __slots__ = ('name', 'cell', 'pins')

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Design:
    def __init__(self):
        self.net_names = []
        self.net_index = {}
        self.parent = []
        self.instances = []
        self.ports = []             # (name, direction, net)
        self.boundary = []          # (name, direction, net), partition pins at the top level

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
            self.parent.append(index)
        return index

    def find(self, index):
        parent = self.parent
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def alias(self, first, second, prefer_first=True):
        first, second = self.find(first), self.find(second)
        if first != second:
            if prefer_first:
                self.parent[second] = first
            else:
                self.parent[first] = second


def instance_pins(cell, connections, where):
    pins = {}
    for pin, bits in connections.items():
        if cell.kind == 'macro' and pin not in cell.pins:
            names = [name for name in cell.order if name.startswith(pin + '[')]
            if len(names) != len(bits):
                raise ModelError('%s: bus %s has %d bits, Liberty %d' % (where, pin, len(bits), len(names)))
            for name, bit in zip(names, bits):
                pins[name] = bit
            continue
        if pin not in cell.pins:
            raise ModelError('%s: pin %s is not a pin of %s' % (where, pin, cell.name))
        if len(bits) > 1:
            raise ModelError('%s: pin %s has %d bits' % (where, pin, len(bits)))
        pins[pin] = bits[0] if bits else None
    return pins


def build_design(modules, cells, top, partition, flatten):
    design = Design()
    if top not in modules:
        raise ModelError('module %s not found in the netlists' % top)
    partition_module = modules.get(partition) if partition else None
    if partition and partition_module is None:
        raise ModelError('module %s not found in the netlists' % partition)

    def add_module(module, prefix):
        def net_of(bit):
            if bit.startswith("1'b"):
                return design.net(bit)
            return design.net(prefix + bit)

        for left, right in module.assigns:
            design.alias(net_of(left), net_of(right))
        for cell_name, name, connections in module.instances:
            where = prefix + name
            if partition and cell_name == partition:
                ports = {port: (direction, bits) for port, direction, bits in partition_module.ports}
                if flatten:
                    child_prefix = prefix + name + '/'
                    for port, (direction, bits) in ports.items():
                        outer = connections.get(port, [])
                        if outer and len(outer) != len(bits):
                            raise ModelError('%s: port %s width differs' % (where, port))
                        for inner_bit, outer_bit in zip(bits, outer):
                            design.alias(net_of(outer_bit), design.net(child_prefix + inner_bit))
                    add_module(partition_module, child_prefix)
                else:
                    for port, (direction, bits) in ports.items():
                        outer = connections.get(port, [])
                        if len(outer) != len(bits):
                            raise ModelError('%s: port %s is not fully connected' % (where, port))
                        for inner_bit, outer_bit in zip(bits, outer):
                            design.boundary.append((where + '/' + inner_bit, direction, net_of(outer_bit)))
                continue
            cell = cells.get(cell_name)
            if cell is None:
                raise ModelError('%s: cell %s is in no Liberty file' % (where, cell_name))
            if cell.problem:
                raise ModelError('%s: cell %s cannot be modelled: %s' % (where, cell_name, cell.problem))
            pins = instance_pins(cell, connections, where)
            design.instances.append(Instance(where, cell, {pin: (net_of(bit) if bit is not None else None)
                                                           for pin, bit in pins.items()}))

    top_module = modules[top]
    for port, direction, bits in top_module.ports:
        for bit in bits:
            design.ports.append((bit, direction, design.net(bit)))
    add_module(top_module, '')

    # resolve aliases to one net each
    canonical = {}
    for index in range(len(design.net_names)):
        root = design.find(index)
        canonical.setdefault(root, len(canonical))
    names = [None] * len(canonical)
    for index, name in enumerate(design.net_names):
        root = canonical[design.find(index)]
        if names[root] is None or design.find(index) == index:
            names[root] = name
    remap = [canonical[design.find(index)] for index in range(len(design.net_names))]
    design.net_names = names
    for instance in design.instances:
        instance.pins = {pin: (remap[net] if net is not None else None) for pin, net in instance.pins.items()}
    design.ports = [(name, direction, remap[net]) for name, direction, net in design.ports]
    design.boundary = [(name, direction, remap[net]) for name, direction, net in design.boundary]
    design.net_index = {name: index for index, name in enumerate(names)}
    return design


# CONNECTIVITY

class Connectivity:
    def __init__(self, design, roles):
        count = len(design.net_names)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        problems = []

        def drive(net, source):
            if self.driver[net] is not None:
                problems.append('net %s has two drivers: %s and %s' % (design.net_names[net], self.driver[net], source))
            self.driver[net] = source

        for name in ("1'b0", "1'b1"):
            if name in design.net_index:
                drive(design.net_index[name], ('const', int(name[-1])))
        for name, direction, net in design.ports:
            if direction == 'input':
                drive(net, ('port', name))
            else:
                self.loads[net].append(('port', name))
        for name, direction, net in design.boundary:
            if direction == 'output':
                drive(net, ('boundary', name))
            else:
                self.loads[net].append(('boundary', name))
        for index, instance in enumerate(design.instances):
            cell = instance.cell
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                direction = cell.pins[pin].direction
                if direction == 'output':
                    drive(net, ('pin', index, pin))
                elif direction == 'input':
                    self.loads[net].append(('pin', index, pin))
                else:
                    raise ModelError('%s/%s: inout pins are not modelled' % (instance.name, pin))
        if problems:
            raise ModelError('; '.join(problems[:5]))


def single_input_kind(cell):
    """'buffer', 'inverter' or None for a one-input combinational cell."""
    if cell.kind != 'comb' or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    tree = cell.pins[cell.outputs()[0]].tree
    name = cell.inputs()[0]
    if tree == ('var', name):
        return 'buffer'
    if tree == ('not', [('var', name)]):
        return 'inverter'
    return None


def is_scan_cell(cell):
    return cell.kind == 'ff' and cell.scan_in is not None and cell.scan_enable is not None


def is_lockup(cell):
    return cell.kind == 'latch' and 'data_in' in cell.latch and len(liberty.variables(cell.latch['data_in'])) == 1


# SCAN CHAINS

class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.cells = []             # instance indices, pos 0 next to scan_in
        self.invert = []
        self.load_invert = []
        self.lockups = []


def follow_scan_path(design, links, net, chain_name):
    """From a net, through buffers, inverters and lock-up latches, to the next SCD pin or scan_out."""
    start = (net, 0)
    parents = {start: None}
    queue = collections.deque([start])
    targets = []
    while queue:
        state = queue.popleft()
        current, inversions = state
        for load in links.loads[current]:
            if load[0] == 'port':
                if SCAN_OUT.match(load[1]):
                    targets.append((('out', load[1]), state, load))
                continue
            if load[0] == 'boundary':
                continue
            index, pin = load[1], load[2]
            instance = design.instances[index]
            cell = instance.cell
            if is_scan_cell(cell):
                if pin == cell.scan_in:
                    targets.append((('cell', index), state, load))
                continue
            kind = single_input_kind(cell)
            if kind is None and is_lockup(cell) and pin == liberty.variables(cell.latch['data_in'])[0]:
                kind = 'lockup'
            if kind is None:
                continue
            output = instance.pins.get(cell.outputs()[0])
            if output is None:
                continue
            following = (output, inversions ^ (kind == 'inverter'))
            if following not in parents:
                parents[following] = (state, load)
                queue.append(following)
    if len(targets) != 1:
        found = ', '.join(describe_target(design, target[0]) for target in targets[:4])
        raise ModelError('chain %s: the scan path from net %s reaches %d scan inputs (%s)' %
                         (chain_name, design.net_names[net], len(targets), found or 'none'))
    target, state, load = targets[0]
    pins = [load]
    lockups = []
    while parents[state] is not None:
        previous, via = parents[state]
        index = via[1]
        instance = design.instances[index]
        pins.append(via)
        pins.append(('pin', index, instance.cell.outputs()[0]))
        if is_lockup(instance.cell):
            lockups.append(index)
        state = previous
    return target, state_inversions(target, targets[0][1]), pins, lockups


def state_inversions(target, state):
    return state[1]


def describe_target(design, target):
    if target[0] == 'out':
        return target[1]
    return design.instances[target[1]].name


def read_chain_file(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'chain' and len(fields) == 4:
                chains.append({'scan_in': fields[1], 'scan_out': fields[2], 'length': int(fields[3]),
                               'flops': [], 'latches': []})
            elif fields[0] in ('flop', 'latch') and chains:
                name = fields[1].replace('\\', '')
                key = 'flops' if fields[0] == 'flop' else 'latches'
                chains[-1][key].append(name)
            else:
                raise ModelError('%s:%d: cannot read %r' % (path, number, line.strip()))
    return chains


def trace_chains(design, links, chain_files, level, partitions):
    by_name = {instance.name: index for index, instance in enumerate(design.instances)}
    ports = {name: net for name, direction, net in design.ports}
    expected = {}
    for path, scope in chain_files:
        for entry in read_chain_file(path):
            match = SCAN_IN.match(entry['scan_in'])
            if not match:
                raise ModelError('%s: chain from %s is not a scan_in bit' % (path, entry['scan_in']))
            local = int(match.group(1))
            if scope == 'partition':
                for partition_index, prefix in partitions:
                    index = 4 * partition_index + local
                    expected[index] = (path, entry, prefix)
            else:
                expected[local] = (path, entry, '')
    chains = []
    shift_pins = []
    for name, direction, net in design.ports:
        match = SCAN_IN.match(name)
        if not match or direction != 'input':
            continue
        index = int(match.group(1))
        if index not in expected:
            continue
        path, entry, prefix = expected[index]
        chain = Chain(index, name, 'scan_out[%d]' % index)
        if chain.scan_out not in ports:
            raise ModelError('chain %d: port %s not found' % (index, chain.scan_out))
        current = net
        inversions = 0
        seen = set()
        while True:
            target, parity, pins, lockups = follow_scan_path(design, links, current, index)
            shift_pins.extend(pins)
            chain.lockups.extend(lockups)
            inversions ^= parity
            if target[0] == 'out':
                if target[1] != chain.scan_out:
                    raise ModelError('chain %d ends at %s, not %s' % (index, target[1], chain.scan_out))
                break
            cell_index = target[1]
            if cell_index in seen:
                raise ModelError('chain %d loops at %s' % (index, design.instances[cell_index].name))
            seen.add(cell_index)
            chain.cells.append(cell_index)
            chain.load_invert.append(inversions)
            instance = design.instances[cell_index]
            output = [pin for pin, state in instance.cell.state_output.items() if state == 0]
            if len(output) != 1 or instance.pins.get(output[0]) is None:
                raise ModelError('chain %d: %s has no connected Q' % (index, instance.name))
            shift_pins.append(('pin', cell_index, output[0]))
            current = instance.pins[output[0]]

        # inversions from each cell to scan_out
        total = inversions
        chain.invert = [total ^ load for load in chain.load_invert]
        chain.total_invert = total

        names = [design.instances[cell].name for cell in chain.cells]
        wanted = [prefix + flop for flop in entry['flops']]
        if entry['scan_out'] != 'scan_out[%s]' % SCAN_IN.match(entry['scan_in']).group(1):
            raise ModelError('%s: chain %s ends at %s' % (path, entry['scan_in'], entry['scan_out']))
        if len(names) != entry['length'] or len(wanted) != entry['length']:
            raise ModelError('chain %d: %d scan cells in the netlist, %d in %s (header %d)' %
                             (index, len(names), len(wanted), path, entry['length']))
        for position, (found, listed) in enumerate(zip(names, wanted)):
            if found != listed:
                raise ModelError('chain %d position %d: netlist has %s, %s has %s' % (index, position, found, path, listed))
        latches = [design.instances[latch].name for latch in chain.lockups]
        if sorted(latches) != sorted(prefix + latch for latch in entry['latches']):
            raise ModelError('chain %d: lock-up latches %s in the netlist, %s in %s' %
                             (index, latches, entry['latches'], path))
        chains.append(chain)
    missing = sorted(set(expected) - set(chain.index for chain in chains))
    if missing:
        raise ModelError('chains %s are listed but have no scan_in port at level %s' % (missing, level))
    owner = {}
    for chain in chains:
        for cell in chain.cells:
            if cell in owner:
                raise ModelError('%s is on chains %d and %d' % (design.instances[cell].name, owner[cell], chain.index))
            owner[cell] = chain.index
    chains.sort(key=lambda chain: chain.index)
    return chains, owner, shift_pins


# TEST CONDITIONS

class Conditions:
    """Constant values under the test conditions and the capture clock of every sequential element."""

    def __init__(self, design, links, settings, chain_owner):
        self.design = design
        self.links = links
        self.settings = settings
        self.chain_owner = chain_owner
        self.value = [None] * len(design.net_names)
        self.pin_value = {}
        self.rule = {}
        self.trace_memo = {}

    def inputs_of(self, instance):
        return {pin: (self.value[net] if net is not None else None) for pin, net in instance.pins.items()}

    def output_values(self, index):
        instance = self.design.instances[index]
        cell = instance.cell
        values = self.inputs_of(instance)
        kind = cell.kind
        if kind in ('comb', 'tie'):
            return {pin: liberty.evaluate3(cell.pins[pin].tree, values) for pin in cell.outputs()}
        if kind == 'icg':
            return {cell.gated_output: liberty.evaluate3(('and', [('var', cell.clock_pin), cell.enable]), values)}
        if kind in ('ff', 'latch'):
            state = self.rule.get(index, (None, None))[1]
            result = {}
            for pin, which in cell.state_output.items():
                result[pin] = state if which == 0 or state is None else 1 - state
            return result
        return {pin: None for pin in cell.outputs()}

    def propagate(self, queue):
        links = self.links
        design = self.design
        while queue:
            net = queue.pop()
            for load in links.loads[net]:
                if load[0] != 'pin':
                    continue
                index = load[1]
                for pin, result in self.output_values(index).items():
                    if result is None:
                        continue
                    self.pin_value[(index, pin)] = result
                    target = design.instances[index].pins.get(pin)
                    if target is not None and self.value[target] is None:
                        self.value[target] = result
                        queue.append(target)

    def solve(self):
        design = self.design
        links = self.links
        settings = self.settings
        queue = []
        for net, source in enumerate(links.driver):
            result = None
            if source is None:
                continue
            if source[0] == 'const':
                result = source[1]
            elif source[0] == 'port':
                if source[1] in settings['const']:
                    result = settings['const'][source[1]]
                elif source[1] in settings['held']:
                    result = 0
            if result is not None:
                self.value[net] = result
                queue.append(net)
        for index, instance in enumerate(design.instances):
            if instance.cell.kind == 'tie':
                for pin, result in self.output_values(index).items():
                    self.pin_value[(index, pin)] = result
                    net = instance.pins.get(pin)
                    if net is not None:
                        self.value[net] = result
                        queue.append(net)
        self.propagate(queue)

        # settle the sequential elements off the chains
        sequential = [index for index, instance in enumerate(design.instances)
                      if instance.cell.kind in ('ff', 'latch') and index not in self.chain_owner]
        for _ in range(50):
            self.trace_memo = {}
            changed = []
            for index in sequential:
                if index in self.rule and self.rule[index][1] is not None:
                    continue
                rule = self.settle(index)
                previous = self.rule.get(index)
                self.rule[index] = rule
                if rule[1] is not None and (previous is None or previous[1] is None):
                    instance = design.instances[index]
                    for pin, result in self.output_values(index).items():
                        self.pin_value[(index, pin)] = result
                        net = instance.pins.get(pin)
                        if net is not None and self.value[net] is None:
                            self.value[net] = result
                            changed.append(net)
            if not changed:
                break
            self.propagate(changed)
        else:
            raise ModelError('constant values under the test conditions do not settle')
        self.trace_memo = {}
        for index in sequential:
            if self.rule[index][0] in ('unscanned', 'settled', 'held_clear'):
                self.rule[index] = self.settle(index)

    def settle(self, index):
        instance = self.design.instances[index]
        cell = instance.cell
        values = self.inputs_of(instance)
        functions = cell.ff if cell.kind == 'ff' else cell.latch
        clear = liberty.evaluate3(functions['clear'], values) if 'clear' in functions else 0
        preset = liberty.evaluate3(functions['preset'], values) if 'preset' in functions else 0
        if clear == 1:
            return ('held_clear', 0)
        if preset == 1:
            return ('held_preset', 1)
        if cell.kind == 'latch':
            if is_lockup(cell) and index in self.lockups:
                data = liberty.evaluate3(functions['data_in'], values)
                return ('lockup', data if clear == 0 and preset == 0 else None)
            enable = liberty.evaluate3(functions['enable'], values)
            if enable == 1:
                data = liberty.evaluate3(functions['data_in'], values)
                return ('transparent', data if clear == 0 and preset == 0 else None)
            return ('unscanned', None)
        data = liberty.evaluate3(functions['next_state'], values)
        clock = self.element_clock(index)
        if clock['pulse'] and data is not None and clear == 0 and preset == 0:
            return ('settled', data)
        return ('unscanned', None)

    def clock_pins(self, index):
        cell = self.design.instances[index].cell
        if cell.kind == 'ff':
            return liberty.variables(cell.ff['clocked_on'])
        if cell.kind == 'latch':
            return liberty.variables(cell.latch['enable'])
        if cell.kind == 'icg':
            return [cell.clock_pin]
        if cell.kind == 'macro':
            return [pin for pin in cell.order if cell.pins[pin].clock]
        return []

    def element_clock(self, index):
        instance = self.design.instances[index]
        cell = instance.cell
        pins = self.clock_pins(index)
        if len(pins) != 1:
            raise ModelError('%s: clock function with %d pins' % (instance.name, len(pins)))
        net = instance.pins.get(pins[0])
        if net is None:
            return dict(pulse=False, parity=0, factors=(), path=(), reason='unconnected clock', pin=pins[0])
        result = self.trace(net)
        parity = result['parity']
        if cell.kind == 'ff':
            tree = cell.ff['clocked_on']
            if tree[0] == 'not':
                parity ^= 1
        return dict(pulse=result['pulse'], parity=parity, factors=result['factors'],
                    path=result['path'], reason=result['reason'], pin=pins[0], source=result.get('source'))

    def trace(self, net):
        memo = self.trace_memo.get(net)
        if memo is not None:
            return memo
        design = self.design
        source = self.links.driver[net]
        none = lambda reason: dict(pulse=False, parity=0, factors=(), path=(), reason=reason)
        if source is None:
            result = none('undriven clock net %s' % design.net_names[net])
        elif source[0] == 'const':
            result = none('constant clock')
        elif source[0] == 'port':
            if source[1] in self.settings['pulse']:
                result = dict(pulse=True, parity=0, factors=(), path=(), reason='', source=source[1])
            elif source[1] in self.settings['held']:
                result = none('held clock %s' % source[1])
            elif source[1] in self.settings['const']:
                result = none('constant port %s' % source[1])
            else:
                result = none('clock from pattern input %s' % source[1])
        elif source[0] == 'boundary':
            result = none('clock from partition pin %s' % source[1])
        else:
            index, pin = source[1], source[2]
            instance = design.instances[index]
            cell = instance.cell
            if cell.kind == 'icg':
                upstream = self.trace(instance.pins[cell.clock_pin]) if instance.pins.get(cell.clock_pin) is not None \
                    else none('unconnected clock gate')
                result = dict(upstream)
                result['factors'] = upstream['factors'] + (('icg', index),)
                result['path'] = upstream['path'] + ((index, cell.clock_pin), (index, pin))
            elif cell.kind in ('comb', 'tie'):
                if self.value[net] is not None:
                    result = none('clock held at %d by %s' % (self.value[net], instance.name))
                else:
                    values = self.inputs_of(instance)
                    moving = [name for name in cell.inputs() if values.get(name) is None]
                    if len(moving) != 1:
                        raise ModelError('clock through %s (%s) with %d non-constant inputs under test: %s' %
                                         (instance.name, cell.name, len(moving), ', '.join(moving)))
                    name = moving[0]
                    tree = cell.pins[pin].tree
                    low = liberty.evaluate3(tree, dict(values, **{name: 0}))
                    high = liberty.evaluate3(tree, dict(values, **{name: 1}))
                    if low is None or high is None or low == high:
                        raise ModelError('clock through %s (%s): output not decided by %s' % (instance.name, cell.name, name))
                    upstream = self.trace(instance.pins[name])
                    result = dict(upstream)
                    result['parity'] = upstream['parity'] ^ low
                    if len(cell.inputs()) > 1:
                        result['factors'] = upstream['factors'] + (('sense', index, name, pin),)
                    result['path'] = upstream['path'] + ((index, name), (index, pin))
            else:
                result = none('clock from %s output of %s' % (cell.kind, instance.name))
        self.trace_memo[net] = result
        return result


# NODES

class Graph:
    def __init__(self):
        self.op = []
        self.fanin = []
        self.constants = {}

    def add(self, op, fanin=()):
        self.op.append(op)
        self.fanin.append(tuple(fanin))
        return len(self.op) - 1

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.add('CONST1' if value else 'CONST0')
        return self.constants[value]

    def build(self, tree, pins):
        kind = tree[0]
        if kind == 'var':
            return pins[tree[1]]
        if kind == 'const':
            return self.constant(tree[1])
        if kind == 'not':
            child = tree[1][0]
            if child[0] == 'not':
                return self.build(child[1][0], pins)
            if child[0] in ('and', 'or'):
                fanin = [self.build(grand, pins) for grand in child[1]]
                return self.add('NAND' if child[0] == 'and' else 'NOR', fanin)
            if child[0] == 'xor':
                fanin = [self.build(grand, pins) for grand in child[1]]
                return self.add('XNOR', fanin)
            return self.add('NOT', [self.build(child, pins)])
        fanin = [self.build(child, pins) for child in tree[1]]
        if kind == 'and':
            return self.add('AND', fanin)
        if kind == 'or':
            return self.add('OR', fanin)
        if kind == 'xor':
            return self.add('XOR', fanin)
        raise ModelError('unknown expression %r' % (tree,))


def hold_tree(functions, state):
    """State after the asynchronous clear or preset: clear forces 0, preset forces 1."""
    tree = state
    if 'clear' in functions:
        tree = ('and', [('not', [functions['clear']]), tree])
    if 'preset' in functions:
        tree = ('or', [functions['preset'], tree])
    return tree


class Builder:
    def __init__(self, design, links, conditions, chains, chain_owner, settings, level, previous=None):
        self.design = design
        self.links = links
        self.conditions = conditions
        self.chains = chains
        self.chain_owner = chain_owner
        self.settings = settings
        self.level = level
        self.previous = previous
        self.graph = previous.graph if previous is not None else Graph()
        self.suffix = ' in frame 2' if previous is not None else ''
        self.write_through = {}     # macro index: read data bits written through
        self.macro_x = {}           # macro index: why its read data stay X
        self.stem = [None] * len(design.net_names)
        self.pin_node = {}
        self.pis = []
        self.pos = []
        self.consts = []
        self.xs = []
        self.ppi = {}
        self.ppo = {}
        self.excluded_outputs = []
        self.enable_memo = {}
        self.element = {}
        self.virtual = collections.defaultdict(list)
        self.macro_inputs = set()

    def x_source(self, reason):
        node = self.graph.add('X')
        self.xs.append((node, reason + self.suffix))
        return node

    def input_pin(self, index, pin):
        key = (index, pin)
        node = self.pin_node.get(key)
        if node is None:
            net = self.design.instances[index].pins.get(pin)
            if net is None:
                source = self.x_source('unconnected input %s/%s' % (self.design.instances[index].name, pin))
            else:
                source = self.stem[net]
                if source is None:
                    raise ModelError('net %s used before its driver' % self.design.net_names[net])
            node = self.graph.add('BUF', [source])
            self.pin_node[key] = node
        return node

    def pin_map(self, index, names):
        return {name: self.input_pin(index, name) for name in names}

    def output_trees(self, index):
        """Expression of every output pin over input pin names, plus the extra leaf nodes it needs."""
        instance = self.design.instances[index]
        cell = instance.cell
        kind = cell.kind
        if kind in ('comb', 'tie'):
            return {pin: cell.pins[pin].tree for pin in cell.outputs()}, {}
        if kind == 'icg':
            return {cell.gated_output: ('and', [('var', cell.clock_pin), cell.enable])}, {}
        if kind == 'macro':
            written = self.read_data(index) if self.previous is not None else {}
            leaves = {}
            trees = {}
            for pin in cell.outputs():
                if pin in written:
                    leaves['$' + pin] = written[pin]
                else:
                    leaves['$' + pin] = self.x_source('%s read data %s' % (instance.name, pin))
                trees[pin] = ('var', '$' + pin)
            return trees, leaves
        if kind in ('ff', 'latch'):
            if index in self.chain_owner:
                if self.previous is not None:
                    node = self.graph.add('BUF', [self.previous.ppo[index]])
                else:
                    node = self.graph.add('PPI')
                self.ppi[index] = node
                return self.state_trees(cell, ('var', '$state')), {'$state': node}
            rule, value = self.conditions.rule[index]
            functions = cell.ff if kind == 'ff' else cell.latch
            if rule in ('settled', 'lockup', 'transparent'):
                data = functions['next_state'] if kind == 'ff' else functions['data_in']
                return self.state_trees(cell, hold_tree(functions, data)), {}
            reason = 'unscanned flop %s' % instance.name if kind == 'ff' else 'unscanned latch %s' % instance.name
            if rule in ('held_clear', 'held_preset'):
                reason += ' held in %s' % rule[5:]
            node = self.x_source(reason)
            return self.state_trees(cell, hold_tree(functions, ('var', '$state'))), {'$state': node}
        return {}, {}

    @staticmethod
    def state_trees(cell, tree):
        return {pin: (tree if which == 0 else ('not', [tree])) for pin, which in cell.state_output.items()}

    def build(self):
        design = self.design
        links = self.links
        graph = self.graph
        settings = self.settings

        # sources
        if self.previous is not None:
            # forces, constants and the capture clock are held through both pulses
            for net, node in enumerate(self.previous.stem):
                source = links.driver[net]
                if node is not None and (source is None or source[0] in ('port', 'boundary', 'const')):
                    self.stem[net] = node
        for name, direction, net in design.ports:
            if direction != 'input' or self.previous is not None:
                continue
            if name in settings['const']:
                node = graph.add('CONST1' if settings['const'][name] else 'CONST0')
                self.consts.append((node, name, settings['const'][name]))
            elif name in settings['held']:
                node = graph.add('CONST0')
                self.consts.append((node, name, 0))
            elif name in settings['pulse']:
                node = self.x_source('%s capture clock' % name)
            else:
                node = graph.add('PI')
                self.pis.append((node, name))
            self.stem[net] = node
        for name, direction, net in design.boundary:
            if direction == 'output' and self.previous is None:
                node = graph.add('PI')
                self.pis.append((node, name))
                self.stem[net] = node
        for net, source in enumerate(links.driver):
            if self.previous is not None:
                break
            if source is not None and source[0] == 'const':
                self.stem[net] = graph.constant(source[1])
            elif source is None and links.loads[net]:
                self.stem[net] = self.x_source('undriven net %s' % design.net_names[net])

        # output functions in topological order
        trees = {}
        waiting = {}
        dependents = collections.defaultdict(list)
        ready = collections.deque()
        for index, instance in enumerate(design.instances):
            outputs, leaves = self.output_trees(index)
            if not outputs:
                continue
            trees[index] = (outputs, leaves)
            needed = set()
            for tree in outputs.values():
                for name in liberty.variables(tree):
                    if name in leaves:
                        continue
                    net = instance.pins.get(name)
                    if net is not None and self.stem[net] is None:
                        needed.add(net)
            waiting[index] = len(needed)
            for net in needed:
                dependents[net].append(index)
            if not needed:
                ready.append(index)
        done = 0
        while ready:
            index = ready.popleft()
            done += 1
            instance = design.instances[index]
            outputs, leaves = trees[index]
            for pin, tree in outputs.items():
                names = [name for name in liberty.variables(tree) if name not in leaves]
                pins = dict(self.pin_map(index, names))
                pins.update(leaves)
                node = graph.add('BUF', [graph.build(tree, pins)])
                self.pin_node[(index, pin)] = node
                net = instance.pins.get(pin)
                if net is not None:
                    self.stem[net] = node
                    for dependent in dependents.pop(net, ()):
                        waiting[dependent] -= 1
                        if waiting[dependent] == 0:
                            ready.append(dependent)
        if done != len(trees):
            stuck = [design.instances[index].name for index, count in waiting.items() if count > 0]
            raise ModelError('combinational loop through %d cells, e.g. %s' % (len(stuck), ', '.join(stuck[:5])))

        # every remaining pin
        for index, instance in enumerate(design.instances):
            for pin in instance.cell.inputs():
                self.input_pin(index, pin)
                if instance.cell.kind == 'macro':
                    self.macro_inputs.add(self.pin_node[(index, pin)])
            for pin in instance.cell.outputs():
                if (index, pin) not in self.pin_node:
                    raise ModelError('%s/%s has no node' % (instance.name, pin))

        # captured state of the scan cells
        for chain in self.chains:
            for index in chain.cells:
                self.ppo[index] = self.capture(index)

        # clock pins lead to the state they clock
        for index, instance in enumerate(design.instances):
            kind = instance.cell.kind
            if kind not in ('ff', 'latch'):
                continue
            targets = [self.pin_node[(index, pin)] for pin in instance.cell.outputs()]
            if index in self.ppo:
                targets.append(self.ppo[index])
            for pin in self.conditions.clock_pins(index):
                self.virtual[self.pin_node[(index, pin)]].extend(targets)

        # observed outputs
        for name, direction, net in design.ports:
            if direction != 'output':
                continue
            match = SCAN_OUT.match(name)
            if match and any(chain.index == int(match.group(1)) for chain in self.chains):
                continue
            if self.conditions.value[net] is not None:
                self.excluded_outputs.append((name, self.conditions.value[net]))
                continue
            node = self.stem[net]
            if node is None:
                raise ModelError('output %s is undriven' % name)
            self.pos.append((node, name))
        for name, direction, net in design.boundary:
            if direction == 'input':
                node = self.stem[net]
                if node is None:
                    raise ModelError('partition pin %s is undriven' % name)
                self.pos.append((node, name))

    def enable_node(self, factor):
        node = self.enable_memo.get(factor)
        if node is not None:
            return node
        graph = self.graph
        if factor[0] == 'icg':
            index = factor[1]
            cell = self.design.instances[index].cell
            names = liberty.variables(cell.enable)
            node = graph.build(cell.enable, self.pin_map(index, names))
        else:
            index, moving, output = factor[1], factor[2], factor[3]
            cell = self.design.instances[index].cell
            tree = cell.pins[output].tree
            names = [name for name in liberty.variables(tree) if name != moving]
            pins = self.pin_map(index, names)
            low = graph.build(liberty.substitute(tree, moving, ('const', 0)), pins)
            high = graph.build(liberty.substitute(tree, moving, ('const', 1)), pins)
            node = graph.add('XOR', [low, high])
        self.enable_memo[factor] = node
        return node

    def capture(self, index):
        graph = self.graph
        instance = self.design.instances[index]
        cell = instance.cell
        clock = self.conditions.element_clock(index)
        self.element[index] = clock
        ppi = self.ppi[index]
        names = [name for name in liberty.variables(cell.ff['next_state'])]
        pins = self.pin_map(index, names)
        if not clock['pulse']:
            state = ppi
        else:
            captured = graph.build(cell.ff['next_state'], pins)
            factors = [self.enable_node(factor) for factor in clock['factors']]
            if factors:
                enable = factors[0] if len(factors) == 1 else graph.add('AND', factors)
                state = graph.add('OR', [graph.add('AND', [enable, captured]),
                                         graph.add('AND', [graph.add('NOT', [enable]), ppi])])
            else:
                state = captured
        extra = [name for name in ('clear', 'preset') if name in cell.ff]
        if extra:
            names = []
            for name in extra:
                names.extend(liberty.variables(cell.ff[name]))
            pins = self.pin_map(index, names)
            pins['$state'] = state
            state = graph.build(hold_tree(cell.ff, ('var', '$state')), pins)
        return state

    # WRITE-THROUGH

    def mux(self, select, inverted, high, low):
        graph = self.graph
        if high == low:
            return high
        # The consensus term keeps the mux known when both legs agree and the select is X.
        return graph.add('OR', [graph.add('AND', [select, high]), graph.add('AND', [inverted, low]),
                                graph.add('AND', [high, low])])

    def clock_enable(self, index, pin):
        """Frame-1 condition for a rising capture edge on a macro clock pin."""
        previous = self.previous
        graph = self.graph
        net = self.design.instances[index].pins.get(pin)
        if net is None:
            return graph.constant(0), 'unconnected'
        clock = self.conditions.trace(net)
        if not clock['pulse']:
            return graph.constant(0), clock['reason']
        if clock['parity']:
            return graph.constant(0), 'falling edge'
        factors = [previous.enable_node(factor) for factor in clock['factors']]
        if not factors:
            return graph.constant(1), 'ungated'
        if len(factors) == 1:
            return factors[0], 'gated'
        return graph.add('AND', factors), 'gated'

    def read_data(self, index):
        """Frame-2 read data of a one-port macro that wrote through in pulse 1; other bits stay X."""
        instance = self.design.instances[index]
        bits = one_port_bits(instance.cell)
        if bits is None:
            two_port = any(name.startswith('B_') for name in instance.cell.order)
            self.macro_x[index] = 'two-port macro' if two_port else 'pins differ from the one-port kit macro'
            return {}
        previous = self.previous
        graph = self.graph
        pin = lambda name: previous.pin_node[(index, name)]
        select = pin('A_BIST_EN')
        inverted = graph.add('NOT', [select])
        function_clock, function_reason = self.clock_enable(index, 'A_CLK')
        bist_clock, bist_reason = self.clock_enable(index, 'A_BIST_CLK')
        if function_clock == graph.constant(0) and bist_clock == graph.constant(0):
            self.macro_x[index] = 'no capture edge (A_CLK %s, A_BIST_CLK %s)' % (function_reason, bist_reason)
            return {}
        clock = self.mux(select, inverted, bist_clock, function_clock)
        controls = [clock] + [self.mux(select, inverted, pin('A_BIST_' + name), pin('A_' + name))
                              for name in ('MEN', 'WEN', 'REN')]
        common = graph.add('AND', controls)
        written = {}
        for output, mask, data, bist_mask, bist_data in bits:
            enable = graph.add('AND', [common, self.mux(select, inverted, pin(bist_mask), pin(mask))])
            value = self.mux(select, inverted, pin(bist_data), pin(data))
            unknown = self.x_source('%s read data %s unless written through' % (instance.name, output))
            written[output] = graph.add('OR', [graph.add('AND', [enable, value]),
                                               graph.add('AND', [graph.add('NOT', [enable]), unknown])])
        for name in ('A_CLK', 'A_BIST_CLK'):
            self.virtual[pin(name)].extend(written.values())
        self.write_through[index] = dict(bits=len(written), clock=function_reason, bist_clock=bist_reason)
        return written


ONE_PORT_CONTROLS = ('A_CLK', 'A_MEN', 'A_WEN', 'A_REN', 'A_BIST_EN', 'A_BIST_CLK', 'A_BIST_MEN', 'A_BIST_WEN',
                     'A_BIST_REN')
READ_DATA = re.compile(r'^A_DOUT\[(\d+)\]$')


def one_port_bits(cell):
    """(read data, mask, data, BIST mask, BIST data) pins of a one-port kit SRAM, None for other macros."""
    if cell.kind != 'macro' or any(not name.startswith('A_') for name in cell.order):
        return None
    if any(name not in cell.pins or cell.pins[name].direction != 'input' for name in ONE_PORT_CONTROLS):
        return None
    bits = []
    for output in cell.outputs():
        match = READ_DATA.match(output)
        if not match:
            return None
        names = ['A_%s[%s]' % (bus, match.group(1)) for bus in ('BM', 'DIN', 'BIST_BM', 'BIST_DIN')]
        if any(name not in cell.pins or cell.pins[name].direction != 'input' for name in names):
            return None
        bits.append(tuple([output] + names))
    return bits or None


# FAULTS

class UnionFind:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        parent = self.parent
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first < second:
            self.parent[second] = first
        else:
            self.parent[first] = second


def equivalent_pins(cell):
    """(input pin, stuck value, output stuck value) of a single-output combinational cell."""
    if cell.kind != 'comb' or len(cell.outputs()) != 1:
        return []
    output = cell.outputs()[0]
    tree = cell.pins[output].tree
    inputs = cell.inputs()
    pairs = []
    for name in inputs:
        for stuck in (0, 1):
            reduced = liberty.substitute(tree, name, ('const', stuck))
            table, _, mask = liberty.truth_table(reduced, inputs)
            if table == 0:
                pairs.append((name, stuck, 0))
            elif table == mask:
                pairs.append((name, stuck, 1))
    return pairs


def reachability(graph, observe, macro_inputs, virtual):
    count = len(graph.op)
    fanout = [[] for _ in range(count)]
    for node, fanin in enumerate(graph.fanin):
        for source in fanin:
            fanout[source].append(node)
    for node, targets in virtual.items():
        fanout[node].extend(targets)
    reach_observe = bytearray(count)
    reach_macro = bytearray(count)
    for node in observe:
        reach_observe[node] = 1
    for node in macro_inputs:
        reach_macro[node] = 1

    # virtual edges may point forward in id, so iterate until stable
    while True:
        changed = False
        for node in range(count - 1, -1, -1):
            observe_flag = reach_observe[node]
            macro_flag = reach_macro[node]
            if observe_flag and macro_flag:
                continue
            for target in fanout[node]:
                if reach_observe[target] and not observe_flag:
                    observe_flag = 1
                if reach_macro[target] and not macro_flag:
                    macro_flag = 1
            if observe_flag != reach_observe[node] or macro_flag != reach_macro[node]:
                reach_observe[node] = observe_flag
                reach_macro[node] = macro_flag
                changed = True
        if not changed or not virtual:
            break
    return reach_observe, reach_macro


def held_clock_blocked(design, links, conditions, index, pin):
    """True when a stuck value on this pin of a held clock leg cannot pass the cells it feeds."""
    instance = design.instances[index]
    cell = instance.cell
    queue = [(index, pin)]
    seen = set()
    while queue:
        index, pin = queue.pop()
        if (index, pin) in seen:
            continue
        seen.add((index, pin))
        instance = design.instances[index]
        cell = instance.cell
        if cell.pins[pin].direction == 'output':
            net = instance.pins.get(pin)
            if net is None:
                continue
            for load in links.loads[net]:
                if load[0] != 'pin':
                    return False
                queue.append((load[1], load[2]))
            continue
        if cell.kind != 'comb':
            return False
        kind = single_input_kind(cell)
        output = cell.outputs()[0]
        if kind is not None:
            queue.append((index, output))
            continue
        values = conditions.inputs_of(instance)
        tree = cell.pins[output].tree
        for name, value in values.items():
            if name != pin and value is not None:
                tree = liberty.substitute(tree, name, ('const', value))
        free = [name for name in cell.inputs() if name == pin or values.get(name) is None]
        low = liberty.truth_table(liberty.substitute(tree, pin, ('const', 0)), free)[0]
        high = liberty.truth_table(liberty.substitute(tree, pin, ('const', 1)), free)[0]
        if low != high:
            return False
    return True


def fault_list(design, links, conditions, builder, chains, shift_pins, first=None):
    faults = []                 # [node, stuck, instance index, pin]
    index_of = {}
    for index, instance in enumerate(design.instances):
        for pin in instance.cell.order:
            for stuck in (0, 1):
                index_of[(index, pin, stuck)] = len(faults)
                faults.append((builder.pin_node[(index, pin)], stuck, index, pin))

    # equivalence
    union = UnionFind(len(faults))
    pairs_by_cell = {}
    for index, instance in enumerate(design.instances):
        cell = instance.cell
        if cell.name not in pairs_by_cell:
            pairs_by_cell[cell.name] = equivalent_pins(cell)
        pairs = pairs_by_cell[cell.name]
        if pairs:
            output = cell.outputs()[0]
            for name, stuck, result in pairs:
                union.union(index_of[(index, name, stuck)], index_of[(index, output, result)])
    for net, source in enumerate(links.driver):
        if source is None or source[0] != 'pin':
            continue
        loads = links.loads[net]
        if len(loads) != 1 or loads[0][0] != 'pin':
            continue
        for stuck in (0, 1):
            union.union(index_of[(source[1], source[2], stuck)], index_of[(loads[0][1], loads[0][2], stuck)])

    # preclasses
    preclass = {}
    for load in shift_pins:
        if load[0] != 'pin':
            continue
        index, pin = load[1], load[2]
        for stuck in (0, 1):
            preclass[index_of[(index, pin, stuck)]] = ('chain', 'shift_path')
    for chain in chains:
        for index in chain.lockups:
            instance = design.instances[index]
            cell = instance.cell
            for name in liberty.variables(cell.latch['enable']):
                opaque = 1 - liberty.evaluate3(cell.latch['enable'], {name: 1})
                preclass[index_of[(index, name, opaque)]] = ('chain', 'lockup_closed')
            if 'clear' in cell.latch:
                for name in liberty.variables(cell.latch['clear']):
                    active = 1 if liberty.evaluate3(cell.latch['clear'], {name: 1}) == 1 else 0
                    preclass[index_of[(index, name, active)]] = ('chain', 'lockup_cleared')
    clock_chain = set()
    for chain in chains:
        for index in chain.cells:
            clock = builder.element[index]
            if not clock['pulse']:
                continue
            clock_chain.add((index, clock['pin']))
            clock_chain.update(clock['path'])
    for index, pin in clock_chain:
        for stuck in (0, 1):
            preclass.setdefault(index_of[(index, pin, stuck)], ('chain', 'shift_clock'))

    held_clear = [index for index, rule in conditions.rule.items() if rule[0] == 'held_clear']
    for index in held_clear:
        cell = design.instances[index].cell
        functions = cell.ff if cell.kind == 'ff' else cell.latch
        clear_pins = set(liberty.variables(functions.get('clear', ('const', 0))))
        for pin in cell.inputs():
            if pin in clear_pins:
                continue
            for stuck in (0, 1):
                preclass.setdefault(index_of[(index, pin, stuck)], ('tied', 'held_in_clear'))

    for (index, pin), value in conditions.pin_value.items():
        preclass.setdefault(index_of[(index, pin, value)], ('tied', 'constant_%d' % value))
    for index, instance in enumerate(design.instances):
        for pin, net in instance.pins.items():
            if net is None or (index, pin) in conditions.pin_value:
                continue
            value = conditions.value[net]
            if value is not None:
                preclass.setdefault(index_of[(index, pin, value)], ('tied', 'constant_%d' % value))

    # held clock legs
    held_nets = set()
    queue = [net for name, direction, net in design.ports if name in conditions.settings['held']]
    while queue:
        net = queue.pop()
        if net in held_nets:
            continue
        held_nets.add(net)
        for load in links.loads[net]:
            if load[0] == 'pin' and single_input_kind(design.instances[load[1]].cell):
                output = design.instances[load[1]].pins.get(design.instances[load[1]].cell.outputs()[0])
                if output is not None:
                    queue.append(output)
    for net in held_nets:
        value = conditions.value[net]
        if value is None:
            continue
        pins = [(load[1], load[2]) for load in links.loads[net] if load[0] == 'pin']
        source = links.driver[net]
        if source and source[0] == 'pin':
            pins.append((source[1], source[2]))
        for index, pin in pins:
            if held_clock_blocked(design, links, conditions, index, pin):
                preclass.setdefault(index_of[(index, pin, 1 - value)], ('tied', 'unselected_clock_leg'))

    if first is None:
        observe = [node for node, name in builder.pos] + list(builder.ppo.values())
        reach_observe, reach_macro = reachability(builder.graph, observe, builder.macro_inputs, builder.virtual)
        sites = {}
    else:
        # two frames: measure before pulse 1, unload after pulse 2
        observe = [node for node, name in first.pos] + list(builder.ppo.values())
        virtual = collections.defaultdict(list)
        for edges in (first.virtual, builder.virtual):
            for node, targets in edges.items():
                virtual[node].extend(targets)
        reach_observe, reach_macro = reachability(builder.graph, observe, builder.macro_inputs | first.macro_inputs,
                                                  virtual)
        sites = {fault_id: first.pin_node[(index, pin)] for fault_id, (node, stuck, index, pin) in enumerate(faults)}
    for fault_id, (node, stuck, index, pin) in enumerate(faults):
        site = sites.get(fault_id, node)
        if fault_id in preclass or reach_observe[node] or reach_observe[site]:
            continue
        preclass[fault_id] = ('macro', 'macro_inputs_only') if reach_macro[node] or reach_macro[site] else \
            ('unused', 'no_observe_path')

    # one preclass a class: any member's structural proof holds for the whole class
    representative = [union.find(fault_id) for fault_id in range(len(faults))]
    rank = {'chain': 0, 'tied': 1, 'unused': 2, 'macro': 3}
    chosen = {}
    conflicts = []
    for fault_id, extra in preclass.items():
        rep = representative[fault_id]
        if rep not in chosen or rank[extra[0]] < rank[chosen[rep][0]]:
            if rep in chosen and extra[0] == 'chain' and chosen[rep][0] != 'chain':
                conflicts.append(fault_id)
            chosen[rep] = extra
        elif chosen[rep][0] == 'chain' and extra[0] != 'chain':
            conflicts.append(fault_id)
    if conflicts:
        node, stuck, index, pin = faults[conflicts[0]]
        raise ModelError('%d equivalence classes hold a chain fault and an undetectable one, e.g. %s/%s stuck-at %d' %
                         (len(conflicts), design.instances[index].name, pin, stuck))
    preclass = {fault_id: chosen[representative[fault_id]] for fault_id in range(len(faults))
                if representative[fault_id] in chosen}
    return faults, representative, preclass


# OUTPUT

def write_model(path, level, builder, chains, design, faults, representative, preclass):
    graph = builder.graph
    with open(path, 'w') as handle:
        write = handle.write
        write('model 1\n')
        write('level %s\n' % level)
        for node, (op, fanin) in enumerate(zip(graph.op, graph.fanin)):
            write('node %d %s%s\n' % (node, op, ''.join(' %d' % source for source in fanin)))
        for node, name in builder.pis:
            write('pi %d %s\n' % (node, name))
        for node, name in builder.pos:
            write('po %d %s\n' % (node, name))
        for node, name, value in builder.consts:
            write('const %d %s %d\n' % (node, name, value))
        for node, reason in builder.xs:
            write('x %d %s\n' % (node, reason))
        for chain in chains:
            write('chain %d %s %s %d\n' % (chain.index, chain.scan_in, chain.scan_out, len(chain.cells)))
            for position, index in enumerate(chain.cells):
                write('cell %d %d %d %d %s %d\n' % (chain.index, position, builder.ppi[index], builder.ppo[index],
                                                    design.instances[index].name, chain.invert[position]))
        for fault_id, (node, stuck, index, pin) in enumerate(faults):
            extra = preclass.get(fault_id)
            write('fault %d %d %d %s/%s %d%s\n' % (fault_id, node, stuck, design.instances[index].name, pin,
                                                 representative[fault_id],
                                                 ' %s %s' % extra if extra else ''))


def write_two_frames(path, level, first, second, chains, design, faults, representative, preclass):
    graph = second.graph
    with open(path, 'w') as handle:
        write = handle.write
        write('model 1\n')
        write('level %s\n' % level)
        write('frames 2\n')
        for node, (op, fanin) in enumerate(zip(graph.op, graph.fanin)):
            write('node %d %s%s\n' % (node, op, ''.join(' %d' % source for source in fanin)))
        for node, name in first.pis:
            write('pi %d %s\n' % (node, name))
        for node, name in first.pos:
            write('po %d %s\n' % (node, name))
        for node, name, value in first.consts:
            write('const %d %s %d\n' % (node, name, value))
        for node, reason in first.xs + second.xs:
            write('x %d %s\n' % (node, reason))
        for chain in chains:
            write('chain %d %s %s %d\n' % (chain.index, chain.scan_in, chain.scan_out, len(chain.cells)))
            for position, index in enumerate(chain.cells):
                write('cell %d %d %d %d %s %d\n' % (chain.index, position, first.ppi[index], second.ppo[index],
                                                    design.instances[index].name, chain.invert[position]))
        for fault_id, (node, stuck, index, pin) in enumerate(faults):
            extra = preclass.get(fault_id)
            write('fault %d %d %d %s/%s %d%s\n' % (fault_id, node, stuck, design.instances[index].name, pin,
                                                 representative[fault_id],
                                                 ' %s %s' % extra if extra else ''))
            write('site %d %d\n' % (fault_id, first.pin_node[(index, pin)]))


def check_topological(graph):
    for node, fanin in enumerate(graph.fanin):
        for source in fanin:
            if source >= node:
                raise ModelError('node %d reads node %d, not in topological order' % (node, source))
        op = graph.op[node]
        if op in ('XOR', 'XNOR') and len(fanin) != 2:
            raise ModelError('node %d: %s with %d fanins' % (node, op, len(fanin)))
        if op in ('AND', 'OR', 'NAND', 'NOR') and len(fanin) < 2:
            raise ModelError('node %d: %s with %d fanins' % (node, op, len(fanin)))
        if op in ('BUF', 'NOT') and len(fanin) != 1:
            raise ModelError('node %d: %s with %d fanins' % (node, op, len(fanin)))


def main():
    parser = argparse.ArgumentParser(description='Scan test model of a level of the netlist')
    parser.add_argument('--level', required=True)
    parser.add_argument('--top', help='top module of a small netlist (levels other than pair, top, block)')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--chains', action='append', default=[],
                        help='chain list; with two, the first is the partition\'s')
    parser.add_argument('--pulse', action='append', help='clock port pulsed in capture')
    parser.add_argument('--held', action='append', help='clock port held low')
    parser.add_argument('--const', action='append', help='PORT=VALUE held by the test')
    parser.add_argument('--frames', type=int, choices=(1, 2), default=1,
                        help='2: two capture pulses, the second seeing the first\'s state and SRAM write-through')
    parser.add_argument('--out', required=True)
    parser.add_argument('--summary', required=True)
    arguments = parser.parse_args()

    start = time.time()
    try:
        if arguments.level in LEVELS:
            settings = dict(LEVELS[arguments.level])
        else:
            if not arguments.top:
                raise ModelError('level %s needs --top' % arguments.level)
            settings = dict(top=arguments.top, pulse=[], held=[], const={}, partition=None, flatten=False)
        if arguments.top:
            settings['top'] = arguments.top
        if arguments.pulse is not None:
            settings['pulse'] = arguments.pulse
        if arguments.held is not None:
            settings['held'] = arguments.held
        if arguments.const is not None:
            settings['const'] = {}
            for item in arguments.const:
                name, _, value = item.partition('=')
                if value not in ('0', '1'):
                    raise ModelError('--const %s: value must be 0 or 1' % item)
                settings['const'][name] = int(value)
        summary = run(arguments, settings)
    except (ModelError, liberty.LibertyError, netlist.NetlistError, OSError) as error:
        print('ERROR: %s' % error, file=sys.stderr)
        return 1
    summary['run_time_s'] = round(time.time() - start, 1)
    with open(arguments.summary, 'w') as handle:
        json.dump(summary, handle, indent=1)
        handle.write('\n')
    print('model %s: %d nodes, %d pis, %d pos, %d chains, %d faults (%d collapsed), %.1f s' %
          (arguments.level, summary['nodes'], summary['pis'], summary['pos'], len(summary['chains']),
           summary['faults']['uncollapsed'], summary['faults']['collapsed'], summary['run_time_s']))
    if arguments.frames == 2:
        through = summary['write_through']
        print('two frames: %d read data bits of %d macros written through, %d stay X' %
              (through['read_data_bits'], len(through['macros']), through['x_read_data_bits']))
    return 0


def run(arguments, settings):
    cells = liberty.read_liberty(arguments.liberty)
    modules = netlist.read_netlists(arguments.netlist)
    design = build_design(modules, cells, settings['top'], settings['partition'], settings['flatten'])
    port_names = {name for name, direction, net in design.ports}
    for name in list(settings['pulse']) + list(settings['held']) + list(settings['const']):
        if name not in port_names:
            raise ModelError('port %s of the test conditions is not a port of %s' % (name, settings['top']))
    links = Connectivity(design, settings)

    partitions = []
    if settings['partition']:
        names = sorted({instance_name for instance_name in
                        [name.split('/')[0] for name, direction, net in design.boundary] +
                        [instance.name.split('/')[0] for instance in design.instances if '/' in instance.name]})
        for name in names:
            match = re.match(r'^u_pair(\d+)$', name)
            if not match:
                raise ModelError('partition instance %s is not named u_pair<k>' % name)
            partitions.append((int(match.group(1)), name + '/'))
    chain_files = []
    if arguments.level == 'pair' or (not settings['partition'] and len(arguments.chains) == 1):
        chain_files = [(arguments.chains[0], 'level')] if arguments.chains else []
    elif arguments.level == 'top':
        if len(arguments.chains) != 2:
            raise ModelError('level top needs the partition and top chain files')
        chain_files = [(arguments.chains[1], 'level')]
    elif arguments.level == 'block':
        if len(arguments.chains) != 2:
            raise ModelError('level block needs the partition and top chain files')
        chain_files = [(arguments.chains[0], 'partition'), (arguments.chains[1], 'level')]
    else:
        chain_files = [(path, 'level') for path in arguments.chains]
    if not chain_files:
        raise ModelError('no chain file given')
    chains, chain_owner, shift_pins = trace_chains(design, links, chain_files, arguments.level, partitions)

    conditions = Conditions(design, links, settings, chain_owner)
    conditions.lockups = {index for chain in chains for index in chain.lockups}
    conditions.solve()

    builder = Builder(design, links, conditions, chains, chain_owner, settings, arguments.level)
    builder.build()
    check_topological(builder.graph)
    faults, representative, preclass = fault_list(design, links, conditions, builder, chains, shift_pins)
    if arguments.frames == 1:
        write_model(arguments.out, arguments.level, builder, chains, design, faults, representative, preclass)
        return summarize(arguments, settings, design, links, conditions, builder, chains, faults, representative,
                         preclass)

    frame_one_nodes = len(builder.graph.op)
    second = Builder(design, links, conditions, chains, chain_owner, settings, arguments.level, previous=builder)
    second.build()
    check_topological(second.graph)
    faults_two, representative_two, preclass_two = fault_list(design, links, conditions, second, chains, shift_pins,
                                                              first=builder)
    # The engine merges the results of both models by fault id.
    names = [(stuck, index, pin) for node, stuck, index, pin in faults]
    if names != [(stuck, index, pin) for node, stuck, index, pin in faults_two] or \
            representative != representative_two:
        raise ModelError('the two-frame fault list differs from the one-frame list in ids, names or representatives')
    write_two_frames(arguments.out, arguments.level, builder, second, chains, design, faults_two, representative_two,
                     preclass_two)
    summary = summarize(arguments, settings, design, links, conditions, builder, chains, faults, representative,
                        preclass)
    summary['nodes_frame_1'] = frame_one_nodes
    return summarize_frames(summary, design, builder, second, faults, preclass, preclass_two)


def count_x(xs):
    kinds = collections.Counter()
    for node, reason in xs:
        if ' read data ' in reason:
            kinds['macro read data written through' if 'unless written through' in reason else
                  'macro read data'] += 1
        elif reason.startswith('unscanned'):
            kinds[' '.join(reason.split()[:2]) + (' held in clear or preset' if ' held in ' in reason else '')] += 1
        elif reason.endswith('capture clock'):
            kinds['capture clock'] += 1
        else:
            kinds[' '.join(reason.split()[:2])] += 1
    return dict(sorted(kinds.items()))


def summarize_frames(summary, design, first, second, faults, preclass, preclass_two):
    macros = {design.instances[index].name: through for index, through in sorted(second.write_through.items())}
    stay_x = {design.instances[index].name: reason for index, reason in sorted(second.macro_x.items())}
    x_bits = sum(len(design.instances[index].cell.outputs()) for index in second.macro_x)
    changed = collections.Counter()
    for fault_id in range(len(faults)):
        before = preclass.get(fault_id, ('none', ''))[0]
        after = preclass_two.get(fault_id, ('none', ''))[0]
        if before != after:
            changed['%s to %s' % (before, after)] += 1
    summary.update({
        'frames': 2,
        'nodes': len(second.graph.op),
        'x_sources': {'frame 1': count_x(first.xs), 'frame 2': count_x(second.xs)},
        'write_through': {
            'rule': 'frame-2 A_DOUT[i] = DIN[i] where the BIST-muxed MEN, WEN, REN, BM[i] and a rising edge of the '
                    'BIST-muxed clock are 1 in frame 1, else X',
            'macros': macros, 'read_data_bits': sum(through['bits'] for through in macros.values()),
            'x_macros': stay_x, 'x_read_data_bits': x_bits},
        'faults_same_as_one_frame': True,
        'preclass_one_frame': summary['preclass'],
        'preclass': dict(sorted(collections.Counter(value[0] for value in preclass_two.values()).items())),
        'preclass_reasons': dict(sorted(collections.Counter('%s %s' % value
                                                            for value in preclass_two.values()).items())),
        'preclass_changes': dict(sorted(changed.items())),
    })
    return summary


def summarize(arguments, settings, design, links, conditions, builder, chains, faults, representative, preclass):
    cells_by_kind = collections.Counter()
    cell_types = collections.Counter()
    for instance in design.instances:
        kind = instance.cell.kind
        if kind == 'ff' and is_scan_cell(instance.cell):
            kind = 'scan_ff'
        cells_by_kind[kind] += 1
        cell_types[instance.cell.name] += 1
    x_kinds = collections.Counter()
    for node, reason in builder.xs:
        if ' read data ' in reason:
            x_kinds['macro read data'] += 1
        elif reason.startswith('unscanned'):
            x_kinds[' '.join(reason.split()[:2]) + (' held in clear or preset' if ' held in ' in reason else '')] += 1
        elif reason.endswith('capture clock'):
            x_kinds['capture clock'] += 1
        else:
            x_kinds[' '.join(reason.split()[:2])] += 1

    # clocks of every sequential element
    clock_counts = collections.Counter()
    falling = []
    no_pulse = collections.Counter()
    for index, instance in enumerate(design.instances):
        if instance.cell.kind not in ('ff', 'latch', 'macro'):
            continue
        clocks = []
        if instance.cell.kind == 'macro':
            for pin in conditions.clock_pins(index):
                net = instance.pins.get(pin)
                clocks.append(conditions.trace(net) if net is not None else dict(pulse=False, parity=0, factors=(),
                                                                                 reason='unconnected clock'))
        else:
            clocks.append(builder.element.get(index) or conditions.element_clock(index))
        for clock in clocks:
            if not clock['pulse']:
                clock_counts['no_pulse'] += 1
                no_pulse[clock['reason'].split(' by ')[0] if 'held at' in clock['reason'] else clock['reason']] += 1
                continue
            if clock['parity']:
                clock_counts['falling_edge'] += 1
                falling.append(instance.name)
            if any(factor[0] == 'icg' for factor in clock['factors']):
                clock_counts['gated'] += 1
            else:
                clock_counts['ungated'] += 1
            if any(factor[0] == 'sense' for factor in clock['factors']):
                clock_counts['through_clock_mux_or_logic'] += 1

    rules = collections.Counter()
    for index, (rule, value) in conditions.rule.items():
        rules[rule] += 1
    off_chain_scan = [instance.name for index, instance in enumerate(design.instances)
                      if is_scan_cell(instance.cell) and index not in builder.chain_owner]
    scan_clear_logic = []
    for chain in chains:
        for index in chain.cells:
            instance = design.instances[index]
            values = conditions.inputs_of(instance)
            if 'clear' in instance.cell.ff and liberty.evaluate3(instance.cell.ff['clear'], values) is None:
                scan_clear_logic.append(instance.name)

    preclass_counts = collections.Counter(value[0] for value in preclass.values())
    preclass_reasons = collections.Counter('%s %s' % value for value in preclass.values())
    mixed = 0
    members = collections.defaultdict(set)
    for fault_id, rep in enumerate(representative):
        members[rep].add(preclass.get(fault_id, ('', ''))[0])
    for classes in members.values():
        if len(classes) > 1:
            mixed += 1
    summary = {
        'level': arguments.level,
        'top': settings['top'],
        'netlists': arguments.netlist,
        'liberty': arguments.liberty,
        'chain_files': arguments.chains,
        'test_conditions': {'const': settings['const'], 'held_low': settings['held'], 'pulse': settings['pulse']},
        'cells': dict(sorted(cells_by_kind.items())),
        'cell_types': dict(sorted(cell_types.items())),
        'nets': len(design.net_names),
        'nodes': len(builder.graph.op),
        'pis': len(builder.pis),
        'pos': len(builder.pos),
        'consts': len(builder.consts),
        'outputs_constant_not_observed': dict(builder.excluded_outputs),
        'x_sources': dict(sorted(x_kinds.items())),
        'chains': {str(chain.index): {'scan_in': chain.scan_in, 'scan_out': chain.scan_out, 'length': len(chain.cells),
                                      'inverted_cells': sum(chain.invert),
                                      'inversions_scan_in_to_scan_out': chain.total_invert,
                                      'lockup_latches': [design.instances[index].name for index in chain.lockups]}
                   for chain in chains},
        'scan_cells_on_no_chain': {'count': len(off_chain_scan), 'first': off_chain_scan[:20]},
        'scan_cells_with_clear_from_logic': {'count': len(scan_clear_logic), 'first': scan_clear_logic[:20]},
        'clocks': dict(sorted(clock_counts.items())),
        'no_pulse_reasons': dict(sorted(no_pulse.items())),
        'falling_edge_elements': falling[:50],
        'sequential_rules': dict(sorted(rules.items())),
        'faults': {'uncollapsed': len(faults), 'pins': len(faults) // 2,
                   'collapsed': sum(1 for fault_id, rep in enumerate(representative) if fault_id == rep),
                   'classes_with_mixed_preclass': mixed},
        'preclass': dict(sorted(preclass_counts.items())),
        'preclass_reasons': dict(sorted(preclass_reasons.items())),
    }
    if arguments.level == 'top':
        summary['assumption'] = ('every dla_pair instance is an ideal boundary: its outputs are pattern inputs and '
                                 'its inputs are observed outputs, and chains 0 to 15 are absent, so the figure '
                                 'of this level is an ideal-boundary figure')
    return summary


if __name__ == '__main__':
    sys.exit(main())
