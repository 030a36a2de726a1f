#!/usr/bin/env python3
"""Write a mode's constraints for one corner with the port budgets as plain numbers.

The committed constraints count each port budget from the clock arrival at a
reference register, the one nearest the mean arrival, found when they are
read. Here each delay counts from the clock port instead, with the reference
register's arrival at that corner added: the late one where the outside path
launches late or captures late (input -max, output -min), the early one
otherwise, as the timer takes them with the reference pin. The file then
reads in any timer without the sign-off helper.
"""

import argparse
import os
import re
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS, 0.63 V, 100 C", "typical": "TT, 0.70 V, 25 C", "fast": "FF, 0.77 V, 0 C"}
HELPER = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.*)$")
TREE_TEST = re.compile(r"^\s*if\s*\{\[info exists ::clock_tree_built\]")
ENV_TEST = re.compile(r"^\s*if\s*\{\[info exists ::env\((\w+)\)\]\}\s*\{\s*$")
ENV_SET = re.compile(r"^\s*set\s+(\w+)\s+\$::env\((\w+)\)\s*$")
SET_NUMBER = re.compile(r"^\s*set\s+(\w+)\s+(\d+)\s*$")
SHARE = re.compile(r"\[expr\s+\{\$(\w+)\s*([*/])\s*(\d+)(?:\s*/\s*(\d+))?\}\]")
VARIABLE = re.compile(r"\$(\w+)")


def resolve(line, numbers):
    """The line with integer shares of known numbers worked out and those numbers put in."""
    def share(match):
        name, operator, first, second = match.groups()
        if name not in numbers:
            raise ValueError("share of an unknown number: %s" % line.strip())
        value = numbers[name] * int(first) if operator == "*" else numbers[name] // int(first)
        return str(value // int(second) if second else value)
    line = SHARE.sub(share, line)
    return VARIABLE.sub(lambda match: str(numbers[match.group(1)]) if match.group(1) in numbers
                        else match.group(0), line)


def read_arrivals(path):
    """{clock: {mean, early, late, reference}} from the clock arrival session's file."""
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 9 or words[1::2] != ["mean", "early", "late", "reference"]:
            raise ValueError("%s: unread line '%s'" % (path, line))
        arrivals[words[0]] = {"mean": float(words[2]), "early": float(words[4]), "late": float(words[6]),
                              "reference": words[8]}
    return arrivals


def convert(text, arrivals, source_name, corner):
    """The SDC text with helper lines replaced; fails on any line it cannot place."""
    clocks = {}
    numbers = {}
    out = []
    lines = text.splitlines()
    index = 0
    done_reference = False
    while index < len(lines):
        line = lines[index]
        index += 1
        if HELPER.match(line):
            continue
        reference = REFERENCE.match(line)
        if reference:
            variable, clock = reference.groups()
            if clock not in arrivals:
                raise ValueError("no arrival of %s at the %s corner" % (clock, corner))
            clocks[variable] = clock
            if not done_reference:
                done_reference = True
                out.append("# Here every delay counts from the clock port: the clock arrival at the")
                out.append("# register nearest the mean is added to an input's outside delay and taken")
                out.append("# from an output's, late for input -max and output -min, early otherwise.")
                out.append("# Arrivals in ps, with the derates:")
                for name in sorted(arrivals):
                    arrival = arrivals[name]
                    out.append("#   %s mean %.1f, early %.1f, late %.1f at %s" % (
                        name, arrival["mean"], arrival["early"], arrival["late"], arrival["reference"]))
            continue
        if line.lstrip().startswith("#") and "clock_tree_built" in line:
            continue
        environment = ENV_TEST.match(line)
        if environment:
            body = lines[index].strip() if index < len(lines) else ""
            setting = ENV_SET.match(body)
            if not setting or setting.group(2) != environment.group(1) or lines[index + 1].strip() != "}":
                raise ValueError("unread setting from the environment: %s" % line.strip())
            index += 2
            if environment.group(1) in os.environ:
                numbers[setting.group(1)] = int(os.environ[environment.group(1)])
                out.append("set %s %d" % (setting.group(1), numbers[setting.group(1)]))
            continue
        line = resolve(line, numbers)
        number = SET_NUMBER.match(line)
        if number:
            numbers[number.group(1)] = int(number.group(2))
        if TREE_TEST.match(line):
            while index < len(lines) and lines[index].strip() != "}":
                index += 1
            index += 1
            out.append("# The clock trees are built.")
            out.append("set_propagated_clock [all_clocks]")
            continue
        delay = DELAY.match(line)
        if delay:
            indent, direction, variable, side, value, targets = delay.groups()
            if variable not in clocks:
                raise ValueError("delay against an unknown reference: %s" % line.strip())
            clock = clocks[variable]
            late = (direction == "input") == (side == "max")
            arrival = arrivals[clock]["late" if late else "early"]
            shifted = float(value) + arrival if direction == "input" else float(value) - arrival
            out.append("%sset_%s_delay -clock %s -%s %.1f %s" % (indent, direction, clock, side, shifted, targets))
            continue
        if "at_mean_arrival" in line or "mean_clock_arrival" in line or "/opt/signoff" in line \
                or "clock_tree_built" in line:
            raise ValueError("line left with the sign-off helper: %s" % line.strip())
        out.append(line)

    title = out[0] if out and out[0].startswith("#") else ""
    header = [
        title + ", %s corner (%s)" % (corner, CORNER_NAMES[corner]) if title else "# %s corner" % corner,
        "# Written by flow/handoff_sdc.py from %s and the routed block's clock" % source_name,
        "# arrivals at this corner. Do not edit.",
    ]
    body = out[1:] if title else out
    return "\n".join(header + body) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="committed constraints of one mode")
    parser.add_argument("--arrivals", required=True, help="mean clock arrivals of the mode at the corner, in ps")
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_NAMES))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = convert(Path(args.sdc).read_text(), read_arrivals(args.arrivals), args.sdc, args.corner)
    except (OSError, ValueError) as error:
        print("handoff sdc: FAIL: %s" % error)
        return 1
    Path(args.out).write_text(text)
    print("handoff sdc: %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
