#!/usr/bin/env python3
"""Placement density picture of a DEF: cell area per bin, SRAMs in grey."""

import argparse
import re
import subprocess


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            name = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    cells = []
    macros = []
    component = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    with open(path) as design:
        text = design.read()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if match:
        units = float(match.group(1))
    match = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    die = [float(value) / units for value in match.groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for statement in section.split(';'):
        found = component.search(statement.replace('\n', ' '))
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            raise SystemExit('density picture: no size for %s' % master)
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        item = (float(x) / units, float(y) / units, width, height)
        if master.startswith('fake'):
            macros.append(item)
        elif not master.startswith(('FILLER', 'TAPCELL')):
            cells.append(item)
    return die, cells, macros


def colour(share):
    share = max(0.0, min(1.0, share))
    stops = [(0.0, (20, 20, 60)), (0.35, (40, 90, 200)), (0.6, (60, 190, 90)),
             (0.8, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('png_file')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--bin', type=float, default=2.16)
    parser.add_argument('--scale', type=int, default=10)
    args = parser.parse_args()

    die, cells, macros = read_def(args.def_file, read_sizes(args.lef))
    columns = int((die[2] - die[0]) / args.bin + 0.999)
    rows = int((die[3] - die[1]) / args.bin + 0.999)
    area = [[0.0] * columns for _ in range(rows)]
    blocked = [[False] * columns for _ in range(rows)]

    # each cell's area is split over the bins it covers
    for x, y, width, height in cells:
        column_low, column_high = int((x - die[0]) / args.bin), int((x + width - die[0]) / args.bin)
        row_low, row_high = int((y - die[1]) / args.bin), int((y + height - die[1]) / args.bin)
        for row in range(row_low, min(row_high, rows - 1) + 1):
            for column in range(column_low, min(column_high, columns - 1) + 1):
                left = max(x, die[0] + column * args.bin)
                right = min(x + width, die[0] + (column + 1) * args.bin)
                bottom = max(y, die[1] + row * args.bin)
                top = min(y + height, die[1] + (row + 1) * args.bin)
                if right > left and top > bottom:
                    area[row][column] += (right - left) * (top - bottom)
    for x, y, width, height in macros:
        for row in range(int((y - die[1]) / args.bin), min(int((y + height - die[1]) / args.bin), rows - 1) + 1):
            for column in range(int((x - die[0]) / args.bin), min(int((x + width - die[0]) / args.bin), columns - 1) + 1):
                blocked[row][column] = True

    pixels = bytearray()
    for row in reversed(range(rows)):
        line = bytearray()
        for column in range(columns):
            if blocked[row][column]:
                line += bytes((128, 128, 128))
            else:
                line += bytes(colour(area[row][column] / (args.bin * args.bin)))
        pixels += line
    header = b'P6 %d %d 255\n' % (columns, rows)
    subprocess.run(['convert', '-', '-filter', 'point', '-resize', '%d%%' % (100 * args.scale), args.png_file],
                   input=header + bytes(pixels), check=True)
    densities = [area[row][column] / (args.bin * args.bin) for row in range(rows) for column in range(columns)
                 if not blocked[row][column]]
    print('density picture: %d x %d bins of %.2f um, mean %.2f, highest %.2f' % (
        columns, rows, args.bin, sum(densities) / len(densities), max(densities)))


if __name__ == '__main__':
    main()
