#!/usr/bin/env python3
"""Compare the port slacks of two timing sessions of the block, port by port.

Two comparisons use it. A timing model against flat timing of the routed
block, with the package's constraints in both: a model whose arcs leave flat
timing by more than 10 ps on any port fails, because the known faults of
timing models (another corner's clock-to-output, the clock port's driver
counted in, a derate missing or taken twice) each move arcs by 12 ps or more.
The package's constraints against the committed ones, on the routed block:
they must give the same input slacks, and no output slack above the
committed one, within 0.5 ps.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = [("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")]
KIND_NAMES = {("input", "setup"): "input to register, setup", ("input", "hold"): "input to register, hold",
              ("output", "setup"): "register to output, setup", ("output", "hold"): "register to output, hold"}
ROUNDING = 0.5


def read_slacks(path):
    """{(port, direction, check): (slack, far end, through an SRAM)}."""
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 6 or words[1] not in ("input", "output") or words[2] not in ("setup", "hold"):
            raise ValueError("%s line %d: unread '%s'" % (path, number, line))
        slacks[(words[0], words[1], words[2])] = (float(words[3]), words[4], words[5] == "1")
    if not slacks:
        raise ValueError("%s: no slack" % path)
    return slacks


def interface(port):
    found = re.match(r"([a-z]+)_", port)
    return found.group(1) if found else port


def compare(reference, other):
    """Rows (kind, port, reference slack, other slack, difference) and any ports that only one side times."""
    missing = sorted(set(reference) ^ set(other))
    rows = []
    for key in sorted(set(reference) & set(other)):
        port, direction, check = key
        rows.append(((direction, check), port, reference[key][0], other[key][0], other[key][0] - reference[key][0]))
    return rows, missing


def faults(rows, mode, tolerance):
    found = []
    for kind, port, first, second, difference in rows:
        if mode == "model" and abs(difference) > tolerance:
            found.append("%s %s: model %+.1f ps from flat" % (port, kind[1], difference))
        elif mode == "constraints":
            if kind[0] == "input" and abs(difference) > ROUNDING:
                found.append("%s %s: %+.1f ps from the committed constraints" % (port, kind[1], difference))
            elif kind[0] == "output" and difference > ROUNDING:
                found.append("%s %s: %.1f ps above the committed constraints" % (port, kind[1], difference))
    return found


def summary(rows, corner, columns):
    """Lines of a table: each kind's spread, then the worst port of each interface and kind."""
    lines = ["%s corner, slacks in ps; difference is %s minus %s" % (corner, columns[1], columns[0]), "",
             "%-28s %6s %12s %12s" % ("kind", "ports", "least diff", "most diff")]
    by_kind = defaultdict(list)
    for row in rows:
        by_kind[row[0]].append(row)
    for kind in KINDS:
        if by_kind[kind]:
            differences = [row[4] for row in by_kind[kind]]
            lines.append("%-28s %6d %+12.1f %+12.1f" % (KIND_NAMES[kind], len(differences), min(differences),
                                                          max(differences)))
    lines += ["", "%-28s %-22s %10s %10s %8s" % ("worst port by interface", "port", columns[0], columns[1], "diff")]
    for kind in KINDS:
        worst = {}
        for row in by_kind[kind]:
            group = interface(row[1])
            if group not in worst or row[2] < worst[group][2]:
                worst[group] = row
        for group in sorted(worst):
            row = worst[group]
            lines.append("%-28s %-22s %10.1f %10.1f %+8.1f" % (KIND_NAMES[kind], row[1], row[2], row[3], row[4]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", choices=["model", "constraints"], required=True)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "REFERENCE", "OTHER"), required=True,
                        help="a corner's name, then the slack files of the reference and the other session")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps a model may leave flat timing by")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    columns = ("flat", "model") if args.mode == "model" else ("committed", "package")

    report = []
    failed = []
    for corner, reference_path, other_path in args.corner:
        try:
            reference = read_slacks(reference_path)
            other = read_slacks(other_path)
        except (OSError, ValueError) as error:
            failed.append(str(error))
            continue
        rows, missing = compare(reference, other)
        if missing:
            failed.append("%s: %d port checks timed on one side only, among them %s" % (
                corner, len(missing), " ".join(missing[0])))
        failed += ["%s: %s" % (corner, fault) for fault in faults(rows, args.mode, args.tolerance)]
        sram = sorted({key[0] for key, value in reference.items() if value[2]})
        report += summary(rows, corner, columns)
        report += ["", "ports whose worst path passes an SRAM: %s" % (" ".join(sram) if sram else "none"), ""]
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    for fault in failed[:20]:
        print("slack compare: FAIL: %s" % fault)
    if failed:
        print("slack compare: FAIL: %d faults" % len(failed))
        return 1
    print("slack compare: %s against %s within bounds, written to %s" % (columns[1], columns[0], args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
