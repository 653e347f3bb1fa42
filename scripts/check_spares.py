#!/usr/bin/env python3
"""Check the spare-cell groups of a kvc_slice layout: mix, threshold voltage, ties and reach."""

import argparse
import glob
import os
import re
import sys

REACH_UM = 30.0

# The cells of every group, by kind, as flow/eco_spares.tcl makes them
MIX = {
    "inv_a": "INVx1_ASAP7_75t_R",
    "inv_b": "INVx1_ASAP7_75t_R",
    "inv_x2": "INVx2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "mux": "AO22x1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "flop": "DFFHQNx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
}
TIE_KINDS = ("tielo", "tiehi")
FLOP_CLOCK = ("flop", "CLK")
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
PLACED = ("PLACED", "FIXED", "COVER")

# DEF sections that hold nothing this check needs. Any other section stops the run rather than
# go unread.
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "GROUPS", "PROPERTYDEFINITIONS",
                    "STYLES", "FILLS", "SCANCHAINS", "SLOTS", "PINPROPERTIES"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID",
                      "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}


class Failure(Exception):
    pass


def repository_root():
    return os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def platform_dir(option):
    if option:
        return option
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if not os.environ.get("FLOW_HOME"):
        raise Failure("neither --platform, PLATFORM_DIR nor FLOW_HOME is given")
    settings = os.path.join(repository_root(), "flow", "settings.tcl")
    with open(settings) as handle:
        match = re.search(r"^setting\s+PLATFORM\s+(\S+)", handle.read(), flags=re.M)
    if not match:
        raise Failure(f"{settings} sets no PLATFORM")
    return os.path.join(os.environ["FLOW_HOME"], "platforms", match.group(1))


# LEF: sites, and each macro's class, size and signal pins
class Library:
    def __init__(self, directory):
        self.sites = {}
        self.macros = {}
        paths = sorted(glob.glob(os.path.join(directory, "lef", "*.lef")))
        if not paths:
            raise Failure(f"no LEF files in {directory}/lef")
        for path in paths:
            self.read(path)

    def read(self, path):
        site = macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and macro is None:
                    site = words[1]
                elif key == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}}
                    self.macros[words[1]] = macro
                elif key == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        macro["size"] = size
                    elif site is not None:
                        self.sites[site] = size
                elif key == "CLASS" and macro is not None and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif key == "PIN" and macro is not None:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif key == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif site is not None and macro is None and words[1] == site:
                        site = None

    def macro(self, name):
        if name not in self.macros or self.macros[name]["size"] is None:
            raise Failure(f"no LEF size for {name}")
        return self.macros[name]

    def signal_pins(self, name, direction):
        return [pin for pin, data in self.macro(name)["pins"].items()
                if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]


# DEF
class Layout:
    def __init__(self, path):
        self.units = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.special_pins = set()
        self.special_wildcards = set()
        self.declared = {}
        self.ended = False
        with open(path) as handle:
            self.read(handle)
        if self.units is None:
            raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
        if not self.rows:
            raise Failure(f"{path}: no ROW statements")
        for section in ("COMPONENTS", "NETS"):
            if section not in self.declared:
                raise Failure(f"{path}: no {section} section")
        if not self.ended:
            raise Failure(f"{path}: no END DESIGN, the file is cut short")

    def read(self, handle):
        statement = []
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if statement:
                statement += words
            elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                self.ended = True
                return
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                self.declared[words[0]] = int(words[1])
                getattr(self, "read_" + words[0].lower())(handle, words[0])
                continue
            elif words[0] in SKIPPED_SECTIONS:
                self.skip(handle, words[0])
                continue
            elif words[0] in SKIPPED_STATEMENTS or words[0] in ("UNITS", "DIEAREA", "ROW"):
                statement = words
            else:
                raise Failure(f"line {number}: unparsed DEF statement '{line.strip()[:60]}'")
            if statement[-1] != ";":
                continue
            if statement[0] == "UNITS":
                self.units = int(statement[3])
            elif statement[0] == "ROW":
                self.read_row(statement, number)
            statement = []
        raise Failure("the DEF ends inside a statement or without END DESIGN")

    def skip(self, handle, section):
        for line in handle:
            words = line.split()
            if words[:2] == ["END", section]:
                return
        raise Failure(f"section {section} has no END")

    def statements(self, handle, section):
        """The section's statements as word lists, without their leading '-' and closing ';'."""
        statement = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not statement and words[:2] == ["END", section]:
                return
            if not statement and words[0] != "-":
                raise Failure(f"{section}: unparsed line '{line.strip()[:60]}'")
            statement += words
            if statement[-1] == ";":
                yield statement[1:-1]
                statement = []
        raise Failure(f"section {section} has no END")

    def read_row(self, words, number):
        try:
            x, y = int(words[3]), int(words[4])
            count = int(words[words.index("DO") + 1]) if "DO" in words else 1
            step = int(words[words.index("STEP") + 1]) if "STEP" in words else 0
            high = int(words[words.index("BY") + 1]) if "BY" in words else 1
        except (ValueError, IndexError):
            raise Failure(f"line {number}: unparsed ROW statement")
        if high != 1:
            raise Failure(f"line {number}: ROW {words[1]} is {high} rows high")
        self.rows.append({"site": words[2], "x": x, "y": y, "count": count, "step": step})

    def read_components(self, handle, section):
        for words in self.statements(handle, section):
            name, master = words[0], words[1]
            component = {"master": master, "status": "UNPLACED", "x": 0, "y": 0, "orient": "N", "halo": None}
            position = 2
            while position < len(words):
                if words[position] != "+":
                    raise Failure(f"COMPONENTS: unparsed '{' '.join(words)[:80]}'")
                key = words[position + 1]
                if key in PLACED or key == "UNPLACED":
                    component["status"] = key
                    if key != "UNPLACED":
                        component["x"], component["y"] = int(words[position + 3]), int(words[position + 4])
                        component["orient"] = words[position + 6]
                        position += 7
                    else:
                        position += 2
                elif key == "HALO":
                    offset = position + 2 + (words[position + 2] == "SOFT")
                    component["halo"] = [int(value) for value in words[offset:offset + 4]]
                    position = offset + 4
                elif key in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
                    position += 3
                else:
                    raise Failure(f"COMPONENTS: unparsed '+ {key}' of {name}")
            self.components[name] = component
        if len(self.components) != self.declared[section]:
            raise Failure(f"COMPONENTS declares {self.declared[section]} and holds {len(self.components)}")

    def connections(self, handle, section):
        """Each net's name and the (component, pin) pairs listed before its first '+'."""
        name = None
        pairs = []
        listing = False
        count = 0
        for line in handle:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[:2] == ["END", section]:
                    if count != self.declared[section]:
                        raise Failure(f"{section} declares {self.declared[section]} and holds {count}")
                    return
                if words[0] != "-" or len(words) < 2:
                    raise Failure(f"{section}: unparsed line '{line.strip()[:60]}'")
                name = words[1]
                pairs = []
                listing = True
                words = words[2:]
            if listing:
                position = 0
                while position < len(words):
                    word = words[position]
                    if word == "(":
                        end = words.index(")", position)
                        if end - position < 3:
                            raise Failure(f"{section}: unparsed connection of {name}")
                        pairs.append((words[position + 1], words[position + 2]))
                        position = end + 1
                    elif word in ("+", ";"):
                        listing = False
                        break
                    else:
                        raise Failure(f"{section}: unparsed '{word}' in {name}")
            if words and words[-1] == ";":
                count += 1
                yield name, pairs
                name = None
        raise Failure(f"section {section} has no END")

    def read_nets(self, handle, section):
        for name, pairs in self.connections(handle, section):
            self.nets[name] = pairs

    def read_specialnets(self, handle, section):
        for name, pairs in self.connections(handle, section):
            for component, pin in pairs:
                if component == "*":
                    self.special_wildcards.add(pin)
                elif component != "PIN":
                    self.special_pins.add((component, pin))

    def read_blockages(self, handle, section):
        for words in self.statements(handle, section):
            if words[0] != "PLACEMENT":
                continue
            if "POLYGON" in words:
                raise Failure("BLOCKAGES: a placement blockage given as a polygon")
            if "SOFT" in words or "PARTIAL" in words:
                continue
            for position in [index for index, word in enumerate(words) if word == "RECT"]:
                values = [int(words[position + offset]) for offset in (2, 3, 6, 7)]
                self.blockages.append(values)


def outline(library, component):
    width, height = library.macro(component["master"])["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], width, height


def check_groups(layout, library, problems):
    groups = {}
    for name, component in layout.components.items():
        match = SPARE_NAME.match(name)
        if name.startswith("spare_") and not match:
            problems.append(f"{name} does not follow spare_<column>_<row>_<kind>")
            continue
        if match:
            groups.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = name

    pin_net = {}
    for net, pairs in layout.nets.items():
        for pair in pairs:
            pin_net[pair] = net

    for key in sorted(groups):
        members = groups[key]
        label = "group %d_%d" % key
        missing = [kind for kind in MIX if kind not in members]
        unknown = [kind for kind in members if kind not in MIX]
        if missing:
            problems.append(f"{label} lacks {', '.join(missing)}")
        if unknown:
            problems.append(f"{label} has cells of no known kind: {', '.join(unknown)}")
        for kind, name in members.items():
            component = layout.components[name]
            master = component["master"]
            if kind in MIX and master != MIX[kind]:
                problems.append(f"{name} is {master}, not {MIX[kind]}")
            if not master.endswith("_ASAP7_75t_R"):
                problems.append(f"{name} is {master}, not an RVT master")
            if component["status"] not in PLACED:
                problems.append(f"{name} is {component['status']}")
        ties = {members[kind]: kind for kind in TIE_KINDS if kind in members}
        group_names = set(members.values())

        for kind, name in members.items():
            master = layout.components[name]["master"]
            if master not in library.macros:
                problems.append(f"{name}: no LEF for {master}")
                continue
            if kind in TIE_KINDS:
                for pin in library.signal_pins(master, "OUTPUT"):
                    net = pin_net.get((name, pin))
                    for component, other_pin in layout.nets.get(net, []):
                        if (component, other_pin) == (name, pin):
                            continue
                        if component not in group_names or other_pin not in library.signal_pins(
                                layout.components[component]["master"], "INPUT"):
                            problems.append(f"{name}/{pin} ties {component}/{other_pin}, outside its group's inputs")
                continue
            for pin in library.signal_pins(master, "INPUT"):
                where = f"{name}/{pin}"
                if (name, pin) in layout.special_pins or pin in layout.special_wildcards:
                    problems.append(f"{where} is on a supply net")
                    continue
                net = pin_net.get((name, pin))
                if net is None:
                    problems.append(f"{where} is not connected")
                    continue
                drivers = []
                for component, other_pin in layout.nets[net]:
                    if component == "PIN":
                        problems.append(f"{where} is on {net}, which reaches the port {other_pin}")
                    elif component in ties and other_pin in library.signal_pins(
                            layout.components[component]["master"], "OUTPUT"):
                        drivers.append(ties[component])
                    elif component not in group_names:
                        problems.append(f"{where} shares {net} with {component}/{other_pin}")
                    elif other_pin not in library.signal_pins(layout.components[component]["master"], "INPUT"):
                        problems.append(f"{where} shares {net} with the output {component}/{other_pin}")
                if len(drivers) != 1:
                    problems.append(f"{where} is on {net}, driven by {len(drivers)} tie cells of its group")
                elif (kind, pin) == FLOP_CLOCK and drivers[0] != "tielo":
                    problems.append(f"{where}, the spare flop's clock, is tied by {drivers[0]}, not tied low")
            for pin in library.signal_pins(master, "OUTPUT"):
                net = pin_net.get((name, pin))
                if (name, pin) in layout.special_pins:
                    problems.append(f"{name}/{pin} drives a supply net")
                elif net is not None and len(layout.nets[net]) > 1:
                    loads = [f"{component}/{other_pin}" for component, other_pin in layout.nets[net]
                             if (component, other_pin) != (name, pin)]
                    problems.append(f"{name}/{pin} drives {', '.join(loads[:3])}")
    return groups


# Reach
#
# The reach of a group from a point is the distance to its farthest cell centre, so that every
# kind lies within it; that is never less than the distance to the nearest cell or to the centre.
# Along one row's middle line the reach of a group is |x - v| + c. The lowest of these over all
# groups has its maxima at the ends of a row piece or where two neighbouring cones meet, which
# gives the worst point of the line exactly. Points between the lines are at most half a row
# height further, and that is added.
def cones_at(centres, y):
    cones = []
    for cells in centres:
        low = max(abs(y - cy) - cx for cx, cy in cells)
        high = max(abs(y - cy) + cx for cx, cy in cells)
        cones.append(((high - low) / 2.0, (high + low) / 2.0))
    cones.sort()
    kept = []
    left = float("inf")
    for vertex, height in cones:
        if height - vertex < left:
            kept.append((vertex, height))
        left = min(left, height - vertex)
    result = []
    right = float("inf")
    for vertex, height in reversed(kept):
        if height + vertex <= right:
            result.append((vertex, height))
        right = min(right, height + vertex)
    result.reverse()
    return result


def reach_at(cones, x):
    return min(abs(x - vertex) + height for vertex, height in cones)


def row_pieces(layout, library):
    """The standard-cell area: each row's span less the macros, their halos and hard blockages."""
    obstacles = list(layout.blockages)
    for component in layout.components.values():
        if component["status"] == "UNPLACED":
            continue
        if library.macro(component["master"])["class"].startswith("BLOCK"):
            x, y, width, height = outline(library, component)
            left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
            units = layout.units
            obstacles.append([x - left, y - bottom, x + int(round(width * units)) + right,
                              y + int(round(height * units)) + top])
    lines = {}
    for row in layout.rows:
        if row["site"] not in library.sites:
            raise Failure(f"no LEF size for the site {row['site']}")
        site_width, site_height = library.sites[row["site"]]
        height = int(round(site_height * layout.units))
        step = row["step"] or int(round(site_width * layout.units))
        pieces = [(row["x"], row["x"] + row["count"] * step)]
        for x0, y0, x1, y1 in obstacles:
            if y0 >= row["y"] + height or y1 <= row["y"]:
                continue
            cut = []
            for a, b in pieces:
                if x1 <= a or x0 >= b:
                    cut.append((a, b))
                    continue
                if x0 > a:
                    cut.append((a, x0))
                if x1 < b:
                    cut.append((x1, b))
            pieces = cut
        lines.setdefault((row["y"], height), []).extend(pieces)
    return lines


def worst_reach(layout, library, groups):
    units = float(layout.units)
    centres = []
    for members in groups.values():
        cells = []
        for name in members.values():
            x, y, width, height = outline(library, layout.components[name])
            cells.append((x / units + width / 2.0, y / units + height / 2.0))
        centres.append(cells)
    worst = (-1.0, 0.0, 0.0)
    for (row_y, height), pieces in sorted(row_pieces(layout, library).items()):
        y = (row_y + height / 2.0) / units
        cones = cones_at(centres, y)
        peaks = [(left[0] + right[0] + right[1] - left[1]) / 2.0 for left, right in zip(cones, cones[1:])]
        for a, b in pieces:
            a, b = a / units, b / units
            for x in [a, b] + [peak for peak in peaks if a < peak < b]:
                reach = reach_at(cones, x) + height / 2.0 / units
                if reach > worst[0]:
                    worst = (reach, x, y)
    if worst[0] < 0:
        raise Failure("the rows hold no standard-cell area")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout to check")
    parser.add_argument("--platform", help="platform folder with lef/; default from PLATFORM_DIR or FLOW_HOME")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="largest reach, um")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.def_file):
            raise Failure(f"no such file {args.def_file}")
        library = Library(platform_dir(args.platform))
        layout = Layout(args.def_file)
        problems = []
        groups = check_groups(layout, library, problems)
        if not groups:
            raise Failure(f"no spare groups in {args.def_file}")
        cell_count = sum(len(members) for members in groups.values())
        print(f"check_spares: {len(groups)} groups, {cell_count} cells in {args.def_file}")
        reach, x, y = worst_reach(layout, library, groups)
        if reach > args.reach:
            problems.append(f"worst reach {reach:.2f} um at ({x:.2f}, {y:.2f}) is over {args.reach:g} um")
    except Failure as failure:
        print(f"check_spares: FAIL {failure}")
        return 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_spares: FAIL {type(error).__name__}: {error}")
        return 1

    if len(problems) > 1:
        for problem in problems[:30]:
            print(f"  {problem}")
        if len(problems) > 30:
            print(f"  ... and {len(problems) - 30} more")
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print(f"check_spares: FAIL {problems[0]}{more}")
        return 1
    print(f"check_spares: PASS {len(groups)} groups, worst reach {reach:.2f} um at ({x:.2f}, {y:.2f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
