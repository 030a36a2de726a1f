"""The hand-off package's generators and read-back on small inputs."""

import os
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "handoff"


def run(script, *arguments, environment=None):
    return subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT, env=environment)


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

    def test_grade_period_sets_the_shares(self):
        with tempfile.TemporaryDirectory() as folder:
            out = Path(folder) / "func_slow.sdc"
            environment = dict(os.environ, CORE_PERIOD_PS="1000")
            result = run("handoff_sdc.py", ROOT / "constraints" / "func.sdc", "--arrivals",
                         CASES / "arrivals_func_slow.txt", "--corner", "slow", "--out", out,
                         environment=environment)
            self.assertEqual(result.returncode, 0, result.stdout)
            text = out.read_text()
        self.assertNotIn("::env", text)
        self.assertNotIn("$core_period", text)
        self.assertIn("create_clock -name clk_core -period 1000 [get_ports clk_core]", text)
        # 65% of 1000 ps outside, plus the late arrival of 332.393 ps
        self.assertIn("set_input_delay -clock clk_core -max 982.4 $inputs", text)
        self.assertIn("set_max_transition 200 [current_design]", text)
        self.assertIn("set_max_delay 1000 -ignore_clock_latency", text)

    def test_unread_environment_setting_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            source = Path(folder) / "func.sdc"
            text = (ROOT / "constraints" / "func.sdc").read_text()
            source.write_text(text.replace("set core_period $::env(CORE_PERIOD_PS)",
                                           "set core_period [expr {$::env(CORE_PERIOD_PS) + 0}]"))
            result = run("handoff_sdc.py", source, "--arrivals", CASES / "arrivals_func_slow.txt",
                         "--corner", "slow", "--out", Path(folder) / "func_slow.sdc")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("unread setting from the environment", result.stdout)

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
                "    LAYER M8 ;\n", "    LAYER M9 ;\n     RECT  0 0 12.672 21.648 ;\n    LAYER M8 ;\n")
            result = self.abstract(text, folder)
            self.assertEqual(result.returncode, 0, result.stdout)
            written = (Path(folder) / "block.lef").read_text()
        self.assertNotIn("LAYER M9 ;\n     RECT  0 0 12.672", written)
        self.assertIn("1 M9 blockage left out", result.stdout)
        self.assertIn("west  edge M4: 1 pins", result.stdout)
        self.assertIn("south edge M5: 1 pins", result.stdout)

    def test_supply_shape_outside_the_pins_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            text = (CASES / "small_block.lef").read_text().replace("RECT  2.368 0 3.968 21.648",
                                                                   "RECT  2.368 0 3.968 11.0")
            result = self.abstract(text, folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("VSS shape (2.368, 0.0, 3.968, 21.648) lies outside the VSS pins", result.stdout)

    def test_pin_on_the_north_edge_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            text = (CASES / "small_block.lef").read_text().replace("RECT  3.852 0 3.876 0.084",
                                                                   "RECT  3.852 21.564 3.876 21.648")
            result = self.abstract(text, folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("pin south_m5 on the north edge is on M5", result.stdout)

    def test_pin_on_m6_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            text = (CASES / "small_block.lef").read_text().replace("LAYER M4 ;\n        RECT  0 4.812 0.084 4.836",
                                                                   "LAYER M6 ;\n        RECT  0 4.8 0.07 4.832")
            result = self.abstract(text, folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("pin west_m4 on the west edge is on M6", result.stdout)

    def test_pin_on_the_grid_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            text = (CASES / "small_block.lef").read_text().replace("RECT  0 4.812 0.084 4.836", "RECT  0 4.788 0.084 4.812")
            result = self.abstract(text, folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("pin west_m4 on the west edge is not half a pitch off the 0.048 um grid", result.stdout)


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

    def read_back(self, lef_text, folder, *settings):
        package = Path(folder) / "package"
        (package / "lef").mkdir(parents=True)
        (package / "liberty").mkdir()
        (package / "lef" / "smmu_write.lef").write_text(lef_text)
        shutil.copy(CASES / "small_block.lib", package / "liberty" / "smmu_write_slow.lib")
        result = subprocess.run(["make", "--no-print-directory", "handoff-top", "HANDOFF_DIR=%s" % package,
                                 "HANDOFF_CHECK_DIR=%s" % (Path(folder) / "check"), *settings],
                                capture_output=True, text=True, cwd=ROOT)
        return result

    def test_small_block_copies_pass(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.read_back((CASES / "small_block.lef").read_text(), folder)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("track patterns of the top: M4 1, M5 1, M6 1, M7 1", result.stdout)
        for orient in ("R0", "MX", "MY", "R180"):
            self.assertEqual(result.stdout.count(" %s " % orient), 6, orient)
        self.assertIn("pins off the top's tracks: 0", result.stdout)
        self.assertIn("pins without access: 0", result.stdout)
        self.assertIn("routed nets: 24, router violations: 0, wiring faults: 0", result.stdout)
        self.assertIn("12 of 12 on the lower copies meet one of the same net on the upper", result.stdout)
        self.assertIn("nets alternating, VSS at x = 15.876 um: 24 of 24", result.stdout)

    def test_supply_straps_too_close_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            text = (CASES / "small_block.lef").read_text().replace("RECT  8.704 0 10.304 21.648",
                                                                   "RECT  7.436 0 9.036 21.648")
            result = self.read_back(text, folder)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("different nets at least 0.300 um apart (spacing 1.00 um)", result.stdout)

    def test_pin_off_the_tracks_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            text = (CASES / "small_block.lef").read_text().replace("RECT  0 4.812 0.084 4.836", "RECT  0 4.824 0.084 4.848")
            result = self.read_back(text, folder)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("pins off the top's tracks: 8 u_c0_lower/west_m4", result.stdout)

    def test_copy_off_the_grid_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.read_back((CASES / "small_block.lef").read_text(), folder, "HANDOFF_TOP_SHIFT=0.012")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("pins off the top's tracks: 3 u_c3_upper/", result.stdout)
        self.assertIn("9 of 12 on the lower copies meet", result.stdout)
        self.assertIn("VSS at x = 15.876 um: 21 of 24", result.stdout)

    # 1.5 pitches wider, as release 1.0 was against release 1.1
    def test_width_off_the_grids_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            text = (CASES / "small_block.lef").read_text().replace("12.672", "12.744").replace(
                "RECT  12.588 7.212 12.744 7.236", "RECT  12.66 7.212 12.744 7.236")
            result = self.read_back(text, folder)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("pins off the top's tracks: 4 ", result.stdout)
        self.assertNotIn(": 24 of 24", result.stdout)


if __name__ == "__main__":
    unittest.main()
