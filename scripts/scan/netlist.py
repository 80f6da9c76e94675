import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group())
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # port names in header order
        self.directions = {}      # port name -> input/output/inout
        self.widths = {}          # declared name -> (msb, lsb) or None
        self.instances = []       # (cell, name, {pin: [bits]})
        self.assigns = []         # (lhs bits, rhs bits)

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    size, _, rest = token.partition("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base != "b":
        value = int(digits, {"h": 16, "d": 10}[base])
        digits = format(value, "b")
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit.lower()}" for digit in digits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' near token {self.position} but found '{token}'")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise NetlistError(f"{self.path}: unexpected '{token}' outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS or token in ("wire", "logic"):
                    continue
                if token == "[":
                    self.position -= 1
                    self.range()
                    continue
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                if len(lhs) != len(rhs):
                    raise NetlistError(f"{self.path}: assign of {len(rhs)} bits to {len(lhs)} in {module.name}")
                module.assigns.append((lhs, rhs))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.take()
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if width is not None or name not in module.widths:
                module.widths[name] = width
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {cell} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


class Flat:
    """Leaf instances of one top module, with nets merged across hierarchy and assigns."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"top module {top} not found")
        self.top = modules[top]
        self.parent = {}
        self.cells = []           # (cell, path name, {pin: [net ids]})
        self.expand(modules, self.top, "", None)
        self.resolve()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and top-level names win, so reports show familiar net names.
        if second.startswith("1'b") or second.count("/") < first.count("/"):
            first, second = second, first
        self.parent[second] = first

    def local(self, prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def expand(self, modules, module, prefix, bindings):
        if bindings is not None:
            for port, outer in bindings.items():
                inner = [self.local(prefix, bit) for bit in module.bits(port)]
                if len(inner) != len(outer):
                    raise NetlistError(f"{prefix}: port {port} has {len(inner)} bits, connected to {len(outer)}")
                for inside, outside in zip(inner, outer):
                    self.union(inside, outside)
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(self.local(prefix, left), self.local(prefix, right))
        for cell, name, pins in module.instances:
            connected = {pin: [self.local(prefix, bit) for bit in bits] for pin, bits in pins.items()}
            if cell in modules:
                self.expand(modules, modules[cell], f"{prefix}{name}/", connected)
            else:
                self.cells.append((cell, prefix + name, connected))

    def resolve(self):
        self.cells = [(cell, name, {pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()})
                      for cell, name, pins in self.cells]
        self.ports = {}
        for port in self.top.ports:
            direction = self.top.directions.get(port)
            if direction is None:
                raise NetlistError(f"port {port} of {self.top.name} has no direction")
            self.ports[port] = (direction, [self.find(bit) for bit in self.top.bits(port)])
