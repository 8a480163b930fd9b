#!/usr/bin/env python3
"""Copies a routed DEF with the second stage of the request synchronizer taken out."""

import re
import sys

STAGE = "u_apb.u_registers.u_request_sync.sync_out"


def main():
    if len(sys.argv) != 3:
        print("usage: second_stage_removed.py DEF COPY")
        return 2
    source, copy = sys.argv[1], sys.argv[2]
    component = re.compile(r"^\s*- (" + re.escape(STAGE) + r"(\$\S*)?) ")
    names = set()
    section = None
    lines = []
    with open(source) as definition:
        for line in definition:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            if section == "components":
                match = component.match(line)
                if match:
                    names.add(match.group(1))
                    continue
            elif section == "nets":
                for name in names:
                    line = re.sub(r"\( " + re.escape(name) + r" \S+ \) ?", "", line)
            lines.append(line)
    if len(names) != 1:
        print(f"second_stage_removed: {len(names)} components named {STAGE} in {source}")
        return 1

    count = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    lines[count] = re.sub(r"\d+", lambda m: str(int(m.group(0)) - 1), lines[count], count=1)
    with open(copy, "w") as out:
        out.writelines(lines)
    print(f"second_stage_removed: {names.pop()} and its connections taken out, in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
