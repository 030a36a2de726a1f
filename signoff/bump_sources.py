#!/usr/bin/env python3
"""Write the [power] feed points of the sign-off settings (signoff/smmu_write.common.toml).

The top level's bumps are 16 um pads in a checkerboard of VDD and VSS, in
rows 50 um apart, each rail's bumps 51.84 um apart across and shifted by half
that from row to row. A bump feeds every M9 strap of its rail whose centre lies
under the pad, at three points along the strap. The block sits at sixteen
places on the die, so the pattern can lie anywhere over it, and each rail's
drop is judged on its own.
"""

import argparse
import math
import re
import sys

DIE = (145.728, 291.6)
# M9 straps at x = 3.168 j (j = 1 to 45), VSS on odd j and VDD on even j
STRAP_PITCH = 6.336
STRAP_WIDTH = 1.6
FIRST_STRAP = {"VDD": 6.336, "VSS": 3.168}
PAD = 16.0
POINTS_Y = (-6.0, 0.0, 6.0)
ROW_PITCH = 50.0
BUMP_PITCH = 51.84
# with no shift, a pad of each rail is centred on one of its straps
FIRST_BUMP = {"VDD": (12.672, 25.0), "VSS": (34.848, 25.0)}
ROW_STEP = {"VDD": 25.92, "VSS": -25.92}


def straps(net):
    x = FIRST_STRAP[net]
    while x < DIE[0] - STRAP_PITCH / 4:
        yield x
        x += STRAP_PITCH


def bumps(net, shift_x, shift_y):
    first_x, first_y = FIRST_BUMP[net]
    rows = math.ceil((DIE[1] + PAD) / ROW_PITCH) + 2
    columns = math.ceil((DIE[0] + PAD) / BUMP_PITCH) + 2
    for row in range(-rows, 2 * rows):
        y = first_y + shift_y + ROW_PITCH * row
        if y + PAD / 2 < 0 or y - PAD / 2 > DIE[1]:
            continue
        for column in range(-columns, 2 * columns):
            x = first_x + shift_x + ROW_STEP[net] * (row % 2) + BUMP_PITCH * column
            if x + PAD / 2 < 0 or x - PAD / 2 > DIE[0]:
                continue
            yield x, y


# A point's source box is as wide as the strap, so it must lie wholly on the die.
def on_die(y):
    return STRAP_WIDTH / 2 <= y <= DIE[1] - STRAP_WIDTH / 2


def bump_points(net, shift_x, shift_y):
    found = []
    for centre_x, centre_y in sorted(bumps(net, shift_x, shift_y), key=lambda b: (b[1], b[0])):
        for x in straps(net):
            if abs(x - centre_x) <= PAD / 2:
                for offset in POINTS_Y:
                    if on_die(centre_y + offset):
                        found.append((round(x, 3), round(centre_y + offset, 2)))
    return found


# Boxes at the strap width, edge to edge, cover the strap from end to end.
def strap_points(net):
    count = math.ceil(DIE[1] / STRAP_WIDTH)
    step = (DIE[1] - STRAP_WIDTH) / (count - 1)
    found = []
    for x in straps(net):
        for index in range(count):
            found.append((round(x, 3), round(STRAP_WIDTH / 2 + step * index, 2)))
    return found


def sources(args):
    shifts = {"VDD": args.shift_vdd or (args.shift_x, args.shift_y),
              "VSS": args.shift_vss or (args.shift_x, args.shift_y)}
    lines = ["# written by signoff/bump_sources.py"]
    if args.straps:
        lines.append("# every M9 strap fed along its whole length")
    else:
        for net, (shift_x, shift_y) in shifts.items():
            lines.append(f"# {net} bumps shifted by {shift_x:.3f} um in x and {shift_y:.3f} um in y")
    for net in ("VDD", "VSS"):
        found = strap_points(net) if args.straps else bump_points(net, *shifts[net])
        lines.append(f"sources.{net} = [")
        row = []
        for x, y in found:
            row.append(f'["M9", {x:.3f}, {y:.2f}]')
            if len(row) == 4:
                lines.append("  " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("  " + ", ".join(row) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


# generated block, from the marker to the end of sources.VSS
GENERATED = re.compile(r"^# written by signoff/bump_sources\.py\n.*?^sources\.VSS = \[\n.*?^\]\n",
                       re.MULTILINE | re.DOTALL)


def rewrite(path, text):
    with open(path) as config:
        old = config.read()
    new, count = GENERATED.subn(lambda match: text, old)
    if count != 1:
        sys.exit(f"bump_sources: {path} holds {count} generated source blocks, expected 1")
    with open(path, "w") as config:
        config.write(new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shift-x", type=float, default=0.0, help="move the bumps east by this many um")
    parser.add_argument("--shift-y", type=float, default=0.0, help="move the bumps north by this many um")
    parser.add_argument("--shift-vdd", type=float, nargs=2, metavar=("X", "Y"), help="shift of the VDD bumps alone")
    parser.add_argument("--shift-vss", type=float, nargs=2, metavar=("X", "Y"), help="shift of the VSS bumps alone")
    parser.add_argument("--straps", action="store_true", help="feed every M9 strap along its length")
    parser.add_argument("--config", help="replace the generated sources in this configuration file")
    args = parser.parse_args()
    text = sources(args)
    if args.config:
        rewrite(args.config, text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
