# rdc spare cells: no tie wire may run beside the read paths into s_rsp_rdata,
# whose slack a later status bit spends
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["SPARE_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
gap = int(float(env["SPARE_READ_GAP_UM"]) * dbu)
tie_pattern = re.compile(env["SPARE_TIE_NETS"])

# The read path: the nets of the paths into the read-data register that are
# within SPARE_READ_SLACK_PS of failing at SS, as the timing session listed them
with open(env["SPARE_READ_NETS"]) as file:
    read_nets = {name for name in file.read().split() if name}
if not read_nets:
    sys.exit("spare_read_path: no read path nets listed")
missing = [name for name in read_nets if block.findNet(name) is None]
if missing:
    sys.exit(f"spare_read_path: {len(missing)} listed nets not in the database, first {missing[:5]}")


def segments(net):
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            if not piece.shape.isVia():
                shape = piece.shape
                found.append((piece.layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


read_shapes = [(name, shape) for name in read_nets for shape in segments(block.findNet(name))]
ties = [net for net in block.getNets() if tie_pattern.fullmatch(net.getName())]
close = []
for net in ties:
    for layer, lx, ly, ux, uy in segments(net):
        for name, (other_layer, ox1, oy1, ox2, oy2) in read_shapes:
            if layer == other_layer and lx - gap < ox2 and ox1 < ux + gap and ly - gap < oy2 and oy1 < uy + gap:
                close.append((net.getName(), name, layer, lx / dbu, ly / dbu))
print(f"spare_read_path: {len(read_nets)} nets on read paths within {env['SPARE_READ_SLACK_PS']} ps of failing, "
      f"{len(close)} tie wires within {gap / dbu:.3f} um of them")
for tie, name, layer, x, y in close[:10]:
    print(f"spare_read_path: {tie} beside {name} on {layer} at {x:.3f} {y:.3f} um")
if close:
    sys.exit(1)
