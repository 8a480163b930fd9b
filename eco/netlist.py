import gzip
import re


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.macro = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = _open(path).read()
        bus_types = {}
        for name, start, end in re.findall(
                r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;", text):
            bus_types[name] = (int(start), int(end))
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        bus = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
            if match and cell is None:
                cell = Cell(match.group(1))
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", stripped)
                if match and pin is None:
                    pin = match.group(2)
                    pin_depth = depth
                    bus = [] if match.group(1) == "bus" else None
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", stripped)
                    if match:
                        cell.pins[pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", stripped)
                    if match:
                        cell.functions[pin] = match.group(1)
                    match = re.match(r"clock\s*:\s*true\s*;", stripped)
                    if match:
                        cell.clock_pins.add(pin)
                    match = re.match(r"bus_type\s*:\s*\"?(\w+)\"?\s*;", stripped)
                    if match and bus is not None:
                        bus.append(bus_types[match.group(1)])
                if re.match(r"(ff|latch|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                    cell.sequential = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if bus:
                    start, end = bus[0]
                    direction = cell.pins.pop(pin)
                    for index in range(min(start, end), max(start, end) + 1):
                        cell.pins["%s[%d]" % (pin, index)] = direction
                pin = None
                bus = None
            if cell is not None and depth <= cell_depth:
                if cell.name not in cells:
                    cell.macro = any("[" in name for name in cell.pins)
                    if cell.macro:
                        cell.sequential = True
                    cells[cell.name] = cell
                cell = None
    return cells


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.connections = {}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.drivers = {}
        self.loads = {}


_identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
_reference = re.compile(r"\s*(%s)\s*(\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?\s*" % _identifier)
_constant = re.compile(r"\s*(\d+)'([bh])([0-9a-fA-FxXzZ_]+)\s*")


def _clean(name):
    return name[1:] if name.startswith("\\") else name


def _bits(expression, widths):
    """net names of an expression, most significant bit first"""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        bits = []
        depth = 0
        part = ""
        for char in inner:
            if char == "," and depth == 0:
                bits.extend(_bits(part, widths))
                part = ""
                continue
            depth += (char == "{") - (char == "}")
            part += char
        bits.extend(_bits(part, widths))
        return bits
    match = _constant.fullmatch(expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(3).replace("_", ""), 2 if match.group(2) == "b" else 16)
        return ["1'b%d" % ((value >> index) & 1) for index in reversed(range(width))]
    match = _reference.fullmatch(expression)
    if not match:
        raise ValueError("cannot read connection '%s'" % expression)
    name = _clean(match.group(1))
    if match.group(2):
        high = int(match.group(3))
        low = int(match.group(4)) if match.group(4) else high
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return [name]


def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+(\w+)", text)
    netlist = Netlist()
    netlist.top = start.group(1)
    body = text[text.index(";", start.end()) + 1:text.rindex("endmodule")]
    widths = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            for name in match.group(5).split(","):
                name = _clean(name.strip())
                if match.group(2):
                    widths[name] = (int(match.group(3)), int(match.group(4)))
                if kind != "wire":
                    netlist.port_order.append(name)
                    for bit in _bits(name, widths):
                        netlist.ports[bit] = kind
            continue
        if statement.startswith("assign"):
            raise ValueError("%s: assign statements are not read: %s" % (path, statement[:80]))
        match = re.match(r"(\w+)\s+(%s)\s*\((.*)\)$" % _identifier, statement, re.S)
        if not match:
            raise ValueError("%s: cannot read statement: %s" % (path, statement[:80]))
        master, name, connections = match.group(1), _clean(match.group(2)), match.group(3)
        if master not in cells:
            raise ValueError("%s: no library cell %s" % (path, master))
        cell = cells[master]
        instance = Instance(name, master)
        position = 0
        while True:
            pin_match = re.compile(r"\.(\w+)\s*\(").search(connections, position)
            if not pin_match:
                break
            depth = 1
            index = pin_match.end()
            while depth:
                depth += (connections[index] == "(") - (connections[index] == ")")
                index += 1
            pin = pin_match.group(1)
            bits = _bits(connections[pin_match.end():index - 1], widths)
            position = index
            if len(bits) == 1 and pin in cell.pins:
                instance.connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    instance.connections["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
        for pin, net in instance.connections.items():
            direction = cell.pins.get(pin)
            if direction is None:
                raise ValueError("%s: %s has no pin %s" % (path, master, pin))
            if direction == "output":
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
        netlist.instances[name] = instance
    return netlist
