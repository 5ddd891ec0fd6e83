include = ["signoff/riser_pre_e.limits.toml", "signoff/riser_pre.common.toml"]
design = "designs/riser_pre_e.json"

# The E stepping is the frozen RTL with relinks of a shared level in one walk, from a patched copy,
# synthesized and laid out again at 1176 ps in the A outline with A's macro places and pins.
[files]
synth = "build/riser_pre_e/synth/synth.v"
def = "build/riser_pre_e/final/riser_pre.def"
gds = "build/riser_pre_e/final/riser_pre.gds"

# the period is in ps, the time unit of the kit's Liberty
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The walk unit changes the logic by design, and a new netlist gets a new placement and clock tree,
# so neither the netlist nor the clock tree is kept.
[frozen]
start = "build/riser_pre/final/riser_pre.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the E stepping drops into the A stepping's slot with the same ports, pins and outline, and its own logic laid out again for 1176 ps"
