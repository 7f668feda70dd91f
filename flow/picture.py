import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--spares", action="store_true", help="mark each spare cluster with a black square")
parser.add_argument("--macro-gates", action="store_true", help="mark each macro clock gate with a red square")
args = parser.parse_args()

# colours by unit, first match wins
UNITS = [
    ("u_correct", (230, 120, 30)),
    ("u_align", (200, 170, 0)),
    ("u_tree", (200, 170, 0)),
    ("u_pyramid", (150, 190, 40)),
    ("u_router", (40, 150, 70)),
    ("u_table", (140, 70, 170)),
    ("u_publish", (200, 60, 60)),
    ("u_receive", (200, 60, 60)),
    ("u_readout", (200, 60, 60)),
    ("u_ring", (30, 160, 190)),
    ("u_config", (30, 160, 190)),
]
OTHER = (110, 110, 110)
MACRO = (60, 60, 70)

sizes = {}
for path in args.lef:
    text = open(path).read()
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
scale = args.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [[(255, 255, 255)] * args.width for _ in range(height)]
weights = [[0.0] * args.width for _ in range(height)]
colours = [[[0.0, 0.0, 0.0] for _ in range(args.width)] for _ in range(height)]

section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)
macros = []
spares = []
gates = []
for name, master, x, y, orient in pattern.findall(section):
    width, tall = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, tall = tall, width
    left = int(x) / units - die[0]
    bottom = int(y) / units - die[1]
    if width > 100 and tall > 100:
        macros.append((left, bottom, width, tall))
        continue
    if "TAP" in master.upper() or "FILL" in master.upper() or "DECAP" in master.upper():
        continue
    if args.spares and re.match(r"spare_\d+_flop$", name):
        spares.append((int(x) / units - die[0], int(y) / units - die[1]))
    if args.macro_gates and re.match(r"g_bank\\?\[\d+\\?\]\.u_bank\.u_(write|read)_gate\.u_gate$", name):
        gates.append((int(x) / units - die[0], int(y) / units - die[1]))
    colour = next((value for key, value in UNITS if name.replace("\\", "").startswith(key)), OTHER)
    column = min(args.width - 1, int((left + width / 2) * scale))
    row = min(height - 1, int((bottom + tall / 2) * scale))
    area = width * tall
    weights[row][column] += area
    for channel in range(3):
        colours[row][column][channel] += colour[channel] * area

# density shade: a pixel full of cells takes the unit colour, an empty one stays white
full = (1 / scale) ** 2 * 0.25
for row in range(height):
    for column in range(args.width):
        weight = weights[row][column]
        if weight:
            share = min(1.0, weight / full)
            mean = [channel / weight for channel in colours[row][column]]
            pixels[row][column] = tuple(int(255 - share * (255 - channel)) for channel in mean)

for left, bottom, width, tall in macros:
    for row in range(int(bottom * scale), min(height, int((bottom + tall) * scale))):
        for column in range(int(left * scale), min(args.width, int((left + width) * scale))):
            pixels[row][column] = MACRO

for marks, colour in ((spares, (0, 0, 0)), (gates, (230, 0, 0))):
    for left, bottom in marks:
        for row in range(max(0, int(bottom * scale) - 2), min(height, int(bottom * scale) + 3)):
            for column in range(max(0, int(left * scale) - 2), min(args.width, int(left * scale) + 3)):
                pixels[row][column] = colour

# png rows run from the top, the layout from the bottom
raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in reversed(range(height)))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(args.output, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
