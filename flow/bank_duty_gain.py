#!/usr/bin/env python3
"""Power that the macro clock gates save, by port and by workload phase, from the bank duty table of
the workload run and the clock pin energy of the SRAM Liberty."""

import argparse
import re
import sys

PHASES = {"streaming": "streaming", "ring": "ring frames", "readback": "read-back", "idle": "idle"}


def clock_pin_energy(path, pin):
    """Energy in pJ of one rising and one falling edge of a clock pin, which must be the same in
    every internal_power group of the pin, since the gain is counted per edge whatever the select."""
    text = open(path).read()
    if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)', text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        sys.exit(f"{path}: energy is read in pJ, from 1 pF and 1 V units, which the library does not give")
    match = re.search(r'\n\s*pin\s*\(\s*%s\s*\)\s*\{' % pin, text)
    if not match:
        sys.exit(f"{path}: no pin {pin}")
    depth = 0
    for end in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[match.end():end]
    energies = set()
    for group in re.finditer(r'(rise|fall)_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"', body):
        energies.add((group.group(1), float(group.group(2))))
    rise = {value for edge, value in energies if edge == "rise"}
    fall = {value for edge, value in energies if edge == "fall"}
    if len(rise) != 1 or len(fall) != 1:
        sys.exit(f"{path}: pin {pin} has rise energies {sorted(rise)} and fall energies {sorted(fall)}, "
                 "not one of each")
    return rise.pop() + fall.pop()


def read_duty(path):
    time_ns = None
    cycles = {}
    banks = {}
    edges = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "time":
            time_ns = float(words[1])
        elif words[0] in PHASES and len(words) == 3:
            cycles[words[0]] = (int(words[1]), int(words[2]))
        elif words[0].isdigit() and len(words) == 6:
            banks[(int(words[0]), words[1])] = tuple(int(word) for word in words[2:])
        elif words[0].isdigit() and len(words) == 3:
            edges[int(words[0])] = (int(words[1]), int(words[2]))
    if time_ns is None or set(cycles) != set(PHASES) or len(banks) != 8 * len(PHASES) or set(edges) != set(range(8)):
        sys.exit(f"{path}: not a whole bank duty table")
    return time_ns, cycles, banks, edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--duty", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    time_ns, cycles, banks, edges = read_duty(arguments.duty)
    energy = {port: clock_pin_energy(arguments.liberty, f"clk{port}") for port in (0, 1)}

    # every edge at a macro clock pin falls in a cycle with the gate open, and no more
    failures = []
    for bank in range(8):
        for port, column in ((0, 1), (1, 3)):
            opened = sum(banks[(bank, phase)][column] for phase in PHASES)
            if edges[bank][port] != opened:
                failures.append(f"FAIL bank {bank} port {port}: gate open in {opened} cycles, "
                                f"{edges[bank][port]} edges at the macro pin")
    for failure in failures:
        print(failure)
    if failures:
        return 1

    acq_total = sum(acq for acq, rd in cycles.values())
    rows = []
    for phase, label in PHASES.items():
        acq, rd = cycles[phase]
        shut = [sum(acq - banks[(bank, phase)][1] for bank in range(8)),
                sum(rd - banks[(bank, phase)][3] for bank in range(8))]
        gain = [shut[port] * energy[port] / time_ns for port in (0, 1)]
        rows.append((label, acq / acq_total, gain[0], gain[1]))

    ungated = [8 * sum(cycles[phase][port] for phase in PHASES) * energy[port] / time_ns for port in (0, 1)]
    gain = [sum(row[2 + port] for row in rows) for port in (0, 1)]
    lines = [
        f"macro clock pin energy {energy[0]:.4f} pJ a clk0 cycle, {energy[1]:.4f} pJ a clk1 cycle, "
        f"over {time_ns:.3f} ns",
        f"{'phase':<14} {'share':>7} {'port 0':>8} {'port 1':>8} {'total':>8}",
    ]
    for label, share, port0, port1 in rows:
        lines.append(f"{label:<14} {share:7.1%} {port0:8.3f} {port1:8.3f} {port0 + port1:8.3f}")
    lines.append(f"{'all':<14} {1:7.1%} {gain[0]:8.3f} {gain[1]:8.3f} {gain[0] + gain[1]:8.3f}")
    lines.append(f"{'ungated':<14} {'':>7} {ungated[0]:8.3f} {ungated[1]:8.3f} {ungated[0] + ungated[1]:8.3f}")
    lines.append(f"{'gated':<14} {'':>7} {ungated[0] - gain[0]:8.3f} {ungated[1] - gain[1]:8.3f} "
                 f"{ungated[0] + ungated[1] - gain[0] - gain[1]:8.3f}")
    lines.append("gain and macro clock pin power of the eight banks in mW, share of the clk_acq cycles")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
