#!/usr/bin/env python3
"""Fan-in cones of the changed points in the patched netlist, as edits for the routed database."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from logic import Cones, Graph  # noqa: E402
from netlist import read_liberty, read_netlist  # noqa: E402

PREFIX = "eco_"


def database_name(name):
    """instance and net names keep their brackets escaped in the database"""
    return name.replace("[", "\\[").replace("]", "\\]")


def scan_twin(master):
    if master.startswith("DFFHQN"):
        return "SDFH" + master[len("DFFHQN"):]
    sys.exit("CONES FAIL: new register of %s, which has no scan twin" % master)


def is_buffer(netlist, net):
    instance = netlist.instances[netlist.drivers[net][0]]
    return bool(re.match(r"(BUF|HB)", instance.master))


def logic_depths(netlist, cells):
    """gates on the longest path from a register, macro or port to each net"""
    depths = {}
    for start in netlist.drivers:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in depths:
                stack.pop()
                continue
            driver = netlist.drivers.get(net)
            instance = netlist.instances[driver[0]] if driver else None
            if instance is None or cells[instance.master].sequential:
                depths[net] = 0
                stack.pop()
                continue
            inputs = [instance.connections[pin] for pin in cells[instance.master].inputs()
                      if instance.connections.get(pin) is not None]
            waiting = [input_net for input_net in inputs if input_net not in depths]
            if waiting:
                stack.extend(waiting)
                continue
            depths[net] = 1 + max([depths[input_net] for input_net in inputs] or [0])
            stack.pop()
    return depths


def sweep(graph, literals, folder):
    """literals after SAT sweeping: equal literals are proved equal functions"""
    unswept = os.path.join(folder, "cones.aig")
    swept = os.path.join(folder, "cones_swept.aig")
    graph.write_binary(unswept, literals)
    result = subprocess.run(["yosys-abc", "-c", "read_aiger %s; &get; &fraig -v; &put; write_aiger %s" % (unswept, swept)],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    log = result.stdout + result.stderr
    open(os.path.join(folder, "cones_sweep.log"), "w").write(log)
    if not re.search(r"Performed \d+ SAT calls", log) or not os.path.exists(swept):
        sys.exit("CONES FAIL: the SAT sweep did not finish, see cones_sweep.log")
    with open(swept, "rb") as file:
        header = file.readline().split()
        outputs = [int(file.readline()) for _ in range(int(header[4]))]
    if len(outputs) != len(literals):
        sys.exit("CONES FAIL: the swept graph has %d outputs for %d nets" % (len(outputs), len(literals)))
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes")
    parser.add_argument("patched")
    parser.add_argument("database", help="netlist of the routed database")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = read_netlist(args.patched, cells)
    database = read_netlist(args.database, cells)

    # roots: a database pin and the patched net that it must take
    registers = []
    roots = []
    aliases = {}
    new_registers = {}
    for line in open(args.changes):
        words = line.split()
        if not words:
            continue
        if words[0] == "new":
            master, name = words[1], words[2]
            cell = cells[master]
            if cell.macro or "D" not in cell.pins:
                sys.exit("CONES FAIL: new %s %s is not a flop" % (master, name))
            new_registers[name] = master
        elif words[0] in ("equal", "merged"):
            aliases[words[2]] = words[3]
        elif words[0] == "removed":
            # a register that the patched synthesis joined to an equal one stays in the database as it is;
            # the equivalence of the ECO netlist with the patched RTL covers it
            continue
        elif words[0] == "changed" and words[1] == "output":
            sys.exit("CONES FAIL: output %s changed, and the stage reconnects registers and gates only" % words[2])
        elif words[0] == "changed":
            master, name, pin = words[1], words[2], words[3]
            if cells[master].macro:
                sys.exit("CONES FAIL: macro pin %s/%s changed" % (name, pin))
            roots.append((name, pin, netlist.instances[name].connections[pin]))
        else:
            sys.exit("CONES FAIL: the stage does not handle '%s'" % line.strip())

    def register_roots(name):
        cell = cells[new_registers[name]]
        instance = netlist.instances[name]
        return [(name, pin, instance.connections[pin]) for pin in cell.inputs() if pin not in cell.clock_pins]

    # the whole cone, back to registers, macros, clock gates and ports, and through the registers
    # that only the patched synthesis has
    cone = []
    seen = set()
    pending = [net for _, _, net in roots]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is not None and driver[0] in new_registers:
            pending.extend(net for _, _, net in register_roots(driver[0]))
            continue
        if driver is None or cells[netlist.instances[driver[0]].master].sequential:
            continue
        cone.append(net)
        instance = netlist.instances[driver[0]]
        for pin in cells[instance.master].inputs():
            pending.append(instance.connections[pin])

    # nets of the cone that the database already has: both netlists in one graph, joined at registers
    # and ports by name, and SAT sweeping proves which of their nets are equal
    graph = Graph()
    patched_cones = Cones(netlist, cells, graph, aliases)
    database_cones = Cones(database, cells, graph)
    cone_literals = [patched_cones.net(net) for net in cone]
    candidates = [net for net, driver in database.drivers.items()
                  if not cells[database.instances[driver[0]].master].sequential]
    candidate_literals = [database_cones.net(net) for net in candidates]
    swept = sweep(graph, cone_literals + candidate_literals, os.path.dirname(os.path.abspath(args.output)))
    classes = {}
    for net, literal in zip(candidates, swept[len(cone):]):
        if literal > 1:
            classes.setdefault(literal, []).append(net)
    depths = logic_depths(database, cells)
    matches = {}
    for net, literal in zip(cone, swept[:len(cone)]):
        if literal in classes:
            # the net of the fewest gates from a register or port is taken, so the cone starts
            # neither behind hold buffers nor at the far end of a buffered reset or enable tree
            members = sorted(classes[literal], key=lambda member: (depths[member], is_buffer(database, member), member))
            instance, pin = database.drivers[members[0]]
            matches[net] = ("pin", database_name(instance), pin)

    # copy up to those nets, registers, macros, clock gates and ports
    copied = {}
    joins = {}
    visited = set()
    added = set()
    pending = [net for _, _, net in roots]
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in ("1'b0", "1'b1"):
            sys.exit("CONES FAIL: a cone reads the constant %s, which the stage has no tie cell for" % net)
        if net in matches:
            joins[net] = matches[net]
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            if netlist.ports.get(net) != "input":
                sys.exit("CONES FAIL: net %s has no driver" % net)
            joins[net] = ("port", net)
            continue
        instance = netlist.instances[driver[0]]
        cell = cells[instance.master]
        if instance.name in new_registers and instance.name not in added:
            # a register of the patched synthesis alone is added once a copied cone reads it
            added.add(instance.name)
            registers.append((scan_twin(instance.master), instance.name))
            register_pins = register_roots(instance.name)
            roots.extend(register_pins)
            pending.extend(net for _, _, net in register_pins)
        if cell.sequential:
            joins[net] = ("pin", database_name(aliases.get(instance.name, instance.name)), driver[1])
            continue
        if instance.name in copied:
            continue
        copied[instance.name] = net
        for pin in cell.inputs():
            connected = instance.connections.get(pin)
            if connected is None:
                sys.exit("CONES FAIL: %s/%s is open" % (instance.name, pin))
            pending.append(connected)

    def spec(net):
        if net in joins:
            return " ".join(joins[net])
        return "net " + PREFIX + database_name(net)

    lines = []
    for master, name in registers:
        lines.append("register %s %s" % (master, database_name(name)))
    for name in sorted(copied):
        lines.append("cell %s %s%s" % (netlist.instances[name].master, PREFIX, database_name(name)))
    for name in sorted(copied):
        instance = netlist.instances[name]
        for pin, net in sorted(instance.connections.items()):
            lines.append("connect %s%s %s %s" % (PREFIX, database_name(name), pin, spec(net)))
    for name, pin, net in roots:
        lines.append("reconnect %s %s %s" % (database_name(name), pin, spec(net)))
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")

    for name in sorted(set(new_registers) - added):
        print("new register %s: no copied cone reads it, so it is not added" % name)

    masters = {}
    for name in copied:
        master = netlist.instances[name].master
        masters[master] = masters.get(master, 0) + 1
    print("cones: %d roots, %d nets in the patched cones, %d of them found in the database" % (len(roots), len(cone), len(matches)))
    print("copy: %d cells, %d joins (%d ports, %d database pins), %d new registers"
          % (len(copied), len(joins), sum(1 for join in joins.values() if join[0] == "port"),
             sum(1 for join in joins.values() if join[0] == "pin"), len(registers)))


if __name__ == "__main__":
    main()
