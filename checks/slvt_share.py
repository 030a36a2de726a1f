#!/usr/bin/env python3
"""Share of SLVT cells among the standard-cell instances of a netlist or DEF.

Every instance of a kit cell counts, ties and clock buffers included. Macros
are left out, and so are taps, fillers and decaps, which carry no logic and
would only dilute the figure.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PERCENT = 28.0
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "genvar", "specify"}


def def_masters(path):
    """Masters of every component; the count must match the section's header."""
    masters = Counter()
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
                masters[words[2]] += 1
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError("COMPONENTS declares %d, %d read" % (declared, sum(masters.values())))
    return masters


def netlist_masters(path):
    """Masters of every instance, with submodules expanded from the top."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, re.S):
        used = Counter()
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(",
                             statement, re.S)
            if found and found.group(1) not in KEYWORDS:
                used[found.group(1)] += 1
        modules[name] = used
    if not modules:
        raise ValueError("no module")
    instantiated = {master for used in modules.values() for master in used}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise ValueError("%d top modules: %s" % (len(tops), " ".join(tops)))

    def expand(name, depth):
        if depth > 64:
            raise ValueError("module %s instantiates itself" % name)
        flat = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in expand(master, depth + 1).items():
                    flat[leaf] += count * leaf_count
            else:
                flat[master] += count
        return flat

    return expand(tops[0], 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent")
    arguments = parser.parse_args()

    try:
        if arguments.design.endswith(".def"):
            masters = def_masters(arguments.design)
        else:
            masters = netlist_masters(arguments.design)
    except (OSError, ValueError) as error:
        print("slvt share: FAIL, %s: %s" % (arguments.design, error))
        return 1

    counts = Counter()
    for master, count in masters.items():
        found = KIT_CELL.search(master)
        if found and not PHYSICAL_ONLY.match(master):
            counts[found.group(1)] += count
    total = sum(counts.values())
    if total == 0:
        print("slvt share: FAIL, no standard cells in %s" % arguments.design)
        return 1

    share = 100.0 * counts["SL"] / total
    print("slvt share: %.1f%% (%d SLVT, %d LVT, %d RVT of %d standard cells; taps, fillers, decaps and macros "
          "not counted)" % (share, counts["SL"], counts["L"], counts["R"], total))
    if share > arguments.limit:
        print("slvt share: FAIL, above %g%%" % arguments.limit)
        return 1
    print("slvt share: pass, at most %g%%" % arguments.limit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
