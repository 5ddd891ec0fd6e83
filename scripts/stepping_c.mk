# C stepping: the A stepping's netlist, floorplan and scan chains, placed, clocked, repaired, routed
# and filled again at 1111 ps in stages of its own, with repair that keeps the logic as it is
C_BUILD = $(dir $(BUILD))riser_pre_c
C_PERIOD_PS = 1111

.PHONY: placement-c cts-c route-c finish-c gds-c picture-c picture-routed-c netlist-c equiv-c signoff-early-c check-floorplan-c

# placement, from the final A layout without its buffers
C_PLACE_DIR = $(C_BUILD)/place
C_PLACE_KEY := $(call key,tools/tools.mk flow/setup.tcl flow/place_c.tcl $(FUNC_SDC),$(FINAL_KEY) $(C_PERIOD_PS))
C_PLACE_DONE = $(C_PLACE_DIR)/done.$(C_PLACE_KEY)

placement-c: $(C_PLACE_DONE)

$(C_PLACE_DONE): $(FINAL_DONE)
	rm -rf $(C_PLACE_DIR)
	mkdir -p $(C_PLACE_DIR)
	cp $(PLACE_DIR)/scan_chains.txt $(C_PLACE_DIR)/scan_chains.txt
	START_DB=$(FINAL_DIR)/riser_pre.odb SDC_FILE=$(FUNC_SDC) REPAIR_TIMING_ARGS='$(C_REPAIR_TIMING_ARGS)' \
	  CLK_PERIOD_PS=$(C_PERIOD_PS) STAGE_DIR=$(C_PLACE_DIR) \
	  $(PNR_RUN) -log $(C_PLACE_DIR)/place.log flow/place_c.tcl > /dev/null || (tail -20 $(C_PLACE_DIR)/place.log; exit 1)
	touch $@

# clock tree with the macro arrivals of the clock plan, and repair
C_CTS_DIR = $(C_BUILD)/cts
C_CTS_KEY := $(call key,tools/tools.mk flow/setup.tcl flow/cts_c.tcl flow/clock_c.tcl $(FUNC_SDC),$(C_PLACE_KEY))
C_CTS_DONE = $(C_CTS_DIR)/done.$(C_CTS_KEY)

cts-c: $(C_CTS_DONE)

$(C_CTS_DONE): $(C_PLACE_DONE)
	rm -rf $(C_CTS_DIR)
	mkdir -p $(C_CTS_DIR)
	START_DB=$(C_PLACE_DIR)/placed.odb SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(C_PERIOD_PS) STAGE_DIR=$(C_CTS_DIR) \
	  REPAIR_TIMING_ARGS='$(C_REPAIR_TIMING_ARGS)' \
	  $(PNR_RUN) -log $(C_CTS_DIR)/cts.log flow/cts_c.tcl > /dev/null || (tail -20 $(C_CTS_DIR)/cts.log; exit 1)
	touch $@

# global and detailed routing
C_ROUTE_DIR = $(C_BUILD)/route
C_ROUTE_KEY := $(call key,tools/tools.mk flow/setup.tcl flow/route.tcl $(FUNC_SDC),$(C_CTS_KEY))
C_ROUTE_DONE = $(C_ROUTE_DIR)/done.$(C_ROUTE_KEY)

route-c: $(C_ROUTE_DONE)

$(C_ROUTE_DONE): $(C_CTS_DONE)
	rm -rf $(C_ROUTE_DIR)
	mkdir -p $(C_ROUTE_DIR)
	START_DB=$(C_CTS_DIR)/cts.odb SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(C_PERIOD_PS) STAGE_DIR=$(C_ROUTE_DIR) \
	  REPAIR_TIMING_ARGS='$(C_REPAIR_TIMING_ARGS)' \
	  $(PNR_RUN) -log $(C_ROUTE_DIR)/route.log flow/route.tcl > /dev/null || (tail -20 $(C_ROUTE_DIR)/route.log; exit 1)
	touch $@

# repair on the extracted wires, fill and extraction
C_FINAL_DIR = $(C_BUILD)/final
C_FINAL_KEY := $(call key,tools/tools.mk tools/eco.mk flow/setup.tcl flow/finish.tcl $(FUNC_SDC),$(C_ROUTE_KEY))
C_FINAL_DONE = $(C_FINAL_DIR)/done.$(C_FINAL_KEY)

finish-c: $(C_FINAL_DONE)

$(C_FINAL_DONE): $(C_ROUTE_DONE)
	rm -rf $(C_FINAL_DIR)
	mkdir -p $(C_FINAL_DIR)
	$(call finish_sessions,$(C_FINAL_DIR),$(C_ROUTE_DIR)/routed.odb,,$(C_PERIOD_PS))
	touch $@

C_GDS_DONE = $(C_FINAL_DIR)/gds.$(call key,scripts/merge_gds.py,$(C_FINAL_KEY))

gds-c: $(C_GDS_DONE)

$(C_GDS_DONE): $(C_FINAL_DONE)
	$(call merge_gds,$(C_FINAL_DIR))
	touch $@

# pictures of the placed and the routed layout
C_PICTURE_DONE = $(C_PLACE_DIR)/picture.$(call key,flow/picture.tcl,$(C_PLACE_KEY))
C_ROUTED_PICTURE_DONE = $(C_FINAL_DIR)/picture.$(call key,flow/picture.tcl,$(C_FINAL_KEY))

picture-c: $(C_PICTURE_DONE)

picture-routed-c: $(C_ROUTED_PICTURE_DONE)

$(C_PICTURE_DONE): $(C_PLACE_DONE)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(C_PLACE_DIR)/placed.def PICTURE=$(C_PLACE_DIR)/placed.png \
	  openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(C_PLACE_DIR)/picture.log 2>&1 || (tail -20 $(C_PLACE_DIR)/picture.log; exit 1)
	touch $@

$(C_ROUTED_PICTURE_DONE): $(C_FINAL_DONE)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(C_FINAL_DIR)/riser_pre.def PICTURE=$(C_FINAL_DIR)/routed.png \
	  openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(C_FINAL_DIR)/picture.log 2>&1 || (tail -20 $(C_FINAL_DIR)/picture.log; exit 1)
	touch $@

# netlists of the placed design and their equivalence with the RTL, as for the A stepping
C_NETLIST_DONE = $(C_PLACE_DIR)/netlist.$(call key,flow/write_netlist.tcl tools/equiv.mk,$(C_PLACE_KEY))
C_EQUIV_DIR = $(C_BUILD)/equiv

netlist-c: $(C_NETLIST_DONE)

$(C_NETLIST_DONE): $(C_PLACE_DONE)
	START_DB=$(C_PLACE_DIR)/placed.odb NETLIST=$(C_PLACE_DIR)/placed.v FUNCTIONAL_NETLIST=$(C_PLACE_DIR)/placed_functional.v \
	  REMOVED_PORTS='$(addsuffix *,$(EQUIV_REMOVED_PORTS))' \
	  $(PNR_RUN) -log $(C_PLACE_DIR)/netlist.log flow/write_netlist.tcl > /dev/null || (tail -20 $(C_PLACE_DIR)/netlist.log; exit 1)
	touch $@

equiv-c: $(SYNTH_DONE) $(C_NETLIST_DONE)
	@test "$(call key,$(RTL_FILES),)" = "$(RTL_KEY)" || { echo "the RTL changed after synthesis read it"; exit 1; }
	rm -rf $(C_EQUIV_DIR)
	mkdir -p $(C_EQUIV_DIR)
	EQUIV_DIR=$(C_EQUIV_DIR) NETLIST=$(C_PLACE_DIR)/placed_functional.v STAGES=$(SYNTH_DIR)/stages REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' \
	  HOLD='$(EQUIV_HOLD)' BUDGET_S=$(EQUIV_BUDGET_S) THREADS=$(THREADS) $(EQUIV_RUN)

# constraints and taps of the placed design, and its floorplan and scan targets
C_SIGNOFF_CONFIG = signoff/riser_pre_c.toml

signoff-early-c: $(C_PLACE_DONE)
	signoff run $(C_SIGNOFF_CONFIG) -j $(THREADS) --early $(C_PLACE_DIR)/placed.def --out $(SIGNOFF_OUT)/riser_pre_c.early

check-floorplan-c: $(C_PLACE_DONE)
	DEF_FILE=$(C_PLACE_DIR)/placed.def SCAN_CHAINS=$(C_PLACE_DIR)/scan_chains.txt \
	  openroad -threads $(THREADS) -no_splash -exit $(CHECK_FLOORPLAN) > $(C_PLACE_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|checks:)|rror' $(C_PLACE_DIR)/check_floorplan.log | head -40; exit 1; }
	@grep -E '^checks:' $(C_PLACE_DIR)/check_floorplan.log
	@cmp -s $(C_PLACE_DIR)/scan_chains.txt $(PLACE_DIR)/scan_chains.txt \
	  || { echo "the C chains differ from the A chains"; exit 1; }

# whole sign-off of the final layout
signoff-c: $(C_GDS_DONE)
	signoff run $(C_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/riser_pre_c

# the stepping's own checks: scan shift with the A chains, the four-state reset, and the layout
# figures, with the mean register insertion held to that of the A layout at each corner
C_CHECKS_DIR = $(C_BUILD)/checks
.PHONY: scan-shift-c reset-known-c layout-figures-c checks-c handoff-c

$(addprefix $(C_FINAL_DIR)/,$(LAYOUT_FILES)):
	@echo "$@ does not exist, so the check cannot run (make finish-c builds it)"; exit 1

scan-shift-c: $(C_FINAL_DIR)/riser_pre.def $(SCAN_CHAINS)
	$(call scan_shift,$(C_FINAL_DIR),$(C_CHECKS_DIR))

reset-known-c: $(C_FINAL_DIR)/riser_pre.v
	$(call reset_known,$<,$(C_CHECKS_DIR))

layout-figures-c: export INSERTION_REFERENCE = $(CHECKS_DIR)/layout_figures_CORNER.log
layout-figures-c: $(C_FINAL_DIR)/riser_pre.def $(C_FINAL_DIR)/riser_pre.spef
	@env -u INSERTION_REFERENCE $(MAKE) --no-print-directory layout-figures > /dev/null || { echo "the A layout figures, which C is held to, failed"; exit 1; }
	$(call layout_figures,$(C_FINAL_DIR),$(C_CHECKS_DIR),$(C_PERIOD_PS))

checks-c:
	$(call stepping_checks,c,-c,$(C_CHECKS_DIR))

# hand-off views
HANDOFF_C_DIR = $(C_BUILD)/handoff
HANDOFF_C_DONE = $(HANDOFF_C_DIR)/done.$(call handoff_key,$(C_GDS_DONE),$(C_PERIOD_PS))

handoff-c: $(HANDOFF_C_DONE)

$(HANDOFF_C_DONE): $(C_GDS_DONE)
	$(call handoff_views,$(C_FINAL_DIR),$(HANDOFF_C_DIR),$(C_PERIOD_PS))
	touch $@

handoff: handoff-c
