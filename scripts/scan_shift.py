#!/usr/bin/env python3

import argparse
import random
import re
import sys


def read_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("SCAN SHIFT FAIL: no module %s in %s" % (top, netlist))
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, (width or "").strip(), name.strip()))
    return ports


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "flops": [], "out_inverted": None})
        elif words[0] == "end":
            chains[-1]["out_inverted"] = int(words[2])
        elif words[0] != "latch":
            chains[-1]["flops"].append((words[1].replace("\\", ""), int(words[2])))
    for chain in chains:
        if chain["out_inverted"] is None or not chain["flops"]:
            sys.exit("SCAN SHIFT FAIL: chain %d in %s is incomplete" % (chain["index"], path))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("testbench")
    parser.add_argument("--top", default="genista_tex")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=float, default=10.0)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    chains = read_chains(args.chains)
    names = {name for _, _, name in ports}
    for needed in ("clk", "apb_pclk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if needed not in names:
            sys.exit("SCAN SHIFT FAIL: %s has no port %s" % (args.top, needed))

    generator = random.Random(args.seed)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]

    lines = ["`timescale 1ns/10ps", "", "module %s_scan_shift;" % args.top, ""]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, width + " " if width else "", name))
    lines.append("")
    lines.append("  %s dut (" % args.top)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for _, _, name in ports))
    lines.append("  );")
    lines.append("")

    for chain, pattern in zip(chains, patterns):
        bits = "".join(str(bit) for bit in reversed(pattern))
        lines.append("  localparam logic [%d:0] PATTERN_%d = %d'b%s;" % (cycles - 1, chain["index"], cycles, bits))
    lines.append("")
    lines.append("  integer errors = 0;")
    lines.append("  integer cycle;")
    lines.append("")

    # clocks in phase from one source, as the tester drives them
    half = args.period / 2
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input" and name not in ("clk", "apb_pclk"):
            lines.append("    %s = '0;" % name)
    lines.append("    clk = 1'b0;")
    lines.append("    apb_pclk = 1'b0;")
    lines.append("    scan_en = 1'b1;")
    lines.append("    test_mode = 1'b1;")
    for reset in ("rst_n", "apb_presetn"):
        if reset in names:
            lines.append("    %s = 1'b1;" % reset)
    lines.append("    #%g;" % half)
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        lines.append("      scan_in[%d] = PATTERN_%d[cycle];" % (index, index))
        lines.append("      if (cycle >= %d && scan_out[%d] !== (PATTERN_%d[cycle - %d] ^ 1'b%d)) begin"
                     % (length, index, index, length, chain["out_inverted"]))
        lines.append("        errors = errors + 1;")
        lines.append("        if (errors <= 20) $display(\"chain %d: wrong bit at cycle %%0d, scan_out %%b\", cycle, scan_out[%d]);"
                     % (index, index))
        lines.append("      end")
    lines.append("      #%g;" % half)
    lines.append("      clk = 1'b1;")
    lines.append("      apb_pclk = 1'b1;")
    lines.append("      #%g;" % half)
    lines.append("      clk = 1'b0;")
    lines.append("      apb_pclk = 1'b0;")
    lines.append("    end")
    lines.append("    if (errors == 0)")
    lines.append("      $display(\"SCAN SHIFT PASS: %d chains, %s flops, %d cycles\");"
                 % (len(chains), "+".join(str(len(chain["flops"])) for chain in chains), cycles))
    lines.append("    else")
    lines.append("      $display(\"SCAN SHIFT FAIL: %0d wrong bits\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(args.testbench, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
