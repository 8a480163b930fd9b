#!/usr/bin/env python3

import argparse
import fnmatch
import re
import subprocess
import sys

UTILIZATION_TOLERANCE = 1.5
ASPECT_TOLERANCE = 0.01
TOP_SIGNAL_LAYER = 7
CLOCK_CORNER_SHARE = 0.05
# the most that --tolerance may allow: a fenced cell of global placement may stand a few database units
# over the fence's edge, since the placer's coordinates are rounded when the DEF is written
MAX_TOLERANCE = 0.005

SETTINGS = ["target_utilization", "aspect_ratio", "sram_master", "sram_halo",
            "trf_instance", "signal_layers", "clock_layers", "cell_lefs", "sram_lef"]

# pin rules: patterns, edge, and the half of that edge, first match wins
PIN_RULES = [
    (["clk"], "south", "clock corner"),
    (["sc_res_*"], "west", "south half"),
    (["sc_*"], "west", None),
    (["l2_*"], "north", None),
    (["apb_*", "scan_*", "test_mode", "rst_n"], "south", "east half"),
]


def read_settings(path):
    script = f"source {path}\n" + "".join(f"puts [list {name} ${name}]\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|REGIONS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    return found


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def check(def_path, settings_path, tolerance=0.0):
    settings = read_settings(settings_path)
    sizes = read_lef_sizes(settings["cell_lefs"].split() + [settings["sram_lef"]])
    text = open(def_path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    parts = sections(text)
    failures = []

    # outline
    aspect = die_width / die_height
    target_aspect = float(settings["aspect_ratio"])
    if abs(aspect - target_aspect) > ASPECT_TOLERANCE * target_aspect:
        failures.append(f"outline: {die_width:.3f} x {die_height:.3f} um is {aspect:.3f}:1, not {target_aspect}:1")

    # starting utilization, without taps, end caps and cells that the flow added
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\S+) BY 1 STEP (\S+)", text, re.M):
        site, x, y, count, step = match.groups()
        x, y = float(x) / units, float(y) / units
        rows.append((x, y, x + int(count) * float(step) / units, y + sizes[site][1]))
    core_left = min(row[0] for row in rows)
    core_bottom = min(row[1] for row in rows)
    core_right = max(row[2] for row in rows)
    core_top = max(row[3] for row in rows)
    core_area = (core_right - core_left) * (core_top - core_bottom)
    components = []
    for entry in parts.get("COMPONENTS", []):
        words = entry.lstrip("- ").split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", entry)
        region = re.search(r"\+ REGION (\S+)", entry)
        source = re.search(r"\+ SOURCE (\S+)", entry)
        components.append({
            "name": words[0].replace("\\", ""),
            "master": words[1],
            "place": (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else None,
            "halo": [float(value) / units for value in halo.groups()] if halo else None,
            "region": region.group(1) if region else None,
            "source": source.group(1) if source else None,
        })
    design_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
                      for item in components if item["source"] not in ("DIST", "TIMING"))
    utilization = 100.0 * design_area / core_area
    target_utilization = 100.0 * float(settings["target_utilization"])
    if abs(utilization - target_utilization) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization: {utilization:.1f}% at the start, target {target_utilization:.0f}%")

    # macros
    macros = sorted((item for item in components if item["master"] == settings["sram_master"]),
                    key=lambda item: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item["name"])])
    halo = float(settings["sram_halo"])
    for index, item in enumerate(macros):
        if not item["halo"] or min(item["halo"]) < halo:
            failures.append(f"keep-out: {item['name']} has halo {item['halo']}, needs {halo} um on every side")
        expected = "FN" if index % 2 == 0 else "N"
        if not item["place"] or item["place"][2] != expected:
            failures.append(f"orientation: {item['name']} is {item['place'] and item['place'][2]}, designed {expected}")
    west = [item["place"][0] for index, item in enumerate(macros) if index % 2 == 0 and item["place"]]
    east = [item["place"][0] for index, item in enumerate(macros) if index % 2 == 1 and item["place"]]
    if west and east and max(west) >= min(east):
        failures.append("orientation: the mirrored column does not stand west of the other")

    # pins
    for entry in parts.get("PINS", []):
        name = entry.lstrip("- ").split()[0].replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        if layer and layer_number(layer.group(1)) > TOP_SIGNAL_LAYER:
            failures.append(f"layers: pin {name} is on {layer.group(1)}")
        if not place:
            failures.append(f"pins: {name} is not placed")
            continue
        x, y = float(place.group(1)) / units - die[0], float(place.group(2)) / units - die[1]
        edges = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
        edge = min(edges, key=edges.get)
        for patterns, side, part in PIN_RULES:
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            wrong = edge != side
            if part == "south half":
                wrong = wrong or y > die_height / 2
            elif part == "east half":
                wrong = wrong or x < die_width / 2
            elif part == "clock corner":
                wrong = edge not in ("south", "east") or die_width - x + y > CLOCK_CORNER_SHARE * die_width
            if wrong:
                failures.append(f"pins: {name} at ({x:.2f}, {y:.2f}) on the {edge} edge, wants {side}{' ' + part if part else ''}")
            break
        else:
            failures.append(f"pins: {name} has no side in the floorplan")

    # routing layers
    for name in ("signal_layers", "clock_layers"):
        top = settings[name].split("-")[-1]
        if layer_number(top) > TOP_SIGNAL_LAYER:
            failures.append(f"layers: {name} reach {top}")
    for entry in parts.get("NETS", []):
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", entry):
            if layer_number(layer) > TOP_SIGNAL_LAYER:
                failures.append(f"layers: net {entry.lstrip('- ').split()[0]} is routed on {layer}")
                break

    # texel register file region
    regions = {}
    for entry in parts.get("REGIONS", []):
        words = entry.lstrip("- ").split()
        boxes = re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        regions[words[0]] = ([[float(value) / units for value in box] for box in boxes], "FENCE" in entry)
    prefix = settings["trf_instance"] + "."
    trf = [item for item in components if item["name"].startswith(prefix)]
    if not trf:
        failures.append(f"region: no instance under {settings['trf_instance']}")
    for item in trf:
        region = regions.get(item["region"])
        if not region or not region[1]:
            failures.append(f"region: {item['name']} belongs to no fence")
            continue
        x, y, orient = item["place"]
        width, height = sizes[item["master"]]
        if not any(box[0] - tolerance <= x and x + width <= box[2] + tolerance
                   and box[1] - tolerance <= y and y + height <= box[3] + tolerance for box in region[0]):
            failures.append(f"region: {item['name']} at ({x:.2f}, {y:.2f}) lies outside {item['region']}")

    return failures, utilization, aspect


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--tolerance", type=float, default=0.0,
                        help="um that a fenced cell may stand over its fence's edge; for global placement only, "
                             "whose continuous coordinates are rounded to the database unit when written")
    args = parser.parse_args()
    if not 0.0 <= args.tolerance <= MAX_TOLERANCE:
        parser.error(f"--tolerance must lie between 0 and {MAX_TOLERANCE} um")
    failures, utilization, aspect = check(args.def_file, args.settings, args.tolerance)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures in {args.def_file}")
        return 1
    print(f"check_floorplan: pass, {args.def_file}: utilization {utilization:.1f}% at the start, outline {aspect:.3f}:1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
