#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files: which masks a change touches.

usage: gds_layers.py BEFORE.gds AFTER.gds [--allowed LAYERS] [--properties FILE.lyp] [--technology FILE.lyt]
"""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import klayout.db as db
except ImportError:
    db = None

# Every layer below M1 in the kit's stack, by the names of its layer properties. A metal-only
# change may never touch them: well, fins, gates with their dummies and cuts, active, the selects,
# the source/drain trench (SDT), the local interconnect to gate and to source/drain (LIG, LISD), V0,
# the threshold implants (SLVT, LVT; RVT cells have no implant layer), the SRAM markers and the
# substrate pin.
BASE_LAYERS = ("well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "V0",
               "SDT", "SLVT", "LVT", "SRAMDRC", "SRAMVT", "P_SUB")
SHOWN = 8


def fatal(message):
    print(f"FAIL: {message}")
    print("masks: FAIL")
    sys.exit(1)


def read_properties(path):
    """(layer, datatype) -> (name, purpose) from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fatal(f"layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        match_source = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        match_label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)", label)
        if match_source and match_label:
            key = (int(match_source.group(1)), int(match_source.group(2)))
            names[key] = (match_label.group(1), match_label.group(2).strip())
    if not names:
        fatal(f"{path} names no layer")
    return names


def read_layer_maps(path):
    """(layer, datatype) -> (name, "") from the layer maps of a KLayout technology file."""
    try:
        text = open(path).read()
    except OSError as error:
        fatal(f"technology {path}: {error}")
    names = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), (name, ""))
    return names


def shape_key(shape):
    # Shape.to_s leaves out a text's size, font and alignment
    if shape.is_text():
        text = shape.text
        return f"text {text.string!r} {text.trans} {text.size} {text.font} {text.halign} {text.valign} {shape.properties()}"
    return shape.to_s()


class Side:
    """One GDS file, read hierarchically, with per-cell summaries made on demand."""

    def __init__(self, path):
        if not os.path.exists(path):
            fatal(f"no GDS {path}")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fatal(f"{path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            fatal(f"{path} has {len(tops)} top cells, one expected")
        self.top = tops[0].name
        self.index = {}
        for layer_index in self.layout.layer_indexes():
            info = self.layout.get_info(layer_index)
            self.index[(info.layer, info.datatype)] = layer_index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.counts = {}
        self.instances = {}

    def cell(self, name):
        return self.layout.cell(name)

    def header(self):
        # header dates are left out: mod_time and access_time
        info = {item.name: str(item.value) for item in self.layout.each_meta_info()
                if item.name not in ("mod_time", "access_time")}
        info["dbu"] = repr(self.layout.dbu)
        return info

    def shapes(self, name, key):
        if key not in self.index:
            return []
        return sorted(shape_key(shape) for shape in self.cell(name).shapes(self.index[key]).each())

    def instance_list(self, name):
        """Sorted (child name, transformation, array, properties) of every instance in the cell."""
        if name not in self.instances:
            rows = []
            for instance in self.cell(name).each_inst():
                array = instance.cell_inst
                trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
                repeat = f"{array.a} {array.b} {array.na} {array.nb}" if array.is_regular_array() else ""
                properties = str(instance.properties()) if instance.prop_id else ""
                rows.append((self.names[array.cell_index], trans, repeat, properties))
            rows.sort()
            self.instances[name] = rows
        return self.instances[name]

    def count(self, name):
        """Shapes per (layer, datatype) of the cell as placed, every instance counted."""
        if name in self.counts:
            return self.counts[name]
        cell = self.cell(name)
        total = {}
        for key, layer_index in self.index.items():
            size = cell.shapes(layer_index).size()
            if size:
                total[key] = size
        children = {}
        for instance in cell.each_inst():
            array = instance.cell_inst
            repeat = array.na * array.nb if array.is_regular_array() else 1
            children[array.cell_index] = children.get(array.cell_index, 0) + repeat
        for child, repeat in children.items():
            for key, size in self.count(self.names[child]).items():
                total[key] = total.get(key, 0) + repeat * size
        self.counts[name] = total
        return total


class Comparison:
    def __init__(self, before, after):
        self.before = before
        self.after = after
        self.differing = {}
        self.notes = []

    def note(self, message):
        self.notes.append(message)

    def cell(self, name, path):
        """Layers on which the cell's content differs, its subtree included."""
        if name in self.differing:
            return self.differing[name]
        layers = set()
        keys = set(self.before.index) | set(self.after.index)
        for key in sorted(keys):
            old = self.before.shapes(name, key)
            new = self.after.shapes(name, key)
            if old != new:
                layers.add(key)
                self.note(f"{path}: own shapes on {key[0]}/{key[1]} differ ({len(old)} and {len(new)})")

        old = self.before.instance_list(name)
        new = self.after.instance_list(name)
        if old != new:
            # a moved, added or removed instance changes every layer of its cell's subtree
            removed = Counter(old) - Counter(new)
            added = Counter(new) - Counter(old)
            for side, rows, word in ((self.before, removed, "only in the first"),
                                     (self.after, added, "only in the second")):
                for row in sorted(rows):
                    layers.update(side.count(row[0]))
                    self.note(f"{path}: instance {row[0]} {row[1]}{' array ' + row[2] if row[2] else ''} {word}")
        children = sorted({row[0] for row in old} & {row[0] for row in new})
        for child in children:
            layers.update(self.cell(child, f"{path}/{child}"))
        self.differing[name] = layers
        return layers


def parse_allowed(text, names):
    keys = set()
    by_name = {}
    for key, (name, _) in names.items():
        by_name.setdefault(name.lower(), set()).add(key)
    for item in re.split(r"[\s,]+", text.strip()) if text else []:
        numbers = re.fullmatch(r"(\d+)/(\d+)", item)
        if numbers:
            keys.add((int(numbers.group(1)), int(numbers.group(2))))
        elif item.lower() in by_name:
            keys |= by_name[item.lower()]
        else:
            fatal(f"--allowed: no layer {item} in the layer properties")
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allowed", default="", help="layers that may differ: names of the layer properties "
                        "(every purpose) or layer/datatype, separated by spaces or commas")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout")
    parser.add_argument("--properties", default=os.path.join(kit, "asap7.lyp"))
    parser.add_argument("--technology", default=os.path.join(kit, "asap7.lyt"),
                        help="names of the layers that the properties leave out, from its layer maps")
    args = parser.parse_args()
    started = time.time()

    names = read_properties(args.properties)
    for key, entry in read_layer_maps(args.technology).items():
        names.setdefault(key, entry)
    base = {key for key, (name, _) in names.items() if name in BASE_LAYERS}
    missing = [name for name in BASE_LAYERS if not any(entry[0] == name for entry in names.values())]
    if missing:
        fatal(f"{args.properties} has no layer {' '.join(missing)}, so the base list can't be made")
    allowed = parse_allowed(args.allowed, names)
    if allowed & base:
        fatal("--allowed names base layers: " + " ".join(f"{k[0]}/{k[1]}" for k in sorted(allowed & base)))

    if db is None:
        fatal("the klayout Python module is not installed")
    before = Side(args.before)
    after = Side(args.after)
    problems = []
    if before.header() != after.header():
        problems.append(f"header differs beyond its dates: {before.header()} against {after.header()}")
    if before.top != after.top:
        fatal(f"top cells {before.top} and {after.top} differ")

    comparison = Comparison(before, after)
    differing = comparison.cell(before.top, before.top)
    old_counts = before.count(before.top)
    new_counts = after.count(after.top)

    # table
    print(f"first:  {args.before}")
    print(f"second: {args.after}")
    print(f"top cell {before.top}, {len(before.names)} and {len(after.names)} cells, "
          f"{len(before.instance_list(before.top)):,} and {len(after.instance_list(after.top)):,} top instances")
    print()
    print(f"{'layer':8} {'name':16} {'first':>12} {'second':>12}  {'differs':8} rule")
    keys = sorted(set(old_counts) | set(new_counts) | differing)
    base_hits, other_hits, allowed_hits = [], [], []
    for key in keys:
        name = " ".join(part for part in names.get(key, ("-", "")) if part)
        rule = "base" if key in base else "allowed" if key in allowed else ""
        if key in differing:
            (base_hits if key in base else allowed_hits if key in allowed else other_hits).append(f"{name} ({key[0]}/{key[1]})")
        print(f"{key[0]:>3}/{key[1]:<4} {name:16} {old_counts.get(key, 0):12,d} {new_counts.get(key, 0):12,d}  "
              f"{'yes' if key in differing else 'no':8} {rule}")
    print()
    for line in comparison.notes[:SHOWN]:
        print(f"where: {line}")
    if len(comparison.notes) > SHOWN:
        print(f"where: {len(comparison.notes) - SHOWN} more differences not shown")
    print(f"{len(keys)} layers, {len(differing)} differ; compared in {time.time() - started:.1f} s")

    if base_hits:
        problems.append("base layers differ: " + ", ".join(base_hits))
    if other_hits:
        problems.append("layers outside the allowed list differ: " + ", ".join(other_hits))
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"masks: FAIL, {len(base_hits)} base and {len(other_hits)} other layers differ beyond the allowed list")
        sys.exit(1)
    if not differing:
        print(f"masks: PASS, none of {len(keys)} layers differs")
    else:
        print(f"masks: PASS, {len(differing)} of {len(keys)} layers differ, all of them allowed: " + ", ".join(allowed_hits))


if __name__ == "__main__":
    main()
