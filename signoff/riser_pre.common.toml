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

# The interface gives these bits of the best price and execution words no field.
[[allow]]
what = "unread_input"
names = ["bbo_data[34]", "bbo_data[35]", "bbo_data[40]", "bbo_data[41]", "bbo_data[42]",
  "bbo_data[43]", "bbo_data[44]", "bbo_data[45]", "bbo_data[46]", "bbo_data[47]", "bbo_data[48]",
  "bbo_data[49]", "bbo_data[50]", "bbo_data[51]", "bbo_data[52]", "bbo_data[53]", "bbo_data[54]",
  "bbo_data[55]", "bbo_data[56]", "bbo_data[57]", "bbo_data[58]", "bbo_data[59]", "bbo_data[60]",
  "bbo_data[61]", "bbo_data[62]", "bbo_data[63]", "exe_data[29]", "exe_data[30]", "exe_data[31]",
  "exe_data[33]", "exe_data[34]", "exe_data[35]", "exe_data[40]", "exe_data[41]", "exe_data[42]",
  "exe_data[43]", "exe_data[44]", "exe_data[45]", "exe_data[46]", "exe_data[47]", "exe_data[48]",
  "exe_data[49]", "exe_data[50]", "exe_data[51]", "exe_data[52]", "exe_data[53]", "exe_data[54]",
  "exe_data[55]", "exe_data[56]", "exe_data[57]", "exe_data[58]", "exe_data[59]", "exe_data[60]",
  "exe_data[61]", "exe_data[62]", "exe_data[63]"]
reason = "bits that the best price update and execution words leave unused, as the interface defines them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "gw_rst_n"]
to = ["u_gw_port.u_main_reset_sync.stage1", "u_ingress.u_in_fifo_read.u_gw_reset_sync.stage1"]
reason = "each domain learns of the other's reset through a two-flop synchroniser, which starts the FIFO restart handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_gw_port.wptr_gray", "u_ingress.u_in_fifo_read.rptr_gray"]
reason = "the input FIFO pointers cross in Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_gw_port.gw_running", "u_ingress.u_in_fifo_read.clk_up"]
reason = "the level signals of the FIFO restart handshake, each held until the other side answers while the gw_clk period is at most 12 clk periods"

[[crossing]]
scheme = "reset"
from = ["rst_n", "gw_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through two flops in every domain that it resets"

# The workload with market-data pauses on the east port, so that the delta FIFOs are read. The
# throughput figure still comes from the workload run, which holds delta_ready high.
[power]
workload = "test=power"
