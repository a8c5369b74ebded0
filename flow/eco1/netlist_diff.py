#!/usr/bin/env python3
# Functional ECO, step 1: the endpoints whose logic changed between two synthesized netlists,
# and the cones of the new netlist that the patch copies into the routed database
import collections
import os
import re
import subprocess
import sys

design = "tumen_btp"
stage_dir = os.environ["STAGE_DIR"]
start_dir = os.environ["START_DIR"]
old_path = os.environ.get("OLD_NETLIST", f"{start_dir}/synth/{design}.v")
# With --check, the patched netlist takes the place of the old one, and every endpoint must
# then match the new netlist in function.
check = len(sys.argv) == 3 and sys.argv[1] == "--check"
if check:
    old_path = sys.argv[2]
new_path = os.environ.get("NEW_NETLIST", f"{stage_dir}/synth/{design}.v")
# More changed endpoints than this means that synthesis restructured unrelated logic, and
# the patch would no longer be small.
max_changed = int(os.environ.get("ECO_MAX_CHANGED", "500"))

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
TOKEN = re.compile(r"\\\S+|\d+'[bhdo][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\],.;:]")


def base_type(master):
    # AND2x2_ASAP7_75t_L -> AND2, BUFx12f_ASAP7_75t_SL -> BUF, NAND2xp5_ASAP7_75t_L -> NAND2
    name = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x(p\d+|\d+(p\d+)?)[a-z]*$", "", name)


def register_name(instance):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", instance)


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL"))


def is_macro(master):
    return master.startswith("fake")


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.parse(path)

    def bits(self, tokens, i):
        """One connection expression at tokens[i]: a list of bit names and the next index."""
        token = tokens[i]
        if token == "{":
            bits = []
            i += 1
            while tokens[i] != "}":
                part, i = self.bits(tokens, i)
                bits += part
                if tokens[i] == ",":
                    i += 1
            return bits, i + 1
        if "'" in token:
            width, value = token.split("'")
            value = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]])
            return [f"1'b{(value >> b) & 1}" for b in reversed(range(int(width)))], i + 1
        name = token[1:] if token.startswith("\\") else token
        if i + 1 < len(tokens) and tokens[i + 1] == "[":
            high = int(tokens[i + 2])
            low = high
            i += 3
            if tokens[i] == ":":
                low = int(tokens[i + 1])
                i += 2
            step = -1 if high >= low else 1
            return [f"{name}[{b}]" for b in range(high, low + step, step)], i + 1
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{b}]" for b in range(high, low + step, step)], i + 1
        return [name], i + 1

    def parse(self, path):
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "wire", "inout"):
                names = [t for t in tokens[1:] if t not in ("[", "]", ":", ",") and not t.isdigit()]
                width = None
                if tokens[1] == "[":
                    width = (int(tokens[2]), int(tokens[4]))
                for name in names:
                    name = name[1:] if name.startswith("\\") else name
                    if width:
                        self.widths[name] = width
                        step = -1 if width[0] >= width[1] else 1
                        bits = [f"{name}[{b}]" for b in range(width[0], width[1] + step, step)]
                    else:
                        bits = [name]
                    if keyword == "input":
                        self.inputs += bits
                    elif keyword == "output":
                        self.outputs += bits
                continue
            if keyword == "assign":
                sys.exit(f"assign statements are not handled: {statement.strip()[:80]}")
            master = keyword
            name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
            pins = {}
            i = 3
            while i < len(tokens) and tokens[i] == ".":
                pin = tokens[i + 1]
                if tokens[i + 3] == ")":
                    bits, i = [], i + 4
                else:
                    bits, i = self.bits(tokens, i + 3)
                    i += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if i < len(tokens) and tokens[i] == ",":
                    i += 1
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.registers = {register_name(n): n for n, (m, _) in self.cells.items() if is_register(m)}

    @staticmethod
    def is_output(master, pin):
        if is_macro(master):
            return re.match(r"\w+_out(\[|$)", pin) is not None
        return pin in OUTPUT_PINS

    def resolve(self, net):
        """The net behind any chain of buffers."""
        while net in self.driver:
            cell, _ = self.driver[net]
            master, pins = self.cells[cell]
            if not re.match(r"(BUF|HB)", master):
                break
            net = pins["A"]
        return net

    def boundary(self, net):
        """What a resolved net is at the cone's edge, or None for a gate output."""
        if net.startswith("1'b"):
            return ("const", net[3])
        if net not in self.driver:
            if net in self.inputs:
                return ("port", net)
            return ("undriven", net)
        cell, pin = self.driver[net]
        master = self.cells[cell][0]
        if is_register(master):
            return ("register", register_name(cell))
        if base_type(master) == "TIEHI":
            return ("const", "1")
        if base_type(master) == "TIELO":
            return ("const", "0")
        if is_macro(master) or base_type(master) == "ICG":
            return ("pin", cell, pin)
        return None


class Structure:
    """Gives every net an integer that is equal for structurally equal cones, ignoring sizes
    and buffers; shared by both netlists."""

    def __init__(self):
        self.table = {}

    @staticmethod
    def canonical(kind, inputs, memo):
        """Inputs in an order that does not depend on which of a cell's like pins ABC chose."""
        if re.match(r"(AND|NAND|OR|NOR|XOR|XNOR|MAJ)\d*$", kind):
            return tuple(sorted(memo[n] for _, n in inputs))
        if re.match(r"(AO|OA|AOI|OAI)\d+$", kind):
            # AND-OR and OR-AND cells: pins A1, A2, B, ... form groups by letter, and both the
            # members of a group and the groups themselves may be swapped
            groups = collections.defaultdict(list)
            for pin, net in inputs:
                groups[pin[0]].append(memo[net])
            return tuple(sorted(tuple(sorted(g)) for g in groups.values()))
        return tuple((p, memo[n]) for p, n in inputs)

    def key(self, netlist, net, memo):
        stack = [netlist.resolve(net)]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            edge = netlist.boundary(current)
            if edge is not None:
                memo[current] = self.table.setdefault(("edge",) + edge, len(self.table))
                stack.pop()
                continue
            cell, out_pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            inputs = sorted((p, netlist.resolve(n)) for p, n in pins.items() if not netlist.is_output(master, p))
            waiting = [n for _, n in inputs if n not in memo]
            if waiting:
                stack += waiting
                continue
            signature = ("gate", base_type(master), out_pin) + self.canonical(base_type(master), inputs, memo)
            memo[current] = self.table.setdefault(signature, len(self.table))
            stack.pop()
        return memo[netlist.resolve(net)]


def cone_verilog(netlist, endpoints, module, extra_inputs=()):
    """The cones of the given endpoints as one combinational module whose inputs are named
    after the boundary signals and whose outputs after the endpoints, so that both netlists
    line up by name."""
    def edge_name(edge):
        return "\\" + ":".join(edge) + " "

    wires = {}
    body = []
    inputs = set()
    stack = []
    outputs = []
    for name, net in endpoints:
        outputs.append((name, netlist.resolve(net)))
        stack.append(netlist.resolve(net))
    done = set()
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        edge = netlist.boundary(net)
        if edge is not None:
            if edge[0] == "const":
                wires[net] = f"1'b{edge[1]}"
            else:
                wires[net] = edge_name(edge)
                inputs.add(wires[net])
            continue
        wires[net] = f"\\{module}:{net} "
        cell, _ = netlist.driver[net]
        master, pins = netlist.cells[cell]
        connections = []
        for pin, bit in sorted(pins.items()):
            if netlist.is_output(master, pin):
                connections.append(f".{pin}(\\{module}:{bit} )")
            else:
                connections.append(f".{pin}(\\n:{netlist.resolve(bit)} )")
                stack.append(netlist.resolve(bit))
        body.append(f"  {master} \\{module}_cell:{cell} ({', '.join(connections)});")
    inputs |= set(extra_inputs)
    lines = [f"module {module} ({', '.join(sorted(inputs) + [chr(92) + 'e:' + n + ' ' for n, _ in outputs])});"]
    lines += [f"  input {name};" for name in sorted(inputs)]
    lines += [f"  output \\e:{name} ;" for name, _ in outputs]
    driven = set()
    for cell_line in body:
        for bit in re.findall(rf"\.\w+\((\\{module}:\S+) \)", cell_line):
            driven.add(bit)
    lines += [f"  wire {w} ;" for w in sorted(driven)]
    for line in body:
        lines.append(re.sub(r"\\n:(\S+) ", lambda m: wires.get(m.group(1), m.group(0)), line))
    for name, net in outputs:
        lines.append(f"  assign \\e:{name}  = {wires[net]};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", inputs


def functional_check(pairs, work):
    """Endpoints among the structurally changed ones whose function is unchanged, proved by
    Yosys with the cells' Liberty functions."""
    os.makedirs(work, exist_ok=True)
    # both modules get every boundary signal of either, as the miter wants equal ports
    _, old_inputs = cone_verilog(old, [(n, o) for n, o, _ in pairs], "gold")
    _, new_inputs = cone_verilog(new, [(n, m) for n, _, m in pairs], "gate")
    with open(f"{work}/old_cones.v", "w") as out:
        out.write(cone_verilog(old, [(n, o) for n, o, _ in pairs], "gold", new_inputs)[0])
    with open(f"{work}/new_cones.v", "w") as out:
        out.write(cone_verilog(new, [(n, m) for n, _, m in pairs], "gate", old_inputs)[0])
    libraries = subprocess.run(["tclsh"], input="source flow/settings.tcl; puts [cell_libs SS {L SL}]",
                               capture_output=True, text=True, check=True).stdout.split()
    # A miter with one comparison per endpoint, reduced by ABC's fraig: where an endpoint's
    # two cones are equal, both sides of its comparison end on the same signal.
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libraries]
    script += [f"read_verilog {work}/old_cones.v", f"read_verilog {work}/new_cones.v",
               "hierarchy -check", "flatten", "opt_clean",
               "miter -equiv -make_outcmp -flatten gold gate miter", "hierarchy -top miter", "opt_clean",
               "abc -g AND -script +strash;fraig,-C,5000;", "opt_clean",
               f"write_verilog -noattr {work}/miter.v"]
    with open(f"{work}/equiv.ys", "w") as out:
        out.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/equiv.log", "-s", f"{work}/equiv.ys"],
                            capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"FAIL: yosys equivalence of the changed cones, see {work}/equiv.log")
    with open(f"{work}/miter.v") as file:
        text = file.read()
    equal = set()
    for name, left, right in re.findall(r"assign \\cmp_e:(\S+)  = (\S+)  === (\S+) ;", text):
        if left == right:
            equal.add(name)
    equal |= set(re.findall(r"assign \\cmp_e:(\S+)  = 1'h1;", text))
    unproven = {n for n, _, _ in pairs} - equal
    return equal, unproven


old = Netlist(old_path)
new = Netlist(new_path)
structure = Structure()
old_memo = {}
new_memo = {}
print(f"old netlist {old_path}: {len(old.cells)} cells, {len(old.registers)} registers")
print(f"new netlist {new_path}: {len(new.cells)} cells, {len(new.registers)} registers")

# endpoints: register D pins by name without the type suffix, output ports, macro and clock-gate inputs
added = sorted(set(new.registers) - set(old.registers))
removed = sorted(set(old.registers) - set(new.registers))
candidates = []
for name in sorted(new.registers):
    if name in added:
        continue
    new_cell = new.registers[name]
    old_cell = old.registers[name]
    new_pins = new.cells[new_cell][1]
    old_pins = old.cells[old_cell][1]
    if new.boundary(new.resolve(new_pins["CLK"])) != old.boundary(old.resolve(old_pins["CLK"])):
        sys.exit(f"FAIL: the clock of {name} changed; the patch does not move registers between clocks")
    if structure.key(new, new_pins["D"], new_memo) != structure.key(old, old_pins["D"], old_memo):
        candidates.append(("register", name, old_cell, old_pins["D"], new_pins["D"]))

for port in new.outputs:
    if port not in old.outputs:
        sys.exit(f"FAIL: new output port {port}")
    if check and port.startswith("scan_out"):
        continue
    if structure.key(new, port, new_memo) != structure.key(old, port, old_memo):
        candidates.append(("port", port, port, port, port))

gate_pins = 0
for name, (master, pins) in new.cells.items():
    if not (is_macro(master) or base_type(master) == "ICG"):
        continue
    if name not in old.cells:
        sys.exit(f"FAIL: new macro or clock gate {name}")
    for pin, net in pins.items():
        if new.is_output(master, pin) or pin in ("CLK", "clk", "rclk", "wclk"):
            continue
        gate_pins += 1
        old_net = old.cells[name][1][pin]
        if structure.key(new, net, new_memo) != structure.key(old, old_net, old_memo):
            candidates.append(("pin", f"{name}/{pin}", name, old_net, net))

# ABC maps the whole design at once, so a small change moves its choices in unrelated logic
# too. Endpoints whose cones differ only in structure are proved equal and left alone.
print(f"structurally changed endpoints: {len(candidates)}")
equal, unproven = functional_check([(f"{k}:{n}", o, m) for k, n, _, o, m in candidates],
                                   f"{stage_dir}/{'check' if check else 'diff'}")
changed = [(k, n, c, m) for k, n, c, o, m in candidates if f"{k}:{n}" not in equal]
restructured = len(candidates) - len(changed)
print(f"proved equal: {restructured}, changed in function: {len(changed)}")
if check:
    lines = [f"patched netlist {old_path} against {new_path}",
             f"registers: {len(new.registers)} in the new netlist, {len(added)} missing from the patch, {len(removed)} extra",
             f"structurally different endpoints: {len(candidates)}, proved equal: {restructured}, not proved: {len(changed)}"]
    lines += [f"  not proved: {kind} {name}" for kind, name, _, _ in changed]
    with open(f"{stage_dir}/patch_check.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if changed or added or removed:
        sys.exit("FAIL: the patched netlist differs from the new netlist")
    print("patched netlist matches the new netlist at every register and output")
    sys.exit(0)

for kind, name, _, _ in changed:
    if kind == "pin":
        sys.exit(f"FAIL: the logic at {name} changed; the patch reconnects only registers and ports")

# cones to copy, back to registers, ports, macro outputs and constants
roots = [net for kind, _, _, net in changed] + [new.cells[new.registers[name]][1]["D"] for name in added]
cells = {}
edges = {}
stack = [new.resolve(net) for net in roots]
seen = set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    edge = new.boundary(net)
    if edge is not None:
        if edge[0] == "undriven":
            sys.exit(f"FAIL: undriven net {net} in a changed cone")
        if edge[0] == "pin" and base_type(new.cells[edge[1]][0]) == "ICG":
            sys.exit(f"FAIL: a clock-gate output {edge[1]} in a changed cone")
        edges[net] = edge
        continue
    cell, _ = new.driver[net]
    master, pins = new.cells[cell]
    cells[cell] = (master, {p: new.resolve(n) for p, n in pins.items() if not new.is_output(master, p)},
                   {p: n for p, n in pins.items() if new.is_output(master, p)})
    stack += cells[cell][1].values()

# new registers: clock net in the new netlist and the registers of 1.0 on the same net
neighbours = {}
clock_loads = collections.defaultdict(list)
for name, cell in new.registers.items():
    clock_loads[new.cells[cell][1]["CLK"]].append(name)
for name in added:
    master, pins = new.cells[new.registers[name]]
    if not master.startswith("DFFHQN"):
        sys.exit(f"FAIL: new register {name} is a {master}, which has no scan twin")
    others = [old.registers[n] for n in clock_loads[pins["CLK"]] if n in old.registers]
    if not others:
        sys.exit(f"FAIL: no register of 1.0 shares the clock {pins['CLK']} of {name}")
    neighbours[name] = others

# patch description for the database step, tab-separated
patch_path = f"{stage_dir}/eco_patch.txt"
with open(patch_path, "w") as out:
    for net, edge in sorted(edges.items()):
        if edge[0] == "register":
            kind = "new_register" if edge[1] in added else "register"
            cell = new.registers[edge[1]] if kind == "new_register" else old.registers[edge[1]]
            out.write(f"edge\t{net}\t{kind}\t{cell}\n")
        else:
            out.write("\t".join(("edge", net) + edge) + "\n")
    for cell, (master, inputs, outputs) in sorted(cells.items()):
        pins = "\t".join(f"{p}\t{n}" for p, n in sorted({**inputs, **outputs}.items()))
        out.write(f"cell\t{cell}\t{master}\t{pins}\n")
    for kind, name, old_cell, net in changed:
        pin = "D" if kind == "register" else "port"
        out.write(f"endpoint\t{kind}\t{old_cell}\t{pin}\t{new.resolve(net)}\n")
    for name in added:
        master, pins = new.cells[new.registers[name]]
        out.write(f"new_register\t{new.registers[name]}\t{master}\t{new.resolve(pins['D'])}\t{pins.get('QN', '')}\t"
                  + "\t".join(neighbours[name]) + "\n")

# summary by register group
groups = collections.Counter()
for kind, name, _, _ in changed:
    groups[re.sub(r"\[\d+\]", "[]", name) if kind == "register" else re.sub(r"\[\d+\]", "[]", name) + " (port)"] += 1
edge_kinds = collections.Counter(edge[0] for edge in edges.values())
lines = [
    f"endpoints compared: {len(new.registers) - len(added)} registers, {len(new.outputs)} output bits, {gate_pins} macro and clock-gate inputs",
    f"structurally changed: {len(candidates)}, of which proved equal in function: {restructured}",
    f"changed endpoints: {len(changed)} ({sum(1 for c in changed if c[0] == 'register')} registers, "
    f"{sum(1 for c in changed if c[0] == 'port')} output bits)",
    f"new registers: {len(added)}",
    f"registers of 1.0 gone from the new netlist: {len(removed)}",
    f"cells to copy: {len(cells)}, boundary signals: {len(edges)} "
    + ", ".join(f"{n} {k}" for k, n in sorted(edge_kinds.items())),
    "",
    "changed endpoints by group:",
]
lines += [f"  {count:5d}  {group}" for group, count in sorted(groups.items())]
lines += ["", "new registers:"] + [f"  {new.registers[n]}" for n in added]
if removed:
    lines += ["", "registers gone:"] + [f"  {old.registers[n]}" for n in removed]
with open(f"{stage_dir}/netlist_diff.txt", "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"patch description: {patch_path}")
if len(changed) > max_changed:
    sys.exit(f"FAIL: {len(changed)} changed endpoints, more than {max_changed}")
if removed:
    print("note: registers gone from the new netlist stay in the database; check that nothing reads them")
