"""Structural Verilog netlist reader"""

import re

TOKEN = re.compile(
    r"""
    (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<attribute>\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>.)
    """,
    re.VERBOSE | re.DOTALL,
)

DIRECTIONS = ("input", "output", "inout")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        yield kind, match.group()


def constant_bits(literal):
    # Expand a sized literal into its bits, most significant first
    if "'" not in literal:
        value = int(literal)
        return [f"1'b{(value >> bit) & 1}" for bit in range(31, -1, -1)]
    size, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = bin(int(digits))[2:]
    else:
        value = "".join(
            digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
            for digit in digits
        )
    width = int(size) if size else len(value)
    value = value.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        # Bits of a declared signal, most significant first
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise SyntaxError("netlist ends early")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def number(self):
        return int(self.take())

    def range(self):
        # Read [msb:lsb] if present
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        # Read one connection into a list of bit names
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() != "[":
            return module.bits(value)
        self.take("[")
        first = self.number()
        if self.peek() == ":":
            self.take(":")
            second = self.number()
            self.take("]")
            step = -1 if first >= second else 1
            return [f"{value}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{value}[{first}]"]

    def declaration(self, module, direction):
        # Read an input, output or wire line
        while self.peek() in ("wire", "reg", "logic", "signed", "supply0", "supply1", "tri"):
            self.take()
        bounds = self.range()
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if direction is not None:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if self.take() == ";":
                return

    def header(self, module):
        # Read the port list, plain or with directions
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        if self.peek() != "(":
            self.take(";")
            return
        self.take("(")
        direction = None
        bounds = None
        while self.peek() != ")":
            value = self.take()
            if value in DIRECTIONS:
                direction = value
                bounds = None
                continue
            if value in ("wire", "reg", "logic", "signed", ","):
                continue
            if value == "[":
                self.position -= 1
                bounds = self.range()
                continue
            module.ports.append(value)
            if direction is not None:
                module.directions[value] = direction
                if bounds is not None:
                    module.ranges[value] = bounds
        self.take(")")
        self.take(";")

    def instance(self, module, master):
        # Read one cell or module instance
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.header(module)
        while True:
            value = self.take()
            if value == "endmodule":
                return module
            if value in DIRECTIONS:
                self.declaration(module, value)
            elif value in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.position -= 1
                self.declaration(module, None)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            elif value in ("specify", "initial", "always", "function", "task", "generate", "primitive", "table"):
                raise SyntaxError(f"'{value}' in module {module.name} is not a plain netlist")
            elif value in ("parameter", "localparam", "timeunit", "timeprecision", "`timescale"):
                self.skip_to(";")
            else:
                self.instance(module, value)

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.peek() == "module":
                module = self.module()
                result[module.name] = module
            else:
                self.take()
        return result


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"`[a-z_]+[^\n]*", "", text)
    return Parser(text).modules()


def read_netlists(paths):
    # Modules of several netlists, where a body replaces an empty stub of the same name
    modules = {}
    for path in paths:
        for name, module in read_netlist(path).items():
            if name not in modules or not modules[name].instances:
                modules[name] = module
    return modules


def read_pin_directions(path):
    # Port directions of every module in a cell model file, without reading its bodies
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    result = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
        pins = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\))", match.group(2), re.DOTALL):
            names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", " ", declaration.group(2))
            for name in re.findall(r"[A-Za-z_]\w*", names):
                pins[name] = declaration.group(1)
        result[match.group(1)] = pins
    return result
