"""The hand-off package's generators and read-back on small inputs."""

import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "handoff"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT)


class HandoffConstraints(unittest.TestCase):

    def test_committed_constraints_become_plain(self):
        with tempfile.TemporaryDirectory() as folder:
            out = Path(folder) / "func_slow.sdc"
            result = run("handoff_sdc.py", ROOT / "constraints" / "func.sdc", "--arrivals",
                         CASES / "arrivals_func_slow.txt", "--corner", "slow", "--out", out)
            self.assertEqual(result.returncode, 0, result.stdout)
            text = out.read_text()
        self.assertNotIn("/opt/signoff", text)
        self.assertNotIn("at_mean_arrival", text)
        self.assertNotIn("clock_tree_built", text)
        self.assertIn("Written by flow/handoff_sdc.py", text)
        # 812 ps outside, plus the reference register's late arrival of 332.393 ps
        self.assertIn("set_input_delay -clock clk_core -max 1144.4 $inputs", text)
        self.assertIn("set_input_delay -clock clk_core -min 282.1 $inputs", text)
        self.assertIn("set_output_delay -clock clk_core -max 529.9 $outputs", text)
        self.assertIn("set_output_delay -clock clk_core -min -332.4 $outputs", text)
        self.assertIn("set_input_delay -clock clk_ring -max 2642.4 $inputs", text)
        self.assertIn("set_propagated_clock [all_clocks]", text)

    def test_helper_left_in_a_bound_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            out = Path(folder) / "func_slow.sdc"
            result = run("handoff_sdc.py", CASES / "helper_left.sdc", "--arrivals", CASES / "arrivals_func_slow.txt",
                         "--corner", "slow", "--out", out)
            self.assertFalse(out.exists())
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("line left with the sign-off helper: set_max_delay", result.stdout)

    def test_clock_without_arrival_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            arrivals = Path(folder) / "arrivals.txt"
            arrivals.write_text((CASES / "arrivals_func_slow.txt").read_text().splitlines()[0] + "\n")
            result = run("handoff_sdc.py", ROOT / "constraints" / "func.sdc", "--arrivals", arrivals,
                         "--corner", "slow", "--out", Path(folder) / "func_slow.sdc")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("no arrival of clk_ring", result.stdout)

    def test_sdc_naming_the_helper_stops_the_read(self):
        with tempfile.TemporaryDirectory() as folder:
            package = Path(folder) / "package"
            (package / "sdc").mkdir(parents=True)
            for mode in ("func", "shift"):
                for corner in ("slow", "typical", "fast"):
                    (package / "sdc" / ("%s_%s.sdc" % (mode, corner))).write_text("create_clock -period 10 clk\n")
            shutil.copy(CASES / "helper_left.sdc", package / "sdc" / "shift_fast.sdc")
            result = run("handoff_read.py", "--package", package, "--kit", folder, "--macros", "none",
                         "--timer", "false", "--out", Path(folder) / "read")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("shift_fast.sdc line 3 names the sign-off helper: source /opt/signoff/sdc.tcl", result.stdout)


class HandoffAbstract(unittest.TestCase):

    def abstract(self, lef_text, folder):
        lef = Path(folder) / "raw.lef"
        lef.write_text(lef_text)
        return run("abstract_lef.py", lef, "--supply-shapes", CASES / "small_block_m9.txt",
                   "--out", Path(folder) / "block.lef")

    def test_small_block_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            text = (CASES / "small_block.lef").read_text().replace(
                "    LAYER M8 ;\n", "    LAYER M9 ;\n     RECT  0 0 10.8 21.648 ;\n    LAYER M8 ;\n")
            result = self.abstract(text, folder)
            self.assertEqual(result.returncode, 0, result.stdout)
            written = (Path(folder) / "block.lef").read_text()
        self.assertNotIn("LAYER M9 ;\n     RECT  0 0 10.8", written)
        self.assertIn("1 M9 blockage left out", result.stdout)
        self.assertIn("west  edge M4: 1 pins", result.stdout)

    def test_supply_shape_outside_the_pins_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            text = (CASES / "small_block.lef").read_text().replace("RECT  4.24 0 5.84 21.648", "RECT  4.24 0 5.84 11.0")
            result = self.abstract(text, folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("VSS shape (4.24, 0.0, 5.84, 21.648) lies outside the VSS pins", result.stdout)

    def test_pin_on_the_north_edge_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            text = (CASES / "small_block.lef").read_text().replace("RECT  3.84 0 3.864 0.07", "RECT  3.84 21.578 3.864 21.648")
            result = self.abstract(text, folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("pin south_m5 on the north edge is on M5", result.stdout)


class HandoffSlacks(unittest.TestCase):

    def compare(self, mode, reference, other, folder):
        return run("slack_compare.py", "--mode", mode, "--corner", "slow", CASES / reference, CASES / other,
                   "--out", Path(folder) / "compare.rpt")

    def test_model_near_flat_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.compare("model", "slack_flat.txt", "slack_model.txt", folder)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("input to register, setup          1         -2.2         -2.2", result.stdout)

    def test_model_far_from_flat_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.compare("model", "slack_flat.txt", "slack_model_far.txt", folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("egr_wdata[0] hold: model +15.1 ps from flat", result.stdout)

    def test_package_constraints_below_committed_pass(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.compare("constraints", "slack_committed.txt", "slack_package.txt", folder)
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_package_constraints_above_committed_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.compare("constraints", "slack_committed.txt", "slack_package_optimistic.txt", folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("egr_wdata[0] setup: 1.7 ps above the committed constraints", result.stdout)

    def test_port_timed_on_one_side_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            short = Path(folder) / "short.txt"
            short.write_text("".join((CASES / "slack_model.txt").read_text().splitlines(True)[:-1]))
            result = run("slack_compare.py", "--mode", "model", "--corner", "slow", CASES / "slack_flat.txt", short,
                         "--out", Path(folder) / "compare.rpt")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("1 port checks timed on one side only", result.stdout)


class HandoffReadBack(unittest.TestCase):

    def read_back(self, lef_text, folder):
        package = Path(folder) / "package"
        (package / "lef").mkdir(parents=True)
        (package / "liberty").mkdir()
        (package / "lef" / "smmu_write.lef").write_text(lef_text)
        shutil.copy(CASES / "small_block.lib", package / "liberty" / "smmu_write_slow.lib")
        result = subprocess.run(["make", "--no-print-directory", "handoff-top", "HANDOFF_DIR=%s" % package,
                                 "HANDOFF_CHECK_DIR=%s" % (Path(folder) / "check")],
                                capture_output=True, text=True, cwd=ROOT)
        return result

    def test_small_block_pair_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.read_back((CASES / "small_block.lef").read_text(), folder)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("pins without access: 0", result.stdout)
        self.assertIn("routed nets: 12, router violations: 0, wiring faults: 0", result.stdout)
        self.assertIn("3 of 3 on the lower copy meet one of the same net on the upper", result.stdout)

    def test_supply_straps_too_close_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            text = (CASES / "small_block.lef").read_text().replace("RECT  4.24 0 5.84 21.648", "RECT  2.9 0 4.5 21.648")
            result = self.read_back(text, folder)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("different nets at least 0.30 um apart (spacing 1.00 um), 4 pairs closer", result.stdout)

    def test_pin_off_the_tracks_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            text = (CASES / "small_block.lef").read_text().replace("RECT  0 6.4 0.07 6.432", "RECT  0 6.432 0.07 6.464")
            result = self.read_back(text, folder)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("pin access failed (DRT-0073)", result.stdout)


if __name__ == "__main__":
    unittest.main()
