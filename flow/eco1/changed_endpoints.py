#!/usr/bin/env python3
"""Registers and output ports whose logic differs between two elaborated netlists.

Usage: changed_endpoints.py OLD.json NEW.json OUT.txt

Both netlists are Yosys JSON of the generic gates before mapping (flow/eco1/elaborate.tcl).
Each endpoint's cone is hashed down to registers, input ports, macro outputs and constants;
registers are matched by name without Yosys's $_TYPE_ suffix. Inputs of commutative gates are
hashed in sorted order, because Yosys may connect them either way round.
"""
import collections
import hashlib
import json
import re
import sys

COMMUTATIVE = {"$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_"}


def register_name(cell):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", cell)


def is_register(kind):
    return "DFF" in kind or "DLATCH" in kind


class Design:
    def __init__(self, path):
        with open(path) as file:
            module = json.load(file)["modules"]["tumen_btp"]
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, index)
        self.inputs = {}
        self.outputs = {}
        for port, entry in module["ports"].items():
            for index, bit in enumerate(entry["bits"]):
                if entry["direction"] == "input":
                    self.inputs[bit] = f"{port}[{index}]"
                else:
                    self.outputs[f"{port}[{index}]"] = bit
        self.memo = {}

    def inputs_of(self, cell):
        return sorted((pin, tuple(self.key(bit) for bit in bits))
                      for pin, bits in cell["connections"].items()
                      if cell["port_directions"].get(pin) == "input")

    def key(self, bit):
        if isinstance(bit, str):
            return "constant " + bit
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.inputs:
            key = "port " + self.inputs[bit]
        elif bit not in self.driver:
            key = "undriven"
        else:
            name, pin, index = self.driver[bit]
            cell = self.cells[name]
            if is_register(cell["type"]) or not cell["type"].startswith("$"):
                key = f"{register_name(name)}.{pin}[{index}]"
            else:
                self.memo[bit] = "loop"
                inputs = self.inputs_of(cell)
                if cell["type"] in COMMUTATIVE:
                    inputs = sorted(value for _, value in inputs)
                key = hashlib.md5(repr((cell["type"], inputs)).encode()).hexdigest()
        self.memo[bit] = key
        return key

    def endpoints(self):
        result = {}
        for port, bit in self.outputs.items():
            result["output " + port] = self.key(bit)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if is_register(kind):
                inputs = [entry for entry in self.inputs_of(cell) if entry[0] != "C"]
                result["register " + register_name(name)] = hashlib.md5(repr((kind, inputs)).encode()).hexdigest()
            elif not kind.startswith("$"):
                result["macro " + name] = hashlib.md5(repr((kind, self.inputs_of(cell))).encode()).hexdigest()
        return result


sys.setrecursionlimit(200000)
old = Design(sys.argv[1]).endpoints()
new = Design(sys.argv[2]).endpoints()
changed = sorted(name for name in new if name in old and new[name] != old[name])
added = sorted(name for name in new if name not in old)
removed = sorted(name for name in old if name not in new)

with open(sys.argv[3], "w") as out:
    for label, names in (("changed", changed), ("new", added), ("removed", removed)):
        for name in names:
            out.write(f"{label} {name}\n")

groups = collections.Counter(re.sub(r"\[\d+\]", "[]", name) for name in changed + added)
print(f"endpoints compared: {len(old)} in the old netlist, {len(new)} in the new")
print(f"changed {len(changed)}, new {len(added)}, removed {len(removed)}")
for group, count in sorted(groups.items()):
    print(f"{count:6d}  {group}")
if removed:
    print("removed: " + " ".join(removed[:20]))
