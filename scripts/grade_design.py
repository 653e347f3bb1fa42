#!/usr/bin/env python3
"""Write the design description of the 1.15 GHz grade from that of the 1.0 GHz grade.

The grade's description differs only in the core clock's period (0.869 ns, which the bench takes
as +period_ns) and in the flow's constraints. make writes it beside the ECO's patched
design.json, which names the sources of release 1.4.
"""
import argparse
import json
import sys

PERIOD_1000 = 1.0
PERIOD_1150 = 0.869
SDC_1000 = ["constraints/func.sdc"]
SDC_1150 = ["constraints/func_1150.sdc"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design.json of the 1.0 GHz grade")
    parser.add_argument("out", help="design.json of the 1.15 GHz grade")
    options = parser.parse_args()
    with open(options.source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1 or clocks[0]["period_ns"] != PERIOD_1000 or clocks[0]["target_ns"] != PERIOD_1000:
        sys.exit(f"grade_design: FAIL {options.source} has no single clk at {PERIOD_1000} ns")
    if design["flow"]["sdc"] != SDC_1000:
        sys.exit(f"grade_design: FAIL {options.source} names the constraints {design['flow']['sdc']}, not {SDC_1000}")
    clocks[0]["period_ns"] = PERIOD_1150
    clocks[0]["target_ns"] = PERIOD_1150
    design["flow"]["sdc"] = SDC_1150
    with open(options.out, "w") as out:
        out.write(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: wrote {options.out} from {options.source}")


if __name__ == "__main__":
    main()
