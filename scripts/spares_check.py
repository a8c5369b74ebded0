#!/usr/bin/env python3
"""Spare cells of release 1.3 against the module composition, from the dump of scripts/spares.tcl.
With --claimed, the spares that a later fix uses are checked as used cells and the rest as 1.3's."""

import argparse
import os
import re
import sys

TIE_MASTER = "TIELOx1_ASAP7_75t_L"
CLASSES = {"spare", "tie", "function", "tap", "fill", "macro", "clocknet"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT"}
UNPLACED = {"NONE", "UNPLACED"}
SPARE_NAME = re.compile(r"spare_([a-z0-9]+)_([0-9]{2})_([a-z0-9]+)")
TIE_KIND = re.compile(r"tie([0-9]+)")
CHAIN_HEADER = ["chain", "clock", "length", "inversions", "first", "flop,", "last", "flop"]
SHOWN = 12

# fields after the tag of each dump line
FIELDS = {"units": 1, "die": 4, "core": 4, "master": 3, "inst": 7, "fill": 2, "pin": 4,
          "net": 2, "netpin": 4, "netport": 3, "end": 3}


def fatal(message):
    print(f"FAIL: {message}")
    print("spares: FAIL")
    sys.exit(1)


class Findings:
    def __init__(self):
        self.total = 0
        self.shown = {}

    def fail(self, check, message):
        self.total += 1
        count = self.shown.get(check, 0) + 1
        self.shown[check] = count
        if count <= SHOWN:
            print(f"FAIL: {check}: {message}")

    def close(self, check):
        count = self.shown.get(check, 0)
        if count > SHOWN:
            print(f"FAIL: {check}: {count - SHOWN} more not shown")
        print(f"{check}: {'ok' if not count else f'{count} failures'}")
        print()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fatal(f"{where}: not a number: {text!r}")


def read_dump(path):
    if not os.path.exists(path):
        fatal(f"no dump {path}")
    dump = {"masters": {}, "insts": {}, "pins": {}, "nets": {}, "fill": {}}
    ended = None
    current = None
    pin_lines = 0
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            where = f"{path}:{count}"
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            if ended:
                fatal(f"{where}: line after the end line")
            fields = line.split("\t")
            tag = fields[0]
            if FIELDS.get(tag) != len(fields) - 1:
                fatal(f"{where}: line not understood: {line[:120]!r}")
            values = fields[1:]

            if tag == "units":
                dump["units"] = number(values[0], where)
            elif tag in ("die", "core"):
                dump[tag] = [number(value, where) for value in values]
            elif tag == "master":
                dump["masters"][values[0]] = (number(values[1], where), number(values[2], where))
            elif tag == "fill":
                dump["fill"][values[0]] = int(number(values[1], where))
            elif tag == "inst":
                name, master, x, y, kind, status, dont_touch = values
                if name in dump["insts"]:
                    fatal(f"{where}: instance {name} repeated")
                if kind not in CLASSES or dont_touch not in ("0", "1"):
                    fatal(f"{where}: line not understood: {line[:120]!r}")
                dump["insts"][name] = dict(master=master, x=number(x, where), y=number(y, where), kind=kind,
                                           status=status, dont_touch=dont_touch == "1")
            elif tag == "pin":
                inst, pin, direction, net = values
                if inst not in dump["insts"] or dump["insts"][inst]["kind"] not in ("spare", "tie"):
                    fatal(f"{where}: pin of {inst}, which is no spare or tie of the dump")
                if direction not in DIRECTIONS:
                    fatal(f"{where}: direction {direction!r}")
                pins = dump["pins"].setdefault(inst, {})
                if pin in pins:
                    fatal(f"{where}: pin {inst}/{pin} repeated")
                pins[pin] = (direction, None if net == "-" else net)
                pin_lines += 1
            elif tag == "net":
                if values[0] in dump["nets"]:
                    fatal(f"{where}: net {values[0]} repeated")
                current = values[0]
                dump["nets"][current] = dict(size=int(number(values[1], where)), pins=[], ports=[])
            elif tag in ("netpin", "netport"):
                if values[0] != current:
                    fatal(f"{where}: pin of net {values[0]} outside its net's lines")
                if values[-1] not in DIRECTIONS:
                    fatal(f"{where}: direction {values[-1]!r}")
                group = "pins" if tag == "netpin" else "ports"
                dump["nets"][current][group].append(tuple(values[1:]))
            else:
                ended = [int(number(value, where)) for value in values]

    if not ended:
        fatal(f"{path}: no end line, so the dump was cut short")
    if ended != [len(dump["insts"]), pin_lines, len(dump["nets"])]:
        fatal(f"{path}: end line counts {ended}, the dump holds {len(dump['insts'])} instances, "
              f"{pin_lines} pins and {len(dump['nets'])} nets")
    for key in ("units", "die", "core"):
        if key not in dump:
            fatal(f"{path}: no {key} line")
    if not dump["insts"]:
        fatal(f"{path}: no instances")
    for name, net in dump["nets"].items():
        if net["size"] != len(net["pins"]) + len(net["ports"]):
            fatal(f"{path}: net {name} should have {net['size']} pins, the dump lists "
                  f"{len(net['pins']) + len(net['ports'])}")
    for name, inst in dump["insts"].items():
        if inst["master"] not in dump["masters"]:
            fatal(f"{path}: instance {name} of master {inst['master']}, which has no size")
    for inst, pins in dump["pins"].items():
        for pin, (_, net) in pins.items():
            if net is not None and net not in dump["nets"]:
                fatal(f"{path}: net {net} of {inst}/{pin} has no net lines")
    return dump


def read_composition(path):
    if not os.path.exists(path):
        fatal(f"no module composition {path}")
    kinds = {}
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not re.fullmatch(r"[a-z0-9]+", fields[0]) or TIE_KIND.fullmatch(fields[0]) \
                    or not fields[2].isdigit() or int(fields[2]) < 1 or fields[0] in kinds:
                fatal(f"{path}:{count}: line not understood: {line.rstrip()!r}")
            kinds[fields[0]] = dict(master=fields[1], group=int(fields[2]))
    if not kinds:
        fatal(f"{path} names no spare kind")
    return kinds


def read_chain_names(path):
    if not os.path.exists(path):
        fatal(f"no chain list {path}")
    with open(path) as handle:
        rows = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not rows or rows[0].split() != CHAIN_HEADER:
        fatal(f"{path}: empty, or its header is not understood")
    names = []
    for row in rows[1:]:
        match = re.fullmatch(r"\s*(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*", row)
        if not match:
            fatal(f"{path}: line not understood: {row!r}")
        names += [match.group(5), match.group(6)]
    if not names:
        fatal(f"{path} lists no chain")
    return names


def read_claimed(path, dump, kinds):
    """Spare name -> (gate, kind) from a claimed-spare list: a header, then gate, kind, spare, master, ..."""
    if not os.path.exists(path):
        fatal(f"no claimed-spare list {path}")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    if not rows or rows[0][:4] != ["gate", "kind", "spare", "master"]:
        fatal(f"{path}: empty, or its header is not gate, kind, spare, master")
    claimed = {}
    for row in rows[1:]:
        if len(row) < 4:
            fatal(f"{path}: line not understood: {chr(9).join(row)!r}")
        gate, kind, name, master = row[:4]
        match = SPARE_NAME.fullmatch(name)
        inst = dump["insts"].get(name)
        if name in claimed:
            fatal(f"{path}: {name} claimed twice")
        if inst is None or inst["kind"] != "spare" or not match:
            fatal(f"{path}: {name} is no spare of the dump")
        if kind not in kinds or match.group(3) != kind or inst["master"] != master:
            fatal(f"{path}: {name} is {inst['master']}, of kind {match.group(3)}, not {kind} {master}")
        claimed[name] = (gate, kind)
    return claimed


def flavour(master):
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
    return match.group(1) if match else "other"


def module_name(region, index):
    return f"spare_{region}_{index}"


def inventory(dump, kinds, expected, findings):
    check = "inventory"
    groups = sorted({kind["group"] for kind in kinds.values()})
    modules = {}
    for name, inst in dump["insts"].items():
        if inst["kind"] not in ("spare", "tie"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            findings.fail(check, f"{name}: name is not spare_<region>_<nn>_<kind>")
            continue
        region, index, kind = match.groups()
        tie = TIE_KIND.fullmatch(kind)
        if (inst["kind"] == "tie" and not tie) or (inst["kind"] == "spare" and kind not in kinds):
            findings.fail(check, f"{name}: kind {kind} is in no group of the composition")
            continue
        module = modules.setdefault((region, index), {"spares": {}, "ties": {}})
        if tie:
            module["ties"][int(tie.group(1))] = name
            want = TIE_MASTER
        else:
            module["spares"][kind] = name
            want = kinds[kind]["master"]
        if inst["master"] != want:
            findings.fail(check, f"{name} is {inst['master']}, not {want}")
        if not inst["dont_touch"]:
            findings.fail(check, f"{name} has no dont_touch")
        if inst["status"] in UNPLACED:
            findings.fail(check, f"{name} is not placed")

    for (region, index), module in sorted(modules.items()):
        missing = [kind for kind in kinds if kind not in module["spares"]]
        missing += [f"tie{group}" for group in groups if group not in module["ties"]]
        extra = [f"tie{group}" for group in module["ties"] if group not in groups]
        if missing:
            findings.fail(check, f"{module_name(region, index)} lacks {' '.join(missing)}")
        if extra:
            findings.fail(check, f"{module_name(region, index)} has {' '.join(extra)}, of no group")
    if len(modules) != expected:
        findings.fail(check, f"{len(modules)} spare modules, {expected} expected")

    # tables
    area = {}
    for name, inst in dump["insts"].items():
        if inst["kind"] in ("spare", "tie"):
            width, height = dump["masters"][inst["master"]]
            area[name] = width * height
    by_kind = {}
    regions = {}
    for (region, _), module in modules.items():
        names = list(module["spares"].items()) + [("tie", name) for name in module["ties"].values()]
        for kind, name in names:
            entry = by_kind.setdefault(kind, [0, 0.0])
            entry[0] += 1
            entry[1] += area[name]
        entry = regions.setdefault(region, [0, 0, 0])
        entry[0] += 1
        entry[1] += len(module["spares"])
        entry[2] += len(module["ties"])
    spare_count = sum(by_kind.get(kind, [0])[0] for kind in kinds)
    print(f"{len(modules)} modules, {spare_count} spare cells, {by_kind.get('tie', [0])[0]} ties")
    print(f"{'kind':8} {'master':24} {'group':>5} {'cells':>6} {'area um2':>9}")
    for kind, row in list(kinds.items()) + [("tie", dict(master=TIE_MASTER, group="-"))]:
        cells, total = by_kind.get(kind, (0, 0.0))
        print(f"{kind:8} {row['master']:24} {row['group']:>5} {cells:6d} {total:9.2f}")
    spare_area = sum(total for kind, (_, total) in by_kind.items() if kind != "tie")
    tie_area = by_kind.get("tie", [0, 0.0])[1]
    x0, y0, x1, y1 = dump["core"]
    core_area = (x1 - x0) * (y1 - y0)
    print(f"area: spares {spare_area:.2f} um2, ties {tie_area:.2f} um2, together "
          f"{100.0 * (spare_area + tie_area) / core_area:.3f}% of the core ({core_area:.1f} um2)")
    print()

    print(f"{'flavour':8} {'cells':>6} {'area um2':>9}")
    flavours = {}
    for name, cell_area in area.items():
        entry = flavours.setdefault(flavour(dump["insts"][name]["master"]), [0, 0.0])
        entry[0] += 1
        entry[1] += cell_area
    for name, (cells, total) in sorted(flavours.items()):
        print(f"{name:8} {cells:6d} {total:9.2f}")
    print()

    print(f"{'region':8} {'modules':>7} {'spares':>6} {'ties':>5}")
    for region, (count, spares, ties) in sorted(regions.items()):
        print(f"{region:8} {count:7d} {spares:6d} {ties:5d}")
    findings.close(check)
    return modules


def tie_net(region, index, group):
    return f"spare_{region}_{index}_tie{group}_net"


def check_ties(dump, kinds, modules, findings, claimed=()):
    check = "ties"
    groups = sorted({kind["group"] for kind in kinds.values()})
    inputs = 0
    for (region, index), module in sorted(modules.items()):
        prefix = module_name(region, index) + "_"
        for group in groups:
            net_name = tie_net(region, index, group)
            tie = module["ties"].get(group)
            driver = None
            if tie:
                outputs = [(pin, net) for pin, (direction, net) in dump["pins"].get(tie, {}).items()
                           if direction != "INPUT"]
                if len(outputs) == 1 and outputs[0][1] == net_name:
                    driver = f"{tie}/{outputs[0][0]}"
                else:
                    findings.fail(check, f"{tie} does not drive {net_name} (outputs {outputs})")
            net = dump["nets"].get(net_name)
            if net is None:
                continue
            drivers = [f"{inst}/{pin}" for inst, pin, direction in net["pins"] if direction != "INPUT"]
            drivers += [f"port {port}" for port, direction in net["ports"] if direction != "OUTPUT"]
            if driver is None or drivers != [driver]:
                findings.fail(check, f"{net_name} is driven by {' '.join(drivers) or 'nothing'}, "
                                     f"not by its tie alone")
            outside = [f"{inst}/{pin}" for inst, pin, direction in net["pins"]
                       if direction != "OUTPUT" and not inst.startswith(prefix)]
            outside += [f"port {port}" for port, direction in net["ports"] if direction != "INPUT"]
            if outside:
                findings.fail(check, f"{net_name} has loads outside {module_name(region, index)}: "
                                     f"{' '.join(outside[:4])}{' ...' if len(outside) > 4 else ''}")

        for kind, name in sorted(module["spares"].items()):
            if name in claimed:
                continue
            net_name = tie_net(region, index, kinds[kind]["group"])
            for pin, (direction, net) in sorted(dump["pins"].get(name, {}).items()):
                if direction != "INPUT":
                    continue
                inputs += 1
                if net is None:
                    findings.fail(check, f"{name}/{pin} is floating")
                elif net != net_name:
                    findings.fail(check, f"{name}/{pin} is on {net}, not on {net_name}")
    print(f"{inputs} spare inputs checked against their group's tie net")
    findings.close(check)


def check_outputs(dump, modules, findings, claimed=()):
    check = "outputs"
    outputs = 0
    for module in modules.values():
        for name in module["spares"].values():
            if name in claimed:
                continue
            for pin, (direction, net) in sorted(dump["pins"].get(name, {}).items()):
                if direction == "INPUT":
                    continue
                outputs += 1
                if net is None:
                    continue
                others = [f"{inst}/{other}" for inst, other, _ in dump["nets"][net]["pins"]
                          if (inst, other) != (name, pin)]
                others += [f"port {port}" for port, _ in dump["nets"][net]["ports"]]
                if others:
                    findings.fail(check, f"{name}/{pin} drives {net}, which reaches "
                                         f"{' '.join(others[:4])}{' ...' if len(others) > 4 else ''}")
    print(f"{outputs} spare outputs checked, each must be unconnected")
    findings.close(check)


def check_scan(dump, kinds, modules, chains, findings, claimed=()):
    check = "scan"
    names = read_chain_names(chains)
    for name in names:
        inst = dump["insts"].get(name)
        if inst is None:
            findings.fail(check, f"chain flop {name} of {chains} is not in the database")
        elif inst["kind"] in ("spare", "tie"):
            findings.fail(check, f"{name} is a scan chain end in {chains}")
    flops = 0
    for (region, index), module in sorted(modules.items()):
        for kind, name in sorted(module["spares"].items()):
            pins = dump["pins"].get(name, {})
            if "CLK" not in pins or name in claimed:
                continue
            flops += 1
            net_name = tie_net(region, index, kinds[kind]["group"])
            for pin, (direction, net) in sorted(pins.items()):
                if direction == "INPUT" and net != net_name:
                    findings.fail(check, f"{name}/{pin} is on {net or 'no net'}, not on {net_name}, "
                                         f"so the flop may be in a chain")
    print(f"{len(names)} chain ends in {chains}, {flops} spare flops with every input on their tie")
    findings.close(check)


def net_ends(dump, net, inst, pin):
    """Drivers and loads of a net, the given pin left out."""
    drivers, loads = [], []
    for other, other_pin, direction in dump["nets"][net]["pins"]:
        if (other, other_pin) == (inst, pin):
            continue
        if direction != "INPUT":
            drivers.append(f"{other}/{other_pin}")
        if direction != "OUTPUT":
            loads.append(f"{other}/{other_pin}")
    for port, direction in dump["nets"][net]["ports"]:
        if direction != "OUTPUT":
            drivers.append(f"port {port}")
        if direction != "INPUT":
            loads.append(f"port {port}")
    return drivers, loads


def check_claimed(dump, kinds, modules, claimed, findings):
    check = "claimed"
    ties = {tie_net(region, index, group) for region, index in modules
            for group in {kind["group"] for kind in kinds.values()}}
    inputs = outputs = 0
    print(f"{'spare':24} {'gate':10} {'pin':4} net")
    for name, (gate, _) in sorted(claimed.items()):
        for pin, (direction, net) in sorted(dump["pins"].get(name, {}).items()):
            print(f"{name:24} {gate:10} {pin:4} {net or '-'}")
            if direction == "INPUT":
                inputs += 1
                if net is None:
                    findings.fail(check, f"{name}/{pin} is floating")
                    continue
                drivers, _ = net_ends(dump, net, name, pin)
                tied = any(dump["insts"].get(other, {}).get("kind") == "tie"
                           for other, _, other_direction in dump["nets"][net]["pins"] if other_direction != "INPUT")
                if net in ties or tied:
                    findings.fail(check, f"{name}/{pin} is still tied, on {net}")
                elif not drivers:
                    findings.fail(check, f"{name}/{pin} is on {net}, which nothing drives")
            else:
                outputs += 1
                if net is None:
                    findings.fail(check, f"{name}/{pin} is unconnected")
                    continue
                _, loads = net_ends(dump, net, name, pin)
                if not loads:
                    findings.fail(check, f"{name}/{pin} drives {net}, which has no load")
    print(f"{len(claimed)} claimed spares: {inputs} inputs checked to be driven and on no tie net, "
          f"{outputs} outputs to have a load")
    findings.close(check)


def left_inventory(dump, kinds, modules, claimed):
    print(f"{'kind':8} {'master':24} {'cells':>6} {'claimed':>7} {'left':>6}")
    for kind, row in kinds.items():
        cells = [module["spares"][kind] for module in modules.values() if kind in module["spares"]]
        used = sum(1 for name in cells if name in claimed)
        print(f"{kind:8} {row['master']:24} {len(cells):6d} {used:7d} {len(cells) - used:6d}")
    total = sum(len(module["spares"]) for module in modules.values())
    print(f"spares left after the claim: {total - len(claimed)} of {total}")
    print()


def check_reach(dump, kinds, modules, bar, findings, claimed=()):
    check = "reach"
    try:
        import numpy as np
    except ImportError:
        findings.fail(check, "numpy is not installed, so the distances can't be measured")
        findings.close(check)
        return
    cells = [(name, inst) for name, inst in dump["insts"].items()
             if inst["kind"] == "function" and inst["status"] not in UNPLACED]
    unplaced = sum(1 for inst in dump["insts"].values() if inst["kind"] == "function" and inst["status"] in UNPLACED)
    if not cells:
        findings.fail(check, "no placed function cell")
        findings.close(check)
        return
    points = np.array([(inst["x"], inst["y"]) for _, inst in cells])
    worst = np.zeros(len(cells))
    worst_kind = np.zeros(len(cells), dtype=int)
    print(f"{len(cells)} placed function cells{f', {unplaced} unplaced ones left out' if unplaced else ''}, "
          f"{f'bar {bar:g} um' if bar is not None else 'no bar'} (Manhattan, centre to centre)"
          f"{', claimed spares left out' if claimed else ''}")
    print(f"{'kind':8} {'spares':>6} {'median':>7} {'p99':>7} {'worst':>7}  cell")
    kind_names = list(kinds)
    placed = {}
    for k, kind in enumerate(kind_names):
        spares = [(module["spares"][kind], dump["insts"][module["spares"][kind]]) for module in modules.values()
                  if kind in module["spares"]]
        spares = [(name, inst) for name, inst in spares if inst["status"] not in UNPLACED and name not in claimed]
        if not spares:
            findings.fail(check, f"no placed spare {kind}")
            continue
        targets = np.array([(inst["x"], inst["y"]) for _, inst in spares])
        placed[kind] = (spares, targets)
        nearest = np.empty(len(cells))
        for start in range(0, len(cells), 4096):
            block = points[start:start + 4096]
            distance = np.abs(block[:, None, 0] - targets[None, :, 0]) + np.abs(block[:, None, 1] - targets[None, :, 1])
            nearest[start:start + len(block)] = distance.min(axis=1)
        farther = nearest > worst
        worst[farther] = nearest[farther]
        worst_kind[farther] = k
        far = int(nearest.argmax())
        print(f"{kind:8} {len(spares):6d} {np.median(nearest):7.2f} {np.percentile(nearest, 99):7.2f} "
              f"{nearest[far]:7.2f}  {cells[far][0]}")
    if findings.shown.get(check):
        findings.close(check)
        return

    far = int(worst.argmax())
    name, inst = cells[far]
    kind = kind_names[worst_kind[far]]
    spares, targets = placed[kind]
    nearest = int((np.abs(targets[:, 0] - inst["x"]) + np.abs(targets[:, 1] - inst["y"])).argmin())
    spare_name, spare = spares[nearest]
    print(f"worst: {worst[far]:.2f} um from {name} ({inst['master']}) at ({inst['x']:.2f}, {inst['y']:.2f}) "
          f"to {spare_name} at ({spare['x']:.2f}, {spare['y']:.2f})")
    print("percentiles of each cell's distance to its farthest kind: " +
          ", ".join(f"p{p:g} {np.percentile(worst, p):.2f}" for p in (50, 90, 99, 99.9)) + f", max {worst[far]:.2f} um")
    if bar is None:
        # no bar: 5 um steps up to the worst cell
        step = 5.0
        for k in range(int(worst[far] // step) + 1):
            low, high = step * k, step * (k + 1)
            count = int(((worst >= low) & (worst < high)).sum())
            label = f"{low:.1f} to {high:.1f} um"
            print(f"  {label:18} {count:9d} {100.0 * count / len(cells):6.2f}%")
        findings.close(check)
        return
    step = bar / 4.0
    for k in range(4):
        low, high = step * k, step * (k + 1)
        count = int(((worst >= low) & ((worst <= bar) if k == 3 else (worst < high))).sum())
        label = f"{low:.1f} to {high:.1f} um"
        print(f"  {label:18} {count:9d} {100.0 * count / len(cells):6.2f}%")
    count = int((worst > bar).sum())
    label = f"over {bar:.1f} um"
    print(f"  {label:18} {count:9d} {100.0 * count / len(cells):6.2f}%")
    if count:
        findings.fail(check, f"{count} function cells have a spare kind farther than {bar:g} um, "
                             f"worst {worst[far]:.2f} um at {name}")
    findings.close(check)


def reach_bar(text):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"invalid bar: {text!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--composition", default="flow/eco3/module.tsv")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--modules", type=int, required=True)
    parser.add_argument("--reach-um", type=reach_bar, required=True, help="bar in um, or none to measure only")
    parser.add_argument("--claimed", help="claimed-spare list of a later fix")
    args = parser.parse_args()

    kinds = read_composition(args.composition)
    dump = read_dump(args.dump)
    counts = {}
    for inst in dump["insts"].values():
        counts[inst["kind"]] = counts.get(inst["kind"], 0) + 1
    print(f"dump {args.dump}: " + ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in
                                            ("function", "clocknet", "macro", "tap", "spare", "tie")) +
          f", {sum(dump['fill'].values())} filler")
    print()

    claimed = read_claimed(args.claimed, dump, kinds) if args.claimed else {}
    findings = Findings()
    modules = inventory(dump, kinds, args.modules, findings)
    if args.claimed:
        left_inventory(dump, kinds, modules, claimed)
        check_claimed(dump, kinds, modules, claimed, findings)
    check_ties(dump, kinds, modules, findings, claimed)
    check_outputs(dump, modules, findings, claimed)
    check_scan(dump, kinds, modules, args.chains, findings, claimed)
    check_reach(dump, kinds, modules, args.reach_um, findings, claimed)

    if findings.total:
        print(f"spares: FAIL ({findings.total})")
        sys.exit(1)
    print("spares: PASS")


if __name__ == "__main__":
    main()
