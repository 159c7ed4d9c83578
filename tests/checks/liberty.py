# ============================================================================
# liberty.py : cell functions and pin directions from Liberty
# ============================================================================
import gzip
import re


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}            # name -> direction
        self.functions = {}       # output pin -> expression text
        self.state_functions = {}
        self.pin_flags = {}       # name -> set of flag attributes
        self.ff = None            # (state, inverse state, clocked_on, next_state)
        self.latch = None         # (state, inverse state, enable, data_in)
        self.statetable = False
        self.gating = None
        self.has_clear = False

    def inputs(self):
        return [p for p, d in self.pins.items() if d == "input"]

    def outputs(self):
        return [p for p, d in self.pins.items() if d == "output"]


# Only the attributes that give function and direction are read, so the
# timing tables are skipped line by line.
_GROUP = re.compile(r'^\s*(cell|pin|ff|latch|statetable|bus|bundle|pg_pin)\s*\(([^)]*)\)\s*\{')
_ATTRIBUTE = re.compile(r'^\s*(direction|function|state_function|clocked_on|next_state|enable|data_in|'
                        r'clear|preset|clock_gating_integrated_cell|clock_gate_enable_pin|'
                        r'clock_gate_test_pin|clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*"?([^";]*)"?\s*;')


def _open(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read(paths, wanted=None):
    """Cells of the given files; with wanted, only those names are kept."""
    cells = {}
    for path in paths:
        try:
            handle = _open(path)
        except OSError as error:
            raise LibertyError(f"cannot read {path}: {error}")
        with handle:
            _read_one(handle, path, cells, wanted)
    return cells


def _read_one(handle, path, cells, wanted):
    depth = 0
    stack = []                   # (kind, name, depth at open)
    cell = None
    for number, line in enumerate(handle, 1):
        if "{" not in line and "}" not in line and ":" not in line:
            continue
        group = _GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2).replace('"', "").strip()
            stack.append((kind, name, depth))
            if kind == "cell":
                cell = Cell(name) if (wanted is None or name in wanted) else None
            elif cell is not None and kind in ("ff", "latch"):
                states = [s.strip() for s in name.split(",")]
                if len(states) != 2:
                    raise LibertyError(f"{path}:{number}: {kind} group without two state names")
                if kind == "ff":
                    cell.ff = [states[0], states[1], None, None]
                else:
                    cell.latch = [states[0], states[1], None, None]
            elif cell is not None and kind == "statetable":
                cell.statetable = True
            elif cell is not None and kind in ("bus", "bundle"):
                raise LibertyError(f"{path}:{number}: cell {cell.name} has a bus, which is not supported")
        elif cell is not None and stack:
            attribute = _ATTRIBUTE.match(line)
            if attribute:
                _attribute(cell, stack, attribute.group(1), attribute.group(2).strip())

        depth += line.count("{") - line.count("}")
        while stack and depth <= stack[-1][2]:
            kind, name, _ = stack.pop()
            if kind == "cell" and cell is not None:
                cells[cell.name] = cell
                cell = None
    if depth != 0:
        raise LibertyError(f"{path}: unbalanced braces at the end of the file")


def _attribute(cell, stack, key, value):
    kind, name, _ = stack[-1]
    if kind == "pin":
        if key == "direction":
            cell.pins[name] = value
        elif key == "function":
            cell.functions[name] = value
        elif key == "state_function":
            cell.state_functions[name] = value
        elif key.startswith("clock_gate_") and value == "true":
            cell.pin_flags.setdefault(name, set()).add(key)
    elif kind == "ff" and cell.ff is not None:
        if key == "clocked_on":
            cell.ff[2] = value
        elif key == "next_state":
            cell.ff[3] = value
        elif key in ("clear", "preset"):
            cell.has_clear = True
    elif kind == "latch" and cell.latch is not None:
        if key == "enable":
            cell.latch[2] = value
        elif key == "data_in":
            cell.latch[3] = value
        elif key in ("clear", "preset"):
            cell.has_clear = True
    elif kind == "cell" and key == "clock_gating_integrated_cell":
        cell.gating = value


# ----------------------------------------------------------------------------
# Boolean expressions
# ----------------------------------------------------------------------------
_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def _tokens(text):
    found = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = _TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            found.append(("name", match.group(1)))
        elif match.group(2):
            found.append(("const", match.group(2)))
        elif match.group(3).strip():
            found.append(("op", match.group(3)))
    return found


def parse(text):
    """Expression tree: ('name', n), ('const', v), ('not', e), ('and'|'or'|'xor', a, b)."""
    tokens = _tokens(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        token = take()
        if token is None:
            raise LibertyError(f"expression ends early: {text}")
        if token == ("op", "!"):
            node = ("not", primary())
        elif token == ("op", "("):
            node = disjunction()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parenthesis: {text}")
        elif token[0] in ("name", "const"):
            node = token
        else:
            raise LibertyError(f"unexpected '{token[1]}' in: {text}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, primary())
            elif token is not None and (token[0] in ("name", "const") or token in (("op", "!"), ("op", "("))):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if peek() is not None:
        raise LibertyError(f"trailing text in expression: {text}")
    return tree


def to_verilog(tree):
    kind = tree[0]
    if kind == "name":
        return tree[1]
    if kind == "const":
        return "1'b" + tree[1]
    if kind == "not":
        return "~" + _wrap(to_verilog(tree[1]))
    symbol = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + to_verilog(tree[1]) + symbol + to_verilog(tree[2]) + ")"


def _wrap(text):
    return text if text.startswith("(") or re.fullmatch(r"[\w']+", text) else "(" + text + ")"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        if tree[1] not in values:
            raise LibertyError(f"no value for {tree[1]}")
        return values[tree[1]]
    if kind == "const":
        return int(tree[1])
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    a = evaluate(tree[1], values)
    b = evaluate(tree[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]

