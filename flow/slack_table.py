#!/usr/bin/env python3
"""Slack of the nets that a metal-only change rerouted, before and after it.

Reads the files of flow/net_slack.tcl (STAGE_MODE_CORNER.txt, STAGE before
or after) and prints the worst setup and hold over those nets for each mode
and corner, then each net's slack in the functional mode (setup at the slow
corner, hold at the fast one).
"""

import glob
import math
import os
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def read(path):
    slacks = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) == 5:
            slacks[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
        else:
            slacks[fields[0]] = None
    return slacks


def worst(values):
    finite = [value for value in values if math.isfinite(value)]
    return min(finite) if finite else math.inf


def cell(value):
    return "%.1f" % value if math.isfinite(value) else "-"


def main():
    folder = sys.argv[1]
    tables = {}
    for path in glob.glob(os.path.join(folder, "*_*_*.txt")):
        stage, mode, corner = os.path.basename(path)[:-4].split("_")
        tables[stage, mode, corner] = read(path)
    missing = [(stage, mode, corner) for stage in ("before", "after") for mode in MODES for corner in CORNERS
               if (stage, mode, corner) not in tables]
    if missing:
        sys.exit("slack_table: missing %s" % ", ".join("_".join(key) for key in missing))

    print("worst slack over the rerouted nets (ps), before -> after")
    print("%-6s %-8s %18s %18s" % ("mode", "corner", "setup", "hold"))
    for mode in MODES:
        for corner in CORNERS:
            row = []
            for column in (1, 2):
                before = worst(entry[column] for entry in tables["before", mode, corner].values() if entry)
                after = worst(entry[column] for entry in tables["after", mode, corner].values() if entry)
                row.append("%8s -> %-7s" % (cell(before), cell(after)))
            print("%-6s %-8s %s %s" % (mode, corner, row[0], row[1]))

    print()
    print("each net, functional mode (ps): setup at slow, hold at fast, and its wire (um), before -> after")
    after_slow = tables["after", "func", "slow"]
    for net in sorted(after_slow):
        before_slow = tables["before", "func", "slow"].get(net)
        before_fast = tables["before", "func", "fast"].get(net)
        after_fast = tables["after", "func", "fast"].get(net)
        driver = after_slow[net][0] if after_slow[net] else "-"
        print("%-28s %-18s setup %6s -> %-6s hold %6s -> %-6s wire %6s -> %-6s" % (
            net, driver,
            cell(before_slow[1]) if before_slow else "new", cell(after_slow[net][1]) if after_slow[net] else "-",
            cell(before_fast[2]) if before_fast else "new", cell(after_fast[2]) if after_fast else "-",
            cell(before_slow[3]) if before_slow else "new", cell(after_slow[net][3]) if after_slow[net] else "-"))


if __name__ == "__main__":
    main()
