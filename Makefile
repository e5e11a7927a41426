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

# What CI runs on every landing
ci: check-cases mutants probes flow-ci early reset-sim slvt scan-sim

# Full sign-off from the sources: the layout to GDS, the timing views of the
# flow, the sign-off command and the project's own checks. Every part runs,
# and the target fails if any of them failed.
signoff:
	$(MAKE) gds final-report
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) -k final-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
