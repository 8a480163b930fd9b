#!/usr/bin/env python3
"""Puts an inverter between an output port and its driver in a flat netlist, in place."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: invert_output.py NETLIST PORT")
        return 2
    path, port = sys.argv[1], sys.argv[2]
    text = open(path).read()

    # the driving pin, then the inverter and its input wire
    pattern = re.compile(r"\.Y\(\s*" + re.escape(port) + r"\s*\)")
    if len(pattern.findall(text)) != 1:
        print(f"invert_output: {port} is not driven by exactly one .Y pin in {path}")
        return 1
    wire = f"{port}_before_fault"
    text = pattern.sub(f".Y({wire})", text)
    text, count = re.subn(r"\bendmodule\b",
                          f" INVx1_ASAP7_75t_R fault_inverter (.A({wire}),\n    .Y({port}));\nendmodule", text, count=1)
    if count != 1:
        print(f"invert_output: no endmodule in {path}")
        return 1
    text = re.sub(r"(\n\s*output\s+" + re.escape(port) + r"\s*;)", rf"\1\n wire {wire};", text, count=1)
    open(path, "w").write(text)
    print(f"invert_output: {port} inverted in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
