#!/usr/bin/env python3
"""Holds the hand-off LEF to the outline and pin sides of the floorplan."""
import argparse
import re
import sys

ASPECT = (1.497, 1.503)
MAX_AREA = 41403.0
PIN_LAYERS = {"M4", "M5"}
SUPPLIES = {"VDD", "VSS"}


def wanted_side(name):
    if name.startswith("lane_"):
        return "west"
    if name.startswith("tmg_"):
        return "east"
    if re.match(r"^(ahb_|rpt_|hclk$)", name):
        return "north"
    return "south"


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO section")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise ValueError("no SIZE line")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[match.group(1)] = shapes
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


def read_die(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    box = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    x0, y0, x1, y1 = (int(value) / units for value in box.groups())
    return x1 - x0, y1 - y0, set(re.findall(r"^- (\S+) \+ NET", text, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die and the ports")
    args = parser.parse_args()

    failures = []
    try:
        name, width, height, pins = read_lef(args.lef)
        die_width, die_height, ports = read_die(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL: cannot read the views: {error}")
        print("check_lef: FAIL")
        return 1

    ratio = width / height
    print(f"{name}: {width} x {height} um, ratio {ratio:.4f}, area {width * height:.0f} um2, {len(pins)} pins")
    if abs(width - die_width) > 1e-3 or abs(height - die_height) > 1e-3:
        failures.append(f"LEF size {width} x {height} um, die {die_width} x {die_height} um")
    if not ASPECT[0] <= ratio <= ASPECT[1]:
        failures.append(f"outline ratio {ratio:.4f} outside {ASPECT[0]} to {ASPECT[1]}")
    if width * height > MAX_AREA:
        failures.append(f"outline area {width * height:.0f} um2 over {MAX_AREA:.0f}")

    missing = sorted(ports - set(pins) - SUPPLIES)
    if missing:
        failures.append(f"{len(missing)} ports without a LEF pin, first {missing[0]}")
    sides = {"west": 0, "east": 0, "north": 0, "south": 0}
    for pin, shapes in sorted(pins.items()):
        if pin in SUPPLIES:
            continue
        if not shapes:
            failures.append(f"pin {pin} has no shape")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        side = ("west" if x0 == 0 else "east" if abs(x1 - width) < 1e-6 else
                "north" if abs(y1 - height) < 1e-6 else "south" if y0 == 0 else "inside")
        want = wanted_side(pin)
        if side != want:
            failures.append(f"pin {pin} on the {side} side, not {want}")
        else:
            sides[side] += 1
        if layer not in PIN_LAYERS:
            failures.append(f"pin {pin} on {layer}")

    print("pins by side: " + ", ".join(f"{side} {count}" for side, count in sides.items()))
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    print("check_lef: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
