"""The bump feed points of the sign-off configuration and their generator."""

import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
GENERATOR = ROOT / "signoff" / "bump_sources.py"
CONFIG = ROOT / "signoff" / "smmu_write.common.toml"
CASES = ROOT / "tests" / "cases" / "bump_sources"
SHIFT = re.compile(r"^# (VDD|VSS) bumps shifted by (\S+) um in x and (\S+) um in y$", re.MULTILINE)


def generate(*options):
    result = subprocess.run([sys.executable, str(GENERATOR), *options],
                            capture_output=True, text=True, cwd=ROOT)
    return result


def points(text):
    found = {}
    for net in ("VDD", "VSS"):
        block = re.search(r"^sources\.%s = \[\n(.*?)^\]" % net, text, re.MULTILINE | re.DOTALL)
        found[net] = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([0-9.]+), ([0-9.]+)\]', block.group(1))]
    return found


# Regenerates a configuration's sources from the shifts that it names.
def regenerated(path):
    text = Path(path).read_text()
    shifts = {net: (x, y) for net, x, y in SHIFT.findall(text)}
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / "config.toml"
        shutil.copy(path, copy)
        result = generate("--shift-vdd", *shifts["VDD"], "--shift-vss", *shifts["VSS"], "--config", str(copy))
        if result.returncode != 0:
            raise AssertionError(result.stderr)
        return copy.read_text()


class BumpSources(unittest.TestCase):

    def test_committed_sources_are_the_generator_output(self):
        self.assertEqual(regenerated(CONFIG), CONFIG.read_text())

    def test_hand_edited_sources_differ(self):
        case = CASES / "hand_edited.toml"
        self.assertNotEqual(regenerated(case), case.read_text())

    def test_unshifted_pad_feeds_three_straps(self):
        found = points(generate().stdout)
        for x in (6.336, 12.672, 19.008):
            for y in (19.0, 25.0, 31.0):
                self.assertIn((x, y), found["VDD"])
        self.assertNotIn((25.344, 25.0), found["VDD"])

    def test_pad_between_straps_feeds_two(self):
        found = points(generate("--shift-x", "3.168").stdout)
        self.assertIn((12.672, 25.0), found["VDD"])
        self.assertIn((19.008, 25.0), found["VDD"])
        self.assertNotIn((6.336, 25.0), found["VDD"])
        self.assertNotIn((25.344, 25.0), found["VDD"])

    def test_points_lie_on_straps_of_their_rail(self):
        found = points(generate("--shift-x", "12.96", "--shift-y", "25").stdout)
        for net, first in (("VDD", 2), ("VSS", 1)):
            for x, _ in found[net]:
                j = x / 3.168
                self.assertAlmostEqual(j, round(j), places=3)
                self.assertEqual(round(j) % 2, first % 2)

    def test_strap_feed_covers_every_strap_end_to_end(self):
        found = points(generate("--straps").stdout)
        for net, count in (("VDD", 22), ("VSS", 23)):
            straps = sorted({x for x, _ in found[net]})
            self.assertEqual(len(straps), count)
            for strap in straps:
                ys = sorted(y for x, y in found[net] if x == strap)
                self.assertAlmostEqual(ys[0], 0.8)
                self.assertAlmostEqual(ys[-1], 290.8)
                self.assertLessEqual(max(b - a for a, b in zip(ys, ys[1:])), 1.6 + 1e-9)

    def test_config_without_generated_block_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder) / "config.toml"
            copy.write_text("[power]\nmode = \"func\"\n")
            result = generate("--config", str(copy))
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("0 generated source blocks", result.stderr)


if __name__ == "__main__":
    unittest.main()
