#!/usr/bin/env python3
"""Write a speed grade's design description from design.json.

Generator of build/grades/NAME/design.json, and of build/eco/design.json in
the ECO build (eco/eco.mk): the same description as the source, with the main clock's period and target set
to the grade's, and with --prefix the sources, bench files and model taken
from a copy of the sources under that folder.
Usage: grade_design.py design.json PORT PERIOD_NS OUT [--prefix FOLDER/]
"""
import json
import sys


def main():
    arguments = sys.argv[1:]
    prefix = ""
    if len(arguments) == 6 and arguments[4] == "--prefix":
        prefix = arguments[5]
        arguments = arguments[:4]
    if len(arguments) != 4:
        sys.exit("usage: grade_design.py design.json PORT PERIOD_NS OUT [--prefix FOLDER/]")
    source, port, period, out = arguments
    period_ns = float(period)
    with open(source) as handle:
        design = json.load(handle)
    if prefix:
        design["files"] = [prefix + path for path in design["files"]]
        design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
        design["model"] = prefix + design["model"]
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
