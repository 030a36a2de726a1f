"""The scan chain description on a small stitched netlist with two chains."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
NETLIST = ROOT / "tests" / "cases" / "scan_shift" / "two_chains.v"
CUT = ROOT / "tests" / "cut_scan_chain.py"
SCRIPT = ROOT / "flow" / "scan_chains.py"
LIBERTY = [ROOT / "build" / "lib" / ("asap7_restricted_%s_SS.lib" % vt) for vt in ("RVT", "LVT", "SLVT")]


def describe(netlist, folder):
    out = Path(folder) / "chains.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--liberty", *map(str, LIBERTY),
                             "--chains", "2", "--out", str(out)], capture_output=True, text=True)
    return result, out


class ScanChains(unittest.TestCase):

    def test_two_chains_described(self):
        with tempfile.TemporaryDirectory() as folder:
            result, out = describe(NETLIST, folder)
            self.assertEqual(result.returncode, 0, result.stdout)
            text = out.read_text()
        self.assertIn("      0  scan_in[0]    scan_out[0]    clk_core       3  -", text)
        self.assertIn("      1  scan_in[1]    scan_out[1]    clk_ring       2  +", text)
        self.assertIn("     1 + core_reg_0\n     2 - core_reg_1\n     3 + core_reg_2", text)

    def test_cut_chain_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = Path(folder) / "cut.v"
            subprocess.run([sys.executable, str(CUT), str(NETLIST), str(netlist), "core_reg_1"], check=True,
                           capture_output=True)
            result, out = describe(netlist, folder)
            self.assertFalse(out.exists())
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("scan input of core_reg_1 is undriven", result.stdout)

    def test_register_fed_twice_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = Path(folder) / "short.v"
            netlist.write_text(NETLIST.read_text().replace(".SI(core_q1)", ".SI(core_q0)"))
            result, _ = describe(netlist, folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("core_reg_0 feeds the scan inputs of both", result.stdout)

    def test_missing_liberty_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            out = Path(folder) / "chains.txt"
            result = subprocess.run([sys.executable, str(SCRIPT), str(NETLIST), "--liberty", str(LIBERTY[0]),
                                     "--chains", "2", "--out", str(out)], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("cells without a Liberty view", result.stdout)


if __name__ == "__main__":
    unittest.main()
