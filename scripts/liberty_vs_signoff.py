#!/usr/bin/env python3
"""Port timing of a Liberty view against static timing of the routed netlist, as a reStructuredText table."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

TOP = "kvc_slice"
PORTS = ["wr_data[0]", "rd_data[0]", "pt_in_data[0]", "pt_out_data[0]", "tms", "tdo"]


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    found = []
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            line = text.count("\n", 0, at) + 1
            raise Failure(f"{path}:{line}: cannot read '{text[at:at + 40]}'")
        word = match.group(0)
        at = match.end()
        if word[0].isspace() or word.startswith("/*") or word == "\\\n":
            continue
        found.append((word, match.start()))
    return found, text


def read_liberty(path):
    found, text = tokens(path)
    words = [word for word, _ in found]
    position = 0

    def fail(message):
        offset = found[min(position, len(found) - 1)][1]
        line = text.count("\n", 0, offset) + 1
        raise Failure(f"{path}:{line}: {message}")

    def expect(word):
        nonlocal position
        if position >= len(words) or words[position] != word:
            fail(f"expected '{word}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while words[position] != ")":
            if words[position] != ",":
                values.append(words[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while position < len(words) and words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                position += 1
                group.attributes[name] = words[position].strip('"')
                position += 1
                if words[position] == ";":
                    position += 1
            elif words[position] == "(":
                values = arguments()
                if position < len(words) and words[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(values)
                    if position < len(words) and words[position] == ";":
                        position += 1
            else:
                fail(f"cannot read '{name} {words[position]}'")

    root = Group("file", [])
    body(root)
    if position != len(words):
        fail("text after the library")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def lookup(axis, value):
    """Index pair and weight for linear interpolation, extrapolating past the ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def table_value(table, templates, point):
    template = templates[table.arguments[0]]
    variables = [template.attributes[f"variable_{index}"] for index in (1, 2)
                 if f"variable_{index}" in template.attributes]
    axes = []
    for index in range(1, len(variables) + 1):
        source = table.complex.get(f"index_{index}") or template.complex.get(f"index_{index}")
        axes.append(numbers(source[0][0]))
    rows = [numbers(row) for row in table.complex["values"][0]]
    if len(variables) == 1:
        low, high, weight = lookup(axes[0], point[variables[0]])
        return rows[0][low] + weight * (rows[0][high] - rows[0][low])
    low, high, weight = lookup(axes[0], point[variables[0]])
    low2, high2, weight2 = lookup(axes[1], point[variables[1]])
    near = rows[low][low2] + weight2 * (rows[low][high2] - rows[low][low2])
    far = rows[high][low2] + weight2 * (rows[high][high2] - rows[high][low2])
    return near + weight * (far - near)


# Timing reports

POINT = re.compile(r"^\s*((?:-?\d+\.\d+\s+)*)([\^v]\s+)?(\S.*?)\s*$")


def points(lines):
    found = []
    for line in lines:
        match = POINT.match(line)
        if match and match.group(1):
            found.append((numbers(match.group(1)), (match.group(2) or "").strip(), match.group(3)))
    return found


def find(found, pattern, what):
    for values, edge, text in found:
        if re.fullmatch(pattern, text):
            return values, edge, text
    raise Failure(f"no {what} in the path")


def measure(text, port, direction, delay):
    """The port's figure as the Liberty states it, from one reported path, with its slews and edges."""
    lines = text.splitlines()
    if any("No paths found" in line for line in lines):
        raise Failure(f"no path through {port} ({delay})")
    ends = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    requireds = [index for index, line in enumerate(lines) if line.strip().endswith("data required time")]
    if not ends or not requireds:
        raise Failure(f"cannot read the path through {port} ({delay})")
    launch, capture = points(lines[:ends[0] + 1]), points(lines[ends[0] + 1:requireds[0] + 1])
    arrival = launch[-1][0][-1]
    clock_port = r"(clk|tck) \(in\)"
    if direction == "input":
        at_port, port_edge, _ = find(launch, re.escape(f"{port} (in)"), f"{port} (in)")
        at_clock, clock_edge, clock = find(capture, clock_port, "clock port")
        uncertainty = find(capture, "clock uncertainty", "clock uncertainty")[0][-2]
        required = capture[-1][0][-1]
        window = required - at_clock[-1] - uncertainty
        value = arrival - at_port[-1] - window if delay == "max" else window - (arrival - at_port[-1])
        return {"value": value, "port_edge": port_edge, "clock_edge": clock_edge, "clock": clock.split()[0],
                "clock_slew": at_clock[0], "port_slew": at_port[0]}
    at_clock, clock_edge, clock = find(launch, clock_port, "clock port")
    _, port_edge, _ = find(launch, re.escape(f"{port} (out)"), f"{port} (out)")
    return {"value": arrival - at_clock[-1], "port_edge": port_edge, "clock_edge": clock_edge,
            "clock": clock.split()[0], "clock_slew": at_clock[0]}


def liberty_value(pin, templates, measured, direction, delay, load):
    clock_edge = "rising" if measured["clock_edge"] == "^" else "falling"
    port_edge = "rise" if measured["port_edge"] == "^" else "fall"
    if direction == "input":
        kind = f"{'setup' if delay == 'max' else 'hold'}_{clock_edge}"
        table_name = f"{port_edge}_constraint"
        point = {"related_pin_transition": measured["clock_slew"], "constrained_pin_transition": measured["port_slew"]}
    else:
        kind = f"{clock_edge}_edge"
        table_name = f"cell_{port_edge}"
        point = {"input_net_transition": measured["clock_slew"], "total_output_net_capacitance": load}

    # The early arcs of an output are the ones with an sdf_cond
    arcs = [group for group in pin.walk("timing") if group.attributes.get("related_pin") == measured["clock"]
            and group.attributes.get("timing_type") == kind]
    if direction == "output":
        arcs = [group for group in arcs if ("sdf_cond" in group.attributes) == (delay == "min")]
    if len(arcs) != 1:
        raise Failure(f"{len(arcs)} {kind} arcs from {measured['clock']} on {pin.arguments[0]}")
    tables = [group for group in arcs[0].groups if group.kind == table_name]
    if len(tables) != 1:
        raise Failure(f"no {table_name} in the {kind} arc of {pin.arguments[0]}")
    return table_value(tables[0], templates, point)


def loads(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
            if match:
                found[match.group(2)] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="the layout's results folder")
    parser.add_argument("--work", required=True, help="folder for the timing session")
    parser.add_argument("--corner", default="slow", choices=["slow", "typical", "fast"])
    parser.add_argument("--mode", default="func")
    parser.add_argument("--ports", nargs="*", default=PORTS)
    parser.add_argument("--reuse", action="store_true", help="read the last session's report again")
    options = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    liberty = os.path.join(options.results, f"{TOP}_{options.corner}.lib")
    sdc = os.path.join(options.results, f"6_final_{options.mode}.sdc")
    sources = [os.path.join(options.results, "6_final.v"), os.path.join(options.results, "6_final.spef"), sdc, liberty]
    for path in sources + [os.path.join(here, "port_timing.tcl")]:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
    os.makedirs(options.work, exist_ok=True)
    report = os.path.join(options.work, f"port_timing_{options.corner}_{options.mode}.txt")

    # Timing session
    if not options.reuse:
        environment = dict(os.environ, RESULTS_DIR=os.path.abspath(options.results), PORT_CORNER=options.corner,
                           PORT_MODE=options.mode, PORT_LIST=" ".join(options.ports), PORT_REPORT=report)
        with open(os.path.join(options.work, "port_timing.log"), "w") as log:
            result = subprocess.run(["openroad", "-threads", "4", "-no_splash", "-exit",
                                     os.path.join(here, "port_timing.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise Failure(f"the timing session failed, log in {options.work}/port_timing.log")
    if not os.path.isfile(report):
        raise Failure(f"missing file {report}")
    with open(report) as handle:
        blocks = re.split(r"^== ", handle.read(), flags=re.M)[1:]
    paths = {}
    for block in blocks:
        head, _, text = block.partition("\n")
        port, direction, delay, transition = head.split()
        paths[(port, delay, transition)] = (direction, text)

    library = read_liberty(liberty)
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise Failure(f"{liberty} is not in ps and fF, as the session reports")
    templates = {group.arguments[0]: group for group in library.walk("lu_table_template")}
    pins = {group.arguments[0]: group for group in library.walk("pin")}
    port_loads = loads(sdc)

    # Worst of the two transitions, on each side
    rows = []
    for port in options.ports:
        if port not in pins:
            raise Failure(f"{liberty} has no pin {port}")
        for delay in ("max", "min"):
            found = []
            for transition in ("rise", "fall"):
                if (port, delay, transition) not in paths:
                    raise Failure(f"no {delay} {transition} path through {port} in {report}")
                direction, text = paths[(port, delay, transition)]
                measured = measure(text, port, direction, delay)
                load = port_loads.get(port) if direction == "output" else None
                if direction == "output" and load is None:
                    raise Failure(f"{sdc} sets no load on {port}")
                found.append((liberty_value(pins[port], templates, measured, direction, delay, load),
                              measured["value"], measured))
            pick = min if direction == "output" and delay == "min" else max
            listed = pick(value for value, _, _ in found)
            timed = pick(value for _, value, _ in found)
            check = {("input", "max"): "setup", ("input", "min"): "hold",
                     ("output", "max"): "clock to output, max", ("output", "min"): "clock to output, min"}
            label = check[(direction, delay)]
            if found[0][2]["clock_edge"] == "v":
                label += " (falling edge)"
            rows.append((port, label, found[0][2]["clock"], listed, timed))

    # Table
    print(f".. Generated by scripts/liberty_vs_signoff.py --corner {options.corner} --mode {options.mode}")
    for path in sources:
        print(f"   {path} sha256 {sha256(path)}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("port", "check", "clock", "Liberty (ps)", "timing session (ps)", "difference (ps)"):
        print(f"   {'*' if heading == 'port' else ' '} - {heading}")
    for port, check, clock, listed, timed in rows:
        print(f"   * - ``{port}``\n     - {check}\n     - ``{clock}``\n     - {listed:.1f}\n     - {timed:.1f}\n"
              f"     - {timed - listed:+.1f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
