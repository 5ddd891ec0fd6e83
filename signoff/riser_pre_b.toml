include = ["signoff/riser_pre_b.limits.toml", "signoff/riser_pre.common.toml"]
design = "designs/riser_pre_b.json"

[files]
synth = "build/riser_pre/synth/synth.v"
def = "build/riser_pre_b/eco/riser_pre.def"
gds = "build/riser_pre_b/eco/riser_pre.gds"

# the period is in ps, the time unit of the kit's Liberty
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The B stepping is a timing ECO on the routed A database: its cells may be resized, swapped to
# another threshold voltage or cloned, and buffers added, while the logic, the clock tree, the pins
# and the outline stay as they are.
[frozen]
start = "build/riser_pre/final/riser_pre.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the B stepping reuses the masks of the A stepping's floorplan, clock tree and logic"
