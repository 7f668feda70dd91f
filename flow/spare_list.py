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
ROW = re.compile(r"ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;$")
COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) \w+| \+ UNPLACED)? ;$")
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
TERM = re.compile(r"\( (\S+) (\S+) \)")


class Failure(Exception):
    pass


def read_def(path):
    if not Path(path).is_file():
        raise Failure(f"{path}: no such file")
    dbu = None
    rows = {}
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
        match = ROW.match(line)
        if match:
            x, y, count, step = (int(value) for value in match.groups())
            rows.setdefault(y, []).append((x, x + count * step))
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
    if dbu is None or not rows or not masters or not nets:
        raise Failure(f"{path}: no units, rows, components or nets (file cut short?)")
    return dbu, rows, masters, places, nets


# (name, low, high) in y of the strips and the band, which the two runs of rows cut by the banks divide
def regions(rows):
    heights = sorted(rows)
    if len(heights) < 2:
        raise Failure("too few rows for a core")
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    runs = []
    for y in heights:
        if len(rows[y]) == 1:
            continue
        if runs and y - runs[-1][1] == pitch:
            runs[-1][1] = y
        else:
            runs.append([y, y])
    if len(runs) != 2:
        raise Failure(f"{len(runs)} runs of cut rows, not the two bank rows")
    (south_low, south_high), (north_low, north_high) = runs
    return [("south strip", heights[0], south_low), ("band", south_high + pitch, north_low),
            ("north strip", north_high + pitch, heights[-1] + pitch)]


# clock port above a net, back through buffers, inverters, gates and the root mux, scan_clk aside
def clock_port(net, nets, pin_net, depth=0):
    terms = nets.get(net, ([], False))[0]
    for inst, pin in terms:
        if inst == "PIN":
            return pin
    drivers = [inst.replace("\\", "") for inst, pin in terms if pin in ("X", "Y", "GCLK")]
    if depth > 40 or len(drivers) != 1:
        return None
    for pin in ("A0", "A1", "A", "CLK"):
        above = pin_net.get((drivers[0], pin))
        port = clock_port(above, nets, pin_net, depth + 1) if above else None
        if port is not None and port != "scan_clk":
            return port
    return None


def check_clusters(dbu, rows, masters, places, nets, expected, taken=frozenset()):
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
    strips = regions(rows)
    west = min(low for segments in rows.values() for low, high in segments)
    east = max(high for segments in rows.values() for low, high in segments)
    found = []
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
        used = sorted(role for role in CLUSTER if cells[role].replace("\\", "") in taken)
        for role, pin in sorted(LOW_PINS):
            if role in used:
                continue
            if low is None or pin_net.get((cells[role], pin)) != low:
                faults.append(f"{cells[role]}/{pin} is not tied low by {cells['tie']}")
        for role, pin in sorted(HIGH_PINS):
            if high is None or pin_net.get((cells[role], pin)) != high:
                faults.append(f"{cells[role]}/{pin} is not tied high by {cells['tie']}")
        for role, pin in sorted(OUTPUT_PINS):
            net = pin_net.get((cells[role], pin))
            if role in used:
                if net is None or len(nets[net][0]) < 2:
                    faults.append(f"{cells[role]} is taken by the change but drives nothing")
            elif net is not None and len(nets[net][0]) > 1:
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
        region = [name for name, low, high in strips if low <= y < high and west <= x < east]
        if not region:
            faults.append(f"{cells['flop']} at ({x / dbu:.2f}, {y / dbu:.2f}) um is in neither strip nor the band")
            continue
        port = clock_port(clock, nets, pin_net)
        if port is None:
            faults.append(f"{cells['flop']}/CLK reaches no clock port")
            continue
        found.append((index, x / dbu, y / dbu, drivers[0].replace("\\", ""), region[0], port, used))
    missing = sorted(taken - {cell.replace("\\", "") for cells in clusters.values() for cell in cells.values()})
    if missing:
        faults.append(f"cells taken by the change are no spare cells: {', '.join(missing[:5])}")
    return found, faults


# (region, clusters, {port: clusters}) from north to south
def region_counts(found):
    counts = []
    for region in ("north strip", "band", "south strip"):
        ports = {}
        for entry in found:
            if entry[4] == region:
                ports[entry[5]] = ports.get(entry[5], 0) + 1
        counts.append((region, sum(ports.values()), ports))
    return counts


def port_text(ports):
    return ", ".join(f"{count} on {port}" for port, count in sorted(ports.items())) or "none"


def write_table(found, output, release, run, commit):
    taken = [entry for entry in found if entry[6]]
    lines = [
        f".. Generated by flow/spare_list.py from the final DEF of release {release}, run {run} (commit {commit}); do not edit.",
        "",
        f"Spare cell clusters of release {release}, as read from the final DEF of run {run} (commit {commit}). Each",
        "cluster holds two inv_2, a buf_2, a nand2_2, a nor2_2, a mux2_2 and a dfrtp_1 behind one conb_1, whose LO",
        "output ties every data input and whose HI output ties the flop's RESET_B. Outputs are open. The place is",
        "that of the flop, in um from the die's lower left corner, and the leaf is the clock cell that drives the",
        "flop's CLK. The band lies between the two bank rows and the strips between the bank rows and the core's",
        "north and south edges, each as the rows of the DEF give them.",
        "",
    ]
    if taken:
        lines += [
            f"The change of release {release} takes {sum(len(entry[6]) for entry in taken)} cells of {len(taken)} clusters,",
            "which the last column names. Their inputs are cut from the tie and their outputs drive nets of the design.",
            "",
        ]
    lines += [
        ".. list-table:: Clusters by region",
        "   :header-rows: 1",
        "",
        "   * - region",
        "     - clusters",
        "     - clock",
    ]
    for region, count, ports in region_counts(found):
        lines += [f"   * - {region}", f"     - {count}", f"     - {port_text(ports)}"]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - cluster",
        "     - x (um)",
        "     - y (um)",
        "     - region",
        "     - clock leaf",
    ] + (["     - taken"] if taken else [])
    for index, x, y, driver, region, port, used in found:
        lines += [f"   * - spare_{index}", f"     - {x:.2f}", f"     - {y:.2f}", f"     - {region}", f"     - ``{driver}``"]
        if taken:
            lines += [f"     - {', '.join(used)}" if used else "     -"]
    Path(output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clusters", type=int, required=True, help="number of clusters that the flow places")
    parser.add_argument("--output", help="table in reStructuredText")
    parser.add_argument("--release", default="")
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    parser.add_argument("--taken", help="router commands of a change, whose take_input and name_output lines name the spare cells taken")
    arguments = parser.parse_args()
    taken = set()
    if arguments.taken:
        if not Path(arguments.taken).is_file():
            print(f"SPARE FAIL: {arguments.taken}: no such file", file=sys.stderr)
            sys.exit(1)
        taken = {line.split()[1] for line in open(arguments.taken) if line.startswith(("take_input ", "name_output "))}
        if not taken:
            print(f"SPARE FAIL: {arguments.taken} takes no spare cell", file=sys.stderr)
            sys.exit(1)
    try:
        dbu, rows, masters, places, nets = read_def(arguments.def_file)
        found, faults = check_clusters(dbu, rows, masters, places, nets, arguments.clusters, frozenset(taken))
    except Failure as failure:
        print(f"SPARE FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"SPARES FAIL: {len(faults)} faults")
        sys.exit(1)
    print(f"{'region':<12} {'clusters':>8}  clock")
    for region, count, ports in region_counts(found):
        print(f"{region:<12} {count:>8}  {port_text(ports)}")
    if arguments.output:
        if not arguments.release or not arguments.run or not arguments.commit:
            print("SPARE FAIL: name the release, the run and its commit for the table", file=sys.stderr)
            sys.exit(1)
        write_table(found, arguments.output, arguments.release, arguments.run, arguments.commit)
    if taken:
        print(f"taken: {len(taken)} cells of {sum(1 for entry in found if entry[6])} clusters, each driving a net")
    print(f"SPARES PASS: {len(found)} clusters, each tied, open, on a clock leaf and in a strip or the band")


if __name__ == "__main__":
    main()
