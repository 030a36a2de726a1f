#!/usr/bin/env python3
"""Read the hand-off package with nothing but itself and the kit.

No constraint file may name the sign-off installation or its helper. The
package's own script rebuilds the restricted library from the kit, and must
remove exactly the cells that the package lists. The open timer then reads
the netlist, each mode and corner's constraints and the parasitics, with the
given folders hidden, and must print no warning or error while it reads the
constraints.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LIBERTY_CORNER = {"slow": "SS", "typical": "TT", "fast": "FF"}
VTS = ("RVT", "LVT", "SLVT")
HELPER = re.compile(r"/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built|^\s*source\s")


def helper_lines(sdc_folder, names):
    faults = []
    for name in names:
        path = sdc_folder / name
        if not path.exists():
            faults.append("no %s in the package" % name)
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if HELPER.search(line):
                faults.append("%s line %d names the sign-off helper: %s" % (name, number, line.strip()))
    return faults


def rebuild_library(package, kit, folder):
    result = subprocess.run([sys.executable, str(package / "library" / "restrict_lib.py"), "--platform", str(kit),
                             "--out", str(folder)], capture_output=True, text=True)
    (folder.parent / "library.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return ["the package's restricted-library script failed (exit %d)" % result.returncode]
    rebuilt = folder / "removed.txt"
    listed = package / "library" / "removed.txt"
    if not rebuilt.exists() or rebuilt.read_text() != listed.read_text():
        return ["the rebuilt library removes other cells than %s lists" % listed]
    return []


def read_session(args, package, folder, mode, corner):
    """Faults of one timer session, and its worst slacks."""
    libraries = [str(folder / "lib" / ("asap7_restricted_%s_%s.lib" % (vt, LIBERTY_CORNER[corner]))) for vt in VTS]
    libraries += [str(Path(args.kit) / "lib" / "NLDM" / ("%s.lib" % macro)) for macro in args.macros]
    empty = folder / "hidden"
    empty.mkdir(exist_ok=True)
    mounts = " && ".join("mount --bind %s %s" % (empty, hidden) for hidden in args.hide)
    command = ["unshare", "--mount", "--map-root-user", "sh", "-c", mounts + ' && exec "$@"', "read"]
    command += args.timer.split() + [str(ROOT / "flow" / "handoff_read.tcl")]
    environment = dict(os.environ, HANDOFF_DIR=str(package), READ_SDC="%s_%s.sdc" % (mode, corner),
                       READ_LIB_FILES=" ".join(libraries))
    log = folder / ("read_%s_%s.log" % (mode, corner))
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    text = result.stdout + result.stderr
    log.write_text(text)
    faults = []
    if result.returncode != 0:
        faults.append("%s %s: the timer ended with %d, see %s" % (mode, corner, result.returncode, log))
    start = text.find("sdc: reading")
    end = text.find("sdc: read\n")
    if start < 0 or end < 0:
        faults.append("%s %s: the constraints were not read through, see %s" % (mode, corner, log))
    else:
        for line in text[start:end].splitlines()[1:]:
            if re.search(r"warning|error", line, re.I):
                faults.append("%s %s: %s" % (mode, corner, line.strip()))
    slacks = re.findall(r"worst slack (max|min) (\S+)", text)
    if len(slacks) != 2:
        faults.append("%s %s: no worst slack reported, see %s" % (mode, corner, log))
    return faults, dict(slacks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True)
    parser.add_argument("--kit", required=True, help="the platform folder of the kit")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM macros, whose Liberty the kit gives")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the open timer")
    parser.add_argument("--hide", nargs="+", default=["/opt/signoff"], help="folders out of the timer's reach")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    package = Path(args.package).resolve()
    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    names = ["%s_%s.sdc" % (mode, corner) for mode in args.modes for corner in args.corners]
    faults = helper_lines(package / "sdc", names)
    if not faults:
        faults = rebuild_library(package, args.kit, folder / "lib")
    rows = []
    if not faults:
        for mode in args.modes:
            for corner in args.corners:
                found, slacks = read_session(args, package, folder, mode, corner)
                faults += found
                rows.append("handoff read: %-5s %-7s read cleanly, worst setup %s ps, hold %s ps" % (
                    mode, corner, slacks.get("max", "-"), slacks.get("min", "-")) if not found else "")
    for row in rows:
        if row:
            print(row)
    for fault in faults:
        print("handoff read: FAIL: %s" % fault)
    if faults:
        return 1
    print("handoff read: %d constraint files read with only the package and the kit" % len(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
