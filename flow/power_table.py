#!/usr/bin/env python3
"""Power of the routed layout by class, from the router's reports and the workload's runs."""

import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# the plan's names of the SRAM instances
MACRO_LABELS = {
    "u_data_buffer.g_macro[0].u_db.u_macro": "DB0",
    "u_data_buffer.g_macro[1].u_db.u_macro": "DB1",
    "u_data_buffer.g_macro[2].u_db.u_macro": "DB2",
    "u_data_buffer.g_macro[3].u_db.u_macro": "DB3",
    "u_data_buffer.g_macro[4].u_db.u_macro": "DB4",
    "u_translate.u_context.u_array.u_macro": "CTX",
    "u_translate.u_tlb.u_array.u_macro": "TLB",
    "u_translate.u_walker.u_array.u_macro": "WC",
    "u_sync.u_issue_count.u_macro": "CNT0",
    "u_sync.u_complete_count.u_macro": "CNT1",
}
READ_COUNTERS = ("DB", "CTX", "TLB", "WC", "CNT0", "CNT1")

CLASSES = (
    "SRAM macros (estimate)",
    "clock tree buffers",
    "clock gates",
    "registers",
    "combinational logic",
    "repair and port buffers",
    "hold buffers",
    "spares in use",
    "spares unused",
    "ties",
)
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|input|output)\d+$")
NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
POWER_LINE = re.compile(r"^\s*%s\s+%s\s+%s\s+%s\s+(\S+)$" % ((NUMBER,) * 4))
GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+%s\s+%s\s+%s\s+%s(?:\s+%s%%)?$"
                        % ((NUMBER,) * 5))


class ReportError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def lines_of(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError("%s: missing" % path)
    return path.read_text(errors="replace").splitlines()


def read_instances(path):
    """report_power -instances: name -> (internal, switching, leakage, total) in W."""
    headers = {"Internal    Switching      Leakage        Total",
               "Power        Power        Power        Power (Watts)"}
    powers = {}
    for number, line in enumerate(lines_of(path), 1):
        text = line.strip()
        if not text or text in headers or set(text) == {"-"}:
            continue
        found = POWER_LINE.match(line)
        if not found:
            raise ReportError("%s:%d: unparsed line: %s" % (path, number, text))
        name = unescape(found.group(5))
        if name in powers:
            raise ReportError("%s:%d: %s listed twice" % (path, number, name))
        powers[name] = tuple(float(found.group(index)) for index in range(1, 5))
    if not powers:
        raise ReportError("%s: no instance" % path)
    return powers


def read_groups(path):
    """report_power: group -> (internal, switching, leakage, total) in W."""
    groups = {}
    for number, line in enumerate(lines_of(path), 1):
        text = line.strip()
        if (not text or set(text) == {"-"} or text.startswith("Group ")
                or text == "Power        Power        Power        Power (Watts)"
                or re.fullmatch(r"(\d+(\.\d+)?%\s*)+", text)):
            continue
        found = GROUP_LINE.match(text)
        if not found:
            raise ReportError("%s:%d: unparsed line: %s" % (path, number, text))
        groups[found.group(1)] = tuple(float(found.group(index)) for index in range(2, 6))
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Total"} - set(groups)
    if missing:
        raise ReportError("%s: no line for %s" % (path, ", ".join(sorted(missing))))
    return groups


def read_table(path, columns):
    """A tab-separated table whose first line names exactly these columns."""
    lines = lines_of(path)
    if not lines or lines[0].split("\t") != list(columns):
        raise ReportError("%s: header is not %s" % (path, " ".join(columns)))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ReportError("%s:%d: %d fields, not %d" % (path, number, len(fields), len(columns)))
        rows.append(dict(zip(columns, fields)))
    return rows


def read_annotation(path):
    counts = {}
    for number, line in enumerate(lines_of(path), 1):
        if not line.strip():
            continue
        found = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not found:
            raise ReportError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
        counts[found.group(1)] = int(found.group(2))
    if not counts:
        raise ReportError("%s: empty" % path)
    return counts


def check_passed(path, lines):
    """The bench's verdict comes before the counts, which print at the end."""
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS" or any(line.startswith("ERROR") for line in lines):
        raise ReportError("%s: the run did not pass" % path)


def read_macro_counts(path):
    """MACRO lines of the netlist run: instance -> port -> counts."""
    lines = lines_of(path)
    check_passed(path, lines)
    counts = defaultdict(dict)
    pattern = re.compile(r"^MACRO smmu_write_tb\.dut\.(\S+)\.u_power_\w+ port (\w+) "
                         r"cycles (\d+) reads (\d+) writes (\d+) idle (\d+)$")
    for number, line in enumerate(lines, 1):
        if not line.startswith("MACRO"):
            continue
        found = pattern.match(line)
        if not found:
            raise ReportError("%s:%d: unparsed line: %s" % (path, number, line))
        cycles, reads, writes, idle = (int(found.group(index)) for index in range(3, 7))
        counts[unescape(found.group(1))][found.group(2)] = dict(cycles=cycles, reads=reads, writes=writes, idle=idle)
    missing = set(MACRO_LABELS) - set(counts)
    if missing:
        raise ReportError("%s: no counts for %s" % (path, ", ".join(sorted(missing))))
    return counts


def read_read_use(path):
    lines = lines_of(path)
    check_passed(path, lines)
    uses = {}
    pattern = re.compile(r"^READS (\w+) reads (\d+) unused (\d+) half (\d+)$")
    for number, line in enumerate(lines, 1):
        if not line.startswith("READS"):
            continue
        found = pattern.match(line)
        if not found:
            raise ReportError("%s:%d: unparsed line: %s" % (path, number, line))
        uses[found.group(1)] = dict(reads=int(found.group(2)), unused=int(found.group(3)), half=int(found.group(4)))
    missing = set(READ_COUNTERS) - set(uses)
    if missing:
        raise ReportError("%s: no read counts for %s" % (path, ", ".join(sorted(missing))))
    return uses


def read_duration_ns(path):
    """Length of the recorded run, from the SAIF header."""
    scale = duration = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if "(INSTANCE" in line:
                break
            found = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", line)
            if found:
                scale = int(found.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[found.group(2)]
            found = re.search(r"\(DURATION\s+(\d+)\)", line)
            if found:
                duration = int(found.group(1))
    if scale is None or duration is None:
        raise ReportError("%s: no TIMESCALE or DURATION in the header" % path)
    return duration * scale


def read_spares(plan, edits):
    spares = set()
    for number, line in enumerate(lines_of(plan), 1):
        fields = line.split()
        if fields and fields[0] == "cell":
            if len(fields) != 7:
                raise ReportError("%s:%d: unparsed line: %s" % (plan, number, line))
            spares.add(fields[1])
    used = set()
    for number, line in enumerate(lines_of(edits) if edits else [], 1):
        fields = line.split()
        if fields and fields[0] == "connect":
            if len(fields) != 4:
                raise ReportError("%s:%d: unparsed line: %s" % (edits, number, line))
            if fields[1] in spares:
                used.add(fields[1])
    if not spares:
        raise ReportError("%s: no spare cell" % plan)
    return spares, used


def read_signoff_power(path, name):
    for number, line in enumerate(lines_of(path)[1:], 2):
        fields = line.split(",")
        if len(fields) != 3:
            raise ReportError("%s:%d: unparsed line: %s" % (path, number, line))
        if fields[0] == name and fields[1] == "power_mw":
            return float(fields[2])
    raise ReportError("%s: no power_mw of %s" % (path, name))


def read_macro_budget(path):
    """The limits' power added to each instance of a macro, in mW."""
    limits = tomllib.loads(Path(path).read_text())
    budget = limits.get("power", {}).get("macro_mw")
    if not budget:
        raise ReportError("%s: no [power] macro_mw" % path)
    return budget


def read_reference(path):
    """Sign-off's instance table: instance -> total W."""
    rows = read_table(path, ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"))
    return {unescape(row["instance"]): (row["cell"], float(row["total_w"])) for row in rows}


def vt_of(master):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return VT_NAMES[found.group(1)] if found else None


def register_group(name):
    """RTL register of a flop instance, without its bit index and cell suffix."""
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def mw(value):
    return "%.3f" % (value * 1e3)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def build(arguments):
    folder = Path(arguments.dir)
    powers = {corner: read_instances(folder / ("instances_%s.txt" % corner)) for corner in CORNERS}
    cells = {}
    for row in read_table(folder / "cells_typical.tsv", ("instance", "master", "sequential", "output_density")):
        cells[unescape(row["instance"])] = (row["master"], row["sequential"] == "1", float(row["output_density"]))
    groups = read_groups(folder / "power_typical.rpt")
    annotation = read_annotation(folder / "annotation_typical.txt")
    network = read_table(folder / "clock_network.tsv", ("kind", "name", "master", "clock", "gate"))
    gates = read_table(folder / "clock_gates.tsv",
                       ("gate", "master", "enable_density", "enable_duty", "clock_density", "gated_density"))
    clock_pins = read_instances(folder / "clock_pins_typical.txt")
    macro_counts = read_macro_counts(arguments.netlist_log)
    read_use = read_read_use(arguments.rtl_log)
    duration_ns = read_duration_ns(arguments.activity)
    spares, spares_used = read_spares(arguments.spares, arguments.edits)
    signoff_mw = read_signoff_power(arguments.signoff_csv, arguments.signoff_name)
    budget = read_macro_budget(arguments.limits)

    for corner in CORNERS:
        if set(powers[corner]) != set(cells):
            raise ReportError("instances_%s.txt and cells_typical.tsv list different instances" % corner)

    tree = {unescape(row["name"]) for row in network if row["kind"] == "tree"}
    sinks = [row for row in network if row["kind"] == "sink"]
    if not tree or not sinks:
        raise ReportError("clock_network.tsv: no tree buffer or no sink")

    def classify(name, master, sequential):
        if master.startswith("fake"):
            return "SRAM macros (estimate)"
        if master.startswith("ICG"):
            return "clock gates"
        if name in spares:
            return "spares in use" if name in spares_used else "spares unused"
        if name in tree:
            return "clock tree buffers"
        if name.startswith("hold"):
            return "hold buffers"
        if sequential:
            return "registers"
        if master.startswith("TIE"):
            return "ties"
        if REPAIR_NAME.match(name) and master.startswith(("BUF", "INV")):
            return "repair and port buffers"
        return "combinational logic"

    classes = {name: classify(name, *cells[name][:2]) for name in cells}
    totals = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in CLASSES}
    for name, kind in classes.items():
        entry = totals[kind]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += powers["typical"][name][index]

    # The instance table must add up to the design's total.
    total = sum(entry[4] for entry in totals.values())
    reported = groups["Total"][3]
    if abs(total - reported) > 1e-3 * reported:
        raise ReportError("instances add up to %.6f W, the report gives %.6f W" % (total, reported))

    # clock network
    register_sinks = [row for row in sinks if not row["master"].startswith("fake")]
    gated = [row for row in register_sinks if row["gate"] != "-"]
    named_tree = {name for name in cells if name.startswith("clkbuf")}
    register_clock = sum(clock_pins[unescape(row["name"]).rsplit("/", 1)[0]][0] for row in register_sinks)
    macro_names = [name for name in cells if cells[name][0].startswith("fake")]
    macro_clock = sum(clock_pins[name][0] for name in macro_names)
    macro_pins = len(sinks) - len(register_sinks)

    # macros
    # A gated macro clock has edges only when enabled, so core cycles come from
    # the window and every cycle without an access is idle.
    cycles = math.ceil(duration_ns / arguments.period_ns)
    if any(port["cycles"] > cycles for ports in macro_counts.values() for port in ports.values()):
        raise ReportError("a macro clock has more edges than the %d core cycles of the window" % cycles)
    macro_rows = []
    gating_saving = 0.0
    for name, label in MACRO_LABELS.items():
        ports = macro_counts[name]
        reads = sum(port["reads"] for port in ports.values())
        writes = sum(port["writes"] for port in ports.values())
        idle = sum(cycles - port["reads"] - port["writes"] for port in ports.values()) / len(ports)
        use = read_use["DB" if label.startswith("DB") else label]
        internal, switching, leakage, whole = powers["typical"][name]
        saving = clock_pins[name][0] * sum(port["idle"] / port["cycles"] for port in ports.values()) / len(ports)
        gating_saving += saving
        macro_rows.append([label, cells[name][0], "%.3f" % (reads / cycles), "%.3f" % (writes / cycles),
                           "%d (%.0f%%)" % (idle, 100.0 * idle / cycles), use["unused"],
                           mw(internal), mw(switching), mw(leakage), mw(whole), mw(saving)])

    # clock gates by fanout
    fanout = defaultdict(int)
    for row in register_sinks:
        if row["gate"] != "-":
            fanout[unescape(row["gate"])] += 1
    gate_rows = []
    for row in sorted(gates, key=lambda row: -fanout[unescape(row["gate"])])[:arguments.gates]:
        name = unescape(row["gate"])
        gate_rows.append([name, row["master"], fanout[name], "%.3f" % float(row["enable_duty"]),
                          "%.3f" % (float(row["gated_density"]) / float(row["clock_density"])),
                          mw(powers["typical"][name][3])])

    # Registers outside every clock gate, by RTL register. The share of
    # cycles in which any bit changes is at most the sum of the bits' toggles
    # a cycle, so a gate enabled that often saves at least the rest.
    clock_density = max(float(row["clock_density"]) for row in gates)
    ungated = defaultdict(list)
    for row in register_sinks:
        if row["gate"] == "-" and row["clock"] == "clk_core":
            name = unescape(row["name"]).rsplit("/", 1)[0]
            if classes[name] == "registers":
                ungated[register_group(name)].append(name)
    candidates = []
    for group, names in ungated.items():
        toggles = sum(cells[name][2] for name in names) / clock_density
        pins = sum(clock_pins[name][0] for name in names)
        saving = pins * max(0.0, 1.0 - toggles)
        candidates.append((saving, group, len(names), toggles, pins))
    candidates.sort(reverse=True)
    candidate_rows = [[group, count, "%.3f" % min(toggles, 1.0), mw(pins), mw(saving)]
                      for saving, group, count, toggles, pins in candidates[:arguments.candidates]]
    candidate_saving = sum(entry[0] for entry in candidates if entry[2] >= 8)

    # leakage by Vt at every corner
    leakage_rows = []
    for corner in CORNERS:
        sums = defaultdict(float)
        counts = defaultdict(int)
        for name, (master, _, _) in cells.items():
            kind = "SRAM (estimate)" if master.startswith("fake") else vt_of(master)
            if kind is None:
                raise ReportError("%s: master %s has no Vt suffix" % (name, master))
            sums[kind] += powers[corner][name][2]
            counts[kind] += 1
        leakage_rows.append([corner] + ["%.2f" % (sums[kind] * 1e6) for kind in ("RVT", "LVT", "SLVT")]
                            + ["%.1f" % (sums["SRAM (estimate)"] * 1e6), "%.1f" % (sum(sums.values()) * 1e6)])
    vt_counts = ", ".join("%s %d" % (kind, counts[kind]) for kind in ("RVT", "LVT", "SLVT"))

    # cross-check with sign-off
    macro_budget = sum(budget.get(cells[name][0], 0.0) for name in macro_names)
    reference_rows = []
    if arguments.reference:
        reference = read_reference(arguments.reference)
        by_class = defaultdict(float)
        for name, (cell, value) in reference.items():
            if name in classes:
                by_class[classes[name]] += value
            elif not cell.startswith(("FILLER", "TAPCELL")) and value != 0.0:
                raise ReportError("%s: %s is not in the layout's instance table" % (arguments.reference, name))
        for kind in CLASSES:
            reference_rows.append([kind, mw(totals[kind][4]), mw(by_class[kind]), mw(totals[kind][4] - by_class[kind])])

    annotated = sum(count for origin, count in annotation.items() if origin != "unannotated")
    pins = annotated + annotation.get("unannotated", 0)
    share = annotated / pins if pins else 0.0

    return dict(totals=totals, total=total, groups=groups, annotation=annotation, annotated=annotated, pins=pins,
                share=share, duration_ns=duration_ns, cycles=cycles, macro_rows=macro_rows,
                gating_saving=gating_saving, gate_rows=gate_rows, register_sinks=len(register_sinks),
                gated=len(gated), tree=len(tree), named_tree=len(named_tree), tree_named=len(tree & named_tree),
                register_clock=register_clock, macro_clock=macro_clock, macro_pins=macro_pins,
                candidate_rows=candidate_rows, candidate_saving=candidate_saving, leakage_rows=leakage_rows, vt_counts=vt_counts,
                signoff_mw=signoff_mw, macro_budget=macro_budget, reference_rows=reference_rows,
                read_use=read_use, gates=len(gates))


def write(result, out):
    totals = result["totals"]
    total = result["total"]
    class_rows = []
    for kind in CLASSES:
        count, internal, switching, leakage, whole = totals[kind]
        class_rows.append([kind, count, mw(internal), mw(switching), mw(leakage), mw(whole),
                           "%.1f%%" % (100.0 * whole / total)])
    class_rows.append(["total (estimate)", sum(entry[0] for entry in totals.values()),
                       *(mw(sum(entry[index] for entry in totals.values())) for index in range(1, 5)), "100%"])

    tree = totals["clock tree buffers"][4]
    gates = totals["clock gates"][4]
    clock_rows = [
        ["tree buffers (with the wires they drive)", result["tree"], mw(tree)],
        ["clock gates (with their gated wires)", result["gates"], mw(gates)],
        ["register clock pins (internal)", result["register_sinks"], mw(result["register_clock"])],
        ["SRAM clock pins (internal, estimate)", result["macro_pins"], mw(result["macro_clock"])],
        ["clock network (estimate)", "", mw(tree + gates + result["register_clock"] + result["macro_clock"])],
    ]

    text = [
        "Power tables of the routed layout, written by flow/power_table.py",
        "",
        "Window: 0 to %.1f ns, %d core cycles. Pins with activity: %d of %d (%.2f%%)."
        % (result["duration_ns"], result["cycles"], result["annotated"], result["pins"], 100 * result["share"]),
        "",
        "Power by class at TT (mW)",
        "",
        rst_table(["class", "cells", "internal", "switching", "leakage", "total", "share"], class_rows),
        "",
        "Clock network at TT (mW)",
        "",
        rst_table(["part", "cells or pins", "total"], clock_rows),
        "",
        "Registers behind a clock gate: %d of %d clock pins (%.1f%%). Clock tree cells traced: %d, "
        "named clkbuf: %d, both: %d."
        % (result["gated"], result["register_sinks"], 100.0 * result["gated"] / result["register_sinks"],
           result["tree"], result["named_tree"], result["tree_named"]),
        "",
        "SRAMs in the workload (power estimates, mW at TT)",
        "",
        rst_table(["SRAM", "master", "reads/cycle", "writes/cycle", "idle cycles", "unused reads", "internal",
                   "switching", "leakage", "total", "idle clock"], result["macro_rows"]),
        "",
        "Idle clock: clock-pin power on clock edges with the enable low, %s mW in all. Reads of the RTL run: %s."
        % (mw(result["gating_saving"]), ", ".join("%s %d, %d unused, %d half" % (name, use["reads"], use["unused"],
                                                                               use["half"])
                                                  for name, use in result["read_use"].items())),
        "",
        "Largest clock gates by register fanout",
        "",
        rst_table(["gate", "master", "registers", "enable duty", "gated clock", "power (mW)"], result["gate_rows"]),
        "",
        "Ungated registers on clk_core, by RTL register (mW at TT)",
        "",
        rst_table(["register", "bits", "toggles/cycle", "clock pins", "saving at least"], result["candidate_rows"]),
        "",
        "Lower bound over every ungated register of 8 bits or more: %s mW." % mw(result["candidate_saving"]),
        "",
        "Leakage by Vt (uW), cells: %s" % result["vt_counts"],
        "",
        rst_table(["corner", "RVT", "LVT", "SLVT", "SRAM (estimate)", "total"], result["leakage_rows"]),
        "",
        "Sign-off: %.1f mW recorded. This layout: %s mW (estimate), and %.1f mW with the limits' macro power added."
        % (result["signoff_mw"], mw(total), total * 1e3 + result["macro_budget"]),
        "",
    ]
    if result["reference_rows"]:
        text += ["By class against sign-off's instance table (mW)", "",
                 rst_table(["class", "this run", "sign-off", "difference"], result["reference_rows"]), ""]
    else:
        text += ["Not compared by class: no sign-off instance table was given (POWER_REFERENCE).", ""]
    Path(out).write_text("\n".join(text))
    print("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the router's power reports")
    parser.add_argument("--activity", required=True, help="SAIF of the netlist run")
    parser.add_argument("--netlist-log", required=True, help="log of the netlist run, with the SRAM counts")
    parser.add_argument("--rtl-log", required=True, help="log of the RTL run, with the read counts")
    parser.add_argument("--spares", required=True, help="spare-cell plan of global placement")
    parser.add_argument("--edits", help="edit list of a metal-only change, whose spares are in use")
    parser.add_argument("--signoff-csv", required=True)
    parser.add_argument("--signoff-name", required=True)
    parser.add_argument("--limits", required=True, help="the specification's limits, for the macro power")
    parser.add_argument("--reference", help="sign-off's instance table, to compare by class")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the run")
    parser.add_argument("--min-share", type=float, default=0.95, help="least share of pins with activity")
    parser.add_argument("--gates", type=int, default=10)
    parser.add_argument("--candidates", type=int, default=10)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        result = build(arguments)
    except (ReportError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print("power table: FAIL, %s" % error)
        return 1
    write(result, arguments.out)
    if result["share"] < arguments.min_share:
        print("power table: FAIL, activity on %.2f%% of the pins, under %.0f%%"
              % (100 * result["share"], 100 * arguments.min_share))
        return 1
    print("power table: %s mW at TT, activity on %.2f%% of the pins" % (mw(result["total"]), 100 * result["share"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
