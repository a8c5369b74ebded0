#!/usr/bin/env python3
"""Small GDS files for scripts/gds_layers.py, made from three ASAP7 cell layouts of the kit.

Nothing of the kit is committed: the cells are read from $FLOW_HOME when the cases are made.
"""
import argparse
import os

import klayout.db as db

KIT_GDS = "platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds"
CELLS = ["INVx1_ASAP7_75t_L", "NAND2xp5_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_L"]
TOP = "tumen_btp"
ROW = 1080
SITE = 216
M2 = (20, 0)
V1 = (21, 0)
GATE = (7, 0)

# (cell, site, row); odd rows are mirrored about x, as in a placed block
PLACEMENT = [(0, 0, 0), (1, 4, 0), (2, 9, 0), (0, 31, 0), (1, 0, 1), (0, 6, 1), (2, 12, 1), (1, 34, 1)]
# (y, x from, x to) in database units, on M2, with a V1 via at each end
WIRES = [(540, 300, 7000), (1620, 500, 6500), (2700, 200, 7400)]


def build(kit_path):
    kit = db.Layout()
    kit.read(kit_path)
    layout = db.Layout()
    layout.dbu = kit.dbu
    cells = []
    for name in CELLS:
        source = kit.cell(name)
        if source is None:
            raise SystemExit(f"{kit_path} has no cell {name}")
        target = layout.create_cell(name)
        target.copy_tree(source)
        cells.append(target)

    # cells in two rows
    top = layout.create_cell(TOP)
    for cell, site, row in PLACEMENT:
        if row % 2:
            trans = db.Trans(db.Trans.M0, site * SITE, (row + 1) * ROW)
        else:
            trans = db.Trans(db.Trans.R0, site * SITE, row * ROW)
        top.insert(db.CellInstArray(cells[cell].cell_index(), trans))

    # wires and vias of the top cell
    m2 = layout.layer(*M2)
    v1 = layout.layer(*V1)
    for y, left, right in WIRES:
        top.shapes(m2).insert(db.Path([db.Point(left, y), db.Point(right, y)], 72, 36, 36))
        for x in (left, right):
            top.shapes(v1).insert(db.Box(x - 36, y - 36, x + 36, y + 36))
    return layout


def write(layout, path, dates=True):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = dates
    layout.write(path, options)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_GDS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    layout = build(args.kit)
    write(layout, os.path.join(args.out, "reference.gds"))

    # the same layout with its header dates left out
    write(layout, os.path.join(args.out, "dates_only.gds"), dates=False)

    # one more M2 wire in the top cell
    layout = build(args.kit)
    top = layout.cell(TOP)
    top.shapes(layout.layer(*M2)).insert(db.Path([db.Point(300, 3780), db.Point(5000, 3780)], 72, 36, 36))
    write(layout, os.path.join(args.out, "m2_added.gds"))

    # the second NAND2 one site to the east
    layout = build(args.kit)
    top = layout.cell(TOP)
    nand = layout.cell(CELLS[1]).cell_index()
    moved = [instance for instance in top.each_inst() if instance.cell_index == nand][1]
    moved.transform(db.Trans(SITE, 0))
    write(layout, os.path.join(args.out, "cell_moved.gds"))

    # one gate shape of the inverter's own layout one grid step to the east
    layout = build(args.kit)
    shapes = layout.cell(CELLS[0]).shapes(layout.layer(*GATE))
    gate = next(iter(shapes.each()))
    gate.transform(db.Trans(4, 0))
    write(layout, os.path.join(args.out, "cell_changed.gds"))


if __name__ == "__main__":
    main()
