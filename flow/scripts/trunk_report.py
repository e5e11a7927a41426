# rdc sclk trunk, insertion and skew after the tree, at the slow corner with
# OCV, on estimated parasitics or, for the routed design, on the extracted ones
import os
import re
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

# Launch/capture pairs of sclk as OpenSTA's clock skew report takes them: a
# register's clock-to-output arc, its combinational fanout, and the timing
# checks at the endpoints that the same clock captures
tcl(r"""
proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return $names
}

proc edge_list {pin direction roles} {
    set found {}
    foreach vertex [$pin vertices] {
        set edges [$vertex ${direction}_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ni $roles} continue
            set ends {}
            foreach arc [$edge timing_arcs] {
                lappend ends [$arc from_edge_name]
            }
            lappend found [list $edge [lsort -unique $ends]]
        }
        $edges finish
    }
    return $found
}

proc report_clock_pairs {clock} {
    set rows {}
    set captures [dict create]
    set ::clock_pair_pins [dict create]
    foreach clock_pin [all_registers -clock $clock -clock_pins] {
        set launch [get_full_name $clock_pin]
        dict set ::clock_pair_pins $launch $clock_pin
        foreach found [edge_list $clock_pin out {{Reg Clk to Q} {Latch En to Q}}] {
            lassign $found edge launch_edges
            foreach end [get_fanout -from [$edge to_pin] -endpoints_only -flat] {
                set name [get_full_name $end]
                if {![dict exists $captures $name]} {
                    set checks {}
                    foreach check [edge_list $end in {setup recovery hold removal}] {
                        lassign $check check_edge capture_edges
                        set capture_pin [$check_edge from_pin]
                        if {$clock ni [clock_names $capture_pin]} continue
                        dict set ::clock_pair_pins [get_full_name $capture_pin] $capture_pin
                        set sense [expr {[$check_edge role] in {setup recovery} ? "setup" : "hold"}]
                        foreach capture_edge $capture_edges {
                            lappend checks "$sense [get_full_name $capture_pin] $capture_edge"
                        }
                    }
                    dict set captures $name [lsort -unique $checks]
                }
                foreach launch_edge $launch_edges {
                    foreach check [dict get $captures $name] {
                        lappend rows "$launch $launch_edge $check"
                    }
                }
            }
        }
    }
    return [join [lsort -unique $rows] \n]
}

# Every pin of the clock network from the pairs' clock pins up to the clock
# source, with its parent, the sense from the parent and its arrivals
proc report_clock_network {clock} {
    set rows {}
    set seen [dict create]
    dict for {name pin} $::clock_pair_pins {
        while {$pin ne "" && ![dict exists $seen $name]} {
            dict set seen $name 1
            set parent ""
            set sense positive_unate
            if {[$pin is_top_level_port]} {
            } elseif {[$pin is_load]} {
                set parent [get_pins -quiet -of_objects [$pin net] -filter "direction == output"]
            } else {
                foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
                    if {$clock in [clock_names $input]} {
                        set parent $input
                        foreach found [edge_list $input out {combinational}] {
                            if {[get_full_name [[lindex $found 0] to_pin]] eq $name} {
                                set sense [[lindex $found 0] sense]
                            }
                        }
                        break
                    }
                }
                if {$parent eq ""} {
                    error "no $clock input drives $name"
                }
            }
            set parent_name [expr {$parent eq "" ? "-" : [get_full_name $parent]}]
            set arrivals {}
            foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
                lappend arrivals [get_property $pin $property]
            }
            lappend rows "$name $parent_name $sense $arrivals"
            set pin $parent
            set name $parent_name
        }
    }
    return [join $rows \n]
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
        misses.append(f"{label} {value:.1f} {unit} over {limit:.1f} {unit}")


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
# The port offsets count the midpoint between early and late arrival at the
# registers, and insertion is the latest arrival, SRAMs included.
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

# Skew over the launch/capture pairs
# Setup takes late launch against early capture and hold early launch against
# late capture, less the derate difference on the common path (CRPR). The
# clock uncertainty is a jitter margin of its own and is left out.
# report_clock_skew -hold adds CRPR to a negative skew instead of removing it,
# so both senses are computed here, and OpenSTA's own figures, its hold sign
# included, must come out of the same pairs.
if tcl("sta::crpr_enabled") != "1" or tcl("sta::crpr_mode") != "same_pin":
    raise SystemExit("trunk_report: CRPR must be enabled in same_pin mode")
pairs = [row.split() for row in tcl("report_clock_pairs sclk").splitlines() if row]
if not pairs:
    raise SystemExit("trunk_report: no sclk launch/capture pair")
edge_time = dict(zip(("rise", "fall"), map(float, tcl(
    "lmap time [sta::Clock_waveform [sta::find_clock sclk]] {sta::time_sta_ui $time}").split())))
network = {}
for row in tcl("report_clock_network sclk").splitlines():
    name, parent, sense, *arrivals = row.split()
    if sense != "positive_unate":
        raise SystemExit(f"trunk_report: {name} is {sense} from {parent}; the skew assumes a non-inverting tree")
    late_rise, early_rise, late_fall, early_fall = map(float, arrivals)
    latencies = {"rise": (late_rise - edge_time["rise"], early_rise - edge_time["rise"]),
                 "fall": (late_fall - edge_time["fall"], early_fall - edge_time["fall"])}
    network[name] = (None if parent == "-" else parent, latencies)
chains = {}


def chain(pin):
    if pin not in chains:
        parent = network[pin][0]
        chains[pin] = [pin] + (chain(parent) if parent else [])
    return chains[pin]


# Each pair's skew, with CRPR removed, and OpenSTA's figure for the same pair
def pair_skew(launch, launch_edge, sense, capture, capture_edge):
    capture_chain = set(chain(capture))
    common = next((pin for pin in chain(launch) if pin in capture_chain), None)
    crpr = 0.0 if common is None else \
        min(network[common][1][edge][0] - network[common][1][edge][1] for edge in (launch_edge, capture_edge))
    late_launch, early_launch = network[launch][1][launch_edge]
    late_capture, early_capture = network[capture][1][capture_edge]
    if sense == "setup":
        launch_latency, capture_latency, skew, opensta = \
            late_launch, early_capture, late_launch - early_capture - crpr, late_launch - early_capture - crpr
    else:
        launch_latency, capture_latency, skew, opensta = \
            early_launch, late_capture, early_launch - late_capture + crpr, early_launch - late_capture - crpr
    return skew, opensta, (launch, capture, launch_latency, capture_latency, crpr, common)


# Register pairs end on a flop, latch or SRAM. The rest end on a clock gate's
# enable check, whose gate sits at the top of its own tree by design and is
# timed by that check's slack, so its skew is shown but not judged.
sink_pins = {name for name, _, _, _ in rows}
worst = {}
opensta_worst = {}
for launch, launch_edge, sense, capture, capture_edge in pairs:
    skew, opensta, detail = pair_skew(launch, launch_edge, sense, capture, capture_edge)
    group = (capture in sink_pins, sense)
    if group not in worst or abs(skew) > abs(worst[group][0]):
        worst[group] = (skew, *detail)
    if sense not in opensta_worst or abs(opensta) > abs(opensta_worst[sense]):
        opensta_worst[sense] = opensta
if (True, "setup") not in worst or (True, "hold") not in worst:
    raise SystemExit("trunk_report: no sclk register pair for setup or hold")

tcl("set_clock_uncertainty -setup 0 [get_clocks sclk]")
tcl("set_clock_uncertainty -hold 0 [get_clocks sclk]")
for sense in ("setup", "hold"):
    # report_clock_skew stops on -clocks in this build, so every clock is
    # reported and the sclk block is read.
    report = tcl(f"with_output_to_variable text {{report_clock_skew -{sense} -digits 3}}\nset text")
    found = re.search(rf"^\s*(-?[\d.]+) {sense} skew$", report.partition("Clock sclk\n")[2], re.M)
    if not found or abs(float(found.group(1)) - opensta_worst[sense]) > 0.01:
        raise SystemExit(f"trunk_report: report_clock_skew -{sense} gives "
                         f"{found.group(1) + ' ps' if found else 'no sclk figure'}, the pairs {opensta_worst[sense]:.3f} ps")
register_pairs = [pair for pair in pairs if pair[3] in sink_pins]
pair_sinks = {pin for pair in register_pairs for pin in (pair[0], pair[3])}
pair_srams = sum(1 for name, macro, _, _ in rows if macro == "1" and name in pair_sinks)
gates = {pair[3] for pair in pairs if pair[3] not in sink_pins}

lines.append("sclk budgets, SS with OCV")
lines.append("")
check("trunk latency, pin to endpoint (late)", max(lates), MAX_TRUNK)
check("endpoint arrival spread (late)", max(lates) - min(lates), MAX_GATE_SPREAD)
check("insertion, pin to any sink (late)", insertion, MAX_INSERTION)
check("setup skew over register pairs", abs(worst[True, "setup"][0]), MAX_SKEW)
check("hold skew over register pairs", abs(worst[True, "hold"][0]), MAX_SKEW)
check("port registers from the mean arrival", offset, PORT_SHARE * period)
lines.append("")
lines.append("sclk skew, worst pair, SS with OCV, CRPR, clock uncertainty left out (ps)")
lines.append("")
for (register, sense), (skew, launch, capture, launch_latency, capture_latency, crpr, common) in sorted(
        worst.items(), key=lambda item: (not item[0][0], item[0][1] != "setup")):
    sides = ("late", "early", "-") if sense == "setup" else ("early", "late", "+")
    lines.append(f"{sense} skew, {'register pairs' if register else 'clock gate enables (not judged)'}: {skew:.1f} = "
                 f"launch {launch_latency:.1f} ({sides[0]}) - capture {capture_latency:.1f} ({sides[1]}) "
                 f"{sides[2]} CRPR {crpr:.1f}")
    lines.append(f"  launch   {launch}")
    lines.append(f"  capture  {capture}")
    lines.append(f"  common   {common or 'none below the clock port'}")
lines.append(f"{len(register_pairs)} register checks over {len(pair_sinks)} sclk sinks ({pair_srams} SRAMs), "
             f"{len(pairs) - len(register_pairs)} enable checks at {len(gates)} clock gates")
lines.append(f"report_clock_skew over both: setup {opensta_worst['setup']:.1f} ps, "
             f"hold {opensta_worst['hold']:.1f} ps with its CRPR sign")
lines.append("")
lines.append(f"{len(rows)} sclk sinks ({len(rows) - len(registers)} SRAMs), {len(ports)} port registers")
lines.append(f"mean register arrival {mean:.1f} ps, earliest {min(registers.values()):.1f} ps, "
             f"latest {max(registers.values()):.1f} ps (midpoints)")
lines.append(f"latest sink {latest}")
lines.append(f"farthest port register {farthest}")
lines.append("")
lines.append(f"result: {'MISS ' + '; '.join(misses) if misses else 'all budgets met'}")

text = "\n".join(lines) + "\n"
with open(report_file, "w") as file:
    file.write(text)
print(text, end="")
sys.exit(1 if misses else 0)
