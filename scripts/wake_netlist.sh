#!/usr/bin/env bash
# Wake latency on the routed netlist, read gate at the port to the first edge at each region's sinks
# Usage: scripts/wake_netlist.sh NETLIST SPEF OUTDIR [SPARE_LIST]
# Whole sclk edges come from a zero-delay simulation, and the clock latencies from OpenSTA at SS on the SPEF.
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "WAKE FAIL $*"
  exit 1
}

[ $# -eq 3 ] || [ $# -eq 4 ] || fail "usage: scripts/wake_netlist.sh NETLIST SPEF OUTDIR [SPARE_LIST]"
netlist=$1
spef=$2
out=$3
spares=${4:-}
limit_cycles=3
period_ns=0.94118
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
models=$platform/verilog

for tool in verilator sta python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$spef" ] || fail "no parasitics at $spef"
head -1 "$spef" | grep -q '^\*SPEF' || fail "$spef is not a SPEF file"
mkdir -p "$out"
rm -f "$out"/sim.log "$out"/latency.txt "$out"/netlist.txt

# Slow corner libraries
libs=()
for vt in L R SL; do
  for family in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
                SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    lib=$platform/lib/NLDM/asap7sc7p5t_$family
    [ -f "$lib" ] || fail "no library $lib"
    libs+=("$lib")
  done
done
libs+=("$platform/lib/NLDM/fakeram_256x64.lib")
[ -f "${libs[-1]}" ] || fail "no library ${libs[-1]}"

python3 scripts/power_netlist.py "$netlist" "$out/netlist.v" | tee "$out/netlist.txt" || fail "cannot prepare $netlist for simulation"
cell_files=$(python3 scripts/power_models.py "$models" "$out/models") || fail "cannot prepare the cell models"

# Whole edges at zero delay
# The run lasts well under a microsecond, so the C++ is built unoptimized, which halves the build time.
start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --build-jobs 4 \
  --output-split 10000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  --top-module wake_netlist_tb -Mdir "$out/obj" -o wake_netlist_tb "$out/netlist.v" $cell_files \
  tb/wake_netlist_tb.sv > "$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log"; fail "verilator could not build the netlist"; }
echo "built in $((SECONDS - start)) s"

status=0
timeout 600 "$out/obj/wake_netlist_tb" +period_ns=$period_ns > "$out/sim.log" 2>&1 || status=$?
grep -E '^(wake|worst wake|BENCH)' "$out/sim.log" || true
[ $status -eq 0 ] && grep -q '^BENCH PASS$' "$out/sim.log" || fail "the wake run did not pass on the netlist (exit $status)"

# Clock latencies at SS
cat > "$out/latency.tcl" << EOF
suppress_msg 1212
foreach lib {${libs[*]}} {
  read_liberty \$lib
}
read_verilog $netlist
link_design rdc
read_spef $spef
report_parasitic_annotation
puts "parasitic annotation reported"
set ::clock_tree_built 1
read_sdc flow/constraints/rdc_func.sdc

proc rise_latency {pin side} {
  set found {}
  dict for {key seconds} [::clock_arrival::edges [lindex [\$pin vertices] 0] rise \$side] {
    lassign \$key clock corner edge
    if {\$clock eq "sclk" && \$edge eq "rise"} { lappend found \$seconds }
  }
  if {![llength \$found]} { error "no rising sclk edge reaches [get_full_name \$pin]" }
  return [tcl::mathfunc::\$side {*}\$found]
}

# Sinks below a gate, through the buffers and inverters of its tree
proc region_sinks {gate} {
  set sinks {}
  set front [list [get_pins \$gate/GCLK]]
  while {[llength \$front]} {
    set next {}
    foreach driver \$front {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects \$driver] -filter "direction == input"] {
        set cell [get_cells -of_objects \$load]
        set master [get_lib_cells -of_objects \$cell]
        if {[get_property \$master is_buffer] || [get_property \$master is_inverter]} {
          lappend next {*}[get_pins -of_objects \$cell -filter "direction == output"]
        } else {
          lappend sinks \$load
        }
      }
    }
    set front \$next
  }
  return \$sinks
}

set captures {}
foreach path [find_timing_paths -from [get_ports fmt_read_gate] -path_delay min -group_path_count 100 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property \$path endpoint]]
  foreach clock_pin [get_pins -of_objects \$cell -filter "is_clock"] {
    lappend captures [list [get_full_name \$clock_pin] [rise_latency \$clock_pin min]]
  }
}
if {![llength \$captures]} { error "no register takes fmt_read_gate" }
puts [format "reference %.1f" [mean_clock_arrival sclk]]
foreach capture \$captures {
  puts [format "capture %s %.1f" [lindex \$capture 0] [expr {[lindex \$capture 1] * 1e12}]]
}

foreach region {fir loops adapt capture coef} {
  set gate u_clocking.u_gate_\$region.u_cell
  set sinks [region_sinks \$gate]
  if {![llength \$sinks]} { error "the \$region gate drives no sink" }
  set gate_latency [rise_latency [get_pins \$gate/CLK] max]
  set latest 0
  set last ""
  foreach sink \$sinks {
    set latency [rise_latency \$sink max]
    if {\$latency > \$latest} {
      set latest \$latency
      set last [get_full_name \$sink]
    }
  }
  puts [format "region %s %d %.1f %.1f %s" \$region [llength \$sinks] [expr {\$gate_latency * 1e12}] [expr {\$latest * 1e12}] \$last]
}
EOF
timeout 1800 sta -no_splash -exit "$out/latency.tcl" > "$out/latency.txt" 2>&1 || { tail -5 "$out/latency.txt"; fail "sta stopped with an error"; }
grep -q '^Error' "$out/latency.txt" && { grep '^Error' "$out/latency.txt"; fail "sta reported an error"; }

# A judged failure exits with 3, after its own line.
verdict=0
python3 - "$out" $period_ns $limit_cycles "$spares" << 'EOF' || verdict=$?
import re
import sys

out, period, limit = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
# The listed spares' outputs are open by design and carry no parasitics.
open_outputs = 0
if sys.argv[4]:
    open_outputs = sum(1 for line in open(sys.argv[4]) if line.split()[-1:] == ["unused"])
    if not open_outputs:
        print(f"WAKE FAIL no unused spare in {sys.argv[4]}")
        sys.exit(3)
regions = ("fir", "loops", "adapt", "capture", "coef")


def fail(text):
    print(f"WAKE FAIL {text}")
    sys.exit(3)


sim = open(f"{out}/sim.log").read()
latency = open(f"{out}/latency.txt").read()

# Drivers with no load (clock tree load cells, unused inputs) have no parasitics. A SPEF of
# another netlist leaves most drivers bare.
if "parasitic annotation reported" not in latency:
    fail("no parasitic annotation report")
instances = int(re.search(r"^netlist: (\d+) instances", open(f"{out}/netlist.txt").read(), re.M).group(1))
spef_misses = len(re.findall(r"^Warning \d+: .*\.spef line", latency, re.M))
found = dict((kind, int(count)) for count, kind in re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", latency, re.M))
bare, partial = found.get("unannotated", 0), found.get("partially unannotated", 0)
print(f"parasitics: {bare} drivers without and {partial} partly without, {spef_misses} SPEF names not found"
      + (f", {open_outputs} of them the open outputs of unused spares" if open_outputs else ""))
if bare < open_outputs:
    fail(f"{bare} drivers without parasitics, fewer than the {open_outputs} open spare outputs")
if bare - open_outputs + partial > 0.01 * instances:
    fail(f"the SPEF leaves {bare + partial} drivers of {instances} cells without parasitics")

# The formatter times the read gate from the mean sclk arrival, as the port budgets do.
reference = re.search(r"^reference (\S+)$", latency, re.M)
if not reference:
    fail("no mean sclk arrival")
reference_ps = float(reference.group(1))
captures = re.findall(r"^capture (\S+) (\S+)$", latency, re.M)
if not captures:
    fail("no register takes the read gate")

sinks = {}
for region, count, gate_ps, latest_ps, pin in re.findall(r"^region (\w+) (\d+) (\S+) (\S+) (\S+)$", latency, re.M):
    sinks[region] = (int(count), float(gate_ps), float(latest_ps), pin)
edges = {}
for region, ns, offset in re.findall(r"^wake (\w+)\s+\S+ sclk cycles \((\S+) ns\), read gate rose (\S+) ns", sim, re.M):
    edges.setdefault(region, []).append((float(offset), float(ns)))
for region in regions:
    if region not in sinks:
        fail(f"no clock latency for the {region} region")
    if len(edges.get(region, [])) != 4:
        fail(f"{len(edges.get(region, []))} wake measurements for the {region} region, expected 4")

print(f"mean sclk arrival {reference_ps:.1f} ps")
for pin, ps in captures:
    print(f"read gate register {pin}, sclk arrival {float(ps):.1f} ps")
worst = 0.0
for region in regions:
    count, gate_ps, latest_ps, pin = sinks[region]
    cycles = max((ns + (latest_ps - reference_ps) * 1e-3) / period for _, ns in edges[region])
    worst = max(worst, cycles)
    print(f"wake {region:8s} {cycles:.3f} cycles  (gate {gate_ps:.1f} ps, latest of {count} sinks {latest_ps:.1f} ps at {pin})")
if worst > limit:
    print(f"WAKE FAIL worst wake {worst:.3f} sclk cycles, limit {limit:g}")
    sys.exit(3)
print("WAKE PASS")
EOF
[ $verdict -eq 3 ] && exit 1
[ $verdict -eq 0 ] || fail "the wake reports could not be read"
