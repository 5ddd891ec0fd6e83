# C stepping: the A stepping's synthesized netlist, floorplan and scan chain order, placed, clocked,
# repaired, routed and filled again at 1111 ps in stages of its own
C_BUILD = $(dir $(BUILD))riser_pre_c
C_PERIOD_PS = 1111

.PHONY: placement-c cts-c route-c finish-c gds-c picture-c picture-routed-c netlist-c equiv-c signoff-early-c check-floorplan-c

# placement, from the A floorplan with the A chains
C_PLACE_DIR = $(C_BUILD)/place
C_PLACE_KEY := $(call key,tools/tools.mk flow/setup.tcl flow/scan.tcl flow/scan_order.tcl flow/place_c.tcl $(FUNC_SDC),$(PLACE_KEY) $(C_PERIOD_PS))
C_PLACE_DONE = $(C_PLACE_DIR)/done.$(C_PLACE_KEY)

placement-c: $(C_PLACE_DONE)

$(C_PLACE_DONE): $(PLACE_DONE)
	rm -rf $(C_PLACE_DIR)
	mkdir -p $(C_PLACE_DIR)
	START_DB=$(FLOORPLAN_DIR)/floorplan.odb SCAN_ORDER=$(PLACE_DIR)/scan_chains.txt SDC_FILE=$(FUNC_SDC) \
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
