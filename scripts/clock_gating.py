#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# ASAP7 cell names: flops, integrated clock gates, and the one-input cells a clock tree is built from
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class ParseError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        raise ParseError(f"text after the last statement: {' '.join(statement[:8])}")


def net_of(expression):
    # a pin is traced only when it is tied to one net or one bit of a bus
    if len(expression) == 1:
        return expression[0]
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return f"{expression[0]}[{expression[2]}]"
    return None


def parse_pins(body, where):
    pins = {}
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
            raise ParseError(f"{where}: expected a named pin, found '{body[position]}'")
        name = body[position + 1]
        depth = 0
        start = position + 3
        end = start
        while True:
            if end >= len(body):
                raise ParseError(f"{where}: pin {name} is not closed")
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        pins[name] = body[start:end]
        position = end + 1
    return pins


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()

    instances = []
    aliases = {}
    modules = 0
    for statement in statements(text):
        if not statement:
            continue
        while statement and statement[0] == "endmodule":
            statement = statement[1:]
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            if "=" not in statement:
                raise ParseError(f"assign without '=': {' '.join(statement[:8])}")
            split = statement.index("=")
            left = net_of(statement[1:split])
            right = net_of(statement[split + 1:])
            if left and right:
                aliases[left] = right
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise ParseError(f"unknown statement: {' '.join(statement[:8])}")
        instances.append((head, statement[1], parse_pins(statement[3:-1], statement[1])))

    if modules == 0:
        raise ParseError("no module")
    return instances, aliases


def main():
    parser = argparse.ArgumentParser(description="share of flops clocked through a clock gate")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        instances, aliases = read_netlist(arguments.netlist)
    except (OSError, ParseError) as error:
        print(f"CLOCK GATING FAIL: cannot read {arguments.netlist}: {error}")
        return 1

    # drivers of clock nets
    drivers = {}
    for cell, name, pins in instances:
        if CLOCK_GATE.match(cell) and "GCLK" in pins:
            drivers[net_of(pins["GCLK"])] = ("gate", name, None)
        elif CLOCK_BUFFER.match(cell) and "Y" in pins and "A" in pins:
            drivers[net_of(pins["Y"])] = ("buffer", name, net_of(pins["A"]))

    gated = Counter()
    ungated = Counter()
    gates_used = set()
    for cell, name, pins in instances:
        if not FLOP.match(cell):
            continue
        unit = name.split(".")[0] if "." in name else "(top)"
        net = net_of(pins.get("CLK", []))
        seen = set()
        gate = None
        while net is not None and net not in seen:
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            kind, driver, source = drivers.get(net, (None, None, None))
            if kind == "gate":
                gate = driver
                break
            net = source if kind == "buffer" else None
        if gate:
            gated[unit] += 1
            gates_used.add(gate)
        else:
            ungated[unit] += 1

    total = sum(gated.values()) + sum(ungated.values())
    if total == 0:
        print(f"CLOCK GATING FAIL: no flops in {arguments.netlist}")
        return 1

    gate_count = sum(1 for cell, _, _ in instances if CLOCK_GATE.match(cell))
    print(f"{'unit':<16} {'flops':>7} {'gated':>7} {'share':>7}")
    for unit in sorted(set(gated) | set(ungated)):
        count = gated[unit] + ungated[unit]
        print(f"{unit:<16} {count:>7} {gated[unit]:>7} {100.0 * gated[unit] / count:>6.1f}%")
    print(f"clock gates {gate_count}, of which {len(gates_used)} drive flops")

    share = 100.0 * sum(gated.values()) / total
    summary = f"{sum(gated.values())} of {total} flops ({share:.1f}%) clocked through a clock gate"
    if not gated:
        print(f"CLOCK GATING FAIL: {summary}")
        return 1
    print(f"CLOCK GATING PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
