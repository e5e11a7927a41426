# rdc sclk trunk and insertion after the tree, at the slow corner with OCV, on
# estimated parasitics or, for the routed design, on the extracted ones
import os
import statistics
import sys

from openroad import Design, Tech

env = os.environ
odb_file = env["CTS_REPORT_ODB"]
report_file = env["CTS_REPORT"]

ENDPOINTS = ["u_gate_fir", "u_gate_loops", "u_gate_adapt", "u_gate_capture", "u_gate_coef", "u_buf_port", "u_buf_ctrl"]
MAX_TRUNK = float(env.get("CTS_MAX_TRUNK", 150.0))
MAX_GATE_SPREAD = float(env.get("CTS_MAX_GATE_SPREAD", 20.0))
MAX_INSERTION = float(env.get("CTS_MAX_INSERTION", 350.0))
MAX_SKEW = float(env.get("CTS_MAX_SKEW", 80.0))
PORT_SHARE = float(env.get("CTS_PORT_SHARE", 0.05))
SCLK_PORTS = ("afe_", "det_", "fmt_")

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"source {env['FLOW_SCRIPTS']}/flow_setup.tcl")
tcl("read_slow_corner")
tcl(f"read_db {odb_file}")
spef = env.get("CTS_REPORT_SPEF")
if spef:
    tcl(f"read_spef {spef}")
else:
    tcl(f"source {env['PLATFORM_DIR']}/setRC.tcl")
    tcl("set_wire_rc -clock -layer M5")
    tcl("estimate_parasitics -placement")

# Functional constraints as sign-off reads them, on the built tree
tcl("set ::clock_tree_built 1")
tcl(f"read_constraints {env['SDC_FUNC']}")
block = design.getBlock()

# Rising-edge arrival, late and early, of every sclk clock pin
tcl(r"""
proc report_clock_pins {clock} {
    set rows {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
        lappend rows [list $name $macro [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    return $rows
}
""")


def find_inst(path):
    for divider in ("/", "."):
        inst = block.findInst(divider.join(path))
        if inst is not None:
            return inst
    raise SystemExit(f"trunk_report: no instance {'/'.join(path)}")


def arrival(pin, side):
    return float(tcl(f"get_property [get_pins {{{pin}}}] arrival_{side}_rise"))


# Port registers
# A port register's D or Q meets an sclk data port through buffers and
# inverters only. Inverters count because the scan flop has only QN.
repeaters = {}


def is_repeater(inst):
    name = inst.getMaster().getName()
    if name not in repeaters:
        repeaters[name] = tcl(f"set cell [lindex [get_lib_cells -quiet */{name}] 0]\n"
                              "expr {$cell ne {} && ([$cell is_buffer] || [$cell is_inverter])}") == "1"
    return repeaters[name]


def port_registers():
    found = set()
    for bterm in block.getBTerms():
        if not bterm.getName().startswith(SCLK_PORTS) or bterm.getNet() is None:
            continue
        net = bterm.getNet()
        if bterm.getIoType() == "INPUT":
            nets = [net]
            while nets:
                for iterm in nets.pop().getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    if is_repeater(inst):
                        nets.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet())
                    elif iterm.getMTerm().getName() == "D":
                        found.add(inst.getName().replace("\\", ""))
        else:
            while net is not None:
                driver = net.getFirstOutput()
                if driver is None:
                    break
                inst = driver.getInst()
                if is_repeater(inst):
                    net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
                else:
                    if driver.getMTerm().getName() in ("Q", "QN"):
                        found.add(inst.getName().replace("\\", ""))
                    break
    return found


lines = []
misses = []


def check(label, value, limit, unit="ps"):
    passed = value <= limit
    lines.append(f"{label:48} {value:8.1f} {unit}   limit {limit:6.1f} {unit}   {'pass' if passed else 'MISS'}")
    if not passed:
        misses.append(label)


# Trunk endpoints
lines.append("sclk trunk, pin to each endpoint, SS with OCV (ps)")
lines.append("")
lines.append(f"{'endpoint':16} {'cell':20} {'x (um)':>8} {'y (um)':>8} {'early':>8} {'late':>8}")
trunk = {}
for name in ENDPOINTS:
    inst = find_inst(["u_clocking", name, "u_cell"])
    clock_pin = next(iterm for iterm in inst.getITerms()
                     if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK"))
    pin = f"{inst.getName()}/{clock_pin.getMTerm().getName()}"
    box = inst.getBBox()
    x = block.dbuToMicrons(box.xMin() + box.xMax()) / 2
    y = block.dbuToMicrons(box.yMin() + box.yMax()) / 2
    trunk[name] = (arrival(pin, "min"), arrival(pin, "max"))
    lines.append(f"{name:16} {inst.getMaster().getName():20} {x:8.1f} {y:8.1f} {trunk[name][0]:8.1f} {trunk[name][1]:8.1f}")
lates = [late for _, late in trunk.values()]
lines.append("")

# Every sclk sink
# Skew and the port offsets count the midpoint between early and late
# arrival at the registers; insertion is the latest arrival, SRAMs included.
rows = [row.split() for row in tcl("join [lmap row [report_clock_pins sclk] {join $row { }}] \\n").splitlines() if row]
registers = {name: (float(late) + float(early)) / 2 for name, macro, late, early in rows if macro == "0"}
if not registers:
    raise SystemExit("trunk_report: no register is clocked by sclk")
insertion, latest = max((float(late), name) for name, _, late, _ in rows)
mean = statistics.mean(registers.values())
period = float(tcl("sta::time_sta_ui [[sta::find_clock sclk] period]"))
port_insts = port_registers()
ports = [pin for pin in registers if pin.rpartition("/")[0].replace("\\", "") in port_insts]
if not ports:
    raise SystemExit("trunk_report: no sclk register meets an sclk data port")
offset, farthest = max((abs(registers[pin] - mean), pin) for pin in ports)

lines.append("sclk budgets, SS with OCV")
lines.append("")
check("trunk latency, pin to endpoint (late)", max(lates), MAX_TRUNK)
check("endpoint arrival spread (late)", max(lates) - min(lates), MAX_GATE_SPREAD)
check("insertion, pin to any sink (late)", insertion, MAX_INSERTION)
check("skew over the registers (midpoint)", max(registers.values()) - min(registers.values()), MAX_SKEW)
sinks = [(float(late) + float(early)) / 2 for _, _, late, early in rows]
check("skew over all sinks, SRAMs included (midpoint)", max(sinks) - min(sinks), MAX_SKEW)
check("port registers from the mean arrival", offset, PORT_SHARE * period)
lines.append("")
lines.append(f"{len(rows)} sclk sinks ({len(rows) - len(registers)} SRAMs), {len(ports)} port registers")
lines.append(f"mean register arrival {mean:.1f} ps, earliest {min(registers.values()):.1f} ps, "
             f"latest {max(registers.values()):.1f} ps (midpoints)")
lines.append(f"latest sink {latest}")
lines.append(f"farthest port register {farthest}")
lines.append("")
lines.append(f"result: {'MISS ' + ', '.join(misses) if misses else 'all budgets met'}")

text = "\n".join(lines) + "\n"
with open(report_file, "w") as file:
    file.write(text)
print(text, end="")
sys.exit(1 if misses else 0)
