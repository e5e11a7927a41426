# rdc physical design flow, included by the top-level Makefile

include flow/config.mk

FLOW_DIR ?= build/flow
FLOW_SCRIPTS = flow/scripts
SDC_FUNC = flow/constraints/rdc_func.sdc
SDC_SHIFT = flow/constraints/rdc_shift.sdc
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

YOSYS = yosys
OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)
OPENROAD_PYTHON = openroad -python -no_splash -exit -threads $(FLOW_THREADS)
TOOL_VERSIONS = $(eval TOOL_VERSIONS := $(shell { yosys -V; openroad -version; } 2>/dev/null | tr '\n' ' '))$(TOOL_VERSIONS)

FLOW_ENV = env TMPDIR=/tmp FLOW_OUT=$(FLOW_DIR) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
  FLOW_THREADS=$(FLOW_THREADS) DESIGN_TOP=$(DESIGN_TOP) FIR_TAPS=$(FIR_TAPS) \
  RTL_FILES='$(RTL_FILES)' SYNTH_LIBS='$(SYNTH_LIBS)' DFF_LIB=$(DFF_LIB) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' SYNTH_CLOCK_PS=$(SYNTH_CLOCK_PS) \
  TIEHI_CELL='$(TIEHI_CELL)' TIELO_CELL='$(TIELO_CELL)' \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(MACRO_LEFS)' SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
  TYPICAL_LIBS='$(TYPICAL_LIBS)' \
  DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT) CORE_UTILIZATION=$(CORE_UTILIZATION) DIE_ASPECT=$(DIE_ASPECT) \
  CORE_MARGIN=$(CORE_MARGIN) MACRO_CHANNEL=$(MACRO_CHANNEL) SITE=$(SITE) \
  TAP_CELL=$(TAP_CELL) TAP_DISTANCE=$(TAP_DISTANCE) SCAN_FLOP_MAP='$(SCAN_FLOP_MAP)' \
  STRAP_WIDTH=$(STRAP_WIDTH) STRAP_PITCH=$(STRAP_PITCH) MESH_PITCH=$(MESH_PITCH) \
  PLACE_DENSITY=$(PLACE_DENSITY) PLACE_DONT_USE='$(PLACE_DONT_USE)' \
  PORT_BUFFER=$(PORT_BUFFER) REPAIR_MARGIN=$(REPAIR_MARGIN) \
  SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT)

# Content stamps
# A stage's stamp holds the hashes of its inputs and settings, and is only
# rewritten when they change, so file dates alone never rerun a stage.
stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2) $(TOOL_VERSIONS)'; } > $@.new && \
  { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: synth unit-cells floorplan pdn place check-floorplan flow-ci flow-clean FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_DIR)/synth.v
unit-cells: $(FLOW_DIR)/unit_cells.txt
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/place_func.rpt $(FLOW_DIR)/place_shift.rpt
check-floorplan: $(FLOW_DIR)/check_floorplan.txt
flow-ci: place check-floorplan

# Synthesis
$(FLOW_DIR)/synth.stamp: $(RTL_FILES) FORCE
	@$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/abc_delay.script,\
	  $(FIR_TAPS) $(SYNTH_LIBS) $(DFF_LIB) $(DONT_USE_CELLS) $(SYNTH_CLOCK_PS) $(TIEHI_CELL) $(TIELO_CELL))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	@echo "$@"; $(FLOW_ENV) $(YOSYS) -q -l $(FLOW_DIR)/synth.log -c $(FLOW_SCRIPTS)/synth.tcl
	@grep -E ' cells$$|Chip area' $(FLOW_DIR)/synth_stat.txt | tail -2

# Cells per unit
# The units are synthesized as modules with the flat synthesis' settings. The
# flat result is read from the flow's own build folder for comparison.
UNIT_INSTANCES = u_clocking u_input u_fir u_slicer u_timing_loop u_gain_loop u_baseline_loop \
  u_lms u_coef_store u_capture u_sector_ctrl u_bridge u_ahb_slave u_zone_counter
FLAT_STAT ?= build/flow/synth_stat.txt

$(FLOW_DIR)/unit_cells.stamp: $(RTL_FILES) FORCE
	@$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(FLOW_SCRIPTS)/unit_cells.tcl $(FLOW_SCRIPTS)/abc_delay.script $(wildcard $(FLAT_STAT)),\
	  $(FIR_TAPS) $(SYNTH_LIBS) $(DFF_LIB) $(DONT_USE_CELLS) $(SYNTH_CLOCK_PS) $(TIEHI_CELL) $(TIELO_CELL) \
	  $(UNIT_INSTANCES) $(FLAT_STAT))

$(FLOW_DIR)/unit_cells.txt: $(FLOW_DIR)/unit_cells.stamp
	@echo "$@"; $(FLOW_ENV) UNIT_INSTANCES='$(UNIT_INSTANCES)' FLAT_STAT=$(FLAT_STAT) \
	  $(YOSYS) -q -l $(FLOW_DIR)/unit_cells.log -c $(FLOW_SCRIPTS)/unit_cells.tcl
	@cat $@

# Floorplan, macros, pins, taps and scan flops
$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.v FORCE
	@$(call stamp,$(FLOW_DIR)/synth.v $(FLOW_SCRIPTS)/floorplan.py,\
	  $(CELL_LEFS) $(MACRO_LEFS) $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_UTILIZATION) $(DIE_ASPECT) $(CORE_MARGIN) $(MACRO_CHANNEL) \
	  $(SITE) $(TAP_CELL) $(TAP_DISTANCE) $(SCAN_FLOP_MAP))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	@echo "$@"; $(FLOW_ENV) $(OPENROAD_PYTHON) -log $(FLOW_DIR)/floorplan.log $(FLOW_SCRIPTS)/floorplan.py

# Power grid
$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/floorplan.odb FORCE
	@$(call stamp,$(FLOW_DIR)/floorplan.odb $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/flow_setup.tcl,$(SLOW_LIBS) $(STRAP_WIDTH) $(STRAP_PITCH) $(MESH_PITCH))

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp
	@echo "$@"; $(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/pdn.log $(FLOW_SCRIPTS)/pdn.tcl

# Placement
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/pdn.odb FORCE
	@$(call stamp,$(FLOW_DIR)/pdn.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/flow_setup.tcl $(SDC_FUNC),\
	  $(SLOW_LIBS) $(PLACE_DENSITY) $(PLACE_DONT_USE) $(PORT_BUFFER) $(REPAIR_MARGIN))

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp
	@echo "$@"; $(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/place.log $(FLOW_SCRIPTS)/place.tcl

# Timing, size and picture of the placed design, each mode in its own session
define report_mode
$$(FLOW_DIR)/place_$(1).stamp: $$(FLOW_DIR)/place.odb FORCE
	@$$(call stamp,$$(FLOW_DIR)/place.odb $$(FLOW_SCRIPTS)/report.tcl $$(FLOW_SCRIPTS)/flow_setup.tcl $$(SDC_$(2)),$$(SLOW_LIBS))

$$(FLOW_DIR)/place_$(1).rpt: $$(FLOW_DIR)/place_$(1).stamp
	@echo "$$@"; $$(FLOW_ENV) FLOW_MODE=$(1) $$(OPENROAD) -log $$@.log $$(FLOW_SCRIPTS)/report.tcl
	@mv $$@.log $$@
endef
$(eval $(call report_mode,func,FUNC))
$(eval $(call report_mode,shift,SHIFT))

# Floorplan and scan targets on the placed design
$(FLOW_DIR)/check_floorplan.stamp: $(FLOW_DIR)/place.odb FORCE
	@$(call stamp,$(FLOW_DIR)/place.odb scripts/check_floorplan.py flow/config.mk,)

$(FLOW_DIR)/check_floorplan.txt: $(FLOW_DIR)/check_floorplan.stamp
	@echo "$@"; set -o pipefail; $(FLOW_ENV) $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/place.odb \
	  2>&1 | tee $@.log
	@mv $@.log $@

flow-clean:
	rm -rf $(FLOW_DIR)

FORCE:
