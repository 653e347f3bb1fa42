#!/usr/bin/env python3
"""Deliberate test bug: one SRAM macro takes its chip enable from a scan cell, as in release 1.3.

The macro's ce_in is reconnected to the QN of a scan cell, which changes with the shifted data,
so the macro is accessed in shift and the scan shift simulation must fail on the result.
"""

import argparse
import json
import re
import sys


def pin_net(text, instance, pin):
    name = "\\" + instance + " " if re.search(r"[^A-Za-z0-9_]", instance) else instance + " "
    start = text.find(" " + name)
    if start < 0:
        raise SystemExit(f"macro_enable_in_shift: {instance} is not in the netlist")
    end = text.index(";", start)
    match = re.search(r"\." + pin + r"\(([^)]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"macro_enable_in_shift: {instance} has no {pin} pin")
    return start + match.start(1), start + match.end(1), match.group(1).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--macro", default="u_store.u_scale.u_macro")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=10)
    args = parser.parse_args()

    cells = json.load(open(args.chains))["chains"][args.chain]["cells"]
    found = [entry["instance"] for entry in cells if entry.get("position") == args.position and "instance" in entry]
    if not found:
        raise SystemExit(f"macro_enable_in_shift: chain {args.chain} has no cell at position {args.position}")
    cell = found[0]
    text = open(args.netlist).read()
    _, _, shifting = pin_net(text, cell, "QN")
    begin, end, enable = pin_net(text, args.macro, "ce_in")
    text = text[:begin] + shifting + text[end:]
    open(args.netlist, "w").write(text)
    print(f"macro_enable_in_shift: {args.macro} now takes ce_in from {shifting} ({cell}/QN) "
          f"instead of {enable}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
