include = ["signoff/riser_pre_d.limits.toml", "signoff/riser_pre.common.toml"]
design = "designs/riser_pre_d.json"

# The D stepping is the routed A database with a clock gate in front of every macro clock pin, added
# by a functional ECO from the patched RTL, whose synthesized netlist the layout is proved against.
[files]
synth = "build/riser_pre_d/synth/synth.v"
def = "build/riser_pre_d/eco/riser_pre.def"
gds = "build/riser_pre_d/eco/riser_pre.gds"

# the period is in ps, the time unit of the kit's Liberty
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1219" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The gates, their enables and the macro clocks change by design, so the logic and the clock tree are
# not kept. Every A cell stays where it is.
[frozen]
start = "build/riser_pre/final/riser_pre.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "the D stepping reuses the A stepping's placement, pins and outline, and adds only the macro clock gates, their enables and hold repair"

# Gating every macro clock pin saves at least about 27 mW on the workload, from the enabled cycles of
# each macro group, so the power goal is set below that.
[[goal]]
figure = "power_mw"
max = 65
