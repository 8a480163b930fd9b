#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

SLVT_LIMIT_PCT = 32.0
HOLD_LIMIT_PCT = 8.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef"]
BUFFER_PREFIXES = ("BUF", "HB")
EXCLUDED_CLASSES = {"CORE WELLTAP": "taps", "CORE SPACER": "fill and decaps", "ENDCAP": "end caps"}


class Unreadable(Exception):
    pass


def read_lefs():
    if "FLOW_HOME" not in os.environ:
        raise Unreadable("FLOW_HOME is not set, so the cell LEFs cannot be found")
    cells = {}
    for name in CELL_LEFS:
        path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", name)
        master = None
        cell_class = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) == 2 and words[0] == "MACRO":
                    master, cell_class = words[1], None
                elif master and words[:1] == ["CLASS"]:
                    cell_class = " ".join(words[1:])
                elif master and len(words) == 4 and words[0] == "SIZE" and words[2] == "BY":
                    cells[master] = (cell_class, float(words[1]) * float(words[3]))
                elif master and words == ["END", master]:
                    master = None
    if not cells:
        raise Unreadable("no SIZE lines in the cell LEFs")
    return cells


def def_instances(text):
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise Unreadable("no COMPONENTS section")
    instances = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component: {entry.strip()[:80]}")
        instances.append((words[1].replace("\\", ""), words[2]))
    if len(instances) != int(match.group(1)):
        raise Unreadable(f"COMPONENTS declares {match.group(1)} entries, {len(instances)} read")
    return instances


def verilog_instances(text, buffers=None):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise Unreadable("the netlist is not flat (one module expected)")
    instances = []
    for statement in re.split(r";|\bendmodule\b", text):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            continue
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not match:
            raise Unreadable(f"unparsed statement: {' '.join(words)[:80]}")
        instances.append((match.group(2).lstrip("\\"), match.group(1)))

        # input and output net of each buffer, for tracing hold chains
        if buffers is not None and match.group(1).startswith(BUFFER_PREFIXES):
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)", statement))
            if "A" not in pins or "Y" not in pins:
                raise Unreadable(f"buffer {match.group(2)} without A and Y connections")
            buffers[pins["Y"]] = (match.group(2).lstrip("\\"), pins["A"])
    return instances


def input_ports(text):
    ports = set()
    for declaration in re.findall(r"^\s*input\s+([^;]*);", text, re.M):
        names = re.sub(r"\[\d+:\d+\]", "", declaration)
        width = re.search(r"\[(\d+):(\d+)\]", declaration)
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells and of hold-buffer area in a DEF or flat netlist.")
    parser.add_argument("design", help="DEF with a COMPONENTS section, or a flat Verilog netlist")
    parser.add_argument("--hold-prefix", default="hold", help="instance-name prefix of the hold buffers")
    parser.add_argument("--macros", default="fakeram7_128x64", help="masters outside the cell LEFs that are macros")
    args = parser.parse_args()

    try:
        cells = read_lefs()
        text = open(args.design).read()
        buffers = None
        if re.search(r"^\s*(DESIGN|COMPONENTS) ", text, re.M):
            instances = def_instances(text)
        else:
            buffers = {}
            instances = verilog_instances(text, buffers)
        if not instances:
            raise Unreadable("no instances")

        # standard cells, without taps, fill and macros
        counted = []
        excluded = collections.Counter()
        for name, master in instances:
            if master in args.macros.split(","):
                excluded["macros"] += 1
            elif master not in cells:
                raise Unreadable(f"{name} has master {master}, which no cell LEF holds")
            elif cells[master][0] in EXCLUDED_CLASSES:
                excluded[EXCLUDED_CLASSES[cells[master][0]]] += 1
            else:
                counted.append((name, master, cells[master][1]))
        if not counted:
            raise Unreadable("no standard cells left after the exclusions")
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"CELLS FAIL: cannot read {args.design}: {error}")
        return 1

    slvt_pct = 100.0 * sum(master.endswith(SLVT_SUFFIX) for _, master, _ in counted) / len(counted)
    total_area = sum(area for _, _, area in counted)
    hold_area = sum(area for name, _, area in counted if name.startswith(args.hold_prefix))
    hold_pct = 100.0 * hold_area / total_area
    hold_count = sum(name.startswith(args.hold_prefix) for name, _, _ in counted)

    print(f"{len(counted)} standard cells, {total_area:.2f} um2, left out: "
          + (", ".join(f"{kind} {count}" for kind, count in sorted(excluded.items())) or "nothing"))

    # hold buffers whose chain starts at an input port, a share of the total above
    if buffers is not None:
        ports = input_ports(text)
        on_inputs = set()
        for net, (name, source) in buffers.items():
            if not name.startswith(args.hold_prefix):
                continue
            chain = [name]
            while source in buffers and len(chain) <= len(buffers):
                chain.append(buffers[source][0])
                source = buffers[source][1]
            if source in ports:
                on_inputs.add(name)
        area = {name: area for name, _, area in counted}
        input_area = sum(area[name] for name in on_inputs if name in area)
        print(f"hold buffers on input-port paths: {len(on_inputs)} cells, {input_area:.2f} um2, "
              f"{100.0 * input_area / total_area:.2f}% of cell area")

    failed = slvt_pct > SLVT_LIMIT_PCT or hold_pct >= HOLD_LIMIT_PCT
    print(f"CELLS {'FAIL' if failed else 'PASS'}: SLVT {slvt_pct:.1f}% of cells (at most {SLVT_LIMIT_PCT:.0f}%), "
          f"hold buffers {hold_pct:.2f}% of cell area (under {HOLD_LIMIT_PCT:.0f}%, {hold_count} named {args.hold_prefix}*)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
