"""Endpoint slacks by class, and worst paths, from small sign-off reports."""

import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "slack_classes"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT)


class SlackClasses(unittest.TestCase):

    def test_classes_and_corners(self):
        result = run("slack_classes.py", CASES / "timing")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("SS      -120.0          -170.0    2        4          +4.0", result.stdout)
        self.assertRegex(result.stdout, r"register gate enable: egress\s+1\s+1\s+-120.0")
        self.assertRegex(result.stdout, r"counter and sync compares\s+1\s+1\s+-50.0")
        self.assertRegex(result.stdout, r"egress port in\s+0\s+1\s+\+30.0")
        self.assertRegex(result.stdout, r"walker\s+0\s+0\s+none")

    def test_unread_line_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            timing = Path(folder) / "timing"
            shutil.copytree(CASES / "timing", timing)
            report = timing / "func" / "TT" / "sta.tsv"
            report.write_text(report.read_text() + "slack\tmax\tsetup\t0\t-0.2\n")
            result = run("slack_classes.py", timing)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("unread slack line", result.stdout)

    def test_missing_corner_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            timing = Path(folder) / "timing"
            shutil.copytree(CASES / "timing", timing)
            shutil.rmtree(timing / "func" / "FF")
            result = run("slack_classes.py", timing)
        self.assertEqual(result.returncode, 1, result.stdout)


class PathStages(unittest.TestCase):

    def test_path_without_slack_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            report = Path(folder) / "paths.rpt"
            report.write_text("Startpoint: a\nEndpoint: b\n")
            result = run("path_stages.py", report)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("has no slack line", result.stdout)


if __name__ == "__main__":
    unittest.main()
