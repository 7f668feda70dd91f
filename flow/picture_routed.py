import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--def", dest="def_file", help="routed DEF, for the nets to mark")
parser.add_argument("--mark-nets", help="report whose 'rerouted NET' lines name the nets to mark in black")
parser.add_argument("--zoom-output", help="second picture, of the marked nets and 50 um around them")
parser.add_argument("--zoom-width", type=int, default=640)
arguments = parser.parse_args()
if bool(arguments.def_file) != bool(arguments.mark_nets):
    parser.error("--def and --mark-nets go together")

# metal layers and colours, lowest first, with met1 left out, since at this scale its short wires
# over the rows hide the layers above
METALS = [
    ("met2", 69, 0xd06060),
    ("met3", 70, 0x50a060),
    ("met4", 71, 0x5070d0),
    ("met5", 72, 0xb090c0),
]

view = lay.LayoutView()
view.load_layout(arguments.gds, False)
view.clear_layers()
for name, number, colour in METALS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/20@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
# marked nets: every routed segment, drawn 4 um wide on a layer of its own above the metals
marked = None
if arguments.mark_nets:
    names = {line.split()[1] for line in open(arguments.mark_nets) if line.startswith("rerouted ")}
    if not names:
        raise SystemExit(f"{arguments.mark_nets}: no rerouted nets listed")
    text = open(arguments.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    layout = view.cellview(0).layout()
    layer = layout.layer(255, 0)
    shapes = layout.top_cell().shapes(layer)
    found = set()
    marked = db.Box()
    for statement in nets.split(";"):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-" or fields[1] not in names:
            continue
        found.add(fields[1])
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                px = points[-1][0] if x == "*" else int(x)
                py = points[-1][1] if y == "*" else int(y)
                points.append((px, py))
            scale = layout.dbu * dbu
            for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
                box = db.Box(round(min(x1, x2) / scale), round(min(y1, y2) / scale), round(max(x1, x2) / scale),
                             round(max(y1, y2) / scale))
                shapes.insert(box.enlarged(round(2 / layout.dbu)))
                marked += box
    if found != names:
        raise SystemExit(f"nets not found in {arguments.def_file}: {sorted(names - found)[:5]}")
    properties = lay.LayerPropertiesNode()
    properties.source = "255/0@1"
    properties.name = "rerouted"
    properties.fill_color = 0x000000
    properties.frame_color = 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().bbox()
height = round(arguments.width * box.height() / box.width())
view.save_image(arguments.output, arguments.width, height)
print(f"{arguments.output}: {arguments.width} x {height}")

if arguments.zoom_output:
    if marked is None:
        raise SystemExit("--zoom-output needs marked nets")
    area = marked.enlarged(round(50 / layout.dbu))
    view.zoom_box(db.DBox(area.left * layout.dbu, area.bottom * layout.dbu, area.right * layout.dbu, area.top * layout.dbu))
    height = round(arguments.zoom_width * area.height() / area.width())
    view.save_image(arguments.zoom_output, arguments.zoom_width, height)
    print(f"{arguments.zoom_output}: {arguments.zoom_width} x {height}")
