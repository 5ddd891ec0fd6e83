include tools/tools.mk
include tools/equiv.mk
include tools/eco.mk

DESIGN_JSON ?= designs/riser_pre.json
BUILD ?= build/riser_pre

# Each stage keeps a stamp named after a hash of its inputs' content and settings, because the
# checkout is laid anew each session and file dates say nothing.
key = $(shell (cat $(1); printf '%s' '$(2)') | sha256sum | cut -c1-16)

.PHONY: synth floorplan placement report place cts route finish views gds eco gds-b eco-budget signoff signoff-a signoff-b signoff-timing netlist equiv check-floorplan picture picture-routed signoff-ci signoff-early ci clean

# design
design_field = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)"))["$(1)"]; print(" ".join(v) if isinstance(v, list) else v)' 2> /dev/null)
export DESIGN_TOP := $(call design_field,top)
export RTL_FILES := $(call design_field,files)
export CLOCK_PORTS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))' 2> /dev/null)

# clocks
export CLK_PERIOD_PS ?= 1219
export GW_CLK_PERIOD_PS ?= 2560
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc

# kit
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
# LVT is read first, because the merge step holds about 1,100 ps of RVT logic in one 1,176 ps cycle
# and closes only with LVT on its loop. RVT serves the paths with slack and SLVT the worst few, which
# the placement report holds to the cap of 28% of the cells.
VT = LVT RVT SLVT
cell_libs = $(foreach vt,$(VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_,INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
export LIB_SLOW = $(call cell_libs,SS)
export LIB_FAST = $(call cell_libs,FF)
MACROS = fakeram_256x64 fakeram7_64x256 fakeregfile_64x64
export MACRO_LIB = $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS)))
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEF = $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
export MACRO_LEF = $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))
# The smallest sizes crowd the pins, and flops without a scan twin and latches have no place in
# a full-scan design. Synthesis leaves the scan cells to the scan step.
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*
SYNTH_DONT_USE = $(DONT_USE) SDF*

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_KEY := $(call key,$(RTL_FILES) tools/tools.mk $(SYNTH_SCRIPT) $(FUNC_SDC),$(TOOL_VERSIONS) $(DESIGN_TOP) $(VT) $(SYNTH_DONT_USE) $(CLK_PERIOD_PS) $(GW_CLK_PERIOD_PS))
SYNTH_DONE = $(SYNTH_DIR)/done.$(SYNTH_KEY)

synth: $(SYNTH_DONE)

$(SYNTH_DONE):
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) names no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SDC_FILE=$(FUNC_SDC) DONT_USE='$(SYNTH_DONT_USE)' THREADS=$(THREADS) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	touch $@

# floorplan, pins, taps, scan flops and power grid
# The outline was sized at 56% for the netlist of the RTL freeze. The per-class move state of class
# shift later took 2,560 um2 more, so the netlist is held to a stop of its own in the frozen core.
export UTILIZATION_STOP = 62.5
FLOORPLAN_DIR = $(BUILD)/floorplan
FLOORPLAN_SCRIPTS = flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
FLOORPLAN_KEY := $(call key,tools/tools.mk $(FLOORPLAN_SCRIPTS) $(FUNC_SDC),$(SYNTH_KEY) $(DONT_USE) $(UTILIZATION_STOP))
FLOORPLAN_DONE = $(FLOORPLAN_DIR)/done.$(FLOORPLAN_KEY)

floorplan: $(FLOORPLAN_DONE)

$(FLOORPLAN_DONE): $(SYNTH_DONE)
	rm -rf $(FLOORPLAN_DIR)
	mkdir -p $(FLOORPLAN_DIR)
	NETLIST=$(SYNTH_DIR)/synth.v SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(FLOORPLAN_DIR) \
	  $(PNR_RUN) -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null || (tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1)
	touch $@

# global placement, scan stitching, repair and detailed placement
PLACE_DIR = $(BUILD)/place
PLACE_KEY := $(call key,tools/tools.mk flow/setup.tcl flow/place.tcl flow/scan.tcl $(FUNC_SDC),$(FLOORPLAN_KEY))
PLACE_DONE = $(PLACE_DIR)/done.$(PLACE_KEY)

$(PLACE_DONE): $(FLOORPLAN_DONE)
	rm -rf $(PLACE_DIR)
	mkdir -p $(PLACE_DIR)
	START_DB=$(FLOORPLAN_DIR)/floorplan.odb SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(PLACE_DIR) \
	  $(PNR_RUN) -log $(PLACE_DIR)/place.log flow/place.tcl > /dev/null || (tail -20 $(PLACE_DIR)/place.log; exit 1)
	touch $@

# checks and figures of the placed design, in both modes and at both steppings' main periods
REPORT_DIR = $(BUILD)/report
REPORT_KEY := $(call key,flow/setup.tcl flow/report.tcl $(FUNC_SDC) $(SHIFT_SDC),$(PLACE_KEY))
REPORT_DONE = $(REPORT_DIR)/done.$(REPORT_KEY)

$(REPORT_DONE): $(PLACE_DONE)
	rm -rf $(REPORT_DIR)
	mkdir -p $(REPORT_DIR)
	for run in "func 1219" "func 1176" "shift 10000"; do \
	  set -- $$run; \
	  REPORT_NAME=$$1_$$2 CLK_PERIOD_PS=$$2 SDC_FILE=constraints/$$1.sdc CORNERS=slow START_DB=$(PLACE_DIR)/placed.odb \
	  STAGE_DIR=$(REPORT_DIR) $(PNR_RUN) -log $(REPORT_DIR)/$$1_$$2.log flow/report.tcl > /dev/null \
	    || { tail -20 $(REPORT_DIR)/$$1_$$2.log; exit 1; }; \
	done
	touch $@

placement: $(PLACE_DONE)

report: $(REPORT_DONE)

place: $(PLACE_DONE) $(REPORT_DONE)

# netlists of the placed design, written by the layout tool, whole and as a functional copy
# without the scan outputs
NETLIST_KEY := $(call key,flow/write_netlist.tcl tools/equiv.mk,$(PLACE_KEY))
NETLIST_DONE = $(PLACE_DIR)/netlist.$(NETLIST_KEY)

netlist: $(NETLIST_DONE)

$(NETLIST_DONE): $(PLACE_DONE)
	START_DB=$(PLACE_DIR)/placed.odb NETLIST=$(PLACE_DIR)/placed.v FUNCTIONAL_NETLIST=$(PLACE_DIR)/placed_functional.v \
	  REMOVED_PORTS='$(addsuffix *,$(EQUIV_REMOVED_PORTS))' \
	  $(PNR_RUN) -log $(PLACE_DIR)/netlist.log flow/write_netlist.tcl > /dev/null || (tail -20 $(PLACE_DIR)/netlist.log; exit 1)
	touch $@

# equivalence of the placed, stitched netlist with the RTL, in functional mode
EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST = $(PLACE_DIR)/placed_functional.v

# The reference is written from the RTL at this step, so an RTL edit during the run would only end
# in a long search without an answer. The content is compared again before the check.
RTL_KEY := $(call key,$(RTL_FILES),)

equiv: $(SYNTH_DONE) $(NETLIST_DONE)
	@test "$(call key,$(RTL_FILES),)" = "$(RTL_KEY)" || { echo "the RTL changed after synthesis read it"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	EQUIV_DIR=$(EQUIV_DIR) NETLIST=$(EQUIV_NETLIST) STAGES=$(SYNTH_DIR)/stages REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' \
	  HOLD='$(EQUIV_HOLD)' BUDGET_S=$(EQUIV_BUDGET_S) THREADS=$(THREADS) $(EQUIV_RUN)

# floorplan and scan targets of the placed design
CHECK_FLOORPLAN = scripts/check_floorplan.tcl

check-floorplan: $(PLACE_DONE)
	@test -f $(CHECK_FLOORPLAN) || { echo "$(CHECK_FLOORPLAN) does not exist"; exit 1; }
	DEF_FILE=$(PLACE_DIR)/placed.def SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt \
	  openroad -threads $(THREADS) -no_splash -exit $(CHECK_FLOORPLAN) > $(PLACE_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|checks:)|rror' $(PLACE_DIR)/check_floorplan.log | head -40; exit 1; }
	@grep -E '^checks:' $(PLACE_DIR)/check_floorplan.log

# layout picture, drawn by OpenROAD from the placed DEF
PICTURE_KEY := $(call key,flow/picture.tcl,$(PLACE_KEY))
PICTURE_DONE = $(PLACE_DIR)/picture.$(PICTURE_KEY)

picture: $(PICTURE_DONE)

$(PICTURE_DONE): $(PLACE_DONE)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACE_DIR)/placed.def PICTURE=$(PLACE_DIR)/placed.png \
	  openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || (tail -20 $(PLACE_DIR)/picture.log; exit 1)
	touch $@

# clock tree, with timing and hold repair at both corners
CTS_DIR = $(BUILD)/cts
CTS_KEY := $(call key,tools/tools.mk flow/setup.tcl flow/cts.tcl $(FUNC_SDC),$(PLACE_KEY))
CTS_DONE = $(CTS_DIR)/done.$(CTS_KEY)

cts: $(CTS_DONE)

$(CTS_DONE): $(PLACE_DONE)
	rm -rf $(CTS_DIR)
	mkdir -p $(CTS_DIR)
	START_DB=$(PLACE_DIR)/placed.odb SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(CTS_DIR) \
	  $(PNR_RUN) -log $(CTS_DIR)/cts.log flow/cts.tcl > /dev/null || (tail -20 $(CTS_DIR)/cts.log; exit 1)
	touch $@

# global and detailed routing
ROUTE_DIR = $(BUILD)/route
ROUTE_KEY := $(call key,tools/tools.mk flow/setup.tcl flow/route.tcl $(FUNC_SDC),$(CTS_KEY))
ROUTE_DONE = $(ROUTE_DIR)/done.$(ROUTE_KEY)

route: $(ROUTE_DONE)

$(ROUTE_DONE): $(CTS_DONE)
	rm -rf $(ROUTE_DIR)
	mkdir -p $(ROUTE_DIR)
	START_DB=$(CTS_DIR)/cts.odb SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(ROUTE_DIR) \
	  $(PNR_RUN) -log $(ROUTE_DIR)/route.log flow/route.tcl > /dev/null || (tail -20 $(ROUTE_DIR)/route.log; exit 1)
	touch $@

# fill, the final database and extraction
FINAL_DIR = $(BUILD)/final
FINAL_KEY := $(call key,tools/tools.mk tools/eco.mk flow/setup.tcl flow/finish.tcl $(FUNC_SDC),$(ROUTE_KEY))
FINAL_DONE = $(FINAL_DIR)/done.$(FINAL_KEY)

finish: $(FINAL_DONE)

# A full repair with both corners loaded, then hold at each corner alone; the last session fills.
# $(1) stage folder, $(2) start database, $(3) start parasitics or nothing, $(4) main clock period
finish_sessions = \
	START_DB=$(2) $(if $(3),START_SPEF=$(3)) SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(4) SETUP_MARGIN=10 HOLD_MARGIN=5 \
	  REPAIR=full FILL=0 OUTPUT=repaired STAGE_DIR=$(1) \
	  $(PNR_RUN) -log $(1)/repair.log flow/finish.tcl > /dev/null || { tail -20 $(1)/repair.log; exit 1; }; \
	START_DB=$(1)/repaired.odb START_SPEF=$(1)/repaired.spef SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(4) HOLD_MARGIN=5 \
	  CORNERS=fast REPAIR=hold FILL=0 OUTPUT=hold_fast STAGE_DIR=$(1) \
	  $(PNR_RUN) -log $(1)/hold_fast.log flow/finish.tcl > /dev/null || { tail -20 $(1)/hold_fast.log; exit 1; }; \
	START_DB=$(1)/hold_fast.odb START_SPEF=$(1)/hold_fast.spef SDC_FILE=$(FUNC_SDC) CLK_PERIOD_PS=$(4) HOLD_MARGIN=5 \
	  CORNERS=slow REPAIR=hold FILL=1 OUTPUT=riser_pre STAGE_DIR=$(1) \
	  $(PNR_RUN) -log $(1)/finish.log flow/finish.tcl > /dev/null || { tail -20 $(1)/finish.log; exit 1; }

$(FINAL_DONE): $(ROUTE_DONE)
	rm -rf $(FINAL_DIR)
	mkdir -p $(FINAL_DIR)
	$(call finish_sessions,$(FINAL_DIR),$(ROUTE_DIR)/routed.odb,,$(CLK_PERIOD_PS))
	touch $@

# routed layout picture
ROUTED_PICTURE_DONE = $(FINAL_DIR)/picture.$(call key,flow/picture.tcl,$(FINAL_KEY))

picture-routed: $(ROUTED_PICTURE_DONE)

$(ROUTED_PICTURE_DONE): $(FINAL_DONE)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DIR)/riser_pre.def PICTURE=$(FINAL_DIR)/routed.png \
	  openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || (tail -20 $(FINAL_DIR)/picture.log; exit 1)
	touch $@

# hand-off views of the final layout: an abstract and a timing model a corner
# The models come from the functional constraints without the ports' driving cell, which the
# integration's own drivers replace, because a model counts that cell into every arc.
VIEWS_DIR = $(BUILD)/views
VIEWS_DONE = $(VIEWS_DIR)/done.$(call key,flow/views.tcl $(FUNC_SDC),$(FINAL_KEY))

views: $(VIEWS_DONE)

$(VIEWS_DONE): $(FINAL_DONE)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS_DIR)/views.sdc
	for corner in slow fast typical; do \
	  CORNERS=$$corner START_DB=$(FINAL_DIR)/riser_pre.odb SPEF_FILE=$(FINAL_DIR)/riser_pre.spef SDC_FILE=$(VIEWS_DIR)/views.sdc \
	    STAGE_DIR=$(VIEWS_DIR) $(PNR_RUN) -log $(VIEWS_DIR)/$$corner.log flow/views.tcl > /dev/null \
	    || { tail -20 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	touch $@

# GDS, streamed from the final DEF with the kit's cell layouts; the kit has no layout of its SRAM and
# register file views, which stay black boxes
GDS_KEY := $(call key,scripts/merge_gds.py,$(FINAL_KEY))
GDS_DONE = $(FINAL_DIR)/gds.$(GDS_KEY)
PYTHON_EXE ?= python3

merge_gds = $(PYTHON_EXE) scripts/merge_gds.py --def $(1)/riser_pre.def --top $(DESIGN_TOP) \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
  --gds $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds) \
  --allow-empty 'fake.*' --output $(1)/riser_pre.gds > $(1)/gds.log 2>&1 || (tail -20 $(1)/gds.log; exit 1)

gds: $(GDS_DONE)

$(GDS_DONE): $(FINAL_DONE)
	$(call merge_gds,$(FINAL_DIR))
	touch $@

# B stepping: timing ECO rounds on the routed A database at the faster main clock
# Round N runs flow/eco_roundN.tcl on the layout of the round before it, the first on the A database.
# The last round's layout is linked into the ECO folder under the names that the GDS merge, the
# sign-off and the hand-off read.
ECO_BUILD = $(dir $(BUILD))riser_pre_b
ECO_DIR = $(ECO_BUILD)/eco
ECO_PERIOD_PS = 1176
ECO_ROUNDS = 1
ECO_MARGINS = SETUP_MARGIN=10 HOLD_MARGIN=5

# $(1) round, $(2) folder of the layout it starts from, $(3) key of that stage
define eco_round
ECO_KEY_$(1) := $$(call key,tools/tools.mk tools/eco.mk flow/setup.tcl flow/eco_round$(1).tcl $$(FUNC_SDC),$(3) $$(ECO_PERIOD_PS) $$(ECO_MARGINS))

$$(ECO_DIR)/round$(1)/done.$$(ECO_KEY_$(1)): $(2)/done.$(3)
	rm -rf $$(ECO_DIR)/round$(1)
	mkdir -p $$(ECO_DIR)/round$(1)
	START_DB=$(2)/riser_pre.odb START_SPEF=$(2)/riser_pre.spef SDC_FILE=$$(FUNC_SDC) CLK_PERIOD_PS=$$(ECO_PERIOD_PS) \
	  $$(ECO_MARGINS) STAGE_DIR=$$(ECO_DIR)/round$(1) $$(PNR_RUN) -log $$(ECO_DIR)/round$(1)/eco.log flow/eco_round$(1).tcl > /dev/null \
	  || { tail -20 $$(ECO_DIR)/round$(1)/eco.log; exit 1; }
	touch $$@
endef

# each round of the list, on the folder and key of the one before
eco_rounds = $(if $(1),$(eval $(call eco_round,$(firstword $(1)),$(2),$(3)))$(call eco_rounds,$(wordlist 2,$(words $(1)),$(1)),$(ECO_DIR)/round$(firstword $(1)),$(ECO_KEY_$(firstword $(1)))))
$(call eco_rounds,$(ECO_ROUNDS),$(FINAL_DIR),$(FINAL_KEY))

ECO_LAST = $(ECO_DIR)/round$(lastword $(ECO_ROUNDS))
ECO_KEY := $(ECO_KEY_$(lastword $(ECO_ROUNDS)))
ECO_DONE = $(ECO_DIR)/done.$(ECO_KEY)
ECO_OUTPUTS = riser_pre.odb riser_pre.def riser_pre.spef riser_pre.v riser_pre_pg.v

eco: $(ECO_DONE)

$(ECO_DONE): $(ECO_LAST)/done.$(ECO_KEY)
	rm -f $(ECO_DIR)/done.* $(addprefix $(ECO_DIR)/,$(ECO_OUTPUTS))
	ln $(addprefix $(ECO_LAST)/,$(ECO_OUTPUTS)) $(ECO_DIR)
	touch $@

ECO_GDS_DONE = $(ECO_DIR)/gds.$(call key,scripts/merge_gds.py,$(ECO_KEY))

gds-b: $(ECO_GDS_DONE)

$(ECO_GDS_DONE): $(ECO_DONE)
	$(call merge_gds,$(ECO_DIR))
	touch $@

# each round's netlist against the frozen A netlist
.PHONY: eco-equiv
ECO_EQUIV_DIR = $(ECO_BUILD)/equiv

eco-equiv: $(ECO_DONE)
	rm -rf $(ECO_EQUIV_DIR)
	@for round in $(ECO_ROUNDS); do \
	  echo "round $$round"; \
	  EQUIV_DIR=$(ECO_EQUIV_DIR)/round$$round REFERENCE=$(FINAL_DIR)/riser_pre.v NETLIST=$(ECO_DIR)/round$$round/riser_pre.v \
	    BUDGET_S=$(EQUIV_BUDGET_S) THREADS=$(THREADS) $(EQUIV_RUN) || exit 1; \
	done

# the ECO's budget over all rounds: 3% of the instances resized or swapped, 800 cells added, and
# SLVT at most 28% of the cells
eco-budget: $(ECO_DONE)
	python3 scripts/eco_budget.py $(FINAL_DIR)/riser_pre.def $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round$(round)/riser_pre.def) \
	  --changed-pct 3 --added 800 --slvt-pct 28

# sign-off checks at every landing
# The bench run and a full sign-off would empty one folder, so the bench run has its own.
SIGNOFF_CONFIG = signoff/riser_pre.toml
SIGNOFF_OUT = $(dir $(BUILD))signoff
CI_SIGNOFF_CHECKS = lock,design,bench,mutants,coverage
CI_SIGNOFF_JOBS = 4
# The mutants check runs the listed bench runs for every mutant and is the longest step of CI, so
# it gets the cores that the flow steps leave free once their groups end.
CI_MUTANT_JOBS = 8

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_MUTANT_JOBS) --only $(CI_SIGNOFF_CHECKS) --out $(SIGNOFF_OUT)/riser_pre.ci

# the whole sign-off of each stepping's final layout
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the record check compares with. The B
# stepping's rounds are proved equivalent to the A netlist before its sign-off.
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?=

signoff-a: $(GDS_DONE)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/riser_pre

signoff-b: $(ECO_GDS_DONE) eco-equiv
	signoff run signoff/riser_pre_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/riser_pre_b

# the three steppings from the RTL to GDS, their whole sign-off one after the other, and the project's
# own checks of each, the ECO budget, the hand-off views and the mutant proofs, which all run
# whatever failed before them. Two whole sign-offs side by side once ran out of the machine's 47 GB,
# when both equivalence proofs ran at the same time, so they share one group.
SIGNOFF_LOGS = $(SIGNOFF_OUT)/logs

# A step list has one line a step: the group, the step, which is also the make target unless "make"
# names others, and options. The first group runs in front. Every other group runs beside it with its
# output in a log, which is printed when the group ends, and starts at once or, where one of its lines
# says "after STEP", once that step has passed. A failed "stops" step ends the rest of its group, a
# "verdict" step passes only on a SIGNOFF PASS line, and "show" ends a line with the pattern of the
# lines that a logged step shows. make -n prints the groups and steps and runs none of them.
define SIGNOFF_STEPS
release  layouts        make gds gds-b gds-c gds-d gds-e  stops
release  signoff-a      verdict
release  signoff-b      verdict
release  signoff-c      verdict
release  signoff-d      verdict
release  signoff-e      verdict
release  checks-a
release  checks-b
release  checks-c
release  checks-d
release  checks-e
release  eco-budget     show ^(round |all rounds|changed |added |SLVT |eco budget)
release  eco-budget-d   show ^(round |all rounds|changed |added |SLVT |eco budget)
release  handoff
release  mutant-proofs
release  gate-proofs
release  macro-clocks-d
release  move-test
endef

signoff: export STEP_LIST = $(SIGNOFF_STEPS)
signoff:
	@python3 scripts/steps.py signoff --make '$(MAKE)' --logs $(SIGNOFF_LOGS) --quiet

# timing and electrical checks alone, between layouts
signoff-timing: $(FINAL_DONE)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical,clocks --out $(SIGNOFF_OUT)/riser_pre.timing

# constraints and taps of the placed design, in every mode and corner
signoff-early: $(PLACE_DONE)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACE_DIR)/placed.def --out $(SIGNOFF_OUT)/riser_pre.early

# The sign-off checks of the RTL run beside the flow, on their own cores. Every flow step runs, and
# a step behind a failed flow stage counts as failed. The C stepping's steps start beside the rest
# once the A placement, whose chains C keeps, stands. The last line counts the steps.
define CI_STEPS
a    synth              stops
a    reset-capture
a    move-test
a    floorplan          stops
a    placement          stops
a    report
a    equiv
a    signoff-early
a    check-floorplan
a    mutant-proofs
rtl  signoff-ci
c    placement-c        after placement  stops
c    equiv-c
c    signoff-early-c
c    check-floorplan-c
d    rtl-d              stops
d    gate-proofs
d    macro-clocks-d
d    signoff-ci-d
d    synth-d            stops
d    signoff-early-d
e    rtl-e              after floorplan  stops
e    signoff-ci-e
e    synth-e            stops
e    floorplan-e        stops
e    placement-e        stops
e    signoff-early-e
e    check-floorplan-e
endef

ci: export STEP_LIST = $(CI_STEPS)
ci:
	@python3 scripts/steps.py ci --make '$(MAKE)' --logs $(dir $(BUILD))

clean:
	rm -rf $(BUILD)

# the project's own checks of the routed design, the hand-off views and the C stepping
include scripts/checks.mk
include scripts/handoff.mk
include scripts/stepping_c.mk
include scripts/stepping_d.mk
include scripts/stepping_e.mk
include scripts/gate_proofs.mk
include scripts/macro_enables.mk
