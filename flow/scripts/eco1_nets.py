# rdc ECO 1: every net whose wiring differs from the base's
import os

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["ECO1_IN"])
block = design.getBlock()
base_db = odb.dbDatabase.create()
odb.read_db(base_db, env["ECO1_BASE_ODB"])
base_block = base_db.getChip().getBlock()


# Wiring as a set of shapes, so that a net routed again into the same
# shapes counts as unchanged
def shapes(net):
    wire = net.getWire()
    if wire is None:
        return frozenset()
    found = set()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            found.add((item.isVia(), shape.layer.getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return frozenset(found)


def changed_mark(net):
    return odb.dbBoolProperty_find(net, "eco1_changed") is not None


new, changed, moved = [], [], []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    old = base_block.findNet(net.getName())
    if old is None:
        new.append(net)
    elif shapes(net) != shapes(old):
        (changed if changed_mark(net) else moved).append(net)

clock_moved = [net for net in moved if net.getSigType() == "CLOCK"]
lines = [
    f"nets new: {len(new)}",
    f"base nets with changed pins, routed again: {len(changed)}",
    f"base nets with the same pins whose wiring changed: {len(moved)}, {len(clock_moved)} of them clock nets",
    f"base nets rerouted in all: {len(changed) + len(moved)}",
]
with open(env["ECO1_REPORT"], "w") as file:
    file.write("\n".join(lines) + "\n")
    for label, nets in (("new", new), ("changed", changed), ("moved", moved)):
        for net in sorted(nets, key=lambda item: item.getName()):
            file.write(f"{label} {net.getSigType().lower()} {net.getName()}\n")
print("\n".join(f"eco1_nets: {line}" for line in lines))
for net in clock_moved:
    print(f"eco1_nets: clock net moved: {net.getName()}")
