# Spare cells on the routed ECO 1 layout (level rdc_spare). Included by the
# top-level Makefile after flow/eco1.mk, with SPARE_BASE set to ECO 1's folder.

SPARE_BASE ?= build/eco/flow
SPARE_DIR ?= build/spare/flow

# Islands
# The mix and count are derived in the specification, section "Spare cells".
# The kit has no two-input multiplexer, so AO22 stands in for one.
spare_l = $(1)_ASAP7_75t_L
spare_r = $(1)_ASAP7_75t_R
SPARE_ISLANDS = 26
SPARE_MIX_A = flop0:$(call spare_l,SDFHx1) flop1:$(call spare_l,SDFHx1) nand2:$(call spare_r,NAND2x1) \
  nor2:$(call spare_r,NOR2x1) and2:$(call spare_r,AND2x2) or2:$(call spare_r,OR2x2) inv:$(call spare_r,INVx1) \
  aoi21:$(call spare_r,AOI21x1) oai21:$(call spare_r,OAI21x1) xor2:$(call spare_r,XOR2x2) ao22:$(call spare_r,AO22x1) \
  buf:$(call spare_r,BUFx2) nand4:$(call spare_r,NAND4xp75) nor4:$(call spare_r,NOR4xp75)
SPARE_MIX_B = flop0:$(call spare_l,SDFHx1) flop1:$(call spare_l,SDFHx1) nand2:$(call spare_l,NAND2x1) \
  nor2:$(call spare_l,NOR2x1) and2:$(call spare_l,AND2x2) or2:$(call spare_l,OR2x2) inv:$(call spare_l,INVx1) \
  aoi21:$(call spare_l,AOI21x1) oai21:$(call spare_l,OAI21x1) xnor2:$(call spare_r,XNOR2x2) ao22:$(call spare_r,AO22x1) \
  buf:$(call spare_r,BUFx2) nand4:$(call spare_r,NAND4xp75) nor4:$(call spare_r,NOR4xp75)
SPARE_MIX_READ = flop0:$(call spare_l,SDFHx1) flop1:$(call spare_l,SDFHx1) and2a:$(call spare_l,AND2x2) \
  and2b:$(call spare_l,AND2x2) or2a:$(call spare_l,OR2x2) or2b:$(call spare_l,OR2x2) nand2:$(call spare_l,NAND2x1) \
  nor2:$(call spare_l,NOR2x1) inv:$(call spare_l,INVx1) aoi21:$(call spare_l,AOI21x1) oai21:$(call spare_l,OAI21x1) \
  buf:$(call spare_l,BUFx2) nand4:$(call spare_l,NAND4xp75) nor4:$(call spare_l,NOR4xp75)
SPARE_TIE_CELL = $(call spare_l,TIELOx1)
SPARE_TIE_PIN = L
SPARE_READ_ANCHOR = s_rsp_rdata\[28\] s_rsp_rdata\[29\]
SPARE_REACH_UM = 25
SPARE_PADDING = 1
SPARE_WINDOW_UM = 4
SPARE_TIE_NETS = spare_[0-9]+_tie_lo
SPARE_POWER_NET = VDD
SPARE_GROUND_NET = VSS
SPARE_CROWDING_UM = 8
# The tie nets are short: a route that has not closed in a few iterations
# will not, and the next attempt moves the cells at its markers.
SPARE_DRT_END_ITERATION = 6
SPARE_ATTEMPTS = 8
SPARE_MARKER_MARGIN_UM = 0.05
SPARE_METAL2_SPACING_UM = 0.02
SPARE_HOLD_BLOAT_UM = 0
SPARE_CHECK_HALO_UM = 3

SPARE_CELL_SETTINGS = $(SPARE_ISLANDS) $(SPARE_MIX_A) $(SPARE_MIX_B) $(SPARE_MIX_READ) $(SPARE_TIE_CELL) \
  $(SPARE_TIE_PIN) $(SPARE_READ_ANCHOR) $(SPARE_REACH_UM) $(SPARE_PADDING) $(SPARE_WINDOW_UM) $(SPARE_CROWDING_UM) $(SPARE_METAL2_SPACING_UM) $(SPARE_POWER_NET) $(SPARE_GROUND_NET) $(FILL_CELLS)
SPARE_ENV = $(ROUTE_ENV) FLOW_OUT=$(SPARE_DIR) SPARE_ISLANDS=$(SPARE_ISLANDS) SPARE_MIX_A='$(SPARE_MIX_A)' \
  SPARE_MIX_B='$(SPARE_MIX_B)' SPARE_MIX_READ='$(SPARE_MIX_READ)' SPARE_TIE_CELL=$(SPARE_TIE_CELL) \
  SPARE_TIE_PIN=$(SPARE_TIE_PIN) SPARE_READ_ANCHOR='$(SPARE_READ_ANCHOR)' SPARE_REACH_UM=$(SPARE_REACH_UM) \
  SPARE_PADDING=$(SPARE_PADDING) SPARE_WINDOW_UM=$(SPARE_WINDOW_UM) SPARE_TIE_NETS='$(SPARE_TIE_NETS)' \
  SPARE_CROWDING_UM=$(SPARE_CROWDING_UM) SPARE_DRT_END_ITERATION=$(SPARE_DRT_END_ITERATION) \
  SPARE_POWER_NET=$(SPARE_POWER_NET) SPARE_GROUND_NET=$(SPARE_GROUND_NET) SPARE_METAL2_SPACING_UM=$(SPARE_METAL2_SPACING_UM) \
  SPARE_HOLD_BLOAT_UM=$(SPARE_HOLD_BLOAT_UM) SPARE_MARKER_MARGIN_UM=$(SPARE_MARKER_MARGIN_UM) \
  GRT_SIGNAL_LAYERS=$(GRT_SIGNAL_LAYERS) GRT_CLOCK_LAYERS=$(GRT_CLOCK_LAYERS) GRT_LAYER_ADJUSTMENT=$(GRT_LAYER_ADJUSTMENT)

.PHONY: spare spare-cells spare-route spare-fill spare-final spare-gds spare-timing spare-trunk-report

spare: spare-gds spare-timing spare-trunk-report $(SPARE_DIR)/read_path.txt
spare-cells: $(SPARE_DIR)/route.odb
spare-route: $(SPARE_DIR)/route.odb
spare-fill: $(SPARE_DIR)/fill.odb
spare-final: $(SPARE_DIR)/final.odb
spare-gds: $(SPARE_DIR)/final.gds
spare-timing: $(SPARE_DIR)/final_timing.txt
spare-trunk-report: $(SPARE_DIR)/trunk_report_final.txt

# The read paths into s_rsp_rdata within SPARE_READ_SLACK_PS of failing at SS
# on ECO 1's layout; no tie wire may run within SPARE_READ_GAP_UM of them.
SPARE_READ_REGISTER = s_rsp_rdata
SPARE_READ_SLACK_PS = 30
SPARE_READ_GAP_UM = 0.05

$(SPARE_DIR)/read_nets.stamp: $(SPARE_BASE)/final.odb FORCE
	@$(call stamp,$(SPARE_BASE)/final.odb $(SPARE_BASE)/final.spef $(FLOW_SCRIPTS)/spare_read_nets.tcl \
	  $(FLOW_SCRIPTS)/flow_setup.tcl $(SDC_FUNC),$(SLOW_LIBS) $(SPARE_READ_REGISTER) $(SPARE_READ_SLACK_PS))

$(SPARE_DIR)/read_nets.txt: $(SPARE_DIR)/read_nets.stamp
	@$(FLOW_ENV) FLOW_OUT=$(SPARE_DIR) SPARE_IN=$(SPARE_BASE)/final.odb SPARE_SPEF=$(SPARE_BASE)/final.spef \
	  SPARE_READ_REGISTER=$(SPARE_READ_REGISTER) SPARE_READ_SLACK_PS=$(SPARE_READ_SLACK_PS) SPARE_READ_NETS=$@ \
	  $(OPENROAD) $(FLOW_SCRIPTS)/spare_read_nets.tcl > $(SPARE_DIR)/read_nets.log 2>&1 || { tail -5 $(SPARE_DIR)/read_nets.log; exit 1; }
	@grep '^spare_read_nets' $(SPARE_DIR)/read_nets.log

# Islands placed in free sites, tied and listed; their tie nets routed in a
# scratch session with every other net held and spliced into the database;
# and the router's rule check around each island. A marker at an island bars
# its site, and the three steps run again in fresh sessions (status 3), up to
# SPARE_ATTEMPTS times. Every net whose wiring changed is then reported.
$(SPARE_DIR)/route.stamp: $(SPARE_BASE)/final.odb $(SPARE_DIR)/read_nets.txt FORCE
	@$(call stamp,$(SPARE_BASE)/final.odb $(SPARE_DIR)/read_nets.txt $(FLOW_SCRIPTS)/spare_cells.py $(FLOW_SCRIPTS)/spare_route.py \
	  $(FLOW_SCRIPTS)/spare_splice.py $(FLOW_SCRIPTS)/spare_check.tcl $(FLOW_SCRIPTS)/eco1_nets.py,\
	  $(SPARE_CELL_SETTINGS) $(GRT_SETTINGS) $(SPARE_DRT_END_ITERATION) $(SPARE_TIE_NETS) $(SPARE_ATTEMPTS) \
	  $(SPARE_HOLD_BLOAT_UM) $(SPARE_MARKER_MARGIN_UM) $(SPARE_CHECK_HALO_UM) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

$(SPARE_DIR)/route.odb: $(SPARE_DIR)/route.stamp
	@echo "$@"; rm -f $(SPARE_DIR)/route_avoid.txt $(SPARE_DIR)/*_[0-9].log; \
	for attempt in $$(seq $(SPARE_ATTEMPTS)); do \
	  $(SPARE_ENV) SPARE_IN=$(SPARE_BASE)/final.odb SPARE_OUT=$(SPARE_DIR)/cells.odb SPARE_DEF=$(SPARE_DIR)/cells.def \
	    SPARE_LIST=$(SPARE_DIR)/spares.txt SPARE_REPORT=$(SPARE_DIR)/cells.json SPARE_AVOID=$(SPARE_DIR)/route_avoid.txt \
	    $(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/spare_cells.py > $(SPARE_DIR)/cells_$$attempt.log 2>&1 || \
	    { tail -20 $(SPARE_DIR)/cells_$$attempt.log; exit 1; }; \
	  grep '^spare_cells:' $(SPARE_DIR)/cells_$$attempt.log; \
	  status=0; $(SPARE_ENV) SPARE_DEF=$(SPARE_DIR)/cells.def SPARE_DRC=$(SPARE_DIR)/route_drc.rpt \
	    SPARE_WIRING=$(SPARE_DIR)/wiring.json SPARE_AVOID=$(SPARE_DIR)/route_avoid.txt \
	    SPARE_READ_NETS=$(SPARE_DIR)/read_nets.txt SPARE_READ_GAP_UM=$(SPARE_READ_GAP_UM) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	    $(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/spare_route.py > $(SPARE_DIR)/route_$$attempt.log 2>&1 || status=$$?; \
	  grep -E '^spare_route' $(SPARE_DIR)/route_$$attempt.log; \
	  [ $$status -eq 3 ] && continue; [ $$status -eq 0 ] || { tail -5 $(SPARE_DIR)/route_$$attempt.log; exit 1; }; \
	  $(SPARE_ENV) SPARE_IN=$(SPARE_DIR)/cells.odb SPARE_OUT=$@ SPARE_WIRING=$(SPARE_DIR)/wiring.json \
	    $(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/spare_splice.py > $(SPARE_DIR)/splice_$$attempt.log 2>&1 || \
	    { tail -20 $(SPARE_DIR)/splice_$$attempt.log; rm -f $@; exit 1; }; \
	  grep '^spare_splice' $(SPARE_DIR)/splice_$$attempt.log; \
	  status=0; $(SPARE_ENV) SPARE_IN=$@ SPARE_CHECK_REPORT=$(SPARE_DIR)/route_check.rpt \
	    SPARE_AVOID=$(SPARE_DIR)/route_avoid.txt SPARE_CHECK_HALO_UM=$(SPARE_CHECK_HALO_UM) \
	    $(OPENROAD) $(FLOW_SCRIPTS)/spare_check.tcl > $(SPARE_DIR)/check_$$attempt.log 2>&1 || status=$$?; \
	  grep '^spare_check' $(SPARE_DIR)/check_$$attempt.log; \
	  [ $$status -eq 3 ] && { rm -f $@; continue; }; [ $$status -eq 0 ] || { tail -5 $(SPARE_DIR)/check_$$attempt.log; rm -f $@; exit 1; }; \
	  break; \
	done; [ $$status -eq 0 ] || { rm -f $@; exit 1; }
	@set -o pipefail; $(SPARE_ENV) ECO1_IN=$@ ECO1_BASE_ODB=$(SPARE_BASE)/final.odb ECO1_REPORT=$(SPARE_DIR)/route_nets.txt \
	  $(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/eco1_nets.py 2>&1 | tail -8 || { rm -f $@; exit 1; }

$(SPARE_DIR)/cells.odb $(SPARE_DIR)/spares.txt $(SPARE_DIR)/cells.json: $(SPARE_DIR)/route.odb

# Fill of the sites that the islands left free, with the ECO 1 script
$(SPARE_DIR)/fill.stamp: $(SPARE_DIR)/route.odb FORCE
	@$(call stamp,$(SPARE_DIR)/route.odb $(FLOW_SCRIPTS)/eco1_fill.tcl $(FLOW_SCRIPTS)/flow_setup.tcl,$(FILL_CELLS))

$(SPARE_DIR)/fill.odb: $(SPARE_DIR)/fill.stamp
	@echo "$@"; $(ROUTE_ENV) FLOW_OUT=$(SPARE_DIR) ECO1_IN=$(SPARE_DIR)/route.odb $(OPENROAD) $(FLOW_SCRIPTS)/eco1_fill.tcl \
	  > $(SPARE_DIR)/fill.log 2>&1 || { tail -20 $(SPARE_DIR)/fill.log; exit 1; }
	@grep -E 'DPL-0001|supply pins' $(SPARE_DIR)/fill.log

# Final database, DEF, netlist and parasitics, with the base's script
$(SPARE_DIR)/final.stamp: $(SPARE_DIR)/fill.odb FORCE
	@$(call stamp,$(SPARE_DIR)/fill.odb $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/flow_setup.tcl,\
	  $(SLOW_LIBS) $(PHYSICAL_CELLS) $(PLATFORM_DIR)/rcx_patterns.rules)

$(SPARE_DIR)/final.odb: $(SPARE_DIR)/final.stamp
	@echo "$@"; $(ROUTE_ENV) FLOW_OUT=$(SPARE_DIR) $(OPENROAD) $(FLOW_SCRIPTS)/final.tcl > $(SPARE_DIR)/final.log 2>&1 || \
	  { tail -20 $(SPARE_DIR)/final.log; exit 1; }
	@set -o pipefail; $(SPARE_ENV) ECO1_IN=$@ ECO1_BASE_ODB=$(SPARE_BASE)/final.odb ECO1_REPORT=$(SPARE_DIR)/final_nets.txt \
	  $(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/eco1_nets.py 2>&1 | tail -8 || { rm -f $@; exit 1; }

$(SPARE_DIR)/final.def $(SPARE_DIR)/final.v $(SPARE_DIR)/final.spef: $(SPARE_DIR)/final.odb

# Timing of both modes at SS, TT and FF; a miss in any view ends the stage.
SPARE_VIEWS = func_slow func_typical func_fast shift_slow shift_typical shift_fast

$(SPARE_DIR)/final_timing.stamp: $(SPARE_DIR)/final.odb FORCE
	@$(call stamp,$(SPARE_DIR)/final.odb $(SPARE_DIR)/final.spef $(FLOW_SCRIPTS)/report_final.tcl $(FLOW_SCRIPTS)/flow_setup.tcl \
	  $(SDC_FUNC) $(SDC_SHIFT),$(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))

$(SPARE_DIR)/final_timing.txt: $(SPARE_DIR)/final_timing.stamp
	@set -o pipefail; for view in $(SPARE_VIEWS); do \
	  $(FLOW_ENV) FLOW_OUT=$(SPARE_DIR) REPORT_STAGE=final REPORT_MODE=$${view%_*} REPORT_CORNER=$${view#*_} \
	    $(OPENROAD) $(FLOW_SCRIPTS)/report_final.tcl > $(SPARE_DIR)/final_$$view.rpt 2>&1 || \
	    { tail -20 $(SPARE_DIR)/final_$$view.rpt; exit 1; }; \
	  printf '%-14s %s\n' $$view "$$(grep -E '^(setup|hold) WNS' $(SPARE_DIR)/final_$$view.rpt | tr '\n' ' ')"; \
	done | tee $@.new
	@if grep -qE 'WNS +-' $@.new; then echo "final: timing missed"; exit 1; fi; mv $@.new $@

# GDS, as the base streams it
$(SPARE_DIR)/klayout.lyt: $(KLAYOUT_TEMPLATE)
	@mkdir -p $(@D); python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(SPARE_DIR)

$(SPARE_DIR)/gds.stamp: $(SPARE_DIR)/final.odb FORCE
	@$(call stamp,$(SPARE_DIR)/final.def $(KLAYOUT_TEMPLATE) $(GDS_FILES),$(KLAYOUT_VERSION))

$(SPARE_DIR)/final.gds: $(SPARE_DIR)/gds.stamp $(SPARE_DIR)/klayout.lyt
	@echo "$@"; set -o pipefail; GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(SPARE_DIR)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(SPARE_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SPARE_DIR)/gds.log 2>&1 || { tail -20 $(SPARE_DIR)/gds.log; exit 1; }
	@grep -E 'ERROR|orphan|matching' $(SPARE_DIR)/gds.log

# Trunk report of the final database
$(SPARE_DIR)/trunk_report_final.stamp: $(SPARE_DIR)/final.odb FORCE
	@$(call stamp,$(SPARE_DIR)/final.odb $(SPARE_DIR)/final.spef $(FLOW_SCRIPTS)/trunk_report.py,)

$(SPARE_DIR)/trunk_report_final.txt: $(SPARE_DIR)/trunk_report_final.stamp
	@echo "$@"; set -o pipefail; $(CTS_ENV) CTS_REPORT_ODB=$(SPARE_DIR)/final.odb CTS_REPORT=$@ \
	  CTS_REPORT_SPEF=$(SPARE_DIR)/final.spef $(CTS_OPENROAD_PYTHON) $(FLOW_SCRIPTS)/trunk_report.py 2>&1 \
	  | tee $(SPARE_DIR)/trunk_report_final.log

# The chains are ECO 1's: no spare is on one.
$(SPARE_DIR)/scan_chains.txt: $(SPARE_BASE)/scan_chains.txt
	@mkdir -p $(@D); cp $< $@

# No tie wire beside a read path into s_rsp_rdata, the paths listed again
# from the spare database's own timing
$(SPARE_DIR)/read_path.txt: $(SPARE_DIR)/final.odb $(FLOW_SCRIPTS)/spare_read_nets.tcl $(FLOW_SCRIPTS)/spare_read_path.py
	@$(FLOW_ENV) FLOW_OUT=$(SPARE_DIR) SPARE_IN=$< SPARE_SPEF=$(SPARE_DIR)/final.spef SPARE_READ_REGISTER=$(SPARE_READ_REGISTER) \
	  SPARE_READ_SLACK_PS=$(SPARE_READ_SLACK_PS) SPARE_READ_NETS=$(SPARE_DIR)/read_nets_final.txt \
	  $(OPENROAD) $(FLOW_SCRIPTS)/spare_read_nets.tcl > $(SPARE_DIR)/read_nets_final.log 2>&1 || \
	  { tail -5 $(SPARE_DIR)/read_nets_final.log; exit 1; }
	@grep '^spare_read_nets' $(SPARE_DIR)/read_nets_final.log
	@set -o pipefail; $(SPARE_ENV) SPARE_IN=$< SPARE_READ_NETS=$(SPARE_DIR)/read_nets_final.txt SPARE_READ_GAP_UM=$(SPARE_READ_GAP_UM) \
	  SPARE_READ_SLACK_PS=$(SPARE_READ_SLACK_PS) $(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/spare_read_path.py 2>&1 \
	  | grep '^spare_read_path' | tee $@.new; mv $@.new $@
