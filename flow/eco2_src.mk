# ECO 2, the gain loop flags: the patched copy, its checks and its synthesis.
# Included by the top-level Makefile after ECO 1's part and the ci target;
# it reads ECO 1's ECO_SOURCES and ECO_PATCH.

# The copy takes ECO 1's patches with their folder replaced by this
# one's, then its own patch, which is written against ECO 1's copy. ECO 1's
# copy in build/eco/src is left alone.
ECO2_SRC := $(BUILD)/eco2/src
ECO2_PATCH := eco/gain_status.patch
ECO2_DIR := $(BUILD)/eco2/flow
ECO2_SIGNOFF_CONFIG := signoff/rdc_eco2.toml

.PHONY: eco2-src eco2-mutants eco2-probes eco2-synth eco2-early

eco2-src: $(ECO2_SRC)/design.json

$(BUILD)/eco2/src.stamp: FORCE
	@$(call stamp,$(ECO_PATCH) $(ECO2_PATCH) $(ECO_SOURCES),)

$(ECO2_SRC)/design.json: $(BUILD)/eco2/src.stamp
	@echo "$(ECO2_SRC)"; rm -rf $(ECO2_SRC) $(ECO2_SRC).new && mkdir -p $(ECO2_SRC).new && \
	  cp --parents $(ECO_SOURCES) $(ECO2_SRC).new/ && \
	  for patch in $(ECO_PATCH); do \
	    sed 's|build/eco/src|$(ECO2_SRC)|g' $$patch | patch -p1 -s -f --no-backup-if-mismatch -d $(ECO2_SRC).new || exit 1; \
	  done && \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO2_SRC).new < $(ECO2_PATCH) && \
	  mv $(ECO2_SRC).new $(ECO2_SRC)

eco2-mutants: $(ECO2_SRC)/design.json
	python3 $(ECO2_SRC)/model/gen_cases.py --check
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco2_mutants

# The copy's probe bench, with the six loop status flag registers compared
# with the model at every sclk edge of a playback
eco2-probes: $(ECO2_SRC)/design.json
	PROBE_OUT=$(BUILD)/eco2/probes bash $(ECO2_SRC)/tb/run_probes.sh

# Synthesis of the copy, with the base's script and settings
ECO2_RTL_FILES = $$(python3 -c 'import json, sys; \
  files = json.load(open(sys.argv[1] + "/design.json"))["files"]; \
  print(" ".join(sys.argv[1] + "/" + name[name.index("rtl/"):] for name in files))' $(ECO2_SRC))

eco2-synth: $(ECO2_DIR)/synth.v

$(ECO2_DIR)/synth.stamp: $(ECO2_SRC)/design.json FORCE
	@$(call stamp,$(ECO2_SRC)/design.json $(ECO2_RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/abc_delay.script,\
	  $(FIR_TAPS) $(SYNTH_LIBS) $(DFF_LIB) $(DONT_USE_CELLS) $(SYNTH_CLOCK_PS) $(TIEHI_CELL) $(TIELO_CELL))

$(ECO2_DIR)/synth.v: $(ECO2_DIR)/synth.stamp
	@echo "$@"; $(FLOW_ENV) FLOW_OUT=$(ECO2_DIR) RTL_FILES="$(ECO2_RTL_FILES)" \
	  $(YOSYS) -q -l $(ECO2_DIR)/synth.log -c $(FLOW_SCRIPTS)/synth.tcl
	@grep -E ' cells$$|Chip area' $(ECO2_DIR)/synth_stat.txt | tail -2

eco2-early: $(ECO2_DIR)/synth.v
	signoff run $(ECO2_SIGNOFF_CONFIG) --early $(ECO2_DIR)/synth.v --out $(BUILD)/signoff/eco2_early

# CI runs the copy's checks after ECO 1's.
ci: eco2-mutants eco2-probes eco2-early

.PHONY: eco2-clean
eco2-clean:
	rm -rf $(BUILD)/eco2

clean: eco2-clean
