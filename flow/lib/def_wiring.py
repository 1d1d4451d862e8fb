import re
from collections import Counter, defaultdict

NUMBER = re.compile(r"-?\d+")


# TECHNOLOGY
class Technology:
    def __init__(self, lef_path, units):
        self.order = {}
        self.kinds = {}
        self.widths = {}
        self.vias = {}
        layer = via = None
        layers = []
        with open(lef_path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                words[0] = words[0].upper()   # the kit's LEF writes "Via"
                if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
                    layer = words[1]
                    self.order[layer] = len(self.order)
                elif layer is not None and words[0] == "TYPE":
                    self.kinds[layer] = words[1].rstrip(";")
                elif layer is not None and words[0] == "WIDTH" and layer not in self.widths:
                    self.widths[layer] = round(float(words[1]) * units)
                elif layer is not None and words[0] == "END" and words[1:2] == [layer]:
                    layer = None
                elif words[0] == "VIA" and layer is None:
                    via = words[1]
                    layers = []
                elif via is not None and words[0] == "LAYER":
                    layers.append(words[1].rstrip(";"))
                elif via is not None and words[0] == "END" and words[1:2] == [via]:
                    self.add_via(via, layers)
                    via = None

    def add_via(self, name, layers):
        self.vias[name] = sorted(set(layers), key=lambda layer: self.order.get(layer, 0))

    def metals(self, via):
        return [layer for layer in self.vias[via] if self.kinds.get(layer) == "ROUTING"]


# DEF SECTIONS
def read_def(path):
    with open(path) as stream:
        return stream.read().split("\n")


def section(lines, name):
    """Line indices of the first and last entry line of a DEF section."""
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start + 1, end


def entries(lines, name):
    """Entries of a section as (name, first line, line after the last)."""
    first, last = section(lines, name)
    found = []
    index = first
    while index < last:
        if not lines[index].lstrip().startswith("- "):
            index += 1
            continue
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        found.append((lines[start].split()[1], start, index))
    return found


def units(lines):
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    raise ValueError("DEF has no UNITS line")


def read_technology(lef_path, lines):
    technology = Technology(lef_path, units(lines))
    if any(line.startswith("VIAS ") for line in lines):
        for name, start, end in entries(lines, "VIAS"):
            words = " ".join(lines[start:end]).split()
            if "LAYERS" in words:
                at = words.index("LAYERS")
                technology.add_via(name, words[at + 1:at + 4])
            else:
                technology.add_via(name, [words[i + 1] for i, word in enumerate(words) if word == "RECT"])
    return technology


def rules(lines):
    """Widths of the non-default rules, by rule and layer."""
    widths = defaultdict(dict)
    if not any(line.startswith("NONDEFAULTRULES ") for line in lines):
        return widths
    first, last = section(lines, "NONDEFAULTRULES")
    rule = None
    for line in lines[first:last]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            widths[rule][words[2]] = int(words[words.index("WIDTH") + 1])
    return widths


# NETS
class Net:
    def __init__(self, text):
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        self.name = tokens[1]
        self.rule = None
        self.statements = []   # token lists, one per routing statement
        header = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.status = tokens[index + 1]
                index += 2
                current = []
                while index < len(tokens) and tokens[index] not in ("+", ";"):
                    if tokens[index] == "NEW":
                        self.statements.append(current)
                        current = []
                    else:
                        current.append(tokens[index])
                    index += 1
                self.statements.append(current)
                continue
            if token == "+" and tokens[index + 1] == "NONDEFAULTRULE":
                self.rule = tokens[index + 2]
            if token != ";":
                header.append(token)
            index += 1
        self.header = " ".join(header)

    def shapes(self, technology, widths):
        """Every statement as a list of (layer, kind, key, rectangle). The key
        names the shape exactly; the rectangle is for connectivity."""
        return [statement_shapes(statement, technology, widths.get(self.rule, {})) for statement in self.statements]


def statement_shapes(tokens, technology, rule_widths):
    layer = tokens[0]
    index = 1
    taper = False
    shapes = []
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            taper = True
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "VIRTUAL":
            point = (resolve(tokens[index + 2], point, 0), resolve(tokens[index + 3], point, 1))
            index += 5
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            new = (resolve(values[0], point, 0), resolve(values[1], point, 1))
            extension = int(values[2]) if len(values) > 2 else None
            if point is not None:
                width = technology.widths.get(layer, 0) if taper else rule_widths.get(layer, technology.widths.get(layer, 0))
                shapes.append(segment(layer, point, new, width, extension, taper))
            point = new
            index = close + 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            box = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
            shapes.append((layer, "rect", ("rect", layer) + box, box))
            index += 7
        else:
            via = token
            box = (point[0], point[1], point[0], point[1])
            for via_layer in technology.vias.get(via, [layer]):
                shapes.append((via_layer, "via", ("via", via) + point, box))
            metals = technology.metals(via) if via in technology.vias else [layer]
            layer = metals[-1] if layer == metals[0] else metals[0]
            index += 1
    return shapes


def resolve(value, point, axis):
    return point[axis] if value == "*" else int(value)


def segment(layer, start, end, width, extension, taper):
    half = width // 2
    reach = half if extension is None else extension
    x1, x2 = sorted((start[0], end[0]))
    y1, y2 = sorted((start[1], end[1]))
    if y1 == y2:
        box = (x1 - reach, y1 - half, x2 + reach, y2 + half)
    else:
        box = (x1 - half, y1 - reach, x2 + half, y2 + reach)
    key = ("segment", layer, x1, y1, x2, y2, width, extension, taper)
    return (layer, "segment", key, box)


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def layer_shapes(net, technology, widths):
    """The net's shapes as a counter of keys for each layer."""
    by_layer = defaultdict(Counter)
    for statement in net.shapes(technology, widths):
        for layer, kind, key, box in statement:
            by_layer[layer][key] += 1
    return by_layer


def read_nets(lines):
    return {name: (start, end) for name, start, end in entries(lines, "NETS")}


def net_at(lines, span):
    return Net(" ".join(lines[span[0]:span[1]]))
