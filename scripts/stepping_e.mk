# E stepping: the frozen RTL with relinks of a shared level in one walk, synthesized and laid out
# again in A's outline, macro places and pins at 1176 ps
E_BUILD = $(dir $(BUILD))riser_pre_e
E_DESIGN_JSON = designs/riser_pre_e.json
E_PATCH = eco/relink_walk.patch
E_PERIOD_PS = 1176

# The walk unit needs more cells than A's stop leaves in the frozen core, so E has a stop of its own,
# 2.5 points over A's like the walk unit's share (specification, Cells of the E stepping).
E_UTILIZATION_STOP = 65

.PHONY: rtl-e synth-e

# the patched copy of the frozen RTL
E_RTL_DIR = $(E_BUILD)/rtl
E_RTL_DONE = $(E_RTL_DIR)/done.$(call key,$(wildcard rtl/*.v $(E_PATCH)),)
E_RTL_FILES = $(addprefix $(E_RTL_DIR)/,$(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(E_DESIGN_JSON)"))["files"]))')))

rtl-e: $(E_RTL_DONE)

$(E_RTL_DONE):
	@test -f $(E_PATCH) || { echo "$(E_PATCH) does not exist"; exit 1; }
	rm -rf $(E_RTL_DIR)
	mkdir -p $(E_RTL_DIR)
	cp rtl/*.v $(E_RTL_DIR)
	cd $(E_BUILD) && patch -p1 --no-backup-if-mismatch -s < $(abspath $(E_PATCH))
	touch $@

# synthesis of the patched copy at 1176 ps, by the A stepping's rule and script
synth-e: $(E_RTL_DONE)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(E_DESIGN_JSON) BUILD=$(E_BUILD) CLK_PERIOD_PS=$(E_PERIOD_PS) \
	  RTL_FILES='$(E_RTL_FILES)'

# The stages below key on the synthesis stamp, which is named after the content of the patched copy
# and exists only once synthesis has run, so each public target first brings synthesis up to date
# and then makes its stage in a new make.
E_SYNTH_DIR = $(E_BUILD)/synth
E_SYNTH_STAMP = $(wildcard $(E_SYNTH_DIR)/done.*)
E_STAGES = floorplan-e placement-e report-e cts-e route-e finish-e gds-e picture-e picture-routed-e handoff-e
.PHONY: $(E_STAGES) $(addsuffix -stage,$(E_STAGES))

$(E_STAGES): synth-e
	$(MAKE) --no-print-directory $@-stage

# floorplan with A's scripts and settings, against E's own stop
E_FLOORPLAN_DIR = $(E_BUILD)/floorplan
E_FLOORPLAN_KEY := $(call key,tools/tools.mk $(FLOORPLAN_SCRIPTS) $(FUNC_SDC),$(notdir $(E_SYNTH_STAMP)) $(DONT_USE) $(E_UTILIZATION_STOP) $(FLOORPLAN_KEY))
E_FLOORPLAN_DONE = $(E_FLOORPLAN_DIR)/done.$(E_FLOORPLAN_KEY)

floorplan-e-stage: $(E_FLOORPLAN_DONE)

$(E_FLOORPLAN_DONE): $(E_SYNTH_STAMP) $(FLOORPLAN_DONE)
	@test -n "$(E_SYNTH_STAMP)" || { echo "the patched copy is not synthesized (make synth-e)"; exit 1; }
	rm -rf $(E_FLOORPLAN_DIR)
	mkdir -p $(E_FLOORPLAN_DIR)
	sed -n '/^PINS/,/^END PINS/p' $(FLOORPLAN_DIR)/floorplan.def > $(E_FLOORPLAN_DIR)/a_pins.def
	NETLIST=$(E_SYNTH_DIR)/synth.v SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(E_PERIOD_PS) UTILIZATION_STOP=$(E_UTILIZATION_STOP) \
	  PIN_DEF=$(E_FLOORPLAN_DIR)/a_pins.def STAGE_DIR=$(E_FLOORPLAN_DIR) \
	  $(PNR_RUN) -log $(E_FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null || (tail -20 $(E_FLOORPLAN_DIR)/floorplan.log; exit 1)
	touch $@

# global placement, scan stitching by place, repair and detailed placement
E_PLACE_DIR = $(E_BUILD)/place
E_PLACE_KEY := $(call key,tools/tools.mk flow/setup.tcl flow/place.tcl flow/scan.tcl $(FUNC_SDC),$(E_FLOORPLAN_KEY))
E_PLACE_DONE = $(E_PLACE_DIR)/done.$(E_PLACE_KEY)

placement-e-stage: $(E_PLACE_DONE)

$(E_PLACE_DONE): $(E_FLOORPLAN_DONE)
	rm -rf $(E_PLACE_DIR)
	mkdir -p $(E_PLACE_DIR)
	START_DB=$(E_FLOORPLAN_DIR)/floorplan.odb SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(E_PERIOD_PS) STAGE_DIR=$(E_PLACE_DIR) \
	  $(PNR_RUN) -log $(E_PLACE_DIR)/place.log flow/place.tcl > /dev/null || (tail -20 $(E_PLACE_DIR)/place.log; exit 1)
	touch $@

# checks and figures of the placed design in both modes, and a trial global route
# The trial must end with no overflow at the full capacity of the layers, or the stepping is not routed.
E_REPORT_DIR = $(E_BUILD)/report
E_REPORT_KEY := $(call key,flow/setup.tcl flow/report.tcl flow/route.tcl $(FUNC_SDC) $(SHIFT_SDC),$(E_PLACE_KEY))
E_REPORT_DONE = $(E_REPORT_DIR)/done.$(E_REPORT_KEY)

report-e-stage: $(E_REPORT_DONE)

$(E_REPORT_DONE): $(E_PLACE_DONE)
	rm -rf $(E_REPORT_DIR)
	mkdir -p $(E_REPORT_DIR)
	for run in "func $(E_PERIOD_PS)" "shift 10000"; do \
	  set -- $$run; \
	  REPORT_NAME=$$1_$$2 CLK_PERIOD_PS=$$2 SDC_FILE=constraints/$$1.sdc CORNERS=slow START_DB=$(E_PLACE_DIR)/placed.odb \
	  STAGE_DIR=$(E_REPORT_DIR) $(PNR_RUN) -log $(E_REPORT_DIR)/$$1_$$2.log flow/report.tcl > /dev/null \
	    || { tail -20 $(E_REPORT_DIR)/$$1_$$2.log; exit 1; }; \
	done
	START_DB=$(E_PLACE_DIR)/placed.odb SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(E_PERIOD_PS) TRIAL_ROUTE=1 STAGE_DIR=$(E_REPORT_DIR) \
	  $(PNR_RUN) -log $(E_REPORT_DIR)/trial_route.log flow/route.tcl > /dev/null || { tail -20 $(E_REPORT_DIR)/trial_route.log; exit 1; }
	@grep -A 12 'Final congestion report' $(E_REPORT_DIR)/trial_route.log | grep -E '^Total ' > $(E_REPORT_DIR)/overflow.txt; \
	awk 'END { if (NR != 2) { print "the trial route gave " NR " congestion totals, not 2"; exit 1 } } \
	  NR == 1 { reduced = $$NF } NR == 2 { print "trial route: overflow " $$NF " at full capacity, " reduced " against the reduced capacities"; exit $$NF != 0 }' \
	  $(E_REPORT_DIR)/overflow.txt
	touch $@

# clock tree as in the C stepping, each macro group at its aim and the register insertion at A's
# The walk unit's lookup by class pulls the flops of each class row of the relink state apart, and
# the 256 clock gates of those rows drive groups twice as wide as in A (13,300 against 5,800 um of
# half-perimeter in all), and the tree came out two levels deeper with 32 ps more insertion. The
# tree builder therefore copies clock gates next to their flops, and BUFx24 joins the trunk, which
# halves the excess (runs/e-stepping.rst).
E_CTS_DIR = $(E_BUILD)/cts
E_TREE_BUFFERS = BUFx24_ASAP7_75t_L
E_CTS_KEY := $(call key,tools/tools.mk flow/setup.tcl flow/cts_c.tcl flow/clock_c.tcl $(FUNC_SDC),$(E_PLACE_KEY) $(E_TREE_BUFFERS) $(E_CTS_ARGS))
E_CTS_DONE = $(E_CTS_DIR)/done.$(E_CTS_KEY)

cts-e-stage: $(E_CTS_DONE)

$(E_CTS_DONE): $(E_PLACE_DONE)
	rm -rf $(E_CTS_DIR)
	mkdir -p $(E_CTS_DIR)
	START_DB=$(E_PLACE_DIR)/placed.odb SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(E_PERIOD_PS) STAGE_DIR=$(E_CTS_DIR) \
	  CTS_ARGS='$(E_CTS_ARGS)' EXTRA_TREE_BUFFERS='$(E_TREE_BUFFERS)' \
	  $(PNR_RUN) -log $(E_CTS_DIR)/cts.log flow/cts_c.tcl > /dev/null || (tail -20 $(E_CTS_DIR)/cts.log; exit 1)
	touch $@

# global and detailed routing, once the trial route of the placement has passed
E_ROUTE_DIR = $(E_BUILD)/route
E_ROUTE_KEY := $(call key,tools/tools.mk flow/setup.tcl flow/route.tcl $(FUNC_SDC),$(E_CTS_KEY))
E_ROUTE_DONE = $(E_ROUTE_DIR)/done.$(E_ROUTE_KEY)

route-e-stage: $(E_ROUTE_DONE)

$(E_ROUTE_DONE): $(E_CTS_DONE) $(E_REPORT_DONE)
	rm -rf $(E_ROUTE_DIR)
	mkdir -p $(E_ROUTE_DIR)
	START_DB=$(E_CTS_DIR)/cts.odb SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(E_PERIOD_PS) STAGE_DIR=$(E_ROUTE_DIR) \
	  $(PNR_RUN) -log $(E_ROUTE_DIR)/route.log flow/route.tcl > /dev/null || (tail -20 $(E_ROUTE_DIR)/route.log; exit 1)
	touch $@

# repair on the extracted wires, fill and extraction
E_FINAL_DIR = $(E_BUILD)/final
E_FINAL_KEY := $(call key,tools/tools.mk tools/eco.mk flow/setup.tcl flow/finish.tcl $(FUNC_SDC),$(E_ROUTE_KEY))
E_FINAL_DONE = $(E_FINAL_DIR)/done.$(E_FINAL_KEY)

finish-e-stage: $(E_FINAL_DONE)

$(E_FINAL_DONE): $(E_ROUTE_DONE)
	rm -rf $(E_FINAL_DIR)
	mkdir -p $(E_FINAL_DIR)
	$(call finish_sessions,$(E_FINAL_DIR),$(E_ROUTE_DIR)/routed.odb,,$(E_PERIOD_PS))
	touch $@

E_GDS_DONE = $(E_FINAL_DIR)/gds.$(call key,scripts/merge_gds.py,$(E_FINAL_KEY))

gds-e-stage: $(E_GDS_DONE)

$(E_GDS_DONE): $(E_FINAL_DONE)
	$(call merge_gds,$(E_FINAL_DIR))
	touch $@

# pictures of the placed and the routed layout
E_PICTURE_DONE = $(E_PLACE_DIR)/picture.$(call key,flow/picture.tcl,$(E_PLACE_KEY))
E_ROUTED_PICTURE_DONE = $(E_FINAL_DIR)/picture.$(call key,flow/picture.tcl,$(E_FINAL_KEY))

picture-e-stage: $(E_PICTURE_DONE)

picture-routed-e-stage: $(E_ROUTED_PICTURE_DONE)

$(E_PICTURE_DONE): $(E_PLACE_DONE)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(E_PLACE_DIR)/placed.def PICTURE=$(E_PLACE_DIR)/placed.png \
	  openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(E_PLACE_DIR)/picture.log 2>&1 || (tail -20 $(E_PLACE_DIR)/picture.log; exit 1)
	touch $@

$(E_ROUTED_PICTURE_DONE): $(E_FINAL_DONE)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(E_FINAL_DIR)/riser_pre.def PICTURE=$(E_FINAL_DIR)/routed.png \
	  openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(E_FINAL_DIR)/picture.log 2>&1 || (tail -20 $(E_FINAL_DIR)/picture.log; exit 1)
	touch $@

# hand-off views, with E's own scan chains
HANDOFF_E_DIR = $(E_BUILD)/handoff
HANDOFF_E_DONE = $(HANDOFF_E_DIR)/done.$(call handoff_key,$(E_GDS_DONE),$(E_PERIOD_PS))

handoff-e-stage: $(HANDOFF_E_DONE)

$(HANDOFF_E_DONE): private PLACE_DIR = $(E_PLACE_DIR)
$(HANDOFF_E_DONE): $(E_GDS_DONE)
	$(call handoff_views,$(E_FINAL_DIR),$(HANDOFF_E_DIR),$(E_PERIOD_PS))
	touch $@

handoff: handoff-e

# sign-off of the final layout, its RTL checks on the patched copy, and the early checks of the
# placed design with its floorplan and scan targets
E_SIGNOFF_CONFIG = signoff/riser_pre_e.toml
.PHONY: signoff-e signoff-ci-e signoff-early-e check-floorplan-e

signoff-e: gds-e
	signoff run $(E_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/riser_pre_e

signoff-ci-e: rtl-e
	signoff run $(E_SIGNOFF_CONFIG) -j $(CI_SIGNOFF_JOBS) --only design,bench --out $(SIGNOFF_OUT)/riser_pre_e.ci

signoff-early-e: placement-e
	signoff run $(E_SIGNOFF_CONFIG) -j $(THREADS) --early $(E_PLACE_DIR)/placed.def --out $(SIGNOFF_OUT)/riser_pre_e.early

check-floorplan-e: placement-e
	DEF_FILE=$(E_PLACE_DIR)/placed.def SCAN_CHAINS=$(E_PLACE_DIR)/scan_chains.txt UTILIZATION_STOP=$(E_UTILIZATION_STOP) \
	  openroad -threads $(THREADS) -no_splash -exit $(CHECK_FLOORPLAN) > $(E_PLACE_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|checks:)|rror' $(E_PLACE_DIR)/check_floorplan.log | head -40; exit 1; }
	@grep -E '^checks:' $(E_PLACE_DIR)/check_floorplan.log

# the stepping's own checks: scan shift through E's chains, the four-state reset of the patched RTL
# and of the netlist, the layout figures with the register insertion held to A's, and every macro
# clock pin at its aim
E_CHECKS_DIR = $(E_BUILD)/checks
E_CHECKS = scan-shift reset-known layout-figures arrival-aims
.PHONY: $(addsuffix -e,$(E_CHECKS)) checks-e

$(addprefix $(E_FINAL_DIR)/,$(LAYOUT_FILES)) $(E_PLACE_DIR)/scan_chains.txt:
	@echo "$@ does not exist, so the check cannot run (make finish-e builds it)"; exit 1

scan-shift-e: private SCAN_CHAINS = $(E_PLACE_DIR)/scan_chains.txt
scan-shift-e: $(E_FINAL_DIR)/riser_pre.def $(E_PLACE_DIR)/scan_chains.txt
	$(call scan_shift,$(E_FINAL_DIR),$(E_CHECKS_DIR))

reset-known-e: export RTL_FILES = $(E_RTL_FILES)
reset-known-e: $(E_FINAL_DIR)/riser_pre.v
	@test -f $(E_RTL_DONE) || { echo "the patched RTL is not up to date (make rtl-e)"; exit 1; }
	$(call reset_known,$<,$(E_CHECKS_DIR))

# The utilization is that of the synthesized netlist, as the floorplan read it.
layout-figures-e: export INSERTION_REFERENCE = $(CHECKS_DIR)/layout_figures_CORNER.log
layout-figures-e: $(E_FINAL_DIR)/riser_pre.def $(E_FINAL_DIR)/riser_pre.spef
	@env -u INSERTION_REFERENCE $(MAKE) --no-print-directory layout-figures > /dev/null || { echo "the A layout figures, which E is held to, failed"; exit 1; }
	@utilization=$$(sed -n 's/^cells .*, utilization \([0-9.]*\)%$$/\1/p' $(E_FLOORPLAN_DIR)/floorplan.log); \
	test -n "$$utilization" || { echo "no utilization in $(E_FLOORPLAN_DIR)/floorplan.log"; exit 1; }; \
	awk -v value=$$utilization -v stop=$(E_UTILIZATION_STOP) 'BEGIN { \
	  printf "%s utilization        %.1f%% of the frozen core as synthesized (at most %s%%)\n", value <= stop ? "PASS" : "FAIL", value, stop; \
	  exit value > stop }'
	$(call layout_figures,$(E_FINAL_DIR),$(E_CHECKS_DIR),$(E_PERIOD_PS))

# Both layouts' clock arrivals are reported afresh, one corner a run. Each macro clock pin of E is held
# to the aim of the clock plan against E's register mean, beside its arrival in A.
arrival-aims-e: $(E_FINAL_DIR)/riser_pre.def $(E_FINAL_DIR)/riser_pre.spef $(FINAL_DIR)/riser_pre.def
	@$(MAKE) --no-print-directory clock-arrivals > /dev/null || { echo "the A clock arrivals report failed"; exit 1; }
	@$(MAKE) --no-print-directory clock-arrivals CLOCK_LAYOUT=$(E_FINAL_DIR) CLOCK_PERIOD_PS=$(E_PERIOD_PS) > /dev/null \
	  || { echo "the E clock arrivals report failed"; exit 1; }
	python3 scripts/arrival_aims.py flow/clock_c.tcl $(E_FINAL_DIR) --reference $(FINAL_DIR) --pending signoff/pending --name arrival_aims_e

checks-e:
	@mkdir -p $(E_CHECKS_DIR)
	@passed=0; failed=0; \
	for check in $(E_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check-e > $(E_CHECKS_DIR)/$$check.out 2>&1; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=failed; \
	  fi; \
	  echo "checks-e: $$check-e $$result in $$(($$(date +%s) - start)) s, see $(E_CHECKS_DIR)/$$check.out"; \
	done; \
	echo "checks-e: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
