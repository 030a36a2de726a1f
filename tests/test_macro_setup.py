"""Worst setup at the SRAM inputs, from small sign-off tables."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

TABLE = """cell\tfakeram7_64x256\t56.0\tu_db.u_macro
cell\tBUFx2_ASAP7_75t_R\t0.1\tbuf1
slack\tmax\tsetup\t0\t-0.200\tu_egress.count[1]$_DFF_P_/D\tegr_awready
slack\tmax\tsetup\t0\t0.0{late}\tu_db.u_macro/addr_in[3]\tu_db.addr_q[3]$_DFF_P_/QN
slack\tmax\tsetup\t0\t0.090\tu_db.u_macro/we_in\tu_db.we_q$_DFF_P_/QN
slack\tmin\thold\t0\t0.001\tu_db.u_macro/addr_in[3]\tu_db.addr_q[3]$_DFF_P_/QN
"""


def write_timing(folder, table=TABLE):
    for number, corner in enumerate(("SS", "TT", "FF")):
        path = folder / "timing" / "func" / corner
        path.mkdir(parents=True)
        (path / "sta.tsv").write_text(table.format(late=3 + number))
    return folder / "timing"


def run(timing):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "macro_setup.py"), str(timing)],
                          capture_output=True, text=True, cwd=ROOT)


class MacroSetup(unittest.TestCase):

    def test_worst_at_each_corner(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run(write_timing(Path(folder)))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertRegex(result.stdout, r"func\s+SS\s+\+30.0\s+2\s+u_db.u_macro/addr_in\[3\]")
        self.assertRegex(result.stdout, r"func\s+FF\s+\+50.0\s+2")

    def test_no_macro_input_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            table = "\n".join(line for line in TABLE.splitlines() if "u_macro/" not in line) + "\n"
            result = run(write_timing(Path(folder), table))
        self.assertEqual(result.returncode, 1)
        self.assertIn("no setup check at an SRAM input", result.stderr)

    def test_no_macro_listed_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run(write_timing(Path(folder), TABLE.replace("fakeram7_64x256", "BUFx4_ASAP7_75t_R")))
        self.assertEqual(result.returncode, 1)
        self.assertIn("no SRAM macro", result.stderr)

    def test_unread_line_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run(write_timing(Path(folder), TABLE + "slack\tmax\tsetup\t0\n"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("unread slack line", result.stderr)

    def test_missing_corner_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            timing = write_timing(Path(folder))
            (timing / "func" / "TT" / "sta.tsv").unlink()
            result = run(timing)
        self.assertEqual(result.returncode, 1)
        self.assertIn("is missing", result.stderr)


if __name__ == "__main__":
    unittest.main()
