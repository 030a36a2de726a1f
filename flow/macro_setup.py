#!/usr/bin/env python3
"""Worst setup slack at the SRAM macros' inputs in a sign-off timing run, by mode and corner."""

import argparse
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def macro_endpoints(table):
    """Setup slack lines whose endpoint is a pin of an SRAM macro."""
    macros = set()
    ends = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "cell" and fields[1].startswith(("fakeram", "fakeregfile")):
            macros.update(fields[3:])
        elif fields[0] == "slack" and fields[1:3] == ["max", "setup"]:
            try:
                ends.append((float(fields[4]), fields[5]))
            except (IndexError, ValueError):
                sys.exit("macro setup: unread slack line in %s: %s" % (table, line))
    if not macros:
        sys.exit("macro setup: no SRAM macro is listed in %s" % table)
    found = [(slack, end) for slack, end in ends if end.rsplit("/", 1)[0] in macros]
    if not found:
        sys.exit("macro setup: no setup check at an SRAM input in %s" % table)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="the run's timing folder (timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--modes", nargs="+", default=["func"])
    args = parser.parse_args()

    rows = []
    for mode in args.modes:
        for corner in CORNERS:
            table = args.timing / mode / corner / "sta.tsv"
            if not table.is_file():
                sys.exit("macro setup: %s is missing" % table)
            found = macro_endpoints(table)
            slack, end = min(found)
            rows.append((mode, corner, "%+.1f" % (slack * 1000), str(len(found)), end))

    heads = ("Mode", "Corner", "Worst (ps)", "Inputs", "Endpoint")
    widths = [max(len(row[i]) for row in rows + [heads]) for i in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
