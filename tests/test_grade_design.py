"""The 1 GHz grade's design description differs from the release's only in the core clock."""

import json
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def without_core_clock(design):
    design = dict(design)
    design["clocks"] = [clock for clock in design["clocks"] if clock["port"] != "clk_core"]
    return design


class GradeDesign(unittest.TestCase):

    def test_only_the_core_clock_differs(self):
        release = json.loads((ROOT / "design.json").read_text())
        grade = json.loads((ROOT / "design_1ghz.json").read_text())
        self.assertEqual(without_core_clock(release), without_core_clock(grade))
        core = [clock for clock in grade["clocks"] if clock["port"] == "clk_core"]
        self.assertEqual(core, [{"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}])


if __name__ == "__main__":
    unittest.main()
