#!/usr/bin/env python3
"""Port timing of the Liberty views against static timing of the routed netlist, port by port."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

TOP = "kvc_slice"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GRADES = {"1150": ("func_1150.sdc", 869.0), "1000": ("func.sdc", 1000.0)}
SESSION_SECONDS = 3600

GROUPS = [("write port", lambda name: name.startswith("wr_")),
          ("read port", lambda name: name.startswith("rd_")),
          ("pass-through in", lambda name: name.startswith("pt_in_")),
          ("pass-through out", lambda name: name.startswith("pt_out_")),
          ("TAP", lambda name: name in {"tck", "tms", "tdi", "tdo", "tdo_en", "trst_n"}),
          ("scan and test", lambda name: name.startswith("scan_") or name == "test_mode"),
          ("core clock and reset", lambda name: name in {"clk", "rst_n"})]

# Asynchronous or held still in func, so the constraints bound them with set_max_delay alone, which
# the model cannot carry: it states the plain setup to the first register instead.
BOUNDED = {"rst_n", "trst_n", "scan_in"}


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def base_name(port):
    return port.split("[")[0]


def group_of(port):
    for name, member in GROUPS:
        if member(base_name(port)):
            return name
    raise Failure(f"port {port} is in no group")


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

    def word(offset=0):
        if position + offset >= len(words):
            fail("unexpected end of file")
        return words[position + offset]

    def expect(expected):
        nonlocal position
        if word() != expected:
            fail(f"expected '{expected}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while word() != ")":
            if word() != ",":
                values.append(word().strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while position < len(words) and word() != "}":
            name = word()
            position += 1
            if word() == ":":
                group.attributes[name] = word(1).strip('"')
                position += 2
                if position < len(words) and word() == ";":
                    position += 1
            elif word() == "(":
                values = arguments()
                if position < len(words) and word() == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(values)
                    if position < len(words) and word() == ";":
                        position += 1
            else:
                fail(f"cannot read '{name} {word()}'")

    root = Group("file", [])
    body(root)
    if position != len(words):
        fail("text after the library")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise Failure(f"{path} is not in ps and fF, as the session reports")
    return library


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
    if table.arguments[0] == "scalar":
        return numbers(table.complex["values"][0][0])[0]
    template = templates[table.arguments[0]]
    variables = [template.attributes[f"variable_{index}"] for index in (1, 2, 3)
                 if f"variable_{index}" in template.attributes]
    if len(variables) not in (1, 2):
        raise Failure(f"table template {table.arguments[0]} has {len(variables)} variables")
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


def pin_capacitance(pin, edge, delay):
    """The model pin's own capacitance, which the chip's timer adds to the load it drives."""
    ranged = pin.complex.get(f"{edge}_capacitance_range")
    if ranged:
        low, high = (float(value) for value in ranged[0])
        return high if delay == "max" else low
    for name in (f"{edge}_capacitance", "capacitance"):
        if name in pin.attributes:
            return float(pin.attributes[name])
    raise Failure(f"pin {pin.arguments[0]} has no capacitance")


def timed_arcs(pin):
    """(related pin, timing type) of the arcs that the comparison covers"""
    kinds = re.compile(r"(setup|hold|recovery|removal)_(rising|falling)|(rising|falling)_edge")
    return {(arc.attributes.get("related_pin"), arc.attributes.get("timing_type")) for arc in pin.walk("timing")
            if kinds.fullmatch(arc.attributes.get("timing_type", ""))}


def liberty_value(pin, templates, path, load):
    clock_edge = "rising" if path.clock_edge == "^" else "falling"
    port_edge = "rise" if path.port_edge == "^" else "fall"
    if path.direction == "input":
        kind = f"{'setup' if path.delay == 'max' else 'hold'}_{clock_edge}"
        table_name = f"{port_edge}_constraint"
        point = {"related_pin_transition": path.clock_slew, "constrained_pin_transition": path.port_slew}
    else:
        kind = f"{clock_edge}_edge"
        table_name = f"cell_{port_edge}"
        point = {"input_net_transition": path.clock_slew,
                 "total_output_net_capacitance": load + pin_capacitance(pin, port_edge, path.delay)}
    arcs = [arc for arc in pin.walk("timing") if arc.attributes.get("related_pin") == path.clock
            and arc.attributes.get("timing_type") == kind]
    if not arcs or (path.direction == "input" and len(arcs) != 1):
        raise Failure(f"{len(arcs)} {kind} arcs from {path.clock} on {pin.arguments[0]}")
    values = []
    for arc in arcs:
        tables = [group for group in arc.groups if group.kind == table_name]
        if len(tables) != 1:
            raise Failure(f"no {table_name} in the {kind} arc of {pin.arguments[0]}")
        values.append(table_value(tables[0], templates, point))

    # Of two arcs from one clock edge, the chip's timer takes the later for max and the earlier for min
    return (max if path.delay == "max" else min)(values), kind


# Timing reports

POINT = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)(?:([\^v])\s+)?(\S.*?)\s*$")
CLOCK_EDGE = re.compile(r"clock \S+ \((rise|fall) edge\)")
PORT_POINT = re.compile(r"(\S+) \((in|out)\)")
CELL_POINT = re.compile(r"\S+ \(\S+\)")
CHECK = re.compile(r"library (setup|hold|recovery|removal) time")
SLACK = re.compile(r"slack \((MET|VIOLATED)\)")
PLAIN = {"clock source latency", "clock network delay (propagated)", "input external delay",
         "output external delay", "clock uncertainty", "clock reconvergence pessimism", "max_delay", "min_delay"}
LAYOUT = re.compile(r"|-+|\s*Slew\s+Delay\s+Time\s+Description")


class Path:
    def __init__(self, port, direction, transition):
        self.port = port
        self.direction = direction
        self.transition = transition
        self.delay = None
        self.group = None
        self.launch = []
        self.capture = []
        self.arrival = None
        self.required = None
        self.closed = False


def read_paths(lines, port, direction, transition, where):
    """The paths of one report block, each with its points split at the data arrival time."""
    if [line for _, line in lines] == ["No paths found."]:
        return []
    found = []
    path = None
    for number, line in lines:
        def fail(message):
            raise Failure(f"{where}:{number}: {message}: '{line.strip()}'")

        if line.startswith("Startpoint: "):
            if path and not path.closed:
                fail("path without a slack")
            path = Path(port, direction, transition)
            found.append(path)
            continue
        if path is None or path.closed:
            if LAYOUT.fullmatch(line):
                continue
            fail("text outside a path")
        if line.startswith("Endpoint: ") or re.fullmatch(r"\s+\(.*\)", line) or LAYOUT.fullmatch(line):
            continue
        match = re.fullmatch(r"Path Group: (.+)", line)
        if match:
            path.group = match.group(1)
            continue
        match = re.fullmatch(r"Path Type: (max|min)", line)
        if match:
            path.delay = match.group(1)
            continue
        match = POINT.match(line)
        if not match:
            fail("cannot read")
        values, edge, text = numbers(match.group(1)), match.group(2) or "", match.group(3)
        if not (text in PLAIN or CLOCK_EDGE.fullmatch(text) or PORT_POINT.fullmatch(text) or
                CELL_POINT.fullmatch(text) or CHECK.fullmatch(text) or SLACK.fullmatch(text) or
                text in ("data arrival time", "data required time")):
            fail("cannot read")
        if text == "data arrival time" and path.arrival is None:
            path.arrival = values[-1]
        elif text == "data required time" and path.arrival is not None and path.required is None:
            path.required = values[-1]
        elif SLACK.fullmatch(text):
            if path.arrival is None or path.required is None or path.delay is None:
                fail("incomplete path")
            path.closed = True
        elif path.arrival is None:
            path.launch.append((values, edge, text))
        elif path.required is None:
            path.capture.append((values, edge, text))
    if path is None or not path.closed:
        raise Failure(f"{where}: report of {port} {transition} ends inside a path")
    return found


def point(points, test, what, path, columns=None):
    for values, edge, text in points:
        if test(text):
            if columns and len(values) != columns:
                raise Failure(f"{path.port} {path.delay} {path.transition}: {what} has {len(values)} figures")
            return values, edge, text
    raise Failure(f"{path.port} {path.delay} {path.transition}: no {what} in the path")


def measure(path, clocks):
    """The figure the Liberty states for this path, from the clock port, with its slews and edges."""
    sources = set(clocks.values())
    is_clock_port = lambda text: text.endswith(" (in)") and text.split()[0] in sources
    if path.direction == "input":
        at_port, path.port_edge, _ = point(path.launch, lambda text: text == f"{path.port} (in)", "port", path, 3)
        at_clock, path.clock_edge, clock = point(path.capture, is_clock_port, "clock port", path, 3)
        uncertainty = point(path.capture, lambda text: text == "clock uncertainty", "clock uncertainty", path)[0][-2]
        pessimism = [values[-2] for values, _, text in path.capture if text == "clock reconvergence pessimism"]
        window = path.required - at_clock[-1] - uncertainty - sum(pessimism)
        through = path.arrival - at_port[-1]
        path.value = through - window if path.delay == "max" else window - through
        path.port_slew = at_port[0]
    else:
        at_clock, path.clock_edge, clock = point(path.launch, is_clock_port, "clock port", path, 3)
        at_port, path.port_edge, _ = point(path.launch, lambda text: text == f"{path.port} (out)", "port", path)
        path.value = at_port[-1] - at_clock[-1]
    path.clock = clock.split()[0]
    path.clock_slew = at_clock[0]


def read_report(path, corner, sdc, period):
    """Clocks, ports with direction and load, and the paths of every port."""
    clocks, ports, paths = {}, {}, {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != f"# {TOP} {corner} {sdc}":
        raise Failure(f"{path} is not a report of {corner} with {sdc}")
    if lines[-1] != f"# end of {len([line for line in lines if line.startswith('port ')])} ports":
        raise Failure(f"{path} is cut short")
    block = None
    for number, line in enumerate(lines[1:-1], 2):
        if block is None:
            words = line.split()
            if line.startswith("clock ") and len(words) == 4:
                clocks[words[1]] = words[3]
                if words[1] == "clk" and abs(float(words[2]) - period) > 0.001:
                    raise Failure(f"{path}: clk has a period of {words[2]} ps, not {period:g}")
                continue
            if line.startswith("port ") and len(words) == 4 and words[2] in ("input", "output"):
                ports[words[1]] = (words[2], float(words[3]))
                continue
        if line.startswith("== "):
            words = line.split()
            if len(words) != 4 or words[1] not in ports or words[3] not in ("rise", "fall"):
                raise Failure(f"{path}:{number}: cannot read '{line}'")
            block = tuple(words[1:])
            if block in paths:
                raise Failure(f"{path}:{number}: a second report of {words[1]} {words[3]}")
            paths[block] = []
            continue
        if block is None:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        paths[block].append((number, line))
    if "clk" not in clocks:
        raise Failure(f"{path} names no clock clk")
    missing = {(port, direction, transition) for port, (direction, _) in ports.items()
               for transition in ("rise", "fall")} ^ set(paths)
    if missing:
        port, direction, transition = sorted(missing)[0]
        raise Failure(f"{path}: no {transition} report of {direction} {port}, or one of the wrong direction")
    found = {}
    for (port, direction, transition), block in paths.items():
        found.setdefault(port, []).extend(read_paths(block, port, direction, transition, path))
    return clocks, ports, found


# Comparison

def compare(liberty_path, report_path, corner, sdc, period):
    clocks, ports, paths = read_report(report_path, corner, sdc, period)
    library = read_liberty(liberty_path)
    templates = {group.arguments[0]: group for group in library.walk("lu_table_template")}
    pins = {group.arguments[0]: group for group in library.walk("pin")}
    if set(pins) != set(ports):
        missing = sorted(set(ports) - set(pins))[:5]
        extra = sorted(set(pins) - set(ports))[:5]
        raise Failure(f"{liberty_path} and the session differ in ports (not in the Liberty: {missing}, "
                      f"not in the session: {extra})")

    figures, skipped, unreached = [], {}, []
    for port in sorted(ports):
        direction, load = ports[port]
        pin = pins[port]
        arcs = timed_arcs(pin)
        found = paths.get(port, [])
        bounded = [path for path in found if path.group == "path delay"
                   or any(text in ("max_delay", "min_delay") for _, _, text in path.capture)]
        if bounded:
            if base_name(port) not in BOUNDED or len(bounded) != len(found):
                raise Failure(f"{port}: the session bounds it by set_max_delay, which the model cannot carry")
            skipped.setdefault("bounded by set_max_delay alone", []).append(port)
            continue
        if base_name(port) in BOUNDED and found:
            raise Failure(f"{port}: expected a set_max_delay bound in the session, found a clocked path")
        if not found:
            if arcs:
                raise Failure(f"{port}: the Liberty times it ({sorted(arcs)[0][1]}), the session finds no path")
            reason = "clock" if pin.attributes.get("clock") == "true" else "timed on neither side"
            skipped.setdefault(reason, []).append(port)
            continue
        reached = set()
        for path in found:
            measure(path, clocks)
            listed, kind = liberty_value(pin, templates, path, load)
            reached.add((path.clock, kind))
            check = {"input": {"max": "setup", "min": "hold"},
                     "output": {"max": "clock to output, max", "min": "clock to output, min"}}[direction][path.delay]
            if path.clock_edge == "v":
                check += " (falling edge)"
            figures.append({"group": group_of(port), "port": port, "check": check, "transition": path.transition,
                            "clock": path.clock, "liberty": listed, "session": path.value,
                            "difference": path.value - listed})
        unreached += [f"{port} {kind} from {clock}" for clock, kind in sorted(arcs - reached)]
    return figures, skipped, unreached


def run_session(options, corner, grade, report):
    """Two sessions: the slews that the SDC's driving cells give the inputs, then the paths with each
    input driven by a ramp of its slew (scripts/port_timing.tcl says why)."""
    here = os.path.dirname(os.path.abspath(__file__))
    sdc = os.path.join(options.constraints, GRADES[grade][0])
    slews = os.path.join(options.work, f"port_slews_{corner}_{grade}.txt")
    for name in (slews, report):
        if os.path.exists(name):
            os.remove(name)
    for phase in ("slews", "paths"):
        environment = dict(os.environ, RESULTS_DIR=os.path.abspath(options.results), PORT_CORNER=corner,
                           PORT_SDC=os.path.abspath(sdc), PORT_PHASE=phase, PORT_SLEWS=os.path.abspath(slews),
                           PORT_REPORT=os.path.abspath(report))
        log_path = os.path.join(options.work, f"port_{phase}_{corner}_{grade}.log")
        print(f"liberty_vs_signoff: timing session ({phase}) at {CORNERS[corner]} with {GRADES[grade][0]}, "
              f"log in {log_path}", flush=True)
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(["openroad", "-threads", "4", "-no_splash", "-exit",
                                         os.path.join(here, "port_timing.tcl")],
                                        env=environment, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=SESSION_SECONDS)
            except subprocess.TimeoutExpired:
                raise Failure(f"the timing session ({phase}) timed out after {SESSION_SECONDS} s, log in {log_path}")
        if result.returncode != 0:
            raise Failure(f"the timing session ({phase}) failed (exit {result.returncode}), log in {log_path}")
        written = slews if phase == "slews" else report
        if not os.path.isfile(written):
            raise Failure(f"the timing session ({phase}) wrote no {written}, log in {log_path}")


def compact(ports):
    """wr_data[0..1023] for a run of bits"""
    runs = {}
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            runs.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            runs[port] = None
    words = []
    for name, bits in runs.items():
        if bits is None:
            words.append(name)
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)) and len(bits) > 1:
            words.append(f"{name}[{min(bits)}..{max(bits)}]")
        else:
            words += [f"{name}[{bit}]" for bit in sorted(bits)]
    return ", ".join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", help="the layout's results folder")
    parser.add_argument("--work", required=True, help="folder for the timing sessions and their reports")
    parser.add_argument("--liberty", help="folder of the Liberty views, the results folder by default")
    parser.add_argument("--constraints", default=os.path.normpath(os.path.join(os.path.dirname(
        os.path.abspath(__file__)), "..", "constraints")))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--grades", nargs="+", default=list(GRADES), choices=list(GRADES))
    parser.add_argument("--limit", type=float, default=3.0, help="largest difference allowed, in ps")
    parser.add_argument("--rst", help="write the summary table here")
    parser.add_argument("--reuse", action="store_true", help="read the last sessions' reports again")
    options = parser.parse_args()
    if not options.results and not (options.reuse and options.liberty):
        parser.error("--results is needed unless --reuse and --liberty are given")
    liberty_dir = options.liberty or options.results

    sources = [os.path.join(liberty_dir, f"{TOP}_{corner}.lib") for corner in options.corners]
    sources += [os.path.join(options.constraints, GRADES[grade][0]) for grade in options.grades]
    if not options.reuse:
        sources += [os.path.join(options.results, name) for name in ("6_final.v", "6_final.spef")]
        sources.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl"))
    for path in sources:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
    os.makedirs(options.work, exist_ok=True)

    rows, failures, total = [], [], 0
    for corner in options.corners:
        for grade in options.grades:
            sdc, period = GRADES[grade]
            report = os.path.join(options.work, f"port_timing_{corner}_{grade}.txt")
            if not options.reuse:
                run_session(options, corner, grade, report)
            if not os.path.isfile(report):
                raise Failure(f"missing file {report}")
            liberty = os.path.join(liberty_dir, f"{TOP}_{corner}.lib")
            figures, skipped, unreached = compare(liberty, report, corner, sdc, period)
            total += len(figures)
            tag = f"{CORNERS[corner]} at {period:g} ps"
            for name, _ in GROUPS:
                chosen = [figure for figure in figures if figure["group"] == name]
                if not chosen:
                    continue
                worst = max(chosen, key=lambda figure: abs(figure["difference"]))
                members = len({figure["port"] for figure in chosen})
                rows.append((name, CORNERS[corner], period, members, worst))
                print(f"liberty_vs_signoff: {tag}: {name}: {members} ports, {len(chosen)} figures, worst "
                      f"{worst['difference']:+.1f} ps ({worst['port']} {worst['check']}, {worst['transition']})")
            for reason, names in skipped.items():
                print(f"liberty_vs_signoff: {tag}: not compared, {reason}: {compact(names)}")
            if unreached:
                print(f"liberty_vs_signoff: {tag}: {len(unreached)} arcs on no port's worst path, "
                      f"such as {unreached[0]}")
            beyond = [figure for figure in figures if abs(figure["difference"]) > options.limit]
            for figure in sorted(beyond, key=lambda figure: -abs(figure["difference"]))[:20]:
                print(f"FAIL {tag}: {figure['port']} {figure['check']}, {figure['transition']}: Liberty "
                      f"{figure['liberty']:.1f} ps, session {figure['session']:.1f} ps, "
                      f"difference {figure['difference']:+.1f} ps")
            if len(beyond) > 20:
                print(f"FAIL {tag}: {len(beyond) - 20} more figures differ by more than {options.limit:g} ps")
            failures += beyond

    if options.rst:
        with open(options.rst, "w") as handle:
            handle.write(rst_table(rows, sources, options))
    if not total:
        raise Failure("no figures compared")
    worst = max((row[4] for row in rows), key=lambda figure: abs(figure["difference"]))
    if failures:
        print(f"liberty_vs_signoff: FAIL {len(failures)} of {total} figures differ by more than {options.limit:g} ps, "
              f"worst {worst['difference']:+.1f} ps ({worst['port']} {worst['check']})")
        return 1
    print(f"liberty_vs_signoff: PASS {total} figures within {options.limit:g} ps, worst {worst['difference']:+.1f} ps "
          f"({worst['port']} {worst['check']})")
    return 0


def rst_table(rows, sources, options):
    lines = [".. Generated by scripts/liberty_vs_signoff.py" + (" from reused reports" if options.reuse else "")]
    lines += [f"   {os.path.normpath(path)} sha256 {sha256(path)}" for path in sources]
    lines += ["", ".. list-table::", "   :header-rows: 1", ""]
    headings = ("ports", "corner and period", "worst figure", "Liberty (ps)", "timing session (ps)",
                "difference (ps)")
    lines += [f"   {'*' if index == 0 else ' '} - {heading}" for index, heading in enumerate(headings)]

    # The two grades' rows of a corner are merged where they give the same figure
    merged = []
    for name, corner, period, members, worst in rows:
        figure = (worst["port"], worst["check"], worst["transition"], f"{worst['liberty']:.1f}",
                  f"{worst['session']:.1f}")
        for row in merged:
            if row[0] == name and row[1] == corner and row[4] == figure:
                row[2].append(period)
                break
        else:
            merged.append((name, corner, [period], members, figure, worst))
    for name, corner, periods, members, figure, worst in merged:
        lines += [f"   * - {name} ({members})", f"     - {corner}, {' and '.join(f'{period:g}' for period in periods)} ps",
                  f"     - ``{worst['port']}`` {worst['check']}, {worst['transition']}",
                  f"     - {worst['liberty']:.1f}", f"     - {worst['session']:.1f}",
                  f"     - {worst['difference']:+.1f}"]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        print(f"liberty_vs_signoff: FAIL {error}")
        sys.exit(1)
