# rdc ECO 1: the cells of the patched synthesis that the routed base lacks,
# added to the base database and placed in free sites beside their loads
import bisect
import fnmatch
import os
import random
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

env = os.environ
base_odb = env["ECO1_BASE_ODB"]
patched_netlist = env["ECO1_SYNTH"]
out_odb = env["ECO1_OUT"]
report_file = env["ECO1_REPORT"]
scan_map = dict(pair.split(":") for pair in env["SCAN_FLOP_MAP"].split())
fill_cells = set(env["FILL_CELLS"].split())
padding = int(env["ECO1_PADDING"])
search_um = float(env["ECO1_SEARCH"])
broadcast = int(env["ECO1_BROADCAST"])
merge_cells = {"or": env["ECO1_OR_CELL"], "and": env["ECO1_AND_CELL"]}
inverter_cell = env["ECO1_INVERTER_CELL"]
wide_inverter_cell = env["ECO1_WIDE_INVERTER_CELL"]
wide_fanout = int(env["ECO1_WIDE_FANOUT"])
named_inputs = env["ECO1_CHANGED_INPUTS"].split()
inserted_ports = env["ECO1_INSERTED_PORTS"].split()
rewire_cone = int(env["ECO1_REWIRE_CONE"])

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"source {env['FLOW_SCRIPTS']}/flow_setup.tcl")
tcl("read_slow_corner")
tcl(f"read_db {base_odb}")
block = design.getBlock()
db = block.getDataBase()
report = []


def log(text):
    print(f"eco1_cells: {text}")
    report.append(text)


def fail(message):
    print(f"eco1_cells: {message}")
    sys.exit(1)


# Names
# Yosys writes a flat register as an escaped name such as
# \s_rsp_rdata[24]$_SDFFE_PP0P_, which OpenDB keeps with its brackets escaped.
# Both reduce to the register's own name, the part before the dollar sign.
def plain(name):
    return name.replace("\\", "").strip()


def register_key(name):
    return "reg:" + plain(name).split("$")[0]


def db_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def public(name):
    return bool(name) and re.fullmatch(r"_\d+_", name) is None and "$" not in name


# Cell functions
tcl(r"""
proc eco1_cell_pins {name} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
        return {}
    }
    set rows {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        lappend rows [list [get_name $port] [get_property $port direction] [$port function]]
    }
    $ports finish
    return $rows
}
""")
functions = {}


def compile_function(text, inputs):
    if text in ("0", "1"):
        return (lambda v: 0) if text == "0" else (lambda v: -1)
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if not names or not names <= inputs:
        return None
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"v['{match.group(0)}']", expression)
    return eval(f"lambda v: ({expression})")


def cell_functions(master):
    # Output pin -> compiled function, or None for a register, latch, clock
    # gate or macro output, which is a source
    if master not in functions:
        tcl(f"set ::eco1_rows [eco1_cell_pins {master}]")
        rows = [(tcl(f"lindex $::eco1_rows {index} 0"), tcl(f"lindex $::eco1_rows {index} 1"),
                 tcl(f"lindex $::eco1_rows {index} 2")) for index in range(int(tcl("llength $::eco1_rows")))]
        inputs = {pin for pin, direction, _ in rows if direction == "input"}
        functions[master] = {pin: compile_function(function, inputs) if function else None
                             for pin, direction, function in rows if direction == "output"}
    return functions[master]


def pin_direction(master_name, pin):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name} for the patched netlist")
    mterm = master.findMTerm(pin) or master.findMTerm(pin.split("[")[0])
    if mterm is None:
        fail(f"{master_name} has no pin {pin}")
    return mterm.getIoType()


# Signatures
# Every source (port, register, latch, clock gate or macro output) gets the
# same random stream in both designs, keyed by its name. A quarter of the bits
# each is drawn with a one-probability of 1/2, 1/4 and 3/4, and the last
# quarter with a bias of its own per source, so that wide compares and other
# rare conditions are still seen.
SEGMENT = 4096
MASK = (1 << 4 * SEGMENT) - 1
examples = []        # counterexamples of the named inputs' proof: {source key: 0 or 1}
EXAMPLE_BITS = 256   # patterns drawn around each counterexample


def source_bits(key):
    return random_bits(key) | example_bits(key) << 4 * SEGMENT


# Around each counterexample, the first pattern is the counterexample itself
# and every later one flips each source with a probability of 1/16, so that
# the rare condition that it found is met on both sides of every input.
def example_bits(key):
    generator = random.Random("example:" + key)
    bits = 0
    for index, example in enumerate(examples):
        flips = generator.getrandbits(EXAMPLE_BITS)
        for _ in range(3):
            flips &= generator.getrandbits(EXAMPLE_BITS)
        flips &= ~1
        value = ((1 << EXAMPLE_BITS) - 1 if example[key] else 0) ^ flips if key in example else generator.getrandbits(EXAMPLE_BITS)
        bits |= value << index * EXAMPLE_BITS
    return bits


def random_bits(key):
    generator = random.Random(key)
    draw = lambda: generator.getrandbits(SEGMENT)
    uniform = draw()
    low = draw() & draw()
    high = draw() | draw()
    depth = 3 + generator.randrange(3)
    own = draw()
    if generator.randrange(2):
        for _ in range(depth - 1):
            own &= draw()
    else:
        for _ in range(depth - 1):
            own |= draw()
    return uniform | (low << SEGMENT) | (high << 2 * SEGMENT) | (own << 3 * SEGMENT)


class Graph:
    def __init__(self, label):
        self.label = label
        self.driver = {}     # net -> cell
        self.source = {}     # net -> source key
        self.cells = {}      # cell -> (master, {pin: net}, {output pin: function})
        self.sinks = {}      # sink key -> net
        self.signature = {}
        self.support = {}    # net -> frozenset of source keys
        self.order = {}      # cell -> position in evaluation order
        self.override = {}   # (cell, net) -> (signature, support) that the cell reads in place of the net's

    def add_cell(self, name, master, pins, outputs):
        self.cells[name] = (master, pins, outputs)
        for pin in outputs:
            if pins.get(pin) is not None:
                self.driver[pins[pin]] = name

    def evaluate(self):
        users = {}
        pending = {}
        for cell, (master, pins, outputs) in self.cells.items():
            inputs = {net for pin, net in pins.items() if pin not in outputs and net in self.driver}
            pending[cell] = len(inputs)
            for net in inputs:
                users.setdefault(net, []).append(cell)
        for net, key in self.source.items():
            constant = key in ("const:0", "const:1")
            self.signature[net] = (MASK if key == "const:1" else 0) if constant else source_bits(key)
            self.support[net] = frozenset() if constant else frozenset([key])
        ready = [cell for cell, count in pending.items() if count == 0]
        done = 0
        while ready:
            cell = ready.pop()
            self.order[cell] = done
            done += 1
            master, pins, outputs = self.cells[cell]
            values = {}
            support = set()
            for pin, net in pins.items():
                if pin in outputs:
                    continue
                signature, net_support = self.override.get((cell, net), (self.signature.get(net, 0), self.support.get(net, frozenset())))
                values[pin] = signature
                support |= net_support
            support = frozenset(support)
            for pin, function in outputs.items():
                net = pins.get(pin)
                if net is None:
                    continue
                self.signature[net] = function(values) & MASK
                self.support[net] = support
                for user in users.get(net, []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
        if done != len(self.cells):
            fail(f"{self.label}: {len(self.cells) - done} cells on combinational loops")


# Patched netlist
text = open(patched_netlist).read()
module = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
if module is None:
    fail(f"no module in {patched_netlist}")
body = module.group(1)
identifier = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def net_bits(expression):
    expression = expression.strip()
    parts = [part.strip() for part in expression[1:-1].split(",")] if expression.startswith("{") else [expression]
    bits = []
    for part in parts:
        constant = re.fullmatch(r"(\d+)'([hb])([0-9a-fA-Fx]+)", part)
        if constant:
            value = int(constant.group(3).replace("x", "0"), 16 if constant.group(2) == "h" else 2)
            bits += [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(constant.group(1))))]
        elif part:
            bits.append(plain(part))
    return bits


patched = Graph("patched")
patched_cells = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for name in (plain(name) for name in names.split(",")):
        bits = [name]
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            if direction == "input":
                patched.source[bit] = f"port:{bit}"
            elif direction == "output":
                patched.sinks[f"port:{bit}"] = bit

for master, name, connections in re.findall(rf"^\s*(\S+)\s+({identifier})\s*\((.*?)\);", body, re.S | re.M):
    if master in ("input", "output", "inout", "wire", "reg", "assign", "module"):
        continue
    name = plain(name)
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
        bits = net_bits(expression)
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
    patched_cells[name] = (master, pins)
    is_register = master.startswith("DFFHQN")
    cell_outputs = cell_functions(master)
    outputs = {}
    for pin, net in pins.items():
        if net.startswith("1'b"):
            patched.source[net] = f"const:{net[-1]}"
        if pin_direction(master, pin) == "OUTPUT":
            function = cell_outputs.get(pin)
            if function is None:
                patched.source[net] = register_key(name) if is_register else f"inst:{name}/{pin}"
            else:
                outputs[pin] = function
        elif is_register:
            if pin == "D":
                patched.sinks[f"{register_key(name)}/D"] = net
        elif None in cell_outputs.values() or not cell_outputs:
            if pin not in ("CLK", "GCLK"):
                patched.sinks[f"inst:{name}/{pin}"] = net
    if outputs:
        patched.add_cell(name, master, pins, outputs)

for index, (lhs, rhs) in enumerate(re.findall(rf"^\s*assign\s+({identifier})\s*=\s*([^;]+);", body, re.M)):
    lhs, rhs = plain(lhs), net_bits(rhs)[0]
    if rhs.startswith("1'b"):
        patched.source[lhs] = f"const:{rhs[-1]}"
    else:
        patched.add_cell(f"assign:{index}", "assign", {"A": rhs, "Y": lhs}, {"Y": lambda v: v["A"]})
patched.evaluate()
log(f"patched synthesis: {len(patched_cells)} cells, {len(patched.source)} sources, {len(patched.sinks)} sinks")

# Base design
base = Graph("base")
base_register_cells = {}
base_iterms = {}
physical = set()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() in fill_cells or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        physical.add(inst.getName())
        continue
    is_register = master.getName().startswith(("SDFH", "DFFHQN"))
    cell_outputs = {} if master.isBlock() else cell_functions(master.getName())
    name = plain(inst.getName())
    if is_register:
        base_register_cells[register_key(name)] = inst
    pins = {}
    outputs = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        pins[pin] = net.getName()
        if iterm.isOutputSignal():
            function = cell_outputs.get(pin)
            if function is None:
                base.source[net.getName()] = register_key(name) if is_register else f"inst:{name}/{pin}"
            else:
                outputs[pin] = function
        elif is_register:
            if pin == "D":
                base.sinks[f"{register_key(name)}/D"] = net.getName()
                base_iterms[f"{register_key(name)}/D"] = iterm
        elif master.isBlock() or None in cell_outputs.values():
            if pin not in ("CLK", "GCLK"):
                base.sinks[f"inst:{name}/{pin}"] = net.getName()
                base_iterms[f"inst:{name}/{pin}"] = iterm
    if outputs:
        base.add_cell(name, master.getName(), pins, outputs)
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if bterm.getIoType() == "INPUT":
        base.source[net.getName()] = f"port:{bterm.getName()}"
    elif bterm.getIoType() == "OUTPUT":
        base.sinks[f"port:{bterm.getName()}"] = net.getName()
base.evaluate()
log(f"base design: {len(base.cells)} logic cells, {len(base.source)} sources, {len(base.sinks)} sinks")

# New and changed registers
# The sinks compared are register inputs, output ports and the inputs of
# macros, latches and clock gates. Shift inputs and enables and the scan
# ports, which scan gave the base after synthesis, are left out.
patched_registers = {key.split("/")[0] for key in patched.sinks if key.startswith("reg:")}
base_registers = {key.split("/")[0] for key in base.sinks if key.startswith("reg:")}
new_registers = sorted(patched_registers - base_registers)
new_keys = frozenset(new_registers)
missing = sorted(base_registers - patched_registers)
if missing:
    fail(f"{len(missing)} base registers not in the patched synthesis, first {missing[0]}")
def changed_inputs():
    found = []
    for key, net in sorted(patched.sinks.items()):
        if key.split("/")[0] in new_registers or key.endswith(("/SE", "/SI")):
            continue
        if key.startswith("port:") and any(fnmatch.fnmatchcase(key[5:], pattern) for pattern in inserted_ports):
            continue
        if key not in base.sinks:
            fail(f"{key} of the patched synthesis has no counterpart in the base")
        if patched.support[net] & new_keys or patched.signature[net] != base.signature.get(base.sinks[key]):
            found.append(key)
    return found


changed = changed_inputs()

# Inputs that the signatures cannot tell apart, named in the settings. Each
# must be proved to differ from the base's (below), or the stage fails.
for name in named_inputs:
    key = f"reg:{name}"
    if key not in patched.sinks or key not in base.sinks:
        fail(f"named input {name} is no register input of both designs")
    if key not in changed:
        changed.append(key)
log(f"new registers: {' '.join(key[4:] for key in new_registers)}")
log(f"changed inputs: {' '.join(key[4:] for key in changed)}")
for key in changed:
    if not key.startswith("reg:"):
        fail(f"{key} changed; the ECO handles register inputs only")

# Base nets by function
# A base net may serve a patched net whose signature and support match.
# Buffers and hold cells repeat a signature, so the net nearest its source is
# taken. Clock nets and the scan path are never taken. Signatures only
# propose; every target is proved below before anything is built.
base_by_signature = {}
excluded = set()
for inst in block.getInsts():
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and (iterm.getSigType() == "CLOCK" or iterm.getMTerm().getName() in ("SI", "SE")):
            excluded.add(net.getName())


def index_base():
    base_by_signature.clear()
    match_memo.clear()
    for net, signature in base.signature.items():
        if net not in excluded:
            base_by_signature.setdefault(signature, []).append(net)


match_memo = {}
index_base()


def buffer_input(graph, net):
    # The input net of a buffer or assignment that drives net, else None
    if net not in graph.driver:
        return None
    master, pins, outputs = graph.cells[graph.driver[net]]
    inputs = [other for pin, other in pins.items() if pin not in outputs]
    if len(inputs) == 1 and graph.signature.get(inputs[0]) == graph.signature[net]:
        return inputs[0]
    return None


def buffer_depth(net):
    depth = 0
    while (net := buffer_input(base, net)) is not None and depth < 64:
        depth += 1
    return depth


def base_match(net, inverted=False, forbidden=frozenset()):
    if (net, inverted) not in match_memo:
        signature = patched.signature[net]
        if inverted:
            signature = ~signature & MASK
        candidates = [other for other in base_by_signature.get(signature, [])
                      if base.support[other] == patched.support[net]]
        match_memo[net, inverted] = sorted(candidates, key=lambda other: (buffer_depth(other), other))
    return next((other for other in match_memo[net, inverted] if other not in forbidden), None)


base_source_nets = {}
for net, key in sorted(base.source.items()):
    base_source_nets.setdefault(key, net)


# Cone copy
# A patched net is served, in this order, by its source's base net (a base
# register or port), a base net of the same function, a new inverter on a base
# net of the inverse function, or a copy of its driving cell whose inputs are
# served the same way; buffers are not copied. New registers serve their own
# outputs. A strict plan takes base nets at sources only.
class Planner:
    def __init__(self, strict, forbidden=frozenset()):
        self.strict = strict
        self.forbidden = forbidden
        self.plan = {}

    def match(self, net, inverted=False):
        return None if self.strict else base_match(net, inverted, self.forbidden)

    def serve(self, net):
        if net in self.plan:
            return self.plan[net]
        key = patched.source.get(net)
        if key in new_keys:
            node = ("register", key)
        elif key in ("const:0", "const:1"):
            node = ("constant", key[-1])
        elif key is not None:
            if key not in base_source_nets:
                fail(f"source {key} of a patched cone is not in the base")
            node = ("base", base_source_nets[key])
        elif self.match(net) is not None:
            node = ("base", self.match(net))
        elif buffer_input(patched, net) is not None:
            node = self.serve(buffer_input(patched, net))
        else:
            cell = patched.driver[net]
            master, pins, outputs = patched.cells[cell]
            if self.match(net, True) is not None and self.cost(net) > 1:
                node = ("inverter", self.match(net, True), net)
            else:
                node = ("copy", cell, {pin: self.serve(other) for pin, other in pins.items() if pin not in outputs}, net)
        self.plan[net] = node
        return node

    def cost(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen or net in patched.source or self.match(net) is not None:
            return 0
        seen.add(net)
        if buffer_input(patched, net) is not None:
            return self.cost(buffer_input(patched, net), seen)
        if self.match(net, True) is not None:
            return 1
        master, pins, outputs = patched.cells[patched.driver[net]]
        return 1 + sum(self.cost(other, seen) for pin, other in pins.items() if pin not in outputs)


def node_cost_set(nodes):
    seen = set()
    return sum(node_cost(node, seen) for node in nodes)


def node_cost(node, seen):
    if node[0] in ("base", "register") or id(node) in seen:
        return 0
    seen.add(id(node))
    if node[0] in ("inverter", "constant"):
        return 1
    if node[0] == "merge":
        return 1 + node_cost(node[3], seen)
    return 1 + sum(node_cost(child, seen) for child in node[2].values())


# A changed register that keeps its base input beside one new term takes
# that term through an OR or AND cell at its pin, where that adds fewer cells
# than its whole new cone. The terms tried are the patched nets that read a
# new register and nothing outside the register's new input cone. The
# read-data bits take the status flags so, and the base multiplexer in front
# of them stays.
def merges(key):
    wanted = patched.signature[patched.sinks[key]]
    old = base.signature[base.sinks[key]]
    support = patched.support[patched.sinks[key]]
    found = []
    for net, signature in patched.signature.items():
        if net in patched.source or not patched.support[net] & new_keys or not patched.support[net] <= support:
            continue
        if old | signature == wanted:
            found.append(("or", net))
        if old & signature == wanted:
            found.append(("and", net))
    return found


def plan_targets(strict, keys):
    planner = Planner(strict)
    chosen = {}
    for key in keys:
        node = planner.serve(patched.sinks[key])
        if key in changed:
            best = (node_cost(node, set()), node)
            for operation, net in merges(key):
                merged = ("merge", operation, base.sinks[key], planner.serve(net))
                cost = node_cost(merged, set())
                if cost < best[0]:
                    best = (cost, merged)
            node = best[1]
        chosen[key] = node
    return chosen, planner


# Proof
# Each target's new input, as planned on the base nets, is proved equal to
# the patched synthesis' by Yosys's SAT solver, with the registers, ports and
# macro outputs of both as shared free inputs (the cut of the sign-off
# equivalence check).
moved_loads = {}   # (base cell, base net) -> plan node of the function that the cell reads instead


class Miter:
    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.names = {}
        self.count = 0

    def fresh(self, prefix):
        self.count += 1
        return f"{prefix}{self.count}"

    def source(self, key):
        if key in ("const:0", "const:1"):
            return f"1'b{key[-1]}"
        if key not in self.inputs:
            self.inputs[key] = f"s{len(self.inputs)}"
        return self.inputs[key]

    def cone(self, graph, net, side):
        if (side, net) in self.names:
            return self.names[side, net]
        if net in graph.source:
            name = self.source(graph.source[net])
        elif net not in graph.driver:
            name = "1'b0"
        else:
            name = self.fresh("n")
            self.names[side, net] = name
            master, pins, outputs = graph.cells[graph.driver[net]]
            if master == "assign":
                self.lines.append(f"  assign {name} = {self.cone(graph, pins['A'], side)};")
            else:
                connections = []
                for pin, other in pins.items():
                    if other is None:
                        continue
                    if pin in outputs:
                        connections.append(f".{pin}({name})" if other == net else f".{pin}()")
                    elif graph is base and (graph.driver[net], other) in moved_loads:
                        connections.append(f".{pin}({self.node(moved_loads[graph.driver[net], other])})")
                    else:
                        connections.append(f".{pin}({self.cone(graph, other, side)})")
                self.lines.append(f"  {master} {self.fresh('c')} ({', '.join(connections)});")
        self.names[side, net] = name
        return name

    def node(self, node):
        if ("node", id(node)) in self.names:
            return self.names["node", id(node)]
        kind = node[0]
        if kind == "base":
            name = self.cone(base, node[1], "base")
        elif kind == "register":
            name = self.source(node[1])
        elif kind == "constant":
            name = f"1'b{node[1]}"
        elif kind == "inverter":
            name = self.fresh("n")
            self.lines.append(f"  assign {name} = ~{self.cone(base, node[1], 'base')};")
        elif kind == "merge":
            name = self.fresh("n")
            operator = "|" if node[1] == "or" else "&"
            self.lines.append(f"  assign {name} = {self.cone(base, node[2], 'base')} {operator} {self.node(node[3])};")
        else:
            name = self.fresh("n")
            master, pins, outputs = patched.cells[node[1]]
            connections = [f".{pin}({self.node(child)})" for pin, child in node[2].items()]
            connections.append(f".{next(iter(outputs))}({name})")
            self.lines.append(f"  {master} {self.fresh('c')} ({', '.join(connections)});")
        self.names["node", id(node)] = name
        return name


def prove(chosen, label, models=None):
    # models, if given, collects a counterexample of each output not proved
    miter = Miter()
    outputs = []
    for index, (key, node) in enumerate(chosen.items()):
        left = miter.node(node)
        right = miter.cone(patched, patched.sinks[key], "patched")
        miter.lines.append(f"  assign miss{index} = {left} ^ {right};")
        outputs.append(f"miss{index}")
    path = f"{out_odb[:-4]}_{label}_miter.v"
    with open(path, "w") as file:
        ports = list(miter.inputs.values()) + outputs
        file.write(f"module miter ({', '.join(ports)});\n")
        file.write("".join(f"  input {name};\n" for name in miter.inputs.values()))
        file.write("".join(f"  output {name};\n" for name in outputs))
        file.write("\n".join(miter.lines) + "\nendmodule\n")
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in env["SLOW_LIBS"].split()
                      if re.search(r"_(AO|OA|INVBUF|SIMPLE)_", lib))
    script += f" read_verilog {path}; hierarchy -top miter; flatten;"
    show = " -show-inputs" if models is not None else ""
    script += "".join(f" sat -prove {name} 0{show};" for name in outputs)
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, env=dict(env, TMPDIR="/tmp"))
    verdicts = re.findall(r"SAT proof finished - (?:no model found: (SUCCESS)|model found: (FAIL))", result.stdout)
    if result.returncode or len(verdicts) != len(outputs):
        fail(f"the {label} proof did not run: {result.stdout[-2000:]}{result.stderr[-2000:]}")
    if models is not None:
        keys = {name: key for key, name in miter.inputs.items()}
        for chunk in result.stdout.split("SAT proof finished - ")[1:]:
            if chunk.startswith("model found"):
                values = dict(re.findall(r"^\s*\\(s\d+)\s+(\d+)\s", chunk, re.M))
                if set(values) != set(keys):
                    fail(f"the {label} proof's counterexample names {len(values)} of {len(keys)} inputs")
                models.append({keys[name]: int(value) for name, value in values.items()})
    return {key: success == "SUCCESS" for key, (success, _) in zip(chosen, verdicts)}


# The named inputs' counterexamples join the signatures as patterns of their
# own, so that the rare condition under which they differ is seen by the
# rewiring and the cone copy below, as the random patterns' conditions are.
if named_inputs:
    models = []
    same = prove({f"reg:{name}": ("base", base.sinks[f"reg:{name}"]) for name in named_inputs}, "named", models)
    unchanged = [key[4:] for key, equal in same.items() if equal]
    if unchanged:
        fail(f"named inputs equal to the base's: {' '.join(unchanged)}")
    log(f"named inputs proved changed: {' '.join(named_inputs)}")
    examples.extend(models)
    MASK = (1 << 4 * SEGMENT + len(examples) * EXAMPLE_BITS) - 1
    patched.evaluate()
    base.evaluate()
    index_base()
    changed = changed_inputs()
    unseen = [name for name in named_inputs if f"reg:{name}" not in changed]
    if unseen:
        fail(f"named inputs still equal on the signatures with {len(examples)} counterexamples: {' '.join(unseen)}")
    log(f"{len(examples)} counterexamples added to the signatures; changed inputs now: {' '.join(key[4:] for key in changed)}")

# Rewiring points
# A group of changed inputs often differs from the base through one shared
# net, such as a load enable. Moving that net's loads to a net of the new
# function mends the whole group with a few cells, where a copy of each
# input's cone would take several cells per input. A set of loads qualifies
# when, with those loads moved, every sink that they reach takes the patched
# function on every signature bit: the changed inputs mended, the other
# sinks unchanged. Each bit is one pattern, so two passes over the loads'
# fan-out, with the net at 0 and at 1, give the bits where it must be 1 and
# those where it is seen at all. A net's loads are tried all together, then
# those that qualify alone. The new function is a base net, or a patched net
# served without any base net that a moved load reaches. The fan-outs of two
# rewirings never meet, and every sink of each is proved below.
base_users = {}
for cell, (master, pins, outputs) in base.cells.items():
    for pin, net in pins.items():
        if pin not in outputs:
            base_users.setdefault(net, []).append(cell)
base_sink_keys = {}
for key, net in base.sinks.items():
    base_sink_keys.setdefault(net, []).append(key)
bterm_nets = {bterm.getNet().getName() for bterm in block.getBTerms() if bterm.getNet() is not None}
inserted_sinks = {key for key in base.sinks if key.startswith("port:")
                  and any(fnmatch.fnmatchcase(key[5:], pattern) for pattern in inserted_ports)}


def fanin_nets(graph, net, found):
    stack = [net]
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        if net in graph.driver:
            master, pins, outputs = graph.cells[graph.driver[net]]
            stack += [other for pin, other in pins.items() if pin not in outputs]
    return found


def leaf_loads(net):
    # The (cell, net) pins that read net's function, through buffers and
    # delay cells, which keep their function and loads
    pins, stack = set(), [net]
    while stack:
        net = stack.pop()
        for cell in base_users.get(net, []):
            master, cell_pins, outputs = base.cells[cell]
            output = next((cell_pins[pin] for pin in outputs if cell_pins.get(pin) is not None), None)
            if output is not None and buffer_input(base, output) == net:
                stack.append(output)
            else:
                pins.add((cell, net))
    return frozenset(pins)


def buffer_output(cell, net):
    master, pins, outputs = base.cells[cell]
    output = next((pins[pin] for pin in outputs if pins.get(pin) is not None), None)
    return output if output is not None and buffer_input(base, output) == net else None


def compress(net, loads):
    # The same loads, with a buffer moved whole where every pin under it
    # moves, so that the new function drives the base's buffer tree
    moved = set()

    def subtree(net):
        cells, nets, stack = set(), set(), [net]
        while stack:
            net = stack.pop()
            nets.add(net)
            for cell in base_users.get(net, []):
                output = buffer_output(cell, net)
                if output is None:
                    cells.add((cell, net))
                else:
                    stack.append(output)
        return cells, nets

    def walk(net):
        for cell in base_users.get(net, []):
            output = buffer_output(cell, net)
            if output is None:
                if (cell, net) in loads:
                    moved.add((cell, net))
                continue
            under, nets = subtree(output)
            whole = under <= loads and not any(base_sink_keys.get(other) or other in bterm_nets for other in nets)
            if whole and under:
                moved.add((cell, net))
            elif under & loads:
                walk(output)

    walk(net)
    return frozenset(moved)


def fanout_cone(loads):
    cells, nets, stack = set(), set(), [cell for cell, net in loads]
    while stack:
        cell = stack.pop()
        if cell in cells:
            continue
        cells.add(cell)
        if len(cells) > rewire_cone:
            return None
        master, pins, outputs = base.cells[cell]
        for pin in outputs:
            if pins.get(pin) is not None and pins[pin] not in nets:
                nets.add(pins[pin])
                stack += base_users.get(pins[pin], [])
    return sorted(cells, key=base.order.get), nets


def cone_values(cells, loads, value):
    values = {}
    for cell in cells:
        master, pins, outputs = base.cells[cell]
        inputs = {pin: value if (cell, other) in loads else values.get(other, base.signature.get(other, 0))
                  for pin, other in pins.items() if pin not in outputs}
        for pin, function in outputs.items():
            if pins.get(pin) is not None:
                values[pins[pin]] = function(inputs) & MASK
    return values


def requirement(loads):
    # (care, value, mended inputs, fan-out nets) where a function read at
    # these pins gives every sink its patched function, else the first sink
    # that no such function serves, or None past the cone limit
    cone = fanout_cone(loads)
    if cone is None:
        return None
    cells, nets = cone
    low = cone_values(cells, loads, 0)
    high = cone_values(cells, loads, MASK)
    care = value = 0
    mended = []
    for other in sorted(nets):
        for key in base_sink_keys.get(other, []):
            if key not in patched.sinks or key in inserted_sinks:
                return other
            want = patched.signature[patched.sinks[key]]
            seen = low[other] ^ high[other]
            need = ~(high[other] ^ want) & seen & MASK
            if (low[other] ^ want) & ~seen & MASK or (need ^ value) & care & seen:
                return other
            value |= need
            care |= seen
            if key in changed:
                mended.append(key)
    return care, value, mended, nets


changed_registers = [key for key in changed if key.split("/")[0] not in new_keys]
base_pool = set()
patched_pool = set()
for key in changed_registers:
    fanin_nets(base, base.sinks[key], base_pool)
    fanin_nets(patched, patched.sinks[key], patched_pool)
base_pool -= excluded

# A net's leaf loads are tried all together; while a sink fails, the loads
# that reach it are left on the net.
candidates = []
for net in sorted(base_pool):
    if net not in base.driver or net in bterm_nets or buffer_input(base, net) is not None:
        continue
    loads = leaf_loads(net)
    while loads:
        found = requirement(loads)
        if not isinstance(found, str):
            break
        loads = frozenset(pin for pin in loads if found not in fanout_cone([pin])[1])
    if loads and found is not None and found[2]:
        candidates.append((net, loads) + found)
log(f"rewiring: {len(base_pool)} base nets in the changed inputs' cones, {len(candidates)} load sets that mend some")

taken = set()
mended_keys = set()
rewirings = []
for net, users, care, value, mended, nets in sorted(candidates, key=lambda item: (-len(item[4]), len(item[1]), item[0])):
    if nets & taken or set(mended) & mended_keys:
        continue
    forbidden = frozenset(taken | nets)
    options = []
    for other in sorted(base_pool - forbidden):
        for inverted in (False, True):
            signature = base.signature[other] ^ (MASK if inverted else 0)
            if not (signature ^ value) & care:
                node = ("inverter", other, other) if inverted else ("base", other)
                options.append((1 if inverted else 0, other, node, signature, base.support[other]))
    planner = Planner(False, forbidden)
    for other in sorted(patched_pool):
        if not (patched.signature[other] ^ value) & care and other not in patched.source:
            options.append((planner.cost(other), other, planner.serve(other), patched.signature[other], patched.support[other]))
    if not options:
        continue
    cost, source, node, signature, support = min(options, key=lambda option: option[:2])
    before = node_cost_set([Planner(False).serve(patched.sinks[key]) for key in mended])
    if cost >= before:
        continue
    pins = compress(net, users)
    again = requirement(pins)
    if isinstance(again, tuple) and sorted(again[2]) == sorted(mended):
        users, nets = pins, again[3]
    sinks = [key for other in nets for key in base_sink_keys.get(other, [])]
    rewirings.append((net, users, node, sinks))
    for pin in users:
        moved_loads[pin] = node
        base.override[pin] = (signature, support)
    taken |= nets
    mended_keys |= set(mended)
    log(f"rewiring {len(users)} loads of {net} to {source}, {cost} cells against {before} for its "
        f"{len(mended)} inputs: {' '.join(key[4:] for key in sorted(mended))}")

if rewirings:
    # A rewiring with any sink not proved is dropped.
    verdicts = prove({key: ("base", base.sinks[key]) for net, users, node, sinks in rewirings for key in sinks}, "rewire")
    for net, users, node, sinks in list(rewirings):
        if not all(verdicts[key] for key in sinks):
            log(f"rewiring {net}: not proved, dropped")
            rewirings.remove((net, users, node, sinks))
            for pin in users:
                del moved_loads[pin]
                del base.override[pin]
    proved_sinks = {key for net, users, node, sinks in rewirings for key in sinks}
    log(f"rewiring proved for {len(rewirings)} load sets, {len(proved_sinks)} sinks")

    # The base's functions after the rewiring, for the cone copy below
    base.evaluate()
    index_base()
    for key in proved_sinks:
        if patched.signature[patched.sinks[key]] != base.signature[base.sinks[key]]:
            fail(f"{key} proved but its signature differs after the rewiring")
    log(f"mended by rewiring: {' '.join(key[4:] for key in changed if key in proved_sinks)}")
    changed = [key for key in changed if key not in proved_sinks]

target_keys = [key for key in sorted(patched.sinks) if key.split("/")[0] in new_keys or key in changed]
targets, planner = plan_targets(False, target_keys)
proved = prove(targets, "plan")
failed = [key for key, good in proved.items() if not good]
for key in target_keys:
    log(f"target {key[4:]}: {'proved' if proved[key] else 'NOT proved'} ({node_cost(targets[key], set())} cells of its own)")
if failed:
    # A signature that matched by chance: those targets take a strict plan.
    strict, strict_planner = plan_targets(True, failed)
    proved = prove(strict, "strict")
    if not all(proved.values()):
        fail(f"strict plan not proved for {' '.join(key for key, good in proved.items() if not good)}")
    targets.update(strict)
    log(f"strict plan for {' '.join(key[4:] for key in failed)}: proved")

# Build
new_cells = []
new_nets = []
register_cells = {}
built = {}


def master_for(name):
    master = db.findMaster(name)
    if master is None:
        fail(f"no master {name}")
    return master


def create_net(name):
    if not public(name) or block.findNet(db_name(name)) is not None:
        name = f"eco1_net_{len(new_nets)}"
    net = odb.dbNet_create(block, db_name(name))
    new_nets.append(net)
    return net


def create_cell(master, name=None):
    inst = odb.dbInst_create(block, master_for(master), db_name(name) if name else f"eco1_cell_{len(new_cells)}")
    if inst is None:
        fail(f"cannot create {name or master}")
    new_cells.append(inst)
    return inst


# New registers go in as the scan twins of their synthesized flops, so that
# they are placed at their final width, on the root net of their synthesized
# clock. The next stage moves them to a leaf of that tree and connects the
# shift enable and chain.
for key in new_registers:
    name = next(cell for cell, (master, pins) in patched_cells.items() if register_key(cell) == key)
    master, pins = patched_cells[name]
    match = re.fullmatch(r"(DFFHQNx\d)_ASAP7_75t_(\w+)", master)
    if match is None or match.group(1) not in scan_map:
        fail(f"new register {name} is a {master}, which has no scan twin")
    inst = create_cell(f"{scan_map[match.group(1)]}_ASAP7_75t_{match.group(2)}", name)
    register_cells[key] = inst
    inst.findITerm("QN").connect(create_net(f"{key[4:]}_qn"))
    clock = block.findNet(db_name(pins["CLK"]))
    if clock is None:
        fail(f"no clock net {pins['CLK']} for {name} in the base")
    inst.findITerm("CLK").connect(clock)


# A new pin joins an input port behind its port buffer, never on the port's
# own net.
def port_buffered(net):
    if not any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
        return net
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
        fail(f"input port net {net.getName()} has no single port buffer")
    return next(iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()).getNet()


def realize(node):
    kind = node[0]
    if kind == "base":
        return port_buffered(block.findNet(node[1]))
    if kind == "register":
        return register_cells[node[1]].findITerm("QN").getNet()
    if id(node) in built:
        return built[id(node)]
    if kind == "constant":
        master, pin = (env["TIEHI_CELL"] if node[1] == "1" else env["TIELO_CELL"]).split()
        inst = create_cell(master)
        net = create_net("")
        inst.findITerm(pin).connect(net)
    elif kind == "inverter":
        inst = create_cell(inverter_cell)
        inst.findITerm("A").connect(port_buffered(block.findNet(node[1])))
        net = create_net(node[2])
        inst.findITerm("Y").connect(net)
    elif kind == "merge":
        inst = create_cell(merge_cells[node[1]])
        inst.findITerm("A").connect(block.findNet(node[2]))
        inst.findITerm("B").connect(realize(node[3]))
        net = create_net("")
        inst.findITerm("Y").connect(net)
    else:
        cell, inputs, patched_net = node[1], node[2], node[3]
        master, pins, outputs = patched.cells[cell]
        inst = create_cell(master)
        for pin, child in inputs.items():
            inst.findITerm(pin).connect(realize(child))
        net = create_net(patched_net)
        inst.findITerm(next(iter(outputs))).connect(net)
    built[id(node)] = net
    return net


rewired = []
for net, users, node, sinks in rewirings:
    function = realize(node)
    moved = [iterm for read in {net for cell, net in users} for iterm in block.findNet(read).getITerms()
             if iterm.isInputSignal() and (plain(iterm.getInst().getName()), read) in users]
    if len(moved) < len(users):
        fail(f"{len(users) - len(moved)} loads of {net} not found")
    for iterm in moved:
        iterm.disconnect()
        iterm.connect(function)
    rewired.append(f"{len(moved)} loads of {net} -> {function.getName()}")
for key, node in targets.items():
    net = realize(node)
    if key.split("/")[0] in new_registers:
        register_cells[key.split("/")[0]].findITerm(key.split("/")[1]).connect(net)
    else:
        iterm = base_iterms[key]
        old = iterm.getNet()
        iterm.disconnect()
        iterm.connect(net)
        rewired.append(f"{key[4:]}: {old.getName()} -> {net.getName()}")

# The cone copy leaves the patched synthesis' buffers out, so a new inverter
# may carry their whole load.
for inst in new_cells:
    if inst.getMaster().getName() == inverter_cell:
        loads = len(inst.findITerm("Y").getNet().getITerms()) - 1
        if loads > wide_fanout:
            inst.swapMaster(master_for(wide_inverter_cell))
            log(f"{inst.getName()} drives {loads} pins: {wide_inverter_cell}")

kinds = {}
for inst in new_cells:
    kinds[inst.getMaster().getName()] = kinds.get(inst.getMaster().getName(), 0) + 1
registers = sum(count for name, count in kinds.items() if name.startswith("SDFH"))
reused = set()


def collect_base(node, seen):
    if id(node) in seen:
        return
    seen.add(id(node))
    if node[0] in ("base", "inverter"):
        reused.add(node[1])
    elif node[0] == "merge":
        reused.add(node[2])
        collect_base(node[3], seen)
    elif node[0] == "copy":
        for child in node[2].values():
            collect_base(child, seen)


seen_nodes = set()
for node in list(targets.values()) + [rewiring[2] for rewiring in rewirings]:
    collect_base(node, seen_nodes)
log(f"cells added: {len(new_cells)}, {registers} registers and {len(new_cells) - registers} gates "
    f"(plan: 4 flag registers, 30 to 60 gates)")
for name in sorted(kinds):
    log(f"  {kinds[name]:4d} {name}")
for line in rewired:
    log(f"rewired {line}")
log(f"base nets read by new cells: {len(reused)}")

# Placement
# Each new cell is drawn to the pins it connects: every pin of a new net, and
# the nearest pin of a base net. A new register is drawn by its inputs only,
# so that it stands beside the registers whose state it samples, and its
# output makes the long run to the read path. It then takes the nearest run of free sites
# (filler only) that holds it with ECO1_PADDING free sites on either side, so
# that no neighbour's pin stands against it; the fillers in that run go, and
# the fill stage fills the sites left over.
new_ids = {inst.getId() for inst in new_cells}
flop_names = {inst.getName() for inst in register_cells.values()}
new_net_ids = {net.getId() for net in new_nets}


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def fixed_points(net):
    points = []
    for iterm in net.getITerms():
        if iterm.getInst().getId() not in new_ids:
            points.append(center(iterm.getInst().getBBox()))
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if found:
            points.append((x, y))
    return points


links = {}
for inst in new_cells:
    entries = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if inst.getName() in flop_names and not iterm.isInputSignal():
            continue
        others = [other.getInst() for other in net.getITerms()
                  if other.getInst().getId() in new_ids and other.getInst().getId() != inst.getId()]
        points = fixed_points(net)
        if net.getId() in new_net_ids:
            weight = 1.0 / max(1, len(others) + len(points))
            entries += [("cell", other, weight) for other in others]
            entries += [("point", point, weight) for point in points]
        elif points:
            entries.append(("nearest", points, 1.0))
    links[inst.getId()] = entries
# A new register stands at the centre of the base registers whose state it
# samples, leaving out those read by more than ECO1_BROADCAST registers (the
# resets and the set load), or beside the new register it copies.
readers = {}
for key, net in patched.sinks.items():
    if key.startswith("reg:"):
        for source in patched.support[net]:
            readers[source] = readers.get(source, 0) + 1
place = {}
pending = dict(register_cells)
while pending:
    progress = False
    for key, inst in sorted(pending.items()):
        support = patched.support[patched.sinks[f"{key}/D"]] - {key}
        if any(source in pending for source in support):
            continue
        points = [center(base_register_cells[source].getBBox()) for source in support
                  if source in base_register_cells and readers[source] <= broadcast]
        if not points:
            points = [place[register_cells[source].getId()] for source in support if source in register_cells]
        if not points:
            fail(f"{key[4:]} samples no register of its own")
        place[inst.getId()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        log(f"{key[4:]} beside {len(points)} registers, pulled to "
            f"({block.dbuToMicrons(place[inst.getId()][0]):.1f}, {block.dbuToMicrons(place[inst.getId()][1]):.1f})")
        del pending[key]
        progress = True
    if not progress:
        fail(f"new registers sample only each other: {' '.join(pending)}")

# Gates follow their pins, the new registers held where they stand.
everything = []
for inst in new_cells:
    if inst.getName() in flop_names:
        continue
    points = [entry[1] for entry in links[inst.getId()] if entry[0] == "point"]
    points += [place[entry[1].getId()] for entry in links[inst.getId()] if entry[0] == "cell" and entry[1].getName() in flop_names]
    points += [p for entry in links[inst.getId()] if entry[0] == "nearest" for p in entry[1]]
    everything += points
    if points:
        place[inst.getId()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
middle = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))
for inst in new_cells:
    place.setdefault(inst.getId(), middle)
gates_only = [inst for inst in new_cells if inst.getName() not in flop_names]
for _ in range(200):
    moved = {}
    for inst in gates_only:
        here = place[inst.getId()]
        total = 0.0
        x = y = 0.0
        for kind, item, weight in links[inst.getId()]:
            if kind == "cell":
                point = place[item.getId()]
            elif kind == "point":
                point = item
            else:
                point = min(item, key=lambda p: abs(p[0] - here[0]) + abs(p[1] - here[1]))
            x += weight * point[0]
            y += weight * point[1]
            total += weight
        moved[inst.getId()] = (x / total, y / total)
    for key, value in moved.items():
        place[key] = ((place[key][0] + value[0]) / 2, (place[key][1] + value[1]) / 2)

# Free runs per row
rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
site_width = rows[0].getSite().getWidth()
occupied = {row.getName(): [] for row in rows}
fillers = {row.getName(): [] for row in rows}
row_bottoms = sorted({row.getBBox().yMin() for row in rows})
rows_at = {}
for row in rows:
    rows_at.setdefault(row.getBBox().yMin(), []).append(row)


def rows_over(box):
    first = max(0, bisect.bisect_right(row_bottoms, box.yMin()) - 1)
    for y in row_bottoms[first:bisect.bisect_left(row_bottoms, box.yMax())]:
        for row in rows_at[y]:
            rbox = row.getBBox()
            if box.yMin() < rbox.yMax() and box.yMax() > rbox.yMin() and box.xMin() < rbox.xMax() and box.xMax() > rbox.xMin():
                yield row


for inst in block.getInsts():
    if inst.getId() in new_ids:
        continue
    box = inst.getBBox()
    for row in rows_over(box):
        (fillers if inst.getMaster().getName() in fill_cells else occupied)[row.getName()].append(
            (box.xMin(), box.xMax(), inst))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    for row in rows_over(box):
        occupied[row.getName()].append((box.xMin(), box.xMax(), None))


def free_runs(row):
    rbox = row.getBBox()
    runs = []
    x = rbox.xMin()
    for low, high, _ in sorted(occupied[row.getName()], key=lambda item: item[0]):
        if low > x:
            runs.append((x, low))
        x = max(x, high)
    if x < rbox.xMax():
        runs.append((x, rbox.xMax()))
    return runs


search = block.micronsToDbu(search_um)
order = sorted(new_cells, key=lambda inst: (not inst.getMaster().getName().startswith("SDFH"), -inst.getMaster().getWidth(), inst.getName()))
removed = []
for inst in order:
    width = inst.getMaster().getWidth()
    tx, ty = place[inst.getId()]
    tx -= width / 2
    best = None
    for row in rows:
        rbox = row.getBBox()
        dy = abs(rbox.yMin() + rbox.dy() / 2 - ty)
        if dy > search:
            continue
        for low, high in free_runs(row):
            first = low + padding * site_width
            last = high - padding * site_width - width
            if last < first:
                continue
            x = min(max(tx, first), last)
            x = rbox.xMin() + round((x - rbox.xMin()) / site_width) * site_width
            if x < first:
                x += site_width
            if x > last:
                x -= site_width
            if x < first or x > last:
                continue
            cost = abs(x - tx) + dy
            if best is None or cost < best[0]:
                best = (cost, row, x)
    if best is None:
        fail(f"no free run within {search_um} um for {inst.getName()}")
    cost, row, x = best
    inst.setOrient(row.getOrient())
    inst.setLocation(x, row.getBBox().yMin())
    inst.setPlacementStatus("PLACED")
    low, high = x - padding * site_width, x + width + padding * site_width
    occupied[row.getName()].append((low, high, inst))
    for filler in [entry for entry in fillers[row.getName()] if entry[0] < high and entry[1] > low]:
        fillers[row.getName()].remove(filler)
        removed.append(filler[2].getName())
        odb.dbInst_destroy(filler[2])
    log(f"placed {inst.getName()} ({inst.getMaster().getName()}) at "
        f"({block.dbuToMicrons(x):.3f}, {block.dbuToMicrons(row.getBBox().yMin()):.3f}), "
        f"{block.dbuToMicrons(cost):.1f} um from its pull")
log(f"fillers removed: {len(removed)}")

# Legality, with every base cell held
held = [inst for inst in block.getInsts() if inst.getId() not in new_ids and inst.getPlacementStatus() == "PLACED"]
before = {inst.getId(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()}
for inst in held:
    inst.setPlacementStatus("LOCKED")
names = " ".join("{" + inst.getName() + "}" for inst in new_cells)
tcl(f"set_placement_padding -instances [get_cells {{{names}}}] -left {padding} -right {padding}")
tcl("detailed_placement")
for inst in held:
    inst.setPlacementStatus("PLACED")
tcl("global_connect")
tcl("check_placement -verbose")
tcl("check_supply_pins")
moved = [inst.getName() for inst in block.getInsts() if inst.getId() in before and inst.getId() not in new_ids
         and before[inst.getId()] != (inst.getLocation(), inst.getOrient())]
if moved:
    fail(f"{len(moved)} base cells moved, first {moved[0]}")
shifted = [inst.getName() for inst in new_cells if before[inst.getId()][0] != inst.getLocation()]
log(f"legalization moved {len(shifted)} new cells{': ' + ' '.join(shifted) if shifted else ''}")

with open(report_file, "w") as file:
    file.write("\n".join(report) + "\n")
    file.write("# fillers removed\n" + "\n".join(removed) + "\n")
design.writeDb(out_odb)
