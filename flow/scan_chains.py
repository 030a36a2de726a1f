#!/usr/bin/env python3
"""Describe the scan chains of a stitched netlist: ports, clock, length and order."""

import argparse
import gzip
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def pin_directions(paths):
    """{cell: {pin: direction}} from Liberty files, plain or gzipped."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in re.finditer(r'\b(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*(\w+)', text):
            if match.group(1) == "cell":
                cell = cells.setdefault(match.group(2), {})
                pin = None
            elif match.group(1) == "pin":
                pin = match.group(2)
            elif cell is not None and pin is not None:
                cell.setdefault(pin, match.group(3))
    return cells


def read_netlist(path):
    """Ports with their directions, and instances as (cell, {pin: net}), of a flat netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+[\w$]+\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise ValueError("%s: expected one flat module, found %d" % (path, len(modules)))
    ports = {}
    instances = {}
    aliases = []
    for statement in modules[0].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            declared = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            direction, msb, lsb, names = declared.groups()
            for name in names.replace(",", " ").split():
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports["%s[%d]" % (name, bit)] = direction
        elif words[0] == "assign":
            alias = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not alias:
                raise ValueError("unread statement: %s" % statement[:80])
            aliases.append(alias.groups())
        elif words[0] in KEYWORDS:
            continue
        else:
            found = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)$", statement, re.S)
            if not found:
                raise ValueError("unread statement: %s" % statement[:80])
            cell, name, body = found.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                if net.strip():
                    connections[pin] = net.strip()
            instances[name.lstrip("\\")] = (cell, connections)
    return ports, instances, aliases


class Netlist:

    def __init__(self, path, directions):
        self.ports, self.instances, aliases = read_netlist(path)
        self.driver = {}
        self.loads = {}
        missing = set()
        for name, (cell, connections) in self.instances.items():
            if cell not in directions:
                missing.add(cell)
                continue
            for pin, net in connections.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise ValueError("%s has no pin %s in the Liberty" % (cell, pin))
                if direction == "output":
                    self.add_driver(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if missing:
            raise ValueError("cells without a Liberty view: %s" % ", ".join(sorted(missing)))
        for port, direction in self.ports.items():
            if direction == "input":
                self.add_driver(port, ("", port))
        for target, source in aliases:
            self.add_driver(target, ("=", source))

    def add_driver(self, net, driver):
        if net in self.driver:
            raise ValueError("net %s has two drivers" % net)
        self.driver[net] = driver

    def back(self, net, through):
        """Walk from a net to its source through the cells that through() accepts.

        Returns (instance or "" for a port, pin or port name, cells passed).
        """
        passed = []
        for _ in range(256):
            if net not in self.driver:
                return None, net, passed
            name, pin = self.driver[net]
            if name == "":
                return "", pin, passed
            if name == "=":
                net = pin
                continue
            cell, connections = self.instances[name]
            upstream = through(cell)
            if upstream is None:
                return name, pin, passed
            passed.append(name)
            net = connections.get(upstream)
            if net is None:
                return name, pin, passed
        raise ValueError("no source within 256 cells of net %s" % net)


def buffer_input(cell):
    """Input pin of a buffer, inverter or hold delay cell, else None."""
    if re.match(r"^(BUF|INV|HB\d)", cell):
        return "A"
    return None


def clock_input(cell):
    if re.match(r"^(BUF|INV|HB\d)", cell):
        return "A"
    if cell.startswith("ICG"):
        return "CLK"
    return None


def inverting(cells, netlist):
    return sum(1 for name in cells if netlist.instances[name][0].startswith("INV"))


def trace(netlist, scan_in, scan_out):
    """Chains from each scan input to its scan output, with every register's state polarity."""
    flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    successor = {}
    for name in flops:
        connections = netlist.instances[name][1]
        if "SI" not in connections:
            raise ValueError("%s has no scan input" % name)
        source, pin, passed = netlist.back(connections["SI"], buffer_input)
        if source is None:
            raise ValueError("scan input of %s is undriven" % name)
        key = source if source else pin
        if source and (source not in flops or pin not in ("Q", "QN")):
            raise ValueError("scan input of %s comes from %s/%s, not a scan register or port" % (name, source, pin))
        if key in successor:
            raise ValueError("%s feeds the scan inputs of both %s and %s" % (key, successor[key][0], name))
        inverted = inverting(passed, netlist) + (1 if pin == "QN" else 0)
        successor[key] = (name, inverted)

    chains = []
    used = set()
    for index, (head, tail) in enumerate(zip(scan_in, scan_out)):
        if head not in successor:
            raise ValueError("%s reaches no scan register" % head)
        order = []
        polarity = 0
        current = head
        while current in successor:
            name, inverted = successor[current]
            if name in used:
                raise ValueError("chain %d returns to %s" % (index, name))
            used.add(name)
            polarity = (polarity + inverted) % 2
            order.append((name, polarity))
            current = name
        if tail not in netlist.driver:
            raise ValueError("%s is undriven" % tail)
        source, pin, passed = netlist.back(tail, buffer_input)
        if source != current:
            raise ValueError("chain %d ends on %s, but %s comes from %s" % (index, current, tail, source or pin))
        out_polarity = (polarity + inverting(passed, netlist) + (1 if pin == "QN" else 0)) % 2

        clocks = set()
        for name, _ in order:
            root, port, _ = netlist.back(netlist.instances[name][1]["CLK"], clock_input)
            if root != "":
                raise ValueError("clock of %s does not come from a port" % name)
            clocks.add(port)
        if len(clocks) != 1:
            raise ValueError("chain %d mixes the clocks %s" % (index, ", ".join(sorted(clocks))))
        chains.append({"index": index, "scan_in": head, "scan_out": tail, "clock": clocks.pop(),
                       "order": order, "inverted": out_polarity})

    left = flops - used
    if left:
        raise ValueError("%d scan registers are on no chain, among them %s" % (len(left), sorted(left)[0]))
    return chains


def write_description(chains, netlist_name, path):
    lines = [
        "# smmu_write scan chains, traced from %s by flow/scan_chains.py" % netlist_name,
        "# Shift with test_mode and scan_en at 1, on the rising edge of each chain's clock.",
        "# A register's polarity is + where it holds the bit that entered at scan in, and -",
        "# where it holds its complement. A chain's polarity is that of its scan out.",
        "",
        "# chain  scan in       scan out       clock     length  polarity",
    ]
    for chain in chains:
        lines.append("%7d  %-12s  %-13s  %-8s  %6d  %s" % (
            chain["index"], chain["scan_in"], chain["scan_out"], chain["clock"], len(chain["order"]),
            "-" if chain["inverted"] else "+"))
    for chain in chains:
        lines += ["", "chain %d %s %s %s %d" % (chain["index"], chain["scan_in"], chain["scan_out"],
                                                  chain["clock"], len(chain["order"]))]
        for position, (name, polarity) in enumerate(chain["order"], 1):
            lines.append("%6d %s %s" % (position, "-" if polarity else "+", name))
    Path(path).write_text("\n".join(lines) + "\n")


def indexed(ports, base):
    found = {}
    for port in ports:
        match = re.fullmatch(r"%s\[(\d+)\]" % base, port)
        if match:
            found[int(match.group(1))] = port
    return [found[index] for index in sorted(found)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every cell in the netlist")
    parser.add_argument("--chains", type=int, required=True, help="number of chains expected")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, pin_directions(args.liberty))
        scan_in = indexed(netlist.ports, "scan_in")
        scan_out = indexed(netlist.ports, "scan_out")
        if len(scan_in) != args.chains or len(scan_out) != args.chains:
            raise ValueError("%d scan inputs and %d scan outputs, %d chains expected" % (
                len(scan_in), len(scan_out), args.chains))
        chains = trace(netlist, scan_in, scan_out)
    except (OSError, ValueError) as error:
        print("scan chains: FAIL: %s" % error)
        return 1
    write_description(chains, Path(args.netlist).name, args.out)
    for chain in chains:
        print("scan chains: chain %2d on %s: %5d registers, %s to %s" % (
            chain["index"], chain["clock"], len(chain["order"]), chain["order"][0][0], chain["order"][-1][0]))
    print("scan chains: %d registers on %d chains, written to %s" % (
        sum(len(chain["order"]) for chain in chains), len(chains), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
