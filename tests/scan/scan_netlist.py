# Structural netlist reader and scan chain tracer

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S",
                   re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
SCAN_FLOP = re.compile(r"SDF[HL]x")
REPEATER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"INV")


class NetlistError(Exception):
    pass


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)

    def port_bits(self, name):
        return expand(name, self.ranges.get(name))

    def pin_range(self, pin):
        return self.ranges.get(pin)


def identifier(token):
    # Escaped names that are plain identifiers are the same net as the plain name
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


def expand(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(token):
    size, base, digits = re.match(r"(\d+)'[sS]?([bBhHdDoO])(.+)", token).groups()
    digits = digits.replace("_", "")
    width = int(size)
    if any(digit in "xXzZ?" for digit in digits):
        return ["const:x"] * width
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
    return [f"const:{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text, path):
        self.tokens = [token for token in TOKEN.findall(text)
                       if not token.startswith(("//", "/*", "(*"))]
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(identifier(self.take()))
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module, identifier(token))

    def bounds(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bounds = self.bounds() if self.peek() == "[" else None
        while True:
            name = identifier(self.take())
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if re.match(r"\d+'", token):
            return constant_bits(token)
        name = identifier(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                return expand(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return expand(name, module.ranges.get(name))

    def assignment(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns += list(zip(left, right))

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {master} is not supported")
        name = identifier(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = identifier(self.take())
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def read_modules(sources):
    modules = {}
    for path, text in sources:
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


# Net graph of one module, kept to the pins that can carry a scan chain
class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.output_net = {}
        self.flops = []
        for name, (master, pins) in module.instances.items():
            child = modules.get(master)
            for pin, bits in pins.items():
                names = self.pin_bits(pin, bits, child)
                for pin_bit, net in zip(names, bits):
                    self.connect(name, master, child, pin_bit, self.find(net))
            if SCAN_FLOP.match(master):
                self.flops.append(name)
        self.ports = {}
        self.scan_outputs = {}
        for port, direction in module.ports.items():
            for bit in module.port_bits(port):
                self.ports[bit] = (direction, self.find(bit))
                if direction == "output" and port == "scan_out":
                    self.scan_outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, left, right):
        # Keep constants as the representative so that a tied net stays recognisable
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if left.startswith("const:"):
            left, right = right, left
        self.parent[left] = right

    def pin_bits(self, pin, bits, child):
        if child is not None and child.pin_range(pin) is not None:
            names = child.port_bits(pin)
        elif len(bits) == 1:
            names = [pin]
        else:
            names = expand(pin, (len(bits) - 1, 0))
        if len(names) != len(bits):
            raise NetlistError(f"{self.module.name}: pin {pin} has {len(bits)} bits, expected {len(names)}")
        return names

    def connect(self, name, master, child, pin, net):
        if SCAN_FLOP.match(master):
            if pin == "SI":
                self.loads.setdefault(net, []).append(("flop", name, pin))
            elif pin == "QN":
                self.output_net[(name, pin)] = net
        elif REPEATER.match(master) or INVERTER.match(master):
            if pin == "A":
                self.loads.setdefault(net, []).append(("inverter" if INVERTER.match(master) else "buffer", name, pin))
            elif pin == "Y":
                self.output_net[(name, pin)] = net
        elif child is not None:
            if pin.startswith("scan_in["):
                self.loads.setdefault(net, []).append(("partition", name, pin))
            elif pin.startswith("scan_out["):
                self.output_net[(name, pin)] = net


@dataclass
class Chain:
    flops: int = 0
    inversions: int = 0
    repeaters: int = 0
    partitions: list = field(default_factory=list)
    members: list = field(default_factory=list)
    last: str = ""

    @property
    def parity(self):
        return self.inversions % 2


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.graphs = {}
        self.traced = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Connectivity(self.modules[name], self.modules)
        return self.graphs[name]

    def successors(self, graph, start, chain):
        # Follow repeaters from one net to every scan pin or port it reaches
        found = []
        frontier = [(start, 0, 0)]
        seen = set()
        while frontier:
            net, inversions, repeaters = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, name, pin in graph.loads.get(net, []):
                if kind in ("buffer", "inverter"):
                    output = graph.output_net.get((name, "Y"))
                    if output is not None:
                        frontier.append((output, inversions + (kind == "inverter"), repeaters + 1))
                else:
                    found.append((kind, name, pin, inversions, repeaters))
            for port in graph.scan_outputs.get(net, []):
                found.append(("port", port, port, inversions, repeaters))
        return found

    def trace(self, module_name, chain):
        key = (module_name, chain)
        if key in self.traced:
            return self.traced[key]
        graph = self.graph(module_name)
        port = f"scan_in[{chain}]"
        if port not in graph.ports:
            raise NetlistError(f"{module_name} has no port {port}")
        net = graph.ports[port][1]
        result = Chain()
        for _ in range(len(graph.flops) + len(graph.module.instances) + 1):
            found = self.successors(graph, net, chain)
            if len(found) != 1:
                names = ", ".join(f"{name}.{pin}" for _, name, pin, _, _ in found[:4])
                raise NetlistError(f"{module_name} chain {chain}: {len(found)} scan successors after "
                                   f"{result.flops} flops{' (' + names + ')' if names else ''}")
            kind, name, pin, inversions, repeaters = found[0]
            result.inversions += inversions
            result.repeaters += repeaters
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise NetlistError(f"{module_name} chain {chain} ends on {name}")
                self.traced[key] = result
                return result
            if kind == "flop":
                result.flops += 1
                result.inversions += 1
                result.members.append(name)
                result.last = name
                net = graph.output_net.get((name, "QN"))
            else:
                if pin != f"scan_in[{chain}]":
                    raise NetlistError(f"{module_name} chain {chain} enters {name} at {pin}")
                master = graph.module.instances[name][0]
                inner = self.trace(master, chain)
                result.flops += inner.flops
                result.inversions += inner.inversions
                result.repeaters += inner.repeaters
                result.partitions.append(name)
                result.last = f"{name}/{inner.last}"
                net = graph.output_net.get((name, f"scan_out[{chain}]"))
            if net is None:
                raise NetlistError(f"{module_name} chain {chain}: {name} drives no net")
        raise NetlistError(f"{module_name} chain {chain} does not reach scan_out")
