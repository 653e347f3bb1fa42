#!/usr/bin/env python3
"""Functional patch of a routed layout: the changed cones of a new synthesized netlist.

    python3 flow/eco_patch.py --synth NEW.v --final OLD_FINAL.v --def OLD_FINAL.def \
        --lef A.lef ... --endpoints eco/endpoints.txt --out patch.tcl

Each endpoint is an input pin of a register, clock gate or macro whose function changed. Its
fan-in cone is taken from the new netlist back to anchors, which are nets that the old layout
already carries: outputs of registers, clock gates and macros, input ports, and nets that reach
an unchanged input pin of such a cell in the new netlist. Every anchor is found on the old
final netlist by instance and pin name, since register, clock gate and macro names survive
synthesis and layout while gate and net names do not. The cone's gates are written as new
cells, and the endpoints' pins move to the new nets. Where an anchor net reaches several
unchanged pins, the one nearest the cone's endpoints is taken.
"""

import argparse
import fnmatch
import os
import re
import sys


class Failure(Exception):
    pass


# Netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat gate-level module: cells with named pin connections, ports, and assign aliases."""

    def __init__(self, path, top):
        self.cells = {}
        self.masters = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.widths = {}
        stream = list(tokens(path))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def expect(word):
            found = take()
            if found != word:
                raise Failure(f"{path}: expected {word!r}, found {found!r} near token {position}")

        def bits():
            """One connection, as a list of bit names, most significant first."""
            word = take()
            if word == "{":
                result = []
                while True:
                    result += bits()
                    word = take()
                    if word == "}":
                        return result
                    if word != ",":
                        raise Failure(f"{path}: unexpected {word!r} in a concatenation")
            if re.fullmatch(r"\d+'[bB][01xzXZ_]+", word):
                digits = word.split("'")[1][1:].replace("_", "")
                return [f"1'b{digit}" for digit in digits]
            if stream[position] == "[":
                take()
                index = take()
                if stream[position] == ":":
                    take()
                    low = int(take())
                    expect("]")
                    high = int(index)
                    step = -1 if high >= low else 1
                    return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
                expect("]")
                return [f"{word}[{index}]"]
            if word in self.widths:
                high, low = self.widths[word]
                step = -1 if high >= low else 1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            return [word]

        found_top = False
        while position < len(stream):
            word = take()
            if word != "module":
                continue
            name = take()
            if name != top:
                continue
            found_top = True
            while stream[position] != ";":
                take()
            take()
            while True:
                word = take()
                if word == "endmodule":
                    break
                if word in ("input", "output", "wire", "inout"):
                    width = None
                    if stream[position] == "[":
                        take()
                        high = int(take())
                        expect(":")
                        low = int(take())
                        expect("]")
                        width = (high, low)
                    while True:
                        name = take()
                        if width:
                            self.widths[name] = width
                            names = [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        else:
                            names = [name]
                        if word == "input":
                            self.inputs.update(names)
                        elif word == "output":
                            self.outputs.update(names)
                        separator = take()
                        if separator == ";":
                            break
                        if separator != ",":
                            raise Failure(f"{path}: unexpected {separator!r} in a declaration")
                    continue
                if word == "assign":
                    left = bits()
                    expect("=")
                    right = bits()
                    expect(";")
                    if len(left) != len(right):
                        raise Failure(f"{path}: assign of unequal widths at {left[0]}")
                    for target, source in zip(left, right):
                        self.alias[target] = source
                    continue
                master = word
                instance = take()
                if instance == "#":
                    raise Failure(f"{path}: parameterised instance near {master}")
                expect("(")
                pins = {}
                while True:
                    word = take()
                    if word == ")":
                        break
                    if word == ",":
                        continue
                    if word != ".":
                        raise Failure(f"{path}: instance {instance} connects by position")
                    pin = take()
                    expect("(")
                    if stream[position] == ")":
                        take()
                        continue
                    pins[pin] = bits()
                    expect(")")
                expect(";")
                self.cells[instance] = pins
                self.masters[instance] = master
            break
        if not found_top:
            raise Failure(f"{path}: no module {top}")

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name


# Library views: pin directions and cell classes from the LEFs

def read_lefs(paths):
    directions = {}
    classes = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "CLASS" and macro and pin is None:
                    classes[macro] = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise Failure("no cells in the LEFs")
    return directions, classes


SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_)")


def read_positions(path):
    positions = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not positions:
        raise Failure(f"{path}: no placed components")
    return positions


# The patch

class Patch:
    def __init__(self, new, old, directions, classes, positions):
        self.new = new
        self.old = old
        self.directions = directions
        self.classes = classes
        self.positions = positions
        self.drivers = {}
        self.loads = {}
        for instance, pins in new.cells.items():
            master = new.masters[instance]
            if master not in directions:
                raise Failure(f"no LEF view of {master} ({instance})")
            for pin, nets in pins.items():
                direction = directions[master].get(pin, directions[master].get(f"{pin}[0]"))
                if direction is None:
                    raise Failure(f"{master} has no pin {pin} ({instance})")
                for bit, net in enumerate(nets):
                    net = new.net(net)
                    ref = (instance, pin, bit, len(nets))
                    if direction == "OUTPUT":
                        self.drivers[net] = ref
                    else:
                        self.loads.setdefault(net, []).append(ref)
        self.cells = []
        self.copied = {}
        self.anchors = {}
        self.endpoints = []
        self.endpoint_pins = set()
        self.no_anchor = []

    def kept(self, instance):
        master = self.new.masters[instance]
        return bool(SEQUENTIAL.match(master)) or self.classes.get(master) == "BLOCK"

    def old_pin_net(self, instance, pin, bit, width):
        """The old layout's net at a pin of a kept cell, the functional input of a mux-scan register."""
        if instance not in self.old.cells:
            raise Failure(f"{instance} is not in the old layout")
        if pin == "D" and f"{instance}.scan_mux" in self.old.cells:
            instance, pin = f"{instance}.scan_mux", "B1"
        nets = self.old.cells[instance].get(pin)
        if nets is None or len(nets) != width:
            raise Failure(f"{instance}/{pin} differs in the old layout")
        return self.old.net(nets[bit]), instance

    def place_of(self, instance):
        if instance not in self.positions:
            raise Failure(f"{instance} has no place in the old layout")
        return self.positions[instance]

    def anchor(self, net, near):
        """The old layout's net for an anchor net of the new netlist, or None if the net is no anchor."""
        if net.startswith("1'b"):
            return ("constant", net[-1])
        candidates = []
        for instance, pin, bit, width in self.loads.get(net, []):
            # A synchronizer's first stage must see its source register alone, so no new load
            # goes on its input net
            if any(fnmatch.fnmatchcase(instance, pattern) for pattern in self.no_anchor):
                continue
            if self.kept(instance) and (instance, pin, bit) not in self.endpoint_pins:
                candidates.append((instance, pin, bit, width))
        driver = self.drivers.get(net)
        if driver and self.kept(driver[0]):
            candidates = [driver]
        if candidates:
            best = None
            for instance, pin, bit, width in candidates:
                old_net, old_instance = self.old_pin_net(instance, pin, bit, width)
                x, y = self.place_of(old_instance)
                distance = min(abs(x - nx) + abs(y - ny) for nx, ny in near)
                if best is None or distance < best[0]:
                    best = (distance, old_net, f"{instance}/{pin}")
            return ("net", best[1], best[2])
        if net in self.new.inputs:
            if net not in self.old.inputs:
                raise Failure(f"input {net} is not in the old layout")
            return ("net", net, "port")
        if driver is None:
            raise Failure(f"net {net} has no driver in the new netlist")
        return None

    def copy(self, net, near):
        if net in self.copied:
            return self.copied[net]
        found = self.anchor(net, near)
        if found is not None:
            if found[0] == "constant":
                name = f"eco_tie_{len(self.cells)}"
                master = "TIEHIx1_ASAP7_75t_R" if found[1] == "1" else "TIELOx1_ASAP7_75t_R"
                new_net = f"{name}_out"
                self.cells.append((name, master, {"H" if found[1] == "1" else "L": new_net}))
                self.copied[net] = ("new", new_net)
            else:
                self.anchors[net] = found
                self.copied[net] = ("old", found[1])
            return self.copied[net]
        instance, pin, bit, width = self.drivers[net]
        master = self.new.masters[instance]
        name = f"eco_{instance.lstrip('_')}"
        new_net = f"eco_{net.lstrip('_')}"
        self.copied[net] = ("new", new_net)
        connections = {}
        for input_pin, nets in self.new.cells[instance].items():
            if len(nets) != 1:
                raise Failure(f"bus pin {instance}/{input_pin} inside a cone")
            if self.directions[master][input_pin] == "OUTPUT":
                if self.new.net(nets[0]) != net:
                    raise Failure(f"{instance} drives two nets")
                connections[input_pin] = new_net
            else:
                connections[input_pin] = self.copy(self.new.net(nets[0]), near)[1]
        self.cells.append((name, master, connections))
        return self.copied[net]

    def add_endpoints(self, patterns):
        matched = {pattern: 0 for pattern in patterns}
        found = []
        for instance in sorted(self.new.cells):
            for pin, nets in sorted(self.new.cells[instance].items()):
                for pattern in patterns:
                    cell_pattern, pin_pattern = pattern.replace("[", "[[]").rsplit("/", 1)
                    if fnmatch.fnmatchcase(instance, cell_pattern) and fnmatch.fnmatchcase(pin, pin_pattern):
                        if not self.kept(instance):
                            raise Failure(f"endpoint {instance}/{pin} is not on a register, clock gate or macro")
                        matched[pattern] += 1
                        for bit in range(len(nets)):
                            found.append((instance, pin, bit, len(nets)))
                            self.endpoint_pins.add((instance, pin, bit))
        empty = [pattern for pattern, count in matched.items() if count == 0]
        if empty:
            raise Failure(f"endpoint patterns that match nothing: {', '.join(empty)}")
        groups = {}
        for instance, pin, bit, width in found:
            net = self.new.net(self.new.cells[instance][pin][bit])
            groups.setdefault(net, []).append((instance, pin, bit, width))
        for net, pins in groups.items():
            near = []
            old_pins = []
            for instance, pin, bit, width in pins:
                old_net, old_instance = self.old_pin_net(instance, pin, bit, width)
                near.append(self.place_of(old_instance))
                old_pin = "B1" if old_instance != instance else pin
                old_pins.append((old_instance, old_pin, bit, width, old_net))
            kind, target = self.copy(net, near)
            for old_instance, old_pin, bit, width, old_net in old_pins:
                if old_net == target:
                    continue
                # Concatenations list the most significant bit first
                self.endpoints.append((old_instance, old_pin if width == 1 else f"{old_pin}[{width - 1 - bit}]", old_net, target))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--final", required=True, help="final netlist of the layout to patch")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout to patch")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--endpoints", required=True, help="file of CELL/PIN patterns, one a line")
    parser.add_argument("--top", default="kvc_slice")
    parser.add_argument("--no-anchor", action="append", default=[], help="cells whose input nets take no new load")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        for path in [options.synth, options.final, options.def_file, options.endpoints] + options.lef:
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")
        with open(options.endpoints) as handle:
            patterns = [line.split("#")[0].strip() for line in handle]
        patterns = [pattern for pattern in patterns if pattern]
        if not patterns:
            raise Failure(f"{options.endpoints} names no endpoint")
        directions, classes = read_lefs(options.lef)
        new = Netlist(options.synth, options.top)
        old = Netlist(options.final, options.top)
        patch = Patch(new, old, directions, classes, read_positions(options.def_file))
        patch.no_anchor = options.no_anchor
        patch.add_endpoints(patterns)
    except Failure as failure:
        print(f"eco_patch: FAIL {failure}", file=sys.stderr)
        return 1

    lines = ["# Generated by flow/eco_patch.py from the changed RTL's netlist; do not edit", ""]
    lines.append("set eco_anchors {")
    for net, (kind, old_net, where) in sorted(patch.anchors.items()):
        lines.append(f"    {tcl_word(net)} {tcl_word(old_net)} {tcl_word(where)}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name, master, connections in patch.cells:
        pairs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"    {tcl_word(name)} {master} {{{pairs}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for instance, pin, old_net, target in patch.endpoints:
        lines.append(f"    {tcl_word(instance)} {pin} {tcl_word(old_net)} {tcl_word(target)}")
    lines.append("}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_patch: {len(patch.cells)} cells, {len(patch.anchors)} anchors, {len(patch.endpoints)} endpoint pins "
          f"from {len(patterns)} patterns")
    for name, master, connections in patch.cells:
        print(f"eco_patch: cell {name} {master}")
    for instance, pin, old_net, target in patch.endpoints:
        print(f"eco_patch: {instance}/{pin} from {old_net} to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
