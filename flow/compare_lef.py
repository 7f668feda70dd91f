#!/usr/bin/env python3
"""Compare the abstract of one layout with another's: macro, size, every pin with its shapes, supply
pins included, and the obstructions. Antenna figures are left out, because they describe the wiring
inside the block, which each layout has of its own. Exits 1 on any difference."""
import argparse
import re
import sys

ANTENNA = re.compile(r"^ANTENNA")


def statements(path):
    """The LEF's statements, without comments, antenna figures and blank lines, with line numbers."""
    found = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0].strip()
            if text and not ANTENNA.match(text):
                found.append((number, " ".join(text.split())))
    return found


def parse(path):
    """{'header': [...], 'macro': name, 'properties': [...], 'pins': {name: [...]}, 'obs': [...]}"""
    lines = statements(path)
    abstract = {"header": [], "macro": None, "properties": [], "pins": {}, "obs": [], "faults": []}
    section = "header"
    pin = None
    for number, text in lines:
        words = text.split()
        if section == "header":
            if words[0] == "MACRO" and len(words) == 2:
                abstract["macro"] = words[1]
                section = "macro"
            else:
                abstract["header"].append(text)
        elif section == "macro":
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in abstract["pins"]:
                    abstract["faults"].append(f"{path}:{number}: pin {pin} given twice")
                abstract["pins"][pin] = []
                section = "pin"
            elif words == ["OBS"]:
                section = "obs"
            elif words[0] == "END" and words[1:] == [abstract["macro"]]:
                section = "tail"
            else:
                abstract["properties"].append(text)
        elif section == "pin":
            if words == ["END", pin]:
                section = "macro"
            else:
                abstract["pins"][pin].append(text)
        elif section == "obs":
            if words == ["END"]:
                section = "macro"
            else:
                abstract["obs"].append(text)
        elif section == "tail":
            if words != ["END", "LIBRARY"]:
                abstract["faults"].append(f"{path}:{number}: statement after the macro: {text}")
    if abstract["macro"] is None:
        abstract["faults"].append(f"{path}: no MACRO")
    elif section != "tail":
        abstract["faults"].append(f"{path}: macro {abstract['macro']} has no END (file cut short?)")
    if not abstract["pins"]:
        abstract["faults"].append(f"{path}: no PIN")
    return abstract


def first_difference(reference, candidate):
    for index, (old, new) in enumerate(zip(reference, candidate)):
        if old != new:
            return f"'{old}' became '{new}'"
    if len(reference) > len(candidate):
        return f"'{reference[len(candidate)]}' and {len(reference) - len(candidate) - 1} more missing"
    return f"'{candidate[len(reference)]}' and {len(candidate) - len(reference) - 1} more added"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="LEF that the chip's floorplan was made with")
    parser.add_argument("--candidate", required=True)
    arguments = parser.parse_args()

    reference = parse(arguments.reference)
    candidate = parse(arguments.candidate)
    faults = reference["faults"] + candidate["faults"]
    if not faults:
        for part in ("header", "properties", "obs"):
            if reference[part] != candidate[part]:
                faults.append(f"{part}: {first_difference(reference[part], candidate[part])}")
        if reference["macro"] != candidate["macro"]:
            faults.append(f"macro {reference['macro']} is {candidate['macro']}")
        for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
            if name not in candidate["pins"]:
                faults.append(f"pin {name}: missing")
            elif name not in reference["pins"]:
                faults.append(f"pin {name}: added")
            elif reference["pins"][name] != candidate["pins"][name]:
                faults.append(f"pin {name}: {first_difference(reference['pins'][name], candidate['pins'][name])}")
    for fault in faults:
        print(f"FAIL {fault}")
    supplies = [name for name, body in reference["pins"].items() if any(line in ("USE POWER ;", "USE GROUND ;") for line in body)]
    shapes = sum(sum(1 for line in body if line.startswith("RECT")) for body in reference["pins"].values())
    if faults:
        print(f"LEF FAIL: {len(faults)} difference{'' if len(faults) == 1 else 's'}")
        sys.exit(1)
    print(f"LEF PASS: {len(reference['pins'])} pins ({len(supplies)} supply) with {shapes} shapes, size and obstructions "
          f"as in {arguments.reference}; antenna figures not compared")


if __name__ == "__main__":
    main()
