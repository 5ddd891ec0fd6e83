include = ["signoff/riser_pre_c.limits.toml", "signoff/riser_pre.common.toml"]
design = "designs/riser_pre_c.json"

# The C stepping is the A stepping's synthesized netlist, floorplan and scan chain order, placed,
# clocked, routed and filled again at 1111 ps.
[files]
synth = "build/riser_pre/synth/synth.v"
def = "build/riser_pre_c/final/riser_pre.def"
gds = "build/riser_pre_c/final/riser_pre.gds"

# the period is in ps, the time unit of the kit's Liberty
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The clock tree, the cells' places and sizes and the wires are new, so they are not kept.
[frozen]
start = "build/riser_pre/final/riser_pre.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the C stepping drops into the A stepping's slot with the same netlist, scan chains, pins and outline, and is laid out again for 1111 ps"
