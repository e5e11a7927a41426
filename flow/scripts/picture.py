# rdc picture of the routed design: floorplan, sclk trunk and pins
import os
import re
import sys

import numpy
import odb

# Qt paints into an image here, with no display to attach to.
os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
from klayout import QtCore, QtGui

env = os.environ
source_odb = f"{env['FLOW_OUT']}/final.odb"
target_png = env.get("PICTURE_OUT", f"{env['FLOW_OUT']}/final.png")
eco_cells_file = env.get("PICTURE_ECO_CELLS", "")
eco_nets_file = env.get("PICTURE_ECO_NETS", "")
overlay = env.get("PICTURE_OVERLAY_LABEL") or "ECO"

MACROS = [f"u_coef_store.u_sram_c{index}" for index in range(6)] + ["u_capture.u_sram_p0", "u_capture.u_sram_p1"]
GATES = [f"u_clocking.u_gate_{name}" for name in ("fir", "loops", "adapt", "capture", "coef")]
BRANCH_BUFFERS = ["u_clocking.u_buf_port", "u_clocking.u_buf_ctrl"]
TRUNK_BUFFERS = ["sclk_trunk_root", "sclk_trunk_hub"]
TRUNK_NET = re.compile(r"(^|[./])sclk_trunk")
CLOCK_PIN = "sclk"

WIDTH = 1000
LEFT, RIGHT, TOP, BOTTOM = 92, 84, 52, 40
LEGEND = 54
BIN_MICRONS = 1.08

INK = "#303030"
TRUNK_COLOR = "#d0201c"
GATE_COLOR = "#f08c00"
BUFFER_COLOR = "#1d9a6c"
MACRO_FILL = "#dbe7f4"
MACRO_EDGE = "#2c5a88"
PIN_COLOR = "#505050"
ECO_NEW_COLOR = "#b0179e"
ECO_CHANGED_COLOR = "#6a3fc0"
ECO_MOVED_COLOR = "#7fa7c9"


def fail(message):
    print(f"picture: {message}")
    sys.exit(1)


# Database
if not os.path.isfile(source_odb):
    fail(f"no database {source_odb}")
database = odb.dbDatabase.create()
odb.read_db(database, source_odb)
chip = database.getChip()
if chip is None:
    fail(f"{source_odb} holds no design")
block = chip.getBlock()
die = block.getDieArea()

macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
        cells.append(inst)


def find_inst(name, macro):
    # The netlist may keep either divider, and the named module may hold one leaf below it.
    for divider in (".", "/"):
        path = name.replace(".", divider)
        inst = block.findInst(path)
        if inst is None:
            below = [inst for inst in (macros if macro else cells) if inst.getName().startswith(path + divider)]
            inst = below[0] if len(below) == 1 else None
        if inst is not None:
            return inst
    return None


wanted = [(name, True) for name in MACROS] + [(name, False) for name in GATES + BRANCH_BUFFERS + TRUNK_BUFFERS]
found = {name: find_inst(name, macro) for name, macro in wanted}
missing = [name for name, inst in found.items() if inst is None]
if missing:
    fail(f"no instance {', '.join(missing)} in {source_odb}")

trunk_buffers = sorted((inst for inst in cells if inst.getName().startswith("sclk_trunk_")), key=lambda inst: inst.getName())

clock_pin = block.findBTerm(CLOCK_PIN)
if clock_pin is None:
    fail(f"no pin {CLOCK_PIN} in {source_odb}")
trunk_nets = [net for net in block.getNets() if TRUNK_NET.search(net.getName())]
if not trunk_nets:
    fail(f"no sclk_trunk net in {source_odb}")
trunk_nets.append(clock_pin.getNet())

# Page geometry
scale = (WIDTH - LEFT - RIGHT) / die.dx()
height = round(TOP + die.dy() * scale + BOTTOM + LEGEND)


def px(x):
    return LEFT + (x - die.xMin()) * scale


def py(y):
    return TOP + (die.yMax() - y) * scale


def center(inst):
    box = inst.getBBox()
    return QtCore.QPointF(px((box.xMin() + box.xMax()) / 2), py((box.yMin() + box.yMax()) / 2))


def color(value, alpha=255):
    result = QtGui.QColor(value)
    result.setAlpha(alpha)
    return result


def pen(value, width, style=None):
    result = QtGui.QPen(QtGui.QBrush(color(value)), width)
    result.setCapStyle(QtCore.Qt.RoundCap)
    result.setJoinStyle(QtCore.Qt.RoundJoin)
    if style is not None:
        result.setStyle(style)
    return result


def font(size, bold=False):
    result = QtGui.QFont("DejaVu Sans")
    result.setPixelSize(size)
    result.setBold(bold)
    return result


app = QtGui.QGuiApplication([])
image = QtGui.QImage(WIDTH, height, QtGui.QImage.Format_RGB32)
image.fill(color("#ffffff"))
painter = QtGui.QPainter(image)
painter.setRenderHint(QtGui.QPainter.Antialiasing, True)
painter.setRenderHint(QtGui.QPainter.TextAntialiasing, True)
taken = []


def text_box(text, face):
    metrics = QtGui.QFontMetricsF(face)
    return QtCore.QRectF(0, 0, metrics.horizontalAdvance(text) + 4, metrics.height())


def free(box, inside=None):
    if inside is not None and not inside.contains(box):
        return False
    return not any(box.intersects(other) for other in taken)


def draw_text(text, face, box, ink=INK, halo=True):
    if halo:
        painter.setPen(QtCore.Qt.NoPen)
        painter.setBrush(QtGui.QBrush(color("#ffffff", 225)))
        painter.drawRoundedRect(box, 2, 2)
    painter.setFont(face)
    painter.setPen(pen(ink, 1))
    painter.drawText(QtCore.QPointF(box.x + 2, box.y + QtGui.QFontMetricsF(face).ascent()), text)
    taken.append(box)


def place_label(text, face, anchor, reach, ink, bounds):
    # Nearest free spot around the symbol, with a leader line once it has to move away.
    box = text_box(text, face)
    for attempt, distance in enumerate((reach + 2, reach + 12, reach + 24, reach + 38, reach + 56)):
        for dx, dy in ((1, 0), (-1, 0), (0, -1), (0, 1), (1, -1), (-1, -1), (1, 1), (-1, 1)):
            x = anchor.x + dx * distance - (box.width if dx < 0 else 0 if dx > 0 else box.width / 2)
            y = anchor.y + dy * distance - (box.height if dy < 0 else 0 if dy > 0 else box.height / 2)
            candidate = QtCore.QRectF(x, y, box.width, box.height)
            if free(candidate, bounds):
                if attempt > 0:
                    end = QtCore.QPointF(min(max(anchor.x, x), x + box.width), min(max(anchor.y, y), y + box.height))
                    painter.setPen(pen(ink, 1))
                    painter.drawLine(QtCore.QLineF(anchor, end))
                draw_text(text, face, candidate, ink)
                return
    print(f"picture: no free place for the label {text}")
    draw_text(text, face, QtCore.QRectF(anchor.x + reach, anchor.y, box.width, box.height), ink)


def symbol(shape, point, size, fill):
    half = size / 2
    corners = {
        "triangle": [(0, -half), (half, half * 0.8), (-half, half * 0.8)],
        "diamond": [(0, -half), (half, 0), (0, half), (-half, 0)],
        "square": [(-half * 0.7, -half * 0.7), (half * 0.7, -half * 0.7), (half * 0.7, half * 0.7), (-half * 0.7, half * 0.7)],
    }[shape]
    painter.setPen(pen("#202020", 1.2))
    painter.setBrush(QtGui.QBrush(color(fill)))
    painter.drawPolygon(QtGui.QPolygonF([QtCore.QPointF(point.x + dx, point.y + dy) for dx, dy in corners]))


die_box = QtCore.QRectF(px(die.xMin()), py(die.yMax()), die.dx() * scale, die.dy() * scale)

# Standard-cell density
# Each cell counts whole in the bin of its centre, and a 3 x 3 mean smooths
# out the bins of four rows that this leaves uneven.
step = block.micronsToDbu(BIN_MICRONS)
columns = -(-die.dx() // step)
rows = -(-die.dy() // step)
area = numpy.zeros((columns, rows))
for inst in cells:
    box = inst.getBBox()
    column = ((box.xMin() + box.xMax()) // 2 - die.xMin()) // step
    row = ((box.yMin() + box.yMax()) // 2 - die.yMin()) // step
    area[column, row] += box.getDX() * box.getDY()
padded = numpy.pad(area / (step * step), 1, mode="edge")
density = numpy.clip(sum(padded[i:i + columns, j:j + rows] for i in range(3) for j in range(3)) / 9, 0, 1)

shading = QtGui.QImage(columns, rows, QtGui.QImage.Format_RGB32)
for column in range(columns):
    for row in range(rows):
        shade = round(250 - 100 * density[column, row])
        shading.setPixel(column, rows - 1 - row, QtGui.QColor(shade, shade, shade + 4).rgb)
painter.setRenderHint(QtGui.QPainter.SmoothPixmapTransform, True)
painter.setClipRect(die_box)
painter.drawImage(QtCore.QRectF(px(die.xMin()), py(die.yMin() + rows * step), columns * step * scale, rows * step * scale),
                  shading, QtCore.QRectF(0, 0, columns, rows))
painter.setClipping(False)

# SRAM macros
macro_labels = []
for name in MACROS:
    box = found[name].getBBox()
    outline = QtCore.QRectF(px(box.xMin()), py(box.yMax()), box.getDX() * scale, box.getDY() * scale)
    painter.setPen(pen(MACRO_EDGE, 1.6))
    painter.setBrush(QtGui.QBrush(color(MACRO_FILL)))
    painter.drawRect(outline)
    macro_labels.append((name, outline))

painter.setPen(pen(INK, 1.6))
painter.setBrush(QtCore.Qt.NoBrush)
painter.drawRect(die_box)

# ECO overlay
# The ECO's stages list the cells they placed and every net whose wiring
# they changed. Moved nets kept their pins; changed nets gained or lost one.
eco_cells = []
eco_nets = {"new": [], "changed": [], "moved": []}
if eco_cells_file or eco_nets_file:
    for name in (eco_cells_file, eco_nets_file):
        if not os.path.isfile(name):
            fail(f"no ECO list {name}")
    for line in open(eco_cells_file):
        match = re.match(r"placed (\S+) \((\S+)\) at ", line) or re.match(r"(\S+) (\S+) (used|unused)$", line.strip())
        if match:
            inst = block.findInst(match.group(1))
            if inst is None:
                fail(f"ECO cell {match.group(1)} not in {source_odb}")
            eco_cells.append((inst, match.group(2).startswith("SDFH")))
    for line in open(eco_nets_file):
        match = re.match(r"(new|changed|moved) (signal|clock) (\S+)$", line.strip())
        if match:
            net = block.findNet(match.group(3))
            if net is None:
                fail(f"ECO net {match.group(3)} not in {source_odb}")
            eco_nets[match.group(1)].append(net)
    if not eco_cells or not eco_nets["new"]:
        fail(f"no placed cell or new net in {eco_cells_file} and {eco_nets_file}")


def draw_wire(net):
    wire = net.getWire()
    if wire is None:
        return 0
    segments = 0
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                continue
            x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            if x1 - x0 >= y1 - y0:
                painter.drawLine(QtCore.QLineF(px(x0), py((y0 + y1) / 2), px(x1), py((y0 + y1) / 2)))
            else:
                painter.drawLine(QtCore.QLineF(px((x0 + x1) / 2), py(y0), px((x0 + x1) / 2), py(y1)))
            segments += 1
    return segments


unrouted = []
for kind, ink, width in (("moved", ECO_MOVED_COLOR, 0.9), ("changed", ECO_CHANGED_COLOR, 1.3), ("new", ECO_NEW_COLOR, 1.6)):
    painter.setPen(pen(ink, width))
    for net in eco_nets[kind]:
        if draw_wire(net) == 0:
            unrouted.append(net.getName())
if unrouted:
    print(f"picture: ECO nets without wires: {' '.join(unrouted)}")
painter.setPen(pen("#202020", 0.8))
for inst, flop in eco_cells:
    painter.setBrush(QtGui.QBrush(color(ECO_NEW_COLOR if flop else "#ffffff")))
    size = 7 if flop else 4
    point = center(inst)
    painter.drawEllipse(point, size / 2, size / 2)

# sclk trunk
# Routed segments are drawn along their centre lines at a fixed width, far
# wider than the wires, and an unrouted net falls back to straight lines.
painter.setPen(pen(TRUNK_COLOR, 2.6))
for net in trunk_nets:
    wire = net.getWire()
    segments = 0
    if wire is not None:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    continue
                x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                if x1 - x0 >= y1 - y0:
                    line = QtCore.QLineF(px(x0), py((y0 + y1) / 2), px(x1), py((y0 + y1) / 2))
                else:
                    line = QtCore.QLineF(px((x0 + x1) / 2), py(y0), px((x0 + x1) / 2), py(y1))
                painter.drawLine(line)
                segments += 1
    if segments == 0:
        ends = [center(iterm.getInst()) for iterm in net.getITerms()]
        ends += [QtCore.QPointF(px(x), py(y)) for x, y in
                 (bterm.getFirstPinLocation()[1:] for bterm in net.getBTerms())]
        drivers = [center(iterm.getInst()) for iterm in net.getITerms() if iterm.isOutputSignal()]
        start = drivers[0] if drivers else ends[0]
        painter.setPen(pen(TRUNK_COLOR, 2.0, QtCore.Qt.DashLine))
        for end in ends:
            painter.drawLine(QtCore.QLineF(start, end))
        painter.setPen(pen(TRUNK_COLOR, 2.6))

# Title
title = (f"{block.getName()} routed floorplan{f', {overlay} cells and rerouted nets' if eco_cells else ''}, die {block.dbuToMicrons(die.dx()):.2f} x "
         f"{block.dbuToMicrons(die.dy()):.2f} um")
draw_text(title, font(13, True), QtCore.QRectF(LEFT - 2, 8, text_box(title, font(13, True)).width, 18), INK, halo=False)

# Pins
# Pins are grouped per edge by their name up to the first underscore, and
# neighbouring groups of one or two pins share a label.
OUTWARD = {"west": (-1, 0), "east": (1, 0), "south": (0, 1), "north": (0, -1)}
TICK = 6
BRACKET = 10
SMALL_GROUP = 12

edges = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    placed, x, y = bterm.getFirstPinLocation()
    if not placed:
        continue
    side = min((x - die.xMin(), "west"), (die.xMax() - x, "east"), (y - die.yMin(), "south"), (die.yMax() - y, "north"))[1]
    base = re.sub(r"\[\d+\]$", "", bterm.getName())
    along = y if OUTWARD[side][0] else x
    edges.setdefault(side, {}).setdefault(base.split("_")[0], []).append((base, x, y, along))


def group_name(pins):
    bases = sorted({pin[0] for pin in pins})
    if len(bases) == 1:
        return bases[0]
    prefix = os.path.commonprefix(bases)
    return (prefix[:prefix.rindex("_") + 1] if "_" in prefix else prefix) + "*"


pin_labels = []
for side, groups in sorted(edges.items()):
    clusters = []
    for pins in sorted(groups.values(), key=lambda pins: min(pin[3] for pin in pins)):
        low = min(pin[3] for pin in pins)
        high = max(pin[3] for pin in pins)
        small = (high - low) * scale < SMALL_GROUP
        if clusters and small and clusters[-1][2] and (low - clusters[-1][3]) * scale < SMALL_GROUP:
            clusters[-1][0].extend(pins)
            clusters[-1][1].append(group_name(pins))
            clusters[-1][3] = high
        else:
            clusters.append([list(pins), [group_name(pins)], small, high])
    for pins, names, _, _ in clusters:
        text = ", ".join(names) if len(names) > 1 else f"{names[0]} ({len(pins)})" if len(pins) > 1 else names[0]
        pin_labels.append((side, pins, text))

pin_face = font(11)
pin_bounds = QtCore.QRectF(0, 0, WIDTH, TOP + die.dy() * scale + BOTTOM)
for side, pins, text in pin_labels:
    dx, dy = OUTWARD[side]
    clock = any(pin[0] == CLOCK_PIN for pin in pins)
    ink = TRUNK_COLOR if clock else PIN_COLOR
    painter.setPen(pen(ink, 2.4 if clock else 1.1))
    points = []
    for _, x, y, _ in pins:
        point = QtCore.QPointF(px(x), py(y))
        edge = QtCore.QPointF(px(die.xMin()) if side == "west" else px(die.xMax()) if side == "east" else point.x,
                              py(die.yMin()) if side == "south" else py(die.yMax()) if side == "north" else point.y)
        painter.drawLine(QtCore.QLineF(edge, QtCore.QPointF(edge.x + dx * TICK, edge.y + dy * TICK)))
        points.append(edge)

    along = [point.y if dx else point.x for point in points]
    low, high = min(along), max(along)
    middle = (low + high) / 2
    reach = TICK + 2
    if len(pins) > 1:
        reach = BRACKET + 3
        painter.setPen(pen(ink, 1.1))
        if dx:
            x = points[0].x + dx * BRACKET
            painter.drawLine(QtCore.QLineF(x, low, x, high))
        else:
            y = points[0].y + dy * BRACKET
            painter.drawLine(QtCore.QLineF(low, y, high, y))

    box = text_box(text, pin_face)
    if dx:
        anchor = QtCore.QPointF(points[0].x + dx * reach, middle)
        shifts = (0, 1, -1, 2, -2, 3, -3)
    else:
        anchor = QtCore.QPointF(middle, points[0].y + dy * reach)
        shifts = (0, 1, 2, 3)
    for shift in shifts:
        if dx:
            x = anchor.x if dx > 0 else anchor.x - box.width
            y = anchor.y - box.height / 2 + shift * box.height
        else:
            x = min(max(anchor.x - box.width / 2, 2), WIDTH - box.width - 2)
            y = (anchor.y if dy > 0 else anchor.y - box.height) + dy * shift * box.height
        candidate = QtCore.QRectF(x, y, box.width, box.height)
        if free(candidate, pin_bounds):
            break
    if shift:
        painter.setPen(pen(ink, 0.8))
        tip = QtCore.QPointF(min(max(anchor.x, candidate.left), candidate.right),
                             min(max(anchor.y, candidate.top), candidate.bottom))
        painter.drawLine(QtCore.QLineF(anchor, tip))
    draw_text(text, pin_face, candidate, ink, halo=False)

# SRAM names
# The hierarchy goes on a first, smaller line, and each line shrinks to fit the macro.
for name, outline in macro_labels:
    parent, _, leaf = name.rpartition(".")
    lines = []
    for text, size, bold in ((parent + ".", 11, False), (leaf, 13, True)):
        while size > 8 and text_box(text, font(size, bold)).width > outline.width - 2:
            size -= 1
        lines.append((text, font(size, bold), text_box(text, font(size, bold))))
    top = outline.center().y - sum(box.height for _, _, box in lines) / 2
    for text, face, box in lines:
        box.moveTo(outline.center().x - box.width / 2, top)
        draw_text(text, face, box, MACRO_EDGE, halo=False)
        top += box.height

# Clock gates, branch buffers and trunk buffers
marks = [(found[name], "triangle", 13, GATE_COLOR, name.rpartition(".")[2].removeprefix("u_"), font(11, True), INK)
         for name in GATES]
marks += [(found[name], "diamond", 12, BUFFER_COLOR, name.rpartition(".")[2].removeprefix("u_"), font(11, True), INK)
          for name in BRANCH_BUFFERS]
marks += [(inst, "square", 10, TRUNK_COLOR, inst.getName(), font(10), TRUNK_COLOR) for inst in trunk_buffers]
for inst, shape, size, fill, _, _, _ in marks:
    point = center(inst)
    symbol(shape, point, size, fill)
    taken.append(QtCore.QRectF(point.x - size / 2, point.y - size / 2, size, size))
for inst, _, size, _, text, face, ink in marks:
    place_label(text, face, center(inst), size / 2, ink, die_box)

# Legend
x = LEFT
row = TOP + die.dy() * scale + BOTTOM + 6
legend_face = font(11)
entries = [
    ("macro", "SRAM macro"),
    ("triangle", "clock gate"),
    ("diamond", "ungated branch buffer"),
    ("square", "sclk trunk buffer"),
    ("trunk", "sclk trunk, routed"),
    ("density", "standard-cell density"),
]
if eco_cells:
    entries += [
        ("eco_flop", f"{overlay} flop ({sum(flop for _, flop in eco_cells)})"),
        ("eco_gate", f"{overlay} gate ({sum(not flop for _, flop in eco_cells)})"),
        ("eco_new", f"new net ({len(eco_nets['new'])})"),
        ("eco_changed", f"net with changed pins ({len(eco_nets['changed'])})"),
        ("eco_moved", f"net rerouted, same pins ({len(eco_nets['moved'])})"),
    ]
for kind, text in entries:
    width = 20 + text_box(text, legend_face).width + 16
    if x + width > WIDTH - 8:
        x = LEFT
        row += 20
    middle = QtCore.QPointF(x + 7, row + 8)
    if kind == "macro":
        painter.setPen(pen(MACRO_EDGE, 1.4))
        painter.setBrush(QtGui.QBrush(color(MACRO_FILL)))
        painter.drawRect(QtCore.QRectF(x, row + 2, 14, 12))
    elif kind == "trunk":
        painter.setPen(pen(TRUNK_COLOR, 2.6))
        painter.drawLine(QtCore.QLineF(x, row + 8, x + 14, row + 8))
    elif kind in ("eco_new", "eco_changed", "eco_moved"):
        ink = {"eco_new": ECO_NEW_COLOR, "eco_changed": ECO_CHANGED_COLOR, "eco_moved": ECO_MOVED_COLOR}[kind]
        painter.setPen(pen(ink, 2.0))
        painter.drawLine(QtCore.QLineF(x, row + 8, x + 14, row + 8))
    elif kind in ("eco_flop", "eco_gate"):
        painter.setPen(pen("#202020", 0.8))
        painter.setBrush(QtGui.QBrush(color(ECO_NEW_COLOR if kind == "eco_flop" else "#ffffff")))
        painter.drawEllipse(middle, 3.5 if kind == "eco_flop" else 2.5, 3.5 if kind == "eco_flop" else 2.5)
    elif kind == "density":
        painter.setPen(QtCore.Qt.NoPen)
        for index in range(4):
            shade = round(250 - 33 * index)
            painter.setBrush(QtGui.QBrush(QtGui.QColor(shade, shade, shade + 4)))
            painter.drawRect(QtCore.QRectF(x + index * 3.5, row + 2, 3.5, 12))
    else:
        fill = {"triangle": GATE_COLOR, "diamond": BUFFER_COLOR, "square": TRUNK_COLOR}[kind]
        symbol(kind, middle, 12 if kind != "square" else 10, fill)
    draw_text(text, legend_face, QtCore.QRectF(x + 18, row, width - 34, 16), INK, halo=False)
    x += width

note = "Pins are grouped per edge by name, with their count. The power grid is not shown."
draw_text(note, font(10), QtCore.QRectF(LEFT, row + 20, WIDTH - LEFT - 8, 16), "#606060", halo=False)

painter.end()
if not image.save(target_png, "PNG"):
    fail(f"could not write {target_png}")
print(f"picture: {target_png}, {WIDTH} x {height} px, {len(trunk_nets)} trunk nets, {len(trunk_buffers)} trunk buffers"
      + (f", {len(eco_cells)} {overlay} cells, {sum(len(nets) for nets in eco_nets.values())} {overlay} nets" if eco_cells else ""))
