# ============================================================================
# netlist.py : reader of flat structural Verilog netlists
# ============================================================================
"""Reads the netlists that the layout flow writes: one flat module a level,
kit cells with named connections, and hardened blocks as instances."""

import os
import re


class NetlistError(Exception):
    pass


# Output pins of the kit's cells and macros; every other pin is an input
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
OUTPUT_PREFIXES = ("rd_out",)

BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINVDC)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
TIE = re.compile(r"^TIE(HI|LO)")

# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\].,;:=#]")


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def ident(token):
    return token[1:] if token.startswith("\\") else token


# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb)
        self.ranges = {}      # vector name -> (msb, lsb)
        self.instances = {}   # name -> (cell, {pin: [net bits]})
        self.aliases = []     # (left bit, right bit)

    def port_bits(self, name):
        if name not in self.ports:
            raise NetlistError(f"{self.name} has no port {name}")
        return bits_of(name, self.ranges)


def bits_of(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected or 'a token'}, found {token}")
        self.at += 1
        return token

    def number(self):
        return int(self.take())

    # An expression is a list of net bits, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        if "'" in token:
            self.take()
            width, value = token.split("'", 1)
            value = value.lstrip("sS")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
            return [f"const{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        name = ident(self.take())
        if self.peek() != "[":
            return bits_of(name, module.ranges)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def declaration(self, module, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
        names = [ident(self.take())]
        while self.peek() == ",":
            self.take(",")
            names.append(ident(self.take()))
        self.take(";")
        for name in names:
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if kind != "wire":
                module.ports[name] = (kind, msb, lsb)

    def instance(self, module):
        cell = ident(self.take())
        if self.peek() == "#":
            raise NetlistError(f"parameters on {cell} in {module.name}")
        name = ident(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = ident(self.take())
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def module(self):
        self.take("module")
        module = Module(ident(self.take()))
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            token = self.peek()
            if token is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if token in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(module, token)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module)
        self.take("endmodule")
        return module


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist {path}")
    with open(path) as handle:
        parser = Parser(tokenize(handle.read()))
    modules = {}
    try:
        while parser.peek() is not None:
            if parser.peek() != "module":
                raise NetlistError(f"text outside a module near {parser.peek()}")
            module = parser.module()
            modules[module.name] = module
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}")
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Graph:
    """Net bits of one module, each with its driver and its loads. Vector
    pins of block instances are split into bits by the block's own ports."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            expanded = {}
            for pin, bits in pins.items():
                block = modules.get(cell)
                if block is None or block.ports.get(pin, (None, None))[1] is None:
                    expanded[pin] = bits[0] if bits else None
                    continue
                pin_bits = block.port_bits(pin)
                if len(bits) != len(pin_bits):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, not {len(pin_bits)}")
                expanded.update(zip(pin_bits, bits))
            self.pins[name] = (cell, expanded)
            for pin, bit in expanded.items():
                if bit is None:
                    continue
                net = self.find(bit)
                if self.is_output(cell, pin, modules):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (direction, _, _) in module.ports.items():
            for bit in module.port_bits(name):
                if direction == "input":
                    self.drivers[self.find(bit)] = ("", bit)

    @staticmethod
    def is_output(cell, pin, modules):
        block = modules.get(cell)
        if block is not None:
            base = pin.split("[")[0]
            return block.ports.get(base, ("input",))[0] == "output"
        return pin in OUTPUT_PINS or pin.startswith(OUTPUT_PREFIXES)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        self.parent[self.find(left)] = self.find(right)

    def cell(self, instance):
        return self.pins[instance][0]

    def net(self, instance, pin):
        bit = self.pins[instance][1].get(pin)
        if bit is None:
            raise NetlistError(f"{self.module.name}: {instance}.{pin} is not connected")
        return self.find(bit)

    def is_constant(self, net):
        """A net tied by a tie cell or a literal, directly or through buffers."""
        while True:
            if net.startswith("const"):
                return True
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "":
                return False
            cell = self.cell(driver[0])
            if TIE.match(cell):
                return True
            if not BUFFER.match(cell):
                return False
            net = self.net(driver[0], "A")
