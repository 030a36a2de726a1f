"""The banned-cell check on small netlists and a small GDS."""

import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "banned_cells"
CHECK = ROOT / "checks" / "banned_cells.py"
LIB_DIR = ROOT / "build" / "lib"


def run_check(python, design):
    return subprocess.run([python, str(CHECK), "--lib-dir", str(LIB_DIR), str(design)],
                          capture_output=True, text=True, cwd=ROOT)


class BannedCells(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        subprocess.run(["make", "lib"], cwd=ROOT, check=True, capture_output=True)

    def test_netlist_with_banned_cells_fails(self):
        result = run_check(sys.executable, CASES / "uses_banned.v")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("AOI21xp33_ASAP7_75t_L", result.stdout)
        self.assertIn("AO31x2_ASAP7_75t_SL", result.stdout)
        self.assertNotIn("NAND2x1_ASAP7_75t_R", result.stdout)

    def test_clean_netlist_passes(self):
        result = run_check(sys.executable, CASES / "clean.v")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_missing_netlist_fails(self):
        result = run_check(sys.executable, CASES / "not_written.v")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("no such file", result.stdout)

    def test_gds_with_banned_cell_fails(self):
        # The GDS is drawn at run time, since committed layouts are not wanted.
        python = os.environ.get("PYTHON_EXE", "python3")
        with tempfile.TemporaryDirectory() as folder:
            gds = Path(folder) / "sample.gds"
            draw = ("import klayout.db as db, sys\n"
                    "layout = db.Layout()\n"
                    "top = layout.create_cell('sample')\n"
                    "for name in ('INVx2_ASAP7_75t_R', 'HB1xp67_ASAP7_75t_R'):\n"
                    "    top.insert(db.CellInstArray(layout.create_cell(name).cell_index(), db.Trans()))\n"
                    "layout.write(sys.argv[1])\n")
            subprocess.run([python, "-c", draw, str(gds)], check=True)
            result = run_check(python, gds)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("HB1xp67_ASAP7_75t_R", result.stdout)
        self.assertNotIn("INVx2_ASAP7_75t_R ", result.stdout)


if __name__ == "__main__":
    unittest.main()
