#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
# core of the frozen netlist at 46%: 3,046.12 by 1,904.00 um
FROZEN_OUTLINE = (6622, 700)
HALO = 15.0
CHANNEL = 60.0
CHAINS = 8
CHAIN_SPREAD = 0.05
SIGNAL_LAYERS = "met1-met4"
SIGNAL_LAYER_SET = {"met1", "met2", "met3", "met4"}
BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"

# port table: edge of each interface
EDGES = [
    (r"smp_.*|pt_in\[.*|clk_acq|rst_acq_n", "west"),
    (r"cor_.*|pt_out\[.*", "east"),
    (r"rd_.*|ring_.*|clk_rd|clk_ring|rst_rd_n|rst_ring_n|scan_.*", "north"),
]
TEST_PORTS = r"scan_.*"


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.block = set()
        self.outputs = {}
        for path in paths:
            text = Path(path).read_text()
            for name, body in re.findall(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                self.size[name] = (float(size.group(1)), float(size.group(2)))
                if re.search(r"CLASS BLOCK", body):
                    self.block.add(name)
                self.outputs[name] = {
                    pin for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END\s+\1", body, re.S)
                    if re.search(r"DIRECTION OUTPUT", pin_body)
                }


# what is missing or can't be read goes to problems, on which the checks fail
class Def:
    PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE",
                    "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER", "MASK"}

    def __init__(self, path):
        self.path = path
        self.problems = []
        text = Path(path).read_text()
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        self.require(units, "no UNITS DISTANCE MICRONS line")
        self.dbu = float(units.group(1)) if units else 1000.0
        die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        self.require(die, "no DIEAREA line")
        self.die = [float(v) / self.dbu for v in die.groups()] if die else [0.0, 0.0, 0.0, 0.0]

        self.components = {}
        for statement in self.statements(text, "COMPONENTS"):
            head = re.fullmatch(r"- (\S+) (\S+)((?: \+ [A-Z]+[^+]*)*)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b", statement)
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\b", statement)
            if not self.require(head and bool(place) == bool(placed), f"component line not understood: {statement}"):
                continue
            where = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu, place.group(4)) if place else None
            self.components[unescape(head.group(1))] = (head.group(2), where)

        self.pins = {}
        for statement in self.statements(text, "PINS"):
            head = re.fullmatch(r"- (\S+) \+ NET (\S+)((?: \+ [A-Z]+[^+]*)*)", statement)
            keywords = set(re.findall(r"\+ ([A-Z]+)", statement))
            layer = re.search(r"\+ LAYER (\S+) (?:\+ MASK \d+ )?\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b", statement)
            understood = head and keywords <= self.PIN_KEYWORDS and \
                bool(layer) == ("LAYER" in keywords) and bool(place) == bool(keywords & {"PLACED", "FIXED", "COVER"})
            if not self.require(understood, f"pin line not understood: {statement}"):
                continue
            if "SPECIAL" in keywords or re.search(r"\+ USE (POWER|GROUND)", statement):
                continue
            self.pins[unescape(head.group(1))] = (layer.group(1) if layer else None,
                                                  (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu)
                                                  if place else None)

        self.nets = {}
        for statement in self.statements(text, "NETS"):
            head = re.match(r"- (\S+)", statement)
            if not self.require(head, f"net line not understood: {statement}"):
                continue
            self.nets[unescape(head.group(1))] = [(unescape(inst), pin)
                                                  for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]

        self.rows = []
        for line in re.findall(r"^\s*ROW .*$", text, re.M):
            row = re.fullmatch(r"\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", line)
            if self.require(row, f"row line not understood: {line.strip()}"):
                x, y, count, step = row.groups()
                self.rows.append((float(x) / self.dbu, float(y) / self.dbu, int(count), float(step) / self.dbu))
        self.require(self.rows, "no ROW lines")

    def require(self, condition, problem):
        if not condition:
            self.problems.append(f"{self.path}: {problem}")
        return condition

    # statements of a section, one a line, as many as the section declares
    def statements(self, text, name):
        match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}\b", text, re.S | re.M)
        if not self.require(match, f"no {name} section"):
            return []
        statements = [" ".join(part.split()) for part in match.group(2).split(";")]
        statements = [statement for statement in statements if statement]
        self.require(len(statements) == int(match.group(1)),
                     f"{name} declares {match.group(1)} entries and holds {len(statements)}")
        return statements


def unescape(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def core_box(design, lef):
    xs = [x for x, _, _, _ in design.rows] + [x + count * step for x, _, count, step in design.rows]
    ys = [y for _, y, _, _ in design.rows]
    row_height = min((h for name, (w, h) in lef.size.items() if name.endswith("__tapvpwrvgnd_1")), default=2.72)
    return min(xs), min(ys), max(xs), max(ys) + row_height


def check_utilization(check, floorplan, lef):
    if not floorplan.rows:
        return None
    lx, ly, ux, uy = core_box(floorplan, lef)
    area = sum(lef.size[master][0] * lef.size[master][1] for master, _ in floorplan.components.values())
    utilization = 100 * area / ((ux - lx) * (uy - ly))
    aspect = (ux - lx) / (uy - ly)
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan is {utilization:.2f}%, not {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    check.expect(abs(aspect - ASPECT) <= 0.02 * ASPECT, f"core aspect is {aspect:.3f}, not {ASPECT}")
    return utilization


def bank_boxes(design, lef):
    boxes = {}
    for name, (master, place) in design.components.items():
        if master in lef.block and place:
            width, height = lef.size[master]
            boxes[name] = (place[0], place[1], place[0] + width, place[1] + height, place[2])
    return boxes


def check_banks(check, design, lef, legal):
    boxes = bank_boxes(design, lef)
    check.expect(len(boxes) == 8 and all(design.components[n][0] == BANK for n in boxes),
                 f"expected 8 placed {BANK} banks, found {len(boxes)}")
    middle = (design.die[1] + design.die[3]) / 2
    rows = {"north": [], "south": []}
    for name, (lx, ly, ux, uy, orient) in boxes.items():
        row = "north" if (ly + uy) / 2 > middle else "south"
        rows[row].append((lx, ux))
        wanted = "N" if row == "north" else "FS"
        check.expect(orient == wanted, f"{name} in the {row} row is {orient}, not {wanted}")
    for row, spans in rows.items():
        check.expect(len(spans) == 4, f"{row} row holds {len(spans)} banks, not 4")
        spans.sort()
        for (_, right), (left, _) in zip(spans, spans[1:]):
            check.expect(abs(left - right - CHANNEL) <= 2.0, f"{row} channel is {left - right:.1f} um, not about {CHANNEL}")

    row_height = 2.72
    for x, y, count, step in design.rows:
        for bank, (lx, ly, ux, uy, _) in boxes.items():
            if x < ux + HALO - 0.01 and x + count * step > lx - HALO + 0.01 and \
               y < uy + HALO - 0.01 and y + row_height > ly - HALO + 0.01:
                check.expect(False, f"a row at ({x:.2f}, {y:.2f}) enters the {HALO} um keep-out of {bank}")
                break
    if not legal:
        return
    for name, (master, place) in design.components.items():
        if master in lef.block or not place:
            continue
        width, height = lef.size[master]
        for bank, (lx, ly, ux, uy, _) in boxes.items():
            if place[0] < ux + HALO - 0.01 and place[0] + width > lx - HALO + 0.01 and \
               place[1] < uy + HALO - 0.01 and place[1] + height > ly - HALO + 0.01:
                check.expect(False, f"{name} lies within the {HALO} um keep-out of {bank}")
                break


def edge_of(design, point):
    lx, ly, ux, uy = design.die
    gaps = {"west": point[0] - lx, "east": ux - point[0], "south": point[1] - ly, "north": uy - point[1]}
    return min(gaps, key=gaps.get)


def check_pins(check, design):
    lx, ly, ux, uy = design.die
    for name, (layer, point) in sorted(design.pins.items()):
        if not check.expect(point is not None, f"port {name} is not placed"):
            continue
        wanted = next((edge for pattern, edge in EDGES if re.fullmatch(pattern, name)), None)
        check.expect(wanted is not None, f"port {name} is not in the port table")
        check.expect(wanted is None or edge_of(design, point) == wanted,
                     f"port {name} is on the {edge_of(design, point)} edge, not the {wanted}")
        check.expect(layer in SIGNAL_LAYER_SET, f"port {name} is on {layer}, outside {SIGNAL_LAYERS}")
        if re.fullmatch(TEST_PORTS, name):
            check.expect(point[0] < lx + (ux - lx) / 4, f"test port {name} is not at the west end of the north edge")
    if "clk_acq" in design.pins and design.pins["clk_acq"][1]:
        y = design.pins["clk_acq"][1][1]
        check.expect(abs(y - (ly + uy) / 2) <= 0.01 * (uy - ly), f"clk_acq is {y:.1f} um up the west edge, not at the middle")

    buses = {}
    for name, (_, point) in design.pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match and point:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), point))
    for bus, bits in buses.items():
        bits.sort()
        along = [p[1] if edge_of(design, p) in ("west", "east") else p[0] for _, p in bits]
        check.expect(along == sorted(along) or along == sorted(along, reverse=True), f"bus {bus} is not in bit order")


def check_ports(check, floorplan, placed):
    missing = sorted(set(floorplan.pins) - set(placed.pins))
    check.expect(not missing, f"{len(missing)} ports of the floorplan are missing from the placed design: "
                              f"{', '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}")
    extra = sorted(set(placed.pins) - set(floorplan.pins))
    check.expect(not extra, f"{len(extra)} ports of the placed design are not in the floorplan: "
                            f"{', '.join(extra[:8])}{' ...' if len(extra) > 8 else ''}")


def check_chains(check, design, lef):
    pin_net = {}
    drivers = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN" or pin in lef.outputs.get(design.components.get(inst, ("",))[0], ()):
                if inst != "PIN" or pin.startswith("scan_in"):
                    drivers[net] = (inst, pin)
    flops = {n for n, (master, _) in design.components.items() if re.match(r"sky130_fd_sc_hd__sdf", master)}

    # register or port behind a net, through buffers, inverter pairs and lockup latches
    def source(net):
        inverted = False
        for _ in range(32):
            inst, pin = drivers.get(net, (None, None))
            if inst is None or inst == "PIN" or inst in flops:
                return (inst, pin) if not inverted else ("inverted", inst)
            master = design.components[inst][0]
            if re.search(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|clkinvlp|bufinv)_\d+$", master):
                inverted ^= bool(re.search(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$", master))
                net = pin_net.get((inst, "A"))
            elif re.search(r"__dlxtn_", master):
                net = pin_net.get((inst, "D"))
            else:
                return inst, pin
        return None, None

    successor = {}
    heads = {}
    for flop in flops:
        inst, pin = source(pin_net.get((flop, "SCD")))
        if inst == "PIN":
            heads[pin] = flop
        elif inst in flops:
            check.expect(inst not in successor, f"{inst} feeds two scan inputs")
            successor[inst] = flop
        else:
            check.expect(False, f"{flop} scan input is driven by {inst}")
    lengths = []
    seen = set()
    for chain in range(CHAINS):
        flop = heads.get(f"scan_in[{chain}]")
        if not check.expect(flop is not None, f"scan_in[{chain}] starts no chain"):
            continue
        length = 0
        while flop is not None and flop not in seen:
            seen.add(flop)
            length += 1
            last = flop
            flop = successor.get(flop)
        lengths.append(length)
        out_net = pin_net.get(("PIN", f"scan_out[{chain}]"))
        check.expect(out_net is not None and source(out_net)[0] == last, f"scan_out[{chain}] is not driven by its chain's last flop")
    check.expect(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops are on no chain")
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.expect(spread <= CHAIN_SPREAD, f"chain lengths {lengths} differ by {100 * spread:.1f}%, more than 5%")
    return lengths


def check_settings(check, flow):
    scripts = {path.name: path.read_text() for path in Path(flow).glob("*.tcl")}
    layers = [m for text in scripts.values() for m in re.findall(r"set_routing_layers\s+-signal\s+(\S+)", text)]
    check.expect(layers and all(layer == SIGNAL_LAYERS for layer in layers), f"signal layers in the flow are {layers}, not {SIGNAL_LAYERS}")
    setting = lambda script, pattern: re.search(pattern, scripts.get(script, ""))
    sites = setting("floorplan.tcl", r"set sites (\d+)")
    rows = setting("floorplan.tcl", r"set rows (\d+)")
    check.expect(sites and rows and (int(sites.group(1)), int(rows.group(1))) == FROZEN_OUTLINE,
                 f"floorplan.tcl does not fix the frozen outline of {FROZEN_OUTLINE[0]} sites by {FROZEN_OUTLINE[1]} rows")
    halo = setting("taps.tcl", r"-halo_width_x ([\d.]+) -halo_width_y ([\d.]+)")
    check.expect(halo and float(halo.group(1)) == HALO and float(halo.group(2)) == HALO, "taps.tcl does not keep 15 um halos")
    chains = setting("scan_stitch.tcl", r"set chain_count (\d+)")
    check.expect(chains and int(chains.group(1)) == CHAINS, "scan_stitch.tcl does not make 8 chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="placed and stitched DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", default="flow", help="folder of the flow's scripts")
    parser.add_argument("--legal", action="store_true", help="the cells are legal, so each must keep out of the halos too")
    args = parser.parse_args()

    lef = Lef(args.lef)
    check = Checker()
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    for problem in floorplan.problems + (placed.problems if args.placed != args.floorplan else []):
        check.expect(False, problem)
    for design in {args.floorplan: floorplan, args.placed: placed}.values():
        unknown = sorted(name for name, (master, _) in design.components.items() if master not in lef.size)
        check.expect(not unknown, f"{design.path}: {len(unknown)} components of a master that no LEF holds, "
                                  f"such as {', '.join(unknown[:4])}")
        for name in unknown:
            del design.components[name]
    utilization = check_utilization(check, floorplan, lef)
    check_banks(check, placed, lef, args.legal)
    check_ports(check, floorplan, placed)
    check_pins(check, placed)
    lengths = check_chains(check, placed, lef)
    check_settings(check, args.flow)

    print(f"utilization {'none' if utilization is None else f'{utilization:.2f}%'}, chains {lengths}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{'FLOORPLAN FAIL' if check.failures else 'FLOORPLAN PASS'}: {len(check.failures)} faults")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
