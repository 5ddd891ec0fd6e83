SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

THREADS = 8

# synthesis runs its Tcl script, which takes the settings from the environment
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# the layout tool runs one flow script a session
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

# scan_en is held by case analysis in the functional constraints, and only this option lets repair buffer it
export REPAIR_DESIGN_ARGS = -case_ports

# Sign-off holds clock pins to 60 ps of slew at the typical corner and port registers to 5% of the
# period around the mean arrival. The tree is built at the slow corner, and one built for 75 ps there
# still left 59 pins at 71 ps, so its sink slew aims lower.
export CTS_ARGS = -max_sink_slew 55 -max_skew 40

# The E stepping's tree copies clock gates next to their flops (scripts/stepping_e.mk gives the cause).
E_CTS_ARGS = $(CTS_ARGS) -clone_clock_gates

TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version)

# The C stepping's repair keeps the logic of the A layout, which the frozen logic check compares
# with, so the layout tool's timing repair rebuilds no logic cones there.
C_REPAIR_TIMING_ARGS = -skip_remap
