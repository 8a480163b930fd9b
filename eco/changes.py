#!/usr/bin/env python3
"""Registers, clock gates and outputs whose next state differs between two syntheses."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from logic import Cones, Graph, clock_source, roots  # noqa: E402
from netlist import read_liberty, read_netlist  # noqa: E402

# points are decided this many at a time
THREADS = 6

# a cone that reads at most this many inputs goes to the BDD engine ahead of SAT sweeping
SMALL_SUPPORT = 64


def abc(command, budget):
    # the prover hangs with a long TMPDIR
    try:
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=budget,
                                env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        sys.exit("CHANGES FAIL: the prover ran past %d s, so the points are undecided" % budget)
    return result.stdout + result.stderr


def decide(graph, literal, path):
    """the verdict on one miter output, from its own cone; an engine without a verdict in its time hands on"""
    inputs, ands = graph.cone([literal])
    graph.write_binary(path, [literal], inputs, ands)
    logs = []
    verdict = []
    sweep = ("iprove -C 1000000", 600)
    bdd = ("collapse -B 20000000; strash; dsat -C 20000", 300)
    for engine, seconds in [("dsat -C 20000", 60)] + ([bdd, sweep] if len(inputs) <= SMALL_SUPPORT else [sweep, bdd]):
        try:
            result = subprocess.run(["yosys-abc", "-c", "read_aiger %s; %s" % (path, engine)], capture_output=True,
                                    text=True, timeout=seconds, env=dict(os.environ, TMPDIR="/tmp"))
            log = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            log = "%s: no verdict in %d s\n" % (engine, seconds)
        logs.append(log)
        verdict = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", log, re.M)
        if verdict in (["UNSATISFIABLE"], ["SATISFIABLE"]):
            break
    with open(path[:-4] + ".log", "w") as file:
        file.write("".join(logs))
    if verdict not in (["UNSATISFIABLE"], ["SATISFIABLE"]):
        sys.exit("CHANGES FAIL: no engine decided %s, see %s.log" % (path, path[:-4]))
    return verdict[0]


def prove(graph, literals, budget, folder):
    """split literals into those that can be 1 and those proved 0; anything else fails"""
    # SAT sweeping of one miter of all points shares the proofs of their common logic. its calls are
    # cut short, because arithmetic mapped in two ways stalls it, and the points it leaves are decided
    # one by one below.
    miter = os.path.join(folder, "miter.aig")
    swept = os.path.join(folder, "swept.aig")
    if os.path.exists(swept):
        os.remove(swept)
    graph.write_binary(miter, literals)
    log = abc("read_aiger %s; &get; &fraig -C 100 -v; &put; write_aiger %s" % (miter, swept), budget)
    open(os.path.join(folder, "sweep.log"), "w").write(log)
    match = re.search(r"Performed \d+ SAT calls: P = \d+\s+D = \d+\s+F = (\d+)", log)
    if not match or not os.path.exists(swept):
        sys.exit("CHANGES FAIL: the SAT sweep did not finish, see %s" % os.path.join(folder, "sweep.log"))
    with open(swept, "rb") as file:
        header = file.readline().split()
        outputs = [int(file.readline()) for _ in range(int(header[4]))]
    if len(outputs) != len(literals):
        sys.exit("CHANGES FAIL: the swept miter has %d outputs for %d points" % (len(outputs), len(literals)))

    # every point that the sweep left open is decided on its own
    open_points = [index for index, literal in enumerate(outputs) if literal != 0]

    # a short SAT call decides most points. the ones it leaves here are lerps mapped two ways, whose
    # cones read few inputs, and a global BDD over those inputs collapses such a miter to a constant.
    # points with wider cones go to SAT sweeping of their cone first.
    points = os.path.join(folder, "points")
    os.makedirs(points, exist_ok=True)
    graph.cone([])
    with concurrent.futures.ThreadPoolExecutor(THREADS) as pool:
        verdicts = list(pool.map(lambda index: decide(graph, literals[index], os.path.join(points, "p%05d.aig" % index)),
                                 open_points))
    if "UNDECIDED" in verdicts:
        sys.exit("CHANGES FAIL: %d points undecided" % verdicts.count("UNDECIDED"))
    differing = {literals[index] for index, verdict in zip(open_points, verdicts) if verdict == "SATISFIABLE"}
    return differing, set(literals) - differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--budget", type=int, default=1800)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    release = read_netlist(args.release, cells)
    patched = read_netlist(args.patched, cells)

    def sequential(netlist):
        return {name for name, instance in netlist.instances.items() if cells[instance.master].sequential}

    release_sequential = sequential(release)
    patched_sequential = sequential(patched)
    new = sorted(patched_sequential - release_sequential)
    removed = sorted(release_sequential - patched_sequential)

    # synthesis may keep another one of several equal registers, so a new register and a removed one of
    # the same master and bus are taken as one register, which the comparison below must then prove
    def bus(name):
        return re.sub(r"\[\d+\]", "[]", name)

    aliases = {}
    for name in new:
        partners = [old for old in removed if bus(old) == bus(name) and old not in aliases.values()
                    and release.instances[old].master == patched.instances[name].master]
        if partners:
            aliases[name] = partners[0]
    new = [name for name in new if name not in aliases]
    removed = [name for name in removed if name not in aliases.values()]

    # both cones in one graph, joined at register outputs and input ports of the same name
    graph = Graph()
    release_cones = Cones(release, cells, graph)
    patched_cones = Cones(patched, cells, graph, aliases)
    release_roots = roots(release, cells)
    patched_roots = roots(patched, cells, aliases)
    common = sorted(set(release_roots) & set(patched_roots))
    pairs = {}
    for key in common:
        pairs[key] = (release_cones.net(release_roots[key]), patched_cones.net(patched_roots[key]))
    print("compare points: %d common, %d only in the patched netlist, %d only in the release; graph %d nodes"
          % (len(common), len(set(patched_roots) - set(release_roots)), len(set(release_roots) - set(patched_roots)),
             graph.node_count()))

    for key in sorted(set(patched_roots) ^ set(release_roots)):
        print("one-sided compare point: %s (%s)" % (key, "patched" if key in patched_roots else "release"))

    # random patterns show most differences, and the prover takes the rest
    miters = {}
    for key, (left, right) in pairs.items():
        if left != right:
            miters.setdefault(graph.exclusive(left, right), []).append(key)
    shown = graph.simulate(list(miters), rounds=4, seed=1)
    print("points: %d left to prove" % sum(len(keys) for literal, keys in miters.items() if literal not in shown))
    folder = os.path.dirname(os.path.abspath(args.output))
    differing, proved = prove(graph, [literal for literal in miters if literal not in shown], args.budget, folder)
    print("points: %d equal in structure, %d differ in simulation, %d differ by proof, %d proved equal"
          % (len(pairs) - sum(len(keys) for keys in miters.values()), sum(len(miters[literal]) for literal in shown),
             sum(len(miters[literal]) for literal in differing), sum(len(miters[literal]) for literal in proved)))
    changed = sorted(key for literal in shown | differing for key in miters[literal])

    # a pair whose next state differs with free register outputs was merged by synthesis through
    # sequential reasoning, so it is kept, listed as such and left to the sequential equivalence check
    merged = {}
    for name, old in aliases.items():
        keys = [key for key in changed if key.startswith(old + "/")]
        if keys:
            merged[name] = old
            changed = [key for key in changed if key not in keys]

    # clocks are compared by their source, a port or a gate
    clock_changes = []
    pairs_by_name = [(name, name) for name in sorted(release_sequential & patched_sequential)]
    for patched_name, release_name in pairs_by_name + sorted(aliases.items()):
        release_instance = release.instances[release_name]
        patched_instance = patched.instances[patched_name]
        for pin in cells[patched_instance.master].clock_pins:
            before = clock_source(release, cells, release_instance.connections.get(pin, ""))
            after = clock_source(patched, cells, patched_instance.connections.get(pin, ""))
            if before != after:
                clock_changes.append("%s/%s" % (release_name, pin))

    lines = []
    for name in new:
        lines.append("new %s %s" % (patched.instances[name].master, name))
    for name, old in sorted(aliases.items()):
        kind = "merged" if name in merged else "equal"
        lines.append("%s %s %s %s" % (kind, patched.instances[name].master, name, old))
    for name in removed:
        lines.append("removed %s %s" % (release.instances[name].master, name))
    for key in changed:
        if key.startswith("port:"):
            lines.append("changed output %s" % key[5:])
        else:
            instance, pin = key.rsplit("/", 1)
            lines.append("changed %s %s %s" % (patched.instances[instance].master, instance, pin))
    for key in clock_changes:
        lines.append("clock %s" % key)
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("changes: %d new, %d equal under another name, %d removed, %d changed points, %d changed clocks"
          % (len(new), len(aliases), len(removed), len(changed), len(clock_changes)))


if __name__ == "__main__":
    main()
