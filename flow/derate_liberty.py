#!/usr/bin/env python3
"""Scale the clock-to-output and clock tree arcs of a written timing model by the SDC's on-chip derates."""

import argparse
import os
import re
import sys

MARK = "/* clock-to-output and clock tree arcs derated by flow/derate_liberty.py"

# The timer derates these itself
CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "min_pulse_width", "minimum_period"}
EDGES = {"rising_edge", "falling_edge"}
CLOCK_TREE = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
DELAY_TABLES = {"cell_rise", "cell_fall"}


class Failure(Exception):
    pass


def design_derates(path):
    """The early and late factors that apply to every cell and net of the design."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    found = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "[" in line:
            continue
        narrowing = {"-rise", "-fall", "-clock", "-data", "-cell_check"} & set(words)
        if narrowing:
            raise Failure(f"{path}: '{line.strip()}' derates only part of the delays ({' '.join(sorted(narrowing))})")
        sides = [side for side in ("early", "late") if f"-{side}" in words]
        kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in words] or ["cell_delay", "net_delay"]
        if len(sides) != 1:
            raise Failure(f"{path}: cannot read '{line.strip()}'")
        factor = float(words[-1])
        for kind in kinds:
            found.setdefault((sides[0], kind), set()).add(factor)
    factors = {}
    for side in ("early", "late"):
        values = found.get((side, "cell_delay"), set()) | found.get((side, "net_delay"), set())
        if len(values) != 1 or found.get((side, "cell_delay")) != found.get((side, "net_delay")):
            raise Failure(f"{path}: no single {side} derate for cells and nets (found {sorted(values) or 'none'})")
        factors[side] = values.pop()
    return factors


# Liberty text, kept as it was written but for the numbers that change

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.values = []
        self.groups = []


def read_groups(path, text):
    found = []
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise Failure(f"{path}:{text.count(chr(10), 0, at) + 1}: cannot read '{text[at:at + 40]}'")
        word = match.group(0)
        if not (word[0].isspace() or word.startswith("/*") or word == "\\\n"):
            found.append((word, match.start(), match.end()))
        at = match.end()

    position = 0

    def fail(message):
        offset = found[min(position, len(found) - 1)][1]
        raise Failure(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    def word(offset=0):
        if position + offset >= len(found):
            fail("unexpected end of file")
        return found[position + offset][0]

    def arguments():
        nonlocal position
        if word() != "(":
            fail("expected '('")
        position += 1
        values = []
        while word() != ")":
            if word() != ",":
                values.append(found[position])
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while position < len(found) and word() != "}":
            name = word()
            position += 1
            if word() == ":":
                group.attributes[name] = word(1).strip('"')
                position += 2
                if position < len(found) and word() == ";":
                    position += 1
            elif word() == "(":
                values = arguments()
                if position < len(found) and word() == "{":
                    position += 1
                    child = Group(name, [value.strip('"') for value, _, _ in values])
                    body(child)
                    if word() != "}":
                        fail("expected '}'")
                    position += 1
                    group.groups.append(child)
                else:
                    if name == "values":
                        group.values = values
                    if position < len(found) and word() == ";":
                        position += 1
            else:
                fail(f"cannot read '{name} {word()}'")

    root = Group("file", [])
    body(root)
    if position != len(found):
        fail("text after the library")
    return root


def walk(group, kind):
    for child in group.groups:
        if child.kind == kind:
            yield child
        yield from walk(child, kind)


def numbers(values):
    return [[float(number) for number in value.strip('"').replace(",", " ").split()] for value, _, _ in values]


def scaled(value, factor):
    """A quoted row of numbers times factor, in the two decimals that the timer writes."""
    rows = [f"{float(number) * factor:.2f}".rstrip("0").rstrip(".") for number in
            value.strip('"').replace(",", " ").split()]
    return '"' + ",".join("0" if row in ("-0", "") else row for row in rows) + '"'


def derate(path, factors):
    with open(path) as handle:
        text = handle.read()
    if MARK in text:
        raise Failure(f"{path} is derated already")
    root = read_groups(path, text)
    libraries = list(walk(root, "library"))
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} libraries")

    pins = list(walk(root, "pin"))
    if sum(len(list(walk(pin, "timing"))) for pin in pins) != len(list(walk(root, "timing"))):
        raise Failure(f"{path}: timing groups outside pins")
    changes = []
    counts = {"early": 0, "late": 0}
    for pin in pins:
        edges = {}
        for arc in walk(pin, "timing"):
            kind = arc.attributes.get("timing_type", "combinational")
            if kind in CHECKS:
                continue
            if kind in EDGES:
                side = "early" if "sdf_cond" in arc.attributes else "late"
                edges.setdefault((arc.attributes.get("related_pin"), kind), {}).setdefault(side, []).append(arc)
            elif kind in CLOCK_TREE:
                side = CLOCK_TREE[kind]
            else:
                raise Failure(f"{path}: pin {pin.arguments[0]} has a {kind} arc, which the timer may leave nominal")
            counts[side] += 1
            for table in arc.groups:
                if table.kind in DELAY_TABLES:
                    changes += [(start, end, scaled(value, factors[side])) for value, start, end in table.values]

        # Of the two arcs from a clock edge, the one with an sdf_cond holds the early times
        for (related, kind), sides in edges.items():
            if len(sides.get("early", [])) != 1 or len(sides.get("late", [])) != 1:
                raise Failure(f"{path}: pin {pin.arguments[0]} has no early and late pair of {kind} arcs from {related}")
            early, late = sides["early"][0], sides["late"][0]
            for name in DELAY_TABLES:
                low = [table for table in early.groups if table.kind == name]
                high = [table for table in late.groups if table.kind == name]
                if low and high and low[0].arguments == high[0].arguments:
                    if any(a > b + 0.01 for row_a, row_b in zip(numbers(low[0].values), numbers(high[0].values))
                           for a, b in zip(row_a, row_b)):
                        raise Failure(f"{path}: pin {pin.arguments[0]}: the {name} of the arc with an sdf_cond "
                                      f"exceeds the other, so it is not the early one")

    if not changes:
        raise Failure(f"{path}: no clock-to-output or clock tree arcs")
    pieces = []
    last = 0
    for start, end, replacement in sorted(changes):
        pieces += [text[last:start], replacement]
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    line_end = text.index("\n", re.search(r"^library\s*\(", text, re.M).start()) + 1
    note = f"{MARK}: early {factors['early']:g}, late {factors['late']:g} */\n"
    return text[:line_end] + "  " + note + text[line_end:], counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the constraints the model was written with")
    parser.add_argument("written", help="the model as the timer wrote it")
    parser.add_argument("out")
    options = parser.parse_args()

    factors = design_derates(options.sdc)
    text, counts = derate(options.written, factors)
    with open(options.out + ".part", "w") as handle:
        handle.write(text)
    os.replace(options.out + ".part", options.out)
    print(f"derate_liberty: {os.path.basename(options.out)}: {counts['late']} late arcs times {factors['late']:g}, "
          f"{counts['early']} early arcs times {factors['early']:g}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError) as error:
        print(f"derate_liberty: FAIL {error}")
        sys.exit(1)
