# rdc ECO 1: the new registers on the nearest leaf of their clock tree and in
# the nearest scan chain
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
chains_in = env["ECO1_CHAINS_IN"]
chains_out = env["ECO1_CHAINS_OUT"]
report_file = env["ECO1_REPORT"]

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"source {env['FLOW_SCRIPTS']}/flow_setup.tcl")
tcl(f"read_db {env['ECO1_IN']}")
block = design.getBlock()
report = []


def log(text):
    print(f"eco1_clock_scan: {text}")
    report.append(text)


def fail(message):
    print(f"eco1_clock_scan: {message}")
    sys.exit(1)


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def um(value):
    return block.dbuToMicrons(value)


def output_net(inst):
    return next((iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


# New registers
# The cell stage leaves each new register's shift input open and its clock on
# the root net of its synthesized clock (clk_loops, clk_port).
new_flops = [inst for inst in block.getInsts() if is_flop(inst) and inst.findITerm("SI").getNet() is None]
if not new_flops:
    fail("no register with an open shift input")
log(f"new registers: {' '.join(inst.getName() for inst in new_flops)}")


# Leaves
# A leaf is a net of the tree below the root, reached through buffers, that
# clocks registers. The new register takes the leaf with a register pin
# nearest to it.
def leaves(net, seen):
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_flop(inst) and iterm.getMTerm().getName() == "CLK":
            sinks.append(inst)
        elif inst.getMaster().getName().startswith(("BUF", "CKBUF", "HB")):
            found += leaves(output_net(inst), seen)
    if sinks:
        found.append((net, sinks))
    return found


chains = [line.split() for line in open(chains_in) if line.strip() and not line.startswith("#")]
tree_of = {row[2]: row[4] for row in chains if row[1] != "-"}
trees = {}
for flop in new_flops:
    clock = flop.findITerm("CLK")
    root = clock.getNet()
    if root is None:
        fail(f"{flop.getName()} has no clock")
    here = center(flop)
    candidates = [(net, sinks) for net, sinks in leaves(root, set()) if any(s.getName() in tree_of for s in sinks)]
    if not candidates:
        fail(f"no leaf with chained registers below {root.getName()}")
    net, sinks = min(candidates, key=lambda item: min(distance(here, center(sink)) for sink in item[1]))
    nearest = min(distance(here, center(sink)) for sink in sinks)
    clock.disconnect()
    clock.connect(net)
    tree = {tree_of[sink.getName()] for sink in sinks if sink.getName() in tree_of}
    if len(tree) != 1:
        fail(f"leaf {net.getName()} clocks registers of trees {' '.join(sorted(tree))}")
    trees[flop.getName()] = tree.pop()
    driver = net.getFirstOutput().getInst()
    log(f"{flop.getName()}: clock from {root.getName()} to leaf {net.getName()} ({driver.getName()}, "
        f"{len(sinks)} registers, nearest {um(nearest):.1f} um), tree {trees[flop.getName()]}")

# Chains
# A new register goes into the link of a chain, between two registers of its
# own tree, that its detour lengthens least. No lock-up latch is needed
# there, and no link from a synchronizer's first stage to its second stage is
# cut. A chain grows by one register for each.
first_stage = re.compile(r"\.u_(?:sync|rst)_\w+\.meta(\\\[\d+\\\])?\$")


def find(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"chain member {name} is not in the design")
    return inst


for flop in new_flops:
    here = center(flop)
    tree = trees[flop.getName()]
    best = None
    for index in range(len(chains) - 1):
        a, b = chains[index], chains[index + 1]
        if a[0] != b[0] or "-" in (a[1], b[1]) or a[4] != tree or b[4] != tree or first_stage.search(a[2]):
            continue
        before, after = center(find(a[2])), center(find(b[2]))
        detour = distance(before, here) + distance(here, after) - distance(before, after)
        if best is None or detour < best[0]:
            best = (detour, index)
    if best is None:
        fail(f"no link between two registers of {tree} for {flop.getName()}")
    detour, index = best
    a, b = chains[index], chains[index + 1]
    previous, following = find(a[2]), find(b[2])
    shift_in = following.findITerm("SI")
    link = shift_in.getNet()
    shift_in.disconnect()
    flop.findITerm("SI").connect(link)
    shift_in.connect(flop.findITerm("QN").getNet())
    flop.findITerm("SE").connect(previous.findITerm("SE").getNet())
    chains.insert(index + 1, [a[0], "+", flop.getName(), flop.getMaster().getName(), tree])
    log(f"{flop.getName()}: chain {a[0]} between {a[2]} and {b[2]}, {um(detour):.1f} um longer")

# Renumber, then check the lock-up rule: a latch stands wherever the tree changes.
order = {}
for row in chains:
    if row[1] != "-":
        order[row[0]] = order.get(row[0], 0) + 1
        row[1] = str(order[row[0]])
for a, b in zip(chains, chains[1:]):
    if a[0] == b[0] and "-" not in (a[1], b[1]) and a[4] != b[4]:
        fail(f"chain {a[0]} passes from {a[4]} to {b[4]} between {a[2]} and {b[2]} without a lock-up latch")
for chain in sorted(order, key=int):
    log(f"chain {chain}: {order[chain]} registers")
with open(chains_out, "w") as file:
    file.write("# chain order instance cell tree\n")
    file.write("".join(" ".join(row) + "\n" for row in chains))

open_pins = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in new_flops for iterm in inst.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is None]
if open_pins:
    fail(f"pins left open: {' '.join(open_pins)}")
# Changed nets and cells
# Every signal net whose pins differ from the base's, and every cell that is new or
# on such a net by a pin whose net changed, is marked eco1_changed for the
# route stage.
base_db = odb.dbDatabase.create()
odb.read_db(base_db, env["ECO1_BASE_ODB"])
base_block = base_db.getChip().getBlock()


def pins(net):
    found = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    return found | {("port", bterm.getName()) for bterm in net.getBTerms()}


changed_nets = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    old = base_block.findNet(net.getName())
    if old is None or pins(old) != pins(net):
        changed_nets.append(net)
gone = [net.getName() for net in base_block.getNets() if block.findNet(net.getName()) is None]
changed_cells = []
for inst in block.getInsts():
    old = base_block.findInst(inst.getName())
    if old is None:
        changed_cells.append(inst)
        continue
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net, old_net = iterm.getNet(), old.findITerm(iterm.getMTerm().getName()).getNet()
        if (net.getName() if net else None) != (old_net.getName() if old_net else None):
            changed_cells.append(inst)
            break
for item in changed_nets + changed_cells:
    odb.dbBoolProperty_create(item, "eco1_changed", True)
log(f"changed against the base: {len(changed_nets)} nets, {len(changed_cells)} cells; {len(gone)} base nets gone")

with open(report_file, "w") as file:
    file.write("\n".join(report) + "\n")
design.writeDb(env["ECO1_OUT"])
