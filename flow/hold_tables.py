#!/usr/bin/env python3
"""Hold misses behind the clock tree, and where the hold buffers of a layout come from."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from area_tables import read_components, stage_name  # noqa: E402

SCENES = ['slow', 'typical', 'fast', 'shift_slow', 'shift_typical', 'shift_fast']
BIN = 5.0
FLOW_MARGIN = 4.0
UNCERTAINTY = 8.0
COLUMN_LABELS = ['< -8', '-8 to 0', '0 to 4', '4 to 20', '20 up']
SRAM_MASTER = re.compile(r'fake(ram|regfile)')

# each case of flow/hold_origin.tcl and why it was run
CASES = [
    ('flow', 'the flow as it is, to check that the copy repeats stage 8'),
    ('margin_0', 'hold margin 0 instead of 4 ps'),
    ('margin_in_uncertainty', 'margin in the hold uncertainty and -0.1 ps margin, as the ECO stage does'),
    ('no_reserve', 'no slack kept in hand at ends that meet the margin'),
    ('no_uncertainty', 'no hold uncertainty (the SDC has 8 ps)'),
    ('sram_derate_off', 'SRAMs at the 5% of every cell, hold needs as their views give them'),
    ('shift_out', 'no hold check in shift mode'),
    ('scan_inputs_out', 'no hold check at scan inputs, in either mode'),
    ('spares_kept', 'spare flops kept from hold repair'),
    ('buffer_x2_only', 'hold repair may take BUFx2 RVT only'),
]


def read_slacks(path):
    """{scene: {endpoint: (end master, start, start master, slack)}}, worst path of each endpoint."""
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit('%s:%d: cannot read %r' % (path, number, line.rstrip()))
            scene, end, end_master, start, start_master, slack = fields
            try:
                slack = float(slack)
            except ValueError:
                raise SystemExit('%s:%d: slack %r is no number' % (path, number, slack))
            if scene not in SCENES:
                raise SystemExit('%s:%d: unknown scene %s' % (path, number, scene))
            known = slacks.setdefault(scene, {}).get(end)
            if known is None or slack < known[3]:
                slacks[scene][end] = (end_master, start, start_master, slack)
    if not slacks:
        raise SystemExit('%s: no endpoint' % path)
    return slacks


def read_trace(path):
    """[(buffer, master, [(endpoint, endpoint master)])]"""
    buffers = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                name, master, count = fields[0], fields[1], int(fields[2])
                pairs = fields[3:]
                if not name.startswith('hold') or not master.startswith('BUF') or count < 1 or len(pairs) != 2 * count:
                    raise ValueError
            except (IndexError, ValueError):
                raise SystemExit('%s:%d: cannot read %r' % (path, number, line.rstrip()))
            buffers.append((name, master, list(zip(pairs[0::2], pairs[1::2]))))
    if not buffers:
        raise SystemExit('%s: no hold buffer' % path)
    return buffers


def read_case(path):
    figures = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                raise SystemExit('%s:%d: empty line' % (path, number))
            figures[fields[0]] = fields[1:]
    for key in ('case', 'hold_buffers_setup_repair', 'hold_buffers', 'hold_margin', 'failing_after'):
        if key not in figures:
            raise SystemExit('%s: no %s line' % (path, key))
    try:
        failing = dict(zip(figures['failing_after'][0::2], [int(value) for value in figures['failing_after'][1::2]]))
        return dict(setup=int(figures['hold_buffers_setup_repair'][0]), count=int(figures['hold_buffers'][0]),
                    area=float(figures['hold_buffers'][1]), failing=failing)
    except (IndexError, ValueError):
        raise SystemExit('%s: cannot read the figures' % path)


def endpoint_class(end, end_master, start=None, start_master=None):
    """What kind of check an endpoint is, from its pin and, where known, the start of its worst path."""
    instance, _, pin = end.rpartition('/')
    if end_master == 'port':
        return 'output port'
    if SRAM_MASTER.match(end_master):
        return 'SRAM input'
    if instance.startswith('spare_'):
        return 'spare flop'
    if start is not None and start.startswith('spare_'):
        return 'scan input after a spare flop'
    if end_master.startswith('ICG'):
        return 'clock gate enable'
    if pin == 'SI':
        return 'scan input from port' if start_master == 'port' else 'scan input from register'
    if pin == 'SE':
        return 'scan enable'
    if pin == 'D':
        if start_master is None:
            return 'register'
        if start_master == 'port':
            return 'register from input port'
        if SRAM_MASTER.match(start_master):
            return 'register from SRAM output'
        return 'register from register'
    raise ValueError('no class for endpoint %s (%s)' % (end, end_master))


def histogram(slacks, scenes, out):
    low = math.floor(min(entry[3] for scene in scenes for entry in slacks[scene].values()) / BIN) * BIN
    edges = [low + BIN * step for step in range(int((20 - low) / BIN) + 1)]
    out.write('%-16s' % 'slack (ps)' + ''.join(' %13s' % scene for scene in scenes) + '\n')
    for left, right in zip(edges, edges[1:]):
        counts = [sum(1 for entry in slacks[scene].values() if left <= entry[3] < right) for scene in scenes]
        out.write('%-16s' % ('%+.0f to %+.0f' % (left, right)) + ''.join(' %13d' % count for count in counts) + '\n')


def summary(slacks, scenes, out):
    out.write('%-16s %8s %8s %9s %10s %11s\n' % ('scene', 'misses', 'worst', 'TNS', 'mean miss', 'within 4 ps'))
    for scene in scenes:
        values = [entry[3] for entry in slacks[scene].values()]
        misses = [value for value in values if value < 0]
        near = [value for value in values if 0 <= value < FLOW_MARGIN]
        out.write('%-16s %8d %8.1f %9.0f %10.1f %11d\n' % (
            scene, len(misses), min(values), sum(misses), sum(misses) / len(misses) if misses else 0.0, len(near)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--tree', nargs='+', required=True, help='endpoint slacks on the tree, each scene once')
    parser.add_argument('--before-hold', required=True, help='endpoint slacks just before hold repair (flow case)')
    parser.add_argument('--trace', required=True, help='hold buffers and their endpoints, of flow/hold_trace.tcl')
    parser.add_argument('--stages', nargs='+', required=True, help='DEFs of the stages that add hold buffers')
    parser.add_argument('--cases', nargs='+', required=True, help='whatif_CASE.txt of flow/hold_origin.tcl')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    tree = {}
    for path in args.tree:
        for scene, entries in read_slacks(path).items():
            if scene in tree:
                raise SystemExit('%s: scene %s read twice' % (path, scene))
            tree[scene] = entries
    scenes = [scene for scene in SCENES if scene in tree]
    before = read_slacks(args.before_hold)
    buffers = read_trace(args.trace)
    components = [(stage_name(path), read_components(path)) for path in args.stages]
    cases = {}
    for path in args.cases:
        match = re.search(r'whatif_(\w+)\.txt$', path)
        if not match:
            raise SystemExit('%s: not a whatif_CASE.txt' % path)
        cases[match.group(1)] = read_case(path)
    unknown = set(cases) - set(name for name, reason in CASES)
    if unknown or 'flow' not in cases:
        raise SystemExit('cases: unknown %s, or no flow case' % sorted(unknown))

    out = open(args.out, 'w')
    out.write('# written by flow/hold_tables.py\n')

    out.write('Hold misses on the tree (7_cts), placement estimate, before any repair\n')
    summary(tree, scenes, out)
    out.write('\nEndpoints by hold slack on the tree, worst path each (ps)\n')
    histogram(tree, scenes, out)
    before_scenes = [scene for scene in SCENES if scene in before]
    out.write('\nJust before hold repair (after repair_design and setup repair)\n')
    summary(before, before_scenes, out)

    # worst slack of each endpoint before hold repair, over the scenes that hold repair sees
    worst = {}
    for scene in before_scenes:
        for end, entry in before[scene].items():
            if end not in worst or entry[3] < worst[end][3]:
                worst[end] = entry
    out.write('\nEndpoints under the 4 ps margin before hold repair, by class (worst scene)\n')
    out.write('%-40s %9s %10s %10s\n' % ('class', 'endpoints', 'mean ps', 'worst ps'))
    by_class = {}
    try:
        for end, entry in worst.items():
            if entry[3] < FLOW_MARGIN:
                by_class.setdefault(endpoint_class(end, entry[0], entry[1], entry[2]), []).append(entry[3])
    except ValueError as error:
        raise SystemExit('hold classes: %s' % error)
    for name, values in sorted(by_class.items(), key=lambda item: -len(item[1])):
        out.write('%-40s %9d %10.1f %10.1f\n' % (name, len(values), sum(values) / len(values), min(values)))

    # each hold buffer of the layout, by the stage that added it and the endpoint it delays
    stage_of = {}
    for name, _, ends in buffers:
        stage_of[name] = next((stage for stage, names in components if name in names), None)
        if stage_of[name] is None:
            raise SystemExit('hold buffer %s is in none of the stages %s' % (name, [stage for stage, _ in components]))
    zones = [(-1e9, -UNCERTAINTY, 'missed by more than 8 ps'), (-UNCERTAINTY, 0, 'missed by up to 8 ps'),
             (0, FLOW_MARGIN, 'met by under 4 ps'), (FLOW_MARGIN, 20, 'met by 4 to 20 ps')]
    far = 'met by 20 ps or more'
    zone_names = [zone[2] for zone in zones] + [far]
    # A buffer before several endpoints counts once, at the one that missed most.
    table = {}
    per_endpoint = {}
    assigned = []
    try:
        for name, master, ends in buffers:
            known = [(worst[end][3], end, end_master) for end, end_master in ends if end in worst]
            if known:
                slack, end, end_master = min(known)
                entry = worst[end]
                kind = endpoint_class(end, entry[0], entry[1], entry[2])
                zone = next(label for low, high, label in zones if low <= slack < high)
            else:
                end, end_master = ends[0]
                kind = endpoint_class(end, end_master)
                slack = None
                zone = far
            assigned.append((end, slack))
            row = table.setdefault((stage_of[name], kind), dict.fromkeys(zone_names, 0))
            row[zone] += 1
            if stage_of[name].startswith('8_'):
                per_endpoint.setdefault(end, dict(count=0, slack=slack))
                per_endpoint[end]['count'] += 1
    except ValueError as error:
        raise SystemExit('hold classes: %s' % error)
    out.write('\nHold buffers of the layout by the stage that added them, the endpoint they delay and its worst\n'
              'slack before hold repair (ps)\n')
    out.write('%-15s %-30s' % ('stage', 'endpoint') + ''.join(' %9s' % label for label in COLUMN_LABELS)
              + ' %7s\n' % 'all')
    for (stage, kind), row in sorted(table.items(), key=lambda item: (item[0][0], -sum(item[1].values()))):
        out.write('%-15s %-30s' % (stage, kind) + ''.join(' %9d' % row[zone] for zone in zone_names)
                  + ' %7d\n' % sum(row.values()))
    kinds = sorted({kind for stage, kind in table}, key=lambda kind: -sum(
        sum(row.values()) for (stage, other), row in table.items() if other == kind))
    for kind in kinds:
        sums = [sum(row[zone] for (stage, other), row in table.items() if other == kind) for zone in zone_names]
        out.write('%-15s %-30s' % ('all stages', kind) + ''.join(' %9d' % value for value in sums)
                  + ' %7d\n' % sum(sums))
    totals = [sum(row[zone] for row in table.values()) for zone in zone_names]
    out.write('%-15s %-30s' % ('all', '') + ''.join(' %9d' % value for value in totals) + ' %7d\n' % sum(totals))
    out.write('columns: %s\n' % ', '.join(zone_names))

    out.write('\nHold buffers before registers that take an input port, by port\n')
    out.write('%-20s %9s %9s %10s\n' % ('port', 'registers', 'buffers', 'mean slack'))
    ports = {}
    for end, slack in assigned:
        entry = worst.get(end)
        if entry is None or entry[2] != 'port':
            continue
        port = re.sub(r'\[[0-9]+\]$', '', entry[1])
        row = ports.setdefault(port, dict(ends=set(), buffers=0, slacks={}))
        row['ends'].add(end)
        row['buffers'] += 1
        row['slacks'][end] = entry[3]
    for port, row in sorted(ports.items(), key=lambda item: -item[1]['buffers']):
        out.write('%-20s %9d %9d %10.1f\n' % (port, len(row['ends']), row['buffers'],
                                               sum(row['slacks'].values()) / len(row['slacks'])))

    out.write('\nHold buffers of stage 8 at each endpoint, by its worst slack before hold repair\n')
    out.write('%-16s %9s %9s %12s\n' % ('slack (ps)', 'endpoints', 'buffers', 'per endpoint'))
    bins = {}
    for end, entry in per_endpoint.items():
        left = math.floor(entry['slack'] / BIN) * BIN if entry['slack'] is not None else None
        bins.setdefault(left, [0, 0])
        bins[left][0] += 1
        bins[left][1] += entry['count']
    for left in sorted(bins, key=lambda value: 1e9 if value is None else value):
        count, total = bins[left]
        label = '+20 or more' if left is None else '%+.0f to %+.0f' % (left, left + BIN)
        out.write('%-16s %9d %9d %12.2f\n' % (label, count, total, total / count))

    out.write('\nHold repair redone on 7_cts with one change (stage 8 only; %s buffers in the layout came later)\n'
              % sum(1 for name in stage_of if not stage_of[name].startswith('8_')))
    out.write('%-22s %8s %8s %8s %9s %-24s %s\n' % ('case', 'buffers', 'change', 'area', 'change', 'left failing',
                                                  'reason'))
    base = cases['flow']
    for name, reason in CASES:
        if name not in cases:
            continue
        case = cases[name]
        total = case['count']
        left = ' '.join('%s %d' % item for item in sorted(case['failing'].items()) if item[1]) or 'none'
        out.write('%-22s %8d %+8d %8.1f %+9.1f %-24s %s\n' % (name, total, total - base['count'], case['area'],
                                                            case['area'] - base['area'], left, reason))
    out.close()
    sys.stdout.write(open(args.out).read())


if __name__ == '__main__':
    main()
