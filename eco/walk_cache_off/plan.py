#!/usr/bin/env python3
"""Release 1.2's change in metal only: CTRL.WALK_CACHE_OFF on the spare cells.

The nets that the change joins are found by their function in the routed
netlist of release 1.1, starting from named registers: the register unit's
address, write and handshake registers, the walker's page, slot and valid
registers, and the walk-cache array's outputs. The new logic then goes into
the nearest spare groups that hold the cells it needs, and the edits are
written for flow/metal_eco.tcl.
"""

import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import netlist_sim  # noqa: E402

WIDTH = 4096
WALKER = "u_translate.u_walker."
WALK_CACHE_ARRAY = WALKER + "u_array.u_macro"


def read_positions(def_path):
    positions = {}
    units = 1000
    with open(def_path) as def_file:
        in_components = False
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and not match.group(1).startswith("FILLER"):
                positions[match.group(1).replace("\\", "")] = (int(match.group(3)) / units,
                                                               int(match.group(4)) / units)
    return positions


def read_spare_plan(path):
    groups = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "group":
            groups[int(fields[1])] = {"area": fields[2], "x": int(fields[3]) / 1000, "y": int(fields[4]) / 1000,
                                      "clock": fields[6], "cells": {}}
        elif fields and fields[0] == "cell":
            group = int(fields[1].split("_")[1])
            groups[group]["cells"].setdefault(fields[2], []).append(fields[1])
    return groups


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Query:
    """Named registers set to chosen vectors, everything else random."""

    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.random = random.Random(seed)
        self.mask = (1 << WIDTH) - 1
        self.outputs = netlist.register_outputs()
        self.values = {}

    def vector(self, density=0.5):
        """Random bits, each 1 with probability 1/8, 1/4, 1/2 or 3/4."""
        draw = self.random.getrandbits
        if density == 0.125:
            return draw(WIDTH) & draw(WIDTH) & draw(WIDTH)
        if density == 0.25:
            return draw(WIDTH) & draw(WIDTH)
        if density == 0.75:
            return draw(WIDTH) | draw(WIDTH)
        return draw(WIDTH)

    def register(self, name, vector):
        if name not in self.outputs:
            sys.exit("plan: register %s is not in the netlist" % name)
        net, inverted = self.outputs[name]
        self.values[net] = (~vector & self.mask) if inverted else vector
        return vector

    def port(self, name, vector):
        self.values[name] = vector
        return vector


def field(vectors, low, high, bit):
    return sum(((vectors[index] >> bit) & 1) << (index - low) for index in range(low, high + 1))


def vector_of(function):
    value = 0
    for bit in range(WIDTH):
        if function(bit):
            value |= 1 << bit
    return value


def matches(vectors, target, mask):
    same = [net for net, value in vectors.items() if value == target and not net.startswith("1'b")]
    inverse = [net for net, value in vectors.items() if value == (~target & mask) and not net.startswith("1'b")]
    return same, inverse


def single_point(netlist, nets, what):
    """The one net of a matched set that all its uses outside the set pass
    through, so that a gate there covers every use."""
    members = set(nets)
    exits = [net for net in nets if any(load[0] not in
                                        {netlist.driver[member][0] for member in members if member in netlist.driver}
                                        for load in netlist.loads[net])]
    if len(exits) != 1:
        sys.exit("plan: %s is used from %d nets (%s); one gate cannot cover it" % (what, len(exits), ", ".join(exits)))
    return exits[0]


def nearest(netlist, positions, nets, place, what):
    """Of equal nets, the one with a pin nearest to place."""
    if not nets:
        sys.exit("plan: no net carries %s" % what)
    best = None
    for net in nets:
        pins = [netlist.driver[net]] + netlist.loads[net] if net in netlist.driver else netlist.loads[net]
        for instance, _ in pins:
            if instance in positions:
                reach = distance(positions[instance], place)
                if best is None or reach < best[0]:
                    best = (reach, net)
    if best is None:
        sys.exit("plan: no placed pin on the nets of %s" % what)
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the release")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the release")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare-cell plan written by global placement")
    parser.add_argument("--edits", required=True, help="edit list for flow/metal_eco.tcl")
    parser.add_argument("--registers", required=True, help="spare flops that hold RTL registers")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = netlist_sim.Netlist(args.netlist, args.liberty)
    positions = read_positions(args.def_path)
    groups = read_spare_plan(args.spares)
    query = Query(netlist, seed=12)
    mask = query.mask
    report = []

    # walker: page, slot, valid bits and the array's read data, with the tag
    # and slot fields of half the reads made to match
    page = [query.register(WALKER + "page[%d]" % bit, query.vector()) for bit in range(36)]
    slot = [query.register(WALKER + "slot[%d]" % bit, query.vector()) for bit in range(6)]
    valid = [query.register(WALKER + "cache_valid[%d]" % index, query.vector()) for index in range(256)]
    read_data = [query.random.getrandbits(WIDTH) for _ in range(64)]
    level2_probe = query.random.getrandbits(WIDTH)
    level1_probe = query.random.getrandbits(WIDTH) & ~level2_probe & mask
    for bit in range(6):
        read_data[2 + bit] = (read_data[2 + bit] & ~(level2_probe | level1_probe)) | (slot[bit] & (level2_probe | level1_probe))
    for bit in range(19):
        level2_tag = page[17 + bit]
        level1_tag = page[26 + bit] if bit < 10 else 0
        read_data[8 + bit] = ((read_data[8 + bit] & ~(level2_probe | level1_probe))
                              | (level2_tag & level2_probe) | (level1_tag & level1_probe))
    read_data[0] &= ~level1_probe & mask
    read_data[1] |= level1_probe & query.random.getrandbits(WIDTH) & query.random.getrandbits(WIDTH)
    array_pins = 0
    for net, (instance, pin) in netlist.driver.items():
        if instance == WALK_CACHE_ARRAY and pin.startswith("rd_out["):
            query.values[net] = read_data[int(pin[7:-1])]
            array_pins += 1
    if array_pins != 64:
        sys.exit("plan: %s has %d read-data nets, not 64" % (WALK_CACHE_ARRAY, array_pins))

    # register unit: mostly address 0 and an idle handshake ready to accept
    address = [query.register("u_ring.reg_req_addr[%d]" % bit, query.vector(0.125)) for bit in range(8)]
    write = query.register("u_ring.reg_req_write", query.vector())
    state = [query.register("u_registers.state[%d]" % bit, query.vector(0.25)) for bit in range(2)]
    request = query.register("u_registers.u_req_sync.q", query.vector(0.75))
    armed = query.register("u_registers.req_armed", query.vector(0.75))
    ready = query.register("u_registers.core_ready", query.vector(0.75))
    write_data = query.register("u_ring.reg_req_wdata[1]", query.vector())
    reset = query.port("rst_core_n", query.vector(0.75))

    vectors = netlist.simulate(query.values, WIDTH, seed=13)

    def level2_hit(bit):
        return ((valid[field(page, 9, 16, bit)] >> bit) & 1 and field(read_data, 0, 1, bit) != 2
                and field(read_data, 2, 7, bit) == field(slot, 0, 5, bit)
                and field(read_data, 8, 26, bit) == field(page, 17, 35, bit))

    valid_level2 = vector_of(lambda bit: (valid[field(page, 9, 16, bit)] >> bit) & 1)
    valid_level1 = vector_of(lambda bit: (valid[field(page, 18, 25, bit)] >> bit) & 1)
    hits = vector_of(level2_hit)
    address_zero = mask
    for bit in range(8):
        address_zero &= ~address[bit]
    accept = ~state[0] & ~state[1] & request & armed & ready & mask
    write_enable = accept & write & address_zero

    # the hits: the valid bit of each probe is gated, since its register
    # output reaches the compare well ahead of the array's read data
    found = {}
    for name, target in (("valid_level2", valid_level2), ("valid_level1", valid_level1)):
        same, inverse = matches(vectors, target, mask)
        found[name] = single_point(netlist, same + inverse, name)
        if found[name] not in same:
            sys.exit("plan: %s leaves its buffers inverted at %s" % (name, found[name]))
    same, _ = matches(vectors, hits, mask)
    report.append("level-2 hit: %s (%d loads); gated at its valid bit instead"
                  % (", ".join(same) or "no single net", sum(len(netlist.loads[net]) for net in same)))

    # register unit
    for name, target in (("write_enable", write_enable), ("write_data", write_data)):
        same, _ = matches(vectors, target, mask)
        found[name] = same
    _, found["reset_low"] = matches(vectors, reset, mask)
    _, found["not_accept"] = matches(vectors, accept, mask)
    _, found["address_not_zero"] = matches(vectors, address_zero, mask)
    found["write"] = matches(vectors, write, mask)[0]
    read_back, read_back_inverted = query.outputs["u_registers.reg_ack_rdata[1]"]
    flop = [name for name in netlist.instances if name.startswith("u_registers.reg_ack_rdata[1]$")]
    if len(flop) != 1:
        sys.exit("plan: u_registers.reg_ack_rdata[1] is %d flops" % len(flop))
    read_back_flop = flop[0]
    read_back_data = netlist.instances[read_back_flop][1]["D"][0]

    # spare groups: the control cluster beside the hit gates and the write
    # enable, the read-back cluster beside the read-back register
    hit_loads = [netlist.loads[found[name]] for name in ("valid_level2", "valid_level1")]
    for loads, name in zip(hit_loads, ("valid_level2", "valid_level1")):
        if len(loads) != 1:
            sys.exit("plan: %s has %d loads, not one" % (name, len(loads)))
    control_pins = [positions[loads[0][0]] for loads in hit_loads]
    enable_net = nearest(netlist, positions, found["write_enable"], control_pins[0], "the CTRL write enable")
    control_pins.append(positions[netlist.driver[enable_net][0]])
    control_place = (sum(x for x, _ in control_pins) / len(control_pins), sum(y for _, y in control_pins) / len(control_pins))
    control_kinds = {"flop": 1, "nor": 2, "aoi": 1, "nand": 2, "inv": 2, "buf_x4": 1}
    readback_kinds = {"nor": 2, "aoi": 1, "inv": 1}

    def choose(place, kinds, clock=None):
        best = None
        for number, group in groups.items():
            if clock and group["clock"] != clock:
                continue
            if all(len(group["cells"].get(kind, [])) >= count for kind, count in kinds.items()):
                reach = distance((group["x"], group["y"]), place)
                if best is None or reach < best[0]:
                    best = (reach, number)
        if best is None:
            sys.exit("plan: no spare group holds %s" % kinds)
        return best[1]

    control = choose(control_place, control_kinds, clock="clk_core")
    readback_place = positions[read_back_flop]
    readback = choose(readback_place, readback_kinds)
    control_group = groups[control]
    readback_group = groups[readback]
    control_at = (control_group["x"], control_group["y"])
    readback_at = (readback_group["x"], readback_group["y"])

    data_net = nearest(netlist, positions, found["write_data"], control_at, "CTRL write data bit 1")
    reset_net = nearest(netlist, positions, found["reset_low"], control_at, "the inverted core reset")
    not_accept = nearest(netlist, positions, found["not_accept"], readback_at, "no register access accepted")
    not_zero = nearest(netlist, positions, found["address_not_zero"], readback_at, "a register address other than 0")
    write_net = nearest(netlist, positions, found["write"], readback_at, "a register write")

    def cell(group, kind, index=0):
        return groups[group]["cells"][kind][index]

    flop_cell = cell(control, "flop")
    state_net = netlist.instances[flop_cell][1]["QN"][0]
    edits = []

    def connect(instance, pin, net):
        edits.append("connect %s %s %s" % (instance, pin, net))

    def new(net):
        edits.append("net %s" % net)
        return net

    # CTRL[1]: next = reset ? 0 : write enable ? data : state
    hold = new("eco_walk_cache_off_hold")
    select = new("eco_walk_cache_off_select_n")
    following = new("eco_walk_cache_off_next")
    connect(cell(control, "nor", 0), "A", enable_net)
    connect(cell(control, "nor", 0), "B", state_net)
    connect(cell(control, "nor", 0), "Y", hold)
    connect(cell(control, "aoi"), "A1", enable_net)
    connect(cell(control, "aoi"), "A2", data_net)
    connect(cell(control, "aoi"), "B", hold)
    connect(cell(control, "aoi"), "Y", select)
    connect(cell(control, "nor", 1), "A", reset_net)
    connect(cell(control, "nor", 1), "B", select)
    connect(cell(control, "nor", 1), "Y", following)
    connect(flop_cell, "D", following)

    # the gates on the two probes' valid bits
    for index, name in enumerate(("valid_level2", "valid_level1")):
        load, load_pin = netlist.loads[found[name]][0]
        gated_n = new("eco_%s_n" % name)
        gated = new("eco_%s" % name)
        connect(cell(control, "nand", index), "A", found[name])
        connect(cell(control, "nand", index), "B", state_net)
        connect(cell(control, "nand", index), "Y", gated_n)
        connect(cell(control, "inv", index), "A", gated_n)
        connect(cell(control, "inv", index), "Y", gated)
        connect(load, load_pin, gated)

    # read-back: bit 1 of a read of address 0 is the register
    far_state = new("eco_walk_cache_off_n")
    connect(cell(control, "buf_x4"), "A", state_net)
    connect(cell(control, "buf_x4"), "Y", far_state)
    selected = new("eco_read_ctrl")
    off = new("eco_read_walk_cache_off")
    merged = new("eco_read_data1_n")
    data = new("eco_read_data1")
    connect(cell(readback, "nor", 0), "A", not_accept)
    connect(cell(readback, "nor", 0), "B", not_zero)
    connect(cell(readback, "nor", 0), "Y", selected)
    connect(cell(readback, "nor", 1), "A", write_net)
    connect(cell(readback, "nor", 1), "B", far_state)
    connect(cell(readback, "nor", 1), "Y", off)
    connect(cell(readback, "aoi"), "A1", selected)
    connect(cell(readback, "aoi"), "A2", off)
    connect(cell(readback, "aoi"), "B", read_back_data)
    connect(cell(readback, "aoi"), "Y", merged)
    connect(cell(readback, "inv"), "A", merged)
    connect(cell(readback, "inv"), "Y", data)
    connect(read_back_flop, "D", data)

    with open(args.edits, "w") as out:
        out.write("# written by eco/walk_cache_off/plan.py\n")
        out.write("\n".join(edits) + "\n")

    # the spare flop that now holds an RTL register, for the equivalence
    # check's register map
    with open(args.registers, "w") as out:
        out.write("%s u_registers.cfg_walk_cache_off\n" % flop_cell)

    # report: nets found, groups and reach
    def pins_of(net):
        pins = ([netlist.driver[net]] if net in netlist.driver else []) + netlist.loads[net]
        return ", ".join("%s/%s (%.1f, %.1f)" % (instance, pin, *positions.get(instance, (math.nan, math.nan)))
                         for instance, pin in pins[:4]) + (" and %d more" % (len(pins) - 4) if len(pins) > 4 else "")

    report.append("control group %d (%s) at (%.2f, %.2f), %.1f um from the hit gates' and write enable's pins"
                  % (control, control_group["area"], control_at[0], control_at[1], distance(control_at, control_place)))
    report.append("read-back group %d (%s) at (%.2f, %.2f), %.1f um from u_registers.reg_ack_rdata[1]"
                  % (readback, readback_group["area"], readback_at[0], readback_at[1], distance(readback_at, readback_place)))
    named = [("valid_level2", found["valid_level2"]), ("valid_level1", found["valid_level1"]),
             ("write_enable", enable_net), ("write_data", data_net), ("reset_low", reset_net),
             ("not_accept", not_accept), ("address_not_zero", not_zero), ("write", write_net),
             ("read_back_data", read_back_data), ("state", state_net)]
    for role, net in named:
        report.append("%-16s %-12s %s" % (role, net, pins_of(net)))
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    print("plan: %d edits written to %s" % (len(edits), args.edits))


if __name__ == "__main__":
    main()
