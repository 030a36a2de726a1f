#!/usr/bin/env python3
"""Outline, pins and layers of a block's abstract, written as plain lines or
held against a summary kept from an earlier release."""

import argparse
import re
import sys
from pathlib import Path


class LefError(Exception):
    pass


def summarize(path):
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    tokens = text.replace(";", " ; ").split()
    lines = []
    macros = 0
    position = 0

    def take(count):
        nonlocal position
        if position + count > len(tokens):
            raise LefError("%s: ends inside a statement" % path)
        words = tokens[position:position + count]
        position += count
        return words

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def shapes(owner, until):
        layer = None
        while True:
            word = tokens[position]
            if word == until:
                take(1)
                return
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise LefError("%s: %s: unparsed shape %s" % (path, owner, " ".join(words)))
                box = " ".join("%.3f" % float(value) for value in words[1:])
                lines.append("%s %s %s" % (owner, layer, box))
            else:
                raise LefError("%s: %s: unparsed statement %s" % (path, owner, " ".join(words)))

    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            macros += 1
            name = take(2)[1]
            lines.append("macro %s" % name)
            while True:
                word = tokens[position]
                if word == "END":
                    if take(2)[1] != name:
                        raise LefError("%s: MACRO %s ends under another name" % (path, name))
                    break
                if word == "PIN":
                    pin = take(2)[1]
                    details = {}
                    while tokens[position] != "END":
                        if tokens[position] == "PORT":
                            take(1)
                            shapes("pin %s" % pin, "END")
                            continue
                        words = statement()
                        details[words[0]] = " ".join(words[1:])
                    if take(2)[1] != pin:
                        raise LefError("%s: PIN %s ends under another name" % (path, pin))
                    lines.append("pin %s %s %s" % (pin, details.get("DIRECTION", "-"), details.get("USE", "-")))
                elif word == "OBS":
                    take(1)
                    shapes("obs", "END")
                else:
                    words = statement()
                    if words[0] in ("SIZE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY"):
                        lines.append("%s %s" % (words[0].lower(), " ".join(words[1:])))
        elif word == "UNITS":
            end = position
            while tokens[end:end + 2] != ["END", "UNITS"]:
                end += 1
                if end >= len(tokens):
                    raise LefError("%s: UNITS without its END" % path)
            position = end + 2
        elif word in ("SITE", "LAYER", "VIA", "PROPERTYDEFINITIONS"):
            raise LefError("%s: %s section in a block abstract" % (path, word))
        elif word == "END":
            take(2)
        else:
            statement()
    if macros != 1:
        raise LefError("%s: %d macros, one expected" % (path, macros))
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--against", help="summary to hold the abstract to")
    parser.add_argument("--write", help="write the summary here")
    parser.add_argument("--source", default="", help="what the summary was written from, for its header")
    args = parser.parse_args()

    try:
        lines = summarize(args.lef)
    except (LefError, OSError, ValueError, IndexError) as error:
        print("abstract: FAIL, %s" % error)
        return 1
    if args.write:
        with open(args.write, "w") as out:
            out.write("# written by checks/abstract_summary.py from %s\n" % (args.source or args.lef))
            out.write("\n".join(lines) + "\n")
    if not args.against:
        return 0

    kept = [line for line in Path(args.against).read_text().splitlines() if line and not line.startswith("#")]
    if not kept:
        print("abstract: FAIL, %s holds no summary" % args.against)
        return 1
    missing = sorted(set(kept) - set(lines))
    added = sorted(set(lines) - set(kept))
    pins = sum(1 for line in lines if line.startswith("pin ") and line.count(" ") == 3)
    if missing or added or len(kept) != len(lines):
        print("abstract: FAIL, %d lines of %s missing and %d new in %s" % (len(missing), args.against, len(added), args.lef))
        for line in missing[:10]:
            print("  missing: %s" % line)
        for line in added[:10]:
            print("  new:     %s" % line)
        return 1
    print("abstract: pass, outline, %d pins and their shapes, and the blocked layers equal %s" % (pins, args.against))
    return 0


if __name__ == "__main__":
    sys.exit(main())
