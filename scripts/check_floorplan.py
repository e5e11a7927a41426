# Holds a placed rdc database to the floorplan and scan targets.
# Usage: openroad -python -exit scripts/check_floorplan.py build/flow/place.odb
import fnmatch
import os
import re
import sys

import odb

SETTINGS = "flow/config.mk"
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
PLACED_UTILIZATION_MAX = 0.75

PIN_SIDES = [
    ("west", "M4", ["sclk", "afe_*"]),
    ("east", "M4", ["det_*"]),
    ("north", "M5", ["fmt_*", "ahb_*", "irq", "hclk", "refclk", "sclk_rst_n", "hclk_rst_n", "refclk_rst_n"]),
    ("south", "M5", ["tclk", "scan_*"]),
]


def setting(name):
    if name in os.environ:
        return os.environ[name]
    with open(SETTINGS) as file:
        for line in file:
            match = re.match(rf"\s*{name}\s*\??=\s*(.*?)\s*$", line)
            if match:
                return match.group(1)
    raise KeyError(name)


misses = []


def report(item, ok, detail):
    print(f"{'pass' if ok else 'MISS'}  {item:<22} {detail}")
    if not ok:
        misses.append(item)


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()


def um(value):
    return block.dbuToMicrons(value)


die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
taps = [inst for inst in insts if inst.getMaster().getType() == "CORE_WELLTAP"]
cells = [inst for inst in insts if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP"]


def area(group):
    return sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in group)


# Outline
core_area = um(core.dx()) * um(core.dy())
aspect = die.dx() / die.dy()
target_aspect = float(setting("DIE_ASPECT"))
report("outline", abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE,
       f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, {aspect:.3f}:1 ({target_aspect:g}:1 within {ASPECT_TOLERANCE:.0%})")
frozen = (block.micronsToDbu(float(setting("DIE_WIDTH"))), block.micronsToDbu(float(setting("DIE_HEIGHT"))))
report("frozen outline", (die.xMin(), die.yMin(), die.dx(), die.dy()) == (0, 0) + frozen,
       f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um at ({um(die.xMin()):g}, {um(die.yMin()):g}), "
       f"frozen {um(frozen[0]):.2f} x {um(frozen[1]):.2f} um")

# Utilization
target = float(setting("CORE_UTILIZATION"))
start = odb.dbDoubleProperty_find(block, "rdc_start_cell_area")
if start is None:
    report("utilization", False, "the database has no starting cell area")
else:
    start_area = start.getValue()
    starting = (start_area + area(taps) + area(macros)) / core_area
    placed = (area(cells) + area(taps) + area(macros)) / core_area
    report("utilization", abs(starting - target) <= UTILIZATION_TOLERANCE,
           f"starting {starting:.1%} (target {target:.0%}), placed {placed:.1%}")
    report("placed utilization", placed <= PLACED_UTILIZATION_MAX, f"{placed:.1%} (at most {PLACED_UTILIZATION_MAX:.0%})")


# Macros by the clock gate that drives them
def clock_gate_of(inst):
    net = inst.findITerm("clk").getNet()
    for _ in range(16):
        drivers = [it for it in net.getITerms() if it.isOutputSignal()] if net else []
        if not drivers:
            return ""
        driver = drivers[0].getInst()
        inputs = [it for it in driver.getITerms() if it.isInputSignal()]
        if driver.getMaster().getName().startswith("ICG") or len(inputs) != 1:
            return driver.getName()
        net = inputs[0].getNet()
    return ""


def pin_side(inst):
    """The macro edge that holds its signal pins."""
    box = inst.getBBox()
    xs = [it.getBBox().xMin() for it in inst.getITerms() if it.getSigType() == "SIGNAL"]
    return "west" if abs(min(xs) - box.xMin()) < abs(max(xs) - box.xMax()) else "east"


coef = [m for m in macros if "u_gate_coef" in clock_gate_of(m)]
capture = [m for m in macros if "u_gate_capture" in clock_gate_of(m)]
report("macro count", len(coef) == 6 and len(capture) == 2 and len(macros) == 8,
       f"{len(coef)} coefficient and {len(capture)} capture SRAMs of {len(macros)} macros")

# Legal macros
grid = tech.getManufacturingGrid()
illegal = []
for index, macro in enumerate(macros):
    box = macro.getBBox()
    if not macro.isFixed():
        illegal.append(f"{macro.getName()} not fixed")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        illegal.append(f"{macro.getName()} outside the core")
    if box.xMin() % grid or box.yMin() % grid:
        illegal.append(f"{macro.getName()} off grid")
    for other in macros[index + 1:]:
        other_box = other.getBBox()
        if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() and \
                box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
            illegal.append(f"{macro.getName()} overlaps {other.getName()}")
# Every M4 pin of a macro on an M4 track, so that the router reaches it
m4 = tech.findLayer("M4")
tracks = set(block.findTrackGrid(m4).getGridY())
for macro in macros:
    off = [it.getMTerm().getName() for it in macro.getITerms() if it.getSigType() == "SIGNAL"
           and (it.getBBox().yMin() + it.getBBox().yMax()) // 2 not in tracks]
    if off:
        illegal.append(f"{macro.getName()} has {len(off)} pins off the M4 tracks")
report("macro legality", not illegal, "; ".join(illegal) or "inside the core, on grid, pins on tracks, no overlap")

# Channels
# In every row band beside a macro, the gap from each macro edge to the next
# macro or the core edge is 0 (abutted or flush) or at least a channel.
channel = float(setting("MACRO_CHANNEL"))
narrow = []
for macro in macros:
    box = macro.getBBox()
    for side in ("west", "east"):
        edge = box.xMin() if side == "west" else box.xMax()
        limit = core.xMin() if side == "west" else core.xMax()
        for other in macros:
            other_box = other.getBBox()
            if other is macro or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            if side == "west" and other_box.xMax() <= edge:
                limit = max(limit, other_box.xMax())
            if side == "east" and other_box.xMin() >= edge:
                limit = min(limit, other_box.xMin())
        gap = um(abs(edge - limit))
        facing = pin_side(macro) == side
        if (facing and gap < channel) or (0 < gap < channel):
            narrow.append(f"{macro.getName()} {side} {gap:.2f} um{' (pins)' if facing else ''}")
short_rows = [row.getName() for row in block.getRows() if um(row.getBBox().dx()) < channel]
report("macro channels", not narrow, "; ".join(narrow) or f"pin edges face at least {channel:g} um, other gaps 0 or wider")
report("rows beside macros", not short_rows,
       f"{len(short_rows)} rows under {channel:g} um" if short_rows else f"no row under {channel:g} um")

# Orientation and position
# Coefficient SRAMs sit on the south edge in pairs with backs abutted, the
# capture pair in the north-west with its pins facing each other.
faults = []
for macro in coef:
    box = macro.getBBox()
    back = "east" if pin_side(macro) == "west" else "west"
    back_edge = box.xMax() if back == "east" else box.xMin()
    mates = [m for m in coef if m is not macro and
             (m.getBBox().xMin() if back == "east" else m.getBBox().xMax()) == back_edge and
             m.getBBox().yMin() == box.yMin() and pin_side(m) != pin_side(macro)]
    if len(mates) != 1:
        faults.append(f"{macro.getName()} has no back-to-back partner")
    if box.yMin() != core.yMin():
        faults.append(f"{macro.getName()} is off the south edge")
    if box.xMin() - core.xMin() < block.micronsToDbu(channel):
        faults.append(f"{macro.getName()} leaves no west cluster")
if len(capture) == 2:
    west, east = sorted(capture, key=lambda m: m.getBBox().xMin())
    if pin_side(west) != "east" or pin_side(east) != "west":
        faults.append("capture pins do not face each other")
    for macro in capture:
        box = macro.getBBox()
        if core.yMax() - box.yMax() > block.micronsToDbu(2.16) or box.xMin() - core.xMin() > core.dx() / 3:
            faults.append(f"{macro.getName()} is not in the north-west")
report("macro orientation", not faults, "; ".join(faults) or "coefficient pairs back to back on the south edge, capture pair facing")

# Pins
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    expected = next(((side, layer) for side, layer, patterns in PIN_SIDES
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
    pins = list(bterm.getBPins())
    if expected is None or not pins:
        wrong.append(f"{name} {'unplaced' if expected else 'has no side'}")
        continue
    for box in pins[0].getBoxes():
        box_side = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else
                    "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
        if (box_side, box.getTechLayer().getName()) != expected:
            wrong.append(f"{name} {box_side} {box.getTechLayer().getName()}, not {expected[0]} {expected[1]}")
report("pin sides and layers", not wrong, "; ".join(wrong[:8]) + (" ..." if len(wrong) > 8 else "") or
       "afe and sclk west M4, det east M4, fmt/AHB/clocks/resets north M5, test south M5")
sclk = block.findBTerm("sclk")
if sclk and sclk.getBPins():
    middle = (sclk.getBBox().yMin() + sclk.getBBox().yMax()) / 2
    offset = abs(middle - (die.yMin() + die.yMax()) / 2) / die.dy()
    report("sclk entry", offset < 0.1, f"{offset:.1%} of the height from the middle of the west edge")
scan_pins = [b for b in block.getBTerms() if fnmatch.fnmatchcase(b.getName(), "scan_*") or b.getName() == "tclk"]
first_sram = min((m.getBBox().xMin() for m in coef), default=core.xMax())
east_of_row = [b.getName() for b in scan_pins if b.getBBox().xMax() > first_sram]
report("test pins", not east_of_row, f"{', '.join(east_of_row)} east of the SRAM row" if east_of_row else "west of the SRAM row")

# Scan flops
plain = [inst.getName() for inst in cells if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())]
scan = [inst for inst in cells if inst.getMaster().getName().startswith("SDF")]
report("no plain flops", not plain, f"{len(plain)} left, first {plain[:3]}" if plain else "none left")


def driven_by_port(iterm, port):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return False
        if any(b.getName() == port for b in net.getBTerms()):
            return True
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        inputs = [it for it in drivers[0].getInst().getITerms() if it.isInputSignal()] if drivers else []
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


loose = [inst.getName() for inst in scan if not driven_by_port(inst.findITerm("SE"), "scan_en")]
report("scan flops", scan and not loose,
       f"{len(scan)} scan flops, {len(loose)} with SE not on scan_en" if loose else f"{len(scan)} scan flops, SE on scan_en")

# Routing layers
levels = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
names = tuple(tech.findRoutingLayer(level).getName() for level in levels)
report("signal layers", names == ("M2", "M7"), f"{names[0]} to {names[1]}")
supply_layers = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.setdefault(net.getName(), set()).add(box.getTechLayer().getName())
straps = all({"M8", "M9"} <= layers for layers in supply_layers.values()) and len(supply_layers) == 2
report("supply straps", straps, ", ".join(f"{net} on {' '.join(sorted(layers))}" for net, layers in sorted(supply_layers.items())))
pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
              for pin in bterm.getBPins() for box in pin.getBoxes()}
report("supply pins", pin_layers == {"M9"}, f"block pins on {' '.join(sorted(pin_layers)) or 'nothing'}")


def wire_levels(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        if decoder.getLayer() is not None:
            found.add(decoder.getLayer().getRoutingLevel())
    return found


high = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire() and
        max(wire_levels(net.getWire()), default=0) > levels[1]]
report("signal wiring", not high, f"{len(high)} signal nets wired" if high else "no signal wiring above M7")

print(f"{len(misses)} misses" if misses else "floorplan and scan targets met")
sys.exit(1 if misses else 0)
