# rdc scan chains and their shift simulation, included after flow/flow.mk

SCAN_CHAINS = 8
SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
SCAN_THREADS = 4
SCAN_WORK ?= build/scan
SCAN_TCLK_NS = 10
ICARUS_VERSION = $(eval ICARUS_VERSION := $(shell iverilog -V 2>/dev/null | head -1))$(ICARUS_VERSION)
SCAN_SIM_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v) $(PLATFORM_DIR)/verilog/fakeram_256x64.v

.PHONY: scan scan-sim

scan: $(FLOW_DIR)/scan.odb
scan-sim: $(FLOW_DIR)/scan_sim.txt

# Chain stitching on the placed design
$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/place.odb FORCE
	@$(call stamp,$(FLOW_DIR)/place.odb $(FLOW_SCRIPTS)/scan_stitch.py,$(SCAN_CHAINS) $(SCAN_LOCKUP_CELL) $(SCAN_PORT_BUFFER))

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.stamp
	@echo "$@"; set -o pipefail; $(FLOW_ENV) FLOW_THREADS=$(SCAN_THREADS) SCAN_CHAINS=$(SCAN_CHAINS) \
	  SCAN_LOCKUP_CELL=$(SCAN_LOCKUP_CELL) SCAN_PORT_BUFFER=$(SCAN_PORT_BUFFER) openroad -python -no_splash -exit -threads $(SCAN_THREADS) \
	  $(FLOW_SCRIPTS)/scan_stitch.py > $(FLOW_DIR)/scan.log 2>&1 || { tail -5 $(FLOW_DIR)/scan.log; exit 1; }
	@grep -E '^scan: (chain|scan_lockup|[0-9]+ tie)' $(FLOW_DIR)/scan.log

# Shift simulation of the stitched netlist
$(FLOW_DIR)/scan_sim.stamp: $(FLOW_DIR)/scan.odb FORCE
	@$(call stamp,$(FLOW_DIR)/scan.odb $(FLOW_DIR)/scan_chains.txt scripts/scan_shift_sim.py $(SCAN_SIM_MODELS),\
	  $(SCAN_CHAINS) $(SCAN_TCLK_NS) $(ICARUS_VERSION))

$(FLOW_DIR)/scan_sim.txt: $(FLOW_DIR)/scan_sim.stamp
	@echo "$@"; set -o pipefail; python3 scripts/scan_shift_sim.py --odb $(FLOW_DIR)/scan.odb \
	  --chains $(FLOW_DIR)/scan_chains.txt --platform $(PLATFORM_DIR) --work $(SCAN_WORK) \
	  --tclk-ns $(SCAN_TCLK_NS) --threads $(SCAN_THREADS) 2>&1 | tee $@.log
	@mv $@.log $@
