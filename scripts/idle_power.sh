#!/usr/bin/env bash
# Standard-cell idle power against full load, on the routed netlist
# Usage: scripts/idle_power.sh NETLIST SPEF OUTDIR [SPARE_LIST]
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "IDLE POWER FAIL $*"
  exit 1
}

[ $# -eq 3 ] || [ $# -eq 4 ] || fail "usage: scripts/idle_power.sh NETLIST SPEF OUTDIR [SPARE_LIST]"
netlist=$1
spef=$2
out=$3
spares=${4:-}
limit_pct=15
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
models=$platform/verilog

for tool in verilator sta python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$spef" ] || fail "no parasitics at $spef"
head -1 "$spef" | grep -q '^\*SPEF' || fail "$spef is not a SPEF file"
[ -f "$models/fakeram_256x64.v" ] || fail "no cell models under $models"
mkdir -p "$out"
rm -f "$out"/*.saif* "$out"/*.pins "$out"/*.vcd "$out"/power_*.txt "$out"/sim.log

# Slow corner libraries
# The target holds at SS, 0.63 V and 100 C, so every cell library must state
# those conditions.
corner_volts=0.63
corner_celsius=100
corner="SS $corner_volts V $corner_celsius C"

lib_value() {
  zcat -f "$2" | awk -v key="$1" '$1 == key { gsub(/[;"]/, "", $3); print $3; exit }' || true
}

libs=()
for vt in L R SL; do
  for family in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
                SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    lib=$platform/lib/NLDM/asap7sc7p5t_$family
    [ -f "$lib" ] || fail "no library $lib"
    volts=$(lib_value nom_voltage "$lib")
    celsius=$(lib_value nom_temperature "$lib")
    awk -v volts="$volts" -v celsius="$celsius" -v corner_volts=$corner_volts -v corner_celsius=$corner_celsius \
      'BEGIN { exit !(volts == corner_volts && celsius == corner_celsius) }' \
      || fail "$lib is characterized at ${volts:-no} V and ${celsius:-no} C, not at $corner"
    libs+=("$lib")
  done
done

# The SRAM model has a typical view only.
libs+=("$platform/lib/NLDM/fakeram_256x64.lib")
[ -f "${libs[-1]}" ] || fail "no library ${libs[-1]}"

python3 scripts/power_netlist.py "$netlist" "$out/netlist.v" || fail "cannot prepare $netlist for simulation"

# Cell models
cell_files=$(python3 scripts/power_models.py "$models" "$out/models") || fail "cannot prepare the cell models"

# The cells' inner signals stay out of the dump, since the nets carry the same changes.
cat > "$out/trace.vlt" << EOF
\`verilator_config
tracing_off -file "$out/models/*"
EOF

# Build and run
start=$SECONDS
verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --build-jobs 4 \
  --output-split 10000 --output-split-cfuncs 2000 --output-split-ctrace 2000 \
  --top-module power_tb -Mdir "$out/obj" -o power_tb "$out/trace.vlt" "$out/netlist.v" $cell_files \
  tb/rdc_tb.sv tb/power_tb.sv > "$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log"; fail "verilator could not build the netlist"; }
echo "built in $((SECONDS - start)) s"

start=$SECONDS
status=0
timeout 3600 "$out/obj/power_tb" +test=workload +vcd="$out/workload.vcd" > "$out/sim.log" 2>&1 || status=$?
echo "simulated in $((SECONDS - start)) s"
grep -E '^(BENCH|FIGURE|workload:)' "$out/sim.log" || true
[ $status -eq 0 ] && grep -q '^BENCH PASS$' "$out/sim.log" || fail "the workload run did not pass on the netlist (exit $status)"

# Windows of this run
period=$(awk '$1 == "workload:" && $2 == "sclk" && $3 == "period" { print $4 }' "$out/sim.log")
[[ $period =~ ^[0-9]+\.[0-9]+$ ]] || fail "no sclk period in the workload run"
windows=()
for name in idle_start_ns idle_end_ns load_start_ns load_end_ns; do
  value=$(awk -v name=$name '$1 == "FIGURE" && $2 == name { print $3 }' "$out/sim.log")
  [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no FIGURE $name in the workload run"
  windows+=("$value")
done

# Activity of each window
start=$SECONDS
python3 scripts/power_saif.py --netlist "$netlist" --vcd "$out/workload.vcd" --scope power_tb.bench.dut \
  --period-ns "$period" --window idle "${windows[0]}" "${windows[1]}" --window load "${windows[2]}" "${windows[3]}" \
  --out-dir "$out" || fail "no activity for the windows"
echo "activity in $((SECONDS - start)) s"
rm -f "$out/workload.vcd"

# Power at the slow corner
# The SRAM macros have a budget of their own and are left out of both figures.
cat > "$out/power.tcl" << EOF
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
read_saif -scope dut \$::env(SAIF)
report_activity_annotation
foreach region {fir loops adapt capture coef} {
  set pin [get_pins u_clocking.u_gate_\$region.u_cell/GCLK]
  puts "gated clock \$region activity [get_property \$pin activity]"
}
report_power
report_power -digits 6 -format json > \$::env(SAIF).json
report_power -instances [get_cells -filter "ref_name == fakeram_256x64"] -digits 6 -format json > \$::env(SAIF).srams.json
EOF

start=$SECONDS
declare -A jobs
for window in idle load; do
  SAIF=$out/$window.saif timeout 1800 sta -no_splash -exit "$out/power.tcl" > "$out/power_$window.txt" 2>&1 &
  jobs[$window]=$!
done
for window in idle load; do
  wait ${jobs[$window]} || fail "sta stopped with an error, see $out/power_$window.txt"
done
echo "power in $((SECONDS - start)) s"

# A judged failure exits with 3, after its own line.
verdict=0
python3 - "$out" $limit_pct "$spares" "$corner" << 'EOF' || verdict=$?
import json
import re
import sys

out, limit, corner = sys.argv[1], float(sys.argv[2]), sys.argv[4]
# The listed spares' outputs are open by design and carry no parasitics.
open_outputs = 0
if sys.argv[3]:
    open_outputs = sum(1 for line in open(sys.argv[3]) if line.split()[-1:] == ["unused"])
    if not open_outputs:
        print(f"IDLE POWER FAIL no unused spare in {sys.argv[3]}")
        sys.exit(3)


def fail(text):
    print(f"IDLE POWER FAIL {text}")
    sys.exit(3)


figures = {}
for window in ("idle", "load"):
    log = open(f"{out}/power_{window}.txt").read()
    if re.search(r"^Error", log, re.M):
        fail(f"sta reported an error in the {window} window, see {out}/power_{window}.txt")
    # Drivers with no load (clock tree load cells, unused inputs) have no parasitics. A SPEF of
    # another netlist leaves most drivers bare.
    instances = open(f"{out}/{window}.saif").read().count("  (INSTANCE ")
    spef_misses = len(re.findall(r"^Warning \d+: .*\.spef line", log, re.M))
    found = dict((kind, int(count)) for count, kind in re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", log, re.M))
    if "parasitic annotation reported" not in log:
        fail(f"{window}: no parasitic annotation report")
    bare, partial = found.get("unannotated", 0), found.get("partially unannotated", 0)
    if window == "idle":
        print(f"parasitics: {bare} drivers without and {partial} partly without, {spef_misses} SPEF names not found"
              + (f", {open_outputs} of them the open outputs of unused spares" if open_outputs else ""))
    if bare < open_outputs:
        fail(f"{window}: {bare} drivers without parasitics, fewer than the {open_outputs} open spare outputs")
    if bare - open_outputs + partial > 0.01 * instances:
        fail(f"{window}: the SPEF leaves {bare + partial} drivers of {instances} cells without parasitics")
    expected = int(open(f"{out}/{window}.pins").read())
    annotated = re.search(r"^Annotated (\d+) pin activities", log, re.M)
    if not annotated or int(annotated.group(1)) != expected:
        fail(f"{window}: sta took {annotated.group(1) if annotated else 'no'} of {expected} pin activities from the SAIF")
    for region, origin in re.findall(r"^gated clock (\w+) activity \S+ \S+ (\w+)", log, re.M):
        if origin != "saif":
            fail(f"{window}: the {region} gated clock has {origin} activity, not the simulated one")
    design = json.load(open(f"{out}/{window}.saif.json"))
    srams = json.load(open(f"{out}/{window}.saif.srams.json"))
    if len(srams) != 8:
        fail(f"{window}: {len(srams)} SRAM instances in the power report, expected 8")
    macro = sum(sram["total"] for sram in srams)
    if abs(macro - design["Macro"]["total"]) > 1e-3 * max(macro, 1e-9):
        fail(f"{window}: the macro group ({design['Macro']['total']:.4e} W) is not the eight SRAMs ({macro:.4e} W)")
    cells = design["Total"]["total"] - design["Macro"]["total"]
    figures[window] = cells * 1e3
    print(f"{window}: sequential {design['Sequential']['total'] * 1e3:.3f} mW, combinational "
          f"{design['Combinational']['total'] * 1e3:.3f} mW, clock {design['Clock']['total'] * 1e3:.3f} mW, "
          f"SRAMs {macro * 1e3:.3f} mW (left out)")

ratio = 100.0 * figures["idle"] / figures["load"]
print(f"corner {corner}")
print(f"idle_mw {figures['idle']:.3f}")
print(f"load_mw {figures['load']:.3f}")
print(f"idle_ratio_pct {ratio:.2f}")
if ratio > limit:
    print(f"IDLE POWER FAIL target missed: idle is {ratio:.2f}% of full load at {corner}, limit {limit:g}%")
    sys.exit(3)
print(f"IDLE POWER PASS idle is {ratio:.2f}% of full load at {corner}, limit {limit:g}%")
EOF
[ $verdict -eq 3 ] && exit 1
[ $verdict -eq 0 ] || fail "the power reports could not be read"
