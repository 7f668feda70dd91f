#!/usr/bin/env python3
"""li1 of a metal-only change against its start: wires unchanged, new contacts on cell pins."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path


class Failure(Exception):
    pass


def read_lef(paths):
    vias = {}
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"{path}: no such file")
        via = macro = pin = layer = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "VIA" and len(fields) >= 2:
                via, layer = fields[1], None
            elif fields[0] == "MACRO":
                macro, pin, layer = fields[1], None, None
                macros[macro] = {"size": None, "pins": {}}
            elif fields[0] == "SIZE" and macro:
                macros[macro]["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
                macros[macro]["pins"][pin] = []
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT" and layer == "li1":
                box = tuple(float(value) for value in fields[1:5])
                if macro and pin:
                    macros[macro]["pins"][pin].append(box)
                elif via:
                    vias[via] = box
            elif fields[0] == "END" and len(fields) >= 2:
                if fields[1] == via:
                    via = None
                elif fields[1] == pin:
                    pin = None
                elif fields[1] == macro:
                    macro = None
    if not vias or not macros:
        raise Failure("no li1 contact or no cell read from the LEF files")
    return vias, macros


def read_def(path):
    if not Path(path).is_file():
        raise Failure(f"{path}: no such file")
    text = Path(path).read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not match:
        raise Failure(f"{path}: no units")
    dbu = int(match.group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section or not nets_section:
        raise Failure(f"{path}: no COMPONENTS or NETS section")
    for statement in section.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    nets = {}
    for statement in nets_section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        wires = []
        contacts = []
        routing = re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]
        for segment in routing:
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    if len(values) < 2:
                        raise Failure(f"{path}: net {name}: point not understood in {segment.strip()}")
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = end + 1
                elif token == "RECT":
                    end = tokens.index(")", index)
                    if layer == "li1":
                        wires.append(("rect", points[-1], tuple(tokens[index + 2:end])))
                    index = end + 1
                elif token in ("TAPER", "VIRTUAL"):
                    index += 1
                elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                    index += 2
                elif token.startswith("+"):
                    break
                else:
                    if not points:
                        raise Failure(f"{path}: net {name}: via {token} before any point")
                    contacts.append((token, points[-1]))
                    index += 1
            if layer == "li1" and len(points) > 1:
                wires.append(("wire", tuple(points)))
        nets[name] = {"pins": pins, "wires": wires, "contacts": contacts}
    if not nets:
        raise Failure(f"{path}: no nets read")
    return dbu, components, nets


def pin_shapes(macros, component, pin, dbu):
    master, x, y, orientation = component
    if master not in macros or pin not in macros[master]["pins"] or macros[master]["size"] is None:
        return []
    width, height = macros[master]["size"]
    shapes = []
    for x1, y1, x2, y2 in macros[master]["pins"][pin]:
        corners = []
        for px, py in ((x1, y1), (x2, y2)):
            if orientation == "N":
                corners.append((px, py))
            elif orientation == "S":
                corners.append((width - px, height - py))
            elif orientation == "FN":
                corners.append((width - px, py))
            elif orientation == "FS":
                corners.append((px, height - py))
            else:
                raise Failure(f"orientation {orientation} of a {master} not handled")
        (ax, ay), (bx, by) = corners
        shapes.append((x + round(min(ax, bx) * dbu), y + round(min(ay, by) * dbu),
                       x + round(max(ax, bx) * dbu), y + round(max(ay, by) * dbu)))
    return shapes


def covered(box, shapes):
    x1, y1, x2, y2 = box
    edges = sorted({x1, x2} | {value for shape in shapes for value in (shape[0], shape[2]) if x1 < value < x2})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((shape[1], shape[3]) for shape in shapes if shape[0] <= left and shape[2] >= right)
        reach = y1
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < y2:
            return False
    return True


def check(start_path, final_path, lef_paths):
    vias, macros = read_lef(lef_paths)
    _, _, start = read_def(start_path)
    dbu, components, final = read_def(final_path)
    faults = []
    new_contacts = 0
    for name, net in sorted(final.items()):
        before = start.get(name, {"wires": [], "contacts": []})
        if Counter(net["wires"]) != Counter(before["wires"]):
            faults.append(f"FAIL li1 wire of net {name} differs from the start")
        old = Counter(contact for contact in before["contacts"] if contact[0] in vias)
        for via, point in net["contacts"]:
            if via not in vias:
                continue
            if old[(via, point)]:
                old[(via, point)] -= 1
                continue
            new_contacts += 1
            x1, y1, x2, y2 = vias[via]
            box = (point[0] + round(x1 * dbu), point[1] + round(y1 * dbu), point[0] + round(x2 * dbu), point[1] + round(y2 * dbu))
            shapes = []
            for instance, pin in net["pins"]:
                if instance != "PIN" and instance in components:
                    shapes += pin_shapes(macros, components[instance], pin, dbu)
            if not covered(box, shapes):
                faults.append(f"FAIL contact {via} of net {name} at ({point[0] / dbu:.3f}, {point[1] / dbu:.3f}) lies on no li1 pin of the net")
    for name in sorted(set(start) - set(final)):
        if start[name]["wires"]:
            faults.append(f"FAIL li1 wire of net {name} is gone")
    return faults, new_contacts, len(final)


def write_bad(final_path, folder):
    text = Path(final_path).read_text()
    match = re.search(r"^    - eco_step .*?;$", text, re.S | re.M)
    if not match:
        raise Failure(f"{final_path}: no net eco_step to spoil")
    statement = match.group(0)
    point = re.search(r"li1 \( (\d+) (\d+) \) (L1M1_PR\w*)", statement)
    if not point:
        raise Failure(f"{final_path}: net eco_step has no li1 contact")
    moved = statement.replace(point.group(0), f"li1 ( {int(point.group(1)) + 2000} {point.group(2)} ) {point.group(3)}", 1)
    Path(folder, "contact_off_pin.def").write_text(text.replace(statement, moved))
    wire = statement[:-1] + f"\n      NEW li1 ( {point.group(1)} {point.group(2)} ) ( {int(point.group(1)) + 1000} * ) ;"
    Path(folder, "li1_wire.def").write_text(text.replace(statement, wire))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the release that the change starts from")
    parser.add_argument("--final", required=True, help="DEF of the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--write-bad", help="folder for the bad copies of the final DEF")
    arguments = parser.parse_args()
    try:
        if arguments.write_bad:
            write_bad(arguments.final, arguments.write_bad)
            print(f"bad copies written to {arguments.write_bad}")
            return 0
        faults, new_contacts, count = check(arguments.start, arguments.final, arguments.lef)
    except Failure as error:
        print(f"LI1 FAIL: {error}")
        return 1
    for fault in faults:
        print(fault)
    if faults:
        print(f"LI1 FAIL: {len(faults)} faults")
        return 1
    print(f"LI1 PASS: {count} nets, li1 wires as at the start, {new_contacts} new contacts each on a li1 pin of its net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
