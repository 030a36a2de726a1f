#!/usr/bin/env python3
"""Failing setup endpoints of a sign-off timing run, by corner and by class of path.

Reads the endpoint slacks that the sign-off command writes for each mode and
corner (timing/MODE/CORNER/sta.tsv: one line for each endpoint, with its worst
path's startpoint) and prints RST tables: the worst and total slack and the
count of failing endpoints at each corner, then every endpoint at one corner
by class, with the classes that the plan budgets listed even where none fails.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PORT_GROUPS = (
    ("egr_", "egress port"),
    ("rdm_", "read master port"),
    ("inv_", "invalidation port"),
    ("ing_", "ingress port"),
    ("ring_", "ring port"),
    ("rst_ring_n", "ring port"),
    ("rst_core_n", "core reset"),
    ("scan_", "scan and test controls"),
    ("test_mode", "scan and test controls"),
)

MACROS = (
    ("u_data_buffer.g_macro[", "data buffer macro (DB0 to DB4)"),
    ("u_translate.u_context.u_array.", "context macro (CTX)"),
    ("u_translate.u_tlb.u_array.", "TLB macro"),
    ("u_translate.u_walker.u_array.", "walk cache macro (WC)"),
    ("u_sync.u_issue_count.", "issue count macro (CNT0)"),
    ("u_sync.u_complete_count.", "completion count macro (CNT1)"),
)

UNITS = (
    ("u_data_buffer.", "buffer read and SEC-DED"),
    ("u_translate.u_tlb.", "TLB hit"),
    ("u_translate.u_walker.", "walker"),
    ("u_translate.u_context.", "context lookup"),
    ("u_translate.", "translation pipeline"),
    ("u_sync.", "counter and sync compares"),
    ("u_egress.", "egress"),
    ("u_ingress.", "ingress"),
    ("u_registers.", "registers"),
    ("u_ring.", "ring node"),
)


NAMED = ["%s %s" % (group, side) for group in ("egress port", "read master port", "invalidation port",
                                              "ingress port", "ring port") for side in ("in", "out")] + [
    "scan and reset: core reset in", "scan and reset: scan and test controls in",
    "scan and reset: scan and test controls out", "buffer read and SEC-DED", "TLB hit", "macro gate enable",
    "counter and sync compares", "walker"]


def port_group(name):
    for prefix, group in PORT_GROUPS:
        if name.startswith(prefix):
            return group
    return None


def macro_of(name):
    for prefix, macro in MACROS:
        if name.startswith(prefix):
            return macro
    return None


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "other"


def classify(end, start):
    """The class of a path from its endpoint pin and startpoint pin."""
    end_is_port = "/" not in end
    start_is_port = "/" not in start
    if start_is_port:
        group = port_group(start)
        if group is None:
            raise ValueError("startpoint port of no group: %s" % start)
        if group in ("core reset", "scan and test controls"):
            return "scan and reset: %s in" % group
        return "%s in" % group
    if end_is_port:
        group = port_group(end)
        if group is None:
            raise ValueError("endpoint port of no group: %s" % end)
        if group in ("core reset", "scan and test controls"):
            return "scan and reset: %s out" % group
        return "%s out" % group
    if end.endswith("/ENA"):
        macro = macro_of(end)
        if macro:
            return "macro gate enable"
        return "register gate enable: %s" % unit_of(end)
    end_macro = macro_of(end) if "u_macro/" in end else None
    start_macro = macro_of(start) if "u_macro/" in start else None
    if start_macro:
        return "read of the %s: %s" % (start_macro, unit_of(end))
    if end_macro:
        return "input of the %s" % end_macro
    start_unit = unit_of(start)
    end_unit = unit_of(end)
    for unit in ("buffer read and SEC-DED", "TLB hit", "counter and sync compares", "walker"):
        if unit in (start_unit, end_unit):
            return unit
    if start_unit == end_unit:
        return start_unit
    return "%s to %s" % (start_unit, end_unit)


def read_slacks(path, side):
    """[(slack_ps, endpoint, startpoint)] of one sta.tsv, max or min."""
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7:
            raise ValueError("%s:%d: unread slack line" % (path, number))
        rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        raise ValueError("%s: no %s slacks" % (path, side))
    return rows


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="the sign-off run's timing folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--classes-at", default="SS", help="corner whose failing endpoints are classed")
    args = parser.parse_args()

    try:
        corner_rows = []
        failing_at = None
        for corner in args.corners:
            slacks = read_slacks(args.timing / args.mode / corner / "sta.tsv", "max")
            failing = [row for row in slacks if row[0] < 0.0]
            worst = min(row[0] for row in slacks)
            total = sum(row[0] for row in failing)
            holds = read_slacks(args.timing / args.mode / corner / "sta.tsv", "min")
            corner_rows.append((corner, "%+.1f" % worst, "%.1f" % total, len(failing), len(slacks),
                                "%+.1f" % min(row[0] for row in holds)))
            if corner == args.classes_at:
                failing_at = slacks
        if failing_at is None:
            raise ValueError("corner %s was not read" % args.classes_at)

        classes = defaultdict(list)
        for slack, end, start in failing_at:
            classes[classify(end, start)].append((slack, end, start))
    except (OSError, ValueError) as error:
        print("slack classes: FAIL: %s" % error)
        return 1

    print(table(("Corner", "Setup WNS (ps)", "TNS (ps)", "Failing", "Endpoints", "Hold WNS (ps)"), corner_rows))
    print()
    class_rows = []
    names = sorted(classes, key=lambda name: min(classes[name])[0]) + [name for name in NAMED if name not in classes]
    rest = []
    for name in names:
        rows = classes.get(name, [])
        failing = [row for row in rows if row[0] < 0.0]
        if not failing and name not in NAMED:
            rest.extend(rows)
            continue
        worst = min(rows) if rows else None
        class_rows.append((name, len(failing), len(rows), "%+.1f" % worst[0] if worst else "none",
                           "%.1f" % sum(row[0] for row in failing), worst[1] if worst else ""))
    if rest:
        worst = min(rest)
        class_rows.append(("every other class", 0, len(rest), "%+.1f" % worst[0], "0.0", worst[1]))
    print(table(("Class, %s" % args.classes_at, "Failing", "Endpoints", "WNS (ps)", "TNS (ps)", "Worst endpoint"),
                class_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
