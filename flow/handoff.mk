# Read-back of the hand-off views, included by the top-level Makefile after flow/checks.mk
# make handoff-check HANDOFF_DIR=... LEVEL_DIR=... READBACK_DIR=...

READBACK_DIR ?= $(HANDOFF_DIR)/readback
READBACK_THREADS = 4
READBACK_CHECKS = layout lib_slow lib_fast ports trunk headers
PYTHON_EXE ?= python3
STA = sta -no_init -no_splash -threads $(READBACK_THREADS) -exit

# Model pins that may have no arcs in the functional mode: the shift clock and
# test controls held by case analysis and the AHB inputs that the slave does
# not decode, as the Interface document lists them under Ports, and the supplies.
HANDOFF_UNTIMED = tclk scan_mode scan_en ahb_hburst* ahb_hprot* ahb_htrans[0] VDD VSS

# A model error reaches the integrating level unseen. No port may be
# optimistic beyond the tables' rounding (0.001 ps in the models, 0.001 ps in
# the printed figures), and the pessimism, which costs the integrating level
# margin, stays within the 8 ps hold uncertainty.
HANDOFF_ROUNDING = 0.002
HANDOFF_PESSIMISM = 8

# The models read back, CORNER standing for slow or fast
READBACK_LATE ?= $(HANDOFF_DIR)/rdc_CORNER_late.lib
READBACK_EARLY ?= $(HANDOFF_DIR)/rdc_CORNER_early.lib

READBACK_ENV = env HANDOFF_DIR=$(HANDOFF_DIR) FLOW_DIR=$(LEVEL_DIR) READBACK_DIR=$(READBACK_DIR) \
  HANDOFF_UNTIMED='$(HANDOFF_UNTIMED)'

.PHONY: handoff-check

# Every check runs, and the target fails if any report is missing or not a pass.
handoff-check:
	@mkdir -p $(READBACK_DIR); status=0; \
	$(MAKE) --no-print-directory -j1 -k $(READBACK_CHECKS:%=$(READBACK_DIR)/%.txt) || status=1; \
	for check in $(READBACK_CHECKS); do \
	  result=$$(sed -n 's/^result: //p' $(READBACK_DIR)/$$check.txt 2>/dev/null); \
	  printf '%-8s %s\n' $$check "$${result:-FAIL, no report}"; \
	done > $(READBACK_DIR)/summary.txt; \
	cat $(READBACK_DIR)/summary.txt; \
	if grep -qv ' pass$$' $(READBACK_DIR)/summary.txt; then status=1; fi; \
	exit $$status

# LEF against GDS and netlist
$(READBACK_DIR)/layout.txt: FORCE
	@rm -f $@; mkdir -p $(@D); echo "$@"; $(PYTHON_EXE) scripts/handoff_layout.py --lef $(HANDOFF_DIR)/rdc.lef \
	  --gds $(HANDOFF_DIR)/rdc.gds --netlist $(HANDOFF_DIR)/rdc.v --tech-lef $(TECH_LEF) \
	  --layer-file $(LEVEL_DIR)/klayout.lyt --cell-lefs '$(CELL_LEFS)' --report $@ > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# Liberty models in a wrapper, read as the late and early libraries, and the
# port timing of models and flat design
$(READBACK_DIR)/lib_%.txt: FORCE
	@rm -f $@ $(@D)/timing_model_$*.txt; mkdir -p $(@D); echo "$@"; \
	$(READBACK_ENV) READBACK_SIDE=model READBACK_LABEL=model READBACK_CORNER=$* \
	  READBACK_MODEL_LATE=$(subst CORNER,$*,$(READBACK_LATE)) READBACK_MODEL_EARLY=$(subst CORNER,$*,$(READBACK_EARLY)) \
	  READBACK_LIBS='$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))' \
	  $(STA) scripts/handoff_timing.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(READBACK_DIR)/timing_flat_%.txt: FORCE
	@rm -f $@; mkdir -p $(@D); echo "$@"; \
	$(READBACK_ENV) READBACK_SIDE=flat READBACK_LABEL=flat READBACK_CORNER=$* \
	  READBACK_LIBS='$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))' \
	  $(STA) scripts/handoff_timing.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(READBACK_DIR)/ports.txt: $(foreach corner,slow fast,$(READBACK_DIR)/lib_$(corner).txt $(READBACK_DIR)/timing_flat_$(corner).txt) FORCE
	@rm -f $@; echo "$@"; python3 scripts/handoff_ports.py $(@D) $(HANDOFF_ROUNDING) $(HANDOFF_PESSIMISM) slow fast \
	  > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# Trunk report and the views' headers
$(READBACK_DIR)/trunk.txt: FORCE
	@rm -f $@; mkdir -p $(@D); echo "$@"; python3 scripts/handoff_trunk.py $(HANDOFF_DIR)/trunk_report.txt \
	  $(HANDOFF_DIR)/rdc.lef $@ > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(READBACK_DIR)/headers.txt: FORCE
	@rm -f $@; mkdir -p $(@D); echo "$@"; python3 scripts/handoff_headers.py $(HANDOFF_DIR) $(LEVEL_DIR)/final.odb $@ \
	  $(HANDOFF_VIEWS) > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
