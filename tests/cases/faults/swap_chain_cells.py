"""Deliberate test fault: two neighbouring cells of a scan chain change places in a copy of the netlist.

The chain stays whole and keeps its length, but its shift order no longer matches chains.json,
so the chain description must refuse it.
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from skip_scan_cell import scan_input  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out", help="corrupted copy of the netlist")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    args = parser.parse_args()

    cells = [entry for entry in json.load(open(args.chains))["chains"][args.chain]["cells"] if "instance" in entry]
    first, second, following = (cells[args.position - 1 + offset]["instance"] for offset in range(3))
    text = open(args.netlist).read()

    # first -> second -> following becomes second -> first -> following
    inputs = {name: scan_input(text, name) for name in (first, second, following)}
    rewired = {second: inputs[first][2], first: inputs[following][2], following: inputs[second][2]}
    for name in sorted(rewired, key=lambda name: inputs[name][0], reverse=True):
        begin, end, _ = inputs[name]
        text = text[:begin] + rewired[name] + text[end:]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    open(args.out, "w").write(text)
    print(f"swap_chain_cells: {second} now shifts ahead of {first} on chain {args.chain}, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
