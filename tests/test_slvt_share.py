"""The SLVT share check on small netlists and DEFs."""

import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "slvt_share"
CHECK = ROOT / "checks" / "slvt_share.py"


def run_check(design):
    return subprocess.run([sys.executable, str(CHECK), str(design)], capture_output=True, text=True, cwd=ROOT)


class SlvtShare(unittest.TestCase):

    def test_netlist_over_limit_fails(self):
        result = run_check(CASES / "over_limit.v")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("slvt share: 30.0% (3 SLVT, 2 LVT, 5 RVT of 10 standard cells", result.stdout)

    def test_def_within_limit_passes(self):
        result = run_check(CASES / "within_limit.def")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("slvt share: 20.0%", result.stdout)

    def test_taps_fillers_and_decaps_do_not_dilute(self):
        # Counted, the three physical cells would bring 40% down to 25%.
        result = run_check(CASES / "over_limit.def")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("slvt share: 40.0%", result.stdout)

    def test_unread_components_fail(self):
        result = run_check(CASES / "short_components.def")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("COMPONENTS declares 10, 9 read", result.stdout)

    def test_missing_design_fails(self):
        result = run_check(CASES / "absent.def")
        self.assertEqual(result.returncode, 1, result.stdout)


if __name__ == "__main__":
    unittest.main()
