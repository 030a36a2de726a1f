"""The scan shift simulation on a small stitched netlist with two chains."""

import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
NETLIST = ROOT / "tests" / "cases" / "scan_shift" / "two_chains.v"
CUT = ROOT / "tests" / "cut_scan_chain.py"
KIT_VERILOG = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"


def run_make(folder, netlist):
    return subprocess.run(["make", "--no-print-directory", "check-scan", "SCAN_NETLIST=%s" % netlist,
                           "SCAN_CHAINS=2", "SCAN_RING_CHAINS=1", "CHECKS_DIR=%s" % folder],
                          capture_output=True, text=True, cwd=ROOT)


class ScanShift(unittest.TestCase):

    def test_two_chains_pass(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_make(folder, NETLIST)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("chain  0 on clk_core:     3 flops", result.stdout)
        self.assertIn("chain  1 on clk_ring:     2 flops", result.stdout)

    def test_cut_chain_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = Path(folder) / "cut.v"
            subprocess.run([sys.executable, str(CUT), str(NETLIST), str(netlist), "core_reg_1"], check=True,
                           capture_output=True)
            result = run_make(folder, netlist)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("chain  0 on clk_core: FAIL", result.stdout)
        self.assertIn("chain  1 on clk_ring:     2 flops", result.stdout)

    def test_register_left_out_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = Path(folder) / "short.v"
            text = NETLIST.read_text().replace(".SI(core_q1)", ".SI(core_q0)")
            netlist.write_text(text)
            result = run_make(folder, netlist)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("chain  0 on clk_core:     2 flops", result.stdout)
        self.assertIn("chains hold 4 flops, the netlist has 5 scan flops", result.stdout)

    def test_chain_crossing_clocks_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = Path(folder) / "crossing.v"
            text = NETLIST.read_text().replace("ring_reg_0 (.CLK(clk_ring)", "ring_reg_0 (.CLK(clk_core)")
            netlist.write_text(text)
            result = run_make(folder, netlist)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("chain  0 on clk_core:     3 flops", result.stdout)
        self.assertIn("chain  1 on clk_ring: FAIL", result.stdout)

    def test_simulator_without_output_fails(self):
        # A run that ends at once with exit 0 and no shift log is no pass.
        with tempfile.TemporaryDirectory() as folder:
            result = subprocess.run([sys.executable, str(ROOT / "checks" / "scan_shift_sim"), "--simulator", "true",
                                     "--netlist", str(NETLIST), "--chains", "2", "--ring-chains", "1", "--kit-verilog",
                                     str(KIT_VERILOG), "--out", folder],
                                    capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("0 of 652 shift cycles in the log", result.stdout)

    def test_wrong_chain_count_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = subprocess.run(["make", "--no-print-directory", "check-scan", "SCAN_NETLIST=%s" % NETLIST,
                                     "SCAN_CHAINS=17", "CHECKS_DIR=%s" % folder],
                                    capture_output=True, text=True, cwd=ROOT)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("scan_in is 2 bits wide for 17 chains", result.stdout)


if __name__ == "__main__":
    unittest.main()
