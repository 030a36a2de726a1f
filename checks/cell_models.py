#!/usr/bin/env python3
"""Write simulation models of the ASAP7 cells in all three Vt from the kit's RVT Verilog."""

import argparse
import re
import sys
from pathlib import Path

VT_SUFFIXES = ("R", "L", "SL")


def split_units(text):
    bodies = re.findall(r"\bmodule\s+\w+.*?\bendmodule\b", text, re.S)
    units = [(re.match(r"module\s+(\w+)", body).group(1), body) for body in bodies]
    primitives = re.findall(r"\bprimitive\s+\w+.*?\bendprimitive\b", text, re.S)
    return units, primitives


# Registers and latches get a small output delay. Without it, a register
# whose clock passes more buffers than its neighbour's would see the
# neighbour's new output in the same time step, and a shift would skip a bit.
def with_delay(body, delay):
    if delay <= 0 or not re.search(r"\baltos_(dff|latch)\b", body) or "GCLK" in body:
        return body
    return re.sub(r"\bbuf\s*\(\s*(Q|QN)\s*,", r"buf #%g (\1," % delay, body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-verilog", required=True, help="the kit's folder of RVT cell models")
    parser.add_argument("--skip-defined-in", nargs="*", default=[],
                        help="model files whose modules are not written again")
    parser.add_argument("--flop-delay", type=float, default=0.01,
                        help="ns from a register's clock to its output")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # empty.v holds the taps, fillers and decaps, which a netlist may list
    sources = sorted(Path(arguments.kit_verilog).glob("asap7sc7p5t_*_RVT_*.v"))
    sources += sorted(Path(arguments.kit_verilog).glob("empty.v"))
    if not sources:
        print("cell models: no RVT models in %s" % arguments.kit_verilog)
        return 1

    skipped = set()
    for path in arguments.skip_defined_in:
        skipped.update(re.findall(r"\bmodule\s+(\w+)", Path(path).read_text()))

    cells = []
    primitives = {}
    for path in sources:
        text = Path(path).read_text()
        units, found = split_units(text)
        cells.extend(units)
        for primitive in found:
            primitives[re.match(r"primitive\s+(\w+)", primitive).group(1)] = primitive

    # Every model keeps the kit's timescale, since the netlist's cells carry none.
    lines = ["`timescale 1ns/10ps"]
    lines.extend(primitives.values())
    written = 0
    for name, body in cells:
        if not name.endswith("_ASAP7_75t_R"):
            continue
        for suffix in VT_SUFFIXES:
            cell = name[:-1] + suffix
            if cell in skipped:
                continue
            lines.append(with_delay(body.replace(name, cell, 1), arguments.flop_delay))
            written += 1
    if written == 0:
        print("cell models: nothing written")
        return 1
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n\n".join(lines) + "\n")
    print("cell models: %d cells in %s" % (written, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
