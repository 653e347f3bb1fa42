#!/usr/bin/env python3
"""Check the scan chains of a stitched netlist against the chain description."""

import argparse
import glob
import json
import os
import re
import sys


class Failure(Exception):
    pass


def canonical(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_lef(paths):
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    outputs.setdefault(cell, set())
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    if words[1] == "OUTPUT":
                        outputs[cell].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not outputs:
        raise Failure("no cells in the LEF files")
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule", text, flags=re.S)
        if len(modules) != 1:
            raise Failure(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0][0]
        body = modules[0][1]
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        alias = {}
        statements = self.split(body)
        for statement in statements[1:]:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", words[1], flags=re.S)
                for name in match.group(3).split(","):
                    name = canonical(name)
                    if match.group(1) is None:
                        self.ports[name] = keyword
                    else:
                        high, low = int(match.group(1)), int(match.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                match = re.match(r"(.+?)=(.+)$", words[1], flags=re.S)
                if not match:
                    raise Failure(f"{path}: cannot read '{statement[:80]}'")
                alias[canonical(match.group(1))] = canonical(match.group(2))
            else:
                self.instance(statement, outputs, path)
        self.alias = alias
        for name, pins in self.pins.items():
            outputs_of = outputs[self.cells[name]]
            for pin, net in pins.items():
                if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                    continue
                net = self.net(net)
                pins[pin] = net
                if pin in outputs_of:
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, direction in self.ports.items():
            net = self.net(name)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", name))
            else:
                self.loads.setdefault(net, []).append(("port", name))
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                raise Failure(f"net {net} has {len(drivers)} drivers")

    @staticmethod
    def split(body):
        statements = []
        current = []
        escaped = False
        for character in body:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current.append(character)
            elif character == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(character)
        return statements

    def net(self, name):
        for _ in range(100):
            if name not in self.alias:
                return name
            name = self.alias[name]
        raise Failure(f"assign loop at {name}")

    def instance(self, statement, outputs, path):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise Failure(f"{path}: cannot read '{statement[:80]}'")
        cell, name, body = match.group(1), canonical(match.group(2)), match.group(3)
        if cell not in outputs:
            raise Failure(f"{path}: no LEF for cell {cell} of {name}")
        self.cells[name] = cell
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", body):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                parts = self.split_concatenation(expression[1:-1])
                for offset, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - offset}]"] = part
            else:
                pins[pin] = canonical(expression)
        self.pins[name] = pins

    @staticmethod
    def split_concatenation(text):
        parts = []
        current = []
        escaped = False
        for character in text:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current.append(character)
            elif character == ",":
                parts.append(canonical("".join(current)))
                current = []
            else:
                current.append(character)
        parts.append(canonical("".join(current)))
        return parts

    def pin_net(self, name, pin):
        net = self.pins.get(name, {}).get(pin)
        return None if net is None else self.net(net)

    def driver(self, net):
        drivers = self.drivers.get(net)
        if not drivers:
            return None
        return drivers[0]


def is_scan_cell(cell):
    return re.match(r"SDF[HL]x\d+_", cell) or cell.startswith("DFFASRHQN")


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


class Design:
    def __init__(self, netlist, async_inputs, first_patterns):
        self.netlist = netlist
        self.clocks = {}
        self.async_inputs = async_inputs
        self.first_patterns = first_patterns

    def through_buffers(self, net):
        """Driver of a net behind buffers and inverters, with the number of inversions."""
        inversions = 0
        for _ in range(10000):
            driver = self.netlist.driver(net)
            if driver is None or driver[0] == "port":
                return driver, inversions
            cell = self.netlist.cells[driver[0]]
            if is_buffer(cell):
                net = self.netlist.pin_net(driver[0], "A")
            elif is_inverter(cell):
                inversions += 1
                net = self.netlist.pin_net(driver[0], "A")
            else:
                return driver, inversions
            if net is None:
                return None, inversions
        raise Failure(f"buffer loop at net {net}")

    def clock(self, instance):
        """Root port, edge and innermost clock gate of a sequential cell."""
        cell = self.netlist.cells[instance]
        start = self.netlist.pin_net(instance, "CLK")
        if start is None:
            raise Failure(f"{instance} has no clock")
        if start not in self.clocks:
            net = start
            inversions = 0
            gate = "-"
            while True:
                driver = self.netlist.driver(net)
                if driver is None:
                    raise Failure(f"clock net {start} has no driver")
                if driver[0] == "port":
                    root = driver[1]
                    break
                driving = self.netlist.cells[driver[0]]
                if driving.startswith("ICG"):
                    if gate == "-":
                        gate = driver[0]
                    net = self.netlist.pin_net(driver[0], "CLK")
                elif is_inverter(driving):
                    inversions += 1
                    net = self.netlist.pin_net(driver[0], "A")
                elif is_buffer(driving):
                    net = self.netlist.pin_net(driver[0], "A")
                else:
                    raise Failure(f"the clock of {instance} passes {driving} {driver[0]}")
                if net is None:
                    raise Failure(f"the clock of {instance} ends on an open pin of {driver[0]}")
            self.clocks[start] = (root, inversions % 2, gate)
        root, inversions, gate = self.clocks[start]
        falling = bool(re.match(r"(SDFL|DFFL|DLL)", cell)) != bool(inversions)
        return root, "fall" if falling else "rise", gate

    def data_net(self, instance):
        cell = self.netlist.cells[instance]
        if cell.startswith("SDF"):
            return self.netlist.pin_net(instance, "D")
        mux = self.scan_mux(instance)
        return self.netlist.pin_net(mux, "B1")

    def scan_mux(self, instance):
        driver, inversions = self.through_buffers(self.netlist.pin_net(instance, "D"))
        if driver is None or driver[0] == "port" or inversions:
            raise Failure(f"reset flop {instance} has no scan mux")
        mux = driver[0]
        if not self.netlist.cells[mux].startswith("AO22"):
            raise Failure(f"reset flop {instance} has {self.netlist.cells[mux]} on D, not a scan mux")
        return mux

    def first_stage(self, instance):
        if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), instance) for pattern in self.first_patterns):
            return True
        driver, _ = self.through_buffers(self.data_net(instance))
        if driver is None:
            return False
        if driver[0] == "port":
            return driver[1] in self.async_inputs
        source = driver[0]
        if is_scan_cell(self.netlist.cells[source]):
            return self.clock(source)[0] != self.clock(instance)[0]
        if self.netlist.cells[source].startswith("TIE"):
            for pin in ("RESETN", "SETN"):
                net = self.netlist.pin_net(instance, pin)
                if net is not None:
                    reset, _ = self.through_buffers(net)
                    if reset is not None and reset[0] == "port" and reset[1] in self.async_inputs:
                        return True
        return False

    def enable_ok(self, net, enable, inverted):
        driver, inversions = self.through_buffers(net)
        return driver == ("port", enable) and inversions % 2 == int(inverted)


def trace(design, chain, scan_in, scan_out, enable):
    """Walk a chain from scan_out back to scan_in: scan cells, lockups and inversions."""
    netlist = design.netlist
    net = netlist.net(scan_out)
    elements = []
    seen = set()
    while True:
        driver = netlist.driver(net)
        if driver is None:
            raise Failure(f"chain {chain}: net {net} has no driver")
        if driver[0] == "port":
            if driver[1] != scan_in:
                raise Failure(f"chain {chain}: starts at port {driver[1]}, not {scan_in}")
            break
        instance, pin = driver
        if instance in seen:
            raise Failure(f"chain {chain}: loop through {instance}")
        seen.add(instance)
        cell = netlist.cells[instance]
        if is_buffer(cell):
            elements.append(("buffer", instance, False))
            net = netlist.pin_net(instance, "A")
        elif is_inverter(cell):
            elements.append(("buffer", instance, True))
            net = netlist.pin_net(instance, "A")
        elif re.match(r"AND2x", cell):
            # Repair may swap the gate's inputs, so either pin can carry test_mode
            opened = [pin for pin in ("A", "B")
                      if design.enable_ok(netlist.pin_net(instance, pin), "test_mode", False)]
            if not opened:
                raise Failure(f"chain {chain}: output gate {instance} is not opened by test_mode")
            elements.append(("buffer", instance, False))
            net = netlist.pin_net(instance, "B" if opened[0] == "A" else "A")
        elif re.match(r"D[HL]Lx", cell):
            elements.append(("lockup", instance, False))
            net = netlist.pin_net(instance, "D")
        elif re.match(r"SDF[HL]x", cell) and pin == "QN":
            if not design.enable_ok(netlist.pin_net(instance, "SE"), enable, False):
                raise Failure(f"chain {chain}: {instance} has SE off {enable}")
            elements.append(("cell", instance, True))
            net = netlist.pin_net(instance, "SI")
        elif cell.startswith("DFFASRHQN") and pin == "QN":
            mux = design.scan_mux(instance)
            if not design.enable_ok(netlist.pin_net(mux, "A2"), enable, False) or \
                    not design.enable_ok(netlist.pin_net(mux, "B2"), enable, True):
                raise Failure(f"chain {chain}: the scan mux of {instance} is off {enable}")
            elements.append(("cell", instance, True))
            net = netlist.pin_net(mux, "A1")
        else:
            raise Failure(f"chain {chain}: passes {cell} {instance} pin {pin}")
        if net is None:
            raise Failure(f"chain {chain}: open input on {instance}")
    elements.reverse()
    return elements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched flat Verilog netlist")
    parser.add_argument("--chains", required=True, help="chain description (chains.json)")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the asap7 platform's)")
    parser.add_argument("--count", type=int, default=16, help="chains expected")
    parser.add_argument("--balance", type=float, default=2.0, help="longest over shortest, in percent")
    parser.add_argument("--async-inputs", nargs="*", default=["rst_n", "trst_n"])
    parser.add_argument("--first-stage", nargs="*", default=["*.first_stage*"],
                        help="names of first stages, * the only wildcard")
    parser.add_argument("--enable", default="scan_en")
    options = parser.parse_args()

    lefs = options.lef
    if not lefs:
        flow = os.environ.get("FLOW_HOME")
        if not flow:
            raise Failure("FLOW_HOME is not set and no --lef given")
        lefs = sorted(glob.glob(os.path.join(flow, "platforms", "asap7", "lef", "*.lef")))
    for path in lefs + [options.netlist, options.chains]:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")

    netlist = Netlist(options.netlist, read_lef(lefs))
    with open(options.chains) as handle:
        description = json.load(handle)
    design = Design(netlist, set(options.async_inputs), options.first_stage)
    problems = []

    chains = description["chains"]
    scan_ins = sorted(name for name, direction in netlist.ports.items()
                      if direction == "input" and re.fullmatch(r"scan_in\[\d+\]", name))
    if len(chains) != options.count or len(scan_ins) != options.count:
        problems.append(f"{len(chains)} chains described and {len(scan_ins)} scan_in ports, "
                        f"{options.count} expected")

    chained = {}
    lengths = []
    print(f"{'chain':>5} {'cells':>6} {'lockups':>7} {'head':>5}  last cell")
    for number, chain in enumerate(chains):
        elements = trace(design, number, chain["scan_in"], chain["scan_out"], options.enable)
        cells = [name for kind, name, _ in elements if kind == "cell"]
        lengths.append(len(cells))
        for name in cells:
            chained.setdefault(name, []).append(number)

        # Inversions from scan_in to each cell's QN and from there to scan_out
        inverting = [inverted for _, _, inverted in elements]
        total = sum(inverting)
        before = 0
        load = {}
        unload = {}
        for kind, name, inverted in elements:
            before += inverted
            if kind == "cell":
                load[name] = before % 2 == 1
                unload[name] = (total - before) % 2 == 1

        # The description must list the same cells, lockups and inversions
        described = [entry for entry in chain["cells"]]
        traced = [(kind, name) for kind, name, _ in elements if kind != "buffer"]
        listed = [("lockup", entry["lockup"]) if "lockup" in entry else ("cell", entry["instance"])
                  for entry in described]
        if [kind for kind, _ in traced] != [kind for kind, _ in listed] or \
                [name for kind, name in traced if kind == "cell"] != \
                [name for kind, name in listed if kind == "cell"]:
            problems.append(f"chain {number}: the netlist's order differs from the description")
        if chain["length"] != len(cells):
            problems.append(f"chain {number}: length {chain['length']} described, {len(cells)} traced")
        for entry in described:
            if "instance" in entry and entry["instance"] in load:
                if entry["load_inverted"] != load[entry["instance"]] or \
                        entry["unload_inverted"] != unload[entry["instance"]]:
                    problems.append(f"chain {number}: inversions of {entry['instance']} differ")

        # Clock order: falling edges lead, lockups where the clock or its gate changes
        lockups = 0
        previous = None
        pending = []
        rising_seen = False
        for kind, name, _ in elements:
            if kind == "lockup":
                pending.append(name)
                lockups += 1
                continue
            if kind != "cell":
                continue
            clock = design.clock(name)
            if clock[1] == "fall" and rising_seen:
                problems.append(f"chain {number}: falling-edge {name} follows a rising-edge cell")
            rising_seen = rising_seen or clock[1] == "rise"
            if previous is not None:
                launch = design.clock(previous)
                needed = launch[1] == clock[1] and (launch[0] != clock[0] or launch[2] != clock[2])
                if needed and not pending:
                    problems.append(f"chain {number}: no lockup between {previous} ({launch[0]} {launch[2]}) "
                                    f"and {name} ({clock[0]} {clock[2]})")
                for latch in pending:
                    latch_clock = design.clock(latch)
                    opens = "fall" if netlist.cells[latch].startswith("DLL") else "rise"
                    if latch_clock[0] != launch[0] or latch_clock[2] != launch[2] or opens == launch[1]:
                        problems.append(f"chain {number}: lockup {latch} does not follow the clock of {previous}")
            elif pending:
                problems.append(f"chain {number}: lockup ahead of the first cell")
            pending = []
            previous = name
        if pending:
            problems.append(f"chain {number}: lockup behind the last cell")

        if cells and design.first_stage(cells[-1]):
            problems.append(f"chain {number}: ends on the synchronizer first stage {cells[-1]}")
        head = design.clock(cells[0])[1] if cells else "-"
        print(f"{number:>5} {len(cells):>6} {lockups:>7} {head:>5}  {cells[-1] if cells else '-'}")

    # Every scan cell on exactly one chain, and no flop left out of scan
    for name, cell in netlist.cells.items():
        if is_scan_cell(cell):
            if len(chained.get(name, [])) != 1:
                problems.append(f"{name} is on {len(chained.get(name, []))} chains")
        elif re.match(r"DFF", cell) and not name.startswith("spare_"):
            # Spare flops stay out of the chains; scripts/check_spares.py holds their clocks tied
            problems.append(f"{name} ({cell}) is no scan cell")

    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        print(f"{sum(lengths)} scan cells, chains of {min(lengths)} to {max(lengths)} ({spread:.2f}% spread)")
        if spread > options.balance:
            problems.append(f"longest chain is {spread:.2f}% over the shortest, limit {options.balance}%")
    else:
        problems.append("an empty chain")

    for problem in problems[:50]:
        print(f"FAIL {problem}")
    if len(problems) > 50:
        print(f"FAIL ... and {len(problems) - 50} more")
    if problems:
        return 1
    print("PASS scan chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
