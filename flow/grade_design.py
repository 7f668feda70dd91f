#!/usr/bin/env python3
"""design.json of a speed grade: another design.json with one clock's period and target replaced."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the release that the grade builds on")
    parser.add_argument("--clock", required=True, help="clock port whose period changes")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == arguments.clock]
    if len(clocks) != 1:
        sys.exit(f"GRADE DESIGN FAIL: {arguments.design}: {len(clocks)} clocks on port {arguments.clock}, not one")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns
    with open(arguments.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
