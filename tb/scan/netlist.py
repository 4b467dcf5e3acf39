"""Structural Verilog reader and hierarchy flattener for the gate-level netlists"""

import gzip
import re
from pathlib import Path

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|(\S)"
)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:]
    if any(digit in "xXzZ?" for digit in digits):
        if base != 2:
            raise NetlistError(f"unsupported constant {text}")
        bits = ["$x" if digit in "xX" else "$z" if digit in "zZ?" else "$" + digit for digit in digits]
    else:
        number = int(digits, base)
        count = int(width) if width else 32
        bits = ["$" + str((number >> index) & 1) for index in range(count - 1, -1, -1)]
    count = int(width) if width else len(bits)
    if len(bits) < count:
        bits = ["$0"] * (count - len(bits)) + bits
    return bits[-count:]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    for match in TOKEN.finditer(text):
        escaped, name, based, number, mark = match.groups()
        if escaped is not None:
            result.append(("id", escaped))
        elif name is not None:
            result.append(("id", name))
        elif based is not None:
            result.append(("const", based))
        elif number is not None:
            result.append(("num", number))
        else:
            result.append(("mark", mark))
    return result


class Parser:
    def __init__(self, path):
        self.path = str(path)
        opener = gzip.open if self.path.endswith(".gz") else open
        with opener(self.path, "rt") as file:
            self.tokens = tokenize(file.read())
        self.position = 0
        self.modules = {}

    def fail(self, message):
        context = " ".join(value for _, value in self.tokens[self.position:self.position + 8])
        raise NetlistError(f"{self.path}: {message} near '{context}'")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return token

    def take_name(self):
        kind, value = self.take()
        if kind != "id":
            self.fail("expected a name")
        return value

    def take_number(self):
        kind, value = self.take()
        negative = False
        if value == "-":
            negative = True
            kind, value = self.take()
        if kind != "num":
            self.fail("expected a number")
        return -int(value) if negative else int(value)

    def parse(self):
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail("expected 'module'")
            self.parse_module()
        return self.modules

    def parse_module(self):
        self.take("module")
        module = Module(self.take_name(), self.path)
        if self.peek()[1] == "#":
            self.fail("parameterised modules are not supported")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "id" and value not in DECLARATIONS:
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in DECLARATIONS:
                self.parse_declaration(module)
            elif keyword == "assign":
                self.parse_assign(module)
            elif self.peek()[0] == "id":
                self.parse_instance(module)
            else:
                self.fail("unexpected token")
        self.take("endmodule")
        if module.name in self.modules:
            self.fail(f"module {module.name} defined twice")
        self.modules[module.name] = module

    def parse_declaration(self, module):
        kind = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take_number()
            self.take(":")
            lsb = self.take_number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take_name()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek()[1] == "=":
                self.fail("declaration assignments are not supported")
            if self.take()[1] == ";":
                break

    def parse_assign(self, module):
        self.take("assign")
        while True:
            left = self.parse_expression(module)
            self.take("=")
            right = self.parse_expression(module)
            if len(left) != len(right):
                self.fail(f"assignment of {len(right)} bits to {len(left)}")
            module.assigns.append((left, right))
            if self.take()[1] == ";":
                break

    def parse_instance(self, module):
        cell = self.take_name()
        if self.peek()[1] == "#":
            self.fail("parameterised instances are not supported")
        name = self.take_name()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail("positional connections are not supported")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            connections[pin] = self.parse_expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def parse_expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = self.take_number()
                inner = self.parse_expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.parse_expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "id":
            self.take()
            if self.peek()[1] != "[":
                return module.bits(value)
            self.take("[")
            high = self.take_number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.take_number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        self.fail("unsupported expression")


def read_netlists(paths):
    modules = {}
    for path in paths:
        for name, module in Parser(path).parse().items():
            if name in modules:
                # A black-box stub gives way to the netlist that defines the module
                if is_stub(module):
                    continue
                if not is_stub(modules[name]):
                    raise NetlistError(f"module {name} is defined in {modules[name].source} and {module.source}")
            modules[name] = module
    return modules


def is_stub(module):
    return not module.instances and not module.assigns


class Design:
    """The flattened hierarchy: leaf instances and nets joined across assigns and module ports"""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.cells = []
        self.partitions = {}
        self.walk(self.top, "")
        self.resolve()

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first.startswith("$") and second.startswith("$"):
            raise NetlistError(f"constants {first[1:]} and {second[1:]} are joined")
        # Constants and top-level names stay roots, so that messages name them
        if second.startswith("$") or ("/" in first and "/" not in second):
            first, second = second, first
        self.parent[second] = first

    def walk(self, module, prefix):
        def net(bit):
            return bit if bit.startswith("$") else prefix + bit

        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.union(net(first), net(second))
        for cell, name, connections in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_prefix = f"{prefix}{name}/"
                self.partitions[child_prefix] = cell
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{prefix}{name}: module {cell} has no port {pin}")
                    if not bits:
                        continue
                    child_bits = child.bits(pin)
                    if len(child_bits) != len(bits):
                        raise NetlistError(
                            f"{prefix}{name}.{pin}: {len(bits)} bits connected to a {len(child_bits)}-bit port")
                    for outer, inner in zip(bits, child_bits):
                        self.union(net(outer), child_prefix + inner)
                self.walk(child, child_prefix)
            else:
                pins = {pin: [net(bit) for bit in bits] for pin, bits in connections.items()}
                self.cells.append((prefix + name, cell, pins))

    def resolve(self):
        self.cells = [(name, cell, {pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()})
                      for name, cell, pins in self.cells]
        self.inputs = {}
        self.outputs = {}
        for port in self.top.ports:
            direction = self.top.directions.get(port)
            if direction is None:
                raise NetlistError(f"port {port} of {self.top.name} has no direction")
            for bit in self.top.bits(port):
                if direction == "input":
                    self.inputs[self.find(bit)] = bit
                elif direction == "output":
                    self.outputs.setdefault(self.find(bit), []).append(bit)
                else:
                    raise NetlistError(f"inout port {port} is not supported")

    def partition_of(self, instance):
        best = ""
        for prefix in self.partitions:
            if instance.startswith(prefix) and len(prefix) > len(best):
                best = prefix
        return best[:-1] if best else ""


def module_ports(path):
    """Port directions and widths of a behavioural model (the memory macros)"""
    text = Path(path).read_text()
    ports = {}
    for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
        pins = {}
        for direction, name in re.findall(
                r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", body):
            pins[name] = direction
        ports[module] = pins
    return ports
