.PHONY: handoff handoff-a handoff-b

# hand-off views of both steppings
# Each stepping gets its own folder of GDS, abstract, a timing model a corner, netlists with and
# without supplies, parasitics, the constraints of each mode at its own period and the scan chain
# order, which the B stepping shares with A.
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_VIEWS = riser_pre.gds riser_pre.lef $(foreach corner,$(HANDOFF_CORNERS),riser_pre_$(corner).lib) \
  riser_pre.v riser_pre_pg.v riser_pre.spef $(foreach mode,$(HANDOFF_MODES),riser_pre_$(mode).sdc) scan_chains.txt
HANDOFF_FILES = scripts/handoff.mk tools/tools.mk flow/setup.tcl flow/views.tcl flow/handoff_sdc.tcl \
  flow/handoff_check.tcl $(FUNC_SDC) $(SHIFT_SDC)

handoff_key = $(call key,$(HANDOFF_FILES),$(notdir $(1)) $(2) $(GW_CLK_PERIOD_PS) $(HANDOFF_CORNERS) $(HANDOFF_MODES))

HANDOFF_A_DIR = $(BUILD)/handoff
HANDOFF_A_DONE = $(HANDOFF_A_DIR)/done.$(call handoff_key,$(GDS_DONE),$(CLK_PERIOD_PS))
HANDOFF_B_DIR = $(dir $(ECO_DIR))handoff
HANDOFF_B_DONE = $(HANDOFF_B_DIR)/done.$(call handoff_key,$(ECO_GDS_DONE),$(ECO_PERIOD_PS))

handoff: handoff-a handoff-b

handoff-a: $(HANDOFF_A_DONE)

handoff-b: $(HANDOFF_B_DONE)

# $(1) folder of the routed stepping, $(2) hand-off folder, $(3) main clock period
# The models come from the functional constraints without the ports' driving cell, which the chip's
# own drivers replace, because a model counts that cell into every arc. Each corner has a session
# of its own, since with several loaded the fast model took the slow clock-to-output delays.
# The written constraints are then read back with the hand-off netlist and parasitics in a fresh
# session, which must repeat the worst slack that the layout database gave.
define handoff_views
rm -rf $(2)
mkdir -p $(2)/logs
cp $(addprefix $(1)/riser_pre,.gds .v _pg.v .spef) $(PLACE_DIR)/scan_chains.txt $(2)/
grep -v '^set_driving_cell' $(FUNC_SDC) > $(2)/logs/models.sdc
for corner in $(HANDOFF_CORNERS); do \
  CORNERS=$$corner CLK_PERIOD_PS=$(3) START_DB=$(1)/riser_pre.odb SPEF_FILE=$(1)/riser_pre.spef \
    SDC_FILE=$(2)/logs/models.sdc STAGE_DIR=$(2) \
    $(PNR_RUN) -log $(2)/logs/model_$$corner.log flow/views.tcl > /dev/null \
    || { tail -20 $(2)/logs/model_$$corner.log; exit 1; }; \
done
for mode in $(HANDOFF_MODES); do \
  CLK_PERIOD_PS=$(3) START_DB=$(1)/riser_pre.odb SPEF_FILE=$(1)/riser_pre.spef SDC_FILE=constraints/$$mode.sdc \
    SDC_OUTPUT=$(2)/riser_pre_$$mode.sdc \
    $(PNR_RUN) -log $(2)/logs/sdc_$$mode.log flow/handoff_sdc.tcl > /dev/null \
    || { tail -20 $(2)/logs/sdc_$$mode.log; exit 1; }; \
done
grep -Eq '^create_clock -name clk -period $(3)(\.0+)? ' $(2)/riser_pre_func.sdc \
  || { echo "$(2)/riser_pre_func.sdc does not give clk a period of $(3) ps"; exit 1; }
for mode in $(HANDOFF_MODES); do \
  NETLIST=$(2)/riser_pre.v SPEF_FILE=$(2)/riser_pre.spef SDC_FILE=$(2)/riser_pre_$$mode.sdc \
    ABSTRACT=$(2)/riser_pre.lef MODELS='$(foreach corner,$(HANDOFF_CORNERS),$(2)/riser_pre_$(corner).lib)' \
    $(PNR_RUN) -log $(2)/logs/check_$$mode.log flow/handoff_check.tcl > /dev/null \
    || { tail -20 $(2)/logs/check_$$mode.log; exit 1; }; \
  grep '^slack ' $(2)/logs/sdc_$$mode.log > $(2)/logs/slack_$$mode.txt; \
  test -s $(2)/logs/slack_$$mode.txt || { echo "no slack in $(2)/logs/sdc_$$mode.log"; exit 1; }; \
  grep '^slack ' $(2)/logs/check_$$mode.log | diff $(2)/logs/slack_$$mode.txt - \
    || { echo "the hand-off netlist with riser_pre_$$mode.sdc does not repeat the layout's slack"; exit 1; }; \
done
for view in $(HANDOFF_VIEWS); do \
  test -s $(2)/$$view || { echo "hand-off view $(2)/$$view is missing or empty"; exit 1; }; \
done
endef

$(HANDOFF_A_DONE): $(GDS_DONE)
	$(call handoff_views,$(FINAL_DIR),$(HANDOFF_A_DIR),$(CLK_PERIOD_PS))
	touch $@

$(HANDOFF_B_DONE): $(ECO_GDS_DONE)
	$(call handoff_views,$(ECO_DIR),$(HANDOFF_B_DIR),$(ECO_PERIOD_PS))
	touch $@
