#!/usr/bin/env python3
"""Static IR drop of the routed block with the top's bumps at eighteen alignments."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path
from types import SimpleNamespace

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "signoff"))
import bump_sources  # noqa: E402

# Shifts of the bump pattern east and north in um, as run 21 placed it
SHIFTS = [
    (0.0, 0.0), (3.168, 0.0), (12.96, 0.0), (16.128, 0.0), (19.296, 0.0), (25.92, 0.0),
    (29.088, 0.0), (38.88, 0.0), (42.048, 0.0), (45.216, 0.0),
    (0.0, 25.0), (3.168, 25.0), (12.96, 25.0), (16.128, 25.0), (25.92, 25.0), (29.088, 25.0),
    (38.88, 25.0), (42.048, 25.0),
]
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^(?P<pct>\d+(?:\.\d+)?) % \(at most (?P<limit>\d+(?:\.\d+)?)\), "
                  r"(?P<mv>\d+(?:\.\d+)?) mV at (?P<where>\S+) \((?P<x>-?\d+(?:\.\d+)?), (?P<y>-?\d+(?:\.\d+)?)\)$")


def case_name(shift):
    return "%g_%g" % shift


def shift_text(shift):
    return "%g, %g" % shift


# Configuration copies
def locked(include):
    return include.endswith(".limits.toml")


def copy_configuration(config, folder, shift):
    """Copy the configuration and its own includes into folder, fed at shift.

    Locked limits stay where they are, since the lock wants the configuration
    to include them by their own path."""
    text = config.read_text()
    includes = tomllib.loads(text).get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    copies = []
    for include in includes:
        if locked(include):
            continue
        source = ROOT / include
        target = folder / source.name
        if "include" in tomllib.loads(source.read_text()):
            raise ValueError("%s includes another file, which the sweep does not copy" % include)
        shutil.copyfile(source, target)
        copies.append(target)
        quoted = '"%s"' % include
        if text.count(quoted) != 1:
            raise ValueError("%s: cannot find the include %s once" % (config, quoted))
        text = text.replace(quoted, '"%s"' % os.path.relpath(target, ROOT))
    top = folder / config.name
    top.write_text(text)
    copies.append(top)

    holders = [path for path in copies if len(bump_sources.GENERATED.findall(path.read_text())) > 0]
    if len(holders) != 1:
        raise ValueError("%d files of %s hold generated sources, expected 1" % (len(holders), config))
    options = SimpleNamespace(shift_x=shift[0], shift_y=shift[1], shift_vdd=shift, shift_vss=shift, straps=False)
    bump_sources.rewrite(holders[0], bump_sources.sources(options))
    return top


# Running the cases
def process_tree(root):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open("/proc/%s/stat" % entry) as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    found = [root]
    for pid in found:
        found.extend(children.get(pid, []))
    return found


def resident_kb(pids):
    total = 0
    for pid in pids:
        try:
            with open("/proc/%d/status" % pid) as handle:
                for line in handle:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
        except OSError:
            pass
    return total


def start_case(copy, folder, shift, cores):
    command = ["signoff", "run", os.path.relpath(copy, ROOT), "--only", "power,ir",
               "--out", os.path.relpath(folder / "signoff", ROOT), "-j", str(cores)]
    log = open(folder / "run.log", "w")
    process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    log.close()
    return {"process": process, "folder": folder, "shift": shift, "start": time.time(), "peak_kb": 0}


def finish_case(case):
    seconds = time.time() - case["start"]
    record = {"exit": case["process"].returncode, "seconds": round(seconds, 1),
              "peak_rss_mb": round(case["peak_kb"] / 1024)}
    (case["folder"] / "run.json").write_text(json.dumps(record, indent=1) + "\n")
    print("ir sweep: %s done, exit %d, %.0f s, peak %.1f GB" % (shift_text(case["shift"]), record["exit"], seconds,
                                                                 case["peak_kb"] / 1024 ** 2), flush=True)


def run_cases(config, out, jobs, cores):
    # Every case starts from an empty folder, so nothing of an earlier sweep is read.
    waiting = []
    for shift in SHIFTS:
        folder = out / case_name(shift)
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        waiting.append((copy_configuration(config, folder, shift), folder, shift))
    running = []

    # The cases run in sessions of their own, so a stopped sweep stops them.
    def stop(signum, frame):
        for case in running:
            try:
                os.killpg(case["process"].pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        sys.exit("ir sweep: stopped by signal %d" % signum)

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    while waiting or running:
        while waiting and len(running) < jobs:
            copy, folder, shift = waiting.pop(0)
            running.append(start_case(copy, folder, shift, cores))
            print("ir sweep: %s started in %s" % (shift_text(shift), folder), flush=True)
        time.sleep(2)
        for case in list(running):
            case["peak_kb"] = max(case["peak_kb"], resident_kb(process_tree(case["process"].pid)))
            if case["process"].poll() is not None:
                running.remove(case)
                finish_case(case)


# Reading the reports
def read_case(folder):
    """One case's figures, or the list of what is wrong with it."""
    problems = []
    record = {}
    run_file = folder / "run.json"
    try:
        record = json.loads(run_file.read_text())
        if record.get("exit") != 0:
            problems.append("the sign-off run exited with %s (see %s)" % (record.get("exit"), folder / "run.log"))
    except (OSError, ValueError) as error:
        problems.append("the run did not complete: %s" % error)

    report_file = folder / "signoff" / "report.json"
    try:
        report = json.loads(report_file.read_text())
    except (OSError, ValueError) as error:
        problems.append("no report: %s" % error)
        return None, problems

    checks = report.get("checks", {})
    for check in ("power", "ir"):
        status = checks.get(check, {}).get("status")
        if status != "pass":
            problems.append("check %s is %s" % (check, status or "missing"))

    figures = {"seconds": record.get("seconds"), "peak_rss_mb": record.get("peak_rss_mb")}
    try:
        figures["power_mw"] = float(checks["power"]["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        problems.append("no power_mw figure in the power check")

    items = {item.get("name"): item for item in checks.get("ir", {}).get("items", [])}
    for rail in RAILS:
        item = items.get("drop/%s" % rail)
        if item is None:
            problems.append("no item drop/%s" % rail)
            continue
        match = DROP.match(item.get("text", ""))
        if match is None:
            problems.append("drop/%s unread: %r" % (rail, item.get("text")))
            continue
        figures[rail] = {"pct": float(match["pct"]), "limit": float(match["limit"]), "mv": float(match["mv"]),
                         "where": "%s (%s, %s)" % (match["where"], match["x"], match["y"])}
    return figures, problems


# Table and verdict
def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(path, source, results):
    header = ["Shift (um)", "VDD %", "VDD mV", "VDD worst at", "VSS %", "VSS mV", "VSS worst at", "Power (mW)",
              "Time (s)", "Peak (GB)"]
    rows = []
    for shift, figures in results:
        row = [shift_text(shift)]
        for rail in RAILS:
            drop = figures.get(rail)
            row += ["%.3f" % drop["pct"], "%.2f" % drop["mv"], drop["where"]] if drop else ["unread"] * 3
        row.append("%.1f" % figures["power_mw"] if "power_mw" in figures else "unread")
        row.append("%.0f" % figures["seconds"] if figures.get("seconds") is not None else "")
        row.append("%.1f" % (figures["peak_rss_mb"] / 1024) if figures.get("peak_rss_mb") is not None else "")
        rows.append(row)
    lines = ["IR drop over bump alignments", "============================", "",
             "Written by checks/ir_sweep.py from %s." % source, ""]
    lines += rst_table(header, rows)
    path.write_text("\n".join(lines) + "\n")


def judge(folder, share_pct, source):
    results = []
    failed = False
    for shift in SHIFTS:
        figures, problems = read_case(folder / case_name(shift))
        for problem in problems:
            print("ir sweep: FAIL, shift %s: %s" % (shift_text(shift), problem))
        failed = failed or bool(problems)
        results.append((shift, figures or {}))

    table = folder / "table.rst"
    write_table(table, source, results)
    print("ir sweep: table in %s" % table)

    for rail in RAILS:
        cases = [(figures[rail], shift) for shift, figures in results if rail in figures]
        if len(cases) < len(SHIFTS):
            print("ir sweep: FAIL, %s read in %d of %d cases" % (rail, len(cases), len(SHIFTS)))
            failed = True
        if not cases:
            continue
        worst, shift = max(cases, key=lambda case: case[0]["pct"])
        print("ir sweep: worst %s %.3f%% (%.2f mV) at shift %s, %s" % (rail, worst["pct"], worst["mv"],
                                                                       shift_text(shift), worst["where"]))
        if worst["pct"] > share_pct:
            print("ir sweep: FAIL, the worst %s drop of %.3f%% is above the block's %g%% share of the %g%% limit"
                  % (rail, worst["pct"], share_pct, worst["limit"]))
            failed = True
    print("ir sweep: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", help="sign-off configuration of the grade, from the project's root")
    parser.add_argument("--out", help="folder of the cases, emptied case by case")
    parser.add_argument("--read", metavar="FOLDER", help="only read the cases already in FOLDER")
    parser.add_argument("--jobs", type=int, default=4, help="cases at a time")
    parser.add_argument("--cores", type=int, default=1, help="cores of each sign-off run")
    parser.add_argument("--share-pct", type=float, required=True, help="the block's share of the drop, per rail")
    args = parser.parse_args()

    if args.read:
        return judge(Path(args.read), args.share_pct, "the cases in %s" % args.read)
    if not args.config or not args.out:
        parser.error("--config and --out are needed unless --read is given")

    config = ROOT / args.config
    out = ROOT / args.out
    try:
        files = tomllib.loads(config.read_text()).get("files", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        print("ir sweep: FAIL, %s: %s" % (args.config, error))
        return 1
    missing = [path for path in files.values() if not (ROOT / path).exists()]
    if missing:
        print("ir sweep: FAIL, the layout files %s are missing" % " ".join(missing))
        return 1

    out.mkdir(parents=True, exist_ok=True)
    (out / "table.rst").unlink(missing_ok=True)
    started = time.time()
    try:
        run_cases(config, out, args.jobs, args.cores)
    except (OSError, ValueError) as error:
        print("ir sweep: FAIL, %s" % error)
        return 1
    print("ir sweep: %d cases in %.0f s, %d at a time" % (len(SHIFTS), time.time() - started, args.jobs))
    return judge(out, args.share_pct, args.config)


if __name__ == "__main__":
    sys.exit(main())
