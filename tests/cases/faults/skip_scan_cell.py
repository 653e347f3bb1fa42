#!/usr/bin/env python3
"""Deliberate test bug: one cell of a scan chain is bypassed in a stitched netlist.

The cell after it takes its scan input from the bypassed cell's own scan input, so the chain
is one cell short. The chain check and the scan shift simulation must both fail on the result.
"""

import argparse
import json
import re
import sys


def scan_input(text, instance):
    escaped = "\\" + instance + " " if re.search(r"[^A-Za-z0-9_]", instance) else instance + " "
    start = text.find(" " + escaped)
    if start < 0:
        raise SystemExit(f"skip_scan_cell: {instance} is not in the netlist")
    end = text.index(";", start)
    match = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"skip_scan_cell: {instance} has no SI pin")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=500)
    args = parser.parse_args()

    chain = json.load(open(args.chains))["chains"][args.chain]["cells"]
    skipped = chain[args.position - 1]["instance"]
    following = chain[args.position]["instance"]
    text = open(args.netlist).read()
    _, _, skipped_input = scan_input(text, skipped)
    begin, end, old_input = scan_input(text, following)
    text = text[:begin] + skipped_input + text[end:]
    open(args.netlist, "w").write(text)
    print(f"skip_scan_cell: {following} now shifts from {skipped_input} instead of {old_input}, "
          f"so chain {args.chain} skips {skipped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
