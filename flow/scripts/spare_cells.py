# rdc spare cells: islands of spare gates and flops in the free sites of the
# routed ECO 1 layout, each with its own tie cell
import json
import math
import os
import random

import numpy
import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["SPARE_IN"])
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit(f"spare_cells: no master {name}")
    return found


# Island mix
# Each entry is "label:MASTER"; the two kinds alternate over the islands and
# the read island beside s_rsp_rdata has its own.
def parse_mix(text):
    mix = []
    for entry in text.split():
        label, name = entry.split(":")
        mix.append((label, master(name)))
    return mix


mixes = [parse_mix(env["SPARE_MIX_A"]), parse_mix(env["SPARE_MIX_B"])]
read_mix = parse_mix(env["SPARE_MIX_READ"])
tie_master = master(env["SPARE_TIE_CELL"])
tie_pin = env["SPARE_TIE_PIN"]
islands = int(env["SPARE_ISLANDS"])
reach = float(env["SPARE_REACH_UM"])
padding = int(env["SPARE_PADDING"])
fillers = set(env["FILL_CELLS"].split())

# Rows and sites
rows = list(block.getRows())
site = rows[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()
core = block.getCoreArea()
origin_x = core.xMin()
origin_y = core.yMin()
row_count = (core.yMax() - origin_y) // row_height
site_count = (core.xMax() - origin_x) // site_width
row_orient = {}
for row in rows:
    row_orient[(row.getOrigin()[1] - origin_y) // row_height] = row.getOrient()

# Free sites: 1 where a filler stands, 0 under a cell, a tap, a macro or no row
free = numpy.zeros((row_count, site_count), dtype=numpy.int8)
filler_at = {}
logic = []
registers = []
macros = []
for inst in block.getInsts():
    inst_master = inst.getMaster()
    box = inst.getBBox()
    if inst_master.isBlock():
        macros.append(box)
        continue
    name = inst_master.getName()
    if name in fillers:
        row = (box.yMin() - origin_y) // row_height
        first = (box.xMin() - origin_x) // site_width
        last = (box.xMax() - origin_x) // site_width
        free[row, first:last] = 1
        for column in range(first, last):
            filler_at[(row, column)] = inst
        continue
    if name.startswith("TAPCELL"):
        continue
    center = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    logic.append(center)
    if inst_master.isSequential():
        registers.append((inst.getName(), center))

# SRAM channels: the gaps between macros that face each other in a row. No
# island goes there, since the macros' pins route through them.
channels = []
for left in macros:
    for right in macros:
        gap = right.xMin() - left.xMax()
        if 0 < gap < 30 * dbu and min(left.yMax(), right.yMax()) > max(left.yMin(), right.yMin()):
            channels.append((left.xMax(), max(left.yMin(), right.yMin()), right.xMin(),
                             min(left.yMax(), right.yMax())))


def in_channel(x, y):
    return any(lx <= x <= ux and ly <= y <= uy for lx, ly, ux, uy in channels)


for lx, ly, ux, uy in channels:
    first_row = max(0, (ly - origin_y) // row_height)
    last_row = min(row_count, -(-(uy - origin_y) // row_height))
    first = max(0, (lx - origin_x) // site_width)
    last = min(site_count, -(-(ux - origin_x) // site_width))
    free[first_row:last_row, first:last] = 0

# Routing above the sites
# Pins are on M1 and reached from M2, so a site is taken only where no signal
# wire runs on M1 and few run on M2 above it.
metal1 = numpy.zeros((row_count, site_count), dtype=numpy.int16)
metal2 = numpy.zeros((row_count, site_count), dtype=numpy.int16)
metal2_boxes = {}


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield shape, {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                yield shape, {path_shape.layer.getName()}


for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for shape, layers in wire_shapes(net.getWire()):
        targets = [grid for layer, grid in (("M1", metal1), ("M2", metal2)) if layer in layers]
        if not targets:
            continue
        first_row = max(0, (shape.yMin() - origin_y) // row_height)
        last_row = min(row_count - 1, (shape.yMax() - 1 - origin_y) // row_height)
        first = max(0, (shape.xMin() - origin_x) // site_width)
        last = min(site_count, -(-(shape.xMax() - origin_x) // site_width))
        for grid in targets:
            grid[first_row:last_row + 1, first:last] += 1
        if "M2" in layers:
            for row in range(first_row, last_row + 1):
                metal2_boxes.setdefault(row, []).append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

# Island centres
# The free centres follow the placed cells outside the channels (k-means,
# fixed seed), so that dense logic gets more islands; the read island sits at the read-data
# register's bits that a status ECO extends.
points = numpy.array([center for center in logic if not in_channel(*center)]) / dbu
anchors = [inst for inst in block.getInsts()
           if any(inst.getName().startswith(prefix) for prefix in env["SPARE_READ_ANCHOR"].split())]
if not anchors:
    raise SystemExit("spare_cells: no read anchor found")
read_center = numpy.mean([[(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2,
                           (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2] for inst in anchors], axis=0) / dbu
generator = random.Random(1)
centers = [points[generator.randrange(len(points))]]
while len(centers) < islands - 1:
    distance = numpy.min([numpy.sum((points - center) ** 2, axis=1) for center in centers + [read_center]], axis=0)
    pick = generator.random() * distance.sum()
    centers.append(points[int(numpy.searchsorted(numpy.cumsum(distance), pick))])
centers = numpy.array(centers)
for _ in range(100):
    every = numpy.vstack([centers, read_center])
    nearest = numpy.argmin(((points[:, None, :] - every[None, :, :]) ** 2).sum(axis=2), axis=1)
    moved = numpy.array([points[nearest == index].mean(axis=0) if numpy.any(nearest == index) else centers[index]
                         for index in range(len(centers))])
    if numpy.allclose(moved, centers, atol=1e-3):
        break
    centers = moved
centers = [tuple(center) for center in centers] + [tuple(read_center)]

# A centre that falls in a channel or on a macro moves to the nearer of the
# two edges of that area, just outside it.
keepouts = [tuple(microns(value) for value in area) for area in channels] + \
    [(microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax())) for box in macros]


def inside(x, y):
    return any(lx <= x <= ux and ly <= y <= uy for lx, ly, ux, uy in keepouts)


def outside(center):
    x, y = center
    for lx, ly, ux, uy in keepouts:
        if lx <= x <= ux and ly <= y <= uy:
            options = [(abs(y - edge), edge) for edge in (ly - 1.5, uy + 1.5)
                       if microns(origin_y) < edge < microns(core.yMax()) and not inside(x, edge)]
            return (x, min(options)[1])
    return center


centers = [outside(center) for center in centers]

# Reach
# A register outside the channels that no centre reaches pulls the nearest
# free centre towards it, to 3 um inside the reach, which the placement of
# the island's cells may then use up.
plan_reach = reach - 3.0
spots = numpy.array([(microns(x), microns(y)) for _, (x, y) in registers if not in_channel(x, y)])


def uncovered(plan):
    distance = numpy.min([numpy.hypot(*(spots - numpy.array(center)).T) for center in plan], axis=0)
    return distance, numpy.nonzero(distance > plan_reach)[0]


for _ in range(50):
    distance, missed = uncovered(centers)
    if not len(missed):
        break
    target = spots[missed[numpy.argmax(distance[missed])]]
    order = numpy.argsort([math.hypot(*(target - numpy.array(center))) for center in centers[:-1]])
    for index in order[:4]:
        trial = list(centers)
        offset = numpy.array(trial[index]) - target
        trial[index] = outside(tuple(target + offset * plan_reach / numpy.hypot(*offset)))
        if len(uncovered(trial)[1]) < len(missed):
            centers = trial
            break
    else:
        break


# Sites for one cell
# The cell keeps `padding` free sites on either side, so that no pin of a
# neighbour stands against its own. Few sites near a centre have no M2 wire
# of another net above them, so each wire across a site costs
# SPARE_CROWDING_UM of distance. Sites where an earlier route left a marker
# are not taken again, nor those within ten sites and a row of them: in the first trial the router shorted a spare flop's
# pin access to a held M2 wire that it could not move.
avoid = []
if os.path.exists(env.get("SPARE_AVOID", "")):
    with open(env["SPARE_AVOID"]) as file:
        for line in file:
            x, y = (float(value) for value in line.split()[:2])
            avoid.append((int((y * dbu - origin_y) // row_height), int((x * dbu - origin_x) // site_width)))
crowding_um = float(env["SPARE_CROWDING_UM"])


# A master with M2 shapes of its own (the scan flop's pins and obstructions)
# takes a site only where no M2 shape of another net comes within the
# spacing of them. The router in the scratch session takes the held wires and
# the cell's shapes as fixed both and reports no conflict between them, which
# the first sign-off run found as shorts at 24 of the 52 flops.
def master_metal2(cell_master):
    name = cell_master.getName()
    if name not in metal2_masters:
        shapes = [box for mterm in cell_master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        shapes += list(cell_master.getObstructions())
        metal2_masters[name] = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in shapes
                                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M2"]
    return metal2_masters[name]


def blocked_metal2(cell_master, row, column):
    boxes = master_metal2(cell_master)
    if not boxes:
        return False
    x = origin_x + column * site_width
    y = origin_y + row * row_height
    flipped = row_orient[row] == "MX"
    others = metal2_boxes.get(row, [])
    for lx, ly, ux, uy in boxes:
        if flipped:
            ly, uy = row_height - uy, row_height - ly
        box = (x + lx - spacing, y + ly - spacing, x + ux + spacing, y + uy + spacing)
        if any(box[0] < ox2 and ox1 < box[2] and box[1] < oy2 and oy1 < box[3] for ox1, oy1, ox2, oy2 in others):
            return True
    return False


metal2_masters = {}
spacing = int(float(env["SPARE_METAL2_SPACING_UM"]) * dbu)


def place_cell(cell_master, center, window_um):
    width = cell_master.getWidth() // site_width
    center_row = int((center[1] * dbu - origin_y) // row_height)
    center_site = int((center[0] * dbu - origin_x) // site_width)
    span_rows = int(window_um * dbu // row_height)
    span_sites = int(window_um * dbu // site_width)
    best = None
    for row in range(max(0, center_row - span_rows), min(row_count, center_row + span_rows + 1)):
        if row not in row_orient:
            continue
        first = max(padding, center_site - span_sites)
        last = min(site_count - width - padding, center_site + span_sites)
        if first > last:
            continue
        window = free[row, first - padding:last + width + padding]
        # Runs long enough for the cell and its padding
        need = width + 2 * padding
        sums = numpy.convolve(window, numpy.ones(need, dtype=numpy.int32), mode="valid")
        for offset in numpy.nonzero(sums == need)[0]:
            column = first + int(offset)
            span = slice(column - padding, column + width + padding)
            if metal1[row, span].any():
                continue
            if any(abs(row - avoid_row) <= 1 and column - padding - 10 <= avoid_column < column + width + padding + 10
                   for avoid_row, avoid_column in avoid):
                continue
            crowding = metal2[row, span].mean()
            if crowding and blocked_metal2(cell_master, row, column):
                continue
            x = microns(origin_x + (column + width / 2) * site_width)
            y = microns(origin_y + (row + 0.5) * row_height)
            cost = abs(x - center[0]) + abs(y - center[1]) + crowding_um * crowding
            if best is None or cost < best[0]:
                best = (cost, row, column, width)
    return best


def take(row, column, width):
    free[row, column:column + width] = 0
    removed = set()
    for index in range(column, column + width):
        inst = filler_at.pop((row, index), None)
        if inst is not None and inst.getName() not in removed:
            removed.add(inst.getName())
            box = inst.getBBox()
            for other in range((box.xMin() - origin_x) // site_width, (box.xMax() - origin_x) // site_width):
                filler_at.pop((row, other), None)
            odb.dbInst_destroy(inst)
    return len(removed)


# Cells
placed = []
fillers_removed = 0
window = float(env["SPARE_WINDOW_UM"])
for index, center in enumerate(centers):
    island = f"spare_{index:02d}"
    read = index == len(centers) - 1
    mix = read_mix if read else mixes[index % 2]
    members = [("tie", tie_master)] + mix
    # Wide cells first, so that the flops find their runs near the centre
    members.sort(key=lambda item: -item[1].getWidth())
    cells = []
    for label, cell_master in members:
        spot = None
        for scale in (1, 1.5, 2, 3, 4, 6, 8):
            spot = place_cell(cell_master, center, window * scale)
            if spot:
                break
        if spot is None:
            raise SystemExit(f"spare_cells: no site for {island} {label} near {center}")
        _, row, column, width = spot
        fillers_removed += take(row, column, width)
        inst = odb.dbInst_create(block, cell_master, f"{island}_{label}")
        inst.setOrient(row_orient[row])
        inst.setLocation(origin_x + column * site_width, origin_y + row * row_height)
        inst.setPlacementStatus("PLACED")
        cells.append((label, inst))
    placed.append((island, center, read, cells))

# Ties
# Every input of an island, the flops' clock and scan enable among them, is
# held low by the island's tie cell; outputs stay open. Gates and ties are
# dont_touch; the flops stay free, since the tree builder stops on a
# dont_touch flop.
# Supplies are connected here, since global_connect skips a dont_touch cell
# (ODB-0383).
supplies = {"POWER": block.findNet(env["SPARE_POWER_NET"]), "GROUND": block.findNet(env["SPARE_GROUND_NET"])}
if None in supplies.values():
    raise SystemExit("spare_cells: supply nets not found")
tie_nets = 0
tied_pins = 0
for island, center, read, cells in placed:
    for label, inst in cells:
        for iterm in inst.getITerms():
            if iterm.getSigType() in supplies:
                iterm.connect(supplies[iterm.getSigType()])
    tie = dict(cells)["tie"]
    net = odb.dbNet_create(block, f"{island}_tie_lo")
    net.setSigType("SIGNAL")
    tie.findITerm(tie_pin).connect(net)
    tie_nets += 1
    for label, inst in cells:
        if label == "tie":
            inst.setDoNotTouch(True)
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isInputSignal():
                iterm.connect(net)
                tied_pins += 1
        if not inst.getMaster().isSequential():
            inst.setDoNotTouch(True)

# Reach of every register
island_centers = []
for island, center, read, cells in placed:
    boxes = [inst.getBBox() for _, inst in cells]
    island_centers.append((island,
                           microns(sum(box.xMin() + box.xMax() for box in boxes) / 2 / len(boxes)),
                           microns(sum(box.yMin() + box.yMax() for box in boxes) / 2 / len(boxes))))
far = []
worst = 0.0
worst_channel = 0.0
for name, (x, y) in registers:
    distance = min(math.hypot(microns(x) - cx, microns(y) - cy) for _, cx, cy in island_centers)
    if in_channel(x, y):
        worst_channel = max(worst_channel, distance)
        continue
    worst = max(worst, distance)
    if distance > reach:
        far.append((distance, name))

# Spare list and report
spares = [(inst.getName(), inst.getMaster().getName()) for _, _, _, cells in placed for label, inst in cells
          if label != "tie"]
with open(env["SPARE_LIST"], "w") as file:
    file.write("# spare cells of the rdc layout: name master used|unused\n")
    for name, master_name in spares:
        file.write(f"{name} {master_name} unused\n")

ties = [inst.getName() for _, _, _, cells in placed for label, inst in cells if label == "tie"]
summary = {
    "islands": len(placed),
    "spare_cells": len(spares),
    "tie_cells": len(ties),
    "cells_added": len(spares) + len(ties),
    "tie_nets": tie_nets,
    "tied_pins": tied_pins,
    "fillers_removed": fillers_removed,
    "registers": len(registers),
    "worst_register_distance_um": round(worst, 2),
    "worst_channel_register_distance_um": round(worst_channel, 2),
    "registers_beyond_reach": len(far),
    "islands_detail": [
        {"island": island, "x": round(cx, 2), "y": round(cy, 2), "read": read,
         "cells": {label: inst.getMaster().getName() for label, inst in cells}}
        for (island, center, read, cells), (_, cx, cy) in zip(placed, island_centers)],
}
with open(env["SPARE_REPORT"], "w") as file:
    json.dump(summary, file, indent=1)
for key in ("islands", "spare_cells", "tie_cells", "cells_added", "tie_nets", "tied_pins", "fillers_removed",
            "registers", "worst_register_distance_um", "worst_channel_register_distance_um",
            "registers_beyond_reach"):
    print(f"spare_cells: {key} {summary[key]}")
for distance, name in sorted(far)[-10:]:
    print(f"spare_cells: {name} is {distance:.1f} um from the nearest island")
if far:
    raise SystemExit(f"spare_cells: {len(far)} registers beyond {reach} um of an island")

odb.write_db(db, env["SPARE_OUT"])

# The route runs in a session of its own from this DEF, since the held nets
# are made special there.
design.evalTclString(f"write_def {env['SPARE_DEF']}")
