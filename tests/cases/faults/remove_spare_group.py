#!/usr/bin/env python3
"""Deliberate test bug: one spare-cell group is taken out of a copy of a layout.

The group's cells, its tie nets and its places in region groups go, and the section counts are
corrected, so the copy is still a well-formed DEF. The spare check must fail on the copy, since
the area around the group's place is then out of reach.
"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--column", type=int, default=4)
    parser.add_argument("--row", type=int, default=0)
    args = parser.parse_args()

    prefix = f"spare_{args.column}_{args.row}_"
    with open(args.source) as handle:
        lines = handle.readlines()

    output = []
    removed = {"COMPONENTS": 0, "NETS": 0}
    headers = {}
    section = None
    dropping = False
    for line in lines:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "GROUPS") and len(words) == 3:
            section = words[0]
            headers[section] = len(output)
        elif words[:1] == ["END"]:
            section = None
        if section in removed and words[:1] == ["-"]:
            dropping = words[1].startswith(prefix)
            if dropping:
                removed[section] += 1
        if dropping:
            if line.rstrip().endswith(";"):
                dropping = False
            continue
        if section in ("NETS", "SPECIALNETS"):
            line = re.sub(rf"\( {re.escape(prefix)}\S+ \S+ \) ?", "", line)
        elif section == "GROUPS":
            line = re.sub(rf"(?<=\s){re.escape(prefix)}\S+ ?", "", line)
        output.append(line)

    if removed["COMPONENTS"] == 0:
        raise SystemExit(f"remove_spare_group: no cells named {prefix}* in {args.source}")
    for name, count in removed.items():
        words = output[headers[name]].split()
        output[headers[name]] = f"{name} {int(words[1]) - count} ;\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
    with open(args.target, "w") as handle:
        handle.writelines(output)
    print(f"remove_spare_group: {args.target} lacks group {args.column}_{args.row}, "
          f"{removed['COMPONENTS']} cells and {removed['NETS']} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
