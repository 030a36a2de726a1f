#!/usr/bin/env python3
"""Print the [power] feed points of signoff/smmu_write.toml.

The top level's bumps are 16 um pads in a checkerboard of VDD and VSS, in
rows 50 um apart, each rail's bumps 51.84 um apart across and shifted by half
that from row to row. A bump feeds every M9 strap of its rail whose centre lies
under the pad, at three points along the strap.
"""

DIE = (145.8, 291.6)
STRAP_PITCH = 6.48
FIRST_STRAP = {"VDD": 5.32, "VSS": 2.08}
PAD = 16.0
POINTS_Y = (-6.0, 0.0, 6.0)

# bump centres: rows 50 um apart, alternating rails, 51.84 um across
BUMPS = {
    "VDD": [(11.80 + 25.92 * (row % 2) + 51.84 * column, 25.0 + 50.0 * row)
            for row in range(6) for column in range(3)],
    "VSS": [(34.48 - 25.92 * (row % 2) + 51.84 * column, 25.0 + 50.0 * row)
            for row in range(6) for column in range(3)],
}


def straps(net):
    x = FIRST_STRAP[net]
    while x < DIE[0]:
        yield x
        x += STRAP_PITCH


def points(net):
    found = []
    for centre_x, centre_y in BUMPS[net]:
        if not (0 < centre_x < DIE[0]):
            continue
        for x in straps(net):
            if abs(x - centre_x) <= PAD / 2:
                for offset in POINTS_Y:
                    found.append((round(x, 2), round(centre_y + offset, 2)))
    return found


def main():
    print("# written by signoff/bump_sources.py")
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        row = []
        for x, y in points(net):
            row.append(f'["M9", {x:.2f}, {y:.2f}]')
            if len(row) == 4:
                print("  " + ", ".join(row) + ",")
                row = []
        if row:
            print("  " + ", ".join(row) + ",")
        print("]")


if __name__ == "__main__":
    main()
