import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..')
sys.path.insert(0, os.path.join(ROOT, 'flow'))
import netlist_sim  # noqa: E402

# the restricted library that make lib builds
LIBERTY = [os.path.join(ROOT, 'build', 'lib', 'asap7_restricted_RVT_SS.lib')]

NETLIST = '''module top (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;
 wire n1;
 wire n2;
 wire q;
 wire qn;
 NAND2x1_ASAP7_75t_R g1 (.A(a), .B(qn), .Y(n1));
 INVx1_ASAP7_75t_R g2 (.A(n1), .Y(n2));
 AOI21x1_ASAP7_75t_R g3 (.A1(n2), .A2(b), .B(a), .Y(y));
 SDFHx1_ASAP7_75t_R \\state$_DFF_P_  (.CLK(clk), .D(n2), .QN(qn), .SE(a), .SI(b));
endmodule
'''


class NetlistSimTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = os.path.join(self.folder.name, 'top.v')
        with open(self.path, 'w') as output:
            output.write(NETLIST)
        self.netlist = netlist_sim.Netlist(self.path, LIBERTY)

    def tearDown(self):
        self.folder.cleanup()

    def test_functions_follow_the_cells(self):
        width = 256
        mask = (1 << width) - 1
        outputs = self.netlist.register_outputs()
        self.assertEqual(outputs['state'], ('qn', True))
        a, b, state = 0x0F0F << 100, 0x3333 << 100, 0x5555 << 100
        vectors = self.netlist.simulate({'a': a, 'b': b, 'qn': ~state & mask}, width)
        self.assertEqual(vectors['n2'], a & ~state & mask)
        self.assertEqual(vectors['y'], ~((a & ~state & b) | a) & mask)

    def test_unconnected_input_fails(self):
        with open(self.path, 'w') as output:
            output.write(NETLIST.replace('.B(qn), ', ''))
        netlist = netlist_sim.Netlist(self.path, LIBERTY)
        with self.assertRaises(ValueError):
            netlist.simulate({}, 64)


class RenameRegistersTest(unittest.TestCase):

    def run_rename(self, register_map):
        with tempfile.TemporaryDirectory() as folder:
            paths = [os.path.join(folder, name) for name in ('map.txt', 'registers.tsv', 'top.v')]
            for path, text in zip(paths, (register_map, '# source\tfate\tinstance\n'
                                          'u_regs.flag\tkept\tu_regs.flag$_SDFF_PP0_\tQN\tinverted\t-\n', NETLIST)):
                with open(path, 'w') as output:
                    output.write(text)
            result = subprocess.run([sys.executable, os.path.join(ROOT, 'flow', 'rename_registers.py')] + paths,
                                    capture_output=True, text=True)
            with open(paths[2]) as netlist:
                return result, netlist.read()

    def test_spare_takes_the_register_name(self):
        result, text = self.run_rename('g2 u_regs.flag\n')
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn('INVx1_ASAP7_75t_R \\u_regs.flag$_SDFF_PP0_  (', text)

    def test_missing_instance_fails(self):
        result, _ = self.run_rename('spare_99_flop u_regs.flag\n')
        self.assertEqual(result.returncode, 1)
        self.assertIn('no instance spare_99_flop', result.stderr)


if __name__ == '__main__':
    unittest.main()
