#!/usr/bin/env python3
"""Fail if a netlist or GDS uses a cell outside the restricted ASAP7 library."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "genvar", "specify"}


def netlist_cells(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+([\w$]+)", text))
    used = Counter()
    for statement in text.split(";"):
        found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(",
                         statement, re.S)
        if not found or found.group(1) in KEYWORDS or found.group(1) in modules:
            continue
        used[found.group(1)] += 1
    return used


def gds_cells(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(path))
    return Counter(cell.name for cell in layout.each_cell())


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", help="Verilog netlists (.v) or layouts (.gds, .gds.gz)")
    parser.add_argument("--lib-dir", default="build/lib",
                        help="folder with removed_cells.txt and the restricted LEF files")
    arguments = parser.parse_args()

    lib_dir = Path(arguments.lib_dir)
    removed = set((lib_dir / "removed_cells.txt").read_text().split())
    allowed = lef_macros(sorted(lib_dir.glob("asap7_restricted_*.lef")))
    if not removed or not allowed:
        print("banned cells: no restricted library in %s" % lib_dir)
        return 1

    failed = False
    for design in arguments.designs:
        if not Path(design).is_file():
            failed = True
            print("%s: FAIL, no such file" % design)
            continue
        if re.search(r"\.gds(\.gz)?$|\.oas$", design):
            used = gds_cells(design)
        else:
            used = netlist_cells(design)
        banned = {cell: count for cell, count in used.items()
                  if cell in removed or (KIT_CELL.search(cell) and cell not in allowed)}
        if banned:
            failed = True
            print("%s: FAIL, %d banned cell types" % (design, len(banned)))
            for cell in sorted(banned):
                print("  %-32s %d" % (cell, banned[cell]))
        else:
            print("%s: pass, %d kit cell types, none banned"
                  % (design, sum(1 for cell in used if KIT_CELL.search(cell))))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
