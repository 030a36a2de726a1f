"""The abstract summary against a kept one, on a small block."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "abstract"
CHECK = ROOT / "checks" / "abstract_summary.py"
LEF = (CASES / "block.lef").read_text()


def run_check(text):
    with tempfile.TemporaryDirectory() as folder:
        lef = Path(folder) / "block.lef"
        lef.write_text(text)
        return subprocess.run([sys.executable, str(CHECK), str(lef), "--against", str(CASES / "block_summary.txt")],
                              capture_output=True, text=True, cwd=ROOT)


class AbstractSummary(unittest.TestCase):

    def test_same_abstract_passes(self):
        result = run_check(LEF)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("abstract: pass, outline, 3 pins", result.stdout)

    def test_moved_pin_fails(self):
        result = run_check(LEF.replace("20.076 5.004 20.16 5.028", "20.076 5.436 20.16 5.460"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("missing: pin data[0] M4 20.076 5.004 20.160 5.028", result.stdout)

    def test_pin_on_another_layer_fails(self):
        result = run_check(LEF.replace("LAYER M5 ;", "LAYER M7 ;"))
        self.assertEqual(result.returncode, 1, result.stdout)

    def test_other_outline_fails(self):
        result = run_check(LEF.replace("SIZE 20.16 BY 10.8", "SIZE 20.16 BY 11.016"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("new:     size 20.16 BY 11.016", result.stdout)

    def test_lost_blocked_layer_fails(self):
        result = run_check(LEF.replace("    LAYER SLVTN ;\n     RECT  0 0 20.16 10.8 ;\n", ""))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("missing: obs SLVTN", result.stdout)

    def test_unparsed_shape_fails(self):
        result = run_check(LEF.replace("RECT  2.368 0 3.968 10.8 ;", "POLYGON 2.368 0 3.968 10.8 2.368 10.8 ;"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("unparsed statement POLYGON", result.stdout)


if __name__ == "__main__":
    unittest.main()
