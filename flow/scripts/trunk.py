# rdc sclk trunk: scan mux at the pin, a root and a hub buffer, taps for near endpoints
import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
out = env["FLOW_OUT"]
source_odb = env["CTS_SOURCE"]
target_odb = f"{out}/cts.trunk.odb"

ENDPOINTS = ["u_gate_fir", "u_gate_loops", "u_gate_adapt", "u_gate_capture", "u_gate_coef", "u_buf_port", "u_buf_ctrl"]
ROOT_CELL = env.get("TRUNK_ROOT_CELL", "BUFx16f_ASAP7_75t_L")
HUB_CELL = env.get("TRUNK_HUB_CELL", "BUFx16f_ASAP7_75t_L")
TAP_CELL = env.get("TRUNK_TAP_CELL", "BUFx12_ASAP7_75t_L")
MAX_LATENCY = 150.0
MAX_SPREAD = 20.0


def fail(message):
    print(f"trunk: {message}")
    sys.exit(1)


# Design and timing views
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"source {env['FLOW_SCRIPTS']}/flow_setup.tcl")
tcl("read_slow_corner")
tcl(f"read_db {source_odb}")
tcl(f"source {env['PLATFORM_DIR']}/setRC.tcl")
tcl("set_wire_rc -clock -layer M5")
tcl(f"read_constraints {env['SDC_FUNC']}")
tcl("set_propagated_clock [get_clocks sclk]")
block = design.getBlock()
db = block.getDataBase()


def dbu(microns):
    return block.micronsToDbu(microns)


def microns(value):
    return block.dbuToMicrons(value)


def find_inst(path):
    for divider in ("/", "."):
        inst = block.findInst(divider.join(path))
        if inst is not None:
            return inst
    fail(f"no instance {'/'.join(path)}")


def clock_input(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK"))


def output(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def pin_center(iterm):
    box = iterm.getBBox()
    return microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2


def place_center(inst, x, y):
    master = inst.getMaster()
    inst.setOrient("R0")
    inst.setLocation(dbu(x - microns(master.getWidth()) / 2), dbu(y - microns(master.getHeight()) / 2))
    inst.setPlacementStatus("PLACED")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def arrivals(pin_names):
    tcl("estimate_parasitics -placement")
    late = {name: float(tcl(f"get_property [get_pins {{{name}}}] arrival_max_rise")) for name in pin_names}
    early = {name: float(tcl(f"get_property [get_pins {{{name}}}] arrival_min_rise")) for name in pin_names}
    return late, early


# Scan clock mux and the trunk endpoints
sclk = block.findBTerm("sclk")
mux = find_inst(["u_clocking", "u_mux_sclk", "u_cell"])
if mux.findITerm("A1").getNet() != sclk.getNet():
    fail(f"sclk does not reach {mux.getName()}/A1")
trunk_net = output(mux).getNet()
endpoints = {name: find_inst(["u_clocking", name, "u_cell"]) for name in ENDPOINTS}
loads = {iterm.getInst().getName() for iterm in trunk_net.getITerms() if iterm.isInputSignal()}
if loads != {inst.getName() for inst in endpoints.values()}:
    fail(f"{trunk_net.getName()} drives {sorted(loads)}, not exactly the seven endpoints")

# Endpoints beside their sinks
position = {}
for name, inst in endpoints.items():
    sinks = [iterm for iterm in output(inst).getNet().getITerms() if iterm.isInputSignal()]
    if not sinks:
        fail(f"{inst.getName()} drives nothing")
    centers = [pin_center(iterm) for iterm in sinks]
    position[name] = (sum(x for x, _ in centers) / len(centers), sum(y for _, y in centers) / len(centers))
    place_center(inst, *position[name])
    print(f"trunk: {name} ({inst.getMaster().getName()}) to ({position[name][0]:.1f}, {position[name][1]:.1f}) "
          f"for {len(sinks)} sinks")

# Mux and root buffer beside the pin
core = block.getCoreArea()
pin = sclk.getBBox()
pin_y = microns(pin.yMin() + pin.yMax()) / 2
mux_x = microns(core.xMin()) + microns(mux.getMaster().getWidth()) / 2 + 0.5
place_center(mux, mux_x, pin_y)
root_xy = (mux_x + 2.0, pin_y)


def add_buffer(name, cell, xy, input_net):
    master = db.findMaster(cell)
    if master is None:
        fail(f"no cell {cell}")
    inst = odb.dbInst_create(block, master, name)
    # A net may not share its instance's name in the written netlist.
    net = odb.dbNet_create(block, f"{name}_out")
    net.setSigType("CLOCK")
    inst.findITerm("A").connect(input_net)
    inst.findITerm("Y").connect(net)
    place_center(inst, *xy)
    return inst, net


for inst in endpoints.values():
    clock_input(inst).disconnect()
root, main_net = add_buffer("sclk_trunk_root", ROOT_CELL, root_xy, trunk_net)

# Hub and taps
# Endpoints nearer the root than the hub take a tap buffer on the main run,
# which is slid along it until their arrival meets the hub's.
center = tuple(sum(xy[axis] for xy in position.values()) / len(position) for axis in (0, 1))
taps = [name for name in ENDPOINTS if manhattan(position[name], root_xy) < manhattan(position[name], center)]
served = [name for name in ENDPOINTS if name not in taps]
hub_xy = tuple(sum(position[name][axis] for name in served) / len(served) for axis in (0, 1))
hub, hub_net = add_buffer("sclk_trunk_hub", HUB_CELL, hub_xy, main_net)
for name in served:
    clock_input(endpoints[name]).connect(hub_net)
tap_insts = {}
for name in taps:
    tap, tap_net = add_buffer(f"sclk_trunk_{name.removeprefix('u_')}", TAP_CELL, hub_xy, main_net)
    clock_input(endpoints[name]).connect(tap_net)
    tap_insts[name] = tap
print(f"trunk: root at ({root_xy[0]:.1f}, {root_xy[1]:.1f}), hub at ({hub_xy[0]:.1f}, {hub_xy[1]:.1f}) "
      f"for {' '.join(served)}, taps for {' '.join(taps) or 'none'}")


def pin_name(inst):
    return f"{inst.getName()}/{clock_input(inst).getMTerm().getName()}"


pins = {name: pin_name(inst) for name, inst in endpoints.items()}


def along(fraction):
    return tuple(root_xy[axis] + fraction * (hub_xy[axis] - root_xy[axis]) for axis in (0, 1))


# Legal places first, so that the search starts from the final neighbourhood
tcl("detailed_placement")
for name, tap in tap_insts.items():
    low, high = 0.0, 1.0
    for _ in range(10):
        fraction = (low + high) / 2
        place_center(tap, *along(fraction))
        late, _ = arrivals(pins.values())
        target = sum(late[pins[other]] for other in served) / len(served)
        if late[pins[name]] < target:
            low = fraction
        else:
            high = fraction
    print(f"trunk: tap for {name} at {fraction:.3f} of the main run")
tcl("detailed_placement")
tcl("check_placement")

# Routing rule for the trunk nets
# Double spacing keeps the trunk's coupling low. The width stays the layer's
# own, since the kit allows only the widths of its width table (twice the
# minimum is not one of them, and such wires broke the rectangle rule on M4 and
# M5 in the first detailed route). The router takes no layer range for single
# nets, so M6 and M7 are recorded on each net for the routing stage.
tcl("create_ndr -name sclk_trunk -spacing {*2}")
trunk_nets = [trunk_net, main_net, hub_net] + [output(tap).getNet() for tap in tap_insts.values()]
for net in trunk_nets:
    tcl(f"assign_ndr -ndr sclk_trunk -net {{{net.getName()}}}")
    odb.dbStringProperty_create(net, "rdc_route_layers", "M6 M7")

# Measured trunk
late, early = arrivals(pins.values())
print(f"{'endpoint':16} {'x':>7} {'y':>7} {'early':>7} {'late':>7}")
for name, inst in endpoints.items():
    box = inst.getBBox()
    print(f"{name:16} {microns(box.xMin()):7.1f} {microns(box.yMin()):7.1f} {early[pins[name]]:7.1f} {late[pins[name]]:7.1f}")
spread = max(late.values()) - min(late.values())
print(f"trunk: latency {max(late.values()):.1f} ps, spread {spread:.1f} ps (SS, late with OCV)")
if max(late.values()) > MAX_LATENCY or spread > MAX_SPREAD:
    fail(f"trunk misses its budget: latency at most {MAX_LATENCY} ps, spread at most {MAX_SPREAD} ps")

design.writeDb(target_odb)
