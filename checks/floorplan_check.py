#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

import numpy

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.0
HALO = 2.0
EDGE_CLEARANCE = 14.0
SITE_WIDTH = 0.054
PIN_TRACK = 0.048
PIN_LAYERS = {'west': 'M4', 'east': 'M4', 'south': 'M5'}
ORIENTATIONS = {'N': 'R0', 'FN': 'MY', 'FS': 'MX', 'S': 'R180'}
SIDES = [('ing_', 'west'), ('egr_', 'east'), ('rdm_', 'east'), ('inv_', 'east'),
         ('ring_', 'south'), ('clk_', 'south'), ('rst_', 'south'), ('scan_', 'south'),
         ('test_mode', 'south')]
CHAINS = {'clk_core': 16, 'clk_ring': 1}
PASS_THROUGH = {'A': 'Y', 'CLK': 'GCLK'}
# farthest a logic cell may lie from the nearest spare of each kind (um)
SPARE_REACH = {'control': 24.7, 'data': 32.9}
DEF_ORIENTATIONS = {'R0': 'N', 'MX': 'FS', 'MY': 'FN', 'R180': 'S'}


def read_lef_sizes(paths, directions=None):
    sizes = {}
    blocks = set()
    pin_y = {}
    for path in paths:
        macro = None
        pin = layer = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ['MACRO']:
                macro = fields[1]
            elif macro and fields[:1] == ['SIZE']:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and fields[:2] == ['CLASS', 'BLOCK']:
                blocks.add(macro)
            elif fields[:1] in (['PIN'], ['OBS']):
                pin = fields[1] if fields[0] == 'PIN' else None
            elif macro and pin and fields[:1] == ['DIRECTION'] and directions is not None:
                directions.setdefault(macro, {})[pin] = fields[1]
            elif fields[:1] == ['LAYER']:
                layer = fields[1]
            elif fields[:1] == ['RECT'] and pin not in (None, 'VDD', 'VSS') and layer == 'M4':
                pin_y.setdefault(macro, (float(fields[2]) + float(fields[4])) / 2)
    return sizes, blocks, pin_y


def on_tracks(value, patterns, dbu):
    for start, count, step in patterns:
        steps = (value * dbu - start) / step
        if abs(steps - round(steps)) < 1e-3 and 0 <= round(steps) < count:
            return True
    return False


def statements(path, section):
    """Yields the statements of one DEF section, each as a list of tokens."""
    inside = False
    current = []
    for line in open(path):
        if not inside:
            inside = line.startswith(section + ' ')
            continue
        if line.startswith('END ' + section):
            return
        current += line.split()
        if current and current[-1] == ';':
            yield current
            current = []


def read_def(path):
    design = dict(components={}, pins={}, nets={}, special=[], rows=[], tracks={})
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            design['dbu'] = float(line.split()[3])
        elif line.startswith('DIEAREA'):
            numbers = [float(value) for value in re.findall(r'-?\d+', line)]
            design['die'] = numbers[:4]
        elif line.startswith('ROW '):
            fields = line.split()
            x, y, count, step = float(fields[3]), float(fields[4]), int(fields[7]), float(fields[11])
            design['rows'].append((x, y, x + count * step))
        elif line.startswith('TRACKS '):
            fields = line.split()
            design['tracks'].setdefault((fields[8], fields[1]), []).append(
                (float(fields[2]), int(fields[4]), float(fields[6])))
        elif line.startswith('COMPONENTS'):
            break
    for tokens in statements(path, 'COMPONENTS'):
        name, master = tokens[1], tokens[2]
        entry = dict(master=master, halo=None, location=None, orient=None, status=None)
        for index, token in enumerate(tokens):
            if token in ('PLACED', 'FIXED'):
                entry['location'] = (float(tokens[index + 2]), float(tokens[index + 3]))
                entry['orient'] = tokens[index + 5]
                entry['status'] = token
            elif token == 'HALO':
                entry['halo'] = [float(value) for value in tokens[index + 1:index + 5]]
        design['components'][name] = entry
    for tokens in statements(path, 'PINS'):
        layers = [tokens[index + 1] for index, token in enumerate(tokens) if token == 'LAYER']
        location = None
        for index, token in enumerate(tokens):
            if token in ('PLACED', 'FIXED'):
                location = (float(tokens[index + 2]), float(tokens[index + 3]))
        design['pins'][tokens[1]] = dict(layers=layers, location=location)
    for tokens in statements(path, 'NETS'):
        text = ' '.join(tokens).split(' + ')[0]
        design['nets'][tokens[1]] = re.findall(r'\( (\S+) (\S+) \)', text)
    for tokens in statements(path, 'SPECIALNETS'):
        text = ' '.join(tokens)
        for layer, width, shape, rest in re.findall(
                r'(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) ((?:\( [^)]* \) ?)+)', text):
            points = re.findall(r'\( (\S+) (\S+) \)', rest)
            if len(points) == 2:
                design['special'].append((tokens[1], layer, float(width), shape, points))
    return design


def edge_of(location, die):
    x, y = location
    distances = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
    return min(distances, key=distances.get)


def trace_nets(design):
    """Index of each instance pin to its net, and of each net to its members."""
    net_of = {}
    for net, members in design['nets'].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    return net_of


def clock_root(design, net_of, inst, limit=40, pin='CLK'):
    net = net_of.get((inst, pin))
    for _ in range(limit):
        if net is None:
            return None
        members = design['nets'][net]
        ports = [pin for inst_name, pin in members if inst_name == 'PIN']
        if ports:
            return ports[0]
        drivers = [(name, pin) for name, pin in members if pin in PASS_THROUGH.values() or pin == 'QN']
        if not drivers:
            return None
        name, pin = drivers[0]
        source = {value: key for key, value in PASS_THROUGH.items()}.get(pin)
        net = net_of.get((name, source)) if source else None
    return None


def next_in_chain(design, net_of, net):
    """Scan inputs and ports reached from a net through buffers and inverters alone."""
    found = []
    pending = [net]
    while pending:
        for inst, pin in design['nets'].get(pending.pop(), []):
            if inst == 'PIN':
                found.append(('PIN', pin))
            elif pin == 'SI':
                found.append((inst, pin))
            elif pin == 'A' and re.match(r'(BUF|INV)', design['components'][inst]['master']):
                output = net_of.get((inst, 'Y'))
                if output:
                    pending.append(output)
    return found


def previous_in_chain(design, net_of, net):
    """Scan output or port that drives a net, through buffers and inverters alone."""
    for _ in range(40):
        drivers = [(inst, pin) for inst, pin in design['nets'].get(net, [])
                   if inst == 'PIN' or pin in ('Y', 'QN')]
        if len(drivers) != 1:
            return None
        inst, pin = drivers[0]
        if inst == 'PIN' or pin == 'QN':
            return inst, pin
        if not re.match(r'(BUF|INV)', design['components'][inst]['master']):
            return None
        net = net_of.get((inst, 'A'))
    return None


def read_spare_plan(path):
    regions = {}
    cells = {}
    clocks = {}
    group = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ['region']:
            regions[fields[1]] = [float(value) for value in fields[2:6]]
        elif fields[:1] == ['group']:
            group = fields[1]
            clocks[group] = fields[6] if len(fields) > 6 else 'clk_core'
        elif fields[:1] == ['cell']:
            name, kind, master, x, y, orient = fields[1:7]
            cells[name] = dict(kind=kind, master=master, location=(float(x), float(y)), orient=orient, group=group,
                               clock=clocks[group])
    return regions, cells


def read_rewired(path):
    """Spare pins that a metal-only change joined to logic, from its edit list."""
    rewired = {}
    for line in open(path):
        fields = line.split()
        if fields[:1] == ['connect'] and len(fields) == 4:
            rewired[(fields[1], fields[2])] = fields[3]
    return rewired


def check_spares(path, design, net_of, sizes, directions, dbu, rewired=None):
    """Each planned spare as planned, and every logic cell near one of each kind.
    Pins that a metal-only change rewired must be on the nets it names."""
    faults = []
    rewired = rewired or {}
    regions, plan = read_spare_plan(path)
    used_spares = {name for name, _ in rewired if name in plan}
    components = design['components']
    ties = {entry['group']: name for name, entry in plan.items() if entry['kind'] == 'tie'}
    counts = {}
    flop_clocks = {}
    for name, entry in sorted(plan.items()):
        placed = components.get(name)
        if placed is None:
            faults.append('spare %s is missing' % name)
            continue
        if placed['master'] != entry['master']:
            faults.append('spare %s is %s, not %s' % (name, placed['master'], entry['master']))
        if placed['location'] != entry['location'] or placed['orient'] != DEF_ORIENTATIONS.get(entry['orient']) \
                or placed['status'] != 'FIXED':
            faults.append('spare %s is not FIXED at its site' % name)
        tie_net = net_of.get((ties.get(entry['group']), 'L'))
        used = name in used_spares
        for pin, direction in directions.get(placed['master'], {}).items():
            net = net_of.get((name, pin))
            others = [member for member in design['nets'].get(net, []) if member[0] != name]
            if (name, pin) in rewired:
                if net != rewired[(name, pin)]:
                    faults.append('spare %s pin %s is on %s, not on %s as the change has it'
                                  % (name, pin, net, rewired[(name, pin)]))
                continue
            others = [member for member in others if rewired.get(tuple(member)) != net]
            if entry['kind'] == 'tie':
                strangers = [member for member in others if plan.get(member[0], {}).get('group') != entry['group']]
                if strangers:
                    faults.append('tie %s drives %s %s' % (name, *strangers[0]))
            elif entry['kind'] == 'flop' and pin == 'CLK':
                clock = clock_root(design, net_of, name)
                flop_clocks[name] = clock
                if clock != entry['clock']:
                    faults.append('spare %s is clocked from %s, not %s' % (name, clock, entry['clock']))
            elif entry['kind'] == 'flop' and pin == 'SE':
                if clock_root(design, net_of, name, pin='SE') != 'scan_en':
                    faults.append('spare %s has no scan enable from scan_en' % name)
            elif entry['kind'] == 'flop' and pin == 'SI':
                source = previous_in_chain(design, net_of, net) if net else None
                if source is None or (source[0] != 'PIN' and not
                                      components.get(source[0], {}).get('master', '').startswith('SDF')):
                    faults.append('spare %s scan input is not driven along a chain' % name)
                elif source[0] == 'PIN':
                    faults.append('spare %s starts a chain' % name)
            elif entry['kind'] == 'flop' and pin == 'QN':
                loads = next_in_chain(design, net_of, net) if net else []
                strangers = [member for member in others if member[1] not in ('SI', 'A') and member[0] != 'PIN']
                if len(loads) != 1 or strangers:
                    faults.append('spare %s drives more than one scan input' % name)
                elif loads[0][0] == 'PIN':
                    faults.append('spare %s ends a chain' % name)
            elif direction == 'INPUT' and (net is None or net != tie_net):
                faults.append('spare %s input %s is not on its tie' % (name, pin))
            elif direction == 'OUTPUT' and others:
                faults.append('spare %s output %s is not open' % (name, pin))
        if entry['kind'] != 'tie' and not used:
            counts[entry['kind']] = counts.get(entry['kind'], 0) + 1

    # farthest logic cell from each kind, by region
    def centre(entry):
        width, height = sizes.get(entry['master'], (0.0, 0.0))
        return (entry['location'][0] / dbu + width / 2, entry['location'][1] / dbu + height / 2)

    logic = [centre(entry) for name, entry in components.items()
             if name not in plan and entry['location'] is not None and entry['master'] in sizes
             and not re.match(r'(TAPCELL|FILLER|fake)', entry['master'])]
    logic = numpy.array(logic)
    region = numpy.full(len(logic), 'control', dtype=object)
    for name, box in regions.items():
        box = [value / dbu for value in box]
        inside = (logic[:, 0] >= box[0]) & (logic[:, 0] <= box[2]) & (logic[:, 1] >= box[1]) & (logic[:, 1] <= box[3])
        region[inside] = 'data'
    figures = []
    for kind in sorted(counts):
        spares = numpy.array([centre(components[name]) for name, entry in plan.items()
                              if entry['kind'] == kind and name in components and name not in used_spares])
        if len(spares) == 0:
            continue
        nearest = numpy.concatenate([numpy.min(numpy.abs(chunk[:, None, 0] - spares[None, :, 0])
                                               + numpy.abs(chunk[:, None, 1] - spares[None, :, 1]), axis=1)
                                     for chunk in numpy.array_split(logic, max(1, len(logic) // 4000))])
        if kind == 'flop':
            spares = numpy.array([centre(components[name]) for name, entry in plan.items()
                                  if entry['kind'] == kind and name in components and entry['clock'] == 'clk_core'
                                  and name not in used_spares])
            nearest = numpy.concatenate([numpy.min(numpy.abs(chunk[:, None, 0] - spares[None, :, 0])
                                                   + numpy.abs(chunk[:, None, 1] - spares[None, :, 1]), axis=1)
                                         for chunk in numpy.array_split(logic, max(1, len(logic) // 4000))])
        for side in ('control', 'data'):
            chosen = region == side
            if not chosen.any():
                continue
            worst = int(numpy.argmax(numpy.where(chosen, nearest, -1.0)))
            figures.append('%s %s %.1f' % (side, kind, nearest[worst]))
            if nearest[worst] > SPARE_REACH[side]:
                faults.append('logic cell at %.1f %.1f is %.1f um from the nearest %s spare, over %.0f um (%s)' % (
                    logic[worst][0], logic[worst][1], nearest[worst], kind, SPARE_REACH[side], side))
    print('spares: %d groups, %s%s; farthest logic cell from each kind (um): %s' % (
        len(ties), ', '.join('%s %d' % (kind, count) for kind, count in sorted(counts.items())),
        ' left, %d used by the change' % len(used_spares) if rewired else '', ', '.join(figures)))

    # groups within reach of each control cell
    group_centres = {}
    for name, entry in plan.items():
        if name in components:
            group_centres.setdefault(entry['group'], []).append(centre(components[name]))
    group_centres = numpy.array([numpy.mean(points, axis=0) for points in group_centres.values()])
    control = logic[region == 'control']
    if len(control) and len(group_centres):
        within = numpy.concatenate([
            ((numpy.abs(chunk[:, None, 0] - group_centres[None, :, 0])
              + numpy.abs(chunk[:, None, 1] - group_centres[None, :, 1])) <= SPARE_REACH['control']).sum(axis=1)
            for chunk in numpy.array_split(control, max(1, len(control) // 4000))])
        fewest = int(numpy.argmin(within))
        print('spares: %d to %d groups within %.1f um of a control cell, the fewest at %.1f %.1f' % (
            within[fewest], within.max(), SPARE_REACH['control'], control[fewest][0], control[fewest][1]))
        if within[fewest] < 1:
            faults.append('logic cell at %.1f %.1f has no spare group within %.1f um' % (
                control[fewest][0], control[fewest][1], SPARE_REACH['control']))

    # spare flops by clock, and the registers of each clock within reach of one
    by_clock = {}
    for name, clock in flop_clocks.items():
        by_clock.setdefault(clock, []).append(centre(components[name]))
    registers = {}
    for name, entry in components.items():
        if name not in plan and entry['master'].startswith('SDF') and entry['location'] is not None:
            clock = clock_root(design, net_of, name)
            if clock in by_clock or clock == 'clk_ring':
                registers.setdefault(clock, []).append(centre(entry))
    clock_figures = []
    for clock in sorted(set(by_clock) | set(registers)):
        if clock not in by_clock:
            faults.append('spare flops: none on %s' % clock)
            continue
        flops = numpy.array(by_clock[clock])
        points = numpy.array(registers.get(clock, [])).reshape(-1, 2)
        nearest = numpy.min(numpy.abs(points[:, None, 0] - flops[None, :, 0])
                            + numpy.abs(points[:, None, 1] - flops[None, :, 1]), axis=1) if len(points) else numpy.zeros(0)
        clock_figures.append('%s %d (%d of %d registers within %.1f um)' % (
            clock, len(flops), int((nearest <= SPARE_REACH['control']).sum()), len(points), SPARE_REACH['control']))
    print('spare flops by clock: %s' % ', '.join(clock_figures))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('placed_def')
    parser.add_argument('--floorplan-def', help='DEF of the floorplan stage, for the starting utilization')
    parser.add_argument('--lef', nargs='*', default=os.environ.get('LEF_FILES', '').split())
    parser.add_argument('--flow-dir', default=os.path.join(os.path.dirname(__file__), '..', 'flow'))
    parser.add_argument('--spares', help='list of planned spare cells, written by flow/spare_cells.py')
    parser.add_argument('--rewired', help='edit list of a metal-only change, whose spare pins may leave their ties')
    args = parser.parse_args()
    faults = []
    directions = {}
    sizes, blocks, pin_y = read_lef_sizes(args.lef, directions)
    design = read_def(args.placed_def)
    unknown = {entry['master'] for entry in design['components'].values()} - set(sizes)
    if unknown:
        faults.append('%d masters without a LEF, such as %s' % (len(unknown), sorted(unknown)[0]))
    dbu = design['dbu']
    die = [value / dbu for value in design['die']]

    # outline and core
    core = [min(row[0] for row in design['rows']) / dbu, min(row[1] for row in design['rows']) / dbu,
            max(row[2] for row in design['rows']) / dbu, max(row[1] for row in design['rows']) / dbu + 0.27]
    for name, box in (('die', die), ('core', core)):
        ratio = (box[3] - box[1]) / (box[2] - box[0])
        if abs(ratio - ASPECT) > 0.01:
            faults.append('%s is %.3f times as tall as wide, not %.1f' % (name, ratio, ASPECT))

    # starting utilization, cells and macros over the core
    start = read_def(args.floorplan_def) if args.floorplan_def else design
    area = 0.0
    for entry in start['components'].values():
        if entry['master'].startswith('TAPCELL'):
            continue
        width, height = sizes.get(entry['master'], (0.0, 0.0))
        area += width * height
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append('starting utilization %.1f%%, not %.0f%% +-1' % (100 * utilization, 100 * UTILIZATION))

    # macros: orientation, core, overlap, halo and clearance to the core edges
    macros = {}
    for name, entry in design['components'].items():
        if entry['master'] not in blocks:
            continue
        width, height = sizes[entry['master']]
        if entry['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x, y = entry['location'][0] / dbu, entry['location'][1] / dbu
        macros[name] = (x, y, x + width, y + height)
        if entry['orient'] not in ORIENTATIONS:
            faults.append('macro %s in orientation %s' % (name, entry['orient']))
        if entry['halo'] is None or min(entry['halo']) / dbu < HALO - 1e-3:
            faults.append('macro %s has no %.0f um halo' % (name, HALO))
        if x < core[0] - 1e-3 or y < core[1] - 1e-3 or x + width > core[2] + 1e-3 or y + height > core[3] + 1e-3:
            faults.append('macro %s lies outside the core' % name)
        off_x = (x - core[0]) / SITE_WIDTH
        pin = y + (height - pin_y.get(entry['master'], 0.0) if entry['orient'] in ('FS', 'S')
                   else pin_y.get(entry['master'], 0.0))
        if abs(off_x - round(off_x)) > 1e-3 or not on_tracks(pin, design['tracks'].get(('M4', 'Y'), []), dbu):
            faults.append('macro %s is off the site grid or its pins off the M4 tracks' % name)
        for gap in (x - core[0], y - core[1], core[2] - x - width, core[3] - y - height):
            if 0.05 < gap < EDGE_CLEARANCE:
                faults.append('macro %s stands %.2f um from a core edge' % (name, gap))
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macros[first], macros[second]
            if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
                faults.append('macros %s and %s overlap' % (first, second))
    for name, entry in design['components'].items():
        if entry['master'] in blocks or entry['location'] is None:
            continue
        x, y = entry['location'][0] / dbu, entry['location'][1] / dbu
        for macro, box in macros.items():
            if box[0] - HALO < x + 1e-3 < box[2] + HALO and box[1] - HALO < y + 1e-3 < box[3] + HALO:
                faults.append('cell %s inside the halo of %s' % (name, macro))
                break

    # pins by prefix and edge, on layers of the edge's direction
    for name, pin in design['pins'].items():
        if name in ('VDD', 'VSS'):
            if set(pin['layers']) != {'M9'}:
                faults.append('supply pin %s on %s' % (name, ' '.join(sorted(set(pin['layers'])))))
            continue
        wanted = [side for prefix, side in SIDES if name.startswith(prefix)]
        if not wanted or pin['location'] is None:
            faults.append('pin %s has no edge' % name)
            continue
        edge = edge_of([value / dbu for value in pin['location']], die)
        if edge != wanted[0]:
            faults.append('pin %s on the %s edge, not the %s' % (name, edge, wanted[0]))
        layer = pin['layers'][0]
        if layer != PIN_LAYERS.get(edge):
            faults.append('pin %s on %s at the %s edge' % (name, layer, edge))
            continue

        # Half a pitch from both edges keeps the pin on the top's tracks in
        # every orientation; the block's own tracks must run through it.
        axis, low, high = ('Y', die[1], die[3]) if edge in ('west', 'east') else ('X', die[0], die[2])
        along = pin['location'][1 if axis == 'Y' else 0] / dbu
        for distance in (along - low, high - along):
            steps = (distance - PIN_TRACK / 2) / PIN_TRACK
            if abs(steps - round(steps)) > 1e-3:
                faults.append('pin %s at %.3f um is not half a pitch off the %.3f um grid' % (name, along, PIN_TRACK))
                break
        if not on_tracks(along, design['tracks'].get((layer, axis), []), dbu):
            faults.append('pin %s at %.3f um is off the block\'s %s tracks' % (name, along, layer))

    # supply straps on M8 and M9 only, rails on M1 and M2
    for net, layer, width, shape, points in design['special']:
        if shape == 'STRIPE' and layer not in ('M8', 'M9'):
            faults.append('supply strap of %s on %s' % (net, layer))
        if shape == 'FOLLOWPIN' and layer not in ('M1', 'M2'):
            faults.append('supply rail of %s on %s' % (net, layer))
    m9 = {(net, round(float(points[0][0]) / dbu, 3)) for net, layer, width, shape, points in design['special']
          if layer == 'M9' and shape == 'STRIPE' and points[0][0] == points[1][0]}
    for net, x in sorted(m9):
        if (net, round(die[2] + die[0] - x, 3)) not in m9:
            faults.append('M9 strap of %s at x %.3f um has none of its net at its mirror image' % (net, x))
    for name, box in macros.items():
        over = {net for net, layer, width, shape, points in design['special']
                if layer == 'M9' and box[0] * dbu + width / 2 <= float(points[0][0]) <= box[2] * dbu - width / 2}
        if over != {'VDD', 'VSS'}:
            faults.append('macro %s lacks an M9 strap of %s' % (name, ' '.join(sorted({'VDD', 'VSS'} - over))))

    # routing layers of the flow
    settings = ' '.join(open(path).read() for path in glob.glob(os.path.join(args.flow_dir, '*.tcl')))
    if not re.search(r'set_routing_layers -signal M2-M7\b', settings):
        faults.append('the flow does not route signals on M2 to M7')
    for layer in re.findall(r'add_pdn_stripe .*-layer (M\d)', settings):
        if layer not in ('M1', 'M2', 'M8', 'M9'):
            faults.append('the flow draws supply straps on %s' % layer)

    # scan chains: count, clock and coverage
    net_of = trace_nets(design)
    port_net = {pin: net for (inst, pin), net in net_of.items() if inst == 'PIN'}
    scan_flops = {name for name, entry in design['components'].items() if entry['master'].startswith('SDF')}
    chained = set()
    chains = {}
    for port, pin in design['pins'].items():
        match = re.match(r'scan_in\[(\d+)\]$', port)
        if not match:
            continue
        index = int(match.group(1))
        members = []
        net = port_net.get(port)
        while True:
            reached = next_in_chain(design, net_of, net) if net else []
            scan_inputs = [inst for inst, pin in reached if pin == 'SI']
            if len(scan_inputs) != 1:
                break
            members.append(scan_inputs[0])
            net = net_of.get((scan_inputs[0], 'QN'))
            if net is None or len(members) > len(scan_flops):
                break
        ends = [pin for inst, pin in next_in_chain(design, net_of, net) if inst == 'PIN'] if net else []
        if members and 'scan_out[%d]' % index not in ends:
            faults.append('chain %d does not end at scan_out[%d]' % (index, index))
        clocks = {clock_root(design, net_of, inst) for inst in members}
        if len(clocks) > 1:
            faults.append('chain %d mixes clocks %s' % (index, ' '.join(sorted(map(str, clocks)))))
        elif members:
            chains.setdefault(clocks.pop(), []).append(len(members))
        chained.update(members)
    for clock, count in CHAINS.items():
        if len(chains.get(clock, [])) != count:
            faults.append('%d chains on %s, not %d' % (len(chains.get(clock, [])), clock, count))
    if scan_flops - chained:
        faults.append('%d scan flops in no chain' % len(scan_flops - chained))

    # spare cells against the generator's plan
    if args.spares:
        faults += check_spares(args.spares, design, net_of, sizes, directions, dbu,
                               read_rewired(args.rewired) if args.rewired else None)

    for fault in faults[:50]:
        print('FAIL', fault)
    summary = 'die %.2f x %.2f um, core %.2f x %.2f um, start utilization %.1f%%, %d macros, chains %s' % (
        die[2] - die[0], die[3] - die[1], core[2] - core[0], core[3] - core[1], 100 * utilization,
        len(macros), ' '.join('%s:%s' % (clock, '/'.join(map(str, lengths))) for clock, lengths in sorted(chains.items())))
    print(('FAIL ' if faults else 'PASS ') + summary)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
