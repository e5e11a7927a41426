# rdc spare cells: the tie nets' wiring from the scratch route, written into
# the database that holds the spare cells
import json
import os

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["SPARE_IN"])
block = design.getBlock()
db_tech = block.getDataBase().getTech()

with open(env["SPARE_WIRING"]) as file:
    wiring = json.load(file)



def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape


encoder = odb.dbWireEncoder()
for name, record in wiring.items():
    steps = record["steps"]
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"spare_splice: no net {name}")
    if record["replace"]:
        odb.dbWire_destroy(net.getWire())
    elif net.getWire() is not None:
        raise SystemExit(f"spare_splice: net {name} has wires already")
    encoder.begin(odb.dbWire_create(net))
    ids = {}
    for step in steps:
        code = step["code"]
        if code == "PATH":
            encoder.newPath(db_tech.findLayer(step["layer"]), step["type"])
        elif code == "JUNCTION":
            encoder.newPath(ids[step["junction"]], step["type"])
        elif code == "SHORT":
            encoder.newPathShort(ids[step["junction"]], db_tech.findLayer(step["layer"]), step["type"])
        elif code == "VWIRE":
            encoder.newPathVirtualWire(ids[step["junction"]], db_tech.findLayer(step["layer"]), step["type"])
        elif code == "POINT":
            ids[step["id"]] = encoder.addPoint(*step["point"][:2])
        elif code == "POINT_EXT":
            ids[step["id"]] = encoder.addPoint(*step["point"][:3])
        elif code == "TECH_VIA":
            ids[step["id"]] = encoder.addTechVia(db_tech.findVia(step["via"]))
        elif code == "RECT":
            encoder.addRect(*step["rect"])
        elif code == "ITERM":
            inst = block.findInst(step["inst"])
            encoder.addITerm(inst.findITerm(step["pin"]))
        else:
            raise SystemExit(f"spare_splice: {code} in the wiring of {name}")
    encoder.end()
    # The wiring must come out shape for shape as the router left it.
    shapes = sorted([path_shape.shape.isVia(), path_shape.layer.getName() if not path_shape.shape.isVia() else
                     (path_shape.shape.getTechVia() or path_shape.shape.getVia()).getName(),
                     path_shape.shape.xMin(), path_shape.shape.yMin(), path_shape.shape.xMax(), path_shape.shape.yMax()]
                    for path_shape in wire_shapes(net.getWire()))
    if shapes != record["shapes"]:
        raise SystemExit(f"spare_splice: the wiring of {name} differs from the route's")
print(f"spare_splice: wiring of {len(wiring)} nets written into the database, shape for shape as routed")

# Every net with two pins or more has wires.
open_nets = [net.getName() for net in block.getNets()
             if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
             and len(net.getITerms()) + len(net.getBTerms()) >= 2 and net.getWire() is None]
print(f"spare_splice: {len(open_nets)} nets without wires")
if open_nets:
    raise SystemExit(f"spare_splice: nets without wires: {open_nets[:10]}")
odb.write_db(block.getDataBase(), env["SPARE_OUT"])
