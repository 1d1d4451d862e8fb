#!/usr/bin/env python3
import argparse
import random
import re
import sys
import time

ONE_PORT_CONTROLS = ('A_CLK', 'A_MEN', 'A_WEN', 'A_REN', 'A_BIST_EN', 'A_BIST_CLK', 'A_BIST_MEN', 'A_BIST_WEN',
                     'A_BIST_REN')
READ_DATA = re.compile(r'^A_DOUT\[(\d+)\]$')


class PatternError(Exception):
    pass


# MODEL

class Model:
    def __init__(self, path):
        self.op = []
        self.fanin = []
        self.pis = []
        self.pos = []
        self.consts = []
        self.xs = []
        self.x_reasons = {}
        self.chains = []            # [index, scan_in, scan_out, length, cells]
        self.level = None
        self.frames = 1
        self.faults = []            # (id, node, stuck, pin, preclass)
        self.sites = {}             # fault id: frame-1 node of a two-frame model
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith('#'):
                    continue
                fields = line.split()
                kind = fields[0]
                if kind == 'node':
                    if int(fields[1]) != len(self.op):
                        raise PatternError('%s:%d: node ids out of order' % (path, number))
                    self.op.append(fields[2])
                    self.fanin.append([int(field) for field in fields[3:]])
                elif kind == 'pi':
                    self.pis.append((int(fields[1]), fields[2]))
                elif kind == 'po':
                    self.pos.append((int(fields[1]), fields[2]))
                elif kind == 'const':
                    self.consts.append((int(fields[1]), fields[2], int(fields[3])))
                elif kind == 'x':
                    self.xs.append(int(fields[1]))
                    self.x_reasons[int(fields[1])] = ' '.join(fields[2:])
                elif kind == 'chain':
                    self.chains.append([int(fields[1]), fields[2], fields[3], int(fields[4]), []])
                elif kind == 'cell':
                    chain = self.chains[-1]
                    if int(fields[1]) != chain[0] or int(fields[2]) != len(chain[4]):
                        raise PatternError('%s:%d: cell out of order' % (path, number))
                    chain[4].append((int(fields[3]), int(fields[4]), fields[5], int(fields[6])))
                elif kind == 'level':
                    self.level = fields[1]
                elif kind == 'fault':
                    self.faults.append((int(fields[1]), int(fields[2]), int(fields[3]), fields[4],
                                        ' '.join(fields[6:8])))
                elif kind == 'site':
                    self.sites[int(fields[1])] = int(fields[2])
                elif kind == 'frames':
                    self.frames = int(fields[1])
                    if self.frames not in (1, 2):
                        raise PatternError('%s:%d: %d frames' % (path, number, self.frames))
                elif kind == 'model':
                    continue
                else:
                    raise PatternError('%s:%d: unknown record %s' % (path, number, kind))
        for chain in self.chains:
            if len(chain[4]) != chain[3]:
                raise PatternError('%s: chain %d has %d cells, header %d' % (path, chain[0], len(chain[4]), chain[3]))
        if self.frames == 2 and len(self.sites) != len(self.faults):
            raise PatternError('%s: %d faults, %d sites' % (path, len(self.faults), len(self.sites)))

    def cone(self, targets):
        """Nodes in the fanin of the targets, in order."""
        seen = set()
        stack = list(targets)
        while stack:
            node = stack.pop()
            if node not in seen:
                seen.add(node)
                stack.extend(self.fanin[node])
        return sorted(seen)

    def evaluate(self, inputs, width, nodes=None):
        """Three-valued values of every node for width patterns: a pair of masks (is 0, is 1).
        X nodes take a value from inputs where one is given."""
        full = (1 << width) - 1
        zero = [0] * len(self.op)
        one = [0] * len(self.op)
        for node, (low, high) in inputs.items():
            zero[node] = low
            one[node] = high
        for node in (range(len(self.op)) if nodes is None else nodes):
            op = self.op[node]
            fanin = self.fanin[node]
            if op == 'BUF':
                source = fanin[0]
                zero[node] = zero[source]
                one[node] = one[source]
            elif op in ('AND', 'NAND'):
                low = 0
                high = full
                for source in fanin:
                    low |= zero[source]
                    high &= one[source]
                if op == 'AND':
                    zero[node], one[node] = low, high
                else:
                    zero[node], one[node] = high, low
            elif op in ('OR', 'NOR'):
                low = full
                high = 0
                for source in fanin:
                    low &= zero[source]
                    high |= one[source]
                if op == 'OR':
                    zero[node], one[node] = low, high
                else:
                    zero[node], one[node] = high, low
            elif op == 'NOT':
                source = fanin[0]
                zero[node] = one[source]
                one[node] = zero[source]
            elif op in ('XOR', 'XNOR'):
                first, second = fanin
                high = (one[first] & zero[second]) | (zero[first] & one[second])
                low = (zero[first] & zero[second]) | (one[first] & one[second])
                if op == 'XOR':
                    zero[node], one[node] = low, high
                else:
                    zero[node], one[node] = high, low
            elif op == 'CONST0':
                zero[node] = full
                one[node] = 0
            elif op == 'CONST1':
                zero[node] = 0
                one[node] = full
            elif op == 'X':
                if node not in inputs:
                    zero[node] = 0
                    one[node] = 0
            elif op in ('PI', 'PPI'):
                if node not in inputs:
                    raise PatternError('node %d (%s) has no value' % (node, op))
            else:
                raise PatternError('node %d: unknown op %s' % (node, op))
        return zero, one


    def faulty(self, zero, one, node, stuck, width, fanout, site=None):
        """Values that differ from the good machine with node (and site) stuck, over the fanout cone."""
        full = (1 << width) - 1
        nodes = [node] if site is None else [node, site]
        changed = {pin: (0, full) if stuck else (full, 0) for pin in nodes}
        cone = set()
        stack = list(nodes)
        while stack:
            current = stack.pop()
            for target in fanout[current]:
                if target not in cone:
                    cone.add(target)
                    stack.append(target)
        for target in sorted(cone - set(nodes)):
            values = [changed.get(source, (zero[source], one[source])) for source in self.fanin[target]]
            op = self.op[target]
            if op == 'BUF':
                result = values[0]
            elif op == 'NOT':
                result = (values[0][1], values[0][0])
            elif op in ('AND', 'NAND', 'OR', 'NOR'):
                if op in ('AND', 'NAND'):
                    low, high = 0, full
                    for first, second in values:
                        low |= first
                        high &= second
                else:
                    low, high = full, 0
                    for first, second in values:
                        low &= first
                        high |= second
                result = (low, high) if op in ('AND', 'OR') else (high, low)
            elif op in ('XOR', 'XNOR'):
                (first_low, first_high), (second_low, second_high) = values
                high = (first_high & second_low) | (first_low & second_high)
                low = (first_low & second_low) | (first_high & second_high)
                result = (low, high) if op == 'XOR' else (high, low)
            else:
                continue
            if result != (zero[target], one[target]):
                changed[target] = result
        return changed


def fault_sample(model, patterns, count, seed):
    """Detected faults by preclass over a sample. Tied, unused and macro faults must never be
    detected. Shift-path faults must be detected by some shift pattern: one shift moves a
    single bit past each pin, so this is listed only with 32 shift patterns or more. The
    pins from the last cell to scan_out are not observed by the model."""
    width = len(patterns)
    if model.frames == 1 and any(pattern.pulses == 2 for pattern in patterns):
        raise PatternError('faults of two-pulse patterns are simulated on the two-frame model only')
    shift_mask = sum(1 << bit for bit, pattern in enumerate(patterns) if pattern.kind == 'shift')
    shift_count = bin(shift_mask).count('1')
    inputs = pattern_inputs(model, patterns)
    zero, one = model.evaluate(inputs, width)
    fanout = [[] for _ in model.op]
    for node, fanin in enumerate(model.fanin):
        for source in fanin:
            fanout[source].append(node)
    observe = [node for node, name in model.pos]
    for chain in model.chains:
        observe.extend(cell[1] for cell in chain[4])
    reaches = bytearray(len(model.op))
    for node in observe:
        reaches[node] = 1
    for node in range(len(model.op) - 1, -1, -1):
        if not reaches[node] and any(reaches[target] for target in fanout[node]):
            reaches[node] = 1
    generator = random.Random(seed)
    groups = {}
    for fault in model.faults:
        groups.setdefault(fault[4] or 'none', []).append(fault)
    results = {}
    problems = []
    unseen = []
    for preclass in sorted(groups):
        faults = groups[preclass]
        chosen = generator.sample(faults, min(count, len(faults)))
        detected = 0
        for fault_id, node, stuck, pin, _ in chosen:
            changed = model.faulty(zero, one, node, stuck, width, fanout, model.sites.get(fault_id))
            hits = 0
            for target in observe:
                if target in changed:
                    low, high = changed[target]
                    hits |= (low & one[target]) | (high & zero[target])
            if hits:
                detected += 1
            if preclass.split()[0] in ('tied', 'unused', 'macro') and hits:
                problems.append('fault %d %s stuck-at %d (%s) is detected' % (fault_id, pin, stuck, preclass))
            if preclass == 'chain shift_path' and shift_count >= 32 and reaches[node] and not hits & shift_mask:
                unseen.append('fault %d %s stuck-at %d' % (fault_id, pin, stuck))
        results[preclass] = (len(chosen), detected)
    return results, problems, unseen


# PATTERNS

class Pattern:
    def __init__(self, number, kind, pulses=1):
        self.number = number
        self.kind = kind
        self.pulses = pulses
        self.loads = {}
        self.force = None
        self.measure = None
        self.unloads = {}


def read_patterns(path):
    header = []
    patterns = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split()
            kind = fields[0]
            if kind == 'pattern':
                if current is not None:
                    raise PatternError('%s:%d: pattern %s has no end' % (path, number, current.number))
                if fields[2] not in ('capture', 'shift'):
                    raise PatternError('%s:%d: pattern type %s' % (path, number, fields[2]))
                pulses = fields[3] if len(fields) > 3 else '1'
                if pulses not in ('1', '2') or (pulses == '2' and fields[2] != 'capture') or len(fields) > 4:
                    raise PatternError('%s:%d: cannot read %r' % (path, number, text))
                current = Pattern(int(fields[1]), fields[2], int(pulses))
            elif kind == 'end':
                if current is None:
                    raise PatternError('%s:%d: end outside a pattern' % (path, number))
                patterns.append(current)
                current = None
            elif current is not None:
                if kind == 'load':
                    current.loads[int(fields[1])] = fields[2] if len(fields) > 2 else ''
                elif kind == 'force':
                    current.force = fields[1] if len(fields) > 1 else ''
                elif kind == 'measure':
                    current.measure = fields[1] if len(fields) > 1 else ''
                elif kind == 'unload':
                    current.unloads[int(fields[1])] = fields[2] if len(fields) > 2 else ''
                else:
                    raise PatternError('%s:%d: unknown record %s in a pattern' % (path, number, kind))
            else:
                header.append(fields)
    if current is not None:
        raise PatternError('%s: last pattern has no end' % path)
    return header, patterns


def header_lines(model):
    longest = max(chain[3] for chain in model.chains)
    lines = ['patterns 1', 'level %s' % model.level, 'period_ns 40', 'chains %d %d' % (len(model.chains), longest)]
    for chain in model.chains:
        lines.append('chain %d %s %s %d' % tuple(chain[:4]))
    lines.append('pi %d %s' % (len(model.pis), ' '.join(name for node, name in model.pis)))
    lines.append('po %d %s' % (len(model.pos), ' '.join(name for node, name in model.pos)))
    return lines


def check_header(model, header, path):
    names = {}
    chains = {}
    for fields in header:
        if fields[0] in ('pi', 'po'):
            if int(fields[1]) != len(fields) - 2:
                raise PatternError('%s: %s count %s for %d names' % (path, fields[0], fields[1], len(fields) - 2))
            names[fields[0]] = fields[2:]
        elif fields[0] == 'chain':
            chains[int(fields[1])] = (fields[2], fields[3], int(fields[4]))
        elif fields[0] == 'level' and fields[1] != model.level:
            raise PatternError('%s: level %s, model level %s' % (path, fields[1], model.level))
    model_pis = [name for node, name in model.pis]
    model_pos = [name for node, name in model.pos]
    if names.get('pi') != model_pis:
        raise PatternError('%s: pi list differs from the model\'s' % path)
    if names.get('po') != model_pos:
        raise PatternError('%s: po list differs from the model\'s' % path)
    for chain in model.chains:
        if chains.get(chain[0]) != (chain[1], chain[2], chain[3]):
            raise PatternError('%s: chain %d differs from the model\'s' % (path, chain[0]))
    if len(chains) != len(model.chains):
        raise PatternError('%s: %d chains, model %d' % (path, len(chains), len(model.chains)))


def simulate(model, patterns, macros=None):
    """Fill measure and unload of every pattern. Returns the read data bits written through."""
    width = len(patterns)
    if width == 0:
        return 0
    if model.frames == 2 and any(pattern.pulses != 2 for pattern in patterns):
        raise PatternError('a two-frame model evaluates two-pulse capture patterns only')
    inputs = pattern_inputs(model, patterns)
    zero, one = model.evaluate(inputs, width)
    last_zero, last_one = zero, one
    written = 0
    mask = sum(1 << bit for bit, pattern in enumerate(patterns) if pattern.pulses == 2)
    if model.frames == 1 and mask:
        if macros is None:
            macros = one_port_macros(model)
        last_zero, last_one, written = second_frame(model, macros, inputs, zero, one, width, mask)

    def char(values, node, bit, invert=0):
        if values[1][node] >> bit & 1:
            return '0' if invert else '1'
        if values[0][node] >> bit & 1:
            return '1' if invert else '0'
        return 'X'

    for bit, pattern in enumerate(patterns):
        pattern.measure = ''.join(char((zero, one), node, bit) for node, name in model.pos)
        state = (last_zero, last_one) if pattern.pulses == 2 else (zero, one)
        pattern.unloads = {}
        for chain in model.chains:
            index, length, cells = chain[0], chain[3], chain[4]
            pattern.unloads[index] = ''.join(char(state, cells[length - 1 - cycle][1], bit,
                                                  cells[length - 1 - cycle][3]) for cycle in range(length))
    return written


# TWO PULSES

def one_port_macros(model):
    """Kit one-port SRAMs of a one-frame model, found by their pin names in the fault records:
    (instance, control pin nodes, [(read data X node, mask, data, BIST mask, BIST data)])."""
    pins = {}
    for fault_id, node, stuck, pin, preclass in model.faults:
        instance, _, name = pin.rpartition('/')
        pins.setdefault(instance, {})[name] = node
    macros = []
    for instance, names in sorted(pins.items()):
        outputs = sorted((int(READ_DATA.match(name).group(1)), name) for name in names if READ_DATA.match(name))
        if not outputs or any(not name.startswith('A_') for name in names):
            continue
        if any(name not in names for name in ONE_PORT_CONTROLS):
            continue
        bits = []
        for bit, name in outputs:
            source = model.fanin[names[name]]
            if model.op[names[name]] != 'BUF' or model.op[source[0]] != 'X':
                raise PatternError('%s/%s is not an X source in the one-frame model' % (instance, name))
            bits.append((source[0],) + tuple(names['A_%s[%d]' % (bus, bit)]
                                             for bus in ('BM', 'DIN', 'BIST_BM', 'BIST_DIN')))
        macros.append((instance, {name: names[name] for name in ONE_PORT_CONTROLS}, bits))
    return macros


def second_frame(model, macros, inputs, zero, one, width, mask):
    """State after the second pulse: cells load their first next state, and the one-port
    SRAMs put out what they wrote through in the first pulse."""
    full = (1 << width) - 1

    def mux(select, high, low):
        return ((select[1] & high[0]) | (select[0] & low[0]) | (high[0] & low[0]),
                (select[1] & high[1]) | (select[0] & low[1]) | (high[1] & low[1]))

    def both(first, second):
        return first[0] | second[0], first[1] & second[1]

    # clock pins with the capture clock low and high
    clocks = [node for node, reason in model.x_reasons.items() if reason.endswith('capture clock')]
    pins = [controls[name] for instance, controls, bits in macros for name in ('A_CLK', 'A_BIST_CLK')]
    nodes = model.cone(pins)
    values = {}
    for level, value in (('low', (full, 0)), ('high', (0, full))):
        forced = dict(inputs)
        forced.update({node: value for node in clocks})
        low, high = model.evaluate(forced, width, nodes)
        values[level] = {node: (low[node], high[node]) for node in pins}

    frame = dict(inputs)
    written = 0
    for instance, controls, bits in macros:
        get = lambda node: (zero[node], one[node])
        select = get(controls['A_BIST_EN'])
        falling = mux(select, values['low'][controls['A_BIST_CLK']], values['low'][controls['A_CLK']])
        rising = mux(select, values['high'][controls['A_BIST_CLK']], values['high'][controls['A_CLK']])
        enable = (falling[1] | rising[0], falling[0] & rising[1])
        for name in ('MEN', 'WEN', 'REN'):
            enable = both(enable, mux(select, get(controls['A_BIST_' + name]), get(controls['A_' + name])))
        for unknown, mask, data, bist_mask, bist_data in bits:
            bit_enable = both(enable, mux(select, get(bist_mask), get(mask)))
            value = mux(select, get(bist_data), get(data))
            frame[unknown] = (bit_enable[1] & value[0], bit_enable[1] & value[1])
            written += bin(bit_enable[1] & (value[0] | value[1]) & mask).count('1')
    for chain in model.chains:
        for ppi, ppo, name, invert in chain[4]:
            frame[ppi] = (zero[ppo], one[ppo])
    last_zero, last_one = model.evaluate(frame, width)
    return last_zero, last_one, written


def pattern_inputs(model, patterns):
    inputs = {}
    pi_width = len(model.pis)
    for position, (node, name) in enumerate(model.pis):
        low = high = 0
        for bit, pattern in enumerate(patterns):
            if pattern.force is None or len(pattern.force) != pi_width:
                raise PatternError('pattern %d: force has %s bits, %d pis' %
                                   (pattern.number, len(pattern.force or ''), pi_width))
            value = pattern.force[position]
            if value == '1':
                high |= 1 << bit
            elif value == '0':
                low |= 1 << bit
            else:
                raise PatternError('pattern %d: force bit %r' % (pattern.number, value))
        inputs[node] = (low, high)
    for chain in model.chains:
        index, length, cells = chain[0], chain[3], chain[4]
        for pattern in patterns:
            load = pattern.loads.get(index)
            if load is None or len(load) != length:
                raise PatternError('pattern %d: load of chain %d has %s bits, chain %d' %
                                   (pattern.number, index, len(load) if load is not None else 'no', length))
        for position, (ppi, ppo, name, invert) in enumerate(cells):
            low = high = 0
            for bit, pattern in enumerate(patterns):
                value = pattern.loads[index][length - 1 - position]
                if value == '1':
                    high |= 1 << bit
                elif value == '0':
                    low |= 1 << bit
                else:
                    raise PatternError('pattern %d: load bit %r' % (pattern.number, value))
            inputs[ppi] = (low, high)
    return inputs


def random_patterns(model, count, seed, shift_only=False, pulses=1):
    generator = random.Random(seed)
    patterns = []
    names = [name for node, name in model.pis]
    if 'scan_en' not in names:
        raise PatternError('the model has no scan_en pattern input')
    for number in range(count):
        # A two-frame model cannot shift, so it gets no chain test.
        if model.frames == 2:
            kind = 'capture'
            pulses = 2
        else:
            kind = 'shift' if number == 0 or shift_only else 'capture'
        pattern = Pattern(number, kind, pulses if kind == 'capture' else 1)
        for chain in model.chains:
            length = chain[3]
            if kind == 'shift' and number == 0:
                pattern.loads[chain[0]] = ('0011' * (length // 4 + 1))[:length]
            else:
                pattern.loads[chain[0]] = ''.join(generator.choice('01') for _ in range(length))
        force = []
        for name in names:
            if name == 'scan_en':
                force.append('1' if kind == 'shift' else '0')
            elif kind == 'shift' and number == 0:
                force.append('0')
            else:
                force.append(generator.choice('01'))
        pattern.force = ''.join(force)
        patterns.append(pattern)
    return patterns


def write_patterns(path, model, patterns):
    lines = header_lines(model)
    for pattern in patterns:
        lines.append('pattern %d %s%s' % (pattern.number, pattern.kind, ' 2' if pattern.pulses == 2 else ''))
        for chain in model.chains:
            lines.append('load %d %s' % (chain[0], pattern.loads[chain[0]]))
        lines.append('force %s' % pattern.force)
        lines.append('measure %s' % pattern.measure)
        for chain in model.chains:
            lines.append('unload %d %s' % (chain[0], pattern.unloads[chain[0]]))
        lines.append('end')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def compare(patterns, expected):
    """Differences of measure and unload against a filled file; X in either is not compared."""
    problems = []
    by_number = {pattern.number: pattern for pattern in expected}
    for pattern in patterns:
        other = by_number.get(pattern.number)
        if other is None:
            problems.append('pattern %d missing' % pattern.number)
            continue
        pairs = [('measure', pattern.measure, other.measure)]
        pairs += [('unload %d' % index, text, other.unloads.get(index)) for index, text in pattern.unloads.items()]
        for label, mine, theirs in pairs:
            if theirs is None or len(theirs) != len(mine):
                problems.append('pattern %d %s: length differs' % (pattern.number, label))
                continue
            for position, (first, second) in enumerate(zip(mine, theirs)):
                if first != 'X' and second != 'X' and first != second:
                    problems.append('pattern %d %s bit %d: model %s, file %s' % (pattern.number, label, position,
                                                                                  first, second))
    return problems


def compare_frames(model, path, patterns, block_size):
    """Two-pulse results of this one-frame model against a two-frame model file, X for X."""
    other = Model(path)
    if other.frames != 2:
        raise PatternError('%s is not a two-frame model' % path)
    check_header(other, [line.split() for line in header_lines(model)], path)
    twice = [pattern for pattern in patterns if pattern.pulses == 2]
    if not twice:
        raise PatternError('no two-pulse pattern to compare')
    copies = []
    for pattern in twice:
        copy = Pattern(pattern.number, pattern.kind, 2)
        copy.loads = pattern.loads
        copy.force = pattern.force
        copies.append(copy)
    for first in range(0, len(copies), block_size):
        simulate(other, copies[first:first + block_size])
    problems = []
    known = 0
    for pattern, copy in zip(twice, copies):
        pairs = [('measure', pattern.measure, copy.measure)]
        pairs += [('unload %d' % index, text, copy.unloads[index]) for index, text in pattern.unloads.items()]
        for label, mine, theirs in pairs:
            known += len(mine) - mine.count('X')
            for position, (first, second) in enumerate(zip(mine, theirs)):
                if first != second:
                    problems.append('pattern %d %s bit %d: two passes %s, two-frame model %s' %
                                    (pattern.number, label, position, first, second))
    for line in problems[:20]:
        print('MISMATCH %s' % line)
    if problems:
        print('FAIL: %d strobes differ between two passes of %s and %s' % (len(problems), model.level, path))
        return 1
    print('PASS: %d two-pulse patterns give the same strobes (%d known) in two passes and in %s' %
          (len(twice), known, path))
    return 0


def main():
    parser = argparse.ArgumentParser(description='Good-machine three-valued evaluation of a scan test model')
    parser.add_argument('--model', required=True)
    parser.add_argument('--patterns', help='pattern file whose measure and unload are filled in')
    parser.add_argument('--random', type=int, help='write this many random patterns, pattern 0 the chain test')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--shift-only', action='store_true', help='random patterns of type shift')
    parser.add_argument('--pulses', type=int, choices=(1, 2), default=1, help='capture pulses of random patterns')
    parser.add_argument('--compare-model', help='two-frame model file that must give the same two-pulse results')
    parser.add_argument('--check', action='store_true', help='compare with the measure and unload in --patterns')
    parser.add_argument('--block-size', type=int, default=256)
    parser.add_argument('--fault-sample', type=int,
                        help='simulate this many faults of each preclass over the patterns and check the preclass')
    parser.add_argument('--out')
    arguments = parser.parse_args()

    start = time.time()
    try:
        model = Model(arguments.model)
        if arguments.random is not None:
            patterns = random_patterns(model, arguments.random, arguments.seed, arguments.shift_only,
                                       arguments.pulses)
            source = 'seed %d' % arguments.seed
        elif arguments.patterns:
            header, patterns = read_patterns(arguments.patterns)
            check_header(model, header, arguments.patterns)
            source = arguments.patterns
        else:
            raise PatternError('give --patterns or --random')
        expected = None
        if arguments.check:
            if not arguments.patterns:
                raise PatternError('--check needs --patterns')
            expected = [Pattern(pattern.number, pattern.kind) for pattern in patterns]
            for copy, pattern in zip(expected, patterns):
                copy.measure = pattern.measure
                copy.unloads = dict(pattern.unloads)
        macros = one_port_macros(model) if model.frames == 1 else None
        written = 0
        for first in range(0, len(patterns), arguments.block_size):
            written += simulate(model, patterns[first:first + arguments.block_size], macros)
        if macros:
            print('one-port SRAMs: %d, %d read data bits; %d bits written through in pulse 1 over %d two-pulse '
                  'patterns' % (len(macros), sum(len(bits) for instance, controls, bits in macros), written,
                                sum(1 for pattern in patterns if pattern.pulses == 2)))
        if arguments.out:
            write_patterns(arguments.out, model, patterns)
        if arguments.compare_model:
            if model.frames != 1:
                raise PatternError('--compare-model needs a one-frame --model')
            if macros and not written and any(pattern.pulses == 2 for pattern in patterns):
                raise PatternError('no read data bit was written through, so the SRAM model goes unchecked')
            result = compare_frames(model, arguments.compare_model, patterns, arguments.block_size)
            if result:
                return result
        if arguments.fault_sample:
            results, problems, unseen = fault_sample(model, patterns, arguments.fault_sample, arguments.seed)
            for preclass, (count, detected) in results.items():
                print('faults %-30s simulated %6d detected %6d' % (preclass, count, detected))
            # The last cell's Q and the buffers after it reach scan_out, which the model does not observe.
            for line in unseen:
                print('shift path not seen by a shift pattern (after the last cell?): %s' % line)
            for line in problems[:20]:
                print('MISMATCH %s' % line)
            if problems:
                print('FAIL: %d sampled faults contradict their preclass' % len(problems))
                return 1
        if expected is not None:
            problems = compare(patterns, expected)
            for line in problems[:20]:
                print('MISMATCH %s' % line)
            if problems:
                print('FAIL: %d mismatches against %s' % (len(problems), arguments.patterns))
                return 1
    except (PatternError, OSError, ValueError, IndexError) as error:
        print('ERROR: %s' % error, file=sys.stderr)
        return 1
    unknown = sum(pattern.measure.count('X') + sum(text.count('X') for text in pattern.unloads.values())
                  for pattern in patterns)
    total = sum(len(pattern.measure) + sum(len(text) for text in pattern.unloads.values()) for pattern in patterns)
    print('simulated %d patterns (%s) of level %s: %d of %d strobes X, %.1f s' %
          (len(patterns), source, model.level, unknown, total, time.time() - start))
    if arguments.check:
        print('PASS: measure and unload agree with %s' % arguments.patterns)
    return 0


if __name__ == '__main__':
    sys.exit(main())
