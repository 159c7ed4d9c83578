# ============================================================================
# netlist.py : flat netlist reader for Verilog and DEF
# ============================================================================
import re

CONSTANT_LOW = "<0>"
CONSTANT_HIGH = "<1>"


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path, kind):
        self.path = path
        self.kind = kind
        self.top = None
        self.ports = {}           # name -> (direction, msb, lsb), msb None for a scalar
        self.port_nets = {}       # port bit -> net
        self.instances = {}       # name -> (cell, {pin bit: net})
        self.parent = {}

    # Nets joined by assignments are one net
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # a constant stays the name of the joined net
        if b in (CONSTANT_LOW, CONSTANT_HIGH):
            a, b = b, a
        self.parent[b] = a

    def resolve(self):
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                pins[pin] = self.find(net)
        for bit, net in self.port_nets.items():
            self.port_nets[bit] = self.find(net)

    def port_bits(self):
        for name, (direction, msb, lsb) in self.ports.items():
            if msb is None:
                yield name, direction
            else:
                step = -1 if msb >= lsb else 1
                for index in range(msb, lsb + step, step):
                    yield f"{name}[{index}]", direction

    def cell_counts(self):
        counts = {}
        for cell, _ in self.instances.values():
            counts[cell] = counts.get(cell, 0) + 1
        return counts


def read(path, cells_only=False):
    """A flat netlist from a Verilog or DEF file, told apart by content."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) and re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
        return _read_def(path, re.sub(r"(?m)^\s*#.*$", "", text), cells_only)
    if re.search(r"^\s*module\b", text, re.M):
        return _read_verilog(path, text, cells_only)
    raise NetlistError(f"{path}: neither a Verilog module nor a DEF design")


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
_VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+"
    r"|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|[()\[\]{}.,;:=#]"
    r"|\S)", re.S)


def _line_of(text, token_index_positions, index):
    position = token_index_positions[index]
    return text.count("\n", 0, position) + 1


def _read_verilog(path, text, cells_only):
    netlist = Netlist(path, "verilog")
    tokens = []
    positions = []
    for match in _VERILOG_TOKEN.finditer(text):
        token = match.group(1)
        if token is not None:
            tokens.append(token)
            positions.append(match.start(1))

    def fail(index, message):
        line = _line_of(text, positions, min(index, len(tokens) - 1)) if tokens else 0
        raise NetlistError(f"{path}:{line}: {message}")

    index = 0
    count = len(tokens)
    modules = 0
    declared = {}

    def expect(value):
        nonlocal index
        if index >= count or tokens[index] != value:
            fail(index, f"expected '{value}', found '{tokens[index] if index < count else 'end of file'}'")
        index += 1

    def name_token():
        nonlocal index
        if index >= count or not re.match(r"[A-Za-z_\\]", tokens[index]):
            fail(index, f"expected a name, found '{tokens[index] if index < count else 'end of file'}'")
        index += 1
        return tokens[index - 1]

    def number():
        nonlocal index
        if index >= count or not tokens[index].isdigit():
            fail(index, "expected a number")
        index += 1
        return int(tokens[index - 1])

    def constant_bits(token):
        match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
        width = int(match.group(1)) if match.group(1) else 32
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
        if per_digit is None:
            value = int(digits)
            bits = [CONSTANT_HIGH if (value >> i) & 1 else CONSTANT_LOW for i in range(width)]
        else:
            bits = []
            for digit in reversed(digits):
                if digit in "xz?":
                    bits.extend(["<x>"] * per_digit)
                else:
                    value = int(digit, 16 if base == "h" else 8 if base == "o" else 2)
                    bits.extend(CONSTANT_HIGH if (value >> i) & 1 else CONSTANT_LOW for i in range(per_digit))
            bits = (bits + [CONSTANT_LOW] * width)[:width]
        return list(reversed(bits))

    def range_of(name):
        if name in declared:
            return declared[name]
        fail(index, f"'{name}' is not declared")

    def expression():
        """Bits, most significant first."""
        nonlocal index
        token = tokens[index] if index < count else ""
        if token == "{":
            index += 1
            bits = []
            while True:
                bits.extend(expression())
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            index += 1
            return constant_bits(token)
        name = name_token()
        if index < count and tokens[index] == "[":
            index += 1
            high = number()
            low = high
            if tokens[index] == ":":
                index += 1
                low = number()
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        msb, lsb = range_of(name)
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    while index < count:
        token = tokens[index]
        if token == "module":
            modules += 1
            if modules > 1:
                fail(index, "more than one module: the netlist must be flat")
            index += 1
            netlist.top = name_token()
            if tokens[index] == "#":
                fail(index, "a parameterized top module is not supported")
            if tokens[index] == "(":
                while tokens[index] != ")":
                    index += 1
                    if tokens[index] in ("input", "output", "inout"):
                        fail(index, "ANSI port declarations are not supported")
                index += 1
            expect(";")
        elif token == "endmodule":
            index += 1
        elif token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            kind = token
            index += 1
            if index < count and tokens[index] in ("wire", "reg", "logic"):
                index += 1
            msb = lsb = None
            if tokens[index] == "[":
                index += 1
                msb = number()
                expect(":")
                lsb = number()
                expect("]")
            while True:
                name = name_token()
                if kind in ("input", "output", "inout"):
                    netlist.ports[name] = (kind, msb, lsb)
                    declared[name] = (msb, lsb)
                elif name not in declared:
                    declared[name] = (msb, lsb)
                if kind == "supply0":
                    netlist.join(CONSTANT_LOW, name)
                if kind == "supply1":
                    netlist.join(CONSTANT_HIGH, name)
                if tokens[index] == ",":
                    index += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            index += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                right = ([CONSTANT_LOW] * len(left) + right)[-len(left):]
            if not cells_only:
                for a, b in zip(left, right):
                    netlist.join(a, b)
        elif re.match(r"[A-Za-z_\\]", token):
            cell = name_token()
            if tokens[index] == "#":
                fail(index, f"parameters on an instance of {cell} are not supported")
            instance = name_token()
            expect("(")
            pins = {}
            if cells_only:
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                    index += 1
            else:
                while tokens[index] != ")":
                    if tokens[index] != ".":
                        fail(index, f"instance {instance} connects by order, which is not supported")
                    index += 1
                    pin = name_token()
                    expect("(")
                    bits = [] if tokens[index] == ")" else expression()
                    expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for position, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                    if tokens[index] == ",":
                        index += 1
                index += 1
            expect(";")
            if instance in netlist.instances:
                fail(index, f"instance {instance} appears twice")
            netlist.instances[instance] = (cell, pins)
        else:
            fail(index, f"statement not understood at '{token}'")

    if netlist.top is None:
        raise NetlistError(f"{path}: no module")
    for bit, _ in netlist.port_bits():
        netlist.port_nets[bit] = bit
    netlist.resolve()
    return netlist


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def _def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def _def_section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def _def_statements(body, path, section):
    # every statement starts with '-' and ends with ';'
    for statement in re.split(r";\s*(?=-\s|\Z)", body.strip()):
        statement = statement.strip().rstrip(";").strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise NetlistError(f"{path}: {section}: statement not understood: {statement[:80]}")
        yield statement[1:].strip()


def _read_def(path, text, cells_only):
    netlist = Netlist(path, "def")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    netlist.top = design.group(1)

    components = _def_section(text, "COMPONENTS")
    if components is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    for statement in _def_statements(components, path, "COMPONENTS"):
        fields = statement.split()
        if len(fields) < 2:
            raise NetlistError(f"{path}: COMPONENTS: statement not understood: {statement[:80]}")
        netlist.instances[_def_name(fields[0])] = (fields[1], {})
    declared = re.search(r"^\s*COMPONENTS\s+(\d+)", text, re.M)
    if int(declared.group(1)) != len(netlist.instances):
        raise NetlistError(f"{path}: COMPONENTS declares {declared.group(1)} but holds {len(netlist.instances)}")
    if cells_only:
        return netlist

    pins = _def_section(text, "PINS") or ""
    port_bits = {}
    for statement in _def_statements(pins, path, "PINS"):
        fields = statement.split()
        name = _def_name(fields[0])
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement) or "+ SPECIAL" in statement:
            continue
        if not direction or not net:
            raise NetlistError(f"{path}: PINS: {name} has no direction or net")
        port_bits[name] = direction.group(1).lower()
        netlist.port_nets[name] = _def_name(net.group(1))

    buses = {}
    for name, direction in port_bits.items():
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            bus = buses.setdefault(match.group(1), [direction, set()])
            bus[1].add(int(match.group(2)))
        else:
            netlist.ports[name] = (direction, None, None)
    for name, (direction, indices) in buses.items():
        netlist.ports[name] = (direction, max(indices), min(indices))

    nets = _def_section(text, "NETS")
    if nets is None:
        raise NetlistError(f"{path}: no NETS section")
    for statement in _def_statements(nets, path, "NETS"):
        head = re.match(r"(\S+)", statement)
        net = _def_name(head.group(1))
        connections = statement.split("+", 1)[0]
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if owner == "PIN":
                continue
            owner = _def_name(owner)
            if owner not in netlist.instances:
                raise NetlistError(f"{path}: NETS: {net} names {owner}, which is not a component")
            netlist.instances[owner][1][_def_name(pin)] = net
    netlist.resolve()
    return netlist


# ----------------------------------------------------------------------------
# Verilog out
# ----------------------------------------------------------------------------
def write_verilog(netlist, path):
    """The netlist as flat Verilog with generated net and instance names."""
    names = {}

    def net_name(net):
        if net == CONSTANT_LOW:
            return "1'b0"
        if net == CONSTANT_HIGH:
            return "1'b1"
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = [f"module {netlist.top} ("]
    lines.append("  " + ",\n  ".join(netlist.ports) + "\n);")
    for name, (direction, msb, lsb) in netlist.ports.items():
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")

    body = []
    for index, (instance, (cell, pins)) in enumerate(netlist.instances.items()):
        if not pins:
            continue
        grouped = {}
        for pin, net in pins.items():
            match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
            if match:
                grouped.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                grouped[pin] = net
        connections = []
        for pin, net in grouped.items():
            if isinstance(net, dict):
                width = max(net) + 1
                bits = [net_name(net[i]) if i in net else "1'bz" for i in range(width - 1, -1, -1)]
                connections.append(f".{pin}({{{', '.join(bits)}}})")
            else:
                connections.append(f".{pin}({net_name(net)})")
        body.append(f"  {cell} u{index} ({', '.join(connections)}); // {instance}")

    for bit, net in netlist.port_nets.items():
        match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
        base = match.group(1) if match and match.group(1) in netlist.ports else bit
        direction = netlist.ports[base][0]
        if direction == "input":
            body.append(f"  assign {net_name(net)} = {bit};")
        else:
            body.append(f"  assign {bit} = {net_name(net)};")

    wires = [f"  wire {name};" for net, name in names.items()]
    with open(path, "w") as handle:
        handle.write("\n".join(lines + wires + body) + "\nendmodule\n")
