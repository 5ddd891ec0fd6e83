# D stepping: the routed A database with a clock gate in front of every macro clock pin, by a
# functional ECO at A's period
D_BUILD = $(dir $(BUILD))riser_pre_d
D_DESIGN_JSON = designs/riser_pre_d.json
D_PATCH = eco/macro_clock_gates.patch

.PHONY: rtl-d synth-d

# the patched copy of the frozen RTL
D_RTL_DIR = $(D_BUILD)/rtl
D_RTL_DONE = $(D_RTL_DIR)/done.$(call key,$(wildcard rtl/*.v) $(D_PATCH),)

rtl-d: $(D_RTL_DONE)

$(D_RTL_DONE):
	rm -rf $(D_RTL_DIR)
	mkdir -p $(D_RTL_DIR)
	cp rtl/*.v $(D_RTL_DIR)
	cd $(D_BUILD) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/$(D_PATCH)
	touch $@

# synthesis of the patched copy, by the A stepping's rule and script; the copy must stand before
# that rule reads the file list
synth-d: $(D_RTL_DONE)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(D_DESIGN_JSON) BUILD=$(D_BUILD)

# the gate list, written from the synthesized patched netlist whenever its content changes
D_SYNTH_DIR = $(D_BUILD)/synth
D_GATES = $(D_SYNTH_DIR)/gates.tcl

gates-d: synth-d
	python3 scripts/gate_list.py $(D_SYNTH_DIR)/synth.v $(D_GATES).new
	if cmp -s $(D_GATES).new $(D_GATES); then rm $(D_GATES).new; else mv $(D_GATES).new $(D_GATES); fi

# The stages below key on the gate list, which exists only once synthesis has run, so each public
# target first brings the list up to date and then makes its stage in a new make. Until then the
# list is left out of the key, which the new make computes again.
D_STAGES = gated-d eco-d gds-d handoff-d picture-routed-d
.PHONY: gates-d $(D_STAGES)

$(D_STAGES): gates-d
	$(MAKE) --no-print-directory $@-stage

# gates and their enables on the routed A database, each macro clock sized and tapped for its A
# arrival, and legalized with A's cells in place
D_GATED_DIR = $(D_BUILD)/gated
D_GATED_KEY = $(call key,$(wildcard $(D_GATES)) tools/tools.mk flow/setup.tcl flow/gate_macros.tcl $(FUNC_SDC),$(FINAL_KEY))
D_GATED_DONE = $(D_GATED_DIR)/done.$(D_GATED_KEY)

gated-d-stage: $(D_GATED_DONE)

$(D_GATED_DONE): $(FINAL_DONE)
	rm -rf $(D_GATED_DIR)
	mkdir -p $(D_GATED_DIR)
	START_DB=$(FINAL_DIR)/riser_pre.odb START_SPEF=$(FINAL_DIR)/riser_pre.spef SDC_FILE=$(FUNC_SDC) GATE_LIST=$(D_GATES) STAGE_DIR=$(D_GATED_DIR) \
	  $(PNR_RUN) -log $(D_GATED_DIR)/gate.log flow/gate_macros.tcl > /dev/null || (tail -20 $(D_GATED_DIR)/gate.log; exit 1)
	touch $@

# hold repair on the extracted wires, one corner a session, with every A cell in its place, then
# fill and extraction
D_ECO_DIR = $(D_BUILD)/eco
D_ECO_KEY = $(call key,tools/tools.mk tools/eco.mk flow/setup.tcl flow/fix_cells.tcl flow/finish.tcl $(FUNC_SDC),$(D_GATED_KEY))
D_ECO_DONE = $(D_ECO_DIR)/done.$(D_ECO_KEY)

eco-d-stage: $(D_ECO_DONE)

$(D_ECO_DONE): $(D_GATED_DONE)
	rm -rf $(D_ECO_DIR)
	mkdir -p $(D_ECO_DIR)
	START_DB=$(D_GATED_DIR)/gated.odb SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(CLK_PERIOD_PS) OUTPUT_DB=$(D_ECO_DIR)/fixed.odb \
	  $(PNR_RUN) -log $(D_ECO_DIR)/fix.log flow/fix_cells.tcl > /dev/null || { tail -20 $(D_ECO_DIR)/fix.log; exit 1; }
	START_DB=$(D_ECO_DIR)/fixed.odb SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(CLK_PERIOD_PS) HOLD_MARGIN=5 KEEP_PLACEMENT=1 \
	  CORNERS=fast REPAIR=hold FILL=0 OUTPUT=hold_fast STAGE_DIR=$(D_ECO_DIR) \
	  $(PNR_RUN) -log $(D_ECO_DIR)/hold_fast.log flow/finish.tcl > /dev/null || { tail -20 $(D_ECO_DIR)/hold_fast.log; exit 1; }
	START_DB=$(D_ECO_DIR)/hold_fast.odb START_SPEF=$(D_ECO_DIR)/hold_fast.spef SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(CLK_PERIOD_PS) \
	  HOLD_MARGIN=5 KEEP_PLACEMENT=1 CORNERS=slow REPAIR=hold FILL=1 OUTPUT=riser_pre STAGE_DIR=$(D_ECO_DIR) \
	  $(PNR_RUN) -log $(D_ECO_DIR)/finish.log flow/finish.tcl > /dev/null || { tail -20 $(D_ECO_DIR)/finish.log; exit 1; }
	touch $@

D_GDS_DONE = $(D_ECO_DIR)/gds.$(call key,scripts/merge_gds.py,$(D_ECO_KEY))

gds-d-stage: $(D_GDS_DONE)

$(D_GDS_DONE): $(D_ECO_DONE)
	$(call merge_gds,$(D_ECO_DIR))
	touch $@

# whole sign-off of the final layout, and the sign-off's RTL checks on the patched copy for CI
D_SIGNOFF_CONFIG = signoff/riser_pre_d.toml
.PHONY: signoff-d signoff-ci-d signoff-early-d

signoff-d: gds-d
	signoff run $(D_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/riser_pre_d

signoff-ci-d: rtl-d
	signoff run $(D_SIGNOFF_CONFIG) -j $(CI_SIGNOFF_JOBS) --only design,bench --out $(SIGNOFF_OUT)/riser_pre_d.ci

# constraints of the synthesized patched netlist, which CI does not place
signoff-early-d: synth-d
	signoff run $(D_SIGNOFF_CONFIG) -j $(THREADS) --early $(D_SYNTH_DIR)/synth.v --out $(SIGNOFF_OUT)/riser_pre_d.early

# the stepping's own checks: scan shift with the A chains, the four-state reset of the patched RTL
# and of the netlist, the layout figures, and the arrival of every macro clock pin against A's
D_CHECKS_DIR = $(D_BUILD)/checks
.PHONY: scan-shift-d reset-known-d layout-figures-d arrival-window-d checks-d eco-budget-d

$(addprefix $(D_ECO_DIR)/,$(LAYOUT_FILES)):
	@echo "$@ does not exist, so the check cannot run (make eco-d builds it)"; exit 1

scan-shift-d: $(D_ECO_DIR)/riser_pre.def $(SCAN_CHAINS)
	$(call scan_shift,$(D_ECO_DIR),$(D_CHECKS_DIR))

reset-known-d: export RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(D_DESIGN_JSON)"))["files"]))')
reset-known-d: $(D_ECO_DIR)/riser_pre.v
	@test -f $(D_RTL_DONE) || { echo "the patched RTL is not up to date (make rtl-d)"; exit 1; }
	$(call reset_known,$<,$(D_CHECKS_DIR))

layout-figures-d: $(D_ECO_DIR)/riser_pre.def $(D_ECO_DIR)/riser_pre.spef
	$(call layout_figures,$(D_ECO_DIR),$(D_CHECKS_DIR),$(CLK_PERIOD_PS))

# Both layouts' clock arrivals are reported afresh, one corner a run, and compared pin by pin.
arrival-window-d: $(D_ECO_DIR)/riser_pre.def $(D_ECO_DIR)/riser_pre.spef $(FINAL_DIR)/riser_pre.def
	@$(MAKE) --no-print-directory clock-arrivals > /dev/null || { echo "the A clock arrivals report failed"; exit 1; }
	@$(MAKE) --no-print-directory clock-arrivals CLOCK_LAYOUT=$(D_ECO_DIR) > /dev/null || { echo "the D clock arrivals report failed"; exit 1; }
	python3 scripts/arrival_window.py $(FINAL_DIR) $(D_ECO_DIR) --pending signoff/pending --name arrival_window_d

checks-d:
	@mkdir -p $(D_CHECKS_DIR)
	@passed=0; failed=0; \
	for check in scan-shift reset-known layout-figures arrival-window; do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check-d > $(D_CHECKS_DIR)/$$check.out 2>&1; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=failed; \
	  fi; \
	  echo "checks-d: $$check-d $$result in $$(($$(date +%s) - start)) s, see $(D_CHECKS_DIR)/$$check.out"; \
	done; \
	echo "checks-d: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the ECO's budget against the A layout: 3% of the instances resized or swapped, 800 cells added,
# and SLVT at most 28% of the cells
eco-budget-d: $(D_ECO_DIR)/riser_pre.def
	python3 scripts/eco_budget.py $(FINAL_DIR)/riser_pre.def $(D_ECO_DIR)/riser_pre.def \
	  --changed-pct 3 --added 800 --slvt-pct 28

# hand-off views and the routed layout picture
HANDOFF_D_DIR = $(D_BUILD)/handoff
HANDOFF_D_DONE = $(HANDOFF_D_DIR)/done.$(call handoff_key,$(D_GDS_DONE),$(CLK_PERIOD_PS))
D_ROUTED_PICTURE_DONE = $(D_ECO_DIR)/picture.$(call key,flow/picture.tcl,$(D_ECO_KEY))

handoff-d-stage: $(HANDOFF_D_DONE)

$(HANDOFF_D_DONE): $(D_GDS_DONE)
	$(call handoff_views,$(D_ECO_DIR),$(HANDOFF_D_DIR),$(CLK_PERIOD_PS))
	touch $@

handoff: handoff-d

picture-routed-d-stage: $(D_ROUTED_PICTURE_DONE)

$(D_ROUTED_PICTURE_DONE): $(D_ECO_DONE)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(D_ECO_DIR)/riser_pre.def PICTURE=$(D_ECO_DIR)/routed.png \
	  openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(D_ECO_DIR)/picture.log 2>&1 || (tail -20 $(D_ECO_DIR)/picture.log; exit 1)
	touch $@

# each gate's cell, tap, enable source, delay and enable checks at both corners, for the
# specification's table of enable slack, on the wires extracted and timed as the sign-off does
.PHONY: gate-report

gate-report: $(D_ECO_DIR)/riser_pre.def
	@for corner in slow fast; do \
	  CORNER=$$corner DEF_FILE=$(D_ECO_DIR)/riser_pre.def SPEF_FILE=$(D_ECO_DIR)/gate_report_$$corner.spef SDC_FILE=$(FUNC_SDC) \
	    GATE_LIST=$(D_GATES) CLK_PERIOD_PS=$(CLK_PERIOD_PS) \
	    openroad -threads $$(($(THREADS) / 2)) -no_splash -exit scripts/gate_report.tcl > $(D_ECO_DIR)/gate_report_$$corner.log 2>&1 & \
	done; wait; \
	for corner in slow fast; do \
	  grep -qE '^gate ' $(D_ECO_DIR)/gate_report_$$corner.log || { tail -5 $(D_ECO_DIR)/gate_report_$$corner.log; exit 1; }; \
	  grep -E '^(gates|gate) ' $(D_ECO_DIR)/gate_report_$$corner.log; \
	done

# Each macro clock pin of the D stepping rises only with its access enable high, on one bench test in
# the simulator, and a control copy with the test enable of u_ref_bitmap_1's gate tied high is seen
# (scripts/macro_clocks_d.py). The monitor reaches inside the design, so it is no sign-off bench run.
.PHONY: macro-clocks-d
MACRO_CLOCKS_THREADS ?= 4
macro-clocks-d: $(D_RTL_DONE)
	python3 scripts/macro_clocks_d.py --design $(D_DESIGN_JSON) --rtl $(D_RTL_DIR) \
	  --monitor tests/d/macro_clock_check.sv --work $(D_BUILD)/macro_clocks --threads $(MACRO_CLOCKS_THREADS)
