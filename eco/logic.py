import random
import re


class Graph:
    """and-inverter graph, literal 2 * node + inverted, node 0 is false"""

    def __init__(self):
        self.inputs = {}
        self.input_nodes = []
        self.ands = []
        self.table = {}
        self.drivers = None

    def node_count(self):
        return 1 + len(self.input_nodes) + len(self.ands)

    def input(self, key):
        if key not in self.inputs:
            node = self.node_count()
            self.inputs[key] = 2 * node
            self.input_nodes.append((node, key))
        return self.inputs[key]

    def conjunction(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0 or left == (right ^ 1):
            return 0
        if left == 1 or left == right:
            return right
        key = (left, right)
        if key not in self.table:
            node = self.node_count()
            self.ands.append((node, left, right))
            self.table[key] = 2 * node
        return self.table[key]

    def disjunction(self, left, right):
        return self.conjunction(left ^ 1, right ^ 1) ^ 1

    def exclusive(self, left, right):
        return self.disjunction(self.conjunction(left, right ^ 1), self.conjunction(left ^ 1, right))

    def cone(self, literals):
        """nodes that the literals depend on: inputs and and nodes, each in graph order"""
        if self.drivers is None:
            self.drivers = {node: (left, right) for node, left, right in self.ands}
        driver = self.drivers
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen or node == 0:
                continue
            seen.add(node)
            if node in driver:
                stack.extend(literal >> 1 for literal in driver[node])
        inputs = sorted(node for node in seen if node not in driver)
        ands = [(node,) + driver[node] for node in sorted(node for node in seen if node in driver)]
        return inputs, ands

    def write_binary(self, path, outputs, inputs=None, ands=None):
        """outputs: list of literals; inputs are numbered first and the and nodes follow in order"""
        if inputs is None:
            inputs = [node for node, _ in self.input_nodes]
            ands = self.ands
        number = {0: 0}
        for node in inputs:
            number[node] = len(number)
        for node, _, _ in ands:
            number[node] = len(number)

        def renumber(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        def encode(value):
            data = bytearray()
            while value >= 0x80:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return data

        data = bytearray(b"aig %d %d 0 %d %d\n" % (len(number) - 1, len(inputs), len(outputs), len(ands)))
        for literal in outputs:
            data += b"%d\n" % renumber(literal)
        for node, left, right in ands:
            result = 2 * number[node]
            first, second = sorted((renumber(left), renumber(right)), reverse=True)
            data += encode(result - first) + encode(first - second)
        with open(path, "wb") as file:
            file.write(data)

    def simulate(self, literals, rounds, seed, width=1024):
        """literals that some random input pattern sets to 1"""
        generator = random.Random(seed)
        mask = (1 << width) - 1
        found = set()
        for _ in range(rounds):
            values = [0] * self.node_count()
            for node, _ in self.input_nodes:
                values[node] = generator.getrandbits(width)
            for node, left, right in self.ands:
                left_value = values[left >> 1] ^ (mask if left & 1 else 0)
                right_value = values[right >> 1] ^ (mask if right & 1 else 0)
                values[node] = left_value & right_value
            for literal in literals:
                if values[literal >> 1] ^ (mask if literal & 1 else 0):
                    found.add(literal)
        return found


class Parser:
    """liberty function strings: ! and postfix ' invert, * & and juxtaposition, ^, + |"""

    def __init__(self, text, graph, values):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&^+|()]", text)
        self.position = 0
        self.graph = graph
        self.values = values

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError("unexpected %s" % self.peek())
        return result

    def disjunction(self):
        result = self.exclusive()
        while self.peek() in ("+", "|"):
            self.take()
            result = self.graph.disjunction(result, self.exclusive())
        return result

    def exclusive(self):
        result = self.conjunction()
        while self.peek() == "^":
            self.take()
            result = self.graph.exclusive(result, self.conjunction())
        return result

    def conjunction(self):
        result = self.unary()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            result = self.graph.conjunction(result, self.unary())
        return result

    def unary(self):
        token = self.take()
        if token == "!":
            result = self.unary() ^ 1
        elif token == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
        elif token == "0":
            result = 0
        elif token == "1":
            result = 1
        else:
            result = self.values[token]
        while self.peek() == "'":
            self.take()
            result ^= 1
        return result


def cut_key(instance, pin):
    return "%s/%s" % (instance, pin)


class Cones:
    """combinational logic of one netlist in a shared graph, cut at sequential cells and ports"""

    def __init__(self, netlist, cells, graph, aliases=None):
        self.aliases = aliases or {}
        self.netlist = netlist
        self.cells = cells
        self.graph = graph
        self.literals = {}

    def net(self, net):
        stack = [(net, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.literals:
                continue
            if current in ("1'b0", "1'b1"):
                self.literals[current] = 0 if current == "1'b0" else 1
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                if self.netlist.ports.get(current) == "input":
                    self.literals[current] = self.graph.input("port:" + current)
                else:
                    # an undriven net reads as a free input of its own
                    self.literals[current] = self.graph.input("undriven:" + current)
                continue
            instance = self.netlist.instances[driver[0]]
            cell = self.cells[instance.master]
            if cell.sequential:
                self.literals[current] = self.graph.input(cut_key(self.aliases.get(instance.name, instance.name), driver[1]))
                continue
            if not expanded:
                if current in visiting:
                    raise ValueError("combinational loop through %s" % instance.name)
                visiting.add(current)
                stack.append((current, True))
                for pin in cell.inputs():
                    connected = instance.connections.get(pin)
                    if connected and connected not in self.literals:
                        stack.append((connected, False))
                continue
            values = {}
            for pin in cell.inputs():
                connected = instance.connections.get(pin)
                values[pin] = self.literals[connected] if connected else self.graph.input("open:%s/%s" % (instance.name, pin))
            for pin in cell.outputs():
                if pin in instance.connections:
                    function = cell.functions.get(pin)
                    if function is None:
                        raise ValueError("%s has no function for %s" % (cell.name, pin))
                    self.literals[instance.connections[pin]] = Parser(function, self.graph, values).parse()
            visiting.discard(current)
        return self.literals[net]


def clock_source(netlist, cells, net):
    """the gate or port that a clock net comes from, through buffers and inverters"""
    inverted = False
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("port", net, inverted)
        instance = netlist.instances[driver[0]]
        cell = cells[instance.master]
        if cell.sequential or len(cell.inputs()) != 1:
            return ("cell", instance.name, inverted)
        function = cell.functions[driver[1]].replace(" ", "")
        inverted ^= function.startswith("!")
        net = instance.connections[cell.inputs()[0]]


def roots(netlist, cells, aliases=None):
    """compare points: the input pins of sequential cells and the output ports"""
    aliases = aliases or {}
    points = {}
    for instance in netlist.instances.values():
        cell = cells[instance.master]
        if not cell.sequential:
            continue
        for pin in cell.inputs():
            if pin in cell.clock_pins or pin not in instance.connections:
                continue
            points[cut_key(aliases.get(instance.name, instance.name), pin)] = instance.connections[pin]
    for port, direction in netlist.ports.items():
        if direction == "output":
            points["port:" + port] = port
    return points

