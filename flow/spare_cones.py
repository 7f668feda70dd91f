#!/usr/bin/env python3
"""Spare cells of a routed database wired into a functional change, as router commands."""
import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones  # noqa: E402

# four times the width of the cone matcher, so that a count's top bit sees the change too
WIDTH = 4 * eco_cones.WIDTH
MASK = (1 << WIDTH) - 1

# spare roles that each gate of the logic file takes, and their pins
GATES = {
    "nand": ("nand", ["A", "B"], "Y", lambda p: ~(p["A"] & p["B"])),
    "nor": ("nor", ["A", "B"], "Y", lambda p: ~(p["A"] | p["B"])),
    "mux": ("mux", ["S", "A0", "A1"], "X", lambda p: (p["S"] & p["A1"]) | (~p["S"] & p["A0"])),
    "inv": ("inv_a", ["A"], "Y", lambda p: ~p["A"]),
    "buf": ("buf", ["A"], "X", lambda p: p["A"]),
}


def fail(message):
    sys.exit(f"SPARE CONES FAIL: {message}")


def read_places(path):
    if not Path(path).is_file():
        fail(f"{path}: no such file")
    dbu = None
    places = {}
    masters = {}
    section = False
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            dbu = int(match.group(1))
        if re.match(r"COMPONENTS \d+ ;", line):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section and line.lstrip().startswith("- "):
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                masters[name] = match.group(2)
                places[name] = (int(match.group(3)), int(match.group(4)))
    if not dbu or not places:
        fail(f"{path}: no units or no placed components read")
    return {name: (x / dbu, y / dbu) for name, (x, y) in places.items()}, masters


def read_logic(path):
    defines = {}
    gates = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"define (\w+) = (.+)", line)
        if match:
            defines[match.group(1)] = match.group(2)
            continue
        fields = line.split()
        if fields[0] not in GATES or len(fields) < 3:
            fail(f"{path}:{number}: line not understood: {raw}")
        inputs = dict(field.split("=", 1) for field in fields[2:])
        if sorted(inputs) != sorted(GATES[fields[0]][1]):
            fail(f"{path}:{number}: {fields[0]} takes pins {GATES[fields[0]][1]}, not {sorted(inputs)}")
        gates.append((fields[0], fields[1], inputs))
    if not gates:
        fail(f"{path}: no gates")
    return defines, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed database as DEF")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--logic", required=True, help="gates of the change, on spare cells")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--output", required=True, help="router commands of the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    eco_cones.WIDTH = WIDTH
    functions = eco_cones.read_liberty(arguments.liberty)
    old = eco_cones.Netlist(arguments.old, functions)
    new = eco_cones.Netlist(arguments.new, functions)
    defines, gates = read_logic(arguments.logic)
    places, masters = read_places(arguments.def_file)

    # both netlists on the same random register outputs and ports, in functional mode
    generator = random.Random(arguments.seed)
    leaves = {}

    def leaf_value(key):
        if key == ("port", "scan_en"):
            return 0
        if key not in leaves:
            leaves[key] = generator.getrandbits(WIDTH)
        return leaves[key]

    old_values = old.simulate(leaf_value)
    new_values = new.simulate(leaf_value)

    def register(netlist, name):
        found = [cell for cell in netlist.cells if cell.split("$")[0] == name and netlist.is_sequential(netlist.cells[cell][0])]
        if len(found) != 1:
            fail(f"{netlist.path}: {len(found)} registers named {name}")
        return found[0]

    def register_value(name):
        return leaves.setdefault((register(old, name), "Q"), generator.getrandbits(WIDTH))

    # registers whose inputs changed; the change may add none
    changed = []
    for name, (master, connections) in new.cells.items():
        if not new.is_sequential(master) or "conb" in master:
            continue
        if name not in old.cells:
            fail(f"register {name} of the new netlist is not in the base, and spare flops are not used")
        for pin, net in connections.items():
            if pin in new.outputs(master) or pin == "CLK":
                continue
            old_net = old.cells[name][1].get(pin)
            if old_net is None or new_values[net] != old_values[old_net]:
                changed.append((name, pin))
    if not changed:
        fail("no register input differs between the netlists")

    # nets of the logic file: registers by name, defined nets by value
    literal = {"low": 0}
    literal_nets = {}
    for name, expression in defines.items():
        words = {}
        for word in set(re.findall(r"[A-Za-z_][\w.\[\]]*", expression)):
            words[word] = register_value(word)
        python = expression
        for word in sorted(words, key=len, reverse=True):
            python = python.replace(word, f"words[{word!r}]")
        value = eval(python.replace("!", "~"), {"words": words}) & MASK
        equal = [net for net, word in old_values.items() if word == value and net in old.driver]
        if not equal:
            fail(f"no net of the base carries {name} = {expression}")
        literal[name] = value
        literal_nets[name] = equal
    for _, _, inputs in gates:
        for net in inputs.values():
            if net not in literal and net != "target" and net not in [output for _, output, _ in gates]:
                literal[net] = register_value(net)
                literal_nets[net] = [copy for copy, word in old_values.items() if word == literal[net] and copy in old.driver]

    def evaluate(target_value):
        values = dict(literal, target=target_value)
        for kind, output, inputs in gates:
            pins = {pin: values[net] for pin, net in inputs.items()}
            values[output] = GATES[kind][3](pins) & MASK
        return values

    # The target: a net in the changed registers' cones whose loads, given the last gate's output,
    # give every register of the base the next state of the new netlist.
    cone = set()
    stack = [old.cells[name][1][pin] for name, pin in changed]
    while stack:
        net = stack.pop()
        if net in cone or net not in old.driver:
            continue
        cone.add(net)
        name, _ = old.driver[net]
        master, connections = old.cells[name]
        if old.is_sequential(master):
            continue
        stack.extend(value for pin, value in connections.items() if pin not in old.outputs(master))

    def resimulate(overrides):
        memo = dict(overrides)

        def value(net):
            if net in memo:
                return memo[net]
            if net not in old.driver:
                return old_values[net] if net in old_values else 0
            name, pin = old.driver[net]
            master, connections = old.cells[name]
            if old.is_sequential(master) or "conb" in master:
                result = old_values[net]
            else:
                names, code = eco_cones.compile_function(functions[master][pin])
                result = eval(code, {}, {input_name: value(connections[input_name]) for input_name in names}) & MASK
            memo[net] = result
            return result
        return value

    registers = [(name, pin, net) for name, (master, connections) in old.cells.items()
                 if old.is_sequential(master) and "conb" not in master
                 for pin, net in connections.items() if pin not in old.outputs(master) and pin != "CLK"]
    candidates = []
    for net in sorted(cone):
        word = old_values[net]
        if word in (0, MASK):
            continue
        step = evaluate(word)[gates[-1][1]]
        value = resimulate({net: step})
        good = all(value(old.cells[name][1][pin]) == new_values[new.cells[name][1][pin]] for name, pin in changed)
        if good:
            candidates.append(net)
    if not candidates:
        fail("no net of the base takes the change through the logic file's gates")

    # the whole base against the new netlist with the gates in place, for each candidate
    proven = []
    for net in candidates:
        step = evaluate(old_values[net])[gates[-1][1]]
        value = resimulate({net: step})
        wrong = []
        for name, pin, input_net in registers:
            if name not in new.cells or pin not in new.cells[name][1]:
                continue
            if value(input_net) != new_values[new.cells[name][1][pin]]:
                wrong.append(f"{name}/{pin}")
        if not wrong:
            proven.append(net)
    if len(proven) != 1:
        fail(f"{len(proven)} nets of the base take the change on every register: {proven[:5]}")
    target = proven[0]

    # places of the cells on the target and on the literal nets
    def place(name):
        if name not in places:
            fail(f"{name} has no place in {arguments.def_file}")
        return places[name]

    # The band's clusters are those whose flop hangs on clk_acq: the change stays in that domain.
    def clock_root(net):
        for _ in range(64):
            if net not in old.driver:
                return net
            name, _ = old.driver[net]
            master, connections = old.cells[name]
            if "__mux2" in master:
                net = connections["A0"]
            elif "dlclkp" in master:
                net = connections["CLK"]
            elif re.search(r"__(clk)?(buf|inv)_", master):
                net = connections["A"]
            else:
                return None
        return None

    free = {}
    for index in range(arguments.clusters):
        flop = f"spare_{index}_flop"
        if flop not in old.cells or flop not in places:
            fail(f"spare cluster {index} has no placed flop")
        if clock_root(old.cells[flop][1]["CLK"]) != "clk_acq":
            continue
        for role in ("nand", "nor", "mux", "inv_a", "inv_b", "buf"):
            free.setdefault(role.split("_")[0], []).append(f"spare_{index}_{role}")

    # Wire cost: each new connection's length over the drive strength of its driver, which stands
    # for the slew and delay that it adds. Every defined net or register is read from the copy that
    # costs least, and the gates take the spare cells that give the least cost in all.
    def drive(cell):
        match = re.search(r"_(\d+)$", old.cells[cell][0] if cell in old.cells else masters[cell])
        return 1 if re.search(r"__s?df", old.cells[cell][0]) else int(match.group(1)) if match else 1

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    outputs = {output: index for index, (_, output, _) in enumerate(gates)}
    load_places = [place(name) for name, _ in old.loads[target]]

    def source_cost(net, cell):
        if net == "target":
            driver = old.driver[target][0]
            return distance(place(driver), place(cell)) / drive(driver), target
        return min((distance(place(old.driver[copy][0]), place(cell)) / drive(old.driver[copy][0]), copy)
                   for copy in literal_nets[net])

    def cost(assignment):
        total = 0.0
        for index, (kind, output, inputs) in enumerate(gates):
            cell = assignment[index]
            for pin, net in inputs.items():
                if net == "low":
                    continue
                if net in outputs:
                    total += distance(place(assignment[outputs[net]]), place(cell)) / drive(assignment[outputs[net]])
                else:
                    total += source_cost(net, cell)[0]
        last = assignment[-1]
        total += max(distance(place(last), load) for load in load_places) / drive(last)
        return total

    def kind_of(kind):
        return GATES[kind][0].split("_")[0]

    assignment = []
    for kind, output, _ in gates:
        options = [cell for cell in free.get(kind_of(kind), []) if cell not in assignment]
        if not options:
            fail(f"no free spare {kind} for {output}")
        assignment.append(min(options, key=lambda cell: distance(place(cell), place(old.driver[target][0]))))
    best = cost(assignment)
    improved = True
    while improved:
        improved = False
        for index, (kind, _, _) in enumerate(gates):
            for cell in free[kind_of(kind)]:
                if cell in assignment:
                    continue
                trial = assignment[:index] + [cell] + assignment[index + 1:]
                trial_cost = cost(trial)
                if trial_cost < best - 1e-9:
                    assignment, best = trial, trial_cost
                    improved = True

    def nearest(name, cell):
        return source_cost(name, cell)[1]

    lines = []
    report = [f"target net {target}, driven by {old.driver[target][0]} ({old.cells[old.driver[target][0]][0]})",
              f"target loads {', '.join(f'{name}/{pin}' for name, pin in old.loads[target])}",
              f"registers changed {len({name for name, _ in changed})}: {', '.join(sorted({name for name, _ in changed}))}"]
    outputs = {output: f"eco_{output}" for _, output, _ in gates}
    report.append(f"wire cost {best:.0f} um over drive strength")
    for (kind, output, inputs), cell in zip(gates, assignment):
        pins = []
        for pin, net in inputs.items():
            if net == "low":
                pins.append(f"{pin}=low")
                continue
            if net == "target":
                database_net = target
            elif net in outputs:
                database_net = outputs[net]
            else:
                database_net = nearest(net, cell)
            lines.append(f"take_input {cell} {pin} {{{database_net}}}")
            pins.append(f"{pin}={database_net}")
        lines.append(f"name_output {cell} {GATES[kind][2]} {outputs[output]}")
        x, y = place(cell)
        report.append(f"{cell} {masters[cell].replace('sky130_fd_sc_hd__', '')} {output} at {x:.2f} {y:.2f} um: {' '.join(pins)}")
    lines.append(f"move_loads {{{target}}} {outputs[gates[-1][1]]} {assignment[-1]}")
    Path(arguments.output).write_text("# written by flow/spare_cones.py\n" + "\n".join(lines) + "\n")
    report.append(f"every register of the base matches the new netlist on {WIDTH} random states")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
