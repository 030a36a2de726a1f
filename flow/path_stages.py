#!/usr/bin/env python3
"""One line for each path of a full timing report: slack, clock latencies, cells and logic depth."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(?:(\d+)\s+[-0-9.]+\s+)?[-0-9.]+\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)$")


def read_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"([-0-9.]+)\s+slack \((?:VIOLATED|MET)\)", block)
        if not slack:
            raise ValueError("path from %s to %s has no slack line" % (start, end))
        latencies = [float(value) for value in re.findall(r"([-0-9.]+)\s+[-0-9.]+\s+clock network delay", block)]
        cells = []
        for line in block.splitlines():
            match = CELL.match(line)
            if match:
                fanout, delay, _time, instance, pin, master = match.groups()
                cells.append((instance, master, float(delay), int(fanout) if fanout else 0))
        paths.append({"start": start, "end": end, "slack": float(slack.group(1)), "latencies": latencies,
                      "cells": cells})
    if not paths:
        raise ValueError("no path in the report")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()
    try:
        paths = read_paths(args.report.read_text())
    except (OSError, ValueError) as error:
        print("path stages: FAIL: %s" % error)
        return 1
    paths.sort(key=lambda path: path["slack"])
    print("slack  launch capture cells logic(ps) fanout>=16  start -> end")
    for path in paths[:args.count]:
        launch, capture = (path["latencies"] + [0.0, 0.0])[:2]
        # the first cell is the launching register, the last the endpoint
        logic = path["cells"][1:-1]
        wide = sum(1 for cell in logic if cell[3] >= 16)
        print("%6.1f %6.1f %7.1f %5d %9.1f %10d  %s -> %s" % (
            path["slack"], launch, capture, len(logic), sum(cell[2] for cell in logic), wide,
            path["start"], path["end"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
