import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
COMMENT = re.compile(r'/\*.*?\*/|//[^\n]*', re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []               # (name, direction, bits), bits msb first
        self.ranges = {}
        self.instances = []           # (cell, name, {pin: [bits]})
        self.assigns = []             # (left bit, right bit)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(COMMENT.sub(' ', text)):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(('id', escaped))
        elif word is not None:
            tokens.append(('kw' if word in KEYWORDS else 'id', word))
        elif constant is not None:
            tokens.append(('const', constant))
        elif number is not None:
            tokens.append(('num', number))
        else:
            tokens.append(('sym', symbol))
    return tokens


KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'supply0', 'supply1', 'tri'}


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace('_', '')
    if base != 'b':
        number = int(digits, {'h': 16, 'd': 10, 'o': 8}[base])
        digits = bin(number)[2:]
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, '0')[-width:]
    bits = []
    for digit in digits:
        if digit not in '01':
            raise NetlistError('constant %s has an unknown bit' % text)
        bits.append("1'b" + digit)
    return bits


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ('eof', '')

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise NetlistError('%s: expected %r, found %r' % (self.path, value, token[1]))
        return token

    def number(self):
        kind, value = self.take()
        if kind != 'num':
            raise NetlistError('%s: expected a number, found %r' % (self.path, value))
        return int(value)

    def range_(self):
        self.expect('[')
        high = self.number()
        self.expect(':')
        low = self.number()
        self.expect(']')
        return high, low

    def expression(self, module):
        kind, value = self.take()
        if value == '{' and kind == 'sym':
            bits = []
            while True:
                bits.extend(self.expression(module))
                kind, value = self.take()
                if value == '}':
                    return bits
                if value != ',':
                    raise NetlistError('%s: bad concatenation near %r' % (self.path, value))
        if kind == 'const':
            return constant_bits(value)
        if kind != 'id':
            raise NetlistError('%s: unexpected %r in an expression' % (self.path, value))
        name = value
        if self.peek()[1] == '[':
            self.take()
            high = self.number()
            if self.peek()[1] == ':':
                self.take()
                low = self.number()
                self.expect(']')
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
            self.expect(']')
            return ['%s[%d]' % (name, high)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
        return [name]

    def module(self):
        self.expect('module')
        module = Module(self.take()[1])
        header = []
        if self.peek()[1] == '(':
            self.take()
            while self.peek()[1] != ')':
                kind, value = self.take()
                if kind == 'id':
                    header.append(value)
            self.take()
        self.expect(';')
        directions = {}
        while True:
            kind, value = self.peek()
            if kind == 'eof':
                raise NetlistError('%s: module %s has no endmodule' % (self.path, module.name))
            if value == 'endmodule':
                self.take()
                break
            if value in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
                self.take()
                span = self.range_() if self.peek()[1] == '[' else None
                while True:
                    name = self.take()[1]
                    if span:
                        module.ranges[name] = span
                    if value in ('input', 'output', 'inout'):
                        directions[name] = value
                    if self.take()[1] == ';':
                        break
                continue
            if value == 'assign':
                self.take()
                left = self.expression(module)
                self.expect('=')
                right = self.expression(module)
                self.expect(';')
                if len(left) != len(right):
                    raise NetlistError('%s: assign of unequal widths' % self.path)
                module.assigns.extend(zip(left, right))
                continue
            if kind == 'id':
                cell = self.take()[1]
                if self.peek()[1] == '#':
                    raise NetlistError('%s: parameters on instance of %s are not supported' % (self.path, cell))
                name = self.take()[1]
                self.expect('(')
                connections = {}
                while self.peek()[1] != ')':
                    self.expect('.')
                    pin = self.take()[1]
                    self.expect('(')
                    if self.peek()[1] == ')':
                        bits = []
                    else:
                        bits = self.expression(module)
                    self.expect(')')
                    connections[pin] = bits
                    if self.peek()[1] == ',':
                        self.take()
                self.take()
                self.expect(';')
                module.instances.append((cell, name, connections))
                continue
            raise NetlistError('%s: cannot parse near %r' % (self.path, value))
        for name in header:
            if name not in directions:
                raise NetlistError('%s: port %s of %s has no direction' % (self.path, name, module.name))
            if name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                bits = ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
            else:
                bits = [name]
            module.ports.append((name, directions[name], bits))
        return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(tokenize(handle.read(), path), path)
        while reader.peek()[0] != 'eof':
            module = reader.module()
            modules[module.name] = module
    return modules
