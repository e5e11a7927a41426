#!/usr/bin/env bash
# Every run of the bench with the regional clocks and SRAM pins watched; usage: run_probes.sh [RTL_FOLDER]
set -euo pipefail
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
out=${PROBE_OUT:-build/probes}
mkdir -p $out

# The kit's cell models are for the R flavour; the RTL instantiates L cells. The kit's SRAM model
# ORs a written word into the stored one, so we take a copy that stores it as written.
for f in INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SEQ_RVT_TT_220101; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_$f.v > $out/l_$f.v
done
sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v > $out/fakeram_256x64.v

files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + f[3:] for f in json.load(open('design.json'))['files']))" $rtl)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module rdc_probe_tb -Mdir $out -o probe_tb \
  $files $out/l_*.v $out/fakeram_256x64.v tb/rdc_tb.sv tb/rdc_probe_tb.sv > $out/build.log 2>&1

status=0
while read -r run; do
  name=${run#+test=}
  $out/probe_tb +verilator+seed+1 $run +period_ns=0.94118 > $out/$name.log 2>&1 || true
  if [ "$(grep -v '^- \|^$' $out/$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $out/$name.log; then
    echo "$name: pass"
  else
    echo "$name: FAIL"
    grep "BENCH FAIL" $out/$name.log | head -5
    status=1
  fi
done < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
exit $status
