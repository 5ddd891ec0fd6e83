include = ["signoff/riser_pre.limits.toml", "signoff/riser_pre.common.toml"]
design = "designs/riser_pre.json"

[files]
synth = "build/riser_pre/synth/synth.v"
def = "build/riser_pre/final/riser_pre.def"
gds = "build/riser_pre/final/riser_pre.gds"

# the period is in ps, the time unit of the kit's Liberty
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1219" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
