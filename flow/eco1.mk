# ECO 1, the loop status flags, on the routed base design. Included by the
# top-level Makefile after the flow's own files, with ECO1_SRC set to the
# patched copy (design.json and rtl/).

ECO1_SRC ?= build/eco/src
ECO1_BASE ?= build/flow
ECO1_DIR ?= build/eco/flow

# design.json names its files from the project's root; they are taken from
# rtl/ on, below ECO1_SRC. The list is read when a recipe runs, since the
# patched copy may not exist when make reads this file.
ECO1_RTL_FILES = $$(python3 -c 'import json, sys; \
  files = json.load(open(sys.argv[1] + "/design.json"))["files"]; \
  print(" ".join(sys.argv[1] + "/" + name[name.index("rtl/"):] for name in files))' $(ECO1_SRC))

# Cells
# New cells keep ECO1_PADDING free sites on either side, so that no pin of a
# neighbour stands against theirs. A register read by more than
# ECO1_BROADCAST registers (resets, the set load) does not place a new one.
ECO1_PADDING = 1
ECO1_SEARCH = 20
ECO1_BROADCAST = 64
# The read-data bits' OR stands at the end of the read multiplexer's path:
# in RVT it left s_rsp_rdata[25] 1.6 ps short at SS (first route), in LVT
# 13.6 ps over.
ECO1_OR_CELL = OR2x2_ASAP7_75t_L
ECO1_AND_CELL = AND2x2_ASAP7_75t_L
ECO1_INVERTER_CELL = INVx1_ASAP7_75t_R
ECO1_WIDE_INVERTER_CELL = INVx3_ASAP7_75t_R
ECO1_WIDE_FANOUT = 8
# The zone start changes ZONE_CTRL's read-back only in the cycle after a start
# while REFCLK_READY is 0, and only for a word read of ZONE_CTRL, which the
# random signatures never met, so those read-data inputs are named here. The
# counterexamples of their proof then join the signatures.
ECO1_CHANGED_INPUTS = ahb_hrdata[0]/D ahb_hrdata[1]/D
ECO1_INSERTED_PORTS = scan_in* scan_out*
# A rewired net's loads may reach at most this many cells before the sinks.
ECO1_REWIRE_CONE = 400

# Route
# A pin left without access stops the router (DRT-1231); that cell then joins
# the changed ones, its neighbours' nets lose their wires too, and the route
# runs again in a fresh session, up to ECO1_ROUTE_ATTEMPTS times.
ECO1_ROUTE_HALO = 1.0
ECO1_ROUTE_ATTEMPTS = 4

ECO1_CELL_SETTINGS = $(SCAN_FLOP_MAP) $(FILL_CELLS) $(ECO1_PADDING) $(ECO1_SEARCH) $(ECO1_BROADCAST) $(ECO1_OR_CELL) \
  $(ECO1_AND_CELL) $(ECO1_INVERTER_CELL) $(ECO1_WIDE_INVERTER_CELL) $(ECO1_WIDE_FANOUT) $(ECO1_CHANGED_INPUTS) \
  $(ECO1_INSERTED_PORTS) $(ECO1_REWIRE_CONE) $(TIEHI_CELL) $(TIELO_CELL)
ECO1_ROUTE_SETTINGS = $(GRT_SETTINGS) $(DRT_END_ITERATION) $(ECO1_ROUTE_HALO) $(ECO1_ROUTE_ATTEMPTS)
ECO1_ENV = $(ECO_ENV) FLOW_OUT=$(ECO1_DIR) ECO1_BASE_ODB=$(ECO1_BASE)/final.odb ECO1_SYNTH=$(ECO1_DIR)/synth.v \
  ECO1_PADDING=$(ECO1_PADDING) ECO1_SEARCH=$(ECO1_SEARCH) ECO1_BROADCAST=$(ECO1_BROADCAST) \
  ECO1_OR_CELL=$(ECO1_OR_CELL) ECO1_AND_CELL=$(ECO1_AND_CELL) ECO1_INVERTER_CELL=$(ECO1_INVERTER_CELL) \
  ECO1_WIDE_INVERTER_CELL=$(ECO1_WIDE_INVERTER_CELL) ECO1_WIDE_FANOUT=$(ECO1_WIDE_FANOUT) \
  ECO1_CHANGED_INPUTS='$(ECO1_CHANGED_INPUTS)' \
  ECO1_INSERTED_PORTS='$(ECO1_INSERTED_PORTS)' ECO1_REWIRE_CONE=$(ECO1_REWIRE_CONE) ECO1_ROUTE_HALO=$(ECO1_ROUTE_HALO) \
  ECO1_ROUTE_ATTEMPTS=$(ECO1_ROUTE_ATTEMPTS)

.PHONY: eco1 eco1-synth eco1-cells eco1-clock-scan eco1-route eco1-timing eco1-fill eco1-final eco1-gds \
  eco1-trunk-report eco1-final-report eco1-scan-sim

eco1: eco1-gds eco1-trunk-report eco1-final-report
eco1-synth: $(ECO1_DIR)/synth.v
eco1-cells: $(ECO1_DIR)/cells.odb
eco1-clock-scan: $(ECO1_DIR)/clock_scan.odb
eco1-route: $(ECO1_DIR)/route.odb
eco1-timing: $(ECO1_DIR)/hold_timing.txt
eco1-fill: $(ECO1_DIR)/fill.odb
eco1-final: $(ECO1_DIR)/final.odb
eco1-gds: $(ECO1_DIR)/final.gds
eco1-trunk-report: $(ECO1_DIR)/trunk_report_final.txt
eco1-final-report: $(ECO1_DIR)/final_timing.txt
eco1-scan-sim: $(ECO1_DIR)/scan_sim.txt

# Synthesis of the patched copy, with the base's script and settings
$(ECO1_DIR)/synth.stamp: $(ECO1_SRC)/design.json FORCE
	@$(call stamp,$(ECO1_SRC)/design.json $(ECO1_RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/abc_delay.script,\
	  $(FIR_TAPS) $(SYNTH_LIBS) $(DFF_LIB) $(DONT_USE_CELLS) $(SYNTH_CLOCK_PS) $(TIEHI_CELL) $(TIELO_CELL))

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.stamp
	@echo "$@"; $(FLOW_ENV) FLOW_OUT=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL_FILES)" \
	  $(YOSYS) -q -l $(ECO1_DIR)/synth.log -c $(FLOW_SCRIPTS)/synth.tcl
	@grep -E ' cells$$|Chip area' $(ECO1_DIR)/synth_stat.txt | tail -2

# Cells of the difference, placed beside their loads
$(ECO1_DIR)/cells.stamp: $(ECO1_DIR)/synth.v $(ECO1_BASE)/final.odb $(ECO1_SRC)/design.json FORCE
	@$(call stamp,$(ECO1_BASE)/final.odb $(ECO1_DIR)/synth.v $(FLOW_SCRIPTS)/eco1_cells.py $(FLOW_SCRIPTS)/flow_setup.tcl,\
	  $(SLOW_LIBS) $(ECO1_CELL_SETTINGS))

$(ECO1_DIR)/cells.odb: $(ECO1_DIR)/cells.stamp
	@echo "$@"; set -o pipefail; $(ECO1_ENV) ECO1_OUT=$@ ECO1_REPORT=$(ECO1_DIR)/cells.txt \
	  $(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/eco1_cells.py > $(ECO1_DIR)/cells.log 2>&1 || { tail -20 $(ECO1_DIR)/cells.log; exit 1; }
	@grep -E '^(new registers|changed inputs|cells added|fillers removed|legalization)' $(ECO1_DIR)/cells.txt

# Clock leaves and scan chains
$(ECO1_DIR)/clock_scan.stamp: $(ECO1_DIR)/cells.odb $(ECO1_SRC)/design.json FORCE
	@$(call stamp,$(ECO1_DIR)/cells.odb $(ECO1_BASE)/scan_chains.txt $(FLOW_SCRIPTS)/eco1_clock_scan.py,)

$(ECO1_DIR)/clock_scan.odb: $(ECO1_DIR)/clock_scan.stamp
	@echo "$@"; $(ECO1_ENV) ECO1_IN=$(ECO1_DIR)/cells.odb ECO1_OUT=$@ ECO1_REPORT=$(ECO1_DIR)/clock_scan.txt \
	  ECO1_CHAINS_IN=$(ECO1_BASE)/scan_chains.txt ECO1_CHAINS_OUT=$(ECO1_DIR)/scan_chains.txt \
	  $(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/eco1_clock_scan.py > $(ECO1_DIR)/clock_scan.log 2>&1 || \
	  { tail -20 $(ECO1_DIR)/clock_scan.log; exit 1; }
	@cat $(ECO1_DIR)/clock_scan.txt

$(ECO1_DIR)/scan_chains.txt: $(ECO1_DIR)/clock_scan.odb

# Route of the changed nets, and every net whose wiring changed
$(ECO1_DIR)/route.stamp: $(ECO1_DIR)/clock_scan.odb $(ECO1_SRC)/design.json FORCE
	@$(call stamp,$(ECO1_DIR)/clock_scan.odb $(FLOW_SCRIPTS)/eco1_route.tcl $(FLOW_SCRIPTS)/eco_route.tcl \
	  $(FLOW_SCRIPTS)/eco1_nets.py $(FLOW_SCRIPTS)/flow_setup.tcl,$(ECO1_ROUTE_SETTINGS))

# Each attempt is a session of its own; status 3 asks for another one.
$(ECO1_DIR)/route.odb: $(ECO1_DIR)/route.stamp
	@echo "$@"; rm -f $(ECO1_DIR)/route_extra.txt $(ECO1_DIR)/route_*.log; \
	for attempt in $$(seq $(ECO1_ROUTE_ATTEMPTS)); do \
	  status=0; $(ECO1_ENV) ECO1_IN=$(ECO1_DIR)/clock_scan.odb ECO1_OUT=$@ ECO1_DRC=$(ECO1_DIR)/route_drc.rpt \
	    ECO1_ROUTE_EXTRA=$(ECO1_DIR)/route_extra.txt $(OPENROAD) $(FLOW_SCRIPTS)/eco1_route.tcl \
	    > $(ECO1_DIR)/route_$$attempt.log 2>&1 || status=$$?; \
	  grep -E '^eco1_route:|Number of violations' $(ECO1_DIR)/route_$$attempt.log | tail -6; \
	  [ $$status -eq 3 ] || break; \
	done; [ $$status -eq 0 ] || { tail -5 $(ECO1_DIR)/route_$$attempt.log; exit 1; }
	@set -o pipefail; $(ECO1_ENV) ECO1_IN=$@ ECO1_REPORT=$(ECO1_DIR)/route_nets.txt \
	  $(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/eco1_nets.py 2>&1 | tail -8 || { rm -f $@; exit 1; }

# Extraction, hold repair where needed (shift, then func) and timing of both
# modes at SS, TT and FF, with the base flow's repair and report scripts
define eco1_extract
$$(ECO1_DIR)/$(1).spef: $$(ECO1_DIR)/$(1).odb
	@echo "$$@"; $$(ROUTE_ENV) ECO_IN=$$(ECO1_DIR)/$(1) $$(OPENROAD) $$(FLOW_SCRIPTS)/eco_extract.tcl \
	  > $$(ECO1_DIR)/$(1)_extract.log 2>&1 || { tail -20 $$(ECO1_DIR)/$(1)_extract.log; exit 1; }
endef
$(foreach stage,route hold_shift hold,$(eval $(call eco1_extract,$(stage))))

define eco1_hold
$$(ECO1_DIR)/$(2).stamp: $$(ECO1_DIR)/$(1).odb $$(ECO1_SRC)/design.json FORCE
	@$$(call stamp,$$(ECO1_DIR)/$(1).odb $$(FLOW_SCRIPTS)/eco1_hold.tcl $$(FLOW_SCRIPTS)/eco_hold.tcl $$(FLOW_SCRIPTS)/eco_route.tcl \
	  $$(FLOW_SCRIPTS)/eco_extract.tcl $$(FLOW_SCRIPTS)/flow_setup.tcl $$(SDC_FUNC) $$(SDC_SHIFT),\
	  $$(SLOW_LIBS) $$(FAST_LIBS) $$(ECO_HOLD_MARGIN) $$(ECO_HOLD_CELLS) $$(GRT_SETTINGS) $$(DRT_END_ITERATION) $$(ECO_ROUTE_SETTINGS) \
	  $$(ECO1_PADDING) $$(ECO1_ROUTE_HALO) $$(ECO1_ROUTE_ATTEMPTS))

# Each attempt is a session of its own; status 3 asks for another one.
$$(ECO1_DIR)/$(2).odb: $$(ECO1_DIR)/$(2).stamp $$(ECO1_DIR)/$(1).spef
	@echo "$$@"; rm -f $$(ECO1_DIR)/$(2)_extra.txt $$(ECO1_DIR)/$(2)_attempt_*.log; \
	for attempt in $$$$(seq $$(ECO1_ROUTE_ATTEMPTS)); do \
	  status=0; $$(ECO_ENV) FLOW_OUT=$$(ECO1_DIR) ECO_IN=$$(ECO1_DIR)/$(1) ECO_OUT=$$(ECO1_DIR)/$(2) ECO_MODE=$(3) \
	    ECO_HOLD_CELLS='$$(ECO_HOLD_CELLS)' ECO1_PADDING=$$(ECO1_PADDING) ECO1_ROUTE_HALO=$$(ECO1_ROUTE_HALO) \
	    ECO1_HOLD_EXTRA=$$(ECO1_DIR)/$(2)_extra.txt $$(OPENROAD) $$(FLOW_SCRIPTS)/eco1_hold.tcl \
	    > $$(ECO1_DIR)/$(2)_attempt_$$$$attempt.log 2>&1 || status=$$$$?; \
	  grep -E '^eco_hold:|^eco1_hold:|Number of violations' $$(ECO1_DIR)/$(2)_attempt_$$$$attempt.log | tail -6; \
	  [ $$$$status -eq 3 ] || break; \
	done; [ $$$$status -eq 0 ] || { tail -20 $$(ECO1_DIR)/$(2)_attempt_$$$$attempt.log; exit 1; }
endef
$(eval $(call eco1_hold,route,hold_shift,shift))
$(eval $(call eco1_hold,hold_shift,hold,func))

# A miss in any view ends the stage.
ECO1_VIEWS = func_slow func_typical func_fast shift_slow shift_typical shift_fast

define eco1_timing
$$(ECO1_DIR)/$(1)_timing.txt: $$(ECO1_DIR)/$(1).spef $$(FLOW_SCRIPTS)/report_final.tcl
	@set -o pipefail; for view in $$(ECO1_VIEWS); do \
	  $$(FLOW_ENV) FLOW_OUT=$$(ECO1_DIR) REPORT_STAGE=$(1) REPORT_MODE=$$$${view%_*} REPORT_CORNER=$$$${view#*_} \
	    $$(OPENROAD) $$(FLOW_SCRIPTS)/report_final.tcl > $$(ECO1_DIR)/$(1)_$$$$view.rpt 2>&1 || \
	    { tail -20 $$(ECO1_DIR)/$(1)_$$$$view.rpt; exit 1; }; \
	  printf '%-14s %s\n' $$$$view "$$$$(grep -E '^(setup|hold) WNS' $$(ECO1_DIR)/$(1)_$$$$view.rpt | tr '\n' ' ')"; \
	done | tee $$@.new
	@if grep -qE 'WNS +-' $$@.new; then echo "$(1): timing missed"; exit 1; fi; mv $$@.new $$@
endef
$(foreach stage,route hold final,$(eval $(call eco1_timing,$(stage))))

# Fill, taken out by the route stage for the hold stages
$(ECO1_DIR)/fill.stamp: $(ECO1_DIR)/hold_timing.txt $(ECO1_SRC)/design.json FORCE
	@$(call stamp,$(ECO1_DIR)/hold.odb $(FLOW_SCRIPTS)/eco1_fill.tcl $(FLOW_SCRIPTS)/flow_setup.tcl,$(FILL_CELLS))

$(ECO1_DIR)/fill.odb: $(ECO1_DIR)/fill.stamp
	@echo "$@"; $(ROUTE_ENV) FLOW_OUT=$(ECO1_DIR) ECO1_IN=$(ECO1_DIR)/hold.odb $(OPENROAD) $(FLOW_SCRIPTS)/eco1_fill.tcl \
	  > $(ECO1_DIR)/fill.log 2>&1 || { tail -20 $(ECO1_DIR)/fill.log; exit 1; }
	@grep -E 'DPL-0001|supply pins' $(ECO1_DIR)/fill.log

# Final database, DEF, netlist and parasitics, with the base's script
$(ECO1_DIR)/final.stamp: $(ECO1_DIR)/fill.odb $(ECO1_SRC)/design.json FORCE
	@$(call stamp,$(ECO1_DIR)/fill.odb $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/flow_setup.tcl,\
	  $(SLOW_LIBS) $(PHYSICAL_CELLS) $(PLATFORM_DIR)/rcx_patterns.rules)

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/final.stamp
	@echo "$@"; $(ROUTE_ENV) FLOW_OUT=$(ECO1_DIR) $(OPENROAD) $(FLOW_SCRIPTS)/final.tcl > $(ECO1_DIR)/final.log 2>&1 || \
	  { tail -20 $(ECO1_DIR)/final.log; exit 1; }
	@set -o pipefail; $(ECO1_ENV) ECO1_IN=$@ ECO1_REPORT=$(ECO1_DIR)/final_nets.txt \
	  $(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/eco1_nets.py 2>&1 | tail -8 || { rm -f $@; exit 1; }

$(ECO1_DIR)/final.def $(ECO1_DIR)/final.v $(ECO1_DIR)/final.spef: $(ECO1_DIR)/final.odb

# GDS, as the base streams it
$(ECO1_DIR)/klayout.lyt: $(KLAYOUT_TEMPLATE)
	@mkdir -p $(@D); python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(ECO1_DIR)

$(ECO1_DIR)/gds.stamp: $(ECO1_DIR)/final.odb FORCE
	@$(call stamp,$(ECO1_DIR)/final.def $(KLAYOUT_TEMPLATE) $(GDS_FILES),$(KLAYOUT_VERSION))

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/gds.stamp $(ECO1_DIR)/klayout.lyt
	@echo "$@"; set -o pipefail; GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(ECO1_DIR)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO1_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_DIR)/gds.log 2>&1 || { tail -20 $(ECO1_DIR)/gds.log; exit 1; }
	@grep -E 'ERROR|orphan|matching' $(ECO1_DIR)/gds.log

# Trunk report and timing of the final database
$(ECO1_DIR)/trunk_report_final.txt: $(ECO1_DIR)/final.odb $(FLOW_SCRIPTS)/trunk_report.py
	@echo "$@"; set -o pipefail; $(CTS_ENV) CTS_REPORT_ODB=$(ECO1_DIR)/final.odb CTS_REPORT=$@ \
	  CTS_REPORT_SPEF=$(ECO1_DIR)/final.spef $(CTS_OPENROAD_PYTHON) $(FLOW_SCRIPTS)/trunk_report.py 2>&1 \
	  | tee $(ECO1_DIR)/trunk_report_final.log

# Shift simulation of the ECO database's chains
$(ECO1_DIR)/scan_sim.txt: $(ECO1_DIR)/final.odb $(ECO1_DIR)/scan_chains.txt scripts/scan_shift_sim.py
	@echo "$@"; set -o pipefail; python3 scripts/scan_shift_sim.py --odb $(ECO1_DIR)/final.odb \
	  --chains $(ECO1_DIR)/scan_chains.txt --platform $(PLATFORM_DIR) --work $(ECO1_DIR)/scan \
	  --tclk-ns $(SCAN_TCLK_NS) --threads $(SCAN_THREADS) 2>&1 | tee $@.log
	@mv $@.log $@
