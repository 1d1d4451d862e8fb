import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
COMMENT = re.compile(r'/\*.*?\*/', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def first(self, kind):
        found = self.find(kind)
        return found[0] if found else None


def unquote(text):
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text.replace('\\\n', ' ').strip()


def parse_groups(text, path):
    text = COMMENT.sub(' ', text).replace('\\\r\n', ' ').replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('file', [path])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == '}':
            stack.pop()
            if not stack:
                raise LibertyError('%s: unbalanced braces' % path)
            index += 1
            continue
        if token == ';':
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ''
        if following == ':':
            value = tokens[index + 2] if index + 2 < count else ''
            stack[-1].attrs[token] = unquote(value)
            index += 3
            continue
        if following == '(':
            args = []
            position = index + 2
            while position < count and tokens[position] != ')':
                if tokens[position] != ',':
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < count and tokens[position] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(token + '()', args)
            index = position
            continue
        raise LibertyError('%s: cannot parse near token %r' % (path, token))
    if len(stack) != 1:
        raise LibertyError('%s: unterminated group' % path)
    return root


# BOOLEAN EXPRESSIONS

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    text = text.strip()
    tokens = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            if tokens:
                tokens.append(' ')
            while position < len(text) and text[position].isspace():
                position += 1
            continue
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.start(1) != position:
            raise LibertyError('cannot parse function %r at %r' % (text, text[position:]))
        tokens.append(match.group(1))
        position = match.end()
    while tokens and tokens[-1] == ' ':
        tokens.pop()
    parser = ExpressionParser(tokens, text)
    tree = parser.parse_or()
    if parser.position != len(parser.tokens):
        raise LibertyError('cannot parse function %r' % text)
    return tree


class ExpressionParser:
    def __init__(self, tokens, text):
        self.tokens = tokens
        self.text = text
        self.position = 0

    def peek(self, skip_space=True):
        while skip_space and self.position < len(self.tokens) and self.tokens[self.position] == ' ':
            self.position += 1
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == '^':
            self.take()
            tree = ('xor', [tree, self.parse_and()])
        return tree

    def parse_and(self):
        factors = [self.parse_unary()]
        while True:
            token = self.peek(skip_space=False)
            if token in ('*', '&'):
                self.take()
                factors.append(self.parse_unary())
            elif token == ' ':
                after = self.peek()
                if after is not None and after not in ('+', '|', '^', ')', '*', '&', "'"):
                    factors.append(self.parse_unary())
                elif after in ('*', '&'):
                    continue
                else:
                    break
            elif token is not None and token not in ('+', '|', '^', ')', "'"):
                factors.append(self.parse_unary())
            else:
                break
        return factors[0] if len(factors) == 1 else ('and', factors)

    def parse_unary(self):
        token = self.take()
        if token == '!':
            tree = ('not', [self.parse_unary()])
        elif token == '(':
            tree = self.parse_or()
            if self.take() != ')':
                raise LibertyError('unbalanced parentheses in %r' % self.text)
        elif token in ('0', '1'):
            tree = ('const', int(token))
        elif token is None or token in ('+', '|', '^', ')', '*', '&', "'"):
            raise LibertyError('cannot parse function %r' % self.text)
        else:
            tree = ('var', token)
        while self.peek(skip_space=False) == "'":
            self.position += 1
            tree = ('not', [tree])
        return tree


def variables(tree, found=None):
    if found is None:
        found = []
    if tree[0] == 'var':
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != 'const':
        for child in tree[1]:
            variables(child, found)
    return found


def evaluate(tree, values, mask):
    """Bit-parallel two-valued evaluation; values map names to ints."""
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    children = [evaluate(child, values, mask) for child in tree[1]]
    if kind == 'not':
        return mask & ~children[0]
    if kind == 'and':
        result = mask
        for child in children:
            result &= child
        return result
    if kind == 'or':
        result = 0
        for child in children:
            result |= child
        return result
    return children[0] ^ children[1]


def evaluate3(tree, values):
    """Three-valued evaluation; values map names to 0, 1 or None."""
    kind = tree[0]
    if kind == 'var':
        return values.get(tree[1])
    if kind == 'const':
        return tree[1]
    children = [evaluate3(child, values) for child in tree[1]]
    if kind == 'not':
        return None if children[0] is None else 1 - children[0]
    if kind == 'and':
        if 0 in children:
            return 0
        return None if None in children else 1
    if kind == 'or':
        if 1 in children:
            return 1
        return None if None in children else 0
    if None in children:
        return None
    return children[0] ^ children[1]


def substitute(tree, name, replacement):
    kind = tree[0]
    if kind == 'var':
        return replacement if tree[1] == name else tree
    if kind == 'const':
        return tree
    return (kind, [substitute(child, name, replacement) for child in tree[1]])


def truth_table(tree, inputs):
    count = len(inputs)
    size = 1 << count
    mask = (1 << size) - 1
    values = {}
    for position, name in enumerate(inputs):
        pattern = 0
        for row in range(size):
            if row >> position & 1:
                pattern |= 1 << row
        values[name] = pattern
    return evaluate(tree, values, mask), values, mask


# CELLS

class Pin:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.function = None
        self.clock = False
        self.attrs = {}


class Cell:
    """kind: comb, tie, ff, latch, icg, macro, passive."""

    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.order = []
        self.kind = None
        self.ff = None
        self.latch = None
        self.enable = None
        self.scan_in = None
        self.scan_enable = None
        self.state_output = {}
        self.problem = None

    def inputs(self):
        return [name for name in self.order if self.pins[name].direction == 'input']

    def outputs(self):
        return [name for name in self.order if self.pins[name].direction == 'output']


def bus_range(library_group, cell_group, type_name):
    for group in list(cell_group.find('type')) + list(library_group.find('type')):
        if group.args and group.args[0] == type_name:
            start = int(group.attrs['bit_from'])
            stop = int(group.attrs['bit_to'])
            step = -1 if start > stop else 1
            return list(range(start, stop + step, step))
    raise LibertyError('bus type %s not found' % type_name)


def read_cell(library_group, group, path):
    cell = Cell(group.args[0], path)

    def add_pin(name, pin_group, direction):
        if direction not in ('input', 'output', 'inout', 'internal'):
            raise LibertyError('%s pin %s: direction %r' % (cell.name, name, direction))
        if direction == 'internal':
            return
        pin = Pin(name, direction)
        pin.attrs = pin_group.attrs
        function = pin_group.attrs.get('function')
        if function is not None:
            pin.function = function
        pin.clock = pin_group.attrs.get('clock', 'false').strip('"') == 'true'
        if name not in cell.pins:
            cell.order.append(name)
        cell.pins[name] = pin

    for pin_group in group.find('pin'):
        for name in pin_group.args:
            add_pin(name, pin_group, pin_group.attrs.get('direction', ''))
    for bus_group in group.find('bus'):
        bits = bus_range(library_group, group, bus_group.attrs['bus_type'])
        direction = bus_group.attrs.get('direction', '')
        for bit in bits:
            add_pin('%s[%d]' % (bus_group.args[0], bit), bus_group, direction)

    ff = group.first('ff')
    latch = group.first('latch')
    statetable = group.first('statetable')
    gating = group.attrs.get('clock_gating_integrated_cell')
    try:
        if gating is not None:
            read_clock_gate(cell, group, statetable, gating)
        elif ff is not None or latch is not None:
            state = ff if ff is not None else latch
            variables_ = state.args
            keys = ('next_state', 'clocked_on', 'clear', 'preset') if ff is not None else \
                ('data_in', 'enable', 'clear', 'preset')
            parsed = {key: parse_expression(state.attrs[key]) for key in keys if key in state.attrs}
            if ff is not None:
                cell.kind = 'ff'
                cell.ff = parsed
            else:
                cell.kind = 'latch'
                cell.latch = parsed
            if 'clear' in parsed and 'preset' in parsed:
                raise LibertyError('%s: clear and preset together are not modelled' % cell.name)
            for name in cell.outputs():
                function = cell.pins[name].function
                if function is None:
                    raise LibertyError('%s: output %s has no function' % (cell.name, name))
                tree = parse_expression(function)
                if tree == ('var', variables_[0]):
                    cell.state_output[name] = 0
                elif len(variables_) > 1 and tree == ('var', variables_[1]):
                    cell.state_output[name] = 1
                else:
                    raise LibertyError('%s: output %s function %r is not the state' % (cell.name, name, function))
            for name in cell.inputs():
                kind = cell.pins[name].attrs.get('nextstate_type')
                if kind == 'scan_in':
                    cell.scan_in = name
                elif kind == 'scan_enable':
                    cell.scan_enable = name
        elif group.first('memory') is not None:
            cell.kind = 'macro'
        elif statetable is not None:
            raise LibertyError('%s: statetable cell without clock gating' % cell.name)
        else:
            outputs = cell.outputs()
            if not outputs:
                cell.kind = 'passive'
            else:
                for name in outputs:
                    function = cell.pins[name].function
                    if function is None:
                        raise LibertyError('%s: output %s has no function' % (cell.name, name))
                    tree = parse_expression(function)
                    for variable in variables(tree):
                        if variable not in cell.pins or cell.pins[variable].direction != 'input':
                            raise LibertyError('%s: function of %s names %s, not an input' % (cell.name, name, variable))
                    cell.pins[name].tree = tree
                cell.kind = 'tie' if not cell.inputs() else 'comb'
    except LibertyError as error:
        cell.problem = str(error)
    return cell


def read_clock_gate(cell, group, statetable, gating):
    if statetable is None or len(statetable.args) != 2:
        raise LibertyError('%s: clock gate without a statetable' % cell.name)
    clock = [name for name in cell.inputs() if cell.pins[name].attrs.get('clock_gate_clock_pin') == 'true']
    outputs = [name for name in cell.outputs() if cell.pins[name].attrs.get('clock_gate_out_pin') == 'true']
    if len(clock) != 1 or len(outputs) != 1:
        raise LibertyError('%s: clock gate pins not found' % cell.name)
    columns = statetable.args[0].split()
    internal = statetable.args[1].split()
    if len(internal) != 1 or clock[0] not in columns:
        raise LibertyError('%s: statetable %r not understood' % (cell.name, statetable.args))
    others = [name for name in columns if name != clock[0]]

    # enable seen while the clock is low
    rows = []
    for row in statetable.attrs['table'].split(','):
        fields = [field.split() for field in row.split(':')]
        if len(fields) != 3 or len(fields[0]) != len(columns):
            raise LibertyError('%s: statetable row %r' % (cell.name, row))
        rows.append((fields[0], fields[2][0]))
    minterms = []
    for row_index in range(1 << len(others)):
        values = {name: 'H' if row_index >> position & 1 else 'L' for position, name in enumerate(others)}
        values[clock[0]] = 'L'
        result = None
        for inputs, output in rows:
            if all(symbol == '-' or symbol == values[name] for symbol, name in zip(inputs, columns)):
                result = output
                break
        if result not in ('L', 'H'):
            raise LibertyError('%s: statetable has no settled value for %s' % (cell.name, values))
        if result == 'H':
            minterms.append(row_index)
    terms = []
    for row_index in minterms:
        literals = [('var', name) if row_index >> position & 1 else ('not', [('var', name)])
                    for position, name in enumerate(others)]
        terms.append(('and', literals) if len(literals) > 1 else literals[0])
    everything = set(range(1, 1 << len(others)))
    if set(minterms) == everything:
        tree = ('or', [('var', name) for name in others])
    elif not terms:
        tree = ('const', 0)
    else:
        tree = ('or', terms) if len(terms) > 1 else terms[0]

    state_function = cell.pins[outputs[0]].attrs.get('state_function', '')
    expected = parse_expression(state_function) if state_function else None
    if expected is None or sorted(variables(expected)) != sorted([clock[0], internal[0]]) or \
            expected[0] != 'and' or gating.strip('"') != 'latch_posedge_precontrol':
        raise LibertyError('%s: clock gate output %r is not CLK AND enable' % (cell.name, state_function))
    cell.kind = 'icg'
    cell.enable = tree
    cell.clock_pin = clock[0]
    cell.gated_output = outputs[0]


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            root = parse_groups(handle.read(), path)
        for library in root.find('library'):
            for group in library.find('cell'):
                cell = read_cell(library, group, path)
                cells.setdefault(cell.name, cell)
    return cells
