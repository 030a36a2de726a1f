"""Bit-parallel logic simulation of a flat gate-level netlist.

A metal-only change has to join new logic to nets of the routed netlist, whose
names say nothing. We find those nets by their function: every register,
port and macro output gets a vector of random values (or values that the
caller sets), the combinational cells are evaluated from their Liberty
functions, and a net is a match when its vector equals the wanted one, or
its complement.
"""

import collections
import random
import re

OUTPUT_BUS_PINS = ("rd_out", "rdata_out")


def read_liberty_functions(paths):
    """Output pin functions by cell: {cell: {pin: function}}."""
    functions = {}
    for path in paths:
        with open(path) as liberty:
            text = liberty.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            pin_starts = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', body))
            for pin_index, pin_match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "output" and function:
                    pins[pin_match.group(1)] = function.group(1)
            functions[match.group(1)] = pins
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression)


def read_netlist(path):
    """Instances of a flat netlist: {name: (cell, {pin: [nets]})}, buses MSB first."""
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    pattern = r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_\[\]\.\$]+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            connection = connection.strip()
            if connection.startswith("{"):
                pins[pin] = [net.strip() for net in connection[1:-1].split(",")]
            elif connection:
                pins[pin] = [connection]
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


class Netlist:
    def __init__(self, netlist_path, liberty_paths):
        self.instances = read_netlist(netlist_path)
        self.functions = read_liberty_functions(liberty_paths)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.sources = set()
        for name, (cell, pins) in self.instances.items():
            outputs = self.functions.get(cell)
            for pin, nets in pins.items():
                if len(nets) > 1:
                    for bit, net in enumerate(nets):
                        bit_pin = "%s[%d]" % (pin, len(nets) - 1 - bit)
                        if pin in OUTPUT_BUS_PINS:
                            self.driver[net] = (name, bit_pin)
                            self.sources.add(net)
                        else:
                            self.loads[net].append((name, bit_pin))
                    continue
                net = nets[0]
                if outputs is not None and pin in outputs:
                    self.driver[net] = (name, pin)
                    # registers, and clock gates, whose Liberty function names
                    # only the supplies
                    if "IQ" in outputs[pin] or re.search(r"\bVDD\b|\bVSS\b", outputs[pin]):
                        self.sources.add(net)
                elif outputs is None and pin in OUTPUT_BUS_PINS + ("GCLK", "Q", "QN", "L", "H"):
                    self.driver[net] = (name, pin)
                    self.sources.add(net)
                else:
                    self.loads[net].append((name, pin))

    def register_outputs(self):
        """Output net of each flip-flop by its register name (the part before '$'),
        and whether that output is inverted."""
        outputs = {}
        for name, (cell, pins) in self.instances.items():
            functions = self.functions.get(cell, {})
            for pin, function in functions.items():
                if function in ("IQ", "IQN") and pin in pins:
                    outputs[name.split("$")[0]] = (pins[pin][0], function == "IQN")
        return outputs

    def simulate(self, values, width, seed=1):
        """Vectors of every driven net, given some of them; the rest of the
        sources get random vectors."""
        generator = random.Random(seed)
        mask = (1 << width) - 1
        vectors = dict(values)
        vectors["1'b0"] = 0
        vectors["1'b1"] = mask
        for net in list(self.driver):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in vectors:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None or current in self.sources:
                    vectors[current] = generator.getrandbits(width)
                    stack.pop()
                    continue
                name, pin = driver
                cell, pins = self.instances[name]
                function = self.functions[cell][pin]
                names = set(re.findall(r"\b[A-Za-z_]\w*\b", function))
                inputs = {key: pins[key][0] for key in names if key in pins}
                missing = [input_net for input_net in inputs.values() if input_net not in vectors]
                if missing:
                    stack.extend(missing)
                    continue
                if names - set(inputs):
                    raise ValueError("%s (%s): pins %s of %s are not connected"
                                     % (name, cell, sorted(names - set(inputs)), function))
                environment = {key: vectors[input_net] for key, input_net in inputs.items()}
                vectors[current] = eval(python_expression(function), {"v": environment}) & mask
                stack.pop()
        return vectors
