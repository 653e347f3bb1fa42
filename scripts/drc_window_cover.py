#!/usr/bin/env python3
"""Whether the DRC windows that a sign-off run drew cover the wires of some nets.

    $PYTHON_EXE scripts/drc_window_cover.py --def DEF --windows 'build/signoff/NAME/drc/window*.gds' NET...

A window's GDS holds every shape that touches it, so its extent is taken from the via layers,
which are clipped to the window. A net is covered where one of its wire segments or vias in the
DEF lies inside a window. The script fails when it finds no window, no via shape in a window, or
a named net without wires.
"""

import argparse
import glob
import re
import sys

import klayout.db as db

VIA_LAYERS = [21, 25, 35, 45, 55, 65, 75, 85]


def fail(message):
    print(f"drc_window_cover: FAIL {message}")
    sys.exit(1)


def window_boxes(pattern):
    boxes = {}
    for path in sorted(glob.glob(pattern), key=lambda name: int(re.sub(r"\D", "", name.rsplit("/", 1)[-1]) or 0)):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in VIA_LAYERS and info.datatype == 0:
                box += top.dbbox_per_layer(index)
        if box.empty():
            fail(f"{path} has no via shape to give its extent")
        boxes[path] = box
    if not boxes:
        fail(f"no window matches {pattern}")
    return boxes


def net_segments(def_path, names):
    """Boxes in microns of each named net's wire segments and vias."""
    wanted = set(names)
    segments = {name: [] for name in names}
    units = None
    current = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                in_nets = False
            elif in_nets and text.startswith("- "):
                current = text.split()[1] if text.split()[1] in wanted else None
            if in_nets and current:
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
                if match:
                    points = []
                    last = [None, None]
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
                        last = [last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)]
                        points.append(tuple(last))
                    if points:
                        xs = [point[0] for point in points]
                        ys = [point[1] for point in points]
                        segments[current].append((match.group(1), db.DBox(min(xs) / units, min(ys) / units,
                                                                           max(xs) / units, max(ys) / units)))
                if text.endswith(";"):
                    current = None
    if units is None:
        fail(f"{def_path} has no UNITS line")
    for name, found in segments.items():
        if not found:
            fail(f"net {name} has no wires in {def_path}")
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--windows", required=True, help="glob of the window GDS files")
    parser.add_argument("nets", nargs="+")
    options = parser.parse_args()

    boxes = window_boxes(options.windows)
    segments = net_segments(options.def_path, options.nets)
    print(f"{len(boxes)} windows")
    for name in options.nets:
        inside = [(layer, box) for layer, box in segments[name]
                  if any(window.touches(box) for window in boxes.values())]
        extent = db.DBox()
        for _, box in segments[name]:
            extent += box
        print(f"net {name}: {len(inside)} of {len(segments[name])} segments and vias inside a window; "
              f"wires span {extent}")


if __name__ == "__main__":
    main()
