import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')


class FloorplanCheckTest(unittest.TestCase):

    def test_bad_floorplan_fails(self):
        lefs = [os.path.join(KIT, name) for name in (
            'asap7sc7p5t_28_R_1x_220121a.lef', 'fakeram7_256x256.lef', 'fakeram_256x128.lef')]
        result = subprocess.run(
            [sys.executable, os.path.join(ROOT, 'checks', 'floorplan_check.py'),
             os.path.join(ROOT, 'tests', 'cases', 'floorplan_bad.def'), '--lef'] + lefs,
            capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        expected = [
            'die is 1.000 times as tall as wide',
            'macro u_translate.u_tlb.u_array.u_macro in orientation E',
            'macro u_translate.u_tlb.u_array.u_macro has no 2 um halo',
            'macro u_translate.u_context.u_array.u_macro stands',
            'pin ing_awvalid on the east edge, not the west',
            'pin egr_wdata[0] on the west edge, not the east',
            'pin egr_wdata[0] on M5 at the west edge',
            'pin clk_core at 50.000 um is not half a pitch off the 0.048 um grid',
            'pin clk_core at 50.000 um is off the block\'s M5 tracks',
            'supply strap of VDD on M5',
            'M9 strap of VSS at x 23.000 um has none of its net at its mirror image',
            'chain 0 mixes clocks clk_core clk_ring',
            '0 chains on clk_core, not 16',
            '1 scan flops in no chain',
        ]
        for text in expected:
            self.assertIn(text, result.stdout)


# Two spare groups, one in the control area and one in a data region on the
# west side, each with a logic cell 10 um away; the groups are 55 um apart.
GROUP = [('nand0', 'NAND2x1'), ('nand1', 'NAND2x1'), ('nor0', 'NOR2x1'), ('nor1', 'NOR2x1'),
         ('inv0', 'INVx2'), ('inv1', 'INVx2'), ('tie', 'TIELOx1'), ('aoi', 'AOI21x1'), ('oai', 'OAI21x1'),
         ('xor', 'XOR2x1'), ('buf_x2', 'BUFx2'), ('buf_x4', 'BUFx4'), ('flop', 'SDFHx1')]
WIDTHS = {'NAND2x1': 324, 'NOR2x1': 324, 'INVx2': 216, 'TIELOx1': 162, 'AOI21x1': 432, 'OAI21x1': 432,
          'XOR2x1': 648, 'BUFx2': 270, 'BUFx4': 378, 'SDFHx1': 1350}
INPUTS = {'NAND2x1': ['A', 'B'], 'NOR2x1': ['A', 'B'], 'INVx2': ['A'], 'AOI21x1': ['A1', 'A2', 'B'],
          'OAI21x1': ['A1', 'A2', 'B'], 'XOR2x1': ['A', 'B'], 'BUFx2': ['A'], 'BUFx4': ['A'], 'SDFHx1': ['D']}
GROUP_SITES = {'00': (60000, 100000), '01': (5000, 100000)}


def spare_layout(drop=(), moved=(), extra_nets=(), chain=('logic_head', 'spare_00_flop', 'spare_01_flop', 'logic_tail'),
                 planned_clocks=None):
    """DEF and plan of the two groups, with a spare left out or moved, pins rewired or the chain reordered."""
    components = ['logic_east NAND2x1_ASAP7_75t_R + PLACED ( 60000 110000 ) N',
                  'logic_west NAND2x1_ASAP7_75t_R + PLACED ( 10000 110000 ) N',
                  'logic_head SDFHx1_ASAP7_75t_R + PLACED ( 60000 95000 ) N',
                  'logic_tail SDFHx1_ASAP7_75t_R + PLACED ( 60000 105000 ) N']
    plan = ['region west_band 0 0 30000 200000']
    nets = {'clk_core': [('PIN', 'clk_core'), ('logic_head', 'CLK'), ('logic_tail', 'CLK')],
            'scan_en': [('PIN', 'scan_en'), ('logic_head', 'SE'), ('logic_tail', 'SE')],
            'scan_in[0]': [('PIN', 'scan_in[0]'), (chain[0], 'SI')],
            'scan_out[0]': [(chain[-1], 'QN'), ('PIN', 'scan_out[0]')],
            'logic_net': [('logic_east', 'Y'), ('logic_west', 'A')]}
    for index, (driver, load) in enumerate(zip(chain, chain[1:])):
        nets['chain_%d' % index] = [(driver, 'QN'), (load, 'SI')]
    rewired = {pin for net, pins in extra_nets for pin in pins}
    for group, (x, y) in sorted(GROUP_SITES.items()):
        plan.append('group %d %s %d %d R0 %s' % (int(group), 'west_band' if x < 30000 else 'control', x, y,
                                                 (planned_clocks or {}).get(group, 'clk_core')))
        low = 'spare_%s_low' % group
        nets[low] = []
        for kind, cell in GROUP:
            name = 'spare_%s_%s' % (group, kind)
            master = cell + '_ASAP7_75t_R'
            plan.append('cell %s %s %s %d %d R0' % (name, kind.rstrip('01'), master, x, y))
            shift = 540 if name in moved else 0
            if name not in drop:
                components.append('%s %s + FIXED ( %d %d ) N' % (name, master, x + shift, y))
                if kind == 'tie':
                    nets[low].append((name, 'L'))
                for pin in INPUTS.get(cell, []):
                    if (name, pin) not in rewired:
                        nets[low].append((name, pin))
                if cell == 'SDFHx1':
                    nets['clk_core'].append((name, 'CLK'))
                    nets['scan_en'].append((name, 'SE'))
            x += WIDTHS[cell]
    for net, pins in extra_nets:
        nets.setdefault(net, []).extend(pins)
    for net in nets:
        nets[net] = [pin for pin in nets[net] if pin[0] not in drop]
    pins = [('clk_core', 'INPUT', 50000), ('scan_en', 'INPUT', 52000), ('scan_in[0]', 'INPUT', 54000),
            ('scan_out[0]', 'OUTPUT', 56000)]
    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN smmu_write ;',
             'UNITS DISTANCE MICRONS 1000 ;', 'DIEAREA ( 0 0 ) ( 100000 200000 ) ;',
             'ROW ROW_0 asap7sc7p5t 0 0 N DO 1851 BY 1 STEP 54 0 ;',
             'ROW ROW_1 asap7sc7p5t 0 199730 FS DO 1851 BY 1 STEP 54 0 ;',
             'COMPONENTS %d ;' % len(components)]
    lines += ['    - %s ;' % component for component in components]
    lines += ['END COMPONENTS', 'PINS %d ;' % len(pins)]
    for name, direction, x in pins:
        lines += ['    - %s + NET %s + DIRECTION %s + USE SIGNAL' % (name, name, direction),
                  '      + PORT', '        + LAYER M5 ( -12 -42 ) ( 12 42 )', '        + FIXED ( %d 42 ) N ;' % x]
    lines += ['END PINS', 'NETS %d ;' % len(nets)]
    for net, members in nets.items():
        lines.append('    - %s %s + USE SIGNAL ;' % (net, ' '.join('( %s %s )' % member for member in members)))
    lines += ['END NETS', 'END DESIGN']
    return '\n'.join(lines) + '\n', '\n'.join(plan) + '\n'


class SpareCellsTest(unittest.TestCase):

    def check(self, edits=None, **changes):
        layout, plan = spare_layout(**changes)
        with tempfile.TemporaryDirectory() as folder:
            def_path = os.path.join(folder, 'spares.def')
            plan_path = os.path.join(folder, 'spare_cells.txt')
            with open(def_path, 'w') as output:
                output.write(layout)
            with open(plan_path, 'w') as output:
                output.write(plan)
            command = [sys.executable, os.path.join(ROOT, 'checks', 'floorplan_check.py'), def_path, '--spares',
                       plan_path, '--lef', os.path.join(KIT, 'asap7sc7p5t_28_R_1x_220121a.lef')]
            if edits is not None:
                edits_path = os.path.join(folder, 'change.edits')
                with open(edits_path, 'w') as output:
                    output.write(''.join('connect %s %s %s\n' % edit for edit in edits))
                command += ['--rewired', edits_path]
            result = subprocess.run(command, capture_output=True, text=True)
        self.assertIn('spares: 2 groups', result.stdout, result.stdout + result.stderr)
        return result, [line for line in result.stdout.splitlines()
                        if line.startswith(('FAIL spare', 'FAIL tie', 'FAIL logic cell'))]

    def test_planned_spares_pass(self):
        result, faults = self.check()
        self.assertEqual(faults, [])
        self.assertRegex(result.stdout, r'data xor 1\d\.\d')

    def test_kind_missing_from_a_region_fails(self):
        result, faults = self.check(drop={'spare_01_xor'})
        self.assertEqual(result.returncode, 1)
        self.assertIn('FAIL spare spare_01_xor is missing', faults)
        self.assertTrue(any('from the nearest xor spare, over 33 um (data)' in fault for fault in faults), faults)

    def test_moved_and_rewired_spares_fail(self):
        result, faults = self.check(moved={'spare_00_aoi'}, extra_nets=[
            ('logic_net', [('spare_00_nand0', 'B'), ('spare_00_nor1', 'Y')])])
        self.assertEqual(result.returncode, 1)
        self.assertIn('FAIL spare spare_00_aoi is not FIXED at its site', faults)
        self.assertIn('FAIL spare spare_00_nand0 input B is not on its tie', faults)
        self.assertIn('FAIL spare spare_00_nor1 output Y is not open', faults)

    def test_spares_rewired_by_a_change_pass(self):
        result, faults = self.check(
            extra_nets=[('logic_net', [('spare_00_nand0', 'B'), ('spare_00_nor1', 'Y')])],
            edits=[('spare_00_nand0', 'B', 'logic_net'), ('spare_00_nor1', 'Y', 'logic_net')])
        self.assertEqual(faults, [])
        self.assertIn('nand 3, nor 3', result.stdout)
        self.assertIn('left, 2 used by the change', result.stdout)

    def test_spare_off_the_change_net_fails(self):
        result, faults = self.check(
            extra_nets=[('logic_net', [('spare_00_nand0', 'B')])],
            edits=[('spare_00_nand0', 'B', 'other_net')])
        self.assertEqual(result.returncode, 1)
        self.assertIn('FAIL spare spare_00_nand0 pin B is on logic_net, not on other_net as the change has it', faults)

    def test_flop_on_the_wrong_clock_fails(self):
        result, faults = self.check(planned_clocks={'01': 'clk_ring'})
        self.assertEqual(result.returncode, 1)
        self.assertIn('FAIL spare spare_01_flop is clocked from clk_core, not clk_ring', faults)

    def test_spare_at_a_chain_end_fails(self):
        result, faults = self.check(chain=('spare_00_flop', 'logic_head', 'logic_tail', 'spare_01_flop'))
        self.assertEqual(result.returncode, 1)
        self.assertIn('FAIL spare spare_00_flop starts a chain', faults)
        self.assertIn('FAIL spare spare_01_flop ends a chain', faults)

    def test_scan_input_off_the_chain_fails(self):
        result, faults = self.check(chain=('logic_head', 'spare_00_flop', 'logic_tail'),
                                    extra_nets=[('spare_01_low', [('spare_01_flop', 'SI')])])
        self.assertEqual(result.returncode, 1)
        self.assertIn('FAIL spare spare_01_flop scan input is not driven along a chain', faults)
        self.assertIn('FAIL spare spare_01_flop drives more than one scan input', faults)


if __name__ == '__main__':
    unittest.main()
