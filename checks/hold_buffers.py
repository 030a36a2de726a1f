#!/usr/bin/env python3
"""Count the hold buffers of a routed DEF against the project's ceiling."""

import argparse
import re
import sys

HOLD_BUFFER = re.compile(r"^hold\d+$")


def hold_buffers(path):
    """Hold repair's buffers; the component count must match the section's header."""
    count = 0
    components = 0
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise ValueError("unread component line: %s" % line.strip())
                components += 1
                if HOLD_BUFFER.match(words[1]) and words[2].startswith("BUF"):
                    count += 1
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if components != declared:
        raise ValueError("COMPONENTS declares %d, %d read" % (declared, components))
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="routed DEF")
    parser.add_argument("--max", type=int, required=True, help="most hold buffers allowed")
    args = parser.parse_args()
    try:
        count = hold_buffers(args.design)
    except (OSError, ValueError) as error:
        print("hold buffers: FAIL, %s: %s" % (args.design, error))
        return 1
    verdict = "pass" if count <= args.max else "FAIL"
    print("hold buffers: %s, %d in %s (at most %d)" % (verdict, count, args.design, args.max))
    return 0 if count <= args.max else 1


if __name__ == "__main__":
    sys.exit(main())
