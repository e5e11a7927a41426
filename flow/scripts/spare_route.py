# rdc spare cells: route of the tie nets with every other net held, in a
# scratch session read from the DEF
#
# The router moves wires of nets that it was not asked to route, clock nets
# and the trunk among them, whatever their wire type. Here every other net
# becomes special, its wires special wires, which the router takes as fixed
# shapes. Only the tie nets are then routed, and their wiring is written out
# for the stage that splices it into the database.
import json
import os
import re

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["SPARE_DEF"])
block = design.getBlock()
tcl = design.evalTclString
tcl(f"set_thread_count {env['FLOW_THREADS']}")

tie_pattern = re.compile(env["SPARE_TIE_NETS"])
ties = [net for net in block.getNets() if tie_pattern.fullmatch(net.getName())]
if not ties:
    raise SystemExit("spare_route: no tie nets")


# Held nets
def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape


# The router applies its spacing and end-of-line rules to special wiring only
# in part: with the held wires as drawn, the first sign-off run found the tie
# wires against them at 18 places, so the rule check after the splice has the
# last word. Each held rectangle can grow by SPARE_HOLD_BLOAT_UM on every
# side; 0.02 um made the router see 438 conflicts of its own with pins and
# vias beside the held wires, so it stays at zero.
bloat = int(float(env["SPARE_HOLD_BLOAT_UM"]) * block.getDbUnitsPerMicron())


def shape_record(path_shape):
    shape = path_shape.shape
    name = (shape.getTechVia() or shape.getVia()).getName() if shape.isVia() else path_shape.layer.getName()
    return [shape.isVia(), name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


# The nets of the read paths into s_rsp_rdata that are near failing at SS
# (listed from ECO 1's timing) keep every tie wire off by SPARE_READ_GAP_UM:
# each of their wires is an obstruction that much wider for this route.
with open(env["SPARE_READ_NETS"]) as file:
    read_nets = {name for name in file.read().split() if name}
if not read_nets:
    raise SystemExit("spare_route: no read path nets listed")
gap = int(float(env["SPARE_READ_GAP_UM"]) * block.getDbUnitsPerMicron())
read_obstructions = 0

held = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or tie_pattern.fullmatch(net.getName()):
        continue
    if net.getName() in read_nets and net.getWire() is not None:
        for path_shape in wire_shapes(net.getWire()):
            shape = path_shape.shape
            if not shape.isVia():
                odb.dbObstruction_create(block, path_shape.layer, shape.xMin() - gap, shape.yMin() - gap,
                                         shape.xMax() + gap, shape.yMax() + gap)
                read_obstructions += 1
        read_nets.discard(net.getName())
    wire = net.getWire()
    if wire is not None:
        special = odb.dbSWire_create(net, "ROUTED")
        for path_shape in wire_shapes(wire):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                box = via.getBBox()
                odb.dbSBox_create(special, via, shape.xMin() - box.xMin(), shape.yMin() - box.yMin(), "NONE")
            else:
                odb.dbSBox_create(special, path_shape.layer, shape.xMin() - bloat, shape.yMin() - bloat,
                                  shape.xMax() + bloat, shape.yMax() + bloat, "NONE")
            held_shapes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
if read_nets:
    raise SystemExit(f"spare_route: read path nets not found: {sorted(read_nets)[:5]}")
print(f"spare_route: {held} nets held as special wiring ({held_shapes} shapes), {read_obstructions} read path wires"
      f" kept clear, {len(ties)} tie nets to route")

# Boxes where the rule check of an earlier attempt found a tie wire against
# held wiring are obstructions for this route, so that it does not run the
# same way again.
barred = 0
if os.path.exists(env["SPARE_AVOID"]):
    margin = int(float(env["SPARE_MARKER_MARGIN_UM"]) * block.getDbUnitsPerMicron())
    with open(env["SPARE_AVOID"]) as file:
        for line in file:
            fields = line.split()
            if len(fields) < 7:
                continue
            layer = block.getDataBase().getTech().findLayer(fields[2])
            if layer is None or layer.getType() != "ROUTING":
                continue
            lx, ly, ux, uy = (int(round(float(value) * block.getDbUnitsPerMicron())) for value in fields[3:7])
            odb.dbObstruction_create(block, layer, lx - margin, ly - margin, ux + margin, uy + margin)
            barred += 1
print(f"spare_route: {barred} boxes of earlier markers kept clear")

# Route
tcl(f"set_routing_layers -signal {env['GRT_SIGNAL_LAYERS']} -clock {env['GRT_CLOCK_LAYERS']}")
tcl(f"set_global_routing_layer_adjustment {env['GRT_SIGNAL_LAYERS']} {env['GRT_LAYER_ADJUSTMENT']}")
tcl("global_route -verbose")
unguided = [net.getName() for net in ties if not net.getGuides()]
if unguided:
    raise SystemExit(f"spare_route: {len(unguided)} tie nets without guides: {unguided[:10]}")
# A spare pin that the held wiring leaves without access stops the router
# (DRT-1231); its cell's site is then barred for the next attempt.
tcl("utl::teeStringBegin")
try:
    tcl(f"detailed_route -output_drc {env['SPARE_DRC']} -droute_end_iter {env['SPARE_DRT_END_ITERATION']} -verbose 1")
    tcl("utl::teeStringEnd")
except Exception as error:
    output = tcl("utl::teeStringEnd")
    match = re.search(r"Pin (\S+) does not have access point", output)
    inst = block.findInst(match.group(1).rsplit("/", 1)[0]) if match else None
    if inst is None or not inst.getName().startswith("spare_"):
        raise SystemExit(f"spare_route: detailed route stopped ({error})")
    box = inst.getBBox()
    with open(env["SPARE_AVOID"], "a") as file:
        file.write(f"{(box.xMin() + box.xMax()) / 2000:.3f} {(box.yMin() + box.yMax()) / 2000:.3f}\n")
    print(f"spare_route: {match.group(1)} has no pin access; its site is barred for the next attempt")
    os._exit(3)

# A route that leaves markers ends the stage: sign-off would fail it.
with open(env["SPARE_DRC"]) as file:
    markers = len(re.findall(r"^violation type:", file.read(), re.M))
# A marker at a spare cell sends the islands back to placement, with the
# marker's site barred (status 3); any other marker ends the stage.
print(f"spare_route: {markers} router markers")
if markers:
    with open(env["SPARE_DRC"]) as file:
        boxes = [[float(value) for value in box] for box in
                 re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", file.read())]
    with open(env["SPARE_AVOID"], "a") as file:
        for lx, ly, ux, uy in boxes:
            file.write(f"{(lx + ux) / 2:.3f} {(ly + uy) / 2:.3f}\n")
    print(f"spare_route: {markers} router markers left (see {env['SPARE_DRC']}); their sites are barred for the next attempt")
    os._exit(3)

# Tie wiring, as the wire decoder reads it
decoder = odb.dbWireDecoder()
RECT_OPCODE = 14
codes = {getattr(odb.dbWireDecoder, name): name for name in
         ("PATH", "JUNCTION", "SHORT", "VWIRE", "POINT", "POINT_EXT", "VIA", "TECH_VIA", "RECT", "ITERM", "BTERM",
          "RULE", "END_DECODE")}
wiring = {}
for net in ties:
    wire = net.getWire()
    if wire is None:
        raise SystemExit(f"spare_route: net {net.getName()} has no wires")
    steps = []
    # The decoder's getRect takes its results by reference, which Python
    # cannot pass, so a patch's four offsets are read from the raw wire: an
    # entry with the RECT opcode and the three operands that follow it.
    rects = [[wire.getData(index + offset) for offset in range(4)] for index in range(wire.length())
             if wire.getOpcode(index) & 0x1F == RECT_OPCODE]
    decoder.begin(wire)
    while True:
        code = codes.get(decoder.next())
        if code is None:
            raise SystemExit(f"spare_route: unknown wire opcode on {net.getName()}")
        if code == "END_DECODE":
            break
        if code in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            step = {"code": code, "layer": decoder.getLayer().getName(), "type": decoder.getWireType()}
            if code != "PATH":
                step["junction"] = decoder.getJunctionValue()
        elif code in ("POINT", "POINT_EXT"):
            step = {"code": code, "point": list(decoder.getPoint_ext() if code == "POINT_EXT" else decoder.getPoint())}
        elif code == "TECH_VIA":
            step = {"code": code, "via": decoder.getTechVia().getName()}
        elif code == "VIA":
            raise SystemExit(f"spare_route: tie net {net.getName()} uses a generated via")
        elif code == "RECT":
            step = {"code": code, "rect": rects.pop(0)}
        elif code == "ITERM":
            iterm = decoder.getITerm()
            step = {"code": code, "inst": iterm.getInst().getName(), "pin": iterm.getMTerm().getName()}
        else:
            raise SystemExit(f"spare_route: tie net {net.getName()} has a {code} in its wiring")
        step["id"] = decoder.getJunctionId() if code in ("POINT", "POINT_EXT", "TECH_VIA") else None
        steps.append(step)
    if rects:
        raise SystemExit(f"spare_route: {len(rects)} patches of {net.getName()} not matched to the decoder's")
    shapes = sorted(shape_record(path_shape) for path_shape in wire_shapes(wire))
    wiring[net.getName()] = {"steps": steps, "shapes": shapes, "replace": False}

with open(env["SPARE_WIRING"], "w") as file:
    json.dump(wiring, file)
print(f"spare_route: wiring of {len(ties)} tie nets written")
