#!/usr/bin/env python3
import sys
from collections import defaultdict

# classes by the units of start and end point, first match wins
CLASSES = [
    ("filter lane stages", lambda start, end: "g_lane" in start and "g_lane" in end),
    ("lanes to result port", lambda start, end: "g_lane" in start and "u_result_port" in end),
    ("merge to tile address", lambda start, end: "u_merge" in start and "u_tile_addr" in end),
    ("tile address to tag array", lambda start, end: "u_tile_addr" in start and "u_tag_array" in end),
    ("tag array to lane scheduler", lambda start, end: "u_tag_array" in start and "u_lane_scheduler" in end),
    ("entry control and lane scheduler",
     lambda start, end: any(unit in start or unit in end for unit in ("u_entry_control", "u_lane_scheduler"))),
    ("address generation", lambda start, end: "u_front" in start or "u_front" in end),
    ("register file", lambda start, end: "u_trf" in start or "u_trf" in end),
    ("SRAMs", lambda start, end: "u_macro" in start or "u_macro" in end),
    ("L2 queue and APB registers", lambda start, end: any(unit in start for unit in ("u_l2_queue", "u_apb"))),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_classes.py PATHS.tsv")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"PATH CLASSES FAIL: {error}")
        return 1
    rows = [line.split("\t") for line in lines if line and not line.startswith("#")]
    if not rows or rows[0][:1] != ["slack_ps"]:
        print(f"PATH CLASSES FAIL: {sys.argv[1]} has no header")
        return 1
    classes = defaultdict(list)
    for row in rows[1:]:
        if len(row) != 8:
            print(f"PATH CLASSES FAIL: unreadable line: {chr(9).join(row)}")
            return 1
        slack, start, end = float(row[0]), row[5], row[6]
        name = next((name for name, test in CLASSES if test(start, end)), "other")
        classes[name].append((slack, start, end))
    print(f"{'class':34s} {'endpoints':>9s} {'wns_ps':>8s} {'tns_ps':>10s}  worst path")
    for name, paths in sorted(classes.items(), key=lambda item: min(item[1])[0]):
        worst = min(paths)
        print(f"{name:34s} {len(paths):9d} {worst[0]:8.1f} {sum(path[0] for path in paths):10.1f}  "
              f"{worst[1]} -> {worst[2]}")
    print(f"PATH CLASSES: {len(rows) - 1} endpoints in {len(classes)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
