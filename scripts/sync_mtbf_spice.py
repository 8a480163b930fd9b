#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_NETLISTS = PDK_ROOT / "asap7/netlist"
MODELS = PDK_ROOT / "asap7/models/ngspice"
OSDI_MODEL = PDK_ROOT / "asap7/models/osdi/bsimcmg.osdi"
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"

# first stages of the synchronizers in the layouts, and the event that each one samples
CELLS = {
    "SDFHx1_ASAP7_75t_L": "data",
    "SDFHx1_ASAP7_75t_SL": "data",
    "SDFHx2_ASAP7_75t_L": "data",
    "DFFASRHQNx1_ASAP7_75t_L": "reset",
}
EDGES = {"data": ["rise", "fall"], "reset": ["release"]}
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
NETLIST_SUFFIX = {"L": "L", "SL": "SL", "R": "R"}

# input slews, 10 to 90%, above the largest at the first stages of the three layouts at SS (37.8 ps
# at CLK, 85.8 ps at D and 43.2 ps at RESETN); the failure rate check compares each layout's slews
# with these, which go into the results
CLOCK_SLEW = 45e-12
DATA_SLEW = 90e-12
RESET_SLEW = 50e-12
EVENT_SLEW = {"data": DATA_SLEW, "reset": RESET_SLEW}

# stimulus timing
FIRST_CLOCK = 50e-12
TEST_CLOCK = 300e-12
SETTLE_WINDOW = 600e-12
SEARCH_SPAN = 80e-12

# simulator settings
MAX_STEP = 0.05e-12
OPTIONS = "method=gear reltol=1e-6 abstol=1e-12 vntol=1e-7 chgtol=1e-18"

# the offset is searched to this width, and only points at least FIT_FLOOR from the
# metastable point are fitted, so the search error stays near 0.5% of the smallest distance.
# Towards 1e-13 s the delay bends to its nominal value and the slope flattens, so the fit
# stops at 1e-14 s and takes the slope of the deep end. Closer than about 1e-17 s the
# simulator's tolerance shows: a floor of 1.8e-18 s gave residuals above 10% of tau and
# runs on the wrong side of the reset release's point.
SEARCH_RESOLUTION = 1e-19
FIT_FLOOR = 0.9e-17
FIT_CEILING = 1.1e-14
FIT_TARGETS = [m * 10.0 ** e for e in range(-17, -14) for m in (1, 2, 5)] + [1e-14]
TARGET_SPREAD = 1.2
MIN_POINTS = 8
MIN_DECADES = 2.5
MAX_RESIDUAL_SHARE = 0.1
MAX_RUNS = 90
BOUNDED_GROWTH = 1e-12
BOUNDED_FROM = 1e-17


def read_subcircuits(path):
    lines = []
    with open(path) as source:
        for raw in source:
            raw = raw.rstrip("\n")
            if raw.startswith("+") and lines:
                lines[-1] += " " + raw[1:]
            else:
                lines.append(raw)
    subcircuits = {}
    name = None
    for line in lines:
        tokens = line.split()
        if not tokens:
            continue
        keyword = tokens[0].lower()
        if keyword == ".subckt":
            name = tokens[1]
            subcircuits[name] = [tokens]
        elif name is not None:
            if keyword == ".ends":
                name = None
            elif not keyword.startswith("*"):
                subcircuits[name].append([t for t in tokens if not t.startswith("$")])
    return subcircuits


def flatten_cell(subcircuits, cell):
    """Flat netlist of one cell: its transistors and extracted capacitances.

    The extracted wire resistances inside the cell (at most about 100 ohm) are shorted,
    because with attofarad capacitances they give time constants far below a femtosecond,
    which stall the simulator's step control. The capacitances stay on the merged nets.
    """
    header = subcircuits[cell][0]
    ports = [p.lower() for p in header[2:]]
    parent = {p: p for p in ports}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def union(a, b):
        a, b = find(a), find(b)
        if a == b:
            return
        if b in ports and a not in ports:
            a, b = b, a
        if a in ports and b in ports:
            raise ValueError(f"{cell}: ports {a} and {b} are shorted by wire resistance")
        parent[b] = a

    transistors = []
    capacitors = []
    for tokens in subcircuits[cell][1:]:
        kind = tokens[0][0].lower()
        if kind == "m":
            transistors.append(tokens)
        elif kind == "c":
            capacitors.append([tokens[1].lower(), tokens[2].lower(), tokens[3]])
        elif kind == "x":
            nodes = [t.lower() for t in tokens[1:-1] if "=" not in t]
            child = tokens[-1]
            child_ports = [p.lower() for p in subcircuits[child][0][2:]]
            if len(nodes) != len(child_ports):
                raise ValueError(f"{cell}: {tokens[0]} has {len(nodes)} nodes for {len(child_ports)} ports")
            mapping = dict(zip(child_ports, nodes))

            def local(node, prefix=tokens[0].lower(), mapping=mapping):
                return mapping.get(node.lower(), f"{prefix}.{node.lower()}")

            for element in subcircuits[child][1:]:
                element_kind = element[0][0].lower()
                if element_kind == "r":
                    union(local(element[1]), local(element[2]))
                elif element_kind == "c":
                    capacitors.append([local(element[1]), local(element[2]), element[3]])
                else:
                    raise ValueError(f"{child}: unexpected element {element[0]}")
        else:
            raise ValueError(f"{cell}: unexpected element {tokens[0]}")

    lines = [f".subckt {cell} {' '.join(ports)}"]
    for tokens in transistors:
        nodes = [find(t.lower()) for t in tokens[1:5]]
        model = tokens[5]
        parameters = [t for t in tokens[6:] if t.split("=")[0].lower() in ("l", "nfin")]
        # the simulator takes a compiled model's instances by the letter N
        lines.append(f"N{tokens[0]} {' '.join(nodes)} {model} {' '.join(parameters)}")
    for index, (a, b, value) in enumerate(capacitors):
        a, b = find(a), find(b)
        if a != b:
            lines.append(f"C{index} {a} {b} {value}")
    lines.append(".ends")
    return "\n".join(lines) + "\n"


def liberty_corner(threshold, corner):
    matches = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_*.lib*"))
    if not matches:
        raise FileNotFoundError(f"no sequential Liberty file for {threshold} at {corner} in {LIBERTY_DIR}")
    opener = gzip.open if matches[0].suffix == ".gz" else open
    values = {}
    with opener(matches[0], "rt") as liberty:
        for line in liberty:
            found = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.eE+]+)", line)
            if found:
                values[found.group(1)] = float(found.group(2))
            if len(values) == 2 or line.lstrip().startswith("cell"):
                break
    if len(values) != 2:
        raise ValueError(f"{matches[0]} states no nominal voltage and temperature")
    return values["nom_voltage"], values["nom_temperature"], matches[0].name


def ramp(start_value, end_value, midpoint, slew):
    # a linear ramp whose 10 to 90% time is the slew
    full = slew / 0.8
    return (midpoint - full / 2, start_value), (midpoint + full / 2, end_value)


def pwl(points):
    return "PWL(" + " ".join(f"{t:.17e} {v:.6g}" for t, v in points) + ")"


class Deck:
    def __init__(self, folder, cell, kind, edge, corner, voltage, temperature, model_file, load_cell):
        self.folder = folder
        self.cell = cell
        self.kind = kind
        self.edge = edge
        self.corner = corner
        self.voltage = voltage
        self.temperature = temperature
        self.model_file = model_file
        self.load_cell = load_cell
        self.runs = 0

    def text(self, offset):
        vdd = self.voltage
        end = TEST_CLOCK + SETTLE_WINDOW
        clock = [(0.0, 0.0)]
        clock += ramp(0.0, vdd, FIRST_CLOCK, CLOCK_SLEW)
        clock += ramp(vdd, 0.0, FIRST_CLOCK + 120e-12, CLOCK_SLEW)
        clock += ramp(0.0, vdd, TEST_CLOCK, CLOCK_SLEW)
        clock.append((end, vdd))
        event_time = TEST_CLOCK - offset
        if self.kind == "reset":
            reset = [(0.0, 0.0), *ramp(0.0, vdd, event_time, RESET_SLEW), (end, vdd)]
            sources = [
                f"Vd d 0 {vdd}",
                f"Vsetn setn 0 {vdd}",
                f"Vresetn resetn 0 {pwl(reset)}",
            ]
            instance = f"Xflop 0 vdd clk d resetn setn qn {self.cell}"
            expect_low = True
        else:
            old, new = (0.0, vdd) if self.edge == "rise" else (vdd, 0.0)
            data = [(0.0, old), *ramp(old, new, event_time, DATA_SLEW), (end, new)]
            sources = [f"Vse se 0 0", f"Vsi si 0 0", f"Vd d 0 {pwl(data)}"]
            instance = f"Xflop 0 vdd clk se d si qn {self.cell}"
            expect_low = self.edge == "rise"
        # the output counts as settled at its last entry into the band of 10% of the swing around
        # its final value: a metastable master can hold the output near mid-rail, past its 50%
        # point, for long after, and on the side that keeps the old value it can pulse and return
        return "\n".join([
            f"* metastability of {self.cell}, {self.edge} at {self.corner}",
            f".include {(self.folder.parent / 'cells.sp').resolve()}",
            f".include {self.model_file}",
            f".temp {self.temperature:g}",
            f".options {OPTIONS}",
            f"Vdd vdd 0 {vdd}",
            f"Vclk clk 0 {pwl(clock)}",
            *sources,
            instance,
            f"Xload 0 vdd qn load {self.load_cell}",
            f".tran {MAX_STEP:g} {end:g} 0 {MAX_STEP:g}",
            f".meas tran clock_edge when v(clk)={vdd / 2} rise=2",
            f".meas tran low_entry when v(qn)={0.1 * vdd:g} fall=LAST",
            f".meas tran high_entry when v(qn)={0.9 * vdd:g} rise=LAST",
            f".meas tran final_output find v(qn) at={end - 1e-12:g}",
            ".end",
            "",
        ]), expect_low

    def simulate(self, offset):
        text, expect_low = self.text(offset)
        self.runs += 1
        deck = self.folder / f"run{self.runs:03d}.sp"
        deck.write_text(text)
        result = subprocess.run(
            ["ngspice", "-b", deck.name], cwd=self.folder, capture_output=True, text=True,
            errors="replace", timeout=1800, env={**os.environ, "OMP_NUM_THREADS": "1"})
        log = result.stdout + result.stderr
        (self.folder / f"run{self.runs:03d}.log").write_text(
            "\n".join(line for line in log.splitlines() if "Reference value" not in line))
        values = {}
        for name in ("clock_edge", "low_entry", "high_entry", "final_output"):
            found = re.search(rf"^{name}\s*=\s*([-0-9.eE+]+)", log, re.MULTILINE)
            values[name] = float(found.group(1)) if found else None
        if values["clock_edge"] is None or values["final_output"] is None:
            raise RuntimeError(f"{deck}: the simulation gave no result, see {deck.with_suffix('.log')}")
        final = values["final_output"]
        if abs(final - self.voltage / 2) < 0.25 * self.voltage:
            # still undecided at the end of the window
            raise RuntimeError(f"{deck}: the output is at {final:.3f} V at the end of the window")
        final_low = final < self.voltage / 2
        switched = final_low == expect_low
        # settling time: the last entry into the final value's band after the clock edge; None when
        # the output stayed in that band, which only the side that keeps the old value may do
        entry = values["low_entry"] if final_low else values["high_entry"]
        delay = None
        if entry is not None and entry > values["clock_edge"]:
            delay = entry - values["clock_edge"]
        if switched and delay is None:
            raise RuntimeError(f"{deck}: the output switched with no edge after the clock")
        return switched, delay


def characterize(job):
    try:
        return search(job)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        return {"job": job, "error": str(error)}


def search(job):
    cell, kind, edge, corner, voltage, temperature, model_file, load_cell, folder = job
    folder.mkdir(parents=True, exist_ok=True)
    (folder / ".spiceinit").write_text(f"set num_threads=1\nosdi {OSDI_MODEL}\n")
    deck = Deck(folder, cell, kind, edge, corner, voltage, temperature, model_file, load_cell)
    # the late side must stay as it was and the early side must switch
    late, early = -SEARCH_SPAN, SEARCH_SPAN
    switched, nominal = deck.simulate(early)
    if not switched:
        return {"job": job, "error": f"no switch with the event {early * 1e12:.0f} ps before the clock"}
    switched, _ = deck.simulate(late)
    if switched:
        return {"job": job, "error": f"a switch with the event {-late * 1e12:.0f} ps after the clock"}
    points = {"early": [], "late": []}
    while early - late > SEARCH_RESOLUTION and deck.runs < MAX_RUNS:
        middle = (early + late) / 2
        switched, delay = deck.simulate(middle)
        if switched:
            early = middle
            points["early"].append((middle, delay))
        else:
            late = middle
            points["late"].append((middle, delay))
    if early - late > SEARCH_RESOLUTION:
        return {"job": job, "error": f"search stopped at {early - late:.1e} s after {deck.runs} runs"}
    metastable = (early + late) / 2

    # three points a decade across the fitted span on each side, where the search left none that
    # the fit takes; on the side that keeps the old value a run may leave the output settled
    sides = {}
    for side, sign in (("early", 1), ("late", -1)):
        for distance in FIT_TARGETS:
            if any(max(distance / TARGET_SPREAD, FIT_FLOOR) <= sign * (offset - metastable)
                   <= min(distance * TARGET_SPREAD, FIT_CEILING)
                   for offset, _ in points[side]):
                continue
            switched, delay = deck.simulate(metastable + sign * distance)
            if switched != (side == "early"):
                return {"job": job, "error": f"the run {distance:.0e} s on the {side} side of the metastable point "
                        f"{'did not switch' if side == 'early' else 'switched'}"}
            points[side].append((metastable + sign * distance, delay))
        samples = sorted((sign * (offset - metastable), delay) for offset, delay in points[side])
        with open(folder / f"points_{side}.tsv", "w") as out:
            out.write("distance_s\tsettling_s\n")
            for distance, delay in samples:
                out.write(f"{distance:.6e}\t{'settled' if delay is None else f'{delay:.6e}'}\n")
        sides[side] = samples
    return {"job": job, "metastable": metastable, "width": early - late, "nominal": nominal,
            "sides": sides, "runs": deck.runs}


def judge_side(samples):
    """How one side of the metastable point resolves.

    'settled': no run left the final value's band after the clock edge.
    'mixed': runs that left the band and runs that did not lie between each other.
    'bounded': the settling time grows by less than BOUNDED_GROWTH from BOUNDED_FROM to the nearest
    run of the search, over at least two decades, where a log law with any tau above
    BOUNDED_GROWTH / ln(100) would add more; such a side does not resolve late.
    Otherwise the side is fitted.
    """
    near = [(d, t) for d, t in samples if d <= FIT_CEILING]
    moved = [(d, t) for d, t in near if t is not None]
    if not moved:
        return "settled", None
    # a side that keeps the old value pulses only near the point: every run nearer than the
    # farthest pulse must pulse too
    reach = max(d for d, _ in moved)
    if any(t is None for d, t in near if d <= reach):
        return "mixed", None
    nearest = min(moved)
    floor = [t for d, t in moved if BOUNDED_FROM / TARGET_SPREAD <= d <= BOUNDED_FROM * TARGET_SPREAD]
    if floor and nearest[0] <= BOUNDED_FROM / 100 and nearest[1] - max(floor) < BOUNDED_GROWTH:
        return "bounded", None
    return "fitted", [(d, t) for d, t in moved if FIT_FLOOR <= d <= FIT_CEILING]


def fit(points):
    xs = [math.log(d) for d, _ in points]
    ys = [t for _, t in points]
    n = len(xs)
    mean_x = sum(xs) / n
    mean_y = sum(ys) / n
    sxx = sum((x - mean_x) ** 2 for x in xs)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sxx
    intercept = mean_y - slope * mean_x
    residual = math.sqrt(sum((y - (intercept + slope * x)) ** 2 for x, y in zip(xs, ys)) / n)
    return -slope, intercept, residual


def main():
    parser = argparse.ArgumentParser(description="metastability of the synchronizer flops")
    parser.add_argument("--output", required=True, help="results file (tsv)")
    parser.add_argument("--work", required=True, help="folder for the decks and logs")
    # the failure rate is stated at SS; at TT the simulator finds no operating point for the LVT
    # flops, so TT is characterized only on request
    parser.add_argument("--corners", default="SS")
    parser.add_argument("--cells", default=",".join(CELLS))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    output = Path(arguments.output)
    output.unlink(missing_ok=True)
    # decks of an earlier run are not mixed with this run's
    shutil.rmtree(work, ignore_errors=True)
    jobs = []
    netlists = {}
    for corner in arguments.corners.split(","):
        model_file = MODELS / f"7nm_{corner}.pm"
        if not model_file.exists():
            sys.exit(f"SYNC SPICE FAIL: no model file {model_file}")
        for cell in arguments.cells.split(","):
            if cell not in CELLS:
                sys.exit(f"SYNC SPICE FAIL: {cell} is not a synchronizer cell")
            suffix = cell.rsplit("_", 1)[1]
            voltage, temperature, liberty = liberty_corner(THRESHOLDS[suffix], corner)
            print(f"{cell} {corner}: {voltage:g} V, {temperature:g} C from {liberty}")
            netlists.setdefault(suffix, read_subcircuits(CELL_NETLISTS / f"asap7sc7p5t_28_{NETLIST_SUFFIX[suffix]}.sp"))
            load_cell = f"INVx1_ASAP7_75t_{suffix}"
            folder = work / corner / cell
            folder.mkdir(parents=True, exist_ok=True)
            (folder / "cells.sp").write_text(
                flatten_cell(netlists[suffix], cell) + flatten_cell(netlists[suffix], load_cell))
            for edge in EDGES[CELLS[cell]]:
                jobs.append((cell, CELLS[cell], edge, corner, voltage, temperature, model_file, load_cell,
                             folder / edge))

    failures = []
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for result in pool.map(characterize, jobs):
            cell, _, edge, corner = result["job"][:4]
            label = f"{cell} {edge} {corner}"
            if "error" in result:
                failures.append(f"{label}: {result['error']}")
                print(f"{label}: {result['error']}")
                continue
            nominal = result["nominal"]
            fits = []
            states = []
            for side in ("early", "late"):
                state, fitted = judge_side(result["sides"][side])
                states.append(f"{side} {state}")
                if state == "mixed":
                    failures.append(f"{label}: on the {side} side some runs near the point leave the output "
                                    f"settled and some do not")
                    continue
                if state != "fitted":
                    continue
                decades = math.log10(max(d for d, _ in fitted) / min(d for d, _ in fitted)) if fitted else 0.0
                if len(fitted) < MIN_POINTS or decades < MIN_DECADES:
                    failures.append(f"{label}: {len(fitted)} points over {decades:.1f} decades to fit on the {side} side")
                    continue
                tau, intercept, residual = fit(fitted)
                # offsets within window * exp(-t / tau) of the metastable point on this side leave
                # the output settled at least t later than its nominal delay
                window = math.exp((intercept - nominal) / tau)
                print(f"{label} {side}: tau {tau * 1e12:.3f} ps, window {window:.3e} s, nominal {nominal * 1e12:.1f} ps, "
                      f"residual {residual * 1e12:.3f} ps, {len(fitted)} points over {decades:.1f} decades")
                if not tau > 0:
                    failures.append(f"{label} {side}: tau {tau:.3e} s is not positive")
                if not residual <= MAX_RESIDUAL_SHARE * tau:
                    failures.append(f"{label} {side}: fit residual {residual * 1e12:.3f} ps above "
                                    f"{MAX_RESIDUAL_SHARE:.0%} of tau")
                fits.append((tau, window, residual, fitted))
            if not fits:
                failures.append(f"{label}: no side of the metastable point was fitted ({', '.join(states)})")
                continue
            # both sides together, bounded by the longer tau: for t >= 0 each side's
            # window * exp(-t / tau) is at most its window * exp(-t / longest tau)
            tau = max(f[0] for f in fits)
            window = sum(f[1] for f in fits)
            residual = max(f[2] for f in fits)
            every = [point for f in fits for point in f[3]]
            print(f"{label}: tau {tau * 1e12:.3f} ps, window {window:.3e} s, nominal {nominal * 1e12:.1f} ps "
                  f"({', '.join(states)}), {result['runs']} runs")
            rows.append((cell, edge, corner, tau, window, nominal, residual, len(every),
                         min(d for d, _ in every), max(d for d, _ in every), result["metastable"],
                         CLOCK_SLEW, EVENT_SLEW[CELLS[cell]], "; ".join(states)))

    if failures:
        print("SYNC SPICE FAIL: " + "; ".join(failures))
        return 1
    with open(output, "w") as out:
        out.write("cell\tedge\tcorner\ttau_s\twindow_s\tnominal_s\tresidual_s\tpoints\t"
                  "nearest_s\tfarthest_s\tmetastable_offset_s\tclock_slew_s\tevent_slew_s\tsides\n")
        for row in rows:
            out.write("\t".join([*row[:3], *(f"{v:.6e}" for v in row[3:7]), str(row[7]),
                                 *(f"{v:.6e}" for v in row[8:13]), row[13]]) + "\n")
    print(f"SYNC SPICE PASS: {len(rows)} fits written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
