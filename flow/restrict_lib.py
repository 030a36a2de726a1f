#!/usr/bin/env python3
"""Write the restricted ASAP7 library: Liberty per Vt and corner, cell LEF per Vt."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ["SS", "TT", "FF"]
GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
LEF_FILE = "asap7sc7p5t_28_{tag}_1x_220121a.lef"

# Liberty sources. The kit links SIMPLE_RVT_FF 211120 to a later release,
# which we take as the kit gives it.
LIB_FILE = {
    "AO": "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
    "OA": "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
    "INVBUF": "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "SIMPLE": "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "SEQ": "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
}

# Library attributes that must agree before two files can be merged
UNIT_KEYS = ["time_unit", "voltage_unit", "current_unit", "capacitive_load_unit",
             "leakage_power_unit", "pulling_resistance_unit", "nom_voltage",
             "nom_temperature", "nom_process", "delay_model"]

# Tap, fill and decap cells have no logic function, so neither rule applies to
# them. FILLERxp5 is named like a fractional drive but is the one-site filler,
# without which a row gap of an odd number of sites could not be filled.
LEF_NON_LOGIC = ("WELLTAP", "SPACER")


def read_text(path):
    path = Path(path)
    if not path.exists():
        gz = Path(str(path) + ".gz")
        if gz.exists():
            path = gz
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# Liberty structure

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]', re.S)
GROUP_HEAD = re.compile(r'\s*([A-Za-z_][\w]*)\s*\(\s*"?([^")]*?)"?\s*\)\s*$', re.S)


def top_statements(text, start, end):
    """Split the body text[start:end] of one group into its statements.

    Returns (kind, keyword, name, raw) tuples. kind is "group" for a
    braced group and "attr" for anything ending in a semicolon.
    """
    statements = []
    depth = 0
    head = start
    for match in TOKEN.finditer(text, start, end):
        token = match.group()
        if token.startswith("/*") or token.startswith('"'):
            continue
        if token == "{":
            if depth == 0:
                brace = match.start()
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced braces in Liberty")
            if depth == 0:
                header = GROUP_HEAD.match(text, head, brace)
                keyword = header.group(1) if header else ""
                name = header.group(2).strip() if header else ""
                statements.append(("group", keyword, name, text[head:match.end()]))
                head = match.end()
        elif token == ";" and depth == 0:
            raw = text[head:match.end()]
            bare = re.sub(r"/\*.*?\*/", "", raw, flags=re.S).strip()
            keyword = bare.split(":")[0].split("(")[0].strip()
            statements.append(("attr", keyword, "", raw))
            head = match.end()
    return statements


def parse_library(text):
    """Return the leading comment, the library name and its top statements."""
    found = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M)
    if not found:
        raise ValueError("no library group")
    preamble = text[:found.start()]
    depth = 0
    close = None
    for match in TOKEN.finditer(text, found.end() - 1):
        token = match.group()
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                close = match.start()
                break
    if close is None:
        raise ValueError("library group never closes")
    return preamble, found.group(1), top_statements(text, found.end(), close)


def attribute_value(raw):
    value = raw.strip().rstrip(";")
    if ":" in value:
        value = value.split(":", 1)[1]
    elif "(" in value:
        value = value[value.index("("):]
    return value.strip().strip('"')


def statement_keyword(raw):
    bare = re.sub(r"/\*.*?\*/", "", raw, flags=re.S).strip()
    return re.match(r"[A-Za-z_]\w*", bare).group() if bare else ""


def normalized(raw):
    return re.sub(r"\s+", " ", raw).strip()


# Boolean functions

class FunctionSyntax(Exception):
    pass


def tokenize_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^]", text)
    rebuilt = "".join(tokens)
    if rebuilt != re.sub(r"\s+", "", text):
        raise FunctionSyntax(text)
    return tokens


def parse_function(text):
    """Parse a Liberty function into nested tuples."""
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while True:
            if peek() in ("*", "&"):
                take()
                terms.append(parse_unary())
            elif peek() is not None and peek() not in ("+", "|", "^", ")", "'"):
                terms.append(parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", [parse_unary()])
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise FunctionSyntax(text)
        elif peek() in ("0", "1"):
            node = ("const", int(take()))
        elif peek() is not None and re.match(r"[A-Za-z_]", peek()):
            node = ("var", take())
        else:
            raise FunctionSyntax(text)
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = parse_or()
    if position != len(tokens):
        raise FunctionSyntax(text)
    return tree


def variables_of(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1]:
            variables_of(child, found)
    return found


def truth_table(tree, names):
    """Truth table as an integer: bit r is the value for input row r."""
    rows = 1 << len(names)
    full = (1 << rows) - 1

    def column(index):
        return sum(1 << r for r in range(rows) if r >> index & 1)

    def evaluate(node):
        kind = node[0]
        if kind == "var":
            return column(names.index(node[1]))
        if kind == "const":
            return full if node[1] else 0
        values = [evaluate(child) for child in node[1]]
        if kind == "not":
            return full & ~values[0]
        result = values[0]
        for value in values[1:]:
            if kind == "and":
                result &= value
            elif kind == "or":
                result |= value
            else:
                result ^= value
        return result

    return evaluate(tree)


def bit(table, row):
    return table >> row & 1


def support(table, count):
    used = []
    for index in range(count):
        if any(bit(table, r) != bit(table, r ^ (1 << index))
               for r in range(1 << count) if not r >> index & 1):
            used.append(index)
    return used


def monotone_form(table, count, used, flipped=None):
    """Flip negative-unate inputs so that the function is monotone.

    Returns None when an input is binate (XOR, multiplexer, sum bit), because
    such a function is no AND-OR gate.
    """
    for index in used:
        rising = falling = False
        for r in range(1 << count):
            if r >> index & 1:
                continue
            low = bit(table, r)
            high = bit(table, r | 1 << index)
            rising |= high > low
            falling |= high < low
        if rising and falling:
            return None
        if falling:
            if flipped is not None:
                flipped.append(index)
            table = sum(bit(table, r ^ (1 << index)) << r for r in range(1 << count))
    return table


def prime_implicants(table, count, used):
    mask = sum(1 << i for i in used)
    primes = []
    for r in range(1 << count):
        if r & ~mask or not bit(table, r):
            continue
        if all(not bit(table, r & ~(1 << i)) for i in used if r >> i & 1):
            primes.append(r)
    return primes


def components(primes, used):
    parent = {i: i for i in used}

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for prime in primes:
        members = [i for i in used if prime >> i & 1]
        for other in members[1:]:
            parent[find(other)] = find(members[0])
    groups = {}
    for i in used:
        groups.setdefault(find(i), []).append(i)
    return list(groups.values())


def restrict(table, count, keep):
    mask = sum(1 << i for i in keep)
    return sum(bit(table, r & mask) << r for r in range(1 << count))


def dual(table, count):
    rows = 1 << count
    return sum((1 - bit(table, rows - 1 - r)) << r for r in range(rows))


def swap_operators(tree):
    if tree[0] == "var":
        return tree
    return ("or" if tree[0] == "and" else "and", [swap_operators(c) for c in tree[1]])


def read_once(table, count):
    """Factor a monotone function into an AND/OR tree using each input once.

    An OR splits the inputs where no prime implicant joins them, and an AND
    does the same on the dual. Returns None when neither split exists
    (majority, carry), which makes the function no AND-OR gate.
    """
    used = support(table, count)
    if len(used) == 1:
        return ("var", used[0])
    parts = components(prime_implicants(table, count, used), used)
    if len(parts) > 1:
        children = [read_once(restrict(table, count, part), count) for part in parts]
        return None if None in children else ("or", children)
    flipped = dual(table, count)
    parts = components(prime_implicants(flipped, count, used), used)
    if len(parts) > 1:
        children = [read_once(restrict(flipped, count, part), count) for part in parts]
        if None in children:
            return None
        return ("and", [swap_operators(child) for child in children])
    return None


def render(tree, names):
    if tree[0] == "var":
        return names[tree[1]]
    joiner = " & " if tree[0] == "and" else " | "
    return "(" + joiner.join(render(child, names) for child in tree[1]) + ")"


def and_or_groups(function):
    """Return (largest group, factored form) for an AND-OR or OR-AND function.

    The groups are the gates below the output gate, so AO221 has groups of
    2, 2 and 1. A one-level gate (NAND3, OR4) or a function that is not
    read-once gives None.
    """
    tree = parse_function(function)
    names = variables_of(tree)
    count = len(names)
    if count < 2:
        return None
    table = truth_table(tree, names)
    used = support(table, count)
    flipped = []
    monotone = monotone_form(table, count, used, flipped)
    if monotone is None:
        return None
    factored = read_once(monotone, count)
    if factored is None or factored[0] == "var":
        return None
    inner = [child for child in factored[1] if child[0] != "var"]
    if not inner:
        return None
    sizes = []

    def walk(node, top):
        if node[0] == "var":
            sizes.append(1)
            return
        if not top:
            sizes.append(len(node[1]))
        for child in node[1]:
            if child[0] != "var":
                walk(child, False)
            elif top:
                sizes.append(1)

    walk(factored, True)
    if len(flipped) == len(used):
        return max(sizes), "!" + render(swap_operators(factored), names)
    return max(sizes), render(factored, names)


# Cell rules

def drive_strength(cell):
    base = cell.split("_ASAP7")[0]
    found = re.search(r"x(\d*p\d+|\d+)[A-Za-z]*$", base)
    return found.group(1) if found else None


def cell_functions(raw):
    """Output pins and their functions of one cell group."""
    functions = []
    for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', raw):
        body = raw[pin.end():pin.end() + 4000]
        nested = re.search(r"\b(?:timing|internal_power|pin)\s*\(", body)
        head = body[:nested.start()] if nested else body
        if re.search(r"\bdirection\s*:\s*\"?output", head):
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
            functions.append((pin.group(1), function.group(1) if function else None))
    return functions


def is_sequential(raw):
    return re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", raw) is not None


def judge_cell(name, raw):
    """Return the reasons to remove a Liberty cell (none to keep it)."""
    reasons = []
    drive = drive_strength(name)
    if drive and "p" in drive:
        reasons.append("fractional drive x" + drive)
    if is_sequential(raw):
        return reasons
    for pin, function in cell_functions(raw):
        if not function:
            continue
        found = and_or_groups(function)
        if found and found[0] >= 3:
            reasons.append("and-or group of %d inputs, %s = %s" % (found[0], pin, found[1]))
            break
    return reasons


# LEF

def lef_macros(text):
    macros = {}
    for found in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$\n?", text, re.M | re.S):
        macros[found.group(1)] = (found.start(), found.end(), found.group(2))
    return macros


def lef_class(body):
    found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
    return found.group(1).split() if found else []


# Main

def restrict_liberty(kit, vt, corner, removed, kept):
    merged_preamble = None
    library_head = []
    seen_groups = {}
    units = {}
    cells = []
    for group in GROUPS:
        path = kit / "lib" / "NLDM" / LIB_FILE[group].format(vt=vt, corner=corner)
        preamble, _, statements = parse_library(read_text(path))
        if merged_preamble is None:
            merged_preamble = preamble
        renamed = {}
        for kind, keyword, name, raw in statements:
            if kind == "group" and keyword == "cell":
                continue
            if kind == "attr":
                if keyword in UNIT_KEYS:
                    value = attribute_value(raw)
                    if units.setdefault(keyword, value) != value:
                        raise ValueError("%s: %s differs (%s, %s)" % (path.name, keyword, units[keyword], value))
                if group == GROUPS[0]:
                    library_head.append(raw)
                continue

            # A template of the same name but other axes is renamed for
            # this file's cells, since the kit files reuse names.
            shape = normalized(raw)
            known = seen_groups.setdefault((keyword, name), set())
            if shape in known:
                continue
            if known and keyword.endswith("_template"):
                new_name = "%s_%s" % (name, group.lower())
                renamed[name] = new_name
                raw = re.sub(r"\(\s*%s\s*\)" % re.escape(name), "(%s)" % new_name, raw, count=1)
                seen_groups.setdefault((keyword, new_name), set()).add(normalized(raw))
            elif known and keyword != "normalized_driver_waveform":
                raise ValueError("%s: %s (%s) differs between kit files" % (path.name, keyword, name))
            else:
                known.add(shape)
            library_head.append(raw)

        for kind, keyword, name, raw in statements:
            if kind != "group" or keyword != "cell":
                continue
            reasons = judge_cell(name, raw)
            if reasons:
                removed[name] = reasons
                continue
            kept.add(name)
            for old_name, new_name in renamed.items():
                raw = re.sub(r"\(\s*%s\s*\)" % re.escape(old_name), "(%s)" % new_name, raw)
            cells.append(raw)

    library = "asap7_restricted_%s_%s" % (vt, corner)
    text = [merged_preamble.rstrip() + "\n\n",
            "library (%s) {" % library,
            "\n  comment : \"ASAP7 %s %s without fractional drives and AND-OR gates with three-input groups\";" % (vt, corner)]
    text += [raw for raw in library_head if statement_keyword(raw) != "comment"]
    text += cells
    text.append("\n}\n")
    return library, "".join(text)


def restrict_lef(kit, vt, keep_names, removed, non_logic):
    path = kit / "lef" / LEF_FILE.format(tag=VTS[vt])
    text = read_text(path)
    pieces = []
    last = 0
    for name, (start, end, body) in sorted(lef_macros(text).items(), key=lambda item: item[1][0]):
        classes = lef_class(body)
        keep = name in keep_names
        if not keep and any(c.rstrip(";") in LEF_NON_LOGIC for c in classes):
            keep = True
            non_logic[name] = " ".join(classes)
        if not keep and name not in removed:
            raise ValueError("%s: %s has a LEF view but no Liberty cell" % (path.name, name))
        pieces.append(text[last:start])
        if keep:
            pieces.append(text[start:end])
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", default="build/lib")
    parser.add_argument("--vt", nargs="+", default=list(VTS))
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    arguments = parser.parse_args()

    kit = Path(arguments.platform)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    removed = {}
    non_logic = {}
    summary = []
    for vt in arguments.vt:
        kept_names = None
        for corner in arguments.corners:
            kept = set()
            library, text = restrict_liberty(kit, vt, corner, removed, kept)
            (out / (library + ".lib")).write_text(text)
            if kept_names is not None and kept != kept_names:
                raise ValueError("%s: corners keep different cells" % vt)
            kept_names = kept
        lef = restrict_lef(kit, vt, kept_names, removed, non_logic)
        (out / ("asap7_restricted_%s.lef" % vt)).write_text(lef)
        summary.append((vt, len(kept_names)))

    fractional = sorted(n for n, r in removed.items() if r[0].startswith("fractional"))
    grouped = sorted(n for n, r in removed.items() if r[-1].startswith("and-or"))
    both = sorted(set(fractional) & set(grouped))
    lines = ["# restricted ASAP7 library: %d cells removed, %d for a fractional drive, %d for an AND-OR group"
             " of three inputs or more (%d for both)" % (len(removed), len(fractional), len(grouped), len(both)),
             "# tap, fill and decap cells stay, since they have no logic function"]
    width = max(len(n) for n in removed) + 2
    for name in sorted(removed):
        lines.append(name.ljust(width) + "; ".join(removed[name]))
    (out / "removed.txt").write_text("\n".join(lines) + "\n")
    (out / "removed_cells.txt").write_text("\n".join(sorted(removed)) + "\n")

    for vt, count in summary:
        print("%-5s kept %d logic cells" % (vt, count))
    print("removed %d: %d fractional drive, %d AND-OR group of three or more, %d both" %
          (len(removed), len(fractional), len(grouped), len(both)))
    print("kept without logic (tap, fill, decap): %d" % len(non_logic))
    return 0


if __name__ == "__main__":
    sys.exit(main())
