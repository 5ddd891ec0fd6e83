.PHONY: scan-shift reset-known layout-figures checks-a scan-shift-b reset-known-b layout-figures-b checks-b

# The A stepping is checked on the final layout at its own period, the B stepping on the layout of
# the last ECO round at 1176 ps. The ECO keeps the scan chains of the A placement.
CHECKS_DIR = $(BUILD)/checks
ECO_CHECKS_DIR = $(ECO_BUILD)/checks
SCAN_CHAINS = $(PLACE_DIR)/scan_chains.txt
LAYOUT_FILES = riser_pre.def riser_pre.spef riser_pre.v

# The checks read the layout as the flow left it and never start the flow themselves.
$(addprefix $(FINAL_DIR)/,$(LAYOUT_FILES)) $(SCAN_CHAINS):
	@echo "$@ does not exist, so the check cannot run (make finish builds it)"; exit 1

$(addprefix $(ECO_DIR)/,$(LAYOUT_FILES)):
	@echo "$@ does not exist, so the check cannot run (make eco builds it)"; exit 1

# scan shift through every chain
# $(1) layout folder, $(2) checks folder
# The netlist of the layout is simulated where the flow has written one, and otherwise a netlist
# written from its DEF.
define scan_shift
	@mkdir -p $(2)
	WORK_DIR=$(2)/scan_shift SCAN_CHAINS=$(SCAN_CHAINS) DEF_FILE=$(1)/riser_pre.def NETLIST=$(wildcard $(1)/riser_pre.v) \
	  THREADS=$(THREADS) $(PNR_RUN) scripts/scan_shift.tcl > $(2)/scan_shift.log 2>&1 \
	  || { grep -E '^(chain |[0-9]+ passed)|rror' $(2)/scan_shift.log | tail -40; exit 1; }
	@grep -E '^(scan shift:|[0-9]+ passed)' $(2)/scan_shift.log
endef

scan-shift: $(FINAL_DIR)/riser_pre.def $(SCAN_CHAINS)
	$(call scan_shift,$(FINAL_DIR),$(CHECKS_DIR))

scan-shift-b: $(ECO_DIR)/riser_pre.def $(SCAN_CHAINS)
	$(call scan_shift,$(ECO_DIR),$(ECO_CHECKS_DIR))

# four-state reset simulation of the RTL and of the netlist
# $(1) netlist, $(2) checks folder
define reset_known
	@mkdir -p $(2)
	@failed=0; \
	WORK_DIR=$(2)/reset_known_rtl THREADS=$(THREADS) scripts/reset_known.sh || failed=1; \
	WORK_DIR=$(2)/reset_known_netlist NETLIST=$(1) THREADS=$(THREADS) scripts/reset_known.sh || failed=1; \
	exit $$failed
endef

reset-known: $(FINAL_DIR)/riser_pre.v
	$(call reset_known,$<,$(CHECKS_DIR))

reset-known-b: $(ECO_DIR)/riser_pre.v
	$(call reset_known,$<,$(ECO_CHECKS_DIR))

# utilization, SLVT share, clock insertion delay and skew, one corner a run
# $(1) layout folder, $(2) checks folder, $(3) main clock period
FIGURE_CORNERS = slow fast

define layout_figures
	@mkdir -p $(2)
	@failed=; \
	for corner in $(FIGURE_CORNERS); do \
	  CORNER=$$corner DEF_FILE=$(1)/riser_pre.def SPEF_FILE=$(1)/riser_pre.spef SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(3) \
	    $(PNR_RUN) scripts/layout_figures.tcl > $(2)/layout_figures_$$corner.log 2>&1 \
	    || { grep -E '^FAIL|rror' $(2)/layout_figures_$$corner.log | head -20; failed="$$failed $$corner"; }; \
	done; \
	cat $(foreach corner,$(FIGURE_CORNERS),$(2)/layout_figures_$(corner).log) | awk '/^(periods:|FIGURE|layout figures:) / && !seen[$$0]++'; \
	test -z "$$failed" || { echo "layout figures failed at the corners:$$failed"; exit 1; }
endef

layout-figures: $(FINAL_DIR)/riser_pre.def $(FINAL_DIR)/riser_pre.spef
	$(call layout_figures,$(FINAL_DIR),$(CHECKS_DIR),$(CLK_PERIOD_PS))

layout-figures-b: $(ECO_DIR)/riser_pre.def $(ECO_DIR)/riser_pre.spef
	$(call layout_figures,$(ECO_DIR),$(ECO_CHECKS_DIR),$(ECO_PERIOD_PS))

# every check of a stepping, each to the end, with one line a check
# $(1) stepping, $(2) target suffix, $(3) checks folder
define stepping_checks
	@mkdir -p $(3)
	@passed=0; failed=0; \
	for check in scan-shift reset-known layout-figures; do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check$(2) > $(3)/$$check.out 2>&1; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=failed; \
	  fi; \
	  echo "checks-$(1): $$check$(2) $$result in $$(($$(date +%s) - start)) s, see $(3)/$$check.out"; \
	done; \
	echo "checks-$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

checks-a:
	$(call stepping_checks,a,,$(CHECKS_DIR))

checks-b:
	$(call stepping_checks,b,-b,$(ECO_CHECKS_DIR))

# flops that a reset does not clear but whose next state sees the asynchronous assertion of its
# synchronizer, in the synthesized netlist
.PHONY: reset-capture
RESET_CAPTURE_NETLIST = $(SYNTH_DIR)/synth.v

$(RESET_CAPTURE_NETLIST):
	@echo "$@ does not exist, so the check cannot run (make synth builds it)"; exit 1

reset-capture: $(RESET_CAPTURE_NETLIST)
	python3 scripts/reset_capture.py --netlist $< --top $(DESIGN_TOP) --hold-low scan_en scan_mode \
	  --liberty $(LIB_SLOW) $(MACRO_LIB)

# the move test of class shift against the price function, over random prices, caps and windows
# A class's move state from its old price and the test at the new reference level must give a move
# exactly when the price function's old and new results differ (Riser-PRE specification, Move test).
.PHONY: move-test
MOVE_TEST_DIR = $(BUILD)/move_test
MOVE_TEST_FILES = tests/units/move_test_tb.sv rtl/peg_unclamped.v rtl/peg_level.v rtl/peg_state.v rtl/move_test.v

move-test:
	rm -rf $(MOVE_TEST_DIR)
	mkdir -p $(MOVE_TEST_DIR)
	THREADS=$(THREADS) tools/simulate.sh move_test_tb $(MOVE_TEST_FILES) > $(MOVE_TEST_DIR)/run.log 2>&1 \
	  || { tail -20 $(MOVE_TEST_DIR)/run.log; exit 1; }
	@grep -E '^(move test|FAIL|MISMATCH)' $(MOVE_TEST_DIR)/run.log | head -20
	@grep -q '^PASS' $(MOVE_TEST_DIR)/run.log || { echo "move-test: no PASS line in $(MOVE_TEST_DIR)/run.log"; exit 1; }

# proofs that surviving mutants equal the RTL, and their controls
# Each case under formal/ lays out the RTL twice, applies its mutation and runs its proof
# (formal/prove.py). A mutant case passes only on a proof, a control only when the solver shows
# the copies to differ. The cases run side by side, one core each.
FORMAL_DIR = $(dir $(BUILD))formal
MUTANT_PROOFS = reference_valid delta_fifo_write bitmap_request
MUTANT_PROOF_CONTROLS = reference_valid_control delta_fifo_write_control delta_fifo_write_enable_low bitmap_request_control bitmap_request_read_low

mutant-proofs:
	@mkdir -p $(FORMAL_DIR)
	@begin=$$(date +%s); \
	for case in $(MUTANT_PROOFS) $(MUTANT_PROOF_CONTROLS); do \
	  rm -f $(FORMAL_DIR)/$$case.status; \
	  { python3 formal/prove.py $$case $(FORMAL_DIR)/$$case > $(FORMAL_DIR)/$$case.log 2>&1; \
	    echo $$? > $(FORMAL_DIR)/$$case.status; } & \
	done; \
	wait; \
	passed=0; failed=0; \
	for case in $(MUTANT_PROOFS) $(MUTANT_PROOF_CONTROLS); do \
	  if [ "$$(cat $(FORMAL_DIR)/$$case.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "mutant-proofs: $$case failed, see $(FORMAL_DIR)/$$case.log"; fi; \
	  tail -1 $(FORMAL_DIR)/$$case.log; \
	done; \
	echo "mutant-proofs: $$passed passed, $$failed failed in $$(($$(date +%s) - begin)) s"; \
	test $$failed -eq 0

.PHONY: mutant-proofs

# clock arrivals by unit and at every macro clock pin, hold buffers by what they serve, and the worst
# slack by unit, one corner a run, for the clock section of the specification
# CLOCK_LAYOUT folder of the layout, CLOCK_PERIOD_PS its main clock period
# The report runs in OpenROAD, the sign-off's own timer and extractor, and writes the parasitics
# that it extracts beside its log. The layout tool's timer read 1.6 ps less setup than the sign-off
# on the same parasitics. The two corners share the threads.
CLOCK_LAYOUT ?= $(FINAL_DIR)
CLOCK_PERIOD_PS ?= $(CLK_PERIOD_PS)
.PHONY: clock-arrivals

clock-arrivals: $(CLOCK_LAYOUT)/riser_pre.def
	@for corner in slow fast; do \
	  CORNER=$$corner DEF_FILE=$(CLOCK_LAYOUT)/riser_pre.def SPEF_FILE=$(CLOCK_LAYOUT)/clock_arrivals_$$corner.spef SDC_FILE=$(FUNC_SDC) \
	    CLK_PERIOD_PS=$(CLOCK_PERIOD_PS) openroad -threads $$(( ($(THREADS) + 1) / 2 )) -no_splash -exit scripts/clock_arrivals.tcl \
	    > $(CLOCK_LAYOUT)/clock_arrivals_$$corner.log 2>&1 & \
	done; wait; \
	for corner in slow fast; do \
	  grep -qE '^slack ' $(CLOCK_LAYOUT)/clock_arrivals_$$corner.log || { tail -5 $(CLOCK_LAYOUT)/clock_arrivals_$$corner.log; exit 1; }; \
	  grep -E '^(periods|registers|macro|cells|slack) ' $(CLOCK_LAYOUT)/clock_arrivals_$$corner.log; \
	done
