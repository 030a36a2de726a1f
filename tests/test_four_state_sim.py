"""The four-state run on a copy of the RTL whose egr_bready comes from a register without reset."""

import json
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PATCH = ROOT / "tests" / "cases" / "four_state" / "unreset_bready.patch"


class FourState(unittest.TestCase):

    def test_unreset_valid_fails(self):
        files = json.loads((ROOT / "design.json").read_text())["files"]
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder) / "design"
            shutil.copytree(ROOT / "rtl", copy / "rtl")
            subprocess.run(["patch", "-s", "-p1", "-i", str(PATCH)], cwd=copy, check=True)
            rtl = " ".join(str(copy / name) for name in files)
            result = subprocess.run(["make", "--no-print-directory", "check-four-state", "FOUR_STATE_RTL=%s" % rtl,
                                     "FOUR_STATE_NETLIST=", "CHECKS_DIR=%s" % folder],
                                    capture_output=True, text=True, cwd=ROOT)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("four-state rtl: FAIL", result.stdout)
        self.assertIn("UNKNOWN egr_bready = X", result.stdout)

    def test_simulator_without_result_fails(self):
        # A simulator that ends at once with exit 0 and prints nothing is no pass.
        with tempfile.TemporaryDirectory() as folder:
            result = subprocess.run([sys.executable, str(ROOT / "checks" / "four_state_sim"), "--simulator", "true",
                                     "--rtl", "rtl/smmu_pkg.sv", "--models", "tb/cells/ICGx1_ASAP7_75t_R.sv",
                                     "--out", folder],
                                    capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("bench did not finish with 'FOUR-STATE PASS'", result.stdout)

    def test_missing_source_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = subprocess.run([sys.executable, str(ROOT / "checks" / "four_state_sim"), "--simulator", "true",
                                     "--rtl", "rtl/absent.sv", "--models", "tb/cells/ICGx1_ASAP7_75t_R.sv",
                                     "--out", folder],
                                    capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("missing rtl/absent.sv", result.stdout)


if __name__ == "__main__":
    unittest.main()
