# Inverell-RDC build and checks
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
SIGNOFF_CONFIG := signoff/rdc.toml
SIGNOFF_CORES := 8

.PHONY: all ci cases check-cases bench mutants probes early signoff wake clean

all: place

# Reference model cases
cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/gen_cases.py --check

# Sign-off groups used while working
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/place.odb --out $(BUILD)/signoff/early

wake:
	bash tb/run_wake.sh

# The bench's runs with the regional clocks and SRAM pins watched inside the
# design, which the sign-off bench may not do
probes:
	bash tb/run_probes.sh

include flow/flow.mk
include flow/scan.mk
include flow/cts.mk
include flow/route.mk
include flow/checks.mk
include flow/handoff.mk

# ECO 1, the loop status flags and the zone start mend
# The frozen sources stay as they are; the patches apply in order to a copy whose
# design description names its own files, and the ECO's stages work on the
# base build's final database.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCH := eco/loop_status.patch eco/zone_start.patch
ECO_SIGNOFF_CONFIG := signoff/rdc_eco1.toml
ECO_SOURCES := design.json $(wildcard rtl/*.sv tb/* model/*.py) $(shell find tests doc -type f 2>/dev/null)

.PHONY: eco-src eco-mutants eco-probes eco-early

eco-src: $(ECO_SRC)/design.json

$(BUILD)/eco/src.stamp: FORCE
	@$(call stamp,$(ECO_PATCH) $(ECO_SOURCES),)

$(ECO_SRC)/design.json: $(BUILD)/eco/src.stamp
	@echo "$(ECO_SRC)"; rm -rf $(ECO_SRC) $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && \
	  cp --parents $(ECO_SOURCES) $(ECO_SRC).new/ && \
	  for patch in $(ECO_PATCH); do patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; done && \
	  mv $(ECO_SRC).new $(ECO_SRC)

ECO1_SRC := $(ECO_SRC)
ECO1_BASE := $(FLOW_DIR)
include flow/eco1.mk

# Spare cells on ECO 1's layout
SPARE_BASE := $(ECO1_DIR)
SPARE_DIR := $(BUILD)/spare/flow
include flow/spare.mk

eco-mutants: $(ECO_SRC)/design.json
	python3 $(ECO_SRC)/model/gen_cases.py --check
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco1_mutants

# The copy's probe bench on the copy's RTL, with the loop status flags
# compared with the model at every sclk edge of a playback
eco-probes: $(ECO_SRC)/design.json
	PROBE_OUT=$(BUILD)/eco/probes bash $(ECO_SRC)/tb/run_probes.sh

eco-early: $(ECO1_DIR)/synth.v
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(ECO1_DIR)/synth.v --out $(BUILD)/signoff/eco1_early

# What CI runs on every landing
ci: check-cases mutants probes flow-ci early reset-sim slvt scan-sim eco-mutants eco-probes eco-early

include flow/eco2_src.mk

# Full sign-off from the sources: each level's layout to GDS, the sign-off
# command and the project's own checks, levels in order. A finished level's
# sign-off and own checks run beside the next level's build (8 threads), at 4
# cores, and a lane's output goes to its log under build/signoff. Every part
# runs, and the target fails if any of them failed.
LEVEL_SIGNOFF_CORES = 4
BASE_MADE = -o $(FLOW_DIR)/final.odb -o $(FLOW_DIR)/final.gds -o $(FLOW_DIR)/trunk_report_final.txt -o $(FLOW_DIR)/synth.v

.PHONY: signoff-rdc signoff-rdc_eco1 signoff-rdc_spare

signoff:
	$(MAKE) gds final-report $(FLOW_DIR)/trunk_report_final.txt
	@mkdir -p $(BUILD)/signoff; status=0; \
	$(MAKE) signoff-rdc > $(BUILD)/signoff/rdc_lane.log 2>&1 & base=$$!; \
	$(MAKE) eco1 $(BASE_MADE) || status=1; \
	$(MAKE) signoff-rdc_eco1 > $(BUILD)/signoff/rdc_eco1_lane.log 2>&1 & eco1=$$!; \
	$(MAKE) spare $(ECO1_MADE) || status=1; \
	wait $$base || status=1; cat $(BUILD)/signoff/rdc_lane.log; \
	wait $$eco1 || status=1; cat $(BUILD)/signoff/rdc_eco1_lane.log; \
	$(MAKE) signoff-rdc_spare || status=1; \
	exit $$status

signoff-rdc:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(LEVEL_SIGNOFF_CORES) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) -k final-checks $(BASE_MADE) || status=1; \
	exit $$status

signoff-rdc_eco1:
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(LEVEL_SIGNOFF_CORES) --out $(BUILD)/signoff/eco1_full || status=1; \
	$(MAKE) -k eco1-checks || status=1; \
	exit $$status

signoff-rdc_spare:
	status=0; \
	signoff run $(SPARE_SIGNOFF_CONFIG) -j $(LEVEL_SIGNOFF_CORES) --out $(BUILD)/signoff/spare_full || status=1; \
	$(MAKE) -k spare-checks || status=1; \
	exit $$status

# The project's own checks and the hand-off views of the ECO's database, made
# by the base's rules on the ECO's folder
ECO1_MADE = -o $(ECO1_DIR)/final.odb -o $(ECO1_DIR)/final.gds -o $(ECO1_DIR)/trunk_report_final.txt -o $(ECO1_DIR)/synth.v

.PHONY: eco1-checks eco1-handoff eco1-handoff-check eco1-picture
eco1-checks: $(ECO1_DIR)/final.odb $(ECO1_DIR)/trunk_report_final.txt
	$(MAKE) -k final-checks LEVEL_DIR=$(ECO1_DIR) CHECKS_DIR=$(BUILD)/checks/eco1 RESET_SIM_NETLIST=$(ECO1_DIR)/synth.v \
	  $(ECO1_MADE)

eco1-handoff: $(ECO1_DIR)/final.odb $(ECO1_DIR)/final.gds $(ECO1_DIR)/trunk_report_final.txt
	$(MAKE) handoff LEVEL_DIR=$(ECO1_DIR) HANDOFF_DIR=$(BUILD)/eco/handoff $(ECO1_MADE)

eco1-handoff-check: eco1-handoff
	$(MAKE) handoff-check LEVEL_DIR=$(ECO1_DIR) HANDOFF_DIR=$(BUILD)/eco/handoff $(ECO1_MADE)

eco1-picture: $(ECO1_DIR)/final.odb
	$(MAKE) picture LEVEL_DIR=$(ECO1_DIR) PICTURE_OUT=$(ECO1_DIR)/final.png PICTURE_ECO_CELLS=$(ECO1_DIR)/cells.txt \
	  PICTURE_ECO_NETS=$(ECO1_DIR)/final_nets.txt $(ECO1_MADE)

# The own checks and hand-off views of the spare database. The shift
# simulation takes the spare list. The reset run finds the reset flops by the
# synthesized cells' names, which the layout's netlist no longer has, so it
# runs on ECO 1's synthesis: the spares add no flop with a reset.
SPARE_SIGNOFF_CONFIG := signoff/rdc_spare.toml
SPARE_MADE = -o $(SPARE_DIR)/final.odb -o $(SPARE_DIR)/final.gds -o $(SPARE_DIR)/trunk_report_final.txt

.PHONY: spare-checks spare-handoff spare-handoff-check spare-picture
spare-checks: $(SPARE_DIR)/final.odb $(SPARE_DIR)/trunk_report_final.txt $(SPARE_DIR)/scan_chains.txt
	$(MAKE) -k final-checks LEVEL_DIR=$(SPARE_DIR) CHECKS_DIR=$(BUILD)/checks/spare RESET_SIM_NETLIST=$(ECO1_DIR)/synth.v \
	  SCAN_SPARES=$(SPARE_DIR)/spares.txt $(SPARE_MADE) -o $(ECO1_DIR)/synth.v

spare-handoff: $(SPARE_DIR)/final.odb $(SPARE_DIR)/final.gds $(SPARE_DIR)/trunk_report_final.txt
	$(MAKE) handoff LEVEL_DIR=$(SPARE_DIR) HANDOFF_DIR=$(BUILD)/spare/handoff $(SPARE_MADE)

spare-handoff-check: spare-handoff
	$(MAKE) handoff-check LEVEL_DIR=$(SPARE_DIR) HANDOFF_DIR=$(BUILD)/spare/handoff $(SPARE_MADE)

spare-picture: $(SPARE_DIR)/final.odb
	$(MAKE) picture LEVEL_DIR=$(SPARE_DIR) PICTURE_OUT=$(SPARE_DIR)/final.png PICTURE_ECO_CELLS=$(SPARE_DIR)/spares.txt \
	  PICTURE_ECO_NETS=$(SPARE_DIR)/final_nets.txt PICTURE_OVERLAY_LABEL=spare $(SPARE_MADE)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/eco $(BUILD)/signoff
