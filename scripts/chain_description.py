#!/usr/bin/env python3
"""Scan chain description for test engineers, traced through the final netlist and placed from the DEF."""

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_chains import Design, Failure, Netlist, canonical, read_lef, trace  # noqa: E402

# DEF statements as the router writes them. Anything else stops the run rather than go unread.
POINT = r"\( (-?\d+) (-?\d+) \)"
ORIENT = r"(N|S|E|W|FN|FS|FE|FW)"
COMPONENT = re.compile(rf"- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (?:PLACED|FIXED|COVER) {POINT} {ORIENT}| \+ UNPLACED)?"
                       r"(?: \+ HALO(?: SOFT)?(?: -?\d+){4})? ;")
PIN = re.compile(rf"- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION \w+ \+ USE \w+"
                 rf"(?: \+ PORT(?: \+ LAYER \w+ {POINT} {POINT})+ \+ (?:PLACED|FIXED) {POINT} {ORIENT})* ;")

COLUMNS = ["chain", "position", "kind", "instance", "cell", "clock", "edge", "clock_gate",
           "state_inverted", "out_inverted", "x_um", "y_um", "orientation"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_def(path, wanted):
    """Placement of the wanted components and of every pin, in microns."""
    components = {}
    pins = {}
    units = None
    section = None
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] in (["COMPONENTS"], ["PINS"]):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise Failure(f"{path}:{number}: unfinished statement before END {section}")
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = COMPONENT.fullmatch(text)
                if not match:
                    raise Failure(f"{path}:{number}: cannot read component '{text[:80]}'")
                name = canonical(match.group(1))
                if name in wanted and match.group(3) is not None:
                    components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            else:
                match = PIN.fullmatch(text)
                if not match:
                    raise Failure(f"{path}:{number}: cannot read pin '{text[:80]}'")
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if place:
                    pins[canonical(match.group(1))] = (int(place.group(1)), int(place.group(2)))
    if units is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    if section is not None:
        raise Failure(f"{path}: {section} has no END")
    scale = 1.0 / units
    return ({name: (cell, x * scale, y * scale, orientation) for name, (cell, x, y, orientation) in components.items()},
            {name: (x * scale, y * scale) for name, (x, y) in pins.items()})


def describe(design, number, enable):
    """One chain from scan_in to scan_out: cells and lockups with clock, edge and inversions."""
    netlist = design.netlist
    scan_in, scan_out = f"scan_in[{number}]", f"scan_out[{number}]"
    elements = trace(design, number, scan_in, scan_out, enable)

    # Inversions up to the bit each element holds, and from there to scan_out
    total = sum(inverted for _, _, inverted in elements)
    before = 0
    rows = []
    position = 0
    inverters = 0
    for kind, name, inverted in elements:
        if kind == "buffer":
            before += inverted
            inverters += inverted
            continue
        root, edge, gate = design.clock(name)
        if kind == "cell":
            position += 1
        else:
            if not name.startswith("scan_lockup_"):
                raise Failure(f"chain {number}: latch {name} is not named scan_lockup_*")
            # The lockup shifts while its latch is open, not on an edge
            edge = "low" if edge == "fall" else "high"
        rows.append({"kind": "cell" if kind == "cell" else "lockup", "instance": name,
                     "cell": netlist.cells[name], "position": position if kind == "cell" else None,
                     "clock": root, "edge": edge, "clock_gate": gate,
                     "state_inverted": before % 2, "out_inverted": (total - before) % 2})
        before += inverted
    return {"scan_in": scan_in, "scan_out": scan_out, "length": position, "inverters": inverters,
            "inverted": total % 2, "rows": rows}


def compare(number, chain, described):
    """Differences between a traced chain and its entry in chains.json."""
    problems = []
    for key in ("scan_in", "scan_out", "length"):
        if chain[key] != described.get(key):
            problems.append(f"chain {number}: {key} is {chain[key]} in the netlist, "
                            f"{described.get(key)} in chains.json")
    listed = [("lockup", entry["lockup"]) if "lockup" in entry else ("cell", entry["instance"])
              for entry in described["cells"]]
    traced = [(row["kind"], row["instance"]) for row in chain["rows"]]
    for index, (ours, theirs) in enumerate(zip(traced, listed)):
        if ours != theirs:
            problems.append(f"chain {number}: element {index + 1} is {ours[0]} {ours[1]} in the netlist, "
                            f"{theirs[0]} {theirs[1]} in chains.json")
            return problems
    if len(traced) != len(listed):
        problems.append(f"chain {number}: {len(traced)} elements in the netlist, {len(listed)} in chains.json")
        return problems

    # chains.json counts inversions at QN, which is the complement of the held bit
    for row, entry in zip(chain["rows"], described["cells"]):
        name = row["instance"]
        if row["clock"] != entry["clock"] or row["clock_gate"] != entry["gate"]:
            problems.append(f"chain {number}: {name} is on {row['clock']} {row['clock_gate']} in the netlist, "
                            f"{entry['clock']} {entry['gate']} in chains.json")
        if row["kind"] != "cell":
            continue
        if row["position"] != entry["position"] or row["edge"] != entry["edge"]:
            problems.append(f"chain {number}: {name} is at {row['position']} on the {row['edge']} edge in the "
                            f"netlist, at {entry['position']} on the {entry['edge']} edge in chains.json")
        if entry["load_inverted"] != (not row["state_inverted"]) or \
                entry["unload_inverted"] != (not row["out_inverted"]):
            problems.append(f"chain {number}: inversions of {name} differ from chains.json")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final scan-stitched netlist (6_final.v)")
    parser.add_argument("--def", dest="layout", required=True, help="final layout (6_final.def)")
    parser.add_argument("--chains", required=True, help="chains.json of the scan stitch stage")
    parser.add_argument("--out", required=True, help="CSV file to write")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the asap7 platform's)")
    parser.add_argument("--count", type=int, default=16, help="chains expected")
    parser.add_argument("--enable", default="scan_en")
    options = parser.parse_args()

    lefs = options.lef
    if not lefs:
        flow = os.environ.get("FLOW_HOME")
        if not flow:
            raise Failure("FLOW_HOME is not set and no --lef given")
        lefs = sorted(glob.glob(os.path.join(flow, "platforms", "asap7", "lef", "*.lef")))
    for path in lefs + [options.netlist, options.layout, options.chains]:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")

    netlist = Netlist(options.netlist, read_lef(lefs))
    design = Design(netlist, set(), [])
    with open(options.chains) as handle:
        described = json.load(handle)["chains"]

    # Trace every chain
    scan_ins = sorted(name for name, direction in netlist.ports.items()
                      if direction == "input" and re.fullmatch(r"scan_in\[\d+\]", name))
    scan_outs = sorted(name for name, direction in netlist.ports.items()
                       if direction == "output" and re.fullmatch(r"scan_out\[\d+\]", name))
    if len(scan_ins) != options.count or len(scan_outs) != options.count:
        raise Failure(f"{len(scan_ins)} scan_in and {len(scan_outs)} scan_out ports, {options.count} expected")
    chains = [describe(design, number, options.enable) for number in range(options.count)]

    # Against chains.json
    problems = []
    if len(described) != len(chains):
        problems.append(f"{len(chains)} chains traced, {len(described)} in chains.json")
    for number, (chain, entry) in enumerate(zip(chains, described)):
        problems += compare(number, chain, entry)
    resized = sum(row["cell"] != entry["cell"] for chain, entry in zip(chains, described)
                  for row, entry in zip(chain["rows"], entry["cells"]))

    # Placement, with the layout's masters held to the netlist's
    wanted = {row["instance"] for chain in chains for row in chain["rows"]}
    components, pins = read_def(options.layout, wanted)
    for chain in chains:
        for row in chain["rows"]:
            placed = components.get(row["instance"])
            if placed is None:
                problems.append(f"{row['instance']} is not placed in {options.layout}")
                continue
            if placed[0] != row["cell"]:
                problems.append(f"{row['instance']} is {row['cell']} in the netlist, {placed[0]} in the layout")
            row["x_um"], row["y_um"], row["orientation"] = f"{placed[1]:.3f}", f"{placed[2]:.3f}", placed[3]
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in pins:
                problems.append(f"pin {port} is not placed in {options.layout}")

    for problem in problems[:50]:
        print(f"FAIL {problem}")
    if len(problems) > 50:
        print(f"FAIL ... and {len(problems) - 50} more")
    if problems:
        return 1

    # Write
    cells = sum(chain["length"] for chain in chains)
    lockups = sum(len(chain["rows"]) - chain["length"] for chain in chains)
    header = [
        f"Scan chains of {netlist.top}, written by scripts/chain_description.py. Generated, do not edit.",
        f"netlist {options.netlist} sha256 {sha256(options.netlist)}",
        f"layout {options.layout} sha256 {sha256(options.layout)}",
        f"checked against {options.chains} sha256 {sha256(options.chains)}",
        "Shift with test_mode and scan_en high and clk and tck in phase. Position 1 is next to scan_in,",
        "and a lockup adds no shift cycle. state_inverted is 1 where the bit a cell holds is the",
        "complement of the bit applied at scan_in, out_inverted where scan_out shows the complement",
        "of the held bit. Each scan cell drives only QN, so QN is the complement of the held bit.",
        "edge is the clock edge a cell shifts on, or for a lockup the clock level it is open at.",
        "x_um and y_um are the lower left corner of the placed cell or the pin's centre.",
        f"{len(chains)} chains, {cells} scan cells, {lockups} lockups",
        "",
        f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'length':>6} {'lockups':>7} {'inverters':>9}  inverted",
    ]
    for number, chain in enumerate(chains):
        header.append(f"{number:>5}  {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['length']:>6} "
                      f"{len(chain['rows']) - chain['length']:>7} {chain['inverters']:>9}  "
                      f"{'yes' if chain['inverted'] else 'no'}")

    temporary = options.out + ".part"
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(temporary, "w", newline="") as handle:
        for line in header:
            handle.write(f"# {line}".rstrip() + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for number, chain in enumerate(chains):
            x, y = pins[chain["scan_in"]]
            writer.writerow([number, "", "scan_in", chain["scan_in"], "", "", "", "", 0, chain["inverted"],
                             f"{x:.3f}", f"{y:.3f}", ""])
            for row in chain["rows"]:
                writer.writerow([number, row["position"] or "", row["kind"], row["instance"], row["cell"],
                                 row["clock"], row["edge"], row["clock_gate"], row["state_inverted"],
                                 row["out_inverted"], row["x_um"], row["y_um"], row["orientation"]])
            x, y = pins[chain["scan_out"]]
            writer.writerow([number, "", "scan_out", chain["scan_out"], "", "", "", "", chain["inverted"], 0,
                             f"{x:.3f}", f"{y:.3f}", ""])
    os.replace(temporary, options.out)

    for line in header[-len(chains) - 1:]:
        print(line)
    if resized:
        print(f"{resized} chain cells resized after stitching (the netlist's cell is written)")
    print(f"PASS chain description: {len(chains)} chains, {cells} scan cells, {lockups} lockups, in {options.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
