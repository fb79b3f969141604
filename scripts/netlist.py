"""Flat gate netlists as Yosys and OpenROAD write them, with pin directions from Liberty."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
LIBERTY_NAME = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)"?')


def pin_directions(liberty_files):
    """Cell name to {pin: direction} for every cell in the Liberty files."""
    cells = {}
    for path in liberty_files:
        cell = pin = None
        for match in LIBERTY_NAME.finditer(Path(path).read_text()):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell = cells.setdefault(name, {})
            elif kind in ("pin", "bus"):
                pin = name
            elif direction and cell is not None and pin is not None:
                cell.setdefault(pin, direction)
    return cells


class Netlist:
    """One flat module: instances with their pins' nets, nets joined by assigns, and the ports."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.parent = {}
        self.module = None
        self._read()

    # tokens
    def _next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def _expect(self, token):
        found = self._next()
        if found != token:
            raise ValueError(f"netlist: expected '{token}', found '{found}' at token {self.position}")

    @staticmethod
    def _plain(name):
        return name[1:] if name.startswith("\\") else name

    def _range(self):
        self._expect("[")
        high = int(self._next())
        low = high
        if self._peek() == ":":
            self._next()
            low = int(self._next())
        self._expect("]")
        return high, low

    def _bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _expression(self):
        """Bits of one expression, most significant first."""
        token = self._next()
        if token == "{":
            bits = []
            while True:
                bits += self._expression()
                separator = self._next()
                if separator == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return []
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
            else:
                binary = format(int(digits), "b")
            binary = binary.rjust(int(width), "0")[-int(width):]
            return [f"1'b{bit.lower()}" for bit in binary]
        name = self._plain(token)
        if self._peek() == "[":
            high, low = self._range()
            return self._bits(name, high, low)
        if name in self.widths and self.widths[name] is not None:
            return self._bits(name, *self.widths[name])
        return [name]

    # statements
    def _read(self):
        while self.position < len(self.tokens):
            token = self._next()
            if token == "module":
                self.module = self._plain(self._next())
                while self._next() != ";":
                    pass
            elif token == "endmodule":
                return
            elif token in ("input", "output", "inout", "wire"):
                self._declaration(token)
            elif token == "assign":
                left = self._expression()
                self._expect("=")
                right = self._expression()
                self._expect(";")
                for a, b in zip(left, right):
                    self.join(a, b)
            elif self.module is not None and token not in (";",):
                self._instance(token)

    def _declaration(self, kind):
        span = None
        if self._peek() == "[":
            span = self._range()
        while True:
            name = self._plain(self._next())
            self.widths[name] = span
            bits = self._bits(name, *span) if span else [name]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
            separator = self._next()
            if separator == ";":
                return

    def _instance(self, cell):
        name = self._plain(self._next())
        if self._peek() == "#":
            raise ValueError(f"netlist: parameters on instance {name} are not expected in a flat netlist")
        self._expect("(")
        pins = {}
        while self._peek() != ")":
            self._expect(".")
            pin = self._next()
            self._expect("(")
            bits = self._expression()
            self._expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            elif len(bits) > 1:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            if self._peek() == ",":
                self._next()
        self._expect(")")
        self._expect(";")
        self.instances[name] = (self._plain(cell), pins)

    # nets joined by assigns
    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # a constant or a port keeps its name for the joined net
            if b.startswith("1'b") or b in self.inputs:
                a, b = b, a
            self.parent[b] = a

    def connectivity(self, directions):
        """Driver (instance, pin) and loads [(instance, pin)] of every net; ports drive as ('', port)."""
        drivers = {}
        loads = {}
        for port in self.inputs:
            drivers[self.find(port)] = ("", port)
        for name, (cell, pins) in self.instances.items():
            kinds = directions.get(cell, {})
            for pin, net in pins.items():
                net = self.find(net)
                direction = kinds.get(pin.split("[")[0])
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        return drivers, loads
