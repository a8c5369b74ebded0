#!/usr/bin/env python3
"""Spare cells of release 1.3 over the placed layout, as a PNG.

usage: spare_map.py DESIGN.def OUT.png [--width PIXELS]

Colours, also drawn as squares under the die from left to right:
  blue        inverters and buffers (inv1, inv3, buf2, buf4)
  orange      NAND2 and NOR2
  green       AOI22 and OAI22
  magenta     XOR2 and XNOR2
  red         flops (dff0, dff1)
  black       tie cells
  light grey  function cells
  grey        macros
  dark grey   outline of each spare module

Every cluster of a module's spares is drawn three times its size about its own centre.
"""
import argparse
import re
import struct
import sys
import zlib


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("def_file", metavar="DESIGN.def")
parser.add_argument("png", metavar="OUT.png")
parser.add_argument("--width", type=int, default=1500, metavar="PIXELS")
args = parser.parse_args()

CLASSES = {
    "inv1": "inverter/buffer", "inv3": "inverter/buffer", "buf2": "inverter/buffer", "buf4": "inverter/buffer",
    "nand2": "NAND2/NOR2", "nor2": "NAND2/NOR2",
    "aoi22": "AOI22/OAI22", "oai22": "AOI22/OAI22",
    "xor2": "XOR2/XNOR2", "xnor2": "XOR2/XNOR2",
    "dff0": "flop", "dff1": "flop",
}
COLOURS = {
    "inverter/buffer": ("blue", (30, 90, 230)),
    "NAND2/NOR2": ("orange", (250, 140, 0)),
    "AOI22/OAI22": ("green", (0, 160, 60)),
    "XOR2/XNOR2": ("magenta", (200, 30, 200)),
    "flop": ("red", (220, 20, 20)),
    "tie": ("black", (0, 0, 0)),
    "function cell": ("light grey", (210, 210, 210)),
    "macro": ("grey", (120, 120, 120)),
    "module outline": ("dark grey", (60, 60, 60)),
}
MACRO_SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeregfile_64x64": (8.36, 28.0), "fakeregfile_32x46": (6.08, 16.8)}
SPARE_WIDTHS = {
    "INVx1": 0.162, "INVx3": 0.27, "BUFx2": 0.27, "BUFx4": 0.378, "NAND2xp5": 0.216, "NOR2xp33": 0.216,
    "AOI22xp5": 0.324, "OAI22xp5": 0.324, "XOR2xp5": 0.486, "XNOR2xp5": 0.486, "DFFHQNx1": 1.08, "TIELOx1": 0.162,
}
MAGNIFY = 3
NEAR_UM = 1.0

# design frame
text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
if not units or not die:
    fail(f"{args.def_file} has no UNITS or DIEAREA")
if not start or text.find("END COMPONENTS", start.end()) < 0:
    fail(f"{args.def_file} has no COMPONENTS")
units = int(units.group(1))
die = [int(v) for v in die.groups()]
components = text[start.end():text.index("END COMPONENTS", start.end())]

# cells by class
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
spare_name = re.compile(r"(spare_\w+_\d+)_(\w+)$")
row_height = int(0.27 * units)
cells, macros, modules = [], [], {}
for name, master, x, y in pattern.findall(components):
    x, y = int(x), int(y)
    spare = spare_name.match(name)
    if spare:
        module, kind = spare.groups()
        kind = "tie" if re.fullmatch(r"tie\d", kind) else CLASSES.get(kind)
        if kind is None:
            fail(f"{name}: unknown spare kind {spare.group(2)}")
        base = master.split("_ASAP7")[0]
        if base not in SPARE_WIDTHS:
            fail(f"{name}: no width for {master}")
        box = (x, y, x + int(SPARE_WIDTHS[base] * units), y + row_height)
        modules.setdefault(module, []).append((kind, box))
    elif master in MACRO_SIZES:
        macros.append((master, x, y))
    elif master.startswith("fake"):
        fail(f"{name}: no size for macro {master}")
    elif not re.match(r"(FILLER|TAPCELL|DECAP)", master):
        cells.append((x, y))
if not cells and not macros and not modules:
    fail(f"{args.def_file} has no placed COMPONENTS")
if not modules:
    fail(f"{args.def_file} has no spare cells")

# canvas with a key strip under the die
width = args.width
scale = width / (die[2] - die[0])
die_height = int((die[3] - die[1]) * scale) + 1
square = max(8, width // 60)
height = die_height + 2 * square
image = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    """Rectangle in DEF units, at least one pixel each way."""
    left = int((x0 - die[0]) * scale)
    right = max(left + 1, int((x1 - die[0]) * scale))
    bottom = die_height - 1 - int((y0 - die[1]) * scale)
    top = min(bottom, die_height - 1 - int((y1 - die[1]) * scale))
    left, right = max(0, left), min(width, right)
    if right <= left:
        return
    pixels = bytes(colour) * (right - left)
    for row in range(max(0, top), min(die_height, bottom + 1)):
        image[row][3 * left:3 * right] = pixels


# function cells and macros
# The DEF gives only each cell's origin, so a function cell is drawn two sites (0.432 um) wide
# and one row high.
cell_width = int(0.432 * units)
for x, y in cells:
    fill(x, y, x + cell_width, y + row_height, COLOURS["function cell"][1])
for master, x, y in macros:
    macro_width, macro_height = MACRO_SIZES[master]
    fill(x, y, x + int(macro_width * units), y + int(macro_height * units), COLOURS["macro"][1])


def near(first, second):
    gap = NEAR_UM * units
    return (first[0] - gap <= second[2] and second[0] - gap <= first[2]
            and first[1] - gap <= second[3] and second[1] - gap <= first[3])


def bounds(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# spare clusters
# A spare cell is one row (1.6 px) high at 1500 px, so the spares of a module that lie within
# 1 um of each other form a cluster, drawn three times its size about its own centre.
boxes, outlines = [], []
for module, spares in modules.items():
    clusters = []
    for kind, box in spares:
        members = [(kind, box)]
        for cluster in [c for c in clusters if near(bounds([b for _, b in c]), box)]:
            clusters.remove(cluster)
            members += cluster
        clusters.append(members)
    drawn = []
    for cluster in clusters:
        left, bottom, right, top = bounds([b for _, b in cluster])
        centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
        for kind, box in cluster:
            drawn.append((kind, tuple(centre + MAGNIFY * (edge - centre)
                                      for edge, centre in zip(box, (centre_x, centre_y) * 2))))
    boxes += drawn
    outlines.append(bounds([b for _, b in drawn]))

# white margin and module outlines
pixel = 1 / scale
for _kind, box in boxes:
    fill(box[0] - pixel, box[1] - pixel, box[2] + pixel, box[3] + pixel, (255, 255, 255))
for left, bottom, right, top in outlines:
    left, bottom, right, top = left - 2 * pixel, bottom - 2 * pixel, right + 2 * pixel, top + 2 * pixel
    for edge in ((left, bottom, right, bottom), (left, top, right, top),
                 (left, bottom, left, top), (right, bottom, right, top)):
        fill(*edge, COLOURS["module outline"][1])

# Flops go underneath, because a magnified flop can cover a neighbouring group of small cells.
for kind, box in sorted(boxes, key=lambda item: item[0] != "flop"):
    fill(*box, COLOURS[kind][1])

# key
for index, (_name, colour) in enumerate(COLOURS.values()):
    left = square + 2 * square * index
    for row in range(die_height + square // 2, die_height + square // 2 + square):
        image[row][3 * left:3 * (left + square)] = bytes(colour) * square

if any(len(line) != 3 * width for line in image):
    sys.exit("FAIL: a row of the picture has the wrong length")
raw = b"".join(b"\x00" + bytes(line) for line in image)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(args.png, "wb").write(png)

counts = {"function cell": len(cells), "macro": len(macros), "module outline": len(modules)}
for spares in modules.values():
    for kind, _box in spares:
        counts[kind] = counts.get(kind, 0) + 1
print(f"spare_map: {args.png}, {width} x {height}, key left to right:")
for kind, (name, _colour) in COLOURS.items():
    print(f"spare_map:   {name:11s} {kind:16s} {counts.get(kind, 0):6d}")
