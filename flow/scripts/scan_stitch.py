# rdc scan chains: stitch the placed scan flops, lock-up latches between clock trees
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
out = env["FLOW_OUT"]
chain_count = int(env["SCAN_CHAINS"])


def fail(message):
    print(f"scan: {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(f"{out}/place.odb")
block = design.getBlock()
database = block.getDataBase()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


# Scan flops by clock tree
# A tree is named after the gate, branch buffer or scan clock mux that drives
# its flops' clock net, so every flop on one net shifts on the same edge.
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    fail("no scan flops in the placed design")
trees = {}
tree_clock = {}
for flop in flops:
    clock = flop.findITerm("CLK").getNet()
    source = driver_of(clock) if clock is not None else None
    if source is None:
        fail(f"{flop.getName()} has no driven clock")
    name = source.getInst().getName()
    match = re.search(r"(u_(?:gate|buf|mux)_\w+)\.u_cell$", name)
    tree = match.group(1) if match else name
    trees.setdefault(tree, []).append(flop)
    tree_clock[tree] = clock
tree_of = {flop.getName(): tree for tree, members in trees.items() for flop in members}

# Synchronizer first stages
# A first stage (rdc_sync or rdc_reset_sync "meta") always shifts straight into
# its own second stage, which is the one flop its output reaches through one
# cell. No chain then ends on a first stage, nor takes a lock-up latch after one.
flop_names = {flop.getName() for flop in flops}
second_stage = {}
for flop in flops:
    if not re.search(r"\.u_(?:sync|rst)_\w+\.meta(\\\[\d+\\\])?\$", flop.getName()):
        continue
    reached = set()
    output = flop.findITerm("QN").getNet()
    for sink in output.getITerms() if output is not None else []:
        if not sink.isInputSignal():
            continue
        cell = sink.getInst()
        if cell.getName() in flop_names:
            reached.add(cell.getName())
            continue
        cell_output = next((iterm for iterm in cell.getITerms() if iterm.isOutputSignal()), None)
        if cell_output is None or cell_output.getNet() is None:
            continue
        for load in cell_output.getNet().getITerms():
            if load.isInputSignal() and load.getInst().getName() in flop_names and load.getMTerm().getName() == "D":
                reached.add(load.getInst().getName())
    same_tree = [name for name in reached if tree_of[name] == tree_of[flop.getName()]]
    if len(same_tree) != 1:
        fail(f"first stage {flop.getName()} reaches {len(same_tree)} flops of its tree, not one")
    second_stage[flop.getName()] = block.findInst(same_tree[0])
first_stages = set(second_stage)
second_names = {inst.getName() for inst in second_stage.values()}
print(f"scan: {len(flops)} scan flops in {len(trees)} clock trees, {len(first_stages)} synchronizer first stages")


# Order inside a tree
# Nearest neighbour from where the previous tree ended; a first stage and its
# second stage move as one unit.
def order_tree(members, start):
    units = {}
    for flop in members:
        name = flop.getName()
        if name in second_names:
            continue
        units[name] = [flop, second_stage[name]] if name in first_stages else [flop]
    left = {name: center(unit[0]) for name, unit in units.items()}
    ordered = []
    here = start
    while left:
        name = min(left, key=lambda key: distance(here, left[key]))
        del left[name]
        ordered.extend(units[name])
        here = center(units[name][-1])
    return ordered, here


# Order of the trees
# Greedy from the scan ports, by the trees' centroids.
ports = [block.findBTerm(f"scan_in[{index}]") for index in range(chain_count)]
ports += [block.findBTerm(f"scan_out[{index}]") for index in range(chain_count)]
if None in ports:
    fail(f"the design lacks scan_in or scan_out ports for {chain_count} chains")
pins = [port.getFirstPinLocation()[1:] for port in ports]
here = (sum(x for x, _ in pins) / len(pins), sum(y for _, y in pins) / len(pins))
centroids = {}
for tree, members in trees.items():
    points = [center(flop) for flop in members]
    centroids[tree] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
sequence = []
tree_order = []
left = set(trees)
while left:
    tree = min(left, key=lambda key: distance(here, centroids[key]))
    left.remove(tree)
    tree_order.append(tree)
    ordered, here = order_tree(trees[tree], here)
    sequence.extend(ordered)
if sorted(flop.getName() for flop in sequence) != sorted(flop_names):
    fail("the chain order misses or repeats a flop")
print(f"scan: tree order {' '.join(f'{tree}({len(trees[tree])})' for tree in tree_order)}")


# Chain lengths
# Lengths within one flop of each other where the cuts allow it; a cut never
# falls between a first stage and its second stage.
def cuts_for(lengths):
    position = 0
    cuts = [0]
    for length in lengths:
        position += length
        if sequence[position - 1].getName() in first_stages:
            return None
        cuts.append(position)
    return cuts


def search(total, count, low, high, prefix):
    if count == 0:
        return prefix if total == 0 and cuts_for(prefix) else None
    for length in range(high, low - 1, -1):
        rest = total - length
        if not (low * (count - 1) <= rest <= high * (count - 1)):
            continue
        if cuts_for(prefix + [length]) is None:
            continue
        found = search(rest, count - 1, low, high, prefix + [length])
        if found:
            return found
    return None


base = len(sequence) // chain_count
lengths = None
for spread in range(1, 8):
    lengths = search(len(sequence), chain_count, base - spread // 2, base + (spread + 1) // 2, [])
    if lengths:
        break
if lengths is None:
    fail("no cut of the chains avoids the synchronizer first stages")
cuts = cuts_for(lengths)
chains = [sequence[cuts[index]:cuts[index + 1]] for index in range(chain_count)]

# Stitch
lockup_master = database.findMaster(env["SCAN_LOCKUP_CELL"])
if lockup_master is None:
    fail(f"no master {env['SCAN_LOCKUP_CELL']}")
port_buffer_master = database.findMaster(env["SCAN_PORT_BUFFER"])
if port_buffer_master is None:
    fail(f"no master {env['SCAN_PORT_BUFFER']}")
replaced = set()
port_buffers = []


# A buffer beside each scan port, as buffer_ports gives the functional ports at
# placement, so that the port drives or loads one short wire.
def port_buffer(port, name):
    buffer = odb.dbInst_create(block, port_buffer_master, name)
    found, x, y = port.getFirstPinLocation()
    if not found:
        fail(f"port {port.getName()} has no pin")
    core = block.getCoreArea()
    x = min(max(x, core.xMin()), core.xMax() - port_buffer_master.getWidth())
    y = min(max(y, core.yMin()), core.yMax() - port_buffer_master.getHeight())
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    port_buffers.append(buffer)
    return buffer


def drive_si(flop, net):
    si = flop.findITerm("SI")
    old = si.getNet()
    if old is not None:
        replaced.add(old.getName())
        si.disconnect()
    si.connect(net)


def output_net(flop):
    qn = flop.findITerm("QN")
    net = qn.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_qn_{flop.getId()}")
        qn.connect(net)
    return net


latches = []
report = []
for index, chain in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(net)
    buffer = port_buffer(scan_in, f"scan_in_buffer_{index}")
    buffer.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"scan_in_buffered_{index}")
    buffer.findITerm("Y").connect(net)
    previous = None
    for position, flop in enumerate(chain, start=1):
        tree = tree_of[flop.getName()]
        if previous is not None and tree_of[previous.getName()] != tree:
            source_tree = tree_of[previous.getName()]
            name = f"scan_lockup_{len(latches)}"
            latch = odb.dbInst_create(block, lockup_master, name)
            x, y = center(previous)
            latch.setLocation(int(x), int(y))
            latch.setPlacementStatus("PLACED")
            latch.findITerm("D").connect(net)
            latch.findITerm("CLK").connect(tree_clock[source_tree])
            net = odb.dbNet_create(block, f"{name}_q")
            latch.findITerm("Q").connect(net)
            latches.append(latch)
            report.append((index, "-", name, lockup_master.getName(), f"{source_tree}>{tree}"))
        drive_si(flop, net)
        net = output_net(flop)
        report.append((index, position, flop.getName(), flop.getMaster().getName(), tree))
        previous = flop
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_out.getNet() is not None:
        scan_out.disconnect()
    buffer = port_buffer(scan_out, f"scan_out_buffer_{index}")
    buffer.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"scan_out[{index}]_port")
    buffer.findITerm("Y").connect(net)
    scan_out.connect(net)

# Replaced ties
# The shift inputs were tied low in groups at the floorplan. A tie net with no
# load left goes, and its tie cell with it.
removed = 0
for name in sorted(replaced):
    net = block.findNet(name)
    if net is None or any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms():
        continue
    for iterm in list(net.getITerms()):
        cell = iterm.getInst()
        if not cell.getMaster().getName().startswith("TIELO"):
            fail(f"shift input net {name} is driven by {cell.getName()}, not a tie cell")
        odb.dbInst_destroy(cell)
        removed += 1
    odb.dbNet_destroy(net)
print(f"scan: {removed} tie cells removed")

# Checks
for index, chain in enumerate(chains):
    if chain[-1].getName() in first_stages:
        fail(f"chain {index} ends on first stage {chain[-1].getName()}")
for latch in latches:
    source = driver_of(latch.findITerm("D").getNet()).getInst()
    if source.getName() in first_stages:
        fail(f"lock-up latch {latch.getName()} follows first stage {source.getName()}")
tied = []
for flop in flops:
    net = flop.findITerm("SI").getNet()
    source = driver_of(net) if net is not None else None
    if source is None and (net is None or not net.getBTerms()):
        tied.append(flop.getName())
    elif source is not None and source.getInst().getMaster().getName().startswith("TIE"):
        tied.append(flop.getName())
if tied:
    fail(f"{len(tied)} shift inputs left tied or undriven, first {tied[0]}")

# Legal places for the latches, every other cell held
design.evalTclString("global_connect")
new = {inst.getId() for inst in latches + port_buffers}
held = [inst for inst in block.getInsts() if inst.getPlacementStatus() == "PLACED" and inst.getId() not in new]
for inst in held:
    inst.setPlacementStatus("LOCKED")
design.evalTclString("detailed_placement")
for inst in held:
    inst.setPlacementStatus("PLACED")
design.evalTclString("check_placement -verbose")
for latch in latches + port_buffers:
    for iterm in latch.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            fail(f"{latch.getName()} supply pin {iterm.getMTerm().getName()} unconnected")

# Summary and chain list
for index, chain in enumerate(chains):
    crossings = [row for row in report if row[0] == index and row[1] == "-"]
    wire = sum(distance(center(a), center(b)) for a, b in zip(chain, chain[1:])) / block.getDbUnitsPerMicron()
    print(f"scan: chain {index} {len(chain)} flops, {len(crossings)} lock-up latches, "
          f"{wire:.0f} um flop to flop, trees {' '.join(dict.fromkeys(tree_of[f.getName()] for f in chain))}")
for latch in latches:
    x, y = latch.getLocation()
    print(f"scan: {latch.getName()} at ({x / block.getDbUnitsPerMicron():.3f}, {y / block.getDbUnitsPerMicron():.3f})")

with open(f"{out}/scan_chains.txt", "w") as file:
    file.write("# chain order instance cell tree\n")
    for row in report:
        file.write(" ".join(str(field) for field in row) + "\n")

design.writeDb(f"{out}/scan.odb")
