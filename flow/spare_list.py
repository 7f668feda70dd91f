#!/usr/bin/env python3
"""Spare cell clusters of a routed DEF, each checked as built, and their table for the integration notes."""
import argparse
import re
import sys
from pathlib import Path

# role, cell and the pins that each tie or clock drives
CLUSTER = {
    "tie": "sky130_fd_sc_hd__conb_1",
    "inv_a": "sky130_fd_sc_hd__inv_2",
    "inv_b": "sky130_fd_sc_hd__inv_2",
    "buf": "sky130_fd_sc_hd__buf_2",
    "nand": "sky130_fd_sc_hd__nand2_2",
    "nor": "sky130_fd_sc_hd__nor2_2",
    "mux": "sky130_fd_sc_hd__mux2_2",
    "flop": "sky130_fd_sc_hd__dfrtp_1",
}
LOW_PINS = {("inv_a", "A"), ("inv_b", "A"), ("buf", "A"), ("nand", "A"), ("nand", "B"), ("nor", "A"), ("nor", "B"),
            ("mux", "A0"), ("mux", "A1"), ("mux", "S"), ("flop", "D")}
HIGH_PINS = {("flop", "RESET_B")}
OUTPUT_PINS = {("inv_a", "Y"), ("inv_b", "Y"), ("buf", "X"), ("nand", "Y"), ("nor", "Y"), ("mux", "X"), ("flop", "Q")}
CLOCK_DRIVERS = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|sdlclkp)_")

UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+) ;")
COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) \w+| \+ UNPLACED)? ;$")
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
TERM = re.compile(r"\( (\S+) (\S+) \)")


class Failure(Exception):
    pass


def read_def(path):
    if not Path(path).is_file():
        raise Failure(f"{path}: no such file")
    dbu = None
    masters = {}
    places = {}
    nets = {}
    section = None
    statement = ""
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        match = UNITS.match(line)
        if match:
            dbu = int(match.group(1))
        if re.match(r"(COMPONENTS|NETS) \d+ ;$", line):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS" and line.startswith("- "):
            match = COMPONENT.match(line)
            if not match:
                raise Failure(f"{path}:{number}: component line not understood: {line}")
            name, master, x, y = match.groups()
            masters[name] = master
            if x is not None:
                places[name] = (int(x), int(y))
        elif section == "NETS":
            statement = f"{statement} {line}" if statement else line
            if statement.endswith(";"):
                name = statement.split()[1]
                nets[name] = (TERM.findall(statement), "+ USE CLOCK" in statement)
                statement = ""
    if dbu is None or not masters or not nets:
        raise Failure(f"{path}: no units, components or nets (file cut short?)")
    return dbu, masters, places, nets


def check_clusters(dbu, masters, places, nets, expected):
    faults = []
    clusters = {}
    for name, master in masters.items():
        match = SPARE.match(name.replace("\\", ""))
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
    pin_net = {}
    for net, (terms, clock) in nets.items():
        for inst, pin in terms:
            pin_net[(inst.replace("\\", ""), pin)] = net
    if len(clusters) != expected:
        faults.append(f"{len(clusters)} spare clusters, not {expected}")
    rows = []
    for index in sorted(clusters):
        cells = clusters[index]
        missing = sorted(set(CLUSTER) - set(cells))
        if missing:
            faults.append(f"spare cluster {index} has no {', '.join(missing)}")
            continue
        for role, cell in CLUSTER.items():
            if masters[cells[role]] != cell:
                faults.append(f"{cells[role]} is a {masters[cells[role]]}, not a {cell}")
        low = pin_net.get((cells["tie"], "LO"))
        high = pin_net.get((cells["tie"], "HI"))
        for role, pin in sorted(LOW_PINS):
            if low is None or pin_net.get((cells[role], pin)) != low:
                faults.append(f"{cells[role]}/{pin} is not tied low by {cells['tie']}")
        for role, pin in sorted(HIGH_PINS):
            if high is None or pin_net.get((cells[role], pin)) != high:
                faults.append(f"{cells[role]}/{pin} is not tied high by {cells['tie']}")
        for role, pin in sorted(OUTPUT_PINS):
            net = pin_net.get((cells[role], pin))
            if net is not None and len(nets[net][0]) > 1:
                faults.append(f"{cells[role]}/{pin} drives net {net}")
        clock = pin_net.get((cells["flop"], "CLK"))
        drivers = [inst for inst, pin in nets[clock][0] if pin in ("X", "Y", "GCLK")] if clock else []
        if clock is None or not nets[clock][1] or len(drivers) != 1 or \
                not CLOCK_DRIVERS.match(masters.get(drivers[0].replace("\\", ""), masters.get(drivers[0], ""))):
            faults.append(f"{cells['flop']}/CLK is on no leaf of a clock tree")
            continue
        if cells["flop"] not in places:
            faults.append(f"{cells['flop']} is not placed")
            continue
        x, y = places[cells["flop"]]
        rows.append((index, x / dbu, y / dbu, drivers[0].replace("\\", ""), clock))
    return rows, faults


def write_table(rows, output, run, commit):
    lines = [
        ".. Generated by flow/spare_list.py from the final DEF of release 1.3; do not edit.",
        "",
        f"Spare cell clusters of run {run} (commit {commit}). Each cluster holds two inv_2, a buf_2, a nand2_2,",
        "a nor2_2, a mux2_2 and a dfrtp_1 behind one conb_1, whose LO output ties every data input and whose HI",
        "output ties the flop's RESET_B. Outputs are open. The place is that of the flop, in um from the die's",
        "lower left corner, and the leaf is the clock cell that drives the flop's CLK.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - cluster",
        "     - x (um)",
        "     - y (um)",
        "     - clock leaf",
    ]
    for index, x, y, driver, clock in rows:
        lines += [f"   * - spare_{index}", f"     - {x:.2f}", f"     - {y:.2f}", f"     - ``{driver}``"]
    Path(output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clusters", type=int, required=True, help="number of clusters that the flow places")
    parser.add_argument("--output", help="table in reStructuredText")
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    arguments = parser.parse_args()
    try:
        dbu, masters, places, nets = read_def(arguments.def_file)
        rows, faults = check_clusters(dbu, masters, places, nets, arguments.clusters)
    except Failure as failure:
        print(f"SPARE FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"SPARES FAIL: {len(faults)} faults")
        sys.exit(1)
    if arguments.output:
        if not arguments.run or not arguments.commit:
            print("SPARE FAIL: name the run and its commit for the table", file=sys.stderr)
            sys.exit(1)
        write_table(rows, arguments.output, arguments.run, arguments.commit)
    print(f"SPARES PASS: {len(rows)} clusters, each tied, open and on a clock leaf")


if __name__ == "__main__":
    main()
