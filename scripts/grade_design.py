#!/usr/bin/env python3
"""Write a speed grade's design description from design.json.

Generator of build/grades/NAME/design.json: the same description as
design.json, with the main clock's period and target set to the grade's.
Usage: grade_design.py design.json PORT PERIOD_NS OUT
"""
import json
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: grade_design.py design.json PORT PERIOD_NS OUT")
    source, port, period, out = sys.argv[1:]
    period_ns = float(period)
    with open(source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == port]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {source} has {len(clocks)} clocks on port {port}, not one")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {out} has {port} at {period_ns} ns")


if __name__ == "__main__":
    main()
