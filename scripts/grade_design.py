#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# grade_design.py : design description of one speed grade
# ------------------------------------------------------------------------------

"""Writes a level's design description with the core clock of a speed grade.

The descriptions in designs/ give the 1.2 GHz grade. Another grade differs
only in the core clock's period and target, so its description is made from
that of the level at build time and never committed.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the level's description in designs/")
    parser.add_argument("--clock", default="core_clk", help="port of the graded clock")
    parser.add_argument("--period-ns", required=True, type=float, help="the grade's period")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.design} names {len(clocks)} clocks on port {args.clock}, not one")
    if args.period_ns <= 0:
        sys.exit(f"grade_design: period {args.period_ns} ns is not positive")

    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    with open(args.out, "w") as sink:
        json.dump(design, sink, indent=2)
        sink.write("\n")


if __name__ == "__main__":
    main()
