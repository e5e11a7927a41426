# rdc clock tree stage, included by the top-level Makefile after flow/flow.mk

FLOW_DIR ?= build/flow

# The trees start from the scan-stitched database
CTS_SOURCE ?= $(FLOW_DIR)/scan.odb

# Trunk
TRUNK_ROOT_CELL = BUFx16f_ASAP7_75t_L
TRUNK_HUB_CELL = BUFx16f_ASAP7_75t_L
TRUNK_TAP_CELL = BUFx12_ASAP7_75t_L

# Local trees and repair
CTS_THREADS = 4
CTS_BUFFER = BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE = 16
CTS_CLUSTER_DIAMETER = 25
CTS_PAD_CELLS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
CTS_PAD_TOLERANCE = 4
CTS_HOLD_MARGIN = 15
CTS_LEAF_DISTANCE = 8
CTS_PORT_LEAF_SIZE = 12
CTS_TARGET_OFFSETS =
CTS_OWN_TREES = u_gate_coef u_gate_loops u_gate_fir
CTS_OWN_LEAF_SIZE = 16
CTS_OWN_BRANCH_SIZE = 8
CTS_OWN_LEAF_SPAN = 40
CTS_OWN_BRANCH_SPAN = 80
# An own tree's root keeps this far (um) from every macro: run F07's root,
# placed in the channel between two coefficient SRAMs, was sign-off's worst
# static-drop spot.
CTS_OWN_ROOT_KEEPOUT = 10

CTS_SETTINGS = $(TRUNK_ROOT_CELL) $(TRUNK_HUB_CELL) $(TRUNK_TAP_CELL) $(CTS_BUFFER) $(CTS_CLUSTER_SIZE) \
  $(CTS_CLUSTER_DIAMETER) $(CTS_PAD_CELLS) $(CTS_PAD_TOLERANCE) $(CTS_HOLD_MARGIN) $(CTS_LEAF_DISTANCE) $(CTS_PORT_LEAF_SIZE) $(CTS_TARGET_OFFSETS) \
  $(CTS_OWN_TREES) $(CTS_OWN_LEAF_SIZE) $(CTS_OWN_BRANCH_SIZE) $(CTS_OWN_LEAF_SPAN) $(CTS_OWN_BRANCH_SPAN) $(CTS_OWN_ROOT_KEEPOUT) $(PLACE_DONT_USE)
CTS_ENV = $(FLOW_ENV) FLOW_THREADS=$(CTS_THREADS) CTS_SOURCE=$(CTS_SOURCE) \
  TRUNK_ROOT_CELL=$(TRUNK_ROOT_CELL) TRUNK_HUB_CELL=$(TRUNK_HUB_CELL) TRUNK_TAP_CELL=$(TRUNK_TAP_CELL) \
  CTS_BUFFER=$(CTS_BUFFER) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
  CTS_PAD_CELLS='$(CTS_PAD_CELLS)' CTS_PAD_TOLERANCE=$(CTS_PAD_TOLERANCE) CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) \
  CTS_LEAF_DISTANCE=$(CTS_LEAF_DISTANCE) CTS_PORT_LEAF_SIZE=$(CTS_PORT_LEAF_SIZE) \
  CTS_TARGET_OFFSETS='$(CTS_TARGET_OFFSETS)' CTS_OWN_TREES='$(CTS_OWN_TREES)' CTS_OWN_LEAF_SIZE=$(CTS_OWN_LEAF_SIZE) \
  CTS_OWN_BRANCH_SIZE=$(CTS_OWN_BRANCH_SIZE) CTS_OWN_LEAF_SPAN=$(CTS_OWN_LEAF_SPAN) CTS_OWN_BRANCH_SPAN=$(CTS_OWN_BRANCH_SPAN) \
  CTS_OWN_ROOT_KEEPOUT=$(CTS_OWN_ROOT_KEEPOUT)
CTS_OPENROAD = openroad -no_init -exit -threads $(CTS_THREADS)
CTS_OPENROAD_PYTHON = openroad -python -no_splash -exit -threads $(CTS_THREADS)

.PHONY: cts trunk-report

cts: $(FLOW_DIR)/cts.odb
trunk-report: $(FLOW_DIR)/trunk_report.txt

# sclk trunk
$(FLOW_DIR)/cts.trunk.stamp: $(CTS_SOURCE) FORCE
	@$(call stamp,$(CTS_SOURCE) $(FLOW_SCRIPTS)/trunk.py $(FLOW_SCRIPTS)/flow_setup.tcl $(SDC_FUNC),\
	  $(SLOW_LIBS) $(CTS_SETTINGS))

$(FLOW_DIR)/cts.trunk.odb: $(FLOW_DIR)/cts.trunk.stamp
	@echo "$@"; $(CTS_ENV) $(CTS_OPENROAD_PYTHON) $(FLOW_SCRIPTS)/trunk.py 2>&1 \
	  > $(FLOW_DIR)/cts.trunk.log
	@grep '^trunk: latency' $(FLOW_DIR)/cts.trunk.log

# Local trees and repair
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/cts.trunk.odb FORCE
	@$(call stamp,$(FLOW_DIR)/cts.trunk.odb $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/flow_setup.tcl $(SDC_FUNC),\
	  $(SLOW_LIBS) $(CTS_SETTINGS))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	@echo "$@"; $(CTS_ENV) $(CTS_OPENROAD) $(FLOW_SCRIPTS)/cts.tcl > $(FLOW_DIR)/cts.log 2>&1
	@grep -E '^(setup|hold) WNS|^cells added' $(FLOW_DIR)/cts.log

# Trunk and insertion report
$(FLOW_DIR)/cts.report.stamp: $(FLOW_DIR)/cts.odb FORCE
	@$(call stamp,$(FLOW_DIR)/cts.odb $(FLOW_SCRIPTS)/trunk_report.py $(FLOW_SCRIPTS)/flow_setup.tcl $(SDC_FUNC),\
	  $(SLOW_LIBS))

$(FLOW_DIR)/trunk_report.txt: $(FLOW_DIR)/cts.report.stamp
	@echo "$@"; set -o pipefail; $(CTS_ENV) CTS_REPORT_ODB=$(FLOW_DIR)/cts.odb CTS_REPORT=$@ \
	  $(CTS_OPENROAD_PYTHON) $(FLOW_SCRIPTS)/trunk_report.py 2>&1 | tee $(FLOW_DIR)/cts.report.log

# The same report on the routed design and its extracted parasitics
$(FLOW_DIR)/trunk_report_final.txt: $(FLOW_DIR)/final.odb $(FLOW_SCRIPTS)/trunk_report.py
	@echo "$@"; set -o pipefail; $(CTS_ENV) CTS_REPORT_ODB=$(FLOW_DIR)/final.odb CTS_REPORT=$@ \
	  CTS_REPORT_SPEF=$(FLOW_DIR)/final.spef $(CTS_OPENROAD_PYTHON) $(FLOW_SCRIPTS)/trunk_report.py 2>&1 \
	  | tee $(FLOW_DIR)/trunk_report_final.log
