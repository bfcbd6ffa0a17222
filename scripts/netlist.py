"""Gate-level netlist reader"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[\[\](){},;.:=#]")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "Z"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        found = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(text):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"cannot read '{gap.strip()[:40]}'")
        found.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"cannot read '{text[position:].strip()[:40]}'")
    return found


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        token = self.tokens[self.at]
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}'")
        self.at += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def skip_to(self, end):
        while self.take() != end:
            pass


def expression(reader, module):
    """Bit names of an expression, most significant first"""
    token = reader.peek()
    if token == "{":
        reader.take()
        bits = []
        while True:
            bits.extend(expression(reader, module))
            if reader.take() == "}":
                return bits
    if token == ")":
        return []
    if re.match(r"\d+'", token):
        reader.take()
        width, base, value = re.match(r"(\d+)'[sS]?([bBhHdDoO])(.*)", token).groups()
        base = base.lower()
        value = value.replace("_", "")
        if base == "b":
            binary = value
        elif base == "h":
            binary = "".join(f"{int(digit, 16):04b}" for digit in value)
        else:
            binary = f"{int(value, 8 if base == 'o' else 10):b}"
        binary = binary.rjust(int(width), "0")[-int(width):]
        return [f"1'b{bit}" for bit in binary]
    name = reader.name()
    if reader.peek() == "[":
        reader.take()
        high = reader.number()
        if reader.peek() == ":":
            reader.take()
            low = reader.number()
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        reader.take("]")
        return [f"{name}[{high}]"]
    return module.bits(name)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            reader = Reader(tokens_of(strip_comments(file.read())))
        while reader.peek() is not None:
            token = reader.take()
            if token != "module":
                raise NetlistError(f"{path}: expected a module, found '{token}'")
            module = Module(reader.name())
            modules[module.name] = module
            reader.take("(")
            while reader.peek() != ")":
                token = reader.take()
                if token != ",":
                    module.ports.append(token[1:] if token.startswith("\\") else token)
            reader.take(")")
            reader.take(";")
            while True:
                token = reader.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    bus = reader.range() if reader.peek() == "[" else None
                    while True:
                        name = reader.name()
                        if token != "wire":
                            module.directions[name] = token
                        if bus:
                            module.ranges[name] = bus
                        if reader.take() == ";":
                            break
                elif token == "assign":
                    left = expression(reader, module)
                    reader.take("=")
                    right = expression(reader, module)
                    reader.take(";")
                    module.assigns.extend(zip(left, right))
                else:
                    cell = token[1:] if token.startswith("\\") else token
                    if reader.peek() == "#":
                        reader.take()
                        reader.take("(")
                        depth = 1
                        while depth:
                            token = reader.take()
                            depth += {"(": 1, ")": -1}.get(token, 0)
                    name = reader.name()
                    reader.take("(")
                    pins = {}
                    while reader.peek() != ")":
                        if reader.peek() == ",":
                            reader.take()
                            continue
                        reader.take(".")
                        pin = reader.name()
                        reader.take("(")
                        pins[pin] = expression(reader, module)
                        reader.take(")")
                    reader.take(")")
                    reader.take(";")
                    module.instances.append((cell, name, pins))
    return modules


class Flat:
    """One level of cells, with the hierarchy's nets joined"""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.cells = {}
        self.connections = []
        self.expand(self.top, "")
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if pin in OUTPUT_PINS or pin.startswith("dout"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Keep the upper level's name, so that a port keeps its own
            if first.count("/") <= second.count("/"):
                self.parent[second] = first
            else:
                self.parent[first] = second

    def expand(self, module, prefix):
        for left, right in module.assigns:
            self.join(prefix + left, right if right.startswith("1'b") else prefix + right)
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                for pin, bits in pins.items():
                    inner = child.bits(pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{prefix}{name}.{pin}: {len(bits)} bits for a port of {len(inner)}")
                    for inner_bit, outer_bit in zip(inner, bits):
                        outer = outer_bit if outer_bit.startswith("1'b") else prefix + outer_bit
                        self.join(f"{prefix}{name}/{inner_bit}", outer)
                self.expand(child, f"{prefix}{name}/")
            else:
                flat_pins = {}
                for pin, bits in pins.items():
                    names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                    for pin_name, bit in zip(names, bits):
                        flat_pins[pin_name] = bit if bit.startswith("1'b") else prefix + bit
                self.cells[prefix + name] = (cell, flat_pins)
