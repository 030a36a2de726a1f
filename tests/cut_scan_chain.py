#!/usr/bin/env python3
"""Copy a stitched netlist with the scan input of one register tied low, which cuts its chain."""

import re
import sys
from pathlib import Path


def cut(text, instance):
    pattern = re.compile(r"((?<![\w$\\])%s\s*\([^;]*?)\.SI\s*\([^()]*\)" % re.escape(instance), re.S)
    edited, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
    if count != 1:
        raise ValueError("no scan input of %s" % instance)
    return edited


def main():
    if len(sys.argv) != 4:
        print("usage: %s NETLIST COPY INSTANCE" % sys.argv[0])
        return 2
    source, copy, instance = sys.argv[1:]
    Path(copy).write_text(cut(Path(source).read_text(), instance))
    print("%s: scan input of %s tied low" % (copy, instance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
