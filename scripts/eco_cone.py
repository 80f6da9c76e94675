#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOP = "rast_top"
MAX_COMPARED_ANCHORS = 20


class PatchError(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(
    r'(?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<attr>(?P<key>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;)'
    r'|(?P<complex>\w+\s*\([^)]*\)\s*;)', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")

    def tie_value(self):
        if self.sequential or self.inputs() or len(self.outputs()) != 1:
            return None
        value = self.functions.get(self.outputs()[0], "").strip()
        return value if value in ("0", "1") else None


def read_liberty(path, cells):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            group = match.group("group")
            name = match.group("args").strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cells[name] = Cell(name)
            if group in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and len(stack) == 3:
                cells[stack[1][1]].sequential = True
        elif match.group("close"):
            if not stack:
                raise PatchError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("attr"):
            if len(stack) < 2 or stack[1][0] != "cell":
                continue
            cell = cells[stack[1][1]]
            key = match.group("key")
            value = match.group("value").strip().strip('"')
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell.sequential = True
            if len(stack) == 3 and stack[2][0] == "pin":
                if key == "direction":
                    cell.directions[stack[2][1]] = value
                elif key == "function":
                    cell.functions[stack[2][1]] = value
    if stack:
        raise PatchError(f"{path}: unbalanced braces")


def evaluate(function, values, mask):
    """Liberty boolean function on bit-parallel pin values (one bit a pattern)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def conjunction():
        value = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            value &= unary()
        return value

    def unary():
        token = take()
        if token == "!":
            value = mask & ~unary()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise PatchError(f"cannot read function {function!r}")
        elif token in ("0", "1"):
            value = mask if token == "1" else 0
        elif token in values:
            value = values[token]
        else:
            raise PatchError(f"function {function!r} uses unknown pin {token}")
        while peek() == "'":
            take()
            value = mask & ~value
        return value

    result = disjunction()
    if position != len(tokens):
        raise PatchError(f"cannot read function {function!r}")
    return result


# VERILOG

VERILOG_TOKEN = re.compile(
    r'(?P<skip>\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\))'
    r'|(?P<escaped>\\\S+)'
    r"|(?P<number>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r'|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)'
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r'|(?P<punct>[()\[\]{},;:.=#])', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            raise PatchError(f"{path}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    if position != len(text):
        raise PatchError(f"{path}: cannot read {text[position:position + 40]!r}")
    return tokens


def constant_bits(literal):
    literal = literal.replace(" ", "").replace("_", "")
    if "'" not in literal:
        return [str((int(literal) >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    width = int(size) if size else 32
    if base == "d":
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        return bits
    step = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * step)
        else:
            bits.extend(format(int(digit, 16), f"0{step}b"))
    bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.port_directions = {}
        self.port_order = []
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise PatchError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise PatchError(f"{self.path}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise PatchError(f"{self.path}: expected a name, found {value!r}")
        return value

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name" and value not in ("input", "output", "inout", "wire"):
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif keyword in ("parameter", "localparam", "defparam"):
                self.skip_to(";")
            else:
                self.instance(module)

    def declaration(self, module):
        keyword = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        width = self.range()
        while True:
            name = self.name()
            if width is not None:
                module.ranges[name] = width
            if keyword in ("input", "output", "inout"):
                module.port_directions[name] = keyword
            if self.peek()[1] == "=":
                raise PatchError(f"{self.path}: net {name} is declared with a value")
            if self.take()[1] == ";":
                return

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression()
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if token[0] == "number":
            self.take()
            return ("const", constant_bits(token[1]))
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                return ("slice", name, msb, lsb)
            self.take("]")
            return ("bit", name, msb)
        return ("whole", name)

    def instance(self, module):
        master = self.name()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.name()
        if name in module.instances:
            raise PatchError(f"{self.path}: instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise PatchError(f"{self.path}: instance {name} uses connection by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Netlist:
    """Flat netlist of one module, with nets joined through assign statements."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        modules = Parser(tokenize(Path(path).read_text(errors="replace"), path), path).modules()
        if TOP not in modules:
            raise PatchError(f"{path}: no module {TOP}")
        self.module = modules[TOP]
        self.blackboxes = {name: module for name, module in modules.items() if name != TOP}
        self.parent = {}
        self.constant = {}
        self.build()

    def bits(self, expression):
        kind = expression[0]
        if kind == "const":
            return [("const", bit) for bit in expression[1]]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(part)]
        if kind == "repeat":
            return self.bits(expression[2]) * expression[1]
        if kind == "bit":
            return [(expression[1], expression[2])]
        if kind == "slice":
            return [(expression[1], index) for index in span(expression[2], expression[3])]
        name = expression[1]
        if name in self.module.ranges:
            return [(name, index) for index in span(*self.module.ranges[name])]
        return [(name, None)]

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second, key=repr)] = min(first, second, key=repr)

    def pin_names(self, master, pin, width):
        if master in self.blackboxes and pin in self.blackboxes[master].ranges:
            return [f"{pin}[{index}]" for index in span(*self.blackboxes[master].ranges[pin])]
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def build(self):
        constants = []
        for left, right in self.module.assigns:
            left_bits, right_bits = self.bits(left), self.bits(right)
            if len(left_bits) != len(right_bits):
                raise PatchError(f"{self.path}: assign of unequal widths")
            for target, source in zip(left_bits, right_bits):
                if target[0] == "const":
                    raise PatchError(f"{self.path}: assign to a constant")
                if source[0] == "const":
                    constants.append((target, source[1]))
                else:
                    self.join(target, source)
        for target, value in constants:
            root = self.find(target)
            if self.constant.get(root, value) != value:
                raise PatchError(f"{self.path}: net {target} is assigned two constants")
            self.constant[root] = value

        self.connections = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.blocks = defaultdict(list)
        for instance, (master, pins) in self.module.instances.items():
            cell = self.cells.get(master)
            for pin, expression in pins.items():
                if expression is None:
                    continue
                bits = self.bits(expression)
                if cell is not None and len(bits) != 1:
                    raise PatchError(f"{self.path}: {instance}/{pin} of {master} has {len(bits)} bits")
                for pin_name, bit in zip(self.pin_names(master, pin, len(bits)), bits):
                    if bit[0] == "const":
                        key = ("const", bit[1])
                        self.constant[self.find(key)] = bit[1]
                    else:
                        key = bit
                    net = self.find(key)
                    self.connections[(instance, pin_name)] = net
                    if cell is None:
                        self.blocks[net].append((instance, pin_name))
                    elif pin_name not in cell.directions:
                        raise PatchError(f"{self.path}: {master} has no pin {pin_name} ({instance})")
                    elif cell.directions[pin_name] == "output":
                        self.drivers[net].append((instance, pin_name))
                    else:
                        self.loads[net].append((instance, pin_name))
        self.inputs = {}
        for port, direction in self.module.port_directions.items():
            for bit in self.bits(("whole", port)):
                name = port if bit[1] is None else f"{port}[{bit[1]}]"
                if direction == "input":
                    self.inputs[self.find(bit)] = name
                elif direction == "inout":
                    raise PatchError(f"{self.path}: inout port {port} is not handled")
        self.driver_cache = {}

    def master(self, instance):
        return self.module.instances[instance][0]

    def is_block(self, instance):
        return self.master(instance) not in self.cells

    def driver(self, net):
        """The one source of a net: ('cell', instance, pin), ('port', name) or ('const', value)."""
        if net in self.driver_cache:
            return self.driver_cache[net]
        sources = [("cell", instance, pin) for instance, pin in self.drivers.get(net, [])]
        if net in self.inputs:
            sources.append(("port", self.inputs[net]))
        if net in self.constant:
            sources.append(("const", self.constant[net]))
        if not sources:
            blocks = self.blocks.get(net, [])
            if len(blocks) == 1:
                sources = [("cell", blocks[0][0], blocks[0][1])]
            elif len(blocks) > 1:
                raise PatchError(f"{self.path}: cannot tell which hard-block pin drives net {show(net)}: "
                                 + ", ".join(f"{instance}/{pin}" for instance, pin in blocks))
        if len(sources) != 1:
            found = "nothing" if not sources else " and ".join(map(str, sources))
            raise PatchError(f"{self.path}: net {show(net)} is driven by {found}")
        self.driver_cache[net] = sources[0]
        return sources[0]

    def is_anchor(self, source):
        if source[0] != "cell":
            return True
        if self.is_block(source[1]):
            return True
        cell = self.cells[self.master(source[1])]
        return cell.sequential or cell.tie_value() is not None

    def anchor(self, source):
        if source[0] == "cell":
            cell = self.cells.get(self.master(source[1]))
            if cell is not None and cell.tie_value() is not None:
                return ("const", cell.tie_value())
            return ("pin", source[1], source[2])
        return source

    def cone(self, net):
        """Combinational cells behind a net in depth-first order, and the anchors reached."""
        order, anchors, state = [], set(), {}
        stack = [(net, False)]
        while stack:
            current, leaving = stack.pop()
            source = self.driver(current)
            if self.is_anchor(source):
                anchors.add(self.anchor(source))
                continue
            instance = source[1]
            if leaving:
                state[instance] = "done"
                continue
            if state.get(instance) == "done":
                continue
            if state.get(instance) == "open":
                raise PatchError(f"{self.path}: combinational loop through {instance}")
            state[instance] = "open"
            order.append(instance)
            stack.append((current, True))
            for pin in reversed(self.cells[self.master(instance)].inputs()):
                if (instance, pin) not in self.connections:
                    raise PatchError(f"{self.path}: input {instance}/{pin} is not connected")
                stack.append((self.connections[(instance, pin)], False))
        return order, anchors

    def signature(self, net, memo):
        """Hash of the cone behind a net, blind to the names of its gates and nets."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.driver(current)
            if self.is_anchor(source):
                memo[current] = digest(repr(self.anchor(source)))
                stack.pop()
                continue
            instance = source[1]
            master = self.master(instance)
            inputs = [self.connections.get((instance, pin)) for pin in self.cells[master].inputs()]
            if None in inputs:
                raise PatchError(f"{self.path}: an input of {instance} is not connected")
            waiting = [item for item in inputs if item not in memo]
            if waiting:
                if len(stack) > 1_000_000:
                    raise PatchError(f"{self.path}: cone behind {show(net)} does not end")
                stack.extend(waiting)
                continue
            memo[current] = digest(master + source[2] + "".join(memo[item] for item in inputs))
            stack.pop()
        return memo[net]


    def simulate(self, net, inputs, mask):
        """Bit-parallel value of a net for the anchor values given."""
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.driver(current)
            if self.is_anchor(source):
                anchor = self.anchor(source)
                memo[current] = (mask if anchor[1] == "1" else 0) if anchor[0] == "const" else inputs[anchor]
                stack.pop()
                continue
            instance, pin = source[1], source[2]
            cell = self.cells[self.master(instance)]
            nets = {name: self.connections[(instance, name)] for name in cell.inputs()}
            waiting = [item for item in nets.values() if item not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            if pin not in cell.functions:
                raise PatchError(f"{self.path}: {cell.name}/{pin} has no function")
            memo[current] = evaluate(cell.functions[pin], {name: memo[item] for name, item in nets.items()}, mask)
            stack.pop()
        return memo[net]


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()


def show(net):
    if net[0] == "const":
        return f"constant {net[1]}"
    return net[0] if net[1] is None else f"{net[0]}[{net[1]}]"


def base_name(instance):
    return instance.split("$", 1)[0]


def pattern_regex(pattern):
    # Only * and ? are wildcards, so bit indices in brackets match themselves.
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern) + r"\Z")


def read_patterns(path):
    patterns = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(line)
    if not patterns:
        raise PatchError(f"{path}: no register pattern")
    return patterns


def tcl_word(text):
    text = str(text)
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
        return text
    if re.search(r"[{}\\\s]", text):
        raise PatchError(f"name {text!r} cannot be written as plain Tcl data")
    return "{" + text + "}"


def tcl_line(*words):
    return " ".join(tcl_word(word) if not isinstance(word, tuple) else
                    "{" + " ".join(tcl_word(part) for part in word) + "}" for word in words)


# PATCH

def match_registers(patched, frozen, patterns, cells):
    registers = set()
    for pattern in patterns:
        regex = pattern_regex(pattern)
        hits = [name for name in patched.module.instances
                if regex.match(name) or regex.match(base_name(name))]
        if not hits:
            raise PatchError(f"register pattern {pattern!r} matches no instance of {patched.path}")
        registers.update(hits)
    for register in sorted(registers):
        master = patched.master(register)
        if master not in cells or not cells[master].sequential:
            raise PatchError(f"{register} ({master}) is not a sequential standard cell")
        if register not in frozen.module.instances:
            raise PatchError(f"register {register} is not in {frozen.path}")
        frozen_master = frozen.master(register)
        if frozen_master not in cells or not cells[frozen_master].sequential:
            raise PatchError(f"{register} is {frozen_master} in {frozen.path}, not a sequential cell")
    return sorted(registers)


def check_other_pins(register, data_pin, patched, frozen, cells):
    """Every register input but the data pin must see the same cone in both netlists."""
    patched_master, frozen_master = patched.master(register), frozen.master(register)
    patched_pins = set(cells[patched_master].inputs())
    if set(cells[frozen_master].inputs()) != patched_pins:
        raise PatchError(f"{register} has different pins in the two netlists "
                         f"({frozen_master}, {patched_master})")
    if data_pin not in patched_pins:
        raise PatchError(f"{register} ({patched_master}) has no input {data_pin}")
    for pin in sorted(patched_pins - {data_pin}):
        nets = [netlist.connections.get((register, pin)) for netlist in (patched, frozen)]
        if None in nets:
            raise PatchError(f"{register}/{pin} is not connected in both netlists")
        if patched.signature(nets[0], {}) == frozen.signature(nets[1], {}):
            continue
        if not same_function(patched, nets[0], frozen, nets[1]):
            raise PatchError(f"{register}/{pin} is driven by different logic in the two netlists, "
                             f"and only {data_pin} is patched")


def same_function(first, first_net, second, second_net):
    """Exhaustive comparison of two small cones over the union of their anchors."""
    anchors = sorted(set(first.cone(first_net)[1]) | set(second.cone(second_net)[1]))
    variables = [anchor for anchor in anchors if anchor[0] != "const"]
    if len(variables) > MAX_COMPARED_ANCHORS:
        raise PatchError(f"cannot compare cones of {len(variables)} anchors "
                         f"({first.path}, net {show(first_net)})")
    patterns = 1 << len(variables)
    mask = (1 << patterns) - 1
    inputs = {}
    for index, anchor in enumerate(variables):
        block = 1 << index
        value = 0
        for pattern in range(patterns):
            if pattern & block:
                value |= 1 << pattern
        inputs[anchor] = value
    return first.simulate(first_net, inputs, mask) == second.simulate(second_net, inputs, mask)


def check_anchor(anchor, frozen, cells):
    kind = anchor[0]
    if kind == "const":
        if anchor[1] not in ("0", "1"):
            raise PatchError(f"the cone reaches an unknown constant ({anchor[1]})")
        return
    if kind == "port":
        if anchor[1] not in frozen.inputs.values():
            raise PatchError(f"input port {anchor[1]} is not in {frozen.path}")
        return
    instance, pin = anchor[1], anchor[2]
    if instance not in frozen.module.instances:
        raise PatchError(f"anchor {instance}/{pin} is not in {frozen.path}")
    master = frozen.master(instance)
    if master in cells:
        cell = cells[master]
        if not cell.sequential or cell.directions.get(pin) != "output":
            raise PatchError(f"anchor {instance}/{pin} is {master} in {frozen.path}, "
                             "not a sequential output")
    if (instance, pin) not in frozen.connections:
        raise PatchError(f"anchor pin {instance}/{pin} is not connected in {frozen.path}")
    if frozen.driver(frozen.connections[(instance, pin)])[1:] != (instance, pin):
        raise PatchError(f"anchor pin {instance}/{pin} does not drive its net in {frozen.path}")


def build_patch(patched, frozen, registers, data_pin, cells, prefix):
    cell_names, net_names = {}, {}
    lines, anchors, masters = [], Counter(), Counter()
    register_lines = []

    def endpoint(net):
        source = patched.driver(net)
        if patched.is_anchor(source):
            anchor = patched.anchor(source)
            anchors[anchor] += 1
            return anchor
        if net not in net_names:
            net_names[net] = f"{prefix}_n{len(net_names) + 1}"
        return ("net", net_names[net])

    for register in registers:
        check_other_pins(register, data_pin, patched, frozen, cells)
        net = patched.connections.get((register, data_pin))
        if net is None:
            raise PatchError(f"{register}/{data_pin} is not connected in {patched.path}")
        order, _ = patched.cone(net)
        for instance in order:
            if instance not in cell_names:
                cell_names[instance] = f"{prefix}_c{len(cell_names) + 1}"
        register_lines.append(tcl_line("register", register, data_pin, endpoint(net)))

    for instance, new_name in cell_names.items():
        master = patched.master(instance)
        masters[master] += 1
        lines.append(tcl_line("cell", new_name, master))
        for pin in cells[master].inputs():
            lines.append(tcl_line("connect", new_name, pin, endpoint(patched.connections[(instance, pin)])))
    for instance, new_name in cell_names.items():
        master = patched.master(instance)
        for pin in cells[master].outputs():
            net = patched.connections.get((instance, pin))
            if net is not None and net in net_names:
                lines.append(tcl_line("connect", new_name, pin, ("net", net_names[net])))

    for anchor in sorted(anchors):
        check_anchor(anchor, frozen, cells)
    lines.extend(tcl_line("net", name) for name in net_names.values())
    lines.extend(register_lines)
    return lines, cell_names, anchors, masters


def header_lines(cells, prefix):
    removable = sorted(name for name, cell in cells.items()
                       if not cell.sequential and cell.outputs())
    sequential = sorted(name for name, cell in cells.items() if cell.sequential)
    lines = [tcl_line("prefix", prefix),
             tcl_line("combinational", tuple(removable)),
             tcl_line("sequential", tuple(sequential))]
    for value in ("0", "1"):
        ties = sorted(name for name, cell in cells.items() if cell.tie_value() == value)
        if not ties:
            raise PatchError(f"no tie cell for constant {value} in the Liberty")
        lines.append(tcl_line("tie", value, ties[0], cells[ties[0]].outputs()[0]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Copy the fan-in cones of changed registers "
                                                 "from a new netlist into a patch for the frozen database.")
    parser.add_argument("--frozen", required=True, type=Path)
    parser.add_argument("--patched", required=True, type=Path)
    parser.add_argument("--registers", required=True, type=Path)
    parser.add_argument("--liberty", required=True, action="append", type=Path)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--data-pin", default="D")
    args = parser.parse_args()

    # A failed run must not leave an earlier patch behind for the flow to apply.
    if args.out.exists():
        args.out.unlink()

    try:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", args.prefix):
            raise PatchError(f"prefix {args.prefix!r} is not a plain identifier")
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        if not cells:
            raise PatchError("no cell in the Liberty files")
        frozen = Netlist(args.frozen, cells)
        patched = Netlist(args.patched, cells)
        taken = [name for name in frozen.module.instances if name.startswith(args.prefix + "_")]
        if taken:
            raise PatchError(f"prefix {args.prefix} is already used in {args.frozen} ({taken[0]})")
        registers = match_registers(patched, frozen, read_patterns(args.registers), cells)
        body, cell_names, anchors, masters = build_patch(patched, frozen, registers, args.data_pin,
                                                         cells, args.prefix)
    except (PatchError, OSError) as error:
        sys.exit(f"eco_cone.py: {error}")

    lines = header_lines(cells, args.prefix) + sorted(body)
    args.out.write_text("\n".join(lines) + "\n")

    kinds = Counter(anchor[0] for anchor in anchors)
    print(f"registers    {len(registers)}")
    print(f"cone cells   {len(cell_names)}")
    for master, count in sorted(masters.items()):
        print(f"  {master:<22} {count}")
    print(f"anchors      {len(anchors)} (sequential or hard-block pins {kinds['pin']}, "
          f"ports {kinds['port']}, constants {kinds['const']})")
    for anchor in sorted(anchors):
        print("  " + " ".join(anchor))
    print(f"patch        {args.out}")


if __name__ == "__main__":
    main()
