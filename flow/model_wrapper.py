#!/usr/bin/env python3
"""Write a module with the block's ports around one instance of its timing model."""

import argparse
import re
import sys
from pathlib import Path


def ports(netlist, top):
    text = Path(netlist).read_text()
    found = re.search(r"\bmodule\s+%s\b\s*\(.*?\);(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not found:
        raise ValueError("%s: no module %s" % (netlist, top))
    declared = []
    for direction, vector, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([\w\s,]+?);", found.group(1), re.M):
        for name in names.replace(",", " ").split():
            declared.append((direction, vector.strip(), name))
    if not declared:
        raise ValueError("%s: module %s has no ports" % (netlist, top))
    return declared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the block's netlist, for its ports")
    parser.add_argument("--top", default="smmu_write")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        declared = ports(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print("model wrapper: FAIL: %s" % error)
        return 1
    names = [name for _, _, name in declared]
    lines = ["// written by flow/model_wrapper.py from %s" % Path(args.netlist).name,
             "module %s_context (%s);" % (args.top, ", ".join(names))]
    for direction, vector, name in declared:
        lines.append("  %s %s%s;" % (direction, vector + " " if vector else "", name))
    connections = ",\n    ".join(".%s(%s)" % (name, name) for name in names)
    lines += ["  %s u_block (" % args.top, "    %s);" % connections, "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print("model wrapper: %d ports, written to %s" % (len(names), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
