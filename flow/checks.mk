# Reset simulation and SLVT share on the built design, included by the top-level Makefile

CHECKS_DIR ?= build/checks
RESET_SIM_NETLIST ?= build/flow/synth.v
SLVT_DESIGN ?= build/flow/place.odb
SLVT_LIMIT ?= 0.25

.PHONY: reset-sim slvt

reset-sim: $(RESET_SIM_NETLIST)
	bash scripts/reset_sim.sh $(RESET_SIM_NETLIST) $(CHECKS_DIR)/reset_sim

slvt: $(SLVT_DESIGN)
	openroad -python -no_splash -exit scripts/slvt_share.py $(SLVT_DESIGN) --limit $(SLVT_LIMIT)

# Own checks on the final design
FINAL_CHECKS_DIR = $(CHECKS_DIR)/final
WAKE_LIMIT_CYCLES = 3
IDLE_LIMIT_PCT = 15
# A layout with spare cells names them in SCAN_SPARES ("name master used|unused"
# a line), so that its unused spare flops are held to the spare rules instead
# of being counted as missing from the chains.
SCAN_SPARES ?=

.PHONY: final-checks slvt-final scan-sim-final idle-power wake-netlist

final-checks: reset-sim slvt-final scan-sim-final idle-power wake-netlist $(FLOW_DIR)/trunk_report_final.txt

slvt-final: $(FLOW_DIR)/final.odb
	openroad -python -no_splash -exit scripts/slvt_share.py $(FLOW_DIR)/final.odb --limit $(SLVT_LIMIT)

scan-sim-final: $(FLOW_DIR)/final.odb
	python3 scripts/scan_shift_sim.py --odb $(FLOW_DIR)/final.odb --chains $(FLOW_DIR)/scan_chains.txt \
	  --platform $(PLATFORM_DIR) --work $(FINAL_CHECKS_DIR)/scan --tclk-ns $(SCAN_TCLK_NS) --threads $(SCAN_THREADS) \
	  $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))

idle-power: $(FLOW_DIR)/final.odb
	bash scripts/idle_power.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef $(FINAL_CHECKS_DIR)/power

wake-netlist: $(FLOW_DIR)/final.odb
	bash scripts/wake_netlist.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef $(FINAL_CHECKS_DIR)/wake
