#!/usr/bin/env python3
"""Release 1.4 metal-only ECO over the 1.3 layout, as a PNG. runs/eco4.png is made by make eco4-map.

The whole die with the claimed spares, the area of the fix and, enlarged, the claimed spares: cells
of the 1.3 layout, the claimed spares and the cells whose input pin moved labelled, the new wires of
the fix's nets by layer and, pale underneath, the 1.3 wires of the same nets, which the ECO removed.
"""
import argparse
import os
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


here = os.path.dirname(os.path.abspath(__file__))
parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("old_def", metavar="1.3.def")
parser.add_argument("new_def", metavar="1.4.def")
parser.add_argument("png", metavar="OUT.png")
parser.add_argument("--claimed", default=os.path.join(here, "claimed.tsv"))
parser.add_argument("--fix", default=os.path.join(here, "fix.tsv"))
parser.add_argument("--nets", default=os.path.join(here, "nets.tsv"))
parser.add_argument("--lef-dir",
                    default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
parser.add_argument("--width", type=int, default=1600, metavar="PIXELS")
args = parser.parse_args()

LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeregfile_64x64.lef", "fakeregfile_32x46.lef"]
lef_paths = [os.path.join(args.lef_dir, name) for name in LEFS]
for path in [args.old_def, args.new_def, args.claimed, args.fix, args.nets] + lef_paths:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError as error:
    fail(f"no KLayout Python module ({error}); run with the Python of the KLayout installation")


# the fix: claimed spares, moved pins, nets
def rows(path):
    with open(path) as file:
        return [line.rstrip("\n").split("\t") for line in file if line.strip() and not line.startswith("#")]


claimed = [row[2] for row in rows(args.claimed)[1:]]
moved = [(row[1], row[2]) for row in rows(args.fix) if row[0] == "connect"]
nets = {row[0]: row[1] if len(row) > 1 else "" for row in rows(args.nets)}
if not claimed or not moved or not nets:
    fail(f"no claimed spare, moved pin or net in {args.claimed}, {args.fix}, {args.nets}")

# cell sizes
sizes = {}
for path in lef_paths:
    macro = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        end = text.find(f"\nEND {name}", start.end()) if start else -1
        if end < 0:
            fail(f"{path} has no {name} section")
        sections[name] = text[start.end():end]
    return int(units.group(1)), [int(v) for v in die.groups()], sections


def components(section, units):
    """Placed cells as name: (master, box in um)."""
    cells = {}
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    for name, master, x, y, orient in pattern.findall(section):
        if re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        if master not in sizes:
            fail(f"{name}: no SIZE for {master} in the LEFs")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        cells[name.replace("\\", "")] = (master, (x, y, x + width, y + height))
    return cells


def wiring(section, name, units):
    """Segments (layer, x0, y0, x1, y1) and vias (name, x, y) of one net, or None if it is absent."""
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    match = None
    for candidate in (escaped, name):
        match = re.search(rf"^\s*- {re.escape(candidate)}\s", section, re.M)
        if match:
            break
    if not match:
        return None
    entry = section[match.end():section.index(";", match.end())]
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    segments, vias = [], []
    layer, points, index, routing = None, [], 0, False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing:
                layer, points = tokens[index + 2], []
            index += 3 if routing else 2
        elif not routing:
            index += 1
        elif token == "NEW":
            layer, points = tokens[index + 1], []
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) == 4:
                index = close + 1
                continue
            last = points[-1] if points else (0, 0)
            point = tuple(last[axis] if values[axis] == "*" else int(values[axis]) / units for axis in (0, 1))
            if points:
                segments.append((layer,) + points[-1] + point)
            points.append(point)
            index = close + 1
        elif token in ("TAPER", "VIRTUAL"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif token == "RECT":
            index += 1
        else:
            if points:
                vias.append((token,) + points[-1])
            index += 1
    return segments, vias


old_units, die, old_sections = read_def(args.old_def)
new_units, new_die, new_sections = read_def(args.new_def)
if new_die != die:
    fail(f"die of {args.new_def} {new_die} differs from {args.old_def} {die}")
die = [v / old_units for v in die]
cells = components(old_sections["COMPONENTS"], old_units)
for name in claimed + [cell for cell, _pin in moved]:
    if name not in cells:
        fail(f"cell {name} is not in {args.old_def}")

new_wires, old_wires = {}, {}
for name, note in nets.items():
    new_wires[name] = wiring(new_sections["NETS"], name, new_units)
    if new_wires[name] is None:
        fail(f"net {name} is not in {args.new_def}")
    if not new_wires[name][0]:
        fail(f"net {name} has no wiring in {args.new_def}")
    old_wires[name] = wiring(old_sections["NETS"], name, old_units)
    if old_wires[name] is None and not note.startswith("new"):
        fail(f"net {name} is not in {args.old_def}")
old_sections = new_sections = None

for name, (segments, vias) in new_wires.items():
    for layer_name, *_ in segments:
        if layer_name not in ("M1", "M2", "M3"):
            fail(f"net {name} has a new wire on {layer_name}, not on M1 to M3")
    for via_name, *_ in vias:
        if via_name not in ("VIA12", "VIA23"):
            fail(f"net {name} has a new via {via_name}, not VIA12 or VIA23")


def bounds(names, net_names, margin):
    """Box in um around cells and the new wires of nets, with a margin, within the die."""
    xs, ys = [], []
    for name in names:
        x0, y0, x1, y1 = cells[name][1]
        xs += [x0, x1]
        ys += [y0, y1]
    for name in net_names:
        for _layer, x0, y0, x1, y1 in new_wires[name][0]:
            xs += [x0, x1]
            ys += [y0, y1]
    return (max(die[0], min(xs) - margin), max(die[1], min(ys) - margin),
            min(die[2], max(xs) + margin), min(die[3], max(ys) + margin))


moved_cells = [name for name, _pin in moved]
area = bounds(claimed + moved_cells, nets, 3.0)
new_nets = [name for name, note in nets.items() if note.startswith("new")]
spares_area = bounds(claimed, new_nets, 1.5)


class Panel:
    """A part of the layout drawn at a scale, with its lower left corner at a picture point."""

    def __init__(self, bounds, scale):
        self.bounds, self.scale = bounds, scale
        self.size = ((bounds[2] - bounds[0]) * scale, (bounds[3] - bounds[1]) * scale)
        self.origin = (0.0, 0.0)

    def at(self, x, y):
        return self.origin[0] + (x - self.bounds[0]) * self.scale, self.origin[1] + (y - self.bounds[1]) * self.scale

    def box(self, x0, y0, x1, y1):
        """A box in um, clipped to the panel, in picture units; None if outside."""
        x0, x1 = max(x0, self.bounds[0]), min(x1, self.bounds[2])
        y0, y1 = max(y0, self.bounds[1]), min(y1, self.bounds[3])
        if x0 > x1 or y0 > y1:
            return None
        return (*self.at(x0, y0), *self.at(x1, y1))

    def frame(self):
        return (*self.origin, self.origin[0] + self.size[0], self.origin[1] + self.size[1])


layout = db.Layout()
layout.dbu = 0.01
cell = layout.create_cell("eco4")
STYLES = {}


def layer(name, fill, frame=None, line=1):
    """A drawn class, solid, with its fill and frame colours."""
    index = layout.layer(len(STYLES) + 1, 0)
    STYLES[name] = (index, fill, fill if frame is None else frame, line)
    return index


# drawing order, bottom first
PANEL = layer("panel", 0xFFFFFF, 0x000000)
CELL = layer("function cell", 0xC8C8C8)
ZOOM_CELL = layer("zoom cell", 0xF0F0F0, 0xC4C4C4)
MACRO = layer("macro", 0x8C8C8C, 0x707070)
SPARE = layer("unclaimed spare", 0x2A2A2A)
ZOOM_SPARE = layer("zoom spare", 0x2A2A2A, 0x8A8A8A)
OLD_WIRE = layer("removed wire", 0xF3C9A8)
CLAIMED = layer("claimed spare", 0xE00000, 0x900000)
MOVED = layer("moved pin", 0xC020C0, 0x801080)
M1 = layer("M1", 0x2050FF)
M2 = layer("M2", 0x00A040)
M3 = layer("M3", 0xFF8C00)
VIA = layer("via", 0x000000)
RING_CLAIMED = layer("claimed ring", 0xE00000)
RING_MOVED = layer("moved ring", 0xC020C0)
AREA_BOX = layer("area box", 0x000000)
LEADER = layer("leader", 0x505050)
LABEL = layer("label", 0xFFFFFF, 0x808080)
TEXT = layer("text", 0x000000, line=0)
WIRE_LAYERS = {"M1": M1, "M2": M2, "M3": M3}
RINGS = {CLAIMED: RING_CLAIMED, MOVED: RING_MOVED}


def box(target, x0, y0, x1, y1, least=0.0, within=None):
    """Rectangle in picture units, grown about its centre to least pixels each way."""
    if x1 - x0 < least:
        x0, x1 = (x0 + x1 - least) / 2, (x0 + x1 + least) / 2
    if y1 - y0 < least:
        y0, y1 = (y0 + y1 - least) / 2, (y0 + y1 + least) / 2
    if within:
        x0, y0, x1, y1 = max(x0, within[0]), max(y0, within[1]), min(x1, within[2]), min(y1, within[3])
    cell.shapes(target).insert(db.DBox(x0, y0, x1, y1))


def frame(target, x0, y0, x1, y1, line=2.0):
    """Outline of a rectangle, line pixels wide, inside its edges."""
    for edge in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
        box(target, *edge)


# Advance widths of the view's stroke font (text-font 3), measured in units of size / 21.5, to size
# the label boxes and the legend. Other lower-case letters take 19 units, upper-case 21.
ADVANCE = {**dict.fromkeys("il.,:;!|I'", 9), **dict.fromkeys("ftj", 12), "r": 13, **dict.fromkeys("()[]", 14),
           " ": 16, "_": 16, "-": 26, "m": 30, "w": 22, "M": 24, "W": 24, **dict.fromkeys("0123456789", 20),
           **dict.fromkeys("ce", 18), **dict.fromkeys("ksxz", 17), **dict.fromkeys("vy", 16)}


def text_width(string, size):
    """Width of a text from its origin, with a 3 % margin."""
    return 1.03 * size / 21.5 * sum(ADVANCE.get(c, 19 if c.islower() else 21) for c in string) + 0.3 * size


def text(string, x, y, size, bold=False):
    for offset in (0.0, 0.7) if bold else (0.0,):
        label = db.DText(string, db.DTrans(db.DVector(x + offset, y)))
        label.size = size
        cell.shapes(TEXT).insert(label)


def span(bounds):
    return f"x {bounds[0]:.1f} to {bounds[2]:.1f}, y {bounds[1]:.1f} to {bounds[3]:.1f} um"


# legend entries
LEGEND_SIZE, LEGEND_ROW, SWATCH = 14.0, 26, 26
LEGEND = [
    ("function cells", CELL, "fill"),
    ("macros", MACRO, "fill"),
    ("unclaimed spare cells", SPARE, "small"),
    ("claimed spare cells", CLAIMED, "ring"),
    ("cells with a moved input pin", MOVED, "ring"),
    ("area shown enlarged", AREA_BOX, "frame"),
]
LEGEND += [(f"new wires on {name}", target, "wire") for name, target in WIRE_LAYERS.items()
           if any(segment[0] == name for segments, _vias in new_wires.values() for segment in segments)]
LEGEND += [("new vias V1 and V2", VIA, "via"), ("removed 1.3 wires of the same nets", OLD_WIRE, "old")]
LEGEND_ROWS = (len(LEGEND) + 1) // 2
legend_columns = [SWATCH + 10 + max(text_width(string, LEGEND_SIZE) for string, _, _ in part)
                  for part in (LEGEND[:LEGEND_ROWS], LEGEND[LEGEND_ROWS:])]
legend_height = 24 + LEGEND_ROW * LEGEND_ROWS

# picture frame, one layout unit to one pixel, y up
# Left, the die over the claimed spares; right, the area of the fix over the legend.
width = args.width
PAD, GAP, TITLE, PANEL_TITLE, CAPTION = 20, 20, 40, 30, 44
right_width = max(round(0.51 * (width - 2 * PAD - GAP)), round(sum(legend_columns) + GAP))
left_width = width - 2 * PAD - GAP - right_width
die_panel = Panel(die, left_width / (die[2] - die[0]))
spares_panel = Panel(spares_area, min(left_width / (spares_area[2] - spares_area[0]),
                                      400 / (spares_area[3] - spares_area[1])))
left_height = die_panel.size[1] + PANEL_TITLE + spares_panel.size[1]
area_panel = Panel(area, min(right_width / (area[2] - area[0]), left_height / (area[3] - area[1])))
height = round(PAD + TITLE + PANEL_TITLE + max(left_height, area_panel.size[1] + GAP + legend_height) + CAPTION + PAD)
top = height - PAD - TITLE - PANEL_TITLE
die_panel.origin = (PAD, top - die_panel.size[1])
spares_panel.origin = (PAD + (left_width - spares_panel.size[0]) / 2,
                       die_panel.origin[1] - PANEL_TITLE - spares_panel.size[1])
area_panel.origin = (PAD + left_width + GAP + (right_width - area_panel.size[0]) / 2, top - area_panel.size[1])
legend_origin = (PAD + left_width + GAP, area_panel.origin[1] - GAP)

# titles
text("Release 1.4 metal-only ECO over the 1.3 layout", PAD, height - PAD - 24, 24, bold=True)
for string, panel, left, right in (
        (f"Whole die, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", die_panel, PAD, PAD + left_width),
        (f"Area of the fix, {span(area)}", area_panel, PAD + left_width + GAP, width - PAD),
        (f"Claimed spares, {span(spares_area)}", spares_panel, PAD, PAD + left_width)):
    x = max(left, min(panel.origin[0], right - text_width(string, 16)))
    text(string, x, panel.origin[1] + panel.size[1] + 8, 16)

# whole die
box(PANEL, *die_panel.frame())
spare_pattern = re.compile(r"spare_\w+_\d+_\w+$")
for name, (master, bounds_um) in cells.items():
    if name in claimed:
        continue
    if master.startswith("fake"):
        box(MACRO, *die_panel.box(*bounds_um))
    elif spare_pattern.match(name):
        box(SPARE, *die_panel.box(*bounds_um), least=2)
    else:
        box(CELL, *die_panel.box(*bounds_um))
for name in claimed:
    x0, y0, x1, y1 = die_panel.box(*cells[name][1])
    box(CLAIMED, x0, y0, x1, y1, least=6)
    frame(RING_CLAIMED, (x0 + x1) / 2 - 9, (y0 + y1) / 2 - 9, (x0 + x1) / 2 + 9, (y0 + y1) / 2 + 9)
frame(AREA_BOX, *die_panel.box(*area))


def overlap(first, second):
    return max(0.0, min(first[2], second[2]) - max(first[0], second[0])) * \
        max(0.0, min(first[3], second[3]) - max(first[1], second[1]))


def draw(panel, wire, label_size, with_master):
    """Cells, the wires of the fix's nets and the labelled marks of one enlarged panel."""
    box(PANEL, *panel.frame())
    for name, (master, bounds_um) in cells.items():
        part = panel.box(*bounds_um)
        if not part:
            continue
        if name in claimed:
            target = CLAIMED
        elif name in moved_cells:
            target = MOVED
        elif master.startswith("fake"):
            target = MACRO
        elif spare_pattern.match(name):
            target = ZOOM_SPARE
        else:
            target = ZOOM_CELL
        box(target, *part)

    # 1.3 wires underneath, wider, then the 1.4 wires by layer, then the vias
    edges = panel.frame()
    obstacles = []
    counts = {"old": [0, 0], "new": [0, 0]}
    for release, wires in (("old", old_wires), ("new", new_wires)):
        width_px = wire + 3 if release == "old" else wire
        via_px = width_px + 2
        for name in sorted(wires):
            if wires[name] is None:
                continue
            segments, vias = wires[name]
            for layer_name, x0, y0, x1, y1 in segments:
                part = panel.box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if not part:
                    continue
                box(OLD_WIRE if release == "old" else WIRE_LAYERS[layer_name], *part, least=width_px, within=edges)
                counts[release][0] += 1
                if release == "new":
                    obstacles.append((part[0] - wire, part[1] - wire, part[2] + wire, part[3] + wire))
            for _via, x, y in vias:
                part = panel.box(x, y, x, y)
                if not part:
                    continue
                box(OLD_WIRE if release == "old" else VIA, *part, least=via_px, within=edges)
                counts[release][1] += 1

    # claimed spares and moved cells: a ring each, and a label placed clear of the wires
    ring = max(4.0, wire + 1)
    marks = [(name, RINGS[CLAIMED], f"{name} ({cells[name][0].split('_ASAP7')[0]})" if with_master else name)
             for name in claimed]
    marks += [(name, RINGS[MOVED], f"{name} pin {pin}") for name, pin in moved]
    marks = [(name, target, string, panel.box(*cells[name][1])) for name, target, string in marks]
    marks = [mark for mark in marks if mark[3]]
    for _name, target, _string, (left, bottom, right, upper) in marks:
        frame(target, left - ring, bottom - ring, right + ring, upper + ring)
        obstacles.append((left - ring, bottom - ring, right + ring, upper + ring))
    labels = []
    for name, _target, string, (left, bottom, right, upper) in marks:
        centre = ((left + right) / 2, (bottom + upper) / 2)
        size = (text_width(string, label_size) + 8, label_size + 10)
        best = None
        for x in range(int(edges[0]) + 4, int(edges[2] - size[0]) - 4, 6):
            for y in range(int(edges[1]) + 4, int(edges[3] - size[1]) - 4, 6):
                candidate = (x, y, x + size[0], y + size[1])
                nearest = (min(max(centre[0], x), candidate[2]), min(max(centre[1], y), candidate[3]))
                distance = ((nearest[0] - centre[0]) ** 2 + (nearest[1] - centre[1]) ** 2) ** 0.5
                if distance < 20 or distance > 200 or any(overlap(candidate, other) > 0 for other in labels):
                    continue
                cost = 4 * sum(overlap(candidate, other) for other in obstacles) + distance
                if best is None or cost < best[0]:
                    best = (cost, candidate)
        if best is None:
            fail(f"no room for the label of {name} in the panel of {span(panel.bounds)}")
        candidate = best[1]
        labels.append(candidate)
        anchor = (min(max(centre[0], candidate[0]), candidate[2]), min(max(centre[1], candidate[1]), candidate[3]))
        cell.shapes(LEADER).insert(db.DPath([db.DPoint(*centre), db.DPoint(*anchor)], 1.5))
        box(LABEL, *candidate)
        text(string, candidate[0] + 4, candidate[1] + 5, label_size)
    return counts


counts = draw(area_panel, 3.0, 14.0, True)
frame(AREA_BOX, *area_panel.box(*spares_area), line=1.5)
draw(spares_panel, 5.0, 14.0, False)

# legend
text("Legend", legend_origin[0], legend_origin[1] - 18, 16)
for index, (string, target, kind) in enumerate(LEGEND):
    column, row = divmod(index, LEGEND_ROWS)
    x = legend_origin[0] + column * (legend_columns[0] + GAP)
    y = legend_origin[1] - 24 - (row + 1) * LEGEND_ROW + 6
    middle = x + SWATCH / 2
    if kind == "fill":
        box(target, x, y + 1, x + SWATCH, y + 15)
    elif kind == "small":
        box(target, middle - 5, y + 5, middle + 5, y + 11)
    elif kind == "ring":
        box(target, middle - 5, y + 5, middle + 5, y + 11)
        frame(RINGS[target], middle - 10, y, middle + 10, y + 16)
    elif kind == "frame":
        frame(target, x, y + 1, x + SWATCH, y + 15)
    elif kind == "wire":
        box(target, x, y + 6.5, x + SWATCH, y + 9.5)
    elif kind == "via":
        box(target, middle - 3, y + 5, middle + 3, y + 11)
    else:
        box(target, x, y + 5, x + SWATCH, y + 11)
    text(string, x + SWATCH + 10, y + 1, LEGEND_SIZE)

# caption
sources = [os.path.relpath(path) for path in (args.old_def, args.new_def, args.claimed, args.fix, args.nets)]
text(f"Layouts: {sources[0]} (release 1.3), {sources[1]} (release 1.4)", PAD, PAD + 20, 13)
text(f"Fix: {', '.join(sources[2:])}; cell sizes from the ASAP7 LEFs", PAD, PAD, 13)

# colours and image
view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "3"),
                   ("apply-text-trans", "true"), ("text-lazy-rendering", "false")):
    view.set_config(key, value)
index = view.show_layout(layout, False)
view.select_cell(cell.cell_index(), index)
for name, (target, fill, edge, line) in STYLES.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(target).layer}/0@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = edge
    node.dither_pattern = 0
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
if os.path.exists(args.png):
    os.remove(args.png)
try:
    view.save_image_with_options(args.png, width, height, 0, 1, 0, db.DBox(0, 0, width, height), False)
except RuntimeError as error:
    fail(f"{args.png} was not written ({error})")
if not os.path.isfile(args.png):
    fail(f"{args.png} was not written")

print(f"eco_map: {args.png}, {width} x {height}")
print(f"eco_map: area of the fix {span(area)}, claimed spares {span(spares_area)}")
print(f"eco_map: {len(nets)} nets; in the area of the fix {counts['new'][0]} new segments and "
      f"{counts['new'][1]} vias, {counts['old'][0]} segments and {counts['old'][1]} vias of 1.3")
print(f"eco_map: claimed {', '.join(claimed)}; moved pins {', '.join(f'{c}/{p}' for c, p in moved)}")
