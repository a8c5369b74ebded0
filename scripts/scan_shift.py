#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist, chain by chain, in Icarus."""

import argparse
import gzip
import os
import re
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIB_GROUPS = ("AO_{vt}_SS_nldm_211120", "INVBUF_{vt}_SS_nldm_220122", "OA_{vt}_SS_nldm_211120",
              "SIMPLE_{vt}_SS_nldm_211120", "SEQ_{vt}_SS_nldm_220123")
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
MACRO_MODELS = ("macros/fakeram_256x64.v", "macros/fakeregfile_64x64.v", "macros/fakeregfile_32x46.v")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
SCAN_PORTS = 16
HEADER = ["chain", "clock", "length", "inversions", "first", "flop,", "last", "flop"]

# Yosys read_liberty leaves out the clock gates (statetable), so each gets this model: the
# enable latch is open while CLK is low, as in the cell.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"FAIL: {message}")
    print("scan-shift: FAIL")
    sys.exit(1)


def plain(name):
    """Instance name without Verilog or odb escapes."""
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def read_chains(path):
    if not os.path.exists(path):
        fail(f"no chain list {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    rows = [line for line in lines if line.strip()]
    if not rows:
        fail(f"{path} is empty")
    if rows[0].split() != HEADER:
        fail(f"{path}: header not understood: {rows[0]!r}")
    chains = {}
    for row in rows[1:]:
        match = re.fullmatch(r"\s*(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*", row)
        if not match:
            fail(f"{path}: line not understood: {row!r}")
        number, clock, length, inversions, first, last = match.groups()
        number = int(number)
        if number in chains or number >= SCAN_PORTS:
            fail(f"{path}: chain {number} repeated or beyond scan_in[{SCAN_PORTS - 1}]")
        if int(length) < 1:
            fail(f"{path}: chain {number} is empty")
        chains[number] = dict(clock=clock, length=int(length), inversions=int(inversions),
                              first=plain(first), last=plain(last))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def read_netlist(path):
    """Module types and instance names of the top module."""
    if not os.path.exists(path):
        fail(f"no netlist {path}")
    masters = set()
    instances = {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.add(match.group(1))
                instances[plain(match.group(2))] = match.group(1)
    if not instances:
        fail(f"{path}: no cell instances found")
    return masters, instances


def liberty_models(out_dir, flavors):
    """Cell models from the kit's SS Liberty, one file per threshold flavor."""
    files = []
    for flavor in sorted(flavors):
        target = os.path.join(out_dir, f"cells_{flavor}.v")
        files.append(target)
        if os.path.exists(target):
            continue
        reads = []
        for group in LIB_GROUPS:
            name = os.path.join(LIB_DIR, f"asap7sc7p5t_{group.format(vt=FLAVORS[flavor])}.lib")
            if not os.path.exists(name):
                name += ".gz"
            if not os.path.exists(name):
                fail(f"Liberty file {name} missing")
            reads.append(f"read_liberty -ignore_miss_func {name}")
        script = "; ".join(reads + [f"write_verilog -noattr {target}.part"])
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode:
            fail(f"yosys read_liberty: {result.stderr.strip()[-500:]}")
        os.replace(target + ".part", target)
    return files


def modules_in(path):
    with open(path) as handle:
        return set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", default="build/checks/scan")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    chains = read_chains(args.chains)
    masters, instances = read_netlist(args.netlist)
    print(f"netlist {args.netlist}: {len(instances)} instances, {len(masters)} cell types")
    print(f"chains {args.chains}: {len(chains)} chains, {sum(c['length'] for c in chains.values())} flops")

    # chain ends must be scan flops of this netlist
    for number, chain in sorted(chains.items()):
        for end in ("first", "last"):
            master = instances.get(chain[end])
            if master is None:
                fail(f"chain {number}: {end} flop {chain[end]} is not in the netlist")
            if not master.startswith("SDF"):
                fail(f"chain {number}: {end} flop {chain[end]} is a {master}")

    # models: Liberty cells, own clock gates, macros, empty physical cells
    flavors = {m.rsplit("_", 1)[1] for m in masters if "_ASAP7_75t_" in m}
    unknown_flavors = flavors - set(FLAVORS)
    if unknown_flavors:
        fail(f"cells of unknown flavor {sorted(unknown_flavors)}")
    sources = liberty_models(args.out, flavors)
    known = set().union(*(modules_in(f) for f in sources))
    for model in MACRO_MODELS:
        known |= modules_in(model)
    extra = os.path.join(args.out, "extra_cells.v")
    with open(extra, "w") as handle:
        for master in sorted(masters - known):
            if master.startswith("ICG"):
                handle.write(ICG_MODEL.format(name=master))
            elif PHYSICAL_ONLY.match(master):
                handle.write(f"module {master} ();\nendmodule\n")
            else:
                fail(f"no simulation model for {master}")
    sources += [extra, *MACRO_MODELS]

    # chain table for the bench: length and inversion per scan port
    table = os.path.join(args.out, "chains.hex")
    with open(table, "w") as handle:
        for number in range(SCAN_PORTS):
            chain = chains.get(number)
            handle.write("0\n0\n" if chain is None else f"{chain['length']:x}\n{chain['inversions'] % 2:x}\n")

    binary = os.path.join(args.out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", "tb/sim/scan_shift_tb.sv",
               args.netlist, *sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        print(result.stdout + result.stderr)
        fail("iverilog could not build the bench")
    result = subprocess.run(["vvp", "-n", binary, f"+chains={table}"], capture_output=True, text=True)
    output = result.stdout + result.stderr
    lines = output.splitlines()
    for line in lines:
        if not line.startswith("chain") and re.match(r"\s*\d+\s", line):
            number = int(line.split()[0])
            line += f"  {chains[number]['clock']}"
        print(line)
    if result.returncode or not any(line == "scan shift: PASS" for line in lines):
        fail("the bench found mismatches or did not finish")
    reported = [line for line in lines if re.match(r"\s*\d+\s+\d+\s+\d\s+\d+\s+\d+$", line)]
    if len(reported) != len(chains):
        fail(f"{len(reported)} chains reported, {len(chains)} listed")
    print("scan-shift: PASS")


if __name__ == "__main__":
    main()
