# rdc floorplan: die, macros, pins, taps and scan flops
import fnmatch
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
out = env["FLOW_OUT"]


def fail(message):
    print(f"floorplan: {message}")
    sys.exit(1)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap(value, grid, up=False):
    steps = value / grid
    return (math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * grid


# Netlist
tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(f"{out}/synth.v")
design.link(env["DESIGN_TOP"])
block = design.getBlock()
db_tech = block.getTech()
tcl = design.evalTclString


def dbu(microns):
    return block.micronsToDbu(microns)


def microns(value):
    return block.dbuToMicrons(value)


# Core and die size
# The die is the frozen outline. The core sits CORE_MARGIN inside it, and the
# synthesized cells, taps and macros must fill it to the starting utilization.
site = next(s for lib in block.getDataBase().getLibs() for s in lib.getSites() if s.getName() == env["SITE"])
site_width = microns(site.getWidth())
row_height = microns(site.getHeight())
tap_master = block.getDataBase().findMaster(env["TAP_CELL"])
tap_area = microns(tap_master.getWidth()) * microns(tap_master.getHeight())
tap_distance = float(env["TAP_DISTANCE"])
utilization = float(env["CORE_UTILIZATION"])
margin = float(env["CORE_MARGIN"])
channel = float(env["MACRO_CHANNEL"])

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(microns(i.getMaster().getWidth()) * microns(i.getMaster().getHeight()) for i in cells)
macro_area = sum(microns(i.getMaster().getWidth()) * microns(i.getMaster().getHeight()) for i in macros)

# A macro's bottom edge sits on a multiple of 2.16 um, where rows (0.27) and
# M4 tracks (0.048) line up, so its M4 pins land on tracks.
macro_grid = 2.16
die_width = float(env["DIE_WIDTH"])
die_height = float(env["DIE_HEIGHT"])
core_width = snap(die_width - 2 * margin, site_width)
core_height = snap(die_height - 2 * margin, row_height)
taps = core_height / row_height * (core_width / tap_distance + 2)
starting = (cell_area + macro_area + taps * tap_area) / (core_width * core_height)
print(f"floorplan: starting utilization {starting:.1%} of the frozen core (target {utilization:.0%})")
odb.dbDoubleProperty_create(block, "rdc_start_cell_area", cell_area)
print(f"floorplan: cells {len(cells)} ({cell_area:.1f} um2), macros {len(macros)} ({macro_area:.1f} um2)")
print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")

tcl(f"initialize_floorplan -site {env['SITE']} -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{margin} {margin} {margin + core_width} {margin + core_height}}}")
tcl(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# Signals on M2 to M7, M8 and M9 for power only
block.setMinRoutingLayer(db_tech.findLayer("M2").getRoutingLevel())
block.setMaxRoutingLayer(db_tech.findLayer("M7").getRoutingLevel())
block.setMinLayerForClock(db_tech.findLayer("M2").getRoutingLevel())
block.setMaxLayerForClock(db_tech.findLayer("M7").getRoutingLevel())


# Macros by their clock gate
def clock_gate_of(inst):
    net = inst.findITerm("clk").getNet()
    for _ in range(8):
        if net is None:
            return ""
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return ""
        driver = drivers[0].getInst()
        inputs = [it for it in driver.getITerms() if it.isInputSignal()]
        if driver.getMaster().getName().startswith("ICG") or len(inputs) != 1:
            return driver.getName()
        net = inputs[0].getNet()
    return ""


coef = sorted((m for m in macros if "u_gate_coef" in clock_gate_of(m)), key=lambda m: natural(m.getName()))
capture = sorted((m for m in macros if "u_gate_capture" in clock_gate_of(m)), key=lambda m: natural(m.getName()))
if len(coef) != 6 or len(capture) != 2 or len(macros) != 8:
    fail(f"expected 6 coefficient and 2 capture SRAMs among {len(macros)} macros, found {len(coef)} and {len(capture)}")

core = block.getCoreArea()
core_lx, core_ly = microns(core.xMin()), microns(core.yMin())
core_ux, core_uy = microns(core.xMax()), microns(core.yMax())
sram_width = microns(coef[0].getMaster().getWidth())
sram_height = microns(coef[0].getMaster().getHeight())

# Rows are cut this far from a macro's sides, and channels keep 14 um of row
# between the cuts, since shorter rows beside a macro get no tap. Row ends
# snap inward to the site grid, so a channel carries a site more each side.
halo = 1.08
channel_width = snap(channel + 2 * (halo + site_width), site_width, up=True)


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("FIRM")
    print(f"floorplan: {inst.getName()} at ({x:.3f}, {y:.3f}) {orient}")


# Coefficient SRAMs along the south edge east of the west cluster, in pairs
# with backs abutted (R0 has its pins on the west edge, MY on the east).
pair_width = 2 * sram_width
row_width = 3 * pair_width + 2 * channel_width
coef_start = snap(min(core_lx + core_width / 3, core_ux - channel_width - row_width), site_width)
if coef_start - core_lx < channel_width:
    fail(f"no room for the coefficient SRAM row in a core {core_width:.1f} um wide")
for pair in range(3):
    x = coef_start + pair * (pair_width + channel_width)
    place(coef[2 * pair], x, core_ly, "R0")
    place(coef[2 * pair + 1], x + sram_width, core_ly, "MY")

# Capture pair in the north-west corner, pins facing one channel
capture_y = snap(core_uy - sram_height, macro_grid)
place(capture[0], core_lx, capture_y, "MY")
place(capture[1], core_lx + sram_width + channel_width, capture_y, "R0")


# Macro legality
grid = db_tech.getManufacturingGrid()
boxes = [(m.getName(), m.getBBox()) for m in macros]
for name, box in boxes:
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"macro {name} lies outside the core")
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"macro {name} is off the manufacturing grid")
for index, (name, box) in enumerate(boxes):
    for other, other_box in boxes[index + 1:]:
        if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() and \
                box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
            fail(f"macros {name} and {other} overlap")

tracks = set(block.findTrackGrid(db_tech.findLayer("M4")).getGridY())
for macro in macros:
    for iterm in macro.getITerms():
        box = iterm.getBBox()
        if iterm.getSigType() == "SIGNAL" and (box.yMin() + box.yMax()) // 2 not in tracks:
            fail(f"macro {macro.getName()} pin {iterm.getMTerm().getName()} is off the M4 tracks")

# Rows and taps
tcl(f"tapcell -distance {tap_distance} -tapcell_master {env['TAP_CELL']} -endcap_master {env['TAP_CELL']} "
    f"-halo_width_x {halo} -halo_width_y {halo}")

# Pins
# Each side takes its ports in name order, spread over a span of its edge.
sides = [
    ("west", "M4", ["sclk", "afe_*"]),
    ("east", "M4", ["det_*"]),
    ("north", "M5", ["fmt_*", "sclk_rst_n", "hclk_rst_n", "refclk_rst_n", "refclk", "hclk", "ahb_*", "irq"]),
    ("south", "M5", ["tclk", "scan_*"]),
]
ports = sorted((bterm.getName() for bterm in block.getBTerms()), key=natural)
assigned = {}
for side, layer, patterns in sides:
    for pattern in patterns:
        for port in ports:
            if port not in assigned and fnmatch.fnmatchcase(port, pattern):
                assigned[port] = (side, layer)
missing = [port for port in ports if port not in assigned]
if missing:
    fail(f"ports with no side: {' '.join(missing)}")


def spread(names, start, end):
    pitch = min(2.0, (end - start) / max(len(names), 1))
    middle = (start + end) / 2
    first = middle - pitch * (len(names) - 1) / 2
    return {name: first + index * pitch for index, name in enumerate(names)}


def by_side(side):
    return [port for port in ports if assigned[port][0] == side]


# sclk enters at the middle of the west edge, with the afe pins below and
# above it as far as the capture SRAMs.
west = by_side("west")
afe = [port for port in west if port != "sclk"]
middle = die_height / 2
low, high = core_ly + 2, capture_y - 2
room_below, room_above = middle - 1 - low, max(0.0, high - middle - 1)
below = round(len(afe) * room_below / (room_below + room_above))
locations = {"sclk": (0.0, middle)}
locations.update({name: (0.0, y) for name, y in spread(afe[:below], low, middle - 1).items()})
locations.update({name: (0.0, y) for name, y in spread(afe[below:], middle + 1, high).items()})
locations.update({name: (die_width, y) for name, y in spread(by_side("east"), core_ly + 2, core_uy - 2).items()})
north_start = microns(capture[1].getBBox().xMax()) + channel
locations.update({name: (x, die_height) for name, x in spread(by_side("north"), north_start, core_ux - 2).items()})
locations.update({name: (x, 0.0) for name, x in spread(by_side("south"), core_lx + 2, coef_start - 2).items()})

pin_length = 0.4
for port in ports:
    side, layer = assigned[port]
    x, y = locations[port]
    size = f"{pin_length} {db_tech.findLayer(layer).getWidth() / block.getDbUnitsPerMicron()}"
    if side in ("north", "south"):
        size = " ".join(reversed(size.split()))
    tcl(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{size}}} -force_to_die_boundary -placed_status")

# Scan flops
# Each DFFHQN becomes the SDFH of the same drive with its shift enable on
# scan_en. Shift inputs are tied low in groups of 16 until the chains are
# stitched.
scan_map = dict(pair.split(":") for pair in env["SCAN_FLOP_MAP"].split())
scan_en = block.findBTerm("scan_en")
if scan_en is None:
    fail("no scan_en port")
shift_enable = scan_en.getNet()
if shift_enable is None:
    shift_enable = odb.dbNet_create(block, "scan_en")
    scan_en.connect(shift_enable)

flops = []
for inst in block.getInsts():
    match = re.fullmatch(r"(DFFHQNx\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if match:
        flops.append((inst, f"{scan_map[match.group(1)]}_ASAP7_75t_{match.group(2)}"))
flops.sort(key=lambda item: natural(item[0].getName()))
tie_master = block.getDataBase().findMaster(env["TIELO_CELL"].split()[0])
tie_pin = env["TIELO_CELL"].split()[1]
tie_net = None
for index, (flop, scan_name) in enumerate(flops):
    if index % 16 == 0:
        tie = odb.dbInst_create(block, tie_master, f"scan_tie_{index // 16}")
        tie_net = odb.dbNet_create(block, f"scan_tie_{index // 16}")
        tie.findITerm(tie_pin).connect(tie_net)
    name = flop.getName()
    nets = {pin: flop.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    flop.rename(f"{name}_replaced")
    scan = odb.dbInst_create(block, block.getDataBase().findMaster(scan_name), name)
    for pin, net in nets.items():
        if net is not None:
            scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(shift_enable)
    scan.findITerm("SI").connect(tie_net)
    odb.dbInst_destroy(flop)
print(f"floorplan: {len(flops)} flops swapped for scan flops, {(len(flops) + 15) // 16} tie cells")

design.writeDb(f"{out}/floorplan.odb")
