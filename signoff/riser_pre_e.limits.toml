# Riser-PRE, E stepping: 850 MHz main clock, relinks of a shared level in one walk, laid out again in the A outline and pins, ASAP7
kind = "block"
kit = "asap7"

# planned size 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 1.2
fakeram7_64x256 = 1.2
fakeregfile_64x64 = 0.6

[timing]
max_delay_ns = 1.1

# main clock, functional: 850 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

# gateway clock, functional: 390.625 MHz
[[timing.clock]]
name = "gw_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "gw_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west edge: best bid and offer updates, 40% of the main period outside
[[timing.port]]
name = "bbo_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# west edge: executions, 40% of the main period outside
[[timing.port]]
name = "exe_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# south edge: gateway order stream, 50% of the gateway period outside
[[timing.port]]
name = "ord_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# east edge: deltas to market data, 45% of the main period outside
[[timing.port]]
name = "delta_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift: every timed port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# one class repriced per cycle, sustained
[[goal]]
figure = "bench_classes_per_kcycle"
min = 1000

# best price update to first delta, without contention
[[goal]]
figure = "bench_bbo_delta_latency"
max = 14

# outline fixed at RTL freeze: die 262.33 x 176.31 um around a 3:2 core at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 46252

# execution at a level of 256 one-order classes moved together: one walk and one merge of its records
[[goal]]
figure = "bench_wide_level_wait"
max = 2000
