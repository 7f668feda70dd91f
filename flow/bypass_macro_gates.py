#!/usr/bin/env python3
"""Copy of a netlist whose macro clock pins take the clock ahead of their gates."""
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[^\s])
""", re.X | re.S)

KEYWORDS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "assign", "endmodule"}


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, match.start(), match.end()))
    return tokens


def references(tokens):
    # each net named in an expression, with its bit or range if it has one
    found = []
    position = 0
    while position < len(tokens):
        kind, value = tokens[position][:2]
        position += 1
        if kind not in ("name", "escaped"):
            continue
        select = None
        if position < len(tokens) and tokens[position][1] == "[":
            close = position
            while close < len(tokens) and tokens[close][1] != "]":
                close += 1
            bounds = [int(token[1]) for token in tokens[position + 1:close] if token[0] == "number" and token[1].isdigit()]
            select = (min(bounds), max(bounds)) if bounds else None
            position = close + 1
        found.append((value, select))
    return found


def covers(reference, net):
    name, select = reference
    net_name, net_select = net
    if name != net_name:
        return False
    if select is None or net_select is None:
        return True
    return select[0] <= net_select[0] and net_select[1] <= select[1]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = set()
        self.instances = []
        self.assigned = []
        self.loads = {}


def parse_instance(statement):
    cell = statement[0][1]
    position = 1
    if statement[position][1] == "#":
        depth = 0
        while True:
            position += 1
            if statement[position][1] == "(":
                depth += 1
            elif statement[position][1] == ")":
                depth -= 1
                if depth == 0:
                    break
        position += 1
    name = statement[position][1]
    if statement[position + 1][1] != "(" or statement[-1][1] != ")":
        raise NetlistError(f"instance {name} of {cell} not understood")
    pins = {}
    body = statement[position + 2:-1]
    index = 0
    while index < len(body):
        if body[index][1] == ",":
            index += 1
            continue
        if body[index][1] != "." or body[index + 2][1] != "(":
            raise NetlistError(f"instance {name}: only named connections are read")
        pin = body[index + 1][1]
        depth = 0
        close = index + 2
        while True:
            if body[close][1] == "(":
                depth += 1
            elif body[close][1] == ")":
                depth -= 1
                if depth == 0:
                    break
            close += 1
        expression = body[index + 3:close]
        pins[pin] = expression
        index = close + 1
    return {"cell": cell, "name": name, "pins": pins}


def parse(text):
    tokens = tokenize(text)
    modules = []
    position = 0
    while position < len(tokens):
        if tokens[position][1] != "module":
            raise NetlistError(f"expected module at offset {tokens[position][2]}")
        module = Module(tokens[position + 1][1])
        header_end = position
        while tokens[header_end][1] != ";":
            header_end += 1
        module.ports.update(value for kind, value, *_ in tokens[position + 2:header_end] if kind in ("name", "escaped"))
        statement = []
        depth = 0
        position = header_end + 1
        while True:
            if position >= len(tokens):
                raise NetlistError(f"module {module.name} has no endmodule")
            token = tokens[position]
            position += 1
            if token[1] == "endmodule" and depth == 0 and not statement:
                break
            if token[1] in "({[":
                depth += 1
            elif token[1] in ")}]":
                depth -= 1
            if token[1] != ";" or depth != 0:
                statement.append(token)
                continue
            head = statement[0][1]
            if head == "assign":
                module.assigned.extend(references(statement[1:]))
            elif head in ("input", "output", "inout"):
                module.ports.update(name for name, _ in references(statement[1:]))
            elif head not in KEYWORDS:
                instance = parse_instance(statement)
                module.instances.append(instance)
                for pin, expression in instance["pins"].items():
                    for reference in references(expression):
                        module.loads.setdefault(reference[0], []).append((instance, pin, reference))
            statement = []
        modules.append(module)
    return modules


def single_net(expression, where):
    found = references(expression)
    if len(found) != 1 or len(expression) not in (1, 4):
        raise NetlistError(f"{where} is not a single net")
    name, select = found[0]
    if select is not None and select[0] != select[1]:
        raise NetlistError(f"{where} is not a single net")
    return found[0]


def bypass(text, macro, clock_pins, gate_pattern, expected):
    try:
        modules = parse(text)
    except IndexError:
        raise NetlistError("a statement ends early") from None
    edits = []
    for module in modules:
        macros = [instance for instance in module.instances if instance["cell"] == macro]
        for instance in macros:
            for pin in clock_pins:
                where = f"{instance['name']}/{pin}"
                if pin not in instance["pins"]:
                    raise NetlistError(f"{where} is not connected")
                expression = instance["pins"][pin]
                net = single_net(expression, where)
                if net[0] in module.ports:
                    raise NetlistError(f"{where} is on a port of {module.name}")
                if any(covers(reference, net) for reference in module.assigned):
                    raise NetlistError(f"{where} is on a net of an assign statement")

                # every other connection to the net must be the output of one gate
                others = [(other, other_pin) for other, other_pin, reference in module.loads.get(net[0], [])
                          if covers(reference, net) and not (other is instance and other_pin == pin)]
                gates = [(other, other_pin) for other, other_pin in others
                         if re.fullmatch(gate_pattern, other["cell"]) and other_pin == "GCLK"]
                if not gates:
                    raise NetlistError(f"{where} is driven by no clock gate")
                if len(gates) > 1:
                    raise NetlistError(f"{where} is driven by {len(gates)} clock gates")
                gate = gates[0][0]
                if len(others) > 1:
                    listed = ", ".join(f"{other['name']}/{other_pin}" for other, other_pin in others
                                       if (other, other_pin) != gates[0])
                    raise NetlistError(f"net on {where} also reaches {listed}")
                if "CLK" not in gate["pins"]:
                    raise NetlistError(f"gate {gate['name']} has no CLK connection")
                single_net(gate["pins"]["CLK"], f"{gate['name']}/CLK")
                source = gate["pins"]["CLK"]
                replacement = text[source[0][2]:source[-1][3]]
                # an escaped name ends at white space, so one must follow it
                if source[-1][0] == "escaped":
                    replacement += " "
                edits.append((expression[0][2], expression[-1][3], replacement, where, gate["name"]))

    if len(edits) != expected:
        raise NetlistError(f"found {len(edits)} gated macro clock pins, expected {expected}")
    gate_names = [edit[4] for edit in edits]
    if len(set(gate_names)) != len(gate_names):
        raise NetlistError("a gate drives more than one macro clock pin")

    edits.sort()
    pieces = []
    last = 0
    for start, end, replacement, _, _ in edits:
        pieces.append(text[last:start])
        pieces.append(replacement)
        last = end
    pieces.append(text[last:])
    return "".join(pieces), edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--macro", required=True, help="cell name of the macro")
    parser.add_argument("--pin", action="append", required=True, help="a clock pin of the macro; may be repeated")
    parser.add_argument("--gate", default=r"sky130_fd_sc_hd__s?dlclkp_\d+", help="cell names of the clock gates, a regular expression")
    parser.add_argument("--expect", type=int, required=True, help="number of gated macro clock pins")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as source:
            text = source.read()
        text, edits = bypass(text, arguments.macro, arguments.pin, arguments.gate, arguments.expect)
    except (OSError, NetlistError) as error:
        print(f"BYPASS FAIL: {arguments.netlist}: {error}")
        return 1
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"bypass: {len(edits)} macro clock pins moved ahead of their gates in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
