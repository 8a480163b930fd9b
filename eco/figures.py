#!/usr/bin/env python3
"""Cells and nets that the ECO changed, from the DEF of the release and that of the ECO."""

import argparse
import glob
import os
import re


def read_def(path):
    cells = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)(.*)", line)
                if match:
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
                    cells[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                    text = [line]
                else:
                    text.append(line)
                if line.rstrip().endswith(";") and current is not None:
                    joined = " ".join(text)
                    routed = joined.find("+ ROUTED")
                    nets[current] = joined[routed:] if routed >= 0 else ""
                    current = None
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("eco_dir")
    args = parser.parse_args()

    release_cells, release_nets = read_def(args.release)
    eco_cells, eco_nets = read_def(args.eco)

    def kept(cells):
        return {name: cell for name, cell in cells.items() if not cell[0].startswith(("FILLER", "TAPCELL"))}

    before = kept(release_cells)
    after = kept(eco_cells)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1] != after[name][1])

    new_nets = set(eco_nets) - set(release_nets)
    gone_nets = set(release_nets) - set(eco_nets)
    rerouted = sorted(name for name in set(eco_nets) & set(release_nets) if eco_nets[name] != release_nets[name])
    destroyed = set()
    for path in glob.glob(os.path.join(args.eco_dir, "touched_*.txt")):
        destroyed.update(line.strip() for line in open(path) if line.strip())

    print("cells added     %6d  (%d of them hold buffers, %d other repair buffers)" % (
        len(added), sum(1 for name in added if name.startswith("hold")),
        sum(1 for name in added if re.match(r"(rebuffer|split|load_slew|wire|max_length)", name))))
    print("cells removed   %6d" % len(removed))
    print("cells resized   %6d" % len(resized))
    print("cells moved     %6d" % len(moved))
    print("nets rerouted   %6d  (%d new, %d with other wires, %d removed; %d nets were given to the router)" % (
        len(new_nets) + len(rerouted), len(new_nets), len(rerouted), len(gone_nets), len(destroyed)))
    untouched = [name for name in rerouted if name not in destroyed]
    print("nets that the router changed without being asked: %d" % len(untouched))
    for name in untouched[:20]:
        print("  %s" % name)

    total = 0.0
    for path in sorted(glob.glob(os.path.join(args.eco_dir, "*.time"))):
        stamps = [float(line) for line in open(path) if line.strip()]
        if len(stamps) == 2:
            seconds = stamps[1] - stamps[0]
            total += seconds
            print("wall %-14s %7.1f s" % (os.path.basename(path)[:-5], seconds))
    print("wall total          %7.1f s" % total)

    timing = os.path.join(args.eco_dir, "timing.txt")
    if os.path.exists(timing):
        print(open(timing).read().rstrip())


if __name__ == "__main__":
    main()
