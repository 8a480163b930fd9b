#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

DESIGN = "genista_tex"
PLATFORM = "platforms/asap7"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "fakeram7_128x64.lef"]
METALS = ["M%d" % index for index in range(1, 10)]


class Unreadable(Exception):
    pass


def platform_file(*parts):
    if "FLOW_HOME" not in os.environ:
        raise Unreadable("FLOW_HOME is not set, so the platform files cannot be found")
    return os.path.join(os.environ["FLOW_HOME"], PLATFORM, *parts)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))


def plain_name(name):
    return name.strip().lstrip("\\").replace("\\", "")


# abstract LEF

def read_lef_macro(path, macro):
    text = read_text(path)
    start = re.search(r"^MACRO\s+%s\s*$" % re.escape(macro), text, re.M)
    if not start:
        raise Unreadable("%s has no MACRO %s" % (path, macro))
    end = re.search(r"^END\s+%s\s*$" % re.escape(macro), text[start.end():], re.M)
    if not end:
        raise Unreadable("MACRO %s in %s has no END" % (macro, path))
    body = text[start.end():start.end() + end.start()]

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable("MACRO %s in %s has no SIZE" % (macro, path))
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    result = {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": {},
        "directions": {},
        "uses": {},
        "obstructions": {},
    }

    lines = iter(body.splitlines())
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            result["pins"][name] = read_lef_shapes(lines, "END " + name, path)
            continue
        if words[0] == "OBS":
            for layer, shapes in read_lef_shapes(lines, "END", path).items():
                result["obstructions"].setdefault(layer, []).extend(shapes)
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        result["directions"][pin.group(1)] = direction.group(1) if direction else None
        result["uses"][pin.group(1)] = use.group(1) if use else "SIGNAL"
    return result


def read_lef_shapes(lines, end, path):
    shapes = {}
    layer = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if " ".join(words[:2]) == end or (end == "END" and words == ["END"]):
            return shapes
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if words[1] == "MASK":
                words = words[:1] + words[3:]
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
            if layer is None or len(numbers) < 4 or len(numbers) % 2:
                raise Unreadable("bad %s in %s: %s" % (words[0], path, line.strip()))
            points = list(zip(numbers[0::2], numbers[1::2]))
            if words[0] == "RECT":
                (x1, y1), (x2, y2) = points
                points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            shapes.setdefault(layer, []).append(points)
    raise Unreadable("%s ends inside a PIN or OBS" % path)


def cell_pin_directions():
    directions = {}
    for name in CELL_LEFS:
        path = platform_file("lef", name)
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


# layout

def check_layout(lef_path, gds_path):
    lef = read_lef_macro(lef_path, DESIGN)
    layer_map = read_layer_map()
    problems = []

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise Unreadable("cannot read %s: %s" % (gds_path, error))
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != DESIGN:
        raise Unreadable("%s has top cells %s, not %s alone" % (gds_path, " ".join(cell.name for cell in tops), DESIGN))
    top = tops[0]
    dbu = layout.dbu

    def layer_index(name):
        if name not in layer_map:
            raise Unreadable("the platform's layer map has no layer %s" % name)
        return layout.find_layer(*layer_map[name])

    def to_box(points):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return db.Box(round(min(xs) / dbu), round(min(ys) / dbu), round(max(xs) / dbu), round(max(ys) / dbu))

    def to_region(shape_list):
        region = db.Region()
        for points in shape_list:
            region.insert(db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points]))
        return region.merged()

    # outline
    width, height = lef["size"]
    origin_x, origin_y = lef["origin"]
    lef_box = db.Box(round(-origin_x / dbu), round(-origin_y / dbu),
                     round((width - origin_x) / dbu), round((height - origin_y) / dbu))
    die_index = layer_index("DIEAREA")
    die_shapes = [] if die_index is None else [shape.bbox() for shape in top.shapes(die_index).each()]
    if len(die_shapes) != 1:
        problems.append("the GDS has %d die area shapes in the top cell, not one" % len(die_shapes))
        die_box = top.bbox()
    else:
        die_box = die_shapes[0]
    if die_box != lef_box:
        problems.append("outline: GDS die area %s um, LEF %s um" % (die_box.to_dtype(dbu), lef_box.to_dtype(dbu)))
    if not die_box.contains(top.bbox().p1) or not die_box.contains(top.bbox().p2):
        problems.append("the GDS reaches %s um, outside its die area %s um" % (top.bbox().to_dtype(dbu), die_box.to_dtype(dbu)))

    # top-level pin shapes by net, each net with a label on one of them
    gds_pins = {}
    labelled = set()
    unnamed = 0
    for metal in METALS:
        pin_index = layer_index(metal + ".PIN")
        label_index = layer_index(metal + ".LABEL")
        labels = []
        if label_index is not None:
            labels = [(plain_name(shape.text.string), shape.text.trans.disp) for shape in top.shapes(label_index).each()
                      if shape.is_text()]
        if pin_index is None:
            continue
        for shape in top.shapes(pin_index).each():
            box = shape.bbox()
            names = {text for text, point in labels if box.contains(point)}
            net = shape.property(1)
            if net is not None:
                names.add(plain_name(str(net)))
            if len(names) != 1:
                unnamed += 1
                continue
            name = names.pop()
            gds_pins.setdefault(name, {}).setdefault(metal, []).append(box)
            if any(text == name and box.contains(point) for text, point in labels):
                labelled.add(name)
    if unnamed:
        problems.append("%d GDS pin shapes have no name, or two" % unnamed)
    for name in sorted(set(gds_pins) - labelled):
        problems.append("pin %s has no label on its GDS pin shapes" % name)

    lef_pins = {}
    for name, layers in lef["pins"].items():
        for metal, shape_list in layers.items():
            lef_pins.setdefault(plain_name(name), {})[metal] = [to_box(points) for points in shape_list]
    for name in sorted(set(lef_pins) - set(gds_pins)):
        problems.append("pin %s is in the LEF and not in the GDS" % name)
    for name in sorted(set(gds_pins) - set(lef_pins)):
        problems.append("pin %s is in the GDS and not in the LEF" % name)
    pin_shapes = 0
    for name in sorted(set(lef_pins) & set(gds_pins)):
        for metal in sorted(set(lef_pins[name]) | set(gds_pins[name])):
            lef_boxes = sorted(lef_pins[name].get(metal, []), key=str)
            gds_boxes = sorted(gds_pins[name].get(metal, []), key=str)
            pin_shapes += len(lef_boxes)
            if lef_boxes != gds_boxes:
                problems.append("pin %s on %s: LEF %s, GDS %s" % (
                    name, metal, [box.to_dtype(dbu) for box in lef_boxes][:4],
                    [box.to_dtype(dbu) for box in gds_boxes][:4]))

    # GDS metal outside every LEF pin and obstruction of its layer
    uncovered_layers = {}
    for metal in METALS:
        drawn = db.Region()
        for suffix in ("", ".PIN"):
            index = layer_index(metal + suffix)
            if index is not None:
                drawn.insert(db.Region(top.begin_shapes_rec(index)))
        if drawn.is_empty():
            continue
        allowed = to_region(lef["obstructions"].get(metal, []))
        for layers in lef["pins"].values():
            allowed += to_region(layers.get(metal, []))
        uncovered = drawn - allowed
        if not uncovered.is_empty():
            area = uncovered.area() * dbu * dbu
            uncovered_layers[metal] = (area, uncovered.bbox().to_dtype(dbu))
    for metal, (area, box) in uncovered_layers.items():
        problems.append("%s: %.3f um2 of GDS metal lies under no LEF obstruction or pin, within %s" % (metal, area, box))
    for metal, shape_list in lef["obstructions"].items():
        outside = to_region(shape_list) - db.Region(lef_box)
        if not outside.is_empty():
            problems.append("%s: LEF obstructions reach outside the outline, within %s" % (metal, outside.bbox().to_dtype(dbu)))

    obstructed = " ".join(sorted(lef["obstructions"], key=lambda name: METALS.index(name) if name in METALS else 99))
    summary = "outline %.3f x %.3f um, %d pins with %d shapes, obstructions on %s" % (
        width, height, len(lef_pins), pin_shapes, obstructed or "no layer")
    return problems, summary


def read_layer_map():
    text = read_text(platform_file("KLayout", "asap7.lyt"))
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise Unreadable("the platform's layer map has no entries")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


# scan netlist

def read_netlist(path):
    text = read_text(path)
    start = re.search(r"^\s*module\s+%s\b" % DESIGN, text, re.M)
    if not start:
        raise Unreadable("%s has no module %s" % (path, DESIGN))
    end = text.find("endmodule", start.end())
    if end < 0:
        raise Unreadable("module %s in %s has no endmodule" % (DESIGN, path))
    body = text[start.end():end]

    ports = {}
    instances = {}
    aliases = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output"):
            declared = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            for name in declared.group(5).split(","):
                name = plain_name(name)
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = declared.group(1)
                else:
                    ports[name] = declared.group(1)
        elif words[0] == "assign":
            target, source = [plain_name(side) for side in words[1].split("=", 1)]
            aliases[target] = source
        elif words[0] in ("wire", "module", ")"):
            continue
        else:
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?$", statement, re.S)
            if not instance:
                continue
            pins = {pin: plain_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3))}
            instances[plain_name(instance.group(2))] = (instance.group(1), pins)
    if not ports or not instances:
        raise Unreadable("%s: module %s has no ports or no instances" % (path, DESIGN))
    return ports, instances, aliases


def read_chain_order(path):
    chains = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 6 and words[4] == "length":
            chains.append({"index": int(words[1]), "in": plain_name(words[2]), "out": plain_name(words[3]),
                           "length": int(words[5]), "elements": [], "end": None})
        elif not chains:
            raise Unreadable("%s line %d comes before the first chain" % (path, number))
        elif words[0] == "latch" and len(words) == 2:
            chains[-1]["elements"].append((plain_name(words[1]), None))
        elif words[0] == "end" and len(words) == 3:
            chains[-1]["end"] = (plain_name(words[1]), int(words[2]))
        elif len(words) == 3 and words[0].isdigit():
            chains[-1]["elements"].append((plain_name(words[1]), int(words[2])))
        else:
            raise Unreadable("%s line %d is not a chain entry: %s" % (path, number, line.strip()))
    if not chains:
        raise Unreadable("%s lists no chain" % path)
    return chains


def check_scan(netlist_path, chains_path):
    directions = cell_pin_directions()
    ports, instances, aliases = read_netlist(netlist_path)
    chains = read_chain_order(chains_path)
    problems = []

    unknown = sorted({master for master, _ in instances.values() if master not in directions})
    if unknown:
        raise Unreadable("%s uses cells without a LEF: %s" % (netlist_path, " ".join(unknown[:5])))

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT" and net:
                drivers[net] = (name, pin)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = (None, name)

    def is_scan_flop(name):
        return "SI" in instances[name][1] and "QN" in directions[instances[name][0]]

    def is_latch(name):
        return instances[name][0].startswith("DLL")

    def single_stage(name):
        inputs = [pin for pin, direction in directions[instances[name][0]].items() if direction == "INPUT"]
        outputs = [pin for pin, direction in directions[instances[name][0]].items() if direction == "OUTPUT"]
        return len(inputs) == 1 and len(outputs) == 1 and not is_latch(name), inputs

    # back from a net through buffers and inverters to a scan element or an input port
    def source_of(net):
        inversions = 0
        for _ in range(64):
            net = aliases.get(net, net)
            if net not in drivers:
                return ("undriven net " + net, inversions)
            instance, pin = drivers[net]
            if instance is None:
                return ("port " + pin, inversions)
            master = instances[instance][0]
            if is_scan_flop(instance) or is_latch(instance):
                return (instance, inversions + (pin == "QN"))
            through, inputs = single_stage(instance)
            if not through:
                return ("%s output of %s (%s)" % (pin, instance, master), inversions)
            inversions += master.startswith("INV")
            net = instances[instance][1].get(inputs[0], "")
        return ("a loop of buffers at " + net, inversions)

    flops = sorted(name for name in instances if is_scan_flop(name))
    listed = set()
    lengths = []
    for chain in chains:
        order = [name for name, _ in chain["elements"]]
        listed.update(order)
        flop_count = sum(1 for _, parity in chain["elements"] if parity is not None)
        if flop_count != chain["length"]:
            problems.append("chain %d: the order file lists %d flops under length %d" % (chain["index"], flop_count, chain["length"]))
        if chain["end"] is None or chain["end"][0] != chain["out"]:
            problems.append("chain %d: the order file does not end on %s" % (chain["index"], chain["out"]))
            continue
        for name in order:
            if name not in instances:
                problems.append("chain %d: %s is not in the netlist" % (chain["index"], name))
        if any(name not in instances for name in order):
            continue

        # follow the netlist from scan_out back to scan_in
        found = []
        inversions = []
        source, count = source_of(chain["out"])
        inversions.append(count)
        for _ in range(len(order) + 2):
            if source not in instances:
                break
            found.append(source)
            pin = "SI" if is_scan_flop(source) else "D"
            source, count = source_of(instances[source][1].get(pin, ""))
            inversions.append(count)
        found.reverse()
        inversions.reverse()
        if source != "port " + chain["in"]:
            problems.append("chain %d: walking back from %s ends at %s, not at %s" % (chain["index"], chain["out"], source, chain["in"]))
            continue
        if found != order:
            first = next((index for index, (a, b) in enumerate(zip(found, order)) if a != b), min(len(found), len(order)))
            problems.append("chain %d: the netlist has %d elements, the order file %d; first difference at position %d: netlist %s, file %s" % (
                chain["index"], len(found), len(order), first,
                found[first] if first < len(found) else "none", order[first] if first < len(order) else "none"))
            continue

        # data polarity at each flop and at scan_out
        parity = 0
        for (name, expected), count in zip(chain["elements"], inversions):
            parity = (parity + count) % 2
            if expected is not None and parity != expected:
                problems.append("chain %d: %s sees the shifted data %s, the order file says %s" % (
                    chain["index"], name, "inverted" if parity else "true", "inverted" if expected else "true"))
                break
        parity = (parity + inversions[-1]) % 2
        if parity != chain["end"][1]:
            problems.append("chain %d: %s carries the data %s, the order file says %s" % (
                chain["index"], chain["out"], "inverted" if parity else "true", "inverted" if chain["end"][1] else "true"))
        lengths.append(flop_count)

    missing = [name for name in flops if name not in listed]
    if missing:
        problems.append("%d scan flops of the netlist are in no chain, such as %s" % (len(missing), missing[0]))

    # every scan enable comes from the scan_en port through buffers
    enable_sources = {}
    for name in flops:
        source, count = source_of(instances[name][1].get("SE", ""))
        if source != "port scan_en" or count % 2:
            enable_sources[source] = enable_sources.get(source, 0) + 1
    for source, count in enable_sources.items():
        problems.append("%d scan enables come from %s, not from scan_en" % (count, source))

    summary = "%d chains, %s flops, %d scan flops in the netlist" % (len(chains), "+".join(str(length) for length in lengths), len(flops))
    return problems, summary


# port lists of the views, and the wrapper that stands for the GPU top

def read_liberty_ports(path):
    text = read_text(path)
    cell = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % DESIGN, text, re.M)
    if not cell:
        raise Unreadable("%s has no cell %s" % (path, DESIGN))
    widths = {}
    for name, body in re.findall(r'^\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.M | re.S):
        bits = re.search(r"bit_from\s*:\s*(\d+)\s*;.*?bit_to\s*:\s*(\d+)", body, re.S)
        if bits:
            widths[name] = (int(bits.group(1)), int(bits.group(2)))
    ports = {}
    for kind, name, body in re.findall(r'^    (pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)^    \}', text[cell.end():], re.M | re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise Unreadable("%s: %s %s has no direction" % (path, kind, name))
        if kind == "pin":
            ports[name] = direction.group(1)
            continue
        bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', body)
        if not bus_type or bus_type.group(1) not in widths:
            raise Unreadable("%s: bus %s has no known bus_type" % (path, name))
        high, low = widths[bus_type.group(1)]
        for bit in range(min(high, low), max(high, low) + 1):
            ports["%s[%d]" % (name, bit)] = direction.group(1)
    if not ports:
        raise Unreadable("%s: cell %s has no pins" % (path, DESIGN))
    return ports


def check_ports(lef_path, netlist_path, liberty_paths, wrapper_path):
    lef = read_lef_macro(lef_path, DESIGN)
    reference = {plain_name(name): direction.lower() for name, direction in lef["directions"].items()
                 if lef["uses"][name] not in ("POWER", "GROUND")}
    views = [("netlist", read_netlist(netlist_path)[0])]
    views += [(os.path.basename(path), read_liberty_ports(path)) for path in liberty_paths]
    problems = []
    for view, ports in views:
        ports = {name: direction.lower() for name, direction in ports.items()}
        for name in sorted(set(reference) - set(ports))[:5]:
            problems.append("%s lacks the LEF pin %s" % (view, name))
        for name in sorted(set(ports) - set(reference))[:5]:
            problems.append("%s has the port %s, which the LEF lacks" % (view, name))
        for name in sorted(set(ports) & set(reference)):
            if ports[name] != reference[name]:
                problems.append("%s: %s is %s, in the LEF %s" % (view, name, ports[name], reference[name]))

    buses = {}
    for name, direction in reference.items():
        bit = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        buses.setdefault(base, [direction, []])[1].append(index)
    lines = ["module %s_wrapper (" % DESIGN, ",\n".join("  " + name for name in sorted(buses)), ");", ""]
    for name in sorted(buses):
        direction, indices = buses[name]
        width = "" if indices == [None] else "[%d:0] " % max(indices)
        lines.append("  %s %s%s;" % (direction, width, name))
    lines.append("")
    lines.append("  %s u_%s (" % (DESIGN, DESIGN))
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in sorted(buses)))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(wrapper_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = "%d signal pins agree in the LEF, the netlist and %s; wrapper %s" % (
        len(reference), " and ".join(view for view, _ in views[1:]), wrapper_path)
    return problems, summary


# timing figures written by scripts/views_timing.tcl

def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 3 and words[0] != "#":
            try:
                figures[(words[0], words[1])] = float(words[2])
            except ValueError:
                raise Unreadable("%s: not a figure: %s" % (path, line))
    if not figures:
        raise Unreadable("%s holds no figure" % path)
    return figures


def check_timing(reference_path, view_path, tolerance, ports_only, labels):
    reference = read_figures(reference_path)
    view = read_figures(view_path)
    compared = sorted(key for key in reference if key[0] != "latency" and (not ports_only or "." in key[0] and key[0] != "insertion"))
    if not compared:
        raise Unreadable("%s holds no figure to compare" % reference_path)
    problems = []
    rows = []
    worst = 0.0
    for key in compared:
        if key not in view:
            problems.append("%s %s: %s gives no figure" % (key[0], key[1], labels[1]))
            continue
        difference = view[key] - reference[key]
        worst = max(worst, abs(difference))
        rows.append("  %-18s %-6s %s %8.1f ps  %s %8.1f ps  difference %+6.1f ps" % (
            key[0], key[1], labels[0], reference[key], labels[1], view[key], difference))
        if tolerance is not None and abs(difference) > tolerance:
            problems.append("%s %s: %s %.1f ps, %s %.1f ps (%+.1f ps, more than %g)" % (
                key[0], key[1], labels[1], view[key], labels[0], reference[key], difference, tolerance))
    bound = "listed only" if tolerance is None else "at most %g" % tolerance
    summary = "%d figures of %s against %s, largest difference %.1f ps (%s)\n%s" % (
        len(rows), labels[1], labels[0], worst, bound, "\n".join(rows))
    return problems, summary


# self-test on bad copies

def move_one_pin(lef_path, bad_path):
    text = read_text(lef_path)
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(2))
        if "USE SIGNAL" not in pin.group(2) or not rect:
            continue
        x1, y1, x2, y2 = [float(value) for value in rect.groups()]
        # along its own edge, so that only the position is wrong
        if x1 <= 0.0 or x2 >= read_lef_macro(lef_path, DESIGN)["size"][0]:
            y1, y2 = y1 + 0.576, y2 + 0.576
        else:
            x1, x2 = x1 + 0.576, x2 + 0.576
        start = pin.start(2) + rect.start()
        end = pin.start(2) + rect.end()
        with open(bad_path, "w") as handle:
            handle.write(text[:start] + "RECT %.4f %.4f %.4f %.4f ;" % (x1, y1, x2, y2) + text[end:])
        return pin.group(1)
    raise Unreadable("%s has no signal pin to move" % lef_path)


def swap_two_entries(chains_path, bad_path):
    lines = read_text(chains_path).splitlines(True)
    for index in range(len(lines) - 1):
        first, second = lines[index].split(), lines[index + 1].split()
        if len(first) == 3 and len(second) == 3 and first[0].isdigit() and second[0].isdigit():
            lines[index] = "%s %s %s\n" % (first[0], second[1], first[2])
            lines[index + 1] = "%s %s %s\n" % (second[0], first[1], second[2])
            with open(bad_path, "w") as handle:
                handle.writelines(lines)
            return first[1], second[1]
    raise Unreadable("%s has no two neighbouring flops to swap" % chains_path)


def run_self(arguments):
    command = [sys.executable, os.path.abspath(__file__)] + arguments
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout.strip().splitlines()


def self_test(args):
    os.makedirs(args.work, exist_ok=True)
    cases = []

    bad_lef = os.path.join(args.work, "pin_moved.lef")
    pin = move_one_pin(args.lef, bad_lef)
    cases.append(("the LEF with pin %s moved by 0.576 um along its edge" % pin, ["layout", bad_lef, args.gds],
                  "pin %s on" % plain_name(pin)))

    bad_chains = os.path.join(args.work, "entries_swapped.scan_chains.txt")
    first, second = swap_two_entries(args.chains, bad_chains)
    cases.append(("the chain order with %s and %s swapped" % (plain_name(first), plain_name(second)),
                  ["scan", args.netlist, bad_chains], "first difference"))

    missing = os.path.join(args.work, "missing.lib")
    if os.path.exists(missing):
        os.remove(missing)
    cases.append(("a Liberty view that does not exist", ["ports", args.lef, args.netlist, missing,
                  "--wrapper", os.path.join(args.work, "unused_wrapper.v")], "cannot read"))

    flat, wrong_corner = args.timing
    cases.append(("the SS model timed as the FF view", ["timing", flat, wrong_corner, "--tolerance", str(args.tolerance),
                  "--ports-only"], "more than"))

    failures = 0
    for name, arguments, expected in cases:
        status, output = run_self(arguments)
        reason = next((line.strip() for line in output if expected in line), None)
        if status == 0 or reason is None:
            failures += 1
            print("SELF-TEST FAIL: the check %s %s" % ("passed" if status == 0 else "failed for another reason on", name))
            print("\n".join(output[-5:]))
        else:
            print("self-test: %s fails as it must (exit %d): %s" % (name, status, reason))
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout")
    layout.add_argument("lef")
    layout.add_argument("gds")
    scan = commands.add_parser("scan")
    scan.add_argument("netlist")
    scan.add_argument("chains")
    ports = commands.add_parser("ports")
    ports.add_argument("lef")
    ports.add_argument("netlist")
    ports.add_argument("liberty", nargs="+")
    ports.add_argument("--wrapper", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("reference_figures")
    timing.add_argument("view_figures")
    timing.add_argument("--tolerance", type=float, help="largest difference that passes; without it the figures are only listed")
    timing.add_argument("--ports-only", action="store_true")
    timing.add_argument("--labels", nargs=2, default=["expected", "view"])
    test = commands.add_parser("selftest")
    test.add_argument("--lef", required=True)
    test.add_argument("--gds", required=True)
    test.add_argument("--netlist", required=True)
    test.add_argument("--chains", required=True)
    test.add_argument("--timing", nargs=2, required=True, metavar=("FLAT_FIGURES", "WRONG_MODEL_FIGURES"))
    test.add_argument("--tolerance", type=float, required=True)
    test.add_argument("--work", required=True)
    args = parser.parse_args()

    label = {"layout": "LEF AND GDS", "scan": "SCAN NETLIST", "ports": "VIEW PORTS", "timing": "VIEW TIMING", "selftest": "VIEWS SELF-TEST"}[args.command]
    try:
        if args.command == "layout":
            problems, summary = check_layout(args.lef, args.gds)
        elif args.command == "scan":
            problems, summary = check_scan(args.netlist, args.chains)
        elif args.command == "ports":
            problems, summary = check_ports(args.lef, args.netlist, args.liberty, args.wrapper)
        elif args.command == "timing":
            problems, summary = check_timing(args.reference_figures, args.view_figures, args.tolerance, args.ports_only, args.labels)
        else:
            failures = self_test(args)
            print("%s %s" % (label, "FAIL" if failures else "PASS"))
            return 1 if failures else 0
    except Unreadable as error:
        print("%s FAIL: %s" % (label, error))
        return 1

    for problem in problems[:40]:
        print("  " + problem)
    if len(problems) > 40:
        print("  and %d more" % (len(problems) - 40))
    verdict = "FAIL" if problems else "LISTED" if args.command == "timing" and args.tolerance is None else "PASS"
    print("%s %s: %s" % (label, verdict, summary))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
