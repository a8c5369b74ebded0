#!/usr/bin/env python3
"""Picture of the threshold flavours of a placed DEF: each standard cell drawn in the colour of
its flavour (RVT blue, LVT green, SLVT red), macros grey, fill and taps left out. Writes a PNG
with the standard library only.

usage: vt_map.py DESIGN.def OUT.png [--width PIXELS]
"""
import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1500)
args = parser.parse_args()

COLOURS = {"R": (40, 90, 220), "L": (40, 170, 60), "SL": (220, 40, 40), "macro": (150, 150, 150)}
# The DEF gives each cell's origin only: a standard cell is drawn one row high and two sites
# (0.432 um) wide, a macro at its LEF size.

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
width = args.width
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
image = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]
row_height = int(0.27 * units)
counts = {}
for name, master, x, y, _orient in pattern.findall(components):
    x, y = int(x), int(y)
    if master.startswith("fake"):
        kind, w, h = "macro", None, None
    else:
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        m = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
        if not m:
            sys.exit(f"FAIL: {master} has no known flavour")
        kind = m.group(1)
    counts[kind] = counts.get(kind, 0) + 1
    size = {"macro": (int(16.72 * units), int(42.0 * units))}.get(kind, (int(0.432 * units), row_height))
    if master == "fakeregfile_64x64":
        size = (int(8.36 * units), int(28.0 * units))
    elif master == "fakeregfile_32x46":
        size = (int(6.08 * units), int(16.8 * units))
    x0 = int((x - die[0]) * scale)
    x1 = max(x0 + 1, int((x + size[0] - die[0]) * scale))
    y1 = height - 1 - int((y - die[1]) * scale)
    y0 = max(0, height - 1 - int((y + size[1] - die[1]) * scale))
    colour = bytes(COLOURS[kind])
    for row in range(max(0, y0), min(height, y1 + 1)):
        line = image[row]
        for col in range(max(0, x0), min(width, x1)):
            line[3 * col:3 * col + 3] = colour

raw = b"".join(b"\x00" + bytes(line) for line in image)
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(args.png, "wb").write(png)
print(f"vt_map: {args.png}, {width} x {height}; cells drawn: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))
