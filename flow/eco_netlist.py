# ------------------------------------------------------------------------------
# eco_netlist.py : flat gate netlists with their cells' functions
# ------------------------------------------------------------------------------

import gzip
import re

# ==============================================================================
# Cell functions
# ==============================================================================


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.macro = False
        self.clock_pins = set()


def parse_function(text):
    """A Liberty function as nested tuples: ('pin', name), ('const', 0 or 1),
    ('not', x), ('and', x, y), ('or', x, y), ('xor', x, y)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError("unbalanced function: " + text)
        elif token == "!":
            value = ("not", primary())
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("pin", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = ("xor", value, primary())
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, conjunction())
        return value

    value = disjunction()
    if position != len(tokens):
        raise ValueError("unread function text: " + text)
    return value


def read_liberty(paths, cells):
    group = re.compile(r"^\s*(cell|pin|ff|latch|statetable|bus|bundle)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            direction = None
            function = None
            for line in stream:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = Cell(name)
                        cells.setdefault(name, cell)
                        cell = cells[name] if cells[name] is cell else None
                        cell_depth = depth
                    elif cell is not None and kind == "pin":
                        pin, pin_depth, direction, function = name, depth, None, None
                    elif cell is not None and kind in ("ff", "latch", "statetable"):
                        cell.sequential = True
                    elif cell is not None and kind in ("bus", "bundle"):
                        cell.macro = True
                elif cell is not None:
                    if "clock_gating_integrated_cell" in line:
                        cell.sequential = True
                    found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if found and pin is not None:
                        direction = found.group(1)
                    found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if found and pin is not None:
                        function = found.group(1)
                    if pin is not None and re.match(r"\s*clock\s*:\s*true", line):
                        cell.clock_pins.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs[pin] = function
                    pin = None
                if cell is not None and depth <= cell_depth:
                    resolve(cell)
                    cell = None


def resolve(cell):
    if cell.macro:
        return
    for pin, function in cell.outputs.items():
        if function is None:
            cell.sequential = True
            continue
        tree = parse_function(function)
        if any(name not in cell.inputs for name in pins_of(tree)):
            cell.sequential = True
        cell.outputs[pin] = tree


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(branch) for branch in tree[1:]))


def read_macro_lef(paths, cells):
    """Macros from their LEF: pin directions bit by bit."""
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Cell(words[1])
                macro.sequential = True
                macro.macro = True
                cells[words[1]] = macro
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
            elif macro is not None and pin is not None and words[0] == "DIRECTION":
                if words[1] == "INPUT":
                    macro.inputs.append(pin)
                elif words[1] == "OUTPUT":
                    macro.outputs[pin] = None
            elif macro is not None and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None


# ==============================================================================
# Netlist
# ==============================================================================


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.top = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = {}

    def connect(self, instance, pin, net, cell):
        instance.pins[pin] = net
        if net is None:
            return
        if cell is not None and pin in cell.outputs:
            self.driver[net] = (instance.name, pin)
        else:
            self.loads.setdefault(net, []).append((instance.name, pin))


def plain_name(text):
    """A Verilog identifier as the layout names it: escapes dropped, a bit
    index joined to its bus."""
    text = text.strip()
    match = re.match(r"^\\(\S+)\s*(\[\d+\])?$", text)
    if match:
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


def split_expression(text):
    """A port connection as a list of bits, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        parts = []
        for part in re.split(r",(?![^\[]*\])", inner):
            parts.extend(split_expression(part))
        return parts
    return [plain_name(text)]


def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    widths = {}
    for statement in statements(text):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            netlist.top = re.match(r"module\s+(\\\S+|\w+)", statement).group(1)
        elif head in ("input", "output", "wire", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
            names = [plain_name(name) for name in re.split(r",\s*", match.group(5).strip())]
            for name in names:
                bits = [name]
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = -1 if high >= low else 1
                    bits = ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
                    widths[name] = bits
                if head == "input":
                    netlist.inputs.extend(bits)
                elif head == "output":
                    netlist.outputs.extend(bits)
        elif head in ("endmodule",):
            continue
        elif head == "assign":
            raise ValueError("assign statements are not read: " + statement[:80])
        else:
            match = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise ValueError("unread statement: " + statement[:80])
            master, name, body = match.group(1), plain_name(match.group(2)), match.group(3)
            instance = Instance(name, master)
            netlist.instances[name] = instance
            cell = cells.get(master)
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                bits = split_expression(expression)
                known = set(cell.inputs) | set(cell.outputs) if cell is not None else set()
                if len(bits) == 1 and (pin in known or cell is None):
                    netlist.connect(instance, pin, bits[0], cell)
                    continue
                if len(bits) == 1 and bits[0] in widths:
                    bits = widths[bits[0]]
                for index, bit in enumerate(reversed(bits)):
                    netlist.connect(instance, "%s[%d]" % (pin, index), bit, cell)
    return netlist


def statements(text):
    """Statements split at semicolons outside escaped names."""
    current = []
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[position:end])
            position = end
            continue
        if character == ";":
            yield "".join(current)
            current = []
        else:
            current.append(character)
        position += 1
    if "".join(current).strip():
        yield "".join(current)
