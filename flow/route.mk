# rdc global route, included by the top-level Makefile after flow/cts.mk

FLOW_DIR ?= build/flow

# Layers
# Signal nets may use M2 to M7 and clock nets M5 to M7. A quarter of each
# layer's tracks is kept off the router's capacity for detailed routing.
GRT_SIGNAL_LAYERS = M2-M7
GRT_CLOCK_LAYERS = M5-M7
GRT_LAYER_ADJUSTMENT = 0.25
GRT_CONGESTION_ITERATIONS = 50
GRT_HOLD_MARGIN = 10

GRT_SETTINGS = $(GRT_SIGNAL_LAYERS) $(GRT_CLOCK_LAYERS) $(GRT_LAYER_ADJUSTMENT) $(GRT_CONGESTION_ITERATIONS) \
  $(GRT_HOLD_MARGIN) $(PLACE_DONT_USE)
GRT_ENV = $(FLOW_ENV) GRT_SIGNAL_LAYERS=$(GRT_SIGNAL_LAYERS) GRT_CLOCK_LAYERS=$(GRT_CLOCK_LAYERS) \
  GRT_LAYER_ADJUSTMENT=$(GRT_LAYER_ADJUSTMENT) GRT_CONGESTION_ITERATIONS=$(GRT_CONGESTION_ITERATIONS) GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN)

.PHONY: grt

grt: $(FLOW_DIR)/grt.odb

# tclk latency of the hclk and refclk trees matched to the sclk tree
TCLK_DELAY_CELLS = HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
TCLK_TOLERANCE = 6
# Repeaters on the long tclk run to the hclk and refclk muxes
TCLK_REPEATER_CELL = BUFx6f_ASAP7_75t_L
TCLK_REPEATER_DISTANCE = 60

$(FLOW_DIR)/cts_tclk.stamp: $(FLOW_DIR)/cts.odb FORCE
	@$(call stamp,$(FLOW_DIR)/cts.odb $(FLOW_SCRIPTS)/tclk_balance.tcl $(FLOW_SCRIPTS)/flow_setup.tcl $(SDC_SHIFT),\
	  $(SLOW_LIBS) $(TCLK_DELAY_CELLS) $(TCLK_TOLERANCE) $(TCLK_REPEATER_CELL) $(TCLK_REPEATER_DISTANCE))

$(FLOW_DIR)/cts_tclk.odb: $(FLOW_DIR)/cts_tclk.stamp
	@echo "$@"; $(FLOW_ENV) TCLK_DELAY_CELLS='$(TCLK_DELAY_CELLS)' TCLK_TOLERANCE=$(TCLK_TOLERANCE) \
	  TCLK_REPEATER_CELL=$(TCLK_REPEATER_CELL) TCLK_REPEATER_DISTANCE=$(TCLK_REPEATER_DISTANCE) \
	  $(OPENROAD) $(FLOW_SCRIPTS)/tclk_balance.tcl > $(FLOW_DIR)/cts_tclk.log 2>&1 || { tail -20 $(FLOW_DIR)/cts_tclk.log; exit 1; }
	@grep -E '^u_mux_|^worst slew|^tclk repeater' $(FLOW_DIR)/cts_tclk.log

# Hold repair in scan shift
# The margin covers the change from placement to extracted parasitics on the
# few shift paths that the trees leave short; the repair on the routed design
# takes what routing changes beyond it.
SHIFT_HOLD_MARGIN = 5

$(FLOW_DIR)/cts_shift.stamp: $(FLOW_DIR)/cts_tclk.odb FORCE
	@$(call stamp,$(FLOW_DIR)/cts_tclk.odb $(FLOW_SCRIPTS)/shift_hold.tcl $(FLOW_SCRIPTS)/flow_setup.tcl $(SDC_SHIFT),\
	  $(SLOW_LIBS) $(FAST_LIBS) $(SHIFT_HOLD_MARGIN) $(PLACE_DONT_USE))

$(FLOW_DIR)/cts_shift.odb: $(FLOW_DIR)/cts_shift.stamp
	@echo "$@"; $(FLOW_ENV) SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) $(OPENROAD) $(FLOW_SCRIPTS)/shift_hold.tcl \
	  > $(FLOW_DIR)/cts_shift.log 2>&1 || { tail -20 $(FLOW_DIR)/cts_shift.log; exit 1; }
	@grep -E '^(slow|fast) |^cells added' $(FLOW_DIR)/cts_shift.log

# Global route and timing on its parasitics
$(FLOW_DIR)/grt.stamp: $(FLOW_DIR)/cts_shift.odb FORCE
	@$(call stamp,$(FLOW_DIR)/cts_shift.odb $(FLOW_SCRIPTS)/grt.tcl $(FLOW_SCRIPTS)/flow_setup.tcl $(SDC_FUNC),\
	  $(SLOW_LIBS) $(FAST_LIBS) $(GRT_SETTINGS) $(REPAIR_MARGIN))

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.stamp
	@echo "$@"; $(GRT_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/grt.tcl > $(FLOW_DIR)/grt.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/grt.log; exit 1; }
	@grep -E '^Total|overflow|^(setup|hold) WNS|^(slow|fast) |^cells added' $(FLOW_DIR)/grt.log

# Detailed route
DRT_END_ITERATION = 64
FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PHYSICAL_CELLS = $(TAP_CELL) $(FILL_CELLS)
ROUTE_ENV = $(FLOW_ENV) DRT_END_ITERATION=$(DRT_END_ITERATION) FILL_CELLS='$(FILL_CELLS)' \
  PHYSICAL_CELLS='$(PHYSICAL_CELLS)'

# Stream out
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TEMPLATE = $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_VERSION = $(eval KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null))$(KLAYOUT_VERSION)

.PHONY: route fill final gds final-report

route: $(FLOW_DIR)/route.odb
fill: $(FLOW_DIR)/fill.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
final-report: $(foreach view,func_slow func_fast func_typical shift_slow shift_fast,$(FLOW_DIR)/final_$(view).rpt)

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/grt.odb FORCE
	@$(call stamp,$(FLOW_DIR)/grt.odb $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/flow_setup.tcl,\
	  $(SLOW_LIBS) $(DRT_END_ITERATION))

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp
	@echo "$@"; $(ROUTE_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/route.tcl > $(FLOW_DIR)/route.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/route.log; exit 1; }
	@grep -E 'Number of violations|Total wire length = |ANT-000[12]' $(FLOW_DIR)/route.log | tail -4

# Timing repair on the routed design in func, on its extracted parasitics
# The repair's detailed route touches only the changed nets, and the repair
# estimates those nets at twice the platform's signal wire resistance, which
# matched extraction on F07's routed design (eco.tcl). Before that, repaired
# paths came out of routing slower than repaired: +5.3 ps to -10.3 ps (F06),
# +10.5 ps to -8.9 ps (F06's design, changed nets rerouted), +25.2 ps to
# -16.8 ps (F07). Setup keeps 10 ps in hand and hold 5 ps; margins of 20 and
# 15 ps on F06's routed design took 1,039 hold buffers.
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 5
ECO_WIRE_R_SCALE = 2
ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# The repair's detailed route also takes the nets of the cells within
# ECO_ROUTE_HALO um of a changed cell, and widens that ECO_ROUTE_WIDEN times if
# a pin is still left without access (eco_route.tcl).
ECO_ROUTE_HALO = 1.0
ECO_ROUTE_WIDEN = 3
ECO_ROUTE_SETTINGS = $(ECO_ROUTE_HALO) $(ECO_ROUTE_WIDEN)
ECO_ENV = $(ROUTE_ENV) GRT_SIGNAL_LAYERS=$(GRT_SIGNAL_LAYERS) GRT_CLOCK_LAYERS=$(GRT_CLOCK_LAYERS) \
  GRT_LAYER_ADJUSTMENT=$(GRT_LAYER_ADJUSTMENT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) ECO_WIRE_R_SCALE=$(ECO_WIRE_R_SCALE) ECO_ROUTE_HALO=$(ECO_ROUTE_HALO) \
  ECO_ROUTE_WIDEN=$(ECO_ROUTE_WIDEN)

.PHONY: eco
eco: $(FLOW_DIR)/eco.odb

# The repair's stamp holds the extraction script, so the parasitics follow
# the database alone: a fresh checkout's newer script dates must not start
# the repairs again.
$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route.odb
	@echo "$@"; $(ROUTE_ENV) ECO_IN=$(FLOW_DIR)/route $(OPENROAD) $(FLOW_SCRIPTS)/eco_extract.tcl \
	  > $(FLOW_DIR)/route_extract.log 2>&1 || { tail -20 $(FLOW_DIR)/route_extract.log; exit 1; }

# Each repair stage extracts its rerouted result and times it in both modes at
# SS, TT and FF, one session each, so that what is left is known before fill.
ECO_VIEWS = func_slow func_typical func_fast shift_slow shift_typical shift_fast

define eco_stage
$$(FLOW_DIR)/$(2).stamp: $$(FLOW_DIR)/$(1).odb FORCE
	@$$(call stamp,$$(FLOW_DIR)/$(1).odb $$(FLOW_SCRIPTS)/eco.tcl $$(FLOW_SCRIPTS)/eco_route.tcl $$(FLOW_SCRIPTS)/eco_extract.tcl \
	  $$(FLOW_SCRIPTS)/report_final.tcl $$(FLOW_SCRIPTS)/flow_setup.tcl $$(SDC_FUNC) $$(SDC_SHIFT),\
	  $$(SLOW_LIBS) $$(FAST_LIBS) $$(TYPICAL_LIBS) $(3) $$(ECO_SETUP_MARGIN) $$(ECO_HOLD_MARGIN) $$(ECO_HOLD_BUFFER) $$(ECO_WIRE_R_SCALE) $$(REPAIR_MARGIN) \
	  $$(GRT_SETTINGS) $$(DRT_END_ITERATION) $$(ECO_ROUTE_SETTINGS))

$$(FLOW_DIR)/$(2).odb: $$(FLOW_DIR)/$(2).stamp $$(FLOW_DIR)/$(1).spef
	@echo "$$@"; $$(ECO_ENV) ECO_IN=$$(FLOW_DIR)/$(1) ECO_OUT=$$(FLOW_DIR)/$(2) ECO_MODE=$(3) \
	  $$(OPENROAD) $$(FLOW_SCRIPTS)/eco.tcl > $$(FLOW_DIR)/$(2).log 2>&1 || { tail -20 $$(FLOW_DIR)/$(2).log; exit 1; }
	@grep -E '^eco:|^(slow|fast) |Number of violations' $$(FLOW_DIR)/$(2).log | tail -6
	@$$(ROUTE_ENV) ECO_IN=$$(FLOW_DIR)/$(2) $$(OPENROAD) $$(FLOW_SCRIPTS)/eco_extract.tcl \
	  > $$(FLOW_DIR)/$(2)_extract.log 2>&1 || { tail -20 $$(FLOW_DIR)/$(2)_extract.log; rm -f $$@; exit 1; }
	@set -o pipefail; for view in $$(ECO_VIEWS); do \
	  $$(FLOW_ENV) REPORT_STAGE=$(2) REPORT_MODE=$$$${view%_*} REPORT_CORNER=$$$${view#*_} $$(OPENROAD) \
	    $$(FLOW_SCRIPTS)/report_final.tcl > $$(FLOW_DIR)/$(2)_$$$$view.rpt 2>&1 || { tail -20 $$(FLOW_DIR)/$(2)_$$$$view.rpt; rm -f $$@; exit 1; }; \
	  printf '%-14s %s\n' $$$$view "$$$$(grep -E '^(setup|hold) WNS' $$(FLOW_DIR)/$(2)_$$$$view.rpt | tr '\n' ' ')"; \
	done | tee $$(FLOW_DIR)/$(2)_timing.txt

$$(FLOW_DIR)/$(2).spef: $$(FLOW_DIR)/$(2).odb
endef
$(eval $(call eco_stage,route,eco,func))
$(eval $(call eco_stage,eco,eco_shift,shift))

# Last hold misses, on extracted parasitics, in front of their register pins
ECO_HOLD_CELLS = BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
$(FLOW_DIR)/eco_hold_shift.stamp: $(FLOW_DIR)/eco_shift.odb FORCE
	@$(call stamp,$(FLOW_DIR)/eco_shift.odb $(FLOW_SCRIPTS)/eco_hold.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/eco_extract.tcl \
	  $(FLOW_SCRIPTS)/report_final.tcl $(FLOW_SCRIPTS)/flow_setup.tcl $(SDC_FUNC) $(SDC_SHIFT),\
	  $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(ECO_HOLD_MARGIN) $(ECO_HOLD_CELLS) $(GRT_SETTINGS) $(DRT_END_ITERATION) $(ECO_ROUTE_SETTINGS))

$(FLOW_DIR)/eco_hold.stamp: $(FLOW_DIR)/eco_hold_shift.odb FORCE
	@$(call stamp,$(FLOW_DIR)/eco_hold_shift.odb $(FLOW_SCRIPTS)/eco_hold.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/eco_extract.tcl \
	  $(FLOW_SCRIPTS)/report_final.tcl $(FLOW_SCRIPTS)/flow_setup.tcl $(SDC_FUNC) $(SDC_SHIFT),\
	  $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(ECO_HOLD_MARGIN) $(ECO_HOLD_CELLS) $(GRT_SETTINGS) $(DRT_END_ITERATION) $(ECO_ROUTE_SETTINGS))

define eco_hold_stage
$$(FLOW_DIR)/$(2).odb: $$(FLOW_DIR)/$(2).stamp $$(FLOW_DIR)/$(1).spef
	@echo "$$@"; $$(ECO_ENV) ECO_IN=$$(FLOW_DIR)/$(1) ECO_OUT=$$(FLOW_DIR)/$(2) ECO_MODE=$(3) \
	  ECO_HOLD_CELLS='$$(ECO_HOLD_CELLS)' $$(OPENROAD) $$(FLOW_SCRIPTS)/eco_hold.tcl > $$(FLOW_DIR)/$(2).log 2>&1 || \
	  { tail -20 $$(FLOW_DIR)/$(2).log; exit 1; }
	@grep -E '^eco_hold:|Number of violations' $$(FLOW_DIR)/$(2).log | tail -6
	@$$(ROUTE_ENV) ECO_IN=$$(FLOW_DIR)/$(2) $$(OPENROAD) $$(FLOW_SCRIPTS)/eco_extract.tcl \
	  > $$(FLOW_DIR)/$(2)_extract.log 2>&1 || { tail -20 $$(FLOW_DIR)/$(2)_extract.log; rm -f $$@; exit 1; }
	@set -o pipefail; for view in $$(ECO_VIEWS); do \
	  $$(FLOW_ENV) REPORT_STAGE=$(2) REPORT_MODE=$$$${view%_*} REPORT_CORNER=$$$${view#*_} $$(OPENROAD) \
	    $$(FLOW_SCRIPTS)/report_final.tcl > $$(FLOW_DIR)/$(2)_$$$$view.rpt 2>&1 || { tail -20 $$(FLOW_DIR)/$(2)_$$$$view.rpt; rm -f $$@; exit 1; }; \
	  printf '%-14s %s\n' $$$$view "$$$$(grep -E '^(setup|hold) WNS' $$(FLOW_DIR)/$(2)_$$$$view.rpt | tr '\n' ' ')"; \
	done | tee $$(FLOW_DIR)/$(2)_timing.txt

$$(FLOW_DIR)/$(2).spef: $$(FLOW_DIR)/$(2).odb
endef
$(eval $(call eco_hold_stage,eco_shift,eco_hold_shift,shift))
$(eval $(call eco_hold_stage,eco_hold_shift,eco_hold,func))

# Fill
$(FLOW_DIR)/fill.stamp: $(FLOW_DIR)/eco_hold.odb FORCE
	@$(call stamp,$(FLOW_DIR)/eco_hold.odb $(FLOW_SCRIPTS)/fill.tcl $(FLOW_SCRIPTS)/flow_setup.tcl,$(FILL_CELLS))

$(FLOW_DIR)/fill.odb: $(FLOW_DIR)/fill.stamp
	@echo "$@"; $(ROUTE_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/fill.tcl > $(FLOW_DIR)/fill.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/fill.log; exit 1; }
	@grep -E 'supply pins|DPL-' $(FLOW_DIR)/fill.log | tail -3

# Final database, DEF, netlist and parasitics
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/fill.odb FORCE
	@$(call stamp,$(FLOW_DIR)/fill.odb $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/flow_setup.tcl,\
	  $(SLOW_LIBS) $(PHYSICAL_CELLS) $(PLATFORM_DIR)/rcx_patterns.rules)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.stamp
	@echo "$@"; $(ROUTE_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/final.tcl > $(FLOW_DIR)/final.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/final.log; exit 1; }

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

# Timing of the routed design, each mode and corner in a session of its own
define final_view
$(FLOW_DIR)/final_$(1)_$(2).rpt: $(FLOW_DIR)/final.odb $(FLOW_SCRIPTS)/report_final.tcl
	@echo "$$@"; $(FLOW_ENV) REPORT_STAGE=final REPORT_MODE=$(1) REPORT_CORNER=$(2) $(OPENROAD) $(FLOW_SCRIPTS)/report_final.tcl \
	  > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@mv $$@.log $$@
	@grep -E '^(setup|hold) WNS' $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast typical,$(eval $(call final_view,$(mode),$(corner)))))

# GDS from the DEF, with the platform's layer map and the cells' own layouts.
# The layer file names its LEFs relative to the DEF's folder.
$(FLOW_DIR)/klayout.lyt: $(KLAYOUT_TEMPLATE)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/final.odb FORCE
	@$(call stamp,$(FLOW_DIR)/final.def $(KLAYOUT_TEMPLATE) $(GDS_FILES),$(KLAYOUT_VERSION))

# The SRAM abstracts have no layout in the kit, so their cells stay empty.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.stamp $(FLOW_DIR)/klayout.lyt
	@echo "$@"; set -o pipefail; GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@grep -E 'ERROR|orphan|matching' $(FLOW_DIR)/gds.log

# Hand-off views: GDS, abstract LEF, slow and fast Liberty models, netlist,
# parasitics, constraints of both modes and the trunk report
# The views, the picture and the own checks read LEVEL_DIR, the folder of the
# level's final database, so that a later level can use them without taking
# the base flow's own rules for its folder.
LEVEL_DIR ?= $(FLOW_DIR)
HANDOFF_DIR ?= build/handoff
HANDOFF_VIEWS = rdc.gds rdc.v rdc.spef rdc_slow_late.lib rdc_slow_early.lib rdc_fast_late.lib rdc_fast_early.lib \
  rdc_func.sdc rdc_shift.sdc rdc.lef trunk_report.txt
HANDOFF_MODEL_DIR ?= $(HANDOFF_DIR)_model

.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# The copies get a header line naming their generator and build.
$(HANDOFF_DIR)/rdc.gds: $(LEVEL_DIR)/final.gds
$(HANDOFF_DIR)/rdc.v $(HANDOFF_DIR)/rdc.spef: $(LEVEL_DIR)/final.odb
$(HANDOFF_DIR)/trunk_report.txt: $(LEVEL_DIR)/trunk_report_final.txt
$(addprefix $(HANDOFF_DIR)/,rdc.gds rdc.v rdc.spef trunk_report.txt): $(FLOW_SCRIPTS)/handoff.tcl
	@mkdir -p $(@D); echo "$@"; $(FLOW_ENV) FLOW_OUT=$(LEVEL_DIR) HANDOFF_DIR=$(@D) HANDOFF_COPY=$(@F) $(OPENROAD) $(FLOW_SCRIPTS)/handoff.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Liberty models: the writer's tables, the port timing of those tables and of
# the flat design in the read-back's wrapper, and the late and early models
$(HANDOFF_MODEL_DIR)/rdc_%_writer.lib: $(LEVEL_DIR)/final.odb $(FLOW_SCRIPTS)/handoff.tcl $(SDC_FUNC)
	@mkdir -p $(@D); echo "$@"; $(FLOW_ENV) FLOW_OUT=$(LEVEL_DIR) HANDOFF_DIR=$(@D) HANDOFF_CORNER=$* $(OPENROAD) \
	  $(FLOW_SCRIPTS)/handoff.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(HANDOFF_MODEL_DIR)/timing_writer_%.txt: $(HANDOFF_MODEL_DIR)/rdc_%_writer.lib $(HANDOFF_DIR)/rdc.v \
  $(HANDOFF_DIR)/rdc_func.sdc scripts/handoff_timing.tcl
	@echo "$@"; $(READBACK_ENV) READBACK_DIR=$(@D) READBACK_SIDE=model READBACK_LABEL=writer READBACK_CORNER=$* \
	  READBACK_MODEL_LATE=$< READBACK_MODEL_EARLY=$< READBACK_LIBS='$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))' \
	  $(STA) scripts/handoff_timing.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(HANDOFF_MODEL_DIR)/timing_flat_%.txt: $(LEVEL_DIR)/final.odb $(HANDOFF_DIR)/rdc_func.sdc scripts/handoff_timing.tcl
	@mkdir -p $(@D); echo "$@"; $(READBACK_ENV) READBACK_DIR=$(@D) READBACK_SIDE=flat READBACK_LABEL=flat READBACK_CORNER=$* \
	  READBACK_LIBS='$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))' \
	  $(STA) scripts/handoff_timing.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

.PRECIOUS: $(HANDOFF_MODEL_DIR)/rdc_%_writer.lib $(HANDOFF_MODEL_DIR)/timing_writer_%.txt $(HANDOFF_MODEL_DIR)/timing_flat_%.txt
$(HANDOFF_DIR)/rdc_%_late.lib $(HANDOFF_DIR)/rdc_%_early.lib: $(HANDOFF_MODEL_DIR)/rdc_%_writer.lib \
  $(HANDOFF_MODEL_DIR)/timing_writer_%.txt $(HANDOFF_MODEL_DIR)/timing_flat_%.txt scripts/handoff_model.py
	@echo "$(HANDOFF_DIR)/rdc_$*_late.lib $(HANDOFF_DIR)/rdc_$*_early.lib"; python3 scripts/handoff_model.py $(wordlist 1,3,$^) $* \
	  $$(sha256sum $(LEVEL_DIR)/final.odb | cut -c1-12) $(HANDOFF_DIR)/rdc_$*_late.lib $(HANDOFF_DIR)/rdc_$*_early.lib

$(HANDOFF_DIR)/rdc_%.sdc: $(LEVEL_DIR)/final.odb $(FLOW_SCRIPTS)/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(@D); echo "$@"; $(FLOW_ENV) FLOW_OUT=$(LEVEL_DIR) HANDOFF_DIR=$(@D) HANDOFF_MODE=$* $(OPENROAD) \
	  $(FLOW_SCRIPTS)/handoff.tcl > $(@D)/rdc_$*.sdc.log 2>&1 || { tail -20 $(@D)/rdc_$*.sdc.log; exit 1; }

$(HANDOFF_DIR)/rdc.lef: $(HANDOFF_DIR)/rdc_func.sdc

# Picture of the routed design
# make picture PICTURE_OUT=build/picture/final.png
# An ECO's picture also marks the cells and nets that its lists name.
PICTURE_OUT ?= $(LEVEL_DIR)/final.png
PICTURE_ECO_CELLS ?=
PICTURE_ECO_NETS ?=

.PHONY: picture
picture: $(PICTURE_OUT)

$(PICTURE_OUT): $(LEVEL_DIR)/final.odb $(FLOW_SCRIPTS)/picture.py $(PICTURE_ECO_CELLS) $(PICTURE_ECO_NETS)
	@mkdir -p $(@D); echo "$@"; $(FLOW_ENV) FLOW_OUT=$(LEVEL_DIR) PICTURE_OUT=$@ PICTURE_ECO_CELLS=$(PICTURE_ECO_CELLS) \
	  PICTURE_OVERLAY_LABEL=$(PICTURE_OVERLAY_LABEL) \
	  PICTURE_ECO_NETS=$(PICTURE_ECO_NETS) $(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/picture.py \
	  > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# Hold misses sorted by clock structure, on any stage's database
# make hold-classes HOLD_STAGE=cts HOLD_MODE=shift
HOLD_STAGE ?= cts
HOLD_MODE ?= shift

.PHONY: hold-classes

hold-classes:
	@for corner in slow fast; do \
	  $(FLOW_ENV) HOLD_ODB=$(FLOW_DIR)/$(HOLD_STAGE).odb HOLD_MODE=$(HOLD_MODE) HOLD_CORNER=$$corner \
	  HOLD_SPEF=$(HOLD_SPEF) HOLD_REPORT=$(FLOW_DIR)/hold_classes_$(HOLD_STAGE)_$(HOLD_MODE)_$$corner.txt \
	  $(OPENROAD) $(FLOW_SCRIPTS)/hold_classes.tcl > $(FLOW_DIR)/hold_classes_$(HOLD_STAGE)_$(HOLD_MODE)_$$corner.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/hold_classes_$(HOLD_STAGE)_$(HOLD_MODE)_$$corner.log; exit 1; }; \
	  cat $(FLOW_DIR)/hold_classes_$(HOLD_STAGE)_$(HOLD_MODE)_$$corner.txt | head -20; done

# Any Tcl script in the flow's environment, for reading a database by hand
# make flow-tcl TCL=file.tcl
flow-tcl:
	$(FLOW_ENV) $(OPENROAD) $(TCL)
