"""IR sweep: configuration copies, and the verdict read from the cases' reports."""

import os
import shutil
import subprocess
import sys
import tempfile
import tomllib
import unittest
from pathlib import Path
from types import SimpleNamespace

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "ir_sweep"
SCRIPT = ROOT / "checks" / "ir_sweep.py"
RUNNER = ROOT / "checks" / "run_own_check.sh"
sys.path.insert(0, str(ROOT / "checks"))
sys.path.insert(0, str(ROOT / "signoff"))
import bump_sources  # noqa: E402
import ir_sweep  # noqa: E402


# A sweep folder with every case passing, and the named cases given other reports
def sweep(folder, reports=None):
    reports = reports or {}
    for shift in ir_sweep.SHIFTS:
        case = Path(folder) / ir_sweep.case_name(shift)
        (case / "signoff").mkdir(parents=True)
        shutil.copy(CASES / "run.json", case / "run.json")
        report = reports.get(shift, "within_share.json")
        if report is not None:
            shutil.copy(CASES / report, case / "signoff" / "report.json")
    return Path(folder)


def read(folder):
    return subprocess.run([sys.executable, str(SCRIPT), "--read", str(folder), "--share-pct", "2"],
                          capture_output=True, text=True, cwd=ROOT)


class ReadCases(unittest.TestCase):

    def test_all_within_share_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = read(sweep(folder))
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertIn("worst VDD 1.681% (11.80 mV)", result.stdout)
            self.assertIn("worst VSS 1.337% (9.36 mV)", result.stdout)
            table = (Path(folder) / "table.rst").read_text()
            self.assertEqual(table.count("u_sync.u_complete_count.u_macro (72.868, 44.316)"), len(ir_sweep.SHIFTS))

    def test_missing_report_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = read(sweep(folder, {(12.96, 25.0): None}))
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("shift 12.96, 25: no report", result.stdout)

    def test_unparsed_item_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = read(sweep(folder, {(3.168, 0.0): "unparsed.json"}))
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("drop/VSS unread", result.stdout)

    def test_drop_over_share_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = read(sweep(folder, {(29.088, 0.0): "over_share.json"}))
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("the worst VDD drop of 2.310% is above the block's 2% share of the 3% limit", result.stdout)

    def test_failed_ir_check_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = read(sweep(folder, {(0.0, 0.0): "ir_failed.json"}))
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("check ir is fail", result.stdout)

    def test_run_without_record_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            sweep(folder)
            (Path(folder) / "45.216_0" / "run.json").unlink()
            result = read(folder)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("the run did not complete", result.stdout)


class OwnCheck(unittest.TestCase):

    def run_check(self, folder):
        with tempfile.TemporaryDirectory() as pending_folder:
            pending = Path(pending_folder) / "pending"
            pending.write_text("")
            environment = dict(os.environ, PENDING=str(pending))
            return subprocess.run(["sh", str(RUNNER), "ir_sweep", "IR_SWEEP_READ=%s" % folder],
                                  capture_output=True, text=True, cwd=ROOT, env=environment)

    def test_drop_over_share_fails_the_check(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(sweep(folder, {(42.048, 25.0): "over_share.json"}))
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("ir_sweep: FAIL", result.stdout)

    def test_cases_within_share_pass_the_check(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(sweep(folder))
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertIn("ir_sweep: PASS", result.stdout)


class ConfigurationCopy(unittest.TestCase):

    def test_copy_feeds_both_rails_at_the_shift(self):
        for name in ("smmu_write.toml", "smmu_write_1ghz.toml"):
            config = ROOT / "signoff" / name
            with tempfile.TemporaryDirectory() as folder:
                copy = ir_sweep.copy_configuration(config, Path(folder), (42.048, 25.0))
                self.assertEqual(copy.name, name)
                original = tomllib.loads(config.read_text())
                copied = tomllib.loads(copy.read_text())
                self.assertEqual(copied["files"], original["files"])
                self.assertEqual(copied["include"][0], original["include"][0])
                common = (ROOT / copied["include"][1]).resolve()
                self.assertEqual(common.parent, Path(folder).resolve())
                options = SimpleNamespace(shift_x=42.048, shift_y=25.0, shift_vdd=None, shift_vss=None, straps=False)
                expected = bump_sources.sources(options)
                self.assertIn(expected, common.read_text())
                sources = tomllib.loads(common.read_text())["power"]["sources"]
                for net in ("VDD", "VSS"):
                    points = [(x, y) for _, x, y in sources[net]]
                    self.assertEqual(points, bump_sources.bump_points(net, 42.048, 25.0))


if __name__ == "__main__":
    unittest.main()
