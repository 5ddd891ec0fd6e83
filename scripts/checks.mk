.PHONY: scan-shift reset-known layout-figures

CHECKS_DIR = $(BUILD)/checks
FINAL_DEF = $(FINAL_DIR)/riser_pre.def
FINAL_SPEF = $(FINAL_DIR)/riser_pre.spef
SCAN_CHAINS = $(PLACE_DIR)/scan_chains.txt

# The checks read the layout as the flow left it and never start the flow themselves.
$(FINAL_DEF) $(FINAL_SPEF) $(SCAN_CHAINS):
	@echo "$@ does not exist, so the check cannot run (make finish builds it)"; exit 1

# scan shift through every chain of the routed netlist
# The final netlist is simulated where the flow has written one, and otherwise a netlist written
# from the routed DEF.
scan-shift: $(FINAL_DEF) $(SCAN_CHAINS)
	@mkdir -p $(CHECKS_DIR)
	WORK_DIR=$(CHECKS_DIR)/scan_shift SCAN_CHAINS=$(SCAN_CHAINS) DEF_FILE=$(FINAL_DEF) NETLIST=$(wildcard $(FINAL_DIR)/riser_pre.v) \
	  THREADS=$(THREADS) $(PNR_RUN) scripts/scan_shift.tcl > $(CHECKS_DIR)/scan_shift.log 2>&1 \
	  || { grep -E '^(chain |[0-9]+ passed)|rror' $(CHECKS_DIR)/scan_shift.log | tail -40; exit 1; }
	@grep -E '^(scan shift:|[0-9]+ passed)' $(CHECKS_DIR)/scan_shift.log

# four-state reset simulation of the RTL
reset-known:
	@mkdir -p $(CHECKS_DIR)
	WORK_DIR=$(CHECKS_DIR)/reset_known THREADS=$(THREADS) scripts/reset_known.sh

# utilization, SLVT share, clock insertion delay and skew of the routed design, one corner a run
FIGURE_CORNERS = slow fast

layout-figures: $(FINAL_DEF) $(FINAL_SPEF)
	@mkdir -p $(CHECKS_DIR)
	@failed=; \
	for corner in $(FIGURE_CORNERS); do \
	  CORNER=$$corner DEF_FILE=$(FINAL_DEF) SPEF_FILE=$(FINAL_SPEF) SDC_FILE=$(FUNC_SDC) \
	    $(PNR_RUN) scripts/layout_figures.tcl > $(CHECKS_DIR)/layout_figures_$$corner.log 2>&1 \
	    || { grep -E '^FAIL|rror' $(CHECKS_DIR)/layout_figures_$$corner.log | head -20; failed="$$failed $$corner"; }; \
	done; \
	cat $(foreach corner,$(FIGURE_CORNERS),$(CHECKS_DIR)/layout_figures_$(corner).log) | awk '/^(FIGURE|layout figures:) / && !seen[$$0]++'; \
	test -z "$$failed" || { echo "layout figures failed at the corners:$$failed"; exit 1; }
