#!/usr/bin/env python3
"""Clock insertion and skew of a patched database against the database it started from."""
import argparse
import re
import sys

LIMIT_NS = 0.020


def read_report(path):
    clocks = {}
    corner = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"ECO CLOCKS FAIL: {error}")
    for line in lines:
        if line.startswith("corner "):
            corner = line.split()[1]
        match = re.match(r"clock (\S+) sinks \d+ macro_pins \d+ insertion_ns (\S+) earliest_ns \S+ latest_ns \S+ skew_ns (\S+)$", line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("clock "):
            sys.exit(f"ECO CLOCKS FAIL: {path}: line not understood: {line}")
    if corner is None or "clk_acq" not in clocks or lines[-1:] != ["end"]:
        sys.exit(f"ECO CLOCKS FAIL: {path}: no corner, no clk_acq or no end line")
    return corner, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True, help="clock reports of the start, one a corner")
    parser.add_argument("--after", nargs="+", required=True, help="clock reports of the patch, same corners")
    parser.add_argument("--label", required=True)
    parser.add_argument("--insertion-corners", nargs="+", default=["ss"], help="corners at which clk_acq insertion is compared")
    arguments = parser.parse_args()
    if len(arguments.before) != len(arguments.after):
        sys.exit("ECO CLOCKS FAIL: the two sides have different numbers of reports")

    faults = 0
    for before_path, after_path in zip(arguments.before, arguments.after):
        corner, before = read_report(before_path)
        after_corner, after = read_report(after_path)
        if corner != after_corner or set(before) != set(after):
            sys.exit(f"ECO CLOCKS FAIL: {before_path} and {after_path} do not cover the same corner and clocks")
        figures = [(clock, "skew", before[clock][1], after[clock][1]) for clock in sorted(before)]
        if corner in arguments.insertion_corners:
            figures.insert(0, ("clk_acq", "insertion", before["clk_acq"][0], after["clk_acq"][0]))
        for clock, figure, old, new in figures:
            moved = new - old
            verdict = "FAIL" if abs(moved) > LIMIT_NS + 1e-9 else "pass"
            faults += verdict == "FAIL"
            print(f"{verdict} {arguments.label} {corner} {clock} {figure} {old:.3f} -> {new:.3f} ns ({moved * 1000:+.0f} ps)")
    if faults:
        print(f"ECO CLOCKS FAIL: {faults} figures moved by more than {LIMIT_NS * 1000:.0f} ps")
        return 1
    print(f"ECO CLOCKS PASS: {arguments.label}, every figure within {LIMIT_NS * 1000:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
