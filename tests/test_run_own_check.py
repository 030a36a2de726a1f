"""Own checks against tb/pending: a failure passes only as an open item with its reason."""

import os
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "slvt_share"
RUNNER = ROOT / "checks" / "run_own_check.sh"


def run_slvt(design, pending_rows):
    with tempfile.TemporaryDirectory() as folder:
        pending = Path(folder) / "pending"
        pending.write_text(pending_rows)
        environment = dict(os.environ, PENDING=str(pending))
        return subprocess.run(["sh", str(RUNNER), "slvt_share", "SLVT_DESIGN=%s" % design],
                              capture_output=True, text=True, cwd=ROOT, env=environment)


class RunOwnCheck(unittest.TestCase):

    def test_failure_without_row_fails(self):
        result = run_slvt(CASES / "over_limit.v", "")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("slvt_share: FAIL", result.stdout)

    def test_failure_with_row_is_open(self):
        result = run_slvt(CASES / "over_limit.v", "slvt_share  30% on the sample netlist, Vt not yet recovered\n")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("slvt_share: OPEN  30% on the sample netlist, Vt not yet recovered", result.stdout)

    def test_row_without_reason_fails(self):
        result = run_slvt(CASES / "over_limit.v", "slvt_share\n")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("gives no figure or cause", result.stdout)

    def test_sign_off_row_does_not_cover_own_check(self):
        result = run_slvt(CASES / "over_limit.v", "smmu_write:slvt_share  30%\n")
        self.assertEqual(result.returncode, 1, result.stdout)

    def test_row_under_passing_check_fails(self):
        result = run_slvt(CASES / "within_limit.def", "slvt_share  30% at placement\n")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("still lists it", result.stdout)

    def test_passing_check_passes(self):
        result = run_slvt(CASES / "within_limit.def", "")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("slvt_share: PASS", result.stdout)

    def test_unknown_check_fails(self):
        result = subprocess.run(["sh", str(RUNNER), "area_share"], capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
