include = "signoff/riser_pre.limits.toml"
design = "designs/riser_pre.json"

[files]
synth = "build/riser_pre/synth/riser_pre.v"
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

# The functional constraints time the scan data ports at the shift budget's share of their own
# clock, because they carry nothing in that mode and would otherwise be left untimed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and scan controls have no budget, only the drive and load of every port
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the kit's model ORs a write into the old word and makes the read word unknown while ce_in is low
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# the kit ships only a port list
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# the kit's model has the single-port pins, not those of the LEF and Liberty
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_gw_port.*gray*"]
to = ["u_ingress.u_sync_wr_ptr.stage1"]
reason = "the input FIFO write pointer crosses into clk in Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.*gray*"]
to = ["u_gw_port.u_sync_rd_ptr.stage1"]
reason = "the input FIFO read pointer crosses into gw_clk in Gray code"

[[crossing]]
scheme = "reset"
from = ["rst_n", "gw_rst_n"]
to = ["*.reset_stage1", "*.reset_stage2"]
reason = "each reset pin is asserted asynchronously and released through two flops in every domain that it resets"
