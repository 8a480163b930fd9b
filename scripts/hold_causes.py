#!/usr/bin/env python3

import argparse
import collections
import csv
import sys

COLUMNS = ["buffer", "stage", "mode", "area_um2", "kind", "cause", "launch_unit", "capture_unit", "skew_ps",
           "buffer_delay_ps", "slack_without_buffers_ps"]


def read_rows(paths):
    rows = []
    for path in paths:
        with open(path, newline="") as table:
            reader = csv.DictReader(table, delimiter="\t")
            missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                raise ValueError(f"{path} lacks the columns {', '.join(missing)}")
            found = list(reader)
        if not found:
            raise ValueError(f"{path} holds no hold buffer")
        rows.extend(found)
    names = [row["buffer"] for row in rows]
    if len(set(names)) != len(names):
        raise ValueError("a hold buffer is listed in more than one mode")
    return rows


def print_table(title, keys, rows, key_of):
    count = collections.Counter()
    area = collections.Counter()
    for row in rows:
        key = key_of(row)
        count[key] += 1
        area[key] += float(row["area_um2"])
    widths = [max(len(keys[column]), *(len(key[column]) for key in count)) for column in range(len(keys))]
    print(title)
    print("  ".join(name.ljust(width) for name, width in zip(keys, widths)) + "  buffers  area_um2")
    for key in sorted(count, key=lambda key: (-count[key], key)):
        print("  ".join(part.ljust(width) for part, width in zip(key, widths)) + f"  {count[key]:7d}  {area[key]:8.2f}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of the final layout by stage, kind of path, cause and unit.")
    parser.add_argument("tables", nargs="+", help="tables of hold_causes.tcl, one for each mode")
    args = parser.parse_args()

    try:
        rows = read_rows(args.tables)
    except (OSError, ValueError) as error:
        print(f"HOLD CAUSES FAIL: {error}")
        return 1

    untimed = [row["buffer"] for row in rows if row["kind"] == "untimed"]
    print_table("by stage", ["stage", "mode"], rows, lambda row: (row["stage"], row["mode"]))
    print_table("by kind of path and cause", ["kind", "cause"], rows, lambda row: (row["kind"], row["cause"]))
    print_table("by cause", ["cause"], rows, lambda row: (row["cause"],))
    print_table("by launching and capturing unit", ["launch", "capture"], rows,
                lambda row: (row["launch_unit"], row["capture_unit"]))

    # mean skew and delays of each kind of path
    print("kind                  buffers  skew_ps  buffer_delay_ps  slack_without_buffers_ps")
    kinds = collections.defaultdict(list)
    for row in rows:
        if row["kind"] != "untimed":
            kinds[row["kind"]].append(row)
    for kind, members in sorted(kinds.items(), key=lambda item: -len(item[1])):
        mean = {column: sum(float(row[column]) for row in members) / len(members)
                for column in ("skew_ps", "buffer_delay_ps", "slack_without_buffers_ps")}
        print(f"{kind:20s}  {len(members):7d}  {mean['skew_ps']:7.1f}  {mean['buffer_delay_ps']:15.1f}  "
              f"{mean['slack_without_buffers_ps']:24.1f}")
    print()

    total_area = sum(float(row["area_um2"]) for row in rows)
    print(f"HOLD CAUSES {'FAIL' if untimed else 'DONE'}: {len(rows)} hold buffers, {total_area:.2f} um2"
          + (f", {len(untimed)} on no timed path" if untimed else ""))
    return 1 if untimed else 0


if __name__ == "__main__":
    sys.exit(main())
