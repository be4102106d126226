# ====================================================================
# congestion_map.py
# Routing demand map from the global route guides
# ====================================================================

import argparse
import re
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--guides", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
parser.add_argument("--adjustments", required=True, help="layer and share pairs")
parser.add_argument("--overflow", help="congestion report of the router")
parser.add_argument("--image", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--scale", type=int, default=4, help="pixels a gcell")
args = parser.parse_args()

# ====================================================================
# Layout
# ====================================================================

tech = open(args.tech_lef).read()
directions = dict(re.findall(r"LAYER (Metal\d)\s+TYPE\s+ROUTING ;\s+DIRECTION\s+(\w+) ;", tech))

adjustments = args.adjustments.split()
adjustments = {layer: float(share) for layer, share in zip(adjustments[::2], adjustments[1::2])}
layers = list(adjustments)

sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S):
        sizes[name] = (float(width), float(height))

design = open(args.def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", design).groups()]
pitch = {}
for axis, step, layer in re.findall(r"TRACKS ([XY]) \S+ DO \d+ STEP (\d+) LAYER (\S+) ;", design):
    pitch[(layer, axis)] = int(step)

macros = []
for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", design):
    if master in sizes:
        width, height = (round(size * dbu) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name.replace("\\", ""), int(x), int(y), int(x) + width, int(y) + height))

# ====================================================================
# Demand by gcell and layer
# ====================================================================

# A guide that spans several gcells along its layer is a wire that uses
# each gcell edge it crosses, counted here in the gcell below or left of
# that edge, as the router counts its demand. Single-gcell guides only
# reach pins or change layers.
boxes = {layer: [] for layer in layers}
with open(args.guides) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) == 5 and fields[4] in boxes:
            boxes[fields[4]].append([int(value) for value in fields[:4]])

gcell = min(box[2] - box[0] for box in boxes[layers[0]])
columns = -(-(die[2] - die[0]) // gcell)
rows = -(-(die[3] - die[1]) // gcell)
demand = {layer: np.zeros((rows, columns)) for layer in layers}
for layer in layers:
    vertical = directions[layer] == "VERTICAL"
    for x0, y0, x1, y1 in boxes[layer]:
        c0, c1 = (x0 - die[0]) // gcell, -(-(x1 - die[0]) // gcell)
        r0, r1 = (y0 - die[1]) // gcell, -(-(y1 - die[1]) // gcell)
        if vertical and r1 - r0 > 1:
            demand[layer][r0:r1 - 1, c0:c1] += 1
        elif not vertical and c1 - c0 > 1:
            demand[layer][r0:r1, c0:c1 - 1] += 1

# Tracks that cross a gcell along the layer, less the adjustment. Below
# the top signal layer the SRAMs block every track.
covered = np.zeros((rows, columns), dtype=bool)
for name, x0, y0, x1, y1 in macros:
    covered[(y0 - die[1]) // gcell:-(-(y1 - die[1]) // gcell),
            (x0 - die[0]) // gcell:-(-(x1 - die[0]) // gcell)] = True
ratio = {}
for layer in layers:
    axis = "X" if directions[layer] == "VERTICAL" else "Y"
    capacity = np.full((rows, columns), gcell / pitch[(layer, axis)] * (1.0 - adjustments[layer]))
    if layer != layers[-1]:
        capacity[covered] = 0.0
    ratio[layer] = np.divide(demand[layer], capacity, out=np.zeros_like(capacity), where=capacity > 0)
worst = np.max(np.stack([ratio[layer] for layer in layers]), axis=0)

# ====================================================================
# Pin channels
# ====================================================================

# Between two banks stacked 20 to 200 um apart lies their shared pin
# channel. A bank without such a partner gets the 130 um band on the
# side that faces the middle of the die.
regions = []
for index, (name, x0, y0, x1, y1) in enumerate(macros):
    partner = None
    for other in macros[index + 1:]:
        overlap = min(x1, other[3]) - max(x0, other[1])
        gap = max(other[2] - y1, y0 - other[4])
        if overlap > 0 and 20 * dbu < gap < 200 * dbu:
            partner = other
            bottom, top = (y1, other[2]) if other[2] >= y1 else (other[4], y0)
            regions.append((f"channel {name} / {other[0]}", max(x0, other[1]), bottom, min(x1, other[3]), top))
    if partner is None and not any(name in region[0] for region in regions):
        middle = (die[1] + die[3]) / 2
        band = 130 * dbu
        if (y0 + y1) / 2 > middle:
            regions.append((f"edge {name}", x0, y0 - band, x1, y0))
        else:
            regions.append((f"edge {name}", x0, y1, x1, y1 + band))

with open(args.table, "w") as table:
    table.write(f"gcell {gcell / dbu:.2f} um, demand over adjusted capacity\n")
    table.write(f"{'Region':<64} " + " ".join(f"{layer:>13}" for layer in layers) + "\n")
    table.write(f"{'':<64} " + " ".join(f"{'mean   max':>13}" for layer in layers) + "\n")
    for label, x0, y0, x1, y1 in regions + [("whole die", *die)]:
        window = (slice((y0 - die[1]) // gcell, -(-(y1 - die[1]) // gcell)),
                  slice((x0 - die[0]) // gcell, -(-(x1 - die[0]) // gcell)))
        cells = [f"{ratio[layer][window].mean():5.2f} {ratio[layer][window].max():6.2f}" for layer in layers]
        table.write(f"{label:<64} " + " ".join(f"{cell:>13}" for cell in cells) + "\n")

# ====================================================================
# Picture
# ====================================================================

# Dark blue for no demand through green and yellow to red at capacity,
# magenta above it. Macros are outlined in white, the channels in cyan,
# the router's overflow in magenta.
stops = np.array([0.0, 0.4, 0.7, 0.9, 1.0])
colours = np.array([[10, 20, 60], [0, 140, 70], [230, 220, 0], [240, 120, 0], [220, 0, 0]])
rgb = np.stack([np.interp(np.minimum(worst, 1.0), stops, colours[:, channel]) for channel in range(3)], axis=-1)
rgb[worst > 1.0] = (255, 0, 255)
rgb = np.repeat(np.repeat(rgb.astype(np.uint8), args.scale, axis=0), args.scale, axis=1)


def outline(x0, y0, x1, y1, colour):
    px0, px1 = (x0 - die[0]) * args.scale // gcell, (x1 - die[0]) * args.scale // gcell
    py0, py1 = (y0 - die[1]) * args.scale // gcell, (y1 - die[1]) * args.scale // gcell
    px0, py0 = max(px0, 0), max(py0, 0)
    px1, py1 = min(px1, rgb.shape[1] - 1), min(py1, rgb.shape[0] - 1)
    rgb[py0:py1 + 1, [px0, px1]] = colour
    rgb[[py0, py1], px0:px1 + 1] = colour


for name, *box in macros:
    outline(*box, (255, 255, 255))
for label, *box in regions:
    outline(*box, (0, 230, 230))
if args.overflow:
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.overflow).read()):
        box = [round(float(value) * dbu) for value in match.groups()]
        outline(box[0] - gcell, box[1] - gcell, box[2] + gcell, box[3] + gcell, (255, 0, 255))

image = rgb[::-1]
raw = b"".join(b"\x00" + row.tobytes() for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.image, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(open(args.table).read(), end="")
