"""Reader for the flat gate-level Verilog that OpenROAD writes."""

import re

TOKEN = re.compile(
    r"\\\S+"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\(\*.*?\*\)"
    r"|[()\[\]{}.,;:=#]",
    re.S,
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def name_of(token):
    # escaped identifiers lose the backslash and keep their brackets as text
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(
            c * 4 if c in "xXzZ" else format(int(c, 16), "04b") for c in digits
        )
    elif base == "o":
        bits = "".join(c * 3 if c in "xXzZ" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + b.lower() for b in bits]


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = COMMENT.sub("", handle.read())
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith("(*")]
        self.position = 0
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.parse()
        del self.tokens

    # token stream
    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def parse(self):
        while self.peek() != "module":
            self.take()
        self.take("module")
        self.module = name_of(self.take())
        if self.peek() == "(":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        self.take(";")

        while True:
            token = self.peek()
            if token == "endmodule":
                return
            if token in KEYWORDS:
                self.declaration()
            elif token == "assign":
                self.assignment()
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = name_of(self.take())
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"bad declaration of {name}")

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
        self.assigns.extend(zip(left, right))

    def instance(self):
        cell = name_of(self.take())
        if self.peek() == "#":
            raise NetlistError(f"parameterized instance of {cell} is not supported")
        inst = Instance(name_of(self.take()), cell)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = name_of(self.take())
            self.take("(")
            inst.pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append(inst)

    def expression(self):
        # bit nets, most significant first
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"bad concatenation near '{token}'")
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if self.position < len(self.tokens) and self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Connectivity:
    """Drivers and loads of every net, with assign aliases merged."""

    def __init__(self, netlist, direction):
        self.netlist = netlist
        self.port_bits = set()
        for port in netlist.ports:
            self.port_bits.update(netlist.port_bits(port))
        self.alias = {}
        for left, right in netlist.assigns:
            self.merge(left, right)

        self.driver = {}
        self.loads = {}
        self.multiple = []
        for inst in netlist.instances:
            for pin, bits in inst.pins.items():
                kind = direction(inst.cell, pin)
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    if kind == "output":
                        if net in self.driver:
                            self.multiple.append(net)
                        self.driver[net] = (inst, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin, index))

        self.port_net = {}
        self.net_port = {}
        for bit in self.port_bits:
            net = self.find(bit)
            self.port_net[bit] = net
            self.net_port.setdefault(net, []).append(bit)

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        # Each bit on the way points at the root. (Python assigns a tuple's
        # targets left to right, so `net, alias[net] = alias[net], root` wrote
        # the root to the next bit, and to the root itself, a self-loop that
        # the first loop above then never left.)
        while net != root:
            parent = self.alias[net]
            self.alias[net] = root
            net = parent
        return root

    def merge(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants and ports keep their own names
        if second.startswith("1'b") or second in self.port_bits:
            first, second = second, first
        self.alias[second] = first

    def net(self, inst, pin):
        bits = inst.pins.get(pin)
        if not bits:
            return None
        return self.find(bits[0])
