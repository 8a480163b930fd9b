#!/usr/bin/env python3
"""Write the ECO's removed gates and new flops into the frozen exceptions of a sign-off configuration."""

import argparse
import re
import sys


def quoted(names, width=100):
    lines = []
    line = " "
    for name in names:
        item = ' "%s",' % name
        if len(line) + len(item) > width:
            lines.append(line)
            line = " "
        line += item
    if line.strip():
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("removed")
    parser.add_argument("cones")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs, write nothing")
    args = parser.parse_args()

    removed = [line.split()[0] for line in open(args.removed) if line.strip()]
    new = [line.split()[2].replace("\\[", "[").replace("\\]", "]") for line in open(args.cones)
           if line.startswith("register ")]
    if not removed or not new:
        sys.exit("FROZEN EXCEPT FAIL: no removed cell or no new flop in %s and %s" % (args.removed, args.cones))

    groups = [
        ("old next-state gates of the tag valid bits and the empty-tag flag",
         [name for name in removed if name.startswith("u_cache.")]),
        ("old next-state gates of the counters, their gate enables and the snapshot error flag",
         [name for name in removed if not name.startswith("u_cache.")]),
        ("new flop", new),
    ]
    body = ["except = ["]
    for comment, names in groups:
        if names:
            body.append("  # " + comment)
            body.extend(quoted(sorted(names)))
    body.append("]")
    text = "\n".join(body) + "\n"

    config = open(args.config).read()
    pattern = re.compile(r"^except = \[\n.*?^\]\n", re.M | re.S)
    if len(pattern.findall(config)) != 1:
        sys.exit("FROZEN EXCEPT FAIL: %s has no single except list" % args.config)
    updated = pattern.sub(lambda match: text, config)
    if args.check:
        if updated != config:
            sys.exit("FROZEN EXCEPT FAIL: %s does not list the cells of this ECO" % args.config)
        print("FROZEN EXCEPT PASS: %d removed cells and %d new flops listed" % (len(removed), len(new)))
        return
    open(args.config, "w").write(updated)
    print("wrote %d removed cells and %d new flops into %s" % (len(removed), len(new), args.config))


if __name__ == "__main__":
    main()
