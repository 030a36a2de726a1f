#!/usr/bin/env python3
"""Give spare flops that now hold RTL registers those registers' names, in a
copy of a netlist made for the equivalence check.

The map has one line a flop: the spare's instance and the RTL register. The
register record of the synthesis that the check is guided by gives the
register's instance name.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("register_map")
    parser.add_argument("register_record", help="registers.tsv of the synthesis")
    parser.add_argument("netlist", help="rewritten in place")
    args = parser.parse_args()

    instances = {}
    for line in open(args.register_record):
        fields = line.rstrip("\n").split("\t")
        if not line.startswith("#") and len(fields) >= 3:
            instances[fields[0]] = fields[2]
    text = open(args.netlist).read()
    for line in open(args.register_map):
        if not line.strip():
            continue
        spare, register = line.split()
        if register not in instances:
            sys.exit("rename_registers: %s is not in %s" % (register, args.register_record))
        text, count = re.subn(r"^(\s*\w+\s+)%s(\s*\()" % re.escape(spare),
                              lambda match: match.group(1) + "\\" + instances[register] + " " + match.group(2),
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit("rename_registers: no instance %s in %s" % (spare, args.netlist))
        print("rename_registers: %s is %s" % (spare, instances[register]))
    open(args.netlist, "w").write(text)


if __name__ == "__main__":
    main()
