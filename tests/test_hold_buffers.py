"""Hold buffer ceiling: counts only hold repair's buffers and stops on a DEF it cannot read."""

import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "hold_buffers"


def run(design, ceiling):
    return subprocess.run([sys.executable, str(ROOT / "checks" / "hold_buffers.py"), str(design), "--max", str(ceiling)],
                          capture_output=True, text=True)


class HoldBuffers(unittest.TestCase):

    def test_within_ceiling_passes(self):
        result = run(CASES / "three.def", 3)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("pass, 3 in", result.stdout)

    def test_over_ceiling_fails(self):
        result = run(CASES / "three.def", 2)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL, 3 in", result.stdout)

    def test_miscounted_section_fails(self):
        result = run(CASES / "short_components.def", 10)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("declares 6, 5 read", result.stdout)

    def test_missing_file_fails(self):
        result = run(CASES / "missing.def", 10)
        self.assertEqual(result.returncode, 1, result.stdout)


if __name__ == "__main__":
    unittest.main()
