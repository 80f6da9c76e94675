import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.DOTALL)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text, path):
    tokens = [token for token in TOKEN.findall(text)
              if not token.isspace() and not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            end = tokens.index(")", position)
            arguments = [argument.strip('"') for argument in tokens[position + 2:end] if argument != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            continue
        raise LibertyError(f"{path}: cannot read token '{token}' at {position}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: unbalanced braces at end of file")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}         # pin -> function text, or None
        self.flop = None          # dict of ff attributes, with the state names
        self.latch = False
        self.clock_gate = None    # (clock pin, enable pins, output pin)


def read_cells(path):
    with open(path) as handle:
        text = handle.read()
    library = parse(text, path)
    libraries = library.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group")
    cells = {}
    for group in libraries[0].children("cell"):
        cell = Cell(group.names[0])
        for pin in group.children("pin"):
            direction = pin.attributes.get("direction")
            if direction == "input":
                cell.inputs.append(pin.names[0])
            elif direction == "output":
                cell.outputs[pin.names[0]] = pin.attributes.get("function") or pin.attributes.get("state_function")
        for flop in group.children("ff"):
            cell.flop = dict(flop.attributes, states=flop.names)
        if group.children("latch") or group.children("statetable"):
            cell.latch = True
        if "clock_gating_integrated_cell" in group.attributes:
            clock = [pin.names[0] for pin in group.children("pin") if pin.attributes.get("clock_gate_clock_pin") == "true"]
            enables = [pin.names[0] for pin in group.children("pin")
                       if pin.attributes.get("clock_gate_enable_pin") == "true"
                       or pin.attributes.get("clock_gate_test_pin") == "true"]
            output = [pin.names[0] for pin in group.children("pin") if pin.attributes.get("clock_gate_out_pin") == "true"]
            if len(clock) != 1 or len(output) != 1 or not enables:
                raise LibertyError(f"{path}: clock gate {cell.name} has no clear clock, enable and output pins")
            cell.clock_gate = (clock[0], enables, output[0])
        cells[cell.name] = cell
    return cells


# BOOLEAN FUNCTIONS
# Liberty precedence, highest first: ' and !, ^, & * and juxtaposition, | and +.

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^&*|+()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and token not in "^&*|+)'":
            node = ("pin", token)
        else:
            raise LibertyError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in "|+)'^"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = conjunction()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = either()
    if peek() is not None:
        raise LibertyError(f"trailing '{peek()}' in '{text}'")
    return tree


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in tree[1:]))


def compile_function(tree):
    """Three-valued evaluator over (ones, zeros) bit masks, one bit per pattern."""

    def emit(node):
        kind = node[0]
        if kind == "pin":
            return f"v[{node[1]!r}]"
        if kind == "const":
            return "ONE" if node[1] else "ZERO"
        if kind == "not":
            return f"NOT({emit(node[1])})"
        return f"{kind.upper()}({emit(node[1])}, {emit(node[2])})"

    return eval(f"lambda v, ONE, ZERO: {emit(tree)}", dict(NOT=NOT, AND=AND, OR=OR, XOR=XOR))


def NOT(a):
    return a[1], a[0]


def AND(a, b):
    return a[0] & b[0], a[1] | b[1]


def OR(a, b):
    return a[0] | b[0], a[1] & b[1]


def XOR(a, b):
    return (a[0] & b[1]) | (a[1] & b[0]), (a[0] & b[0]) | (a[1] & b[1])
