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

final-checks: reset-sim slvt-final scan-sim-final idle-power wake-netlist $(LEVEL_DIR)/trunk_report_final.txt

slvt-final: $(LEVEL_DIR)/final.odb
	openroad -python -no_splash -exit scripts/slvt_share.py $(LEVEL_DIR)/final.odb --limit $(SLVT_LIMIT)

scan-sim-final: $(LEVEL_DIR)/final.odb
	python3 scripts/scan_shift_sim.py --odb $(LEVEL_DIR)/final.odb --chains $(LEVEL_DIR)/scan_chains.txt \
	  --platform $(PLATFORM_DIR) --work $(FINAL_CHECKS_DIR)/scan --tclk-ns $(SCAN_TCLK_NS) --threads $(SCAN_THREADS) \
	  $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))

idle-power: $(LEVEL_DIR)/final.odb
	bash scripts/idle_power.sh $(LEVEL_DIR)/final.v $(LEVEL_DIR)/final.spef $(FINAL_CHECKS_DIR)/power $(SCAN_SPARES)

wake-netlist: $(LEVEL_DIR)/final.odb
	bash scripts/wake_netlist.sh $(LEVEL_DIR)/final.v $(LEVEL_DIR)/final.spef $(FINAL_CHECKS_DIR)/wake $(SCAN_SPARES)

# Spare rules of the shift simulation, run on copies of a final database with
# one spare island: a good one, broken ones and broken spare lists. Each case
# must end as cases.txt expects and print the line given there. The six
# copies take about 120 MB each.
SPARE_PROBE_ODB ?= $(LEVEL_DIR)/final.odb
SPARE_PROBE_CHAINS ?= $(LEVEL_DIR)/scan_chains.txt
SPARE_PROBE_DIR ?= $(CHECKS_DIR)/spare_probe

.PHONY: scan-spare-probe

scan-spare-probe: $(SPARE_PROBE_ODB)
	openroad -python -no_splash -exit -threads $(SCAN_THREADS) scripts/spare_list_probe.py --odb $(SPARE_PROBE_ODB) \
	  --chains $(SPARE_PROBE_CHAINS) --out $(SPARE_PROBE_DIR)
	@status=0; while read -r name expect database chains spares message; do \
	  started=$$(date +%s); \
	  python3 scripts/scan_shift_sim.py --odb $$database --chains $$chains $$([ $$spares = - ] || echo --spares $$spares) \
	    --platform $(PLATFORM_DIR) --work $(SPARE_PROBE_DIR)/$$name --tclk-ns $(SCAN_TCLK_NS) --threads $(SCAN_THREADS) \
	    > $(SPARE_PROBE_DIR)/$$name.log 2>&1 && ended=pass || ended=fail; \
	  grep -qF -- "$$message" $(SPARE_PROBE_DIR)/$$name.log && said=yes || said=no; \
	  [ $$ended = $$expect ] && [ $$said = yes ] && verdict=ok || { verdict=WRONG; status=1; }; \
	  echo "spare probe: $$name $$ended, expected $$expect, line found $$said, $$(( $$(date +%s) - started )) s: $$verdict"; \
	done < $(SPARE_PROBE_DIR)/cases.txt; exit $$status
