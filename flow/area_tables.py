#!/usr/bin/env python3
"""Area by class of cell, and placed density around the macros, of one layout."""

import argparse
import re
import sys

import numpy

# bands around each macro, in um from its edge
BANDS = [(0, 10), (10, 20), (20, 40)]
# facing macro edges at most this far apart make a channel (um)
CHANNEL_GAP = 40.0
BUFFER = r'(BUF|INV|CKINV)'
SEQUENTIAL = re.compile(r'(S?DF|DHL|DLL|ASYNC)')
VT_SUFFIX = {'_R': 'RVT', '_L': 'LVT', '_SL': 'SLVT'}


class InputError(Exception):
    pass


def read_cells(path):
    layout = dict(masters={}, rows=[], cells=[])
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                kind = fields[0]
                if kind == 'dbu':
                    layout['dbu'] = int(fields[1])
                elif kind == 'core':
                    layout['core'] = [int(value) for value in fields[1:5]]
                elif kind == 'master':
                    layout['masters'][fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
                elif kind == 'row':
                    layout['rows'].append([int(value) for value in fields[2:6]])
                elif kind == 'cell':
                    name, master = fields[1], fields[2]
                    box = [int(value) for value in fields[3:7]]
                    layout['cells'].append(dict(name=name, master=master, box=box, use=fields[7],
                                                leakage=float(fields[8]), power=float(fields[9])))
                else:
                    raise InputError('unknown record %s' % kind)
                if kind in ('core', 'cell') and len(fields) != {'core': 5, 'cell': 10}[kind]:
                    raise InputError('%d fields' % len(fields))
            except (IndexError, ValueError, InputError) as error:
                raise SystemExit('%s:%d: cannot read %r (%s)' % (path, number, line.rstrip(), error))
    for key in ('dbu', 'core'):
        if key not in layout:
            raise SystemExit('%s: no %s line' % (path, key))
    if not layout['cells'] or not layout['rows']:
        raise SystemExit('%s: no cells or no rows' % path)
    return layout


def read_components(path):
    """Instance names and masters of a DEF's COMPONENTS section."""
    components = {}
    inside = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith('END COMPONENTS'):
                return components
            match = re.match(r'\s*- (\S+) (\S+)', line)
            if not match:
                raise SystemExit('%s:%d: cannot read component line %r' % (path, number, line.rstrip()))
            components[match.group(1)] = match.group(2)
    raise SystemExit('%s: no complete COMPONENTS section' % path)


def stage_name(path):
    return re.sub(r'\.def$', '', path.split('/')[-1])


def classify(cell, master_type, synthesized):
    """Class and subclass of one cell, by its name and master."""
    name, master = cell['name'], cell['master']
    if master_type == 'BLOCK':
        return 'macro', master
    if master.startswith('FILLER'):
        return 'fill', 'filler'
    if master.startswith('DECAP'):
        return 'fill', 'decap'
    if master.startswith('TAPCELL'):
        return 'tap', 'boundary' if name.startswith('PHY_EDGE_ROW') else 'row'
    if re.match(r'spare_[0-9]+_tie$', name):
        return 'spare', 'tie'
    if re.match(r'spare_[0-9]+_[a-z]', name):
        if cell['use'] not in ('used', 'unused'):
            raise ValueError('spare %s has no use flag' % name)
        return 'spare', cell['use']
    if master.startswith('TIE'):
        return 'tie', 'tie'
    if name.startswith('hold'):
        if not master.startswith('BUF'):
            raise ValueError('hold cell %s is a %s' % (name, master))
        return 'hold buffer', None
    if master.startswith('ICG'):
        return 'clock tree', 'clock gate'
    if name.startswith('clk') and re.match(BUFFER, master):
        return 'clock tree', 'buffer'
    if name in synthesized:
        return 'logic', 'synthesis'
    if name.startswith('remap'):
        return 'logic', 'rebuilt by timing repair'
    port = re.match(r'(input|output)[0-9]+$', name)
    if port and re.match(BUFFER, master):
        return 'port buffer', port.group(1)
    if re.match(r'(rebuffer|load_slew)[0-9]+$', name) and re.match(BUFFER, master):
        return 'repair buffer', None
    # tie buffers of repair_design, named after the SRAM whose pins they hold
    if re.match(r'\S+\.u_macro_[0-9]+$', name) and re.match(BUFFER, master):
        return 'repair buffer', 'behind SRAM ties'
    raise ValueError('no class for %s (%s)' % (name, master))


def vt_of(master):
    match = re.search(r'(_R|_L|_SL)$', master)
    return VT_SUFFIX[match.group(1)] if match else None


def area_tables(layout, components, stages, out):
    dbu = layout['dbu']
    um2 = float(dbu) * dbu
    masters = layout['masters']
    core = layout['core']
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / um2
    row_area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in layout['rows']) / um2
    reference = components[stages[0]]

    totals = {}
    by_stage = {}
    resized = dict(count=0, delta=0.0, vt=0, size=0)
    vt_area = {}
    for cell in layout['cells']:
        master = cell['master']
        if master not in masters:
            raise SystemExit('cell %s: master %s not in the dump' % (cell['name'], master))
        master_type, width, height = masters[master]
        area = width * height / um2
        try:
            kind, sub = classify(cell, master_type, reference)
        except ValueError as error:
            raise SystemExit('area classes: %s' % error)
        first = next((stage for stage in stages if cell['name'] in components[stage]), 'later')
        cell.update(kind=kind, sub=sub, area=area, stage=first)
        key = (kind, sub)
        entry = totals.setdefault(key, dict(count=0, area=0.0, leakage=0.0, power=0.0))
        entry['count'] += 1
        entry['area'] += area
        entry['leakage'] += cell['leakage']
        entry['power'] += cell['power']
        if kind in ('repair buffer', 'hold buffer', 'port buffer'):
            stage_entry = by_stage.setdefault((kind, first), dict(count=0, area=0.0))
            stage_entry['count'] += 1
            stage_entry['area'] += area
        if kind == 'logic' and sub == 'synthesis' and reference[cell['name']] != master:
            old = reference[cell['name']]
            if old not in masters:
                raise SystemExit('cell %s: master %s of %s not in the dump' % (cell['name'], old, stages[0]))
            resized['count'] += 1
            resized['delta'] += area - masters[old][1] * masters[old][2] / um2
            if re.sub(r'_(R|L|SL)$', '', old) == re.sub(r'_(R|L|SL)$', '', master):
                resized['vt'] += 1
            else:
                resized['size'] += 1
        vt = vt_of(master)
        if vt and kind not in ('fill', 'tap'):
            vt_entry = vt_area.setdefault((kind, vt), dict(count=0, area=0.0, leakage=0.0))
            vt_entry['count'] += 1
            vt_entry['area'] += area
            vt_entry['leakage'] += cell['leakage']

    standard = sum(entry['area'] for (kind, sub), entry in totals.items() if kind not in ('macro', 'fill'))
    leakage = sum(entry['leakage'] for entry in totals.values())
    power = sum(entry['power'] for entry in totals.values())
    order = ['logic', 'repair buffer', 'port buffer', 'hold buffer', 'clock tree', 'spare', 'tie', 'tap', 'fill',
             'macro']

    out.write('Area by class (um2; shares of the core, %.1f um2, and of standard-cell area, %.1f um2)\n'
              % (core_area, standard))
    out.write('%-38s %8s %10s %7s %7s %10s %10s\n' % ('class', 'cells', 'area', 'core%', 'cells%', 'leak uW',
                                                     'power uW'))
    for kind in order:
        keys = sorted((key for key in totals if key[0] == kind), key=lambda key: str(key[1]))
        for key in keys:
            entry = totals[key]
            label = kind if key[1] is None else '%s, %s' % (kind, key[1])
            in_standard = '%7.2f' % (100 * entry['area'] / standard) if kind not in ('macro', 'fill') else '%7s' % '-'
            out.write('%-38s %8d %10.1f %7.2f %s %10.2f %10.1f\n' % (
                label, entry['count'], entry['area'], 100 * entry['area'] / core_area, in_standard,
                1e6 * entry['leakage'], 1e6 * entry['power']))
    standard_leakage = sum(entry['leakage'] for key, entry in totals.items() if key[0] != 'macro')
    standard_power = sum(entry['power'] for key, entry in totals.items() if key[0] != 'macro')
    out.write('%-38s %8d %10.1f %7.2f %7.2f %10.2f %10.1f\n' % ('standard cells without fill', sum(
        entry['count'] for key, entry in totals.items() if key[0] not in ('macro', 'fill')), standard,
        100 * standard / core_area, 100.0, 1e6 * standard_leakage, 1e6 * standard_power))
    out.write('row area %.1f um2, standard-cell utilization of the rows %.2f%%, cells and macros over the core %.2f%%\n'
              % (row_area, 100 * standard / row_area,
                 100 * (standard + sum(entry['area'] for key, entry in totals.items() if key[0] == 'macro'))
                 / core_area))
    out.write('leakage %.1f uW, power %.2f mW, at TT with the default activity\n' % (1e6 * leakage, 1e3 * power))

    out.write('\nInserted buffers by the stage that first has them\n')
    out.write('%-16s %-20s %8s %10s\n' % ('class', 'stage', 'cells', 'area'))
    for (kind, stage), entry in sorted(by_stage.items(), key=lambda item: (item[0][0], stages.index(item[0][1])
                                                                          if item[0][1] in stages else 99)):
        out.write('%-16s %-20s %8d %10.1f\n' % (kind, stage, entry['count'], entry['area']))

    out.write('\nCells of synthesis with another master than after scan insertion (%s)\n' % stages[0])
    out.write('resized %d (drive %d, threshold only %d), area change %+.1f um2\n'
              % (resized['count'], resized['size'], resized['vt'], resized['delta']))

    out.write('\nThreshold voltage by class\n')
    out.write('%-16s %6s %8s %10s %10s\n' % ('class', 'vt', 'cells', 'area', 'leak uW'))
    for (kind, vt), entry in sorted(vt_area.items()):
        out.write('%-16s %6s %8d %10.1f %10.2f\n' % (kind, vt, entry['count'], entry['area'], 1e6 * entry['leakage']))

    out.write('\nRegisters of synthesis by unit and by register group (widest groups)\n')
    units = {}
    groups = {}
    for cell in layout['cells']:
        if cell['kind'] != 'logic' or not SEQUENTIAL.match(cell['master']):
            continue
        unit = cell['name'].split('.')[0] if '.' in cell['name'] else '(top)'
        group = re.sub(r'(\\\[[0-9]+\\\])+', '[]', re.sub(r'\$_.*$', '', cell['name']))
        for table, key in ((units, unit), (groups, group)):
            entry = table.setdefault(key, [0, 0.0])
            entry[0] += 1
            entry[1] += cell['area']
    out.write('%-52s %8s %10s\n' % ('unit', 'flops', 'area'))
    for unit, (count, area) in sorted(units.items(), key=lambda item: -item[1][1]):
        out.write('%-52s %8d %10.1f\n' % (unit, count, area))
    out.write('%-52s %8s %10s\n' % ('group', 'flops', 'area'))
    for group, (count, area) in sorted(groups.items(), key=lambda item: -item[1][1])[:15]:
        out.write('%-52s %8d %10.1f\n' % (group, count, area))

    masters_of = {}
    for cell in layout['cells']:
        if cell['kind'] in ('hold buffer', 'repair buffer', 'port buffer', 'clock tree'):
            masters_of.setdefault(cell['kind'], {}).setdefault(cell['master'], 0)
            masters_of[cell['kind']][cell['master']] += 1
    out.write('\nMasters of the inserted cells\n')
    for kind in sorted(masters_of):
        listed = sorted(masters_of[kind].items(), key=lambda item: -item[1])
        out.write('%s: %s\n' % (kind, ', '.join('%s %d' % item for item in listed)))


def density_tables(layout, out):
    """Utilization of the rows in bands around each macro and in the channels between macros."""
    dbu = layout['dbu']
    rows = layout['rows']
    heights = {row[3] - row[1] for row in rows}
    if len(heights) != 1:
        raise SystemExit('density: rows of %s heights' % sorted(heights))
    step_y = heights.pop()

    # raster of one pixel a site, a row high
    edges = [value for cell in layout['cells'] if cell['kind'] != 'macro' for value in (cell['box'][0], cell['box'][2])]
    edges += [value for row in rows for value in (row[0], row[2])]
    core = layout['core']
    step_x = int(numpy.gcd.reduce(numpy.array(edges, dtype=numpy.int64) - core[0]))
    x0, y0 = core[0], core[1]
    columns = (core[2] - x0) // step_x
    lines = (core[3] - y0) // step_y
    available = numpy.zeros((lines, columns), dtype=bool)
    used = numpy.zeros((lines, columns), dtype=bool)
    for row in rows:
        line = (row[1] - y0) // step_y
        available[line, (row[0] - x0) // step_x:(row[2] - x0) // step_x] = True
    for cell in layout['cells']:
        if cell['kind'] in ('macro', 'fill'):
            continue
        box = cell['box']
        used[(box[1] - y0) // step_y:(box[3] - y0) // step_y, (box[0] - x0) // step_x:(box[2] - x0) // step_x] = True
    if numpy.any(used & ~available):
        raise SystemExit('density: %d sites of cells lie outside the rows' % numpy.count_nonzero(used & ~available))
    centre_x = (x0 + (numpy.arange(columns) + 0.5) * step_x) / dbu
    centre_y = (y0 + (numpy.arange(lines) + 0.5) * step_y) / dbu
    average = numpy.count_nonzero(used) / numpy.count_nonzero(available)

    macros = sorted((cell for cell in layout['cells'] if cell['kind'] == 'macro'),
                    key=lambda cell: (cell['box'][0], -cell['box'][1]))
    out.write('Placed density beside the macros (standard cells without fill over row area)\n')
    out.write('core average %.1f%%\n' % (100 * average))
    out.write('%-44s %-18s' % ('macro', 'master') + ''.join(' %11s' % ('%d-%d um' % band) for band in BANDS) + '\n')
    for macro in macros:
        box = [value / dbu for value in macro['box']]
        distance_x = numpy.maximum(numpy.maximum(box[0] - centre_x, centre_x - box[2]), 0)
        distance_y = numpy.maximum(numpy.maximum(box[1] - centre_y, centre_y - box[3]), 0)
        distance = numpy.hypot(distance_x[numpy.newaxis, :], distance_y[:, numpy.newaxis])
        figures = []
        for low, high in BANDS:
            band = (distance >= low) & (distance < high) & available
            figures.append(100 * numpy.count_nonzero(used & band) / numpy.count_nonzero(band)
                           if numpy.any(band) else float('nan'))
        out.write('%-44s %-18s' % (macro['name'], macro['master']) + ''.join(' %10.1f%%' % value for value in figures)
                  + '\n')

    out.write('\nChannels between facing macro edges up to %.0f um apart\n' % CHANNEL_GAP)
    out.write('%-44s %-44s %8s %8s %8s %7s\n' % ('macro', 'macro', 'gap um', 'long um', 'rows um2', 'util'))
    boxes = [[value / dbu for value in macro['box']] for macro in macros]
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            one, two = boxes[first], boxes[second]
            channel = None
            if min(one[2], two[2]) > max(one[0], two[0]):
                low, high = sorted([one, two], key=lambda box: box[1])
                channel = [max(one[0], two[0]), low[3], min(one[2], two[2]), high[1]]
            elif min(one[3], two[3]) > max(one[1], two[1]):
                west, east = sorted([one, two], key=lambda box: box[0])
                channel = [west[2], max(one[1], two[1]), east[0], min(one[3], two[3])]
            if channel is None or channel[2] <= channel[0] or channel[3] <= channel[1]:
                continue
            gap = min(channel[2] - channel[0], channel[3] - channel[1])
            if gap > CHANNEL_GAP:
                continue
            crossed = any(index not in (first, second) and box[0] < channel[2] and box[2] > channel[0]
                          and box[1] < channel[3] and box[3] > channel[1] for index, box in enumerate(boxes))
            if crossed:
                continue
            inside = ((centre_x[numpy.newaxis, :] >= channel[0]) & (centre_x[numpy.newaxis, :] < channel[2])
                      & (centre_y[:, numpy.newaxis] >= channel[1]) & (centre_y[:, numpy.newaxis] < channel[3]))
            rows_in = numpy.count_nonzero(inside & available)
            area = rows_in * step_x * step_y / float(dbu * dbu)
            length = max(channel[2] - channel[0], channel[3] - channel[1])
            utilization = ('%6.1f%%' % (100 * numpy.count_nonzero(inside & used) / rows_in)) if rows_in else '  no row'
            out.write('%-44s %-44s %8.2f %8.1f %8.1f %7s\n' % (macros[first]['name'], macros[second]['name'], gap,
                                                               length, area, utilization))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('cells', help='dump of flow/area_classes.tcl')
    parser.add_argument('--stages', nargs='+', required=True,
                        help="stage DEFs in flow order, the first being the netlist after scan insertion")
    parser.add_argument('--out', required=True)
    parser.add_argument('--density', required=True)
    parser.add_argument('--classes', help='name, class, subclass and first stage of every cell')
    args = parser.parse_args()

    layout = read_cells(args.cells)
    stages = [stage_name(path) for path in args.stages]
    components = {stage_name(path): read_components(path) for path in args.stages}
    with open(args.out, 'w') as out:
        out.write('# written by flow/area_tables.py from %s\n' % args.cells)
        area_tables(layout, components, stages, out)
    with open(args.density, 'w') as out:
        out.write('# written by flow/area_tables.py from %s\n' % args.cells)
        density_tables(layout, out)
    if args.classes:
        with open(args.classes, 'w') as out:
            for cell in layout['cells']:
                out.write('%s %s %s %s %s\n' % (cell['name'], cell['master'], cell['kind'].replace(' ', '_'),
                                                str(cell['sub']).replace(' ', '_'), cell['stage']))
    sys.stdout.write(open(args.out).read())


if __name__ == '__main__':
    main()
