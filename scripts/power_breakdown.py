#!/usr/bin/env python3
"""Power of a signed-off layout by part, by unit and by clock gate, with enable duties.

Reads what a sign-off run leaves in its folder: report.json (the figures by part),
power/instances.tsv (each instance's internal, switching and leakage power at the power corner),
activity/activity.tcl (each pin's toggle rate and duty on the workload) and layout/final.v (the
netlist of the layout). Cells without a unit in their name (the flat synthesis names them by
number) go to the unit of the first named register or macro that they drive. Buffers and
inverters on a clock net go to the clock tree.

    power_breakdown.py SIGNOFF_RUN_FOLDER [--slices 32] [--rst OUT.rst] [--tsv OUT.tsv]

Fails when a file, a figure or an instance's row is missing, or when a line can't be read.
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

PARTS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
SEQ_PREFIX = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(v) * 1e3 for v in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as script:
        for line in script:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances with their cell and pin-to-nets map; the top's assign statements join nets."""
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    cells = {}
    for match in instance.finditer(body):
        cell, name, pins = match.group(1), strip_name(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        nets = {}
        for pin, net in connection.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                nets[pin] = [strip_name(n) for n in net[1:-1].split(",") if n.strip()]
            elif net:
                nets[pin] = [strip_name(net)]
        cells[name] = (cell, nets)
    if len(cells) < 1000:
        fail(f"{path}: only {len(cells)} instances read")
    return cells


def unit_of(name):
    return name.split(".")[0] if "." in name else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--slices", type=int, default=32)
    parser.add_argument("--rst")
    parser.add_argument("--tsv")
    args = parser.parse_args()
    run = Path(args.run)

    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    parts = {}
    for part in PARTS:
        key = f"{part}_power_mw"
        if key not in figures:
            fail(f"report.json has no {key}")
        parts[part] = figures[key]
    if "power_mw" not in figures:
        fail("report.json has no power_mw")
    parts["total"] = figures["power_mw"]
    parts["logic"] = parts["total"] - parts["macro"]

    rows = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    cells = read_netlist(run / "layout" / "final.v")

    missing = [name for name, (cell, _) in cells.items() if name not in rows and not cell.startswith(("FILLER", "TAPCELL", "DECAP"))]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, first {missing[0]}")

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, nets) in cells.items():
        for pin, pin_nets in nets.items():
            output = pin in OUTPUT_PINS
            for net in pin_nets:
                if output:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def is_seq(cell):
        return cell.startswith(SEQ_PREFIX)

    def is_buffer(cell):
        return cell.startswith(("BUF", "INV", "CKINV", "HB"))

    # Clock tree: buffers and inverters that reach a clock pin through buffers only
    clock_nets = set()
    for name, (cell, nets) in cells.items():
        for pin in ("CLK", "clk"):
            for net in nets.get(pin, []):
                clock_nets.add(net)
    tree = set()
    frontier = list(clock_nets)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        driver = drivers.get(net)
        if not driver:
            continue
        name = driver[0]
        cell = cells[name][0]
        if is_buffer(cell):
            tree.add(name)
            for net_in in cells[name][1].get("A", []):
                if net_in not in seen:
                    seen.add(net_in)
                    frontier.append(net_in)

    # Clock root of each clocked instance: the gate that drives it through the tree, or the port
    def clock_root(net):
        while True:
            driver = drivers.get(net)
            if not driver:
                return net
            name = driver[0]
            cell = cells[name][0]
            if cell.startswith("ICG"):
                return name
            if name in tree:
                net = cells[name][1]["A"][0]
                continue
            return name

    # Unit of unnamed cells: the first named register or macro reached forwards, else backwards
    assigned = {}

    def search(name, forward):
        queue = collections.deque([name])
        visited = {name}
        steps = 0
        while queue and steps < 5000:
            current = queue.popleft()
            steps += 1
            unit = unit_of(current)
            if unit and current != name:
                return unit
            cell, nets = cells[current]
            for pin, pin_nets in nets.items():
                if (pin in OUTPUT_PINS) != forward:
                    continue
                for net in pin_nets:
                    neighbours = loads.get(net, []) if forward else ([drivers[net]] if net in drivers else [])
                    for other, _ in neighbours:
                        if other not in visited:
                            visited.add(other)
                            queue.append(other)
        return None

    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, (cell, values) in rows.items():
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if name not in cells:
            fail(f"power row {name} is not in the netlist")
        if name in tree:
            unit = "clock tree"
        else:
            unit = unit_of(name) or search(name, True) or search(name, False) or "ports"
        if "fakeram" in cell:
            klass = "macro"
        elif cell.startswith("ICG"):
            klass = "clock gate"
        elif is_seq(cell):
            klass = "register"
        elif name in tree:
            klass = "clock tree"
        else:
            klass = "combinational"
        for k in range(3):
            by_unit[unit][k] += values[k]
            by_class[klass][k] += values[k]
        by_unit[unit][3] += 1
        by_class[klass][3] += 1

    # Clock gates: registers behind each, their power, the enable's duty
    gates = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, nets) in cells.items():
        if not (is_seq(cell) or "fakeram" in cell):
            continue
        clock = (nets.get("CLK") or nets.get("clk") or [None])[0]
        if clock is None:
            continue
        root = clock_root(clock)
        gates[root][0] += 1
        gates[root][1] += sum(rows[name][1][:3])

    def duty(pin):
        if pin not in activity:
            fail(f"no activity for {pin}")
        return activity[pin][1]

    out = []
    width = 1 + max(len(k) for k in by_unit)

    def table(title, header, lines):
        out.append(title)
        out.append("")
        widths = [max(len(str(r[i])) for r in [header] + lines) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        out.append(rule)
        out.append("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
        out.append(rule)
        for line in lines:
            out.append("  ".join(str(v).ljust(w) for v, w in zip(line, widths)))
        out.append(rule)
        out.append("")

    s = args.slices
    table("By part (sign-off figures, mW)", ["part", "slice", f"{s} slices"],
          [[p, f"{parts[p]:.2f}", f"{parts[p] * s:.0f}"] for p in PARTS + ["logic", "total"]])
    table("By unit (mW; internal + switching + leakage)", ["unit", "cells", "internal", "switching", "leakage", "total", f"{s} slices"],
          [[u, v[3], f"{v[0]:.3f}", f"{v[1]:.3f}", f"{v[2]:.3f}", f"{sum(v[:3]):.3f}", f"{sum(v[:3]) * s:.1f}"]
           for u, v in sorted(by_unit.items(), key=lambda x: -sum(x[1][:3]))])
    table("By cell class (mW)", ["class", "cells", "internal", "switching", "leakage", "total"],
          [[c, v[3], f"{v[0]:.3f}", f"{v[1]:.3f}", f"{v[2]:.3f}", f"{sum(v[:3]):.3f}"]
           for c, v in sorted(by_class.items(), key=lambda x: -sum(x[1][:3]))])
    gate_lines = []
    for root, (count, power) in sorted(gates.items(), key=lambda x: -x[1][1]):
        if root in cells and cells[root][0].startswith("ICG"):
            enable = f"{duty(root + '.ENA'):.3f}"
        else:
            enable = "1 (free)"
        gate_lines.append([root, count, f"{power:.3f}", enable])
    table("By clock gate (registers and macros behind each; their power in mW; enable duty on the workload)",
          ["gate", "sinks", "power", "enable duty"], gate_lines)
    macro_lines = []
    for name, (cell, nets) in sorted(cells.items()):
        if "fakeram" in cell:
            macro_lines.append([name, cell, f"{duty(name + '.ce_in'):.3f}", f"{duty(name + '.we_in'):.3f}",
                                f"{activity[name + '.clk'][0] / 1e9:.3f}", f"{sum(rows[name][1][:3]):.3f}"])
    table("Macros (ce and we duty, clock pin toggles per ns, power in mW)",
          ["macro", "cell", "ce duty", "we duty", "clock toggles", "power"], macro_lines)

    text = "\n".join(out)
    if args.rst:
        Path(args.rst).write_text(text)
    print(text)
    if args.tsv:
        with open(args.tsv, "w") as tsv:
            tsv.write("unit\tcells\tinternal_mw\tswitching_mw\tleakage_mw\n")
            for u, v in sorted(by_unit.items()):
                tsv.write(f"{u}\t{v[3]}\t{v[0]:.6f}\t{v[1]:.6f}\t{v[2]:.6f}\n")


if __name__ == "__main__":
    main()
