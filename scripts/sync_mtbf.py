#!/usr/bin/env python3
import argparse
import csv
import math
import sys

SECONDS_PER_YEAR = 365.25 * 24 * 3600
LOG10_E = math.log10(math.e)

# the data synchronizers of the APB crossing and the two reset synchronizers, whose event is the
# release of the asynchronous reset
SYNCHRONIZERS = ["request_sync", "acknowledge_sync", "core_reset_sync", "core_reset", "apb_reset"]
EVENT_EDGES = {"D": ["rise", "fall"], "RESETN": ["release"]}
STA_COLUMNS = ["synchronizer", "clock", "period_ps", "stage1_cell", "event_pin", "slack_ps", "clock_slew_ps",
               "event_slew_ps"]
SPICE_COLUMNS = ["cell", "edge", "corner", "tau_s", "window_s", "clock_slew_s", "event_slew_s"]


def data_rates(apb_frequency, reset_rate):
    # transitions per second at each first stage, as upper bounds
    # every toggle of request or acknowledge waits for the other side's answer through a two-flop
    # synchronizer, so each toggles at most once in three apb_pclk cycles. Half the apb_pclk rate
    # also covers the request falls that an APB reset forces.
    return {
        "request_sync": (apb_frequency / 2, "apb_pclk / 2"),
        "acknowledge_sync": (apb_frequency / 2, "apb_pclk / 2"),
        # the core-in-reset flag rises and falls once with each core reset
        "core_reset_sync": (2 * reset_rate, "2 x resets"),
        # each reset is released once
        "core_reset": (reset_rate, "resets"),
        "apb_reset": (reset_rate, "resets"),
    }


def read_table(path, columns, label):
    try:
        with open(path, newline="") as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        raise ValueError(f"no {label} ({error.strerror}: {path})")
    if not rows:
        raise ValueError(f"the {label} {path} has no rows")
    missing = [c for c in columns if c not in rows[0]]
    if missing:
        raise ValueError(f"the {label} {path} has no column {', '.join(missing)}")
    return rows


def number(row, column, label):
    try:
        value = float(row[column])
    except (TypeError, ValueError):
        raise ValueError(f"{label}: {column} '{row[column]}' is not a number")
    if not math.isfinite(value):
        raise ValueError(f"{label}: {column} is {value}")
    return value


def power_of_ten(exponent):
    whole = math.floor(exponent)
    return f"{10 ** (exponent - whole):.1f}e{whole:+d}"


def log10_sum_of_inverses(logs):
    # log10 of 1 / sum(1 / 10^x), without overflow
    lowest = min(logs)
    return lowest - math.log10(sum(10 ** (lowest - x) for x in logs))


def main():
    parser = argparse.ArgumentParser(description="failure rate of the synchronizers of one layout")
    parser.add_argument("--spice", required=True, help="metastability fits (tsv)")
    parser.add_argument("--sta", required=True, help="synchronizer timing of the layout (tsv)")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--copies", type=int, default=8, help="copies of the block that the GPU top places")
    parser.add_argument("--reset-rate", type=float, default=1e3, help="bound on resets per second of each domain")
    parser.add_argument("--target-years", type=float, default=1000.0)
    arguments = parser.parse_args()

    try:
        fits = {}
        for row in read_table(arguments.spice, SPICE_COLUMNS, "metastability fits"):
            label = f"{row['cell']} {row['edge']} {row['corner']}"
            tau = number(row, "tau_s", label)
            window = number(row, "window_s", label)
            if tau <= 0 or window <= 0:
                raise ValueError(f"{label}: tau {tau:.3e} s and window {window:.3e} s must be positive")
            slews = (number(row, "clock_slew_s", label), number(row, "event_slew_s", label))
            fits[(row["cell"], row["edge"], row["corner"])] = (tau, window, slews)

        timing = {}
        for row in read_table(arguments.sta, STA_COLUMNS, "synchronizer timing"):
            if row["synchronizer"] in timing:
                raise ValueError(f"{row['synchronizer']} appears twice in {arguments.sta}")
            timing[row["synchronizer"]] = row
        missing = [name for name in SYNCHRONIZERS if name not in timing]
        if missing:
            raise ValueError(f"no timing of {', '.join(missing)} in {arguments.sta}")
        apb_periods = {number(row, "period_ps", name) for name, row in timing.items() if row["clock"] == "apb_pclk"}
        if len(apb_periods) != 1:
            raise ValueError(f"the synchronizer timing gives {len(apb_periods)} apb_pclk periods")
        apb_frequency = 1e12 / apb_periods.pop()
    except ValueError as error:
        print(f"SYNC MTBF FAIL: {error}")
        return 1

    rates = data_rates(apb_frequency, arguments.reset_rate)
    print(f"timing {arguments.sta}, metastability {arguments.spice} at {arguments.corner}")
    print(f"resets bounded to {arguments.reset_rate:g} per second in each domain, apb_pclk {apb_frequency / 1e6:g} MHz")
    layout = "{:<17}{:<9}{:<25}{:<15}{:>8}{:>10}{:>9}{:>10}{:>22}{:>12}"
    print(layout.format("synchronizer", "clock", "stage 1", "event", "tau ps", "T_W s", "t_r ps", "f_clk MHz",
                        "f_data per s", "MTBF years"))
    failures = []
    logs = []
    for name in SYNCHRONIZERS:
        row = timing[name]
        try:
            period = number(row, "period_ps", name) * 1e-12
            resolution = number(row, "slack_ps", name) * 1e-12
        except ValueError as error:
            failures.append(str(error))
            continue
        cell = row["stage1_cell"]
        edges = EVENT_EDGES.get(row["event_pin"])
        if edges is None:
            failures.append(f"{name}: no event is known at pin {row['event_pin']}")
            continue
        rate, rate_label = rates[name]
        clock_frequency = 1 / period
        missing = [edge for edge in edges if (cell, edge, arguments.corner) not in fits]
        if missing:
            failures.append(f"{name}: {cell} has no fit for {' or '.join(missing)} at {arguments.corner}")
            continue
        try:
            layout_slews = (number(row, "clock_slew_ps", name) * 1e-12, number(row, "event_slew_ps", name) * 1e-12)
        except ValueError as error:
            failures.append(str(error))
            continue
        worst = None
        for edge in edges:
            tau, window, slews = fits[(cell, edge, arguments.corner)]
            # the fit holds for edges up to the slews it was made with
            for pin, slew, fitted in zip(("CLK", row["event_pin"]), layout_slews, slews):
                if slew > fitted:
                    failures.append(f"{name}: slew {slew * 1e12:.1f} ps at {pin} above the {fitted * 1e12:.1f} ps "
                                    f"of the {cell} {edge} fit")
            # MTBF = exp(t_r / tau) / (window * f_clk * f_data)
            log_years = (resolution / tau * LOG10_E - math.log10(window * clock_frequency * rate)
                         - math.log10(SECONDS_PER_YEAR))
            if worst is None or log_years < worst[0]:
                worst = (log_years, edge, tau, window)
        log_years, edge, tau, window = worst
        logs.append(log_years)
        print(layout.format(name, row["clock"], cell, f"{row['event_pin']} {edge}", f"{tau * 1e12:.2f}",
                            f"{window:.2e}", f"{resolution * 1e12:.1f}", f"{clock_frequency / 1e6:.1f}",
                            f"{rate:.3g} ({rate_label})", power_of_ten(log_years)))
        if resolution <= 0:
            failures.append(f"{name}: no time to resolve (slack {resolution * 1e12:.1f} ps)")

    if failures:
        print("SYNC MTBF FAIL: " + "; ".join(failures))
        return 1
    block = log10_sum_of_inverses(logs)
    copies = block - math.log10(arguments.copies)
    print(f"one block: MTBF {power_of_ten(block)} years")
    print(f"{arguments.copies} copies: MTBF {power_of_ten(copies)} years")
    target = math.log10(arguments.target_years)
    if copies < target:
        print(f"SYNC MTBF FAIL: {len(logs)} synchronizers, {arguments.copies} copies "
              f"{power_of_ten(copies)} years at {arguments.corner}, "
              f"below {arguments.target_years:g} years")
        return 1
    print(f"SYNC MTBF PASS: {len(logs)} synchronizers, {arguments.copies} copies "
          f"{power_of_ten(copies)} years at {arguments.corner}, at least {arguments.target_years:g} years")
    return 0


if __name__ == "__main__":
    sys.exit(main())
