#!/usr/bin/env python3
"""Copy a SPEF without the parasitics of the listed nets, so that those nets are timed from estimates."""

import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    dropped = set()
    for path in sys.argv[3:]:
        with open(path) as names:
            dropped.update(line.strip() for line in names if line.strip())

    names = {}
    skipping = False
    kept = removed = 0
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line[:2].rstrip("*").isalpha():
                in_map = False
            elif in_map and line.startswith("*") and " " in line:
                index, name = line.split(" ", 1)
                names[index] = name.strip().replace("\\", "")
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                net = line.split()[1]
                skipping = names.get(net, net.replace("\\", "")) in dropped
                if skipping:
                    removed += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = len(dropped) - removed
    print("spef_without: %d nets kept, %d dropped, %d listed nets not in the SPEF (new nets)" % (kept, removed, missing))


if __name__ == "__main__":
    main()
