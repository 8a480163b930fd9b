#!/usr/bin/env python3
"""Copies a routed DEF with every VDD M8 strap but the southmost taken out, with the vias that join them."""

import re
import sys

SHAPE = re.compile(r"^\s*(\+ ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \)(?: \( (-?\d+) (-?\d+) \))?(?: (\S+))?")


def main():
    if len(sys.argv) != 3:
        print("usage: south_strap_only.py DEF COPY")
        return 2
    source, copy = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    units = next((int(m.group(1)) for m in map(re.compile(r"^UNITS DISTANCE MICRONS (\d+)").match, lines) if m), None)
    if units is None:
        print(f"south_strap_only: no UNITS line in {source}")
        return 1

    # the VDD net in SPECIALNETS
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS"))
        first = next(i for i in range(start, len(lines)) if re.match(r"^\s*- VDD\b", lines[i]))
        last = next(i for i in range(first, len(lines)) if lines[i].rstrip().endswith(";"))
    except StopIteration:
        print(f"south_strap_only: no VDD special net in {source}")
        return 1

    # M8 straps of VDD, by height
    straps = {}
    for i in range(first, last + 1):
        match = SHAPE.match(lines[i])
        if match and match.group(2) == "M8" and match.group(6) is not None and match.group(5) == match.group(7):
            straps.setdefault(int(match.group(5)), []).append(i)
    if len(straps) < 2:
        print(f"south_strap_only: VDD has {len(straps)} M8 straps in {source}, and at least two are needed")
        return 1
    kept = min(straps)

    # the other straps, and the M7 to M8 and M8 to M9 vias off the kept one
    removed = set()
    for height, indices in straps.items():
        if height != kept:
            removed.update(indices)
    for i in range(first, last + 1):
        match = SHAPE.match(lines[i])
        if match and match.group(6) is None and re.match(r"via(7_8|8_9)_", match.group(8) or "") and int(match.group(5)) != kept:
            removed.add(i)

    body = []
    routed = False
    for i in range(first + 1, last + 1):
        line = lines[i]
        if i in removed:
            routed = routed or "+ ROUTED" in line
            continue
        if routed and line.lstrip().startswith("NEW "):
            line = line.replace("NEW ", "+ ROUTED ", 1)
            routed = False
        body.append(line)
    if lines[last].rstrip().endswith(";") and not body[-1].rstrip().endswith(";"):
        body[-1] = body[-1].rstrip() + " ;"

    with open(copy, "w") as out:
        out.write("\n".join(lines[:first + 1] + body + lines[last + 1:]))
    print(f"south_strap_only: {len(straps) - 1} VDD M8 straps and {len(removed) - sum(len(straps[h]) for h in straps if h != kept)} "
          f"vias taken out, the strap at y = {kept / units:.3f} um kept, in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
