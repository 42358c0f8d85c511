# ============================================================================
# gate_netlist.py : LEF macros and flattened gate-level Verilog netlists
# ============================================================================
"""Readers for the project's gate-level checks.

read_lef() gives the size and pins of every macro. read_netlist() reads
structural Verilog (one or more modules, as the layout tools write it) and
flattens it from a top module down to leaf cells, so that every bit of every
net becomes one node with a list of leaf pins. Any statement that is not
understood raises InputError, so a check never passes on a netlist that it
did not read.
"""

import re
from collections import defaultdict
from pathlib import Path


class InputError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

class Macro:
    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    def signal_pins(self):
        return {pin: direction for pin, (direction, use) in self.pins.items()
                if use not in ("POWER", "GROUND")}


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not size:
                raise InputError(f"macro {name} in {path} has no size")
            macro = Macro(name, float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                macro.pins[pin.group(1)] = (direction.group(1) if direction else "INOUT",
                                            use.group(1) if use else "SIGNAL")
            macros[name] = macro
    if not macros:
        raise InputError("the LEF files hold no macros")
    return macros


# ============================================================================
# Verilog tokens
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.X | re.S)


def tokens(text, path):
    result = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        if kind == "escaped":
            result.append(("name", match.group()))
        elif kind not in ("space", "comment", "attribute"):
            result.append((kind, match.group()))
        position = match.end()
    return result


class Cursor:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def kind(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise InputError(f"{self.path}: ends early")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise InputError(f"{self.path}: '{expected}' expected, '{value}' found")
        self.index += 1
        return value

    def take_name(self):
        if self.kind() != "name":
            raise InputError(f"{self.path}: a name expected, '{self.peek()}' found")
        return self.take()


# ============================================================================
# Modules
# ============================================================================

KEYWORDS_SKIPPED = {"supply0", "supply1", "tri"}


def bit_name(name, index):
    """Name of one bit of a bus. A bit of an escaped bus keeps the space
    before its index, so it never equals an escaped scalar such as \\a[3]."""
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a whole net, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [bit_name(name, index) for index in range(high, low + step, step)]


def constant_bits(text, path):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [f"<const{int(text) & 1}>"]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        if base != 2:
            raise InputError(f"{path}: unknown bits in {text}")
        value = digits.rjust(width, digits[0] if digits[0] in "xXzZ" else "0")
        return [f"<const{bit.lower()}>" for bit in value[-width:]]
    value = bin(int(digits, base))[2:].rjust(width, "0")[-width:]
    return [f"<const{bit}>" for bit in value]


def expression(cursor, module):
    """Bit names of a connection expression, most significant first."""
    if cursor.peek() == "{":
        cursor.take("{")
        bits = []
        while True:
            bits += expression(cursor, module)
            if cursor.peek() == ",":
                cursor.take(",")
                continue
            cursor.take("}")
            return bits
    if cursor.kind() == "number":
        return constant_bits(cursor.take(), cursor.path)
    name = cursor.take_name()
    if cursor.peek() != "[":
        return module.bits(name)
    cursor.take("[")
    high = int(cursor.take())
    low = high
    if cursor.peek() == ":":
        cursor.take(":")
        low = int(cursor.take())
    cursor.take("]")
    step = -1 if high >= low else 1
    return [bit_name(name, index) for index in range(high, low + step, step)]


def parse_module(cursor):
    module = Module(cursor.take_name())
    if cursor.peek() == "(":
        cursor.take("(")
        while cursor.peek() != ")":
            module.ports.append(cursor.take_name())
            if cursor.peek() == ",":
                cursor.take(",")
        cursor.take(")")
    cursor.take(";")

    while True:
        word = cursor.take()
        if word == "endmodule":
            return module
        if word in ("input", "output", "inout", "wire") or word in KEYWORDS_SKIPPED:
            span = None
            if cursor.peek() == "[":
                cursor.take("[")
                high = int(cursor.take())
                cursor.take(":")
                low = int(cursor.take())
                cursor.take("]")
                span = (high, low)
            while True:
                name = cursor.take_name()
                if span:
                    module.ranges[name] = span
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                if cursor.peek() == ",":
                    cursor.take(",")
                    continue
                cursor.take(";")
                break
        elif word == "assign":
            left = expression(cursor, module)
            cursor.take("=")
            right = expression(cursor, module)
            cursor.take(";")
            if len(left) != len(right):
                raise InputError(f"{cursor.path}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
        elif re.fullmatch(r"[A-Za-z_\\]\S*", word):
            if cursor.peek() == "#":
                raise InputError(f"{cursor.path}: parameters on instance of {word}")
            name = cursor.take_name()
            cursor.take("(")
            connections = {}
            while cursor.peek() != ")":
                cursor.take(".")
                pin = cursor.take_name()
                cursor.take("(")
                connections[pin] = [] if cursor.peek() == ")" else expression(cursor, module)
                cursor.take(")")
                if cursor.peek() == ",":
                    cursor.take(",")
            cursor.take(")")
            cursor.take(";")
            module.instances.append((word, name, connections))
        else:
            raise InputError(f"{cursor.path}: cannot read statement '{word}' in {module.name}")


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read netlist {path}: {error}")
        cursor = Cursor(tokens(text, path), path)
        while cursor.peek() is not None:
            word = cursor.take()
            if word != "module":
                raise InputError(f"{path}: 'module' expected, '{word}' found")
            module = parse_module(cursor)
            modules[module.name] = module
    return modules


# ============================================================================
# Flat design
# ============================================================================

def plain(name):
    """Name without the escape and its ending space."""
    return name[1:] if name.startswith("\\") else name


class Design:
    """Leaf cells and bit nets of a flattened netlist.

    cells maps a hierarchical instance name to its master. net_pins maps a
    net to its (instance, pin) pairs, where ports of the top use the instance
    name "PORT". pin_net maps (instance, pin) back to the net.
    """

    def __init__(self):
        self.top = None
        self.ports = {}
        self.cells = {}
        self.net_pins = defaultdict(list)
        self.pin_net = {}


def read_netlist(paths, top, macros):
    modules = read_modules(paths)
    if top not in modules:
        raise InputError(f"no module {top} in {', '.join(map(str, paths))}")

    parent = {}

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            if second.startswith("<const"):
                first, second = second, first
            parent[second] = first

    pins = []
    cells = {}

    def expand(module, prefix, depth):
        if depth > 16:
            raise InputError(f"hierarchy below {prefix} is too deep")

        def local(bit):
            return bit if bit.startswith("<const") else prefix + bit

        for left, right in module.assigns:
            join(local(left), local(right))
        for master, name, connections in module.instances:
            path = prefix + plain(name)
            if master in modules:
                child = modules[master]
                for port, bits in connections.items():
                    if port not in child.directions:
                        raise InputError(f"{master} has no port {port} ({path})")
                    port_bits = child.bits(port)
                    if len(bits) != len(port_bits):
                        raise InputError(f"{path}.{port}: {len(bits)} bits on a port of {len(port_bits)}")
                    for outer, inner in zip(bits, port_bits):
                        join(local(outer), path + "/" + inner)
                expand(child, path + "/", depth + 1)
            elif master in macros:
                cells[path] = master
                signal = macros[master].signal_pins()
                for pin, bits in connections.items():
                    if pin not in signal:
                        raise InputError(f"{master} has no signal pin {pin} ({path})")
                    if len(bits) > 1:
                        raise InputError(f"{path}.{pin}: {len(bits)} bits on one pin")
                    if bits:
                        pins.append((path, pin, local(bits[0])))
            else:
                raise InputError(f"{path}: no module or LEF macro {master}")

    design = Design()
    design.top = modules[top]
    expand(design.top, "", 0)
    for port, direction in design.top.directions.items():
        for bit in design.top.bits(port):
            design.ports[plain(bit)] = direction
            pins.append(("PORT", plain(bit), bit))

    design.cells = cells
    for instance, pin, net in pins:
        root = find(net)
        design.net_pins[root].append((instance, pin))
        design.pin_net[(instance, pin)] = root
    return design
