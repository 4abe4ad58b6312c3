# ============================================================================
# eco_netlist.py
# Netlist readers and random simulation for ECOs
# ============================================================================

import hashlib
import random
import re
from pathlib import Path

# Leaf values: eight stretches of 1,024 patterns with ones at 1/2, 1/8,
# 7/8, 1/32, 31/32, 1/4, 3/4 and 1/2, so that wide AND and OR terms and
# counter compares also toggle.
PATTERNS = 8192
STRETCH  = 1024
BIASES   = ((1, "and"), (3, "and"), (3, "or"), (5, "and"), (5, "or"), (2, "and"), (2, "or"), (1, "and"))
ALL_ONES = (1 << PATTERNS) - 1

CONST0 = "1'b0"
CONST1 = "1'b1"


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Liberty and LEF
# ============================================================================


class Library:
    def __init__(self):
        self.pins = {}        # master -> {pin: direction}
        self.functions = {}   # master -> {output pin: function}
        self.kind = {}        # master -> comb, flop, gate, macro, other

    def read_liberty(self, path):
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            body = block_text(text, match.end() - 1)
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_text(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and pins[pin.group(1)] == "output":
                    functions[pin.group(1)] = function.group(1)
            if re.search(r"clock_gating_integrated_cell", body):
                kind = "gate"
            elif re.search(r"\b(ff|latch|statetable)\s*\(", body):
                kind = "flop"
            elif functions:
                kind = "comb"
            else:
                kind = "other"
            if name not in self.pins:
                self.pins[name] = pins
                self.functions[name] = functions
                self.kind[name] = kind

    def read_lef(self, path, kind="macro"):
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name = macro.group(1)
            if name in self.pins:
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[plain(pin.group(1))] = (direction.group(1).lower() if direction else "input")
            self.pins[name] = pins
            self.functions[name] = {}
            self.kind[name] = kind

    def direction(self, master, pin):
        pins = self.pins.get(master, {})
        if pin in pins:
            return pins[pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        return pins.get(base, "input")


def block_text(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced braces in Liberty")


# Liberty function to a Python expression on integers
def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "ALL_ONES", expression)
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"ALL_ONES"})
    code = compile(f"({expression}) & ALL_ONES", function, "eval")
    return names, code


def verilog_expression(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: pins.get(m.group(1), m.group(1)), expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "1'b1", expression)
    return expression


# ============================================================================
# Netlist
# ============================================================================


class Netlist:
    def __init__(self, library):
        self.library = library
        self.cells = {}       # plain name -> [master, {pin: net}]
        self.raw = {}         # plain name -> name as the source writes it
        self.ports = {}       # port bit -> direction
        self.port_net = {}    # port bit -> net
        self.location = {}    # plain cell name -> (x, y) in microns
        self.driver = {}
        self.loads = {}
        self.net_raw = {}

    def add_cell(self, name, master, pins, raw=None):
        self.cells[name] = [master, pins]
        self.raw[name] = raw if raw is not None else name

    def build(self):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            net = self.port_net.get(port)
            if net is None:
                continue
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.library.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        return self.library.kind.get(self.cells[name][0], "other")

    def flops(self):
        return [name for name in self.cells if self.kind(name) == "flop"]


# Yosys netlist, flat, as written by write_verilog
def read_verilog(path, library):
    netlist = Netlist(library)
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    widths = {}
    aliases = {}
    for statement in split_statements(text):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("module", "endmodule"):
            continue
        if keyword in ("input", "output", "inout", "wire", "reg"):
            declaration = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            msb, lsb = declaration.group(2), declaration.group(3)
            for name in re.split(r"\s*,\s*", declaration.group(4).strip()):
                name = plain(name.strip())
                if not name:
                    continue
                bits = [name]
                if msb is not None:
                    step = -1 if int(msb) >= int(lsb) else 1
                    bits = [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]
                    widths[name] = bits
                if keyword in ("input", "output", "inout"):
                    for bit in bits:
                        netlist.ports[bit] = keyword
                        netlist.port_net[bit] = bit
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = expand(left.strip(), widths)
            right_bits = expand(right.strip(), widths)
            for target, source in zip(left_bits, right_bits):
                aliases[target] = source
            continue
        instance = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        master = instance.group(1)
        raw_name = instance.group(2)
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
            bits = expand(connection.group(2).strip(), widths)
            if len(bits) == 1:
                pins[connection.group(1)] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{connection.group(1)}[{len(bits) - 1 - offset}]"] = bit
        netlist.add_cell(plain(raw_name), master, pins, raw_name)

    # Aliases: each assigned net takes its source's name
    def resolve(net):
        seen = 0
        while net in aliases and seen < 100:
            net = aliases[net]
            seen += 1
        return net
    if aliases:
        for master, pins in netlist.cells.values():
            for pin in pins:
                pins[pin] = resolve(pins[pin])
        for port in netlist.port_net:
            netlist.port_net[port] = resolve(netlist.port_net[port])
    netlist.build()
    return netlist


def split_statements(text):
    statement = []
    for token in re.finditer(r"\\\S+\s|[^;\\]+|\\|;", text):
        piece = token.group(0)
        if piece == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(piece)


def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith("{"):
        bits = []
        for part in split_concat(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            value = 0
        else:
            value = int(digits, {"b": 2, "h": 16, "d": 10}[constant.group(2)])
        return [CONST1 if (value >> index) & 1 else CONST0 for index in range(width - 1, -1, -1)]
    name = plain(expression).strip()
    select = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
    if select:
        msb, lsb = int(select.group(2)), int(select.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{select.group(1)}[{index}]" for index in range(msb, lsb + step, step)]
    if name in widths:
        return list(widths[name])
    return [name]


def split_concat(text):
    parts = []
    depth = 0
    current = []
    for token in re.finditer(r"\\\S+\s|[{},]|[^{},\\]+|\\", text):
        piece = token.group(0)
        if piece == "{":
            depth += 1
        elif piece == "}":
            depth -= 1
        if piece == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(piece)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


# Routed design as written by OpenROAD's write_def
def read_def(path, library):
    netlist = Netlist(library)
    section = None
    statement = []
    dbu = 1000.0
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                units = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if units:
                    dbu = float(units.group(1))
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement:
                statement.append(stripped)
            if statement and stripped.endswith(";"):
                read_def_statement(netlist, section, " ".join(statement), dbu)
                statement = []
    netlist.dbu = dbu
    netlist.build()
    return netlist


def read_def_statement(netlist, section, text, dbu):
    words = text.split()
    name = words[1]
    if section == "COMPONENTS":
        master = words[2]
        netlist.add_cell(plain(name), master, {}, name)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        if place:
            netlist.location[plain(name)] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
        netlist.status = getattr(netlist, "status", {})
        status = re.search(r"\+ (PLACED|FIXED|COVER)", text)
        netlist.status[plain(name)] = status.group(1) if status else "UNPLACED"
    elif section == "PINS":
        if "+ SPECIAL" in text:
            return
        net = re.search(r"\+ NET (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        port = plain(name)
        netlist.ports[port] = direction.group(1).lower() if direction else "input"
        netlist.port_net[port] = plain(net.group(1)) if net else None
        place = re.search(r"\+ (?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if place:
            netlist.location["port:" + port] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    elif section == "NETS":
        net = plain(name)
        netlist.net_raw[net] = name
        head = text.split(" + ", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst == "PIN":
                continue
            cell = netlist.cells.get(plain(inst))
            if cell is not None:
                cell[1][plain(pin)] = net


# ============================================================================
# Random simulation
# ============================================================================


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for stretch, (draws, operation) in enumerate(BIASES):
        bits = generator.getrandbits(STRETCH)
        for _ in range(draws - 1):
            if operation == "and":
                bits &= generator.getrandbits(STRETCH)
            else:
                bits |= generator.getrandbits(STRETCH)
        value |= bits << (stretch * STRETCH)
    return value


class Simulator:
    """Values of every data net from named leaves.

    Leaves are input ports (by name), register outputs (Q:<register>),
    macro outputs (M:<instance>/<pin>) and clock-gate outputs. scan_en is
    held at 0, as in functional mode.
    """

    def __init__(self, netlist, held=None, extra_leaves=None, leaf_alias=None):
        self.netlist = netlist
        self.leaf_alias = leaf_alias or {}
        self.held = {"scan_en": 0}
        self.held.update(held or {})
        self.values = {CONST0: 0, CONST1: ALL_ONES, None: 0}
        self.compiled = {}
        self.extra_leaves = extra_leaves or {}

    def leaf_key(self, net):
        if net in self.leaf_alias:
            return self.leaf_alias[net]
        source = self.netlist.driver.get(net)
        if source is None:
            return "U:" + net
        cell, pin = source
        if cell == "port":
            return pin
        kind = self.netlist.kind(cell)
        if kind == "flop":
            return f"Q:{cell}" if pin == "Q" else f"Q:{cell}/{pin}"
        if kind == "gate":
            return "C:" + net
        return f"M:{cell}/{pin}"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None or source[0] == "port" or self.netlist.kind(source[0]) != "comb":
                key = self.leaf_key(current)
                if key in self.held:
                    self.values[current] = ALL_ONES if self.held[key] else 0
                elif key in self.extra_leaves:
                    self.values[current] = self.extra_leaves[key]
                else:
                    self.values[current] = leaf_value(key)
                stack.pop()
                continue
            cell, pin = source
            master, pins = self.netlist.cells[cell]
            names, code = self.function(master, pin)
            missing = [pins.get(name) for name in names if pins.get(name) not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise ValueError("combinational loop")
                stack.extend(missing)
                continue
            scope = {name: self.values[pins.get(name)] for name in names}
            scope["ALL_ONES"] = ALL_ONES
            self.values[current] = eval(code, {}, scope)
            stack.pop()
        return self.values[net]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.netlist.library.functions[master][pin])
        return self.compiled[key]


def load_library(liberty_files, lef_files):
    library = Library()
    for path in liberty_files:
        library.read_liberty(path)
    for path in lef_files:
        library.read_lef(path)
    return library
